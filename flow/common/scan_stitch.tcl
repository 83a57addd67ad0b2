# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set first_chain $::env(SCAN_FIRST)
set strip_width [expr {10.0 * $dbu}]
set scan_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# The clock that the description names for the chains, clk unless the
# level's flow gives SCAN_CLOCK
set scan_clock  [expr {[info exists ::env(SCAN_CLOCK)] ? $::env(SCAN_CLOCK) : "clk"}]

# ----------------------------------------------------------------------------
# Flops along the path
# ----------------------------------------------------------------------------

# One path snakes through the scan flops in vertical strips, walked from the
# east edge, where the scan ports are, up and down in turn. Chain k is the
# k-th of SCAN_CHAINS equal cuts of it, so lengths differ by one flop at most.
set die_right [[$block getDieArea] xMax]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set strip [expr {int(($die_right - [$box xCenter]) / $strip_width)}]
    set height [$box yCenter]
    if {$strip % 2} {
        set height [expr {-$height}]
    }
    lappend flops [list $strip $height [$inst getName]]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "$flop_count scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Removes the tie cell or buffer that drives the net, and so on back through
# buffers that then drive nothing.
proc remove_constant_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            error "[$net getName] is driven by [$driver getName] ($master), not a constant"
        }
        set input [$driver findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
            remove_constant_driver $upstream
            odb::dbNet_destroy $upstream
        }
    }
}

# The description goes to SCAN_DESCRIPTION, and the flop order to the same
# name with .order.
set description [open $::env(SCAN_DESCRIPTION) w]
set order       [open $::env(SCAN_DESCRIPTION).order w]
puts $description "# Scan chains of $::env(TOP), written by the scan stitch step of the flow."
puts $description "# Each flop has only an inverting output, so every flop inverts once."
puts $description [format "%-6s %-14s %-14s %-11s %7s %11s" chain scan_in scan_out clock length inversions]
puts $order "# chain position instance inversions_to_scan_out"

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [expr {$chain * $flop_count / $chain_count}]
    set end   [expr {($chain + 1) * $flop_count / $chain_count}]
    set port  [expr {$first_chain + $chain}]
    set length [expr {$end - $start}]

    set source [port_net $block "scan_in\[$port\]"]
    for {set index $start} {$index < $end} {incr index} {
        set inst [$block findInst [lindex $flops $index 2]]
        set scan_input [$inst findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $source
        set source [output_net $block $inst]
        puts $order "$port [expr {$index - $start}] [$inst getName] [expr {$end - 1 - $index}]"
    }

    # The RTL ties each scan output low. The tie and its buffers go, and a
    # buffer from the last flop drives the port's own net.
    set port_net [port_net $block "scan_out\[$port\]"]
    remove_constant_driver $port_net
    set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    $buffer setPlacementStatus PLACED

    puts $description [format "%-6d %-14s %-14s %-11s %7d %11d" \
        $port "scan_in\[$port\]" "scan_out\[$port\]" $scan_clock $length $length]
}
close $description
close $order

puts "Scan stitch: $flop_count flops in $chain_count chains of [expr {$flop_count / $chain_count}] to [expr {($flop_count + $chain_count - 1) / $chain_count}]"
