# ============================================================================
# clock_tree.tcl : partition clock tree, bank clocks and repair
# ============================================================================

source flow/common/read_design.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Bank clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the banks a macro tree of their own, clocked
# well ahead of the registers. Their pins leave the clock net for the build
# and join the register tree after it.
set clock_net [[$block findBTerm clk] getNet]
set banks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend banks [$iterm getInst]
        $iterm disconnect
    }
}
puts "Bank clock pins off the tree: [llength $banks]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. They are routed on M4 to
# M6, so the estimate takes M5's 19 ohm/um.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf  BUFx12_ASAP7_75t_L \
    -buf_list  $clock_buffers \
    -max_skew  20

# ----------------------------------------------------------------------------
# Bank clocks on the register tree
# ----------------------------------------------------------------------------

# The banks are clocked ahead of their lane's registers, which meets most
# of the bank inputs' 50 ps hold. On run R13's layout, with the banks 20 ps
# ahead, the bank inputs took 1,466 hold buffers and would have missed hold
# by up to 73 ps without them, while their worst setup had 121 ps in hand
# (runs/r14_hold.rst, section 3). Each bank pair gets a buffer beside its clock
# pins. Every net of the free tree (ahead of the lane clock gates) is tried
# as its feed, and the one that brings the bank clock nearest to bank_lead
# before the registers' mean at the fast corner is kept. Lane 3's banks lie
# in the far corner from the root, where R13's search, held to nets within
# 150 um, could only clock them 84 ps after the registers' mean.
set ::clock_tree_built 1
set bank_lead 80.0
estimate_parasitics -placement

proc fast_arrival {pin} {
    with_output_to_variable text {
        report_arrival -scene fast -digits 3 $pin
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

set tree_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        lappend tree_nets [list $output $inst]
        lappend pending $output
    }
}
set target [expr {[mean_clock_arrival clk fast] - $bank_lead}]
puts [format "Free tree: %d buffers, bank clock aimed at %.1f ps at the fast corner" [llength $tree_nets] $target]

set bank_pairs {}
foreach bank $banks {
    if {![regexp {^lanes\\?\[([0-9]+)} [$bank getName] -> lane]} {
        error "bank [$bank getName] names no lane"
    }
    dict lappend bank_pairs $lane $bank
}

set bank_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {lane pair} $bank_pairs {
    set pins [lmap bank $pair { $bank findITerm clk }]
    set x 0
    set y 0
    foreach pin $pins {
        incr x [[$pin getBBox] xCenter]
        incr y [[$pin getBBox] yCenter]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins] - round(1.0 * $dbu)}]

    set buffer [odb::dbInst_create $block $bank_buffer "bank_clock_buffer_$lane"]
    set net    [odb::dbNet_create $block "bank_clock_$lane"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED

    set input [$buffer findITerm A]
    set feed  ""
    set best  inf
    foreach entry $tree_nets {
        lassign $entry candidate driver
        $input connect $candidate
        estimate_parasitics -placement
        set arrival [fast_arrival [get_pins bank_clock_buffer_$lane/Y]]
        $input disconnect
        if {abs($arrival - $target) < $best} {
            set best [expr {abs($arrival - $target)}]
            set feed $candidate
        }
    }
    if {$feed eq ""} {
        error "no clock net found for the lane $lane banks"
    }
    $input connect $feed
    puts [format "Lane %s banks: buffer at (%.2f, %.2f) on %s, %.1f ps off the aim" $lane \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$feed getName] $best]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of the registers, which the
# constraints find once the tree is built.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach lane [dict keys $bank_pairs] {
    puts [format "Lane %s banks: clock at %.1f ps at the fast corner" $lane \
        [fast_arrival [get_pins bank_clock_buffer_$lane/Y]]]
}
puts "Timing after the tree, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -setup -digits 1

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Each data and control input that still reaches logic directly gets a
# buffer, so that the top drives one known load at every port.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
    set net [$bterm getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {$direct} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports [$bterm getName]]] \
            -buffer_name port_buffer
        incr port_buffers
    }
}
puts "Port buffers: $port_buffers inputs"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is repaired to a small margin for the extraction after routing. On
# run R13's layout the partition alone and the tile's flat timing read the
# same worst hold inside the partition, and trial T12 at 5 ps took as many
# hold buffers as T11 at 10 ps (runs/r14_hold.rst, section 2).
set hold_margin 10
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_macros
check_supplies
check_constrained

report_stage $::env(STAGE_DIR)/reports/4_1_clock_tree
report_cts -out_file $::env(STAGE_DIR)/reports/4_1_clock_tree/cts.rpt

write_db  $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
