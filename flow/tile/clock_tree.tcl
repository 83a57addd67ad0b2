# ============================================================================
# clock_tree.tcl : top clock trees, SRAM clocks, scan_en tree and repair
# ============================================================================

source flow/common/read_design.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/tile/timing.tcl
source flow/tile/port_buffers.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Sinks off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the spine's SRAMs on a macro tree of their own,
# clocked well ahead of the registers, and would delay the slot generator to
# the core registers' latency behind the slot clock gates. The SRAMs, the
# slot gates and the reset synchronizers leave their clock nets for the
# build and join the built trees at a chosen arrival after it.
# Detached groups: name {clock lead corner pins}, the lead in ps before the
# registers' mean arrival at that corner
proc detach {groups name pins clock lead corner} {
    foreach pin $pins {
        $pin disconnect
    }
    dict set groups $name [list $clock $lead $corner $pins]
    return $groups
}

proc pins_of {pattern pin} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [string match $pattern [$inst getName]]} {
            lappend found $iterm
        }
    }
    if {[llength $found] == 0} {
        error "no instance matches $pattern"
    }
    return $found
}

# The SRAMs are clocked a little ahead of the registers, which meets most of
# their inputs' 50 ps hold and leaves the read paths their setup.
set sram_lead 20.0
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    set short [lindex [split [$inst getName] .] end-1]
    set groups [detach $groups ${short}_clock [list [$inst findITerm clk]] clk $sram_lead fast]
}

# The slot gates take test_clk with the slot generator's registers.
set groups [detach $groups slot_gate_clock [pins_of u_clock_control.g_slot*.u_slot_gate.u_cell CLK] test_clk 0.0 fast]

# The reset ports change at the mean clock arrival (their minimum input
# delay is 0), so a synchronizer clocked with its domain's registers misses
# its removal check. The core synchronizer's second stage needs none (the
# constraints take it off, with the proof of tests/formal), and the clear
# path from rst_n through it to the handshake outputs has no room for a
# hold buffer. Its first stage has a branch of its own, which repair delays
# for removal. The synchronizer's registers are port registers, so their
# clock stays within 5% of the period (44 ps) of the mean: aimed 15 ps
# ahead, they read 46 ps ahead in sign-off at the slow corner on run T9's
# routed tile, since their buffer was fed before legalisation moved it. They
# are now aimed at the mean, and the first stage's removal delay grows by
# the same. The register file's clear path has a full clk_axi cycle, so
# its synchronizer stays with its registers and repair delays axi_rst_n.
set core_reset_lead 0.0
set groups [detach $groups core_reset_clock [pins_of u_clock_control.u_core_reset.* CLK] clk $core_reset_lead slow]
set groups [detach $groups register_reset_clock [pins_of u_clock_control.u_register_reset.* CLK] clk_axi 0.0 slow]
puts "Sinks off the tree: [join [dict keys $groups] {, }]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. They are routed on M4 to
# M6, so the estimate takes M5's 19 ohm/um. The partitions' clock pins keep
# the insertion delay of their timing views, so the builder drives them
# ahead of the top's registers by their own tree's latency.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -max_skew 25

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival of the registers, which the
# constraints find once the tree is built.
set ::clock_tree_built 1
read_functional_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register clock in phase with clk
# ----------------------------------------------------------------------------

# clk_axi enters on its own port, close to the register file, and its tree
# is far shorter than the core's. Buffers delay it in two places, so that
# the trees also match in the test modes, where slot clock 0 feeds both
# muxes: ahead of the register clock mux until it switches with the core
# clock mux, and after it until the registers' mean arrivals agree, each
# within half a buffer at the slow corner.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc delay_until {name net lag_script} {
    set count 0
    while {[set lag [uplevel #0 $lag_script]] > 10.0 && $count < 40} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -buffer_name $name -net_name $name
        incr count
        estimate_parasitics -placement
    }
    puts [format "%s: %d buffers, %.1f ps behind" $name $count $lag]
    if {$lag > 20.0} {
        error "$name leaves its clock [format %.1f $lag] ps behind"
    }
}

delay_until register_port_delay [get_nets -of_objects [get_ports axi_clk]] {
    expr {[clock_arrival [get_pins u_clock_control.u_core_mux.u_select/Y] clk slow]
          - [clock_arrival [get_pins u_clock_control.u_register_mux.u_select/Y] clk_axi slow]}
}
delay_until register_tree_delay [get_nets -of_objects [get_pins u_clock_control.u_register_mux.u_select/Y]] {
    expr {[mean_clock_arrival clk slow] - [mean_clock_arrival clk_axi slow]}
}

# ----------------------------------------------------------------------------
# Detached sinks on the trees
# ----------------------------------------------------------------------------

# Each group gets a buffer beside its pins, fed from the net of its clock's
# tree, from the port through buffers and its clock mux, that brings its
# clock nearest to lead ps before the registers' mean at the group's corner.
proc tree_nets {root mux} {
    set found [list [list $root ""]]
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            if {![string match BUF* [[$inst getMaster] getName]] && [$inst getName] ne $mux} continue
            set output [[$inst findITerm Y] getNet]
            lappend found [list $output $inst]
            lappend pending $output
        }
    }
    return $found
}

# The buffer is placed first and legalised with the rest, and its feed is
# chosen from where it then stands: in run T9 the core reset synchronizer's
# buffer was put below the core's lower edge, legalisation moved it 36 um up,
# and its registers came out 39 ps ahead of the mean at the end of this
# stage, against the 15 ps aimed at.
proc place_group_buffer {name pins} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set x 0
    set y 0
    foreach pin $pins {
        incr x [[$pin getBBox] xCenter]
        incr y [[$pin getBBox] yCenter]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ${name}_buffer]
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }
    # Beside an SRAM the buffer stands 3 um out from its pin edge, level with
    # the pin, so that the wire enters the pin straight along M4. Placed
    # against the edge below the pin, its wire reached the pin from above
    # and broke M4 spacing to the SRAM's obstruction.
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set owner  [[lindex $pins 0] getInst]
    if {[llength $pins] == 1 && [[$owner getMaster] isBlock]} {
        set box [$owner getBBox]
        if {$x < [$box xCenter]} {
            set buffer_x [expr {[$box xMin] - round(3.0 * $dbu) - $width}]
        } else {
            set buffer_x [expr {[$box xMax] + round(3.0 * $dbu)}]
        }
        $buffer setLocation $buffer_x [expr {$y - $height / 2}]
    } else {
        $buffer setLocation [expr {$x - $width / 2}] [expr {$y - round(1.0 * $dbu)}]
    }
    $buffer setPlacementStatus PLACED
}

# Connects the group's buffer to the net of its clock's tree that brings its
# output nearest to lead ps before the registers' mean at the corner.
proc feed_group_buffer {name root mux clock lead corner} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set reach  [expr {round(300.0 * $dbu)}]
    set buffer [$block findInst ${name}_buffer]
    set box    [$buffer getBBox]
    set x      [$box xCenter]
    set y      [$box yCenter]
    set input  [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    estimate_parasitics -placement

    set target [expr {[mean_clock_arrival $clock $corner] - $lead}]
    set feed   ""
    set best   inf
    # Only nets whose driver switches up to 150 ps ahead of the aim are
    # tried, each with the buffer and its wire timed in place.
    foreach entry [tree_nets $root $mux] {
        lassign $entry candidate driver
        if {$driver ne ""} {
            set driver_box [$driver getBBox]
            if {abs([$driver_box xCenter] - $x) + abs([$driver_box yCenter] - $y) > $reach} continue
            set ahead [expr {$target - [clock_arrival [get_pins [$driver getName]/Y] $clock $corner]}]
            if {$ahead < 0 || $ahead > 150} continue
        }
        $input connect $candidate
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins ${name}_buffer/Y] $clock $corner]
        $input disconnect
        if {abs($arrival - $target) < $best} {
            set best [expr {abs($arrival - $target)}]
            set feed $candidate
        }
    }
    if {$feed eq ""} {
        error "no tree net within reach of $name"
    }
    $input connect $feed
    puts [format "%s: buffer at (%.2f, %.2f) on %s, %.1f ps off %.1f ps at the %s corner" $name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$feed getName] $best $target $corner]
}

# Port and clock mux of each clock; the search passes no other mux, so
# that no sink joins a partition's branch, which takes another slot clock
# in the test modes.
set clock_sources {
    clk      {clk      u_clock_control.u_core_mux.u_select}
    clk_axi  {axi_clk  u_clock_control.u_register_mux.u_select}
    test_clk {test_clk {}}
}
dict for {name group} $groups {
    lassign $group clock lead corner pins
    place_group_buffer $name $pins
}
global_connect
detailed_placement

# Each feed adds a load to the tree, which moves the mean a little, so the
# feeds are chosen twice: the second pass aims at the mean with every group
# on the tree.
foreach pass {1 2} {
    puts "Feeds, pass $pass"
    dict for {name group} $groups {
        lassign $group clock lead corner pins
        lassign [dict get $clock_sources $clock] port mux
        feed_group_buffer $name [[$block findBTerm $port] getNet] $mux $clock $lead $corner
    }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

buffer_ports

# rst_n's wire to the core synchronizer's output register stays as it is:
# a hold buffer there would delay the clear that the core's handshake
# outputs wait for within the cycle, and that register's removal check is
# a false path. Its first register gets a branch of its own, which repair
# delays for removal. The register file's reset
# has a full clk_axi cycle for that clear and is repaired as any input.
set core_reset_net [get_nets -of_objects [get_pins u_clock_control.u_core_reset.reset_out_n*/RESETN]]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins u_clock_control.u_core_reset.stage_n*/RESETN] \
    -buffer_name core_reset_first -net_name core_reset_first
set_dont_touch [list [get_nets -of_objects [get_ports rst_n]] $core_reset_net]

foreach clock {clk clk_axi test_clk} {
    foreach corner {slow fast} {
        puts [format "Mean arrival of %s at the %s corner: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
    }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop of the top, and the repair below buffers
# it as a tree by its slew and capacitance limits.
set scan_enable [get_nets -of_objects [get_ports scan_en]]
puts "scan_en loads before repair: [llength [get_pins -of_objects $scan_enable -filter direction==input]]"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
puts "Timing after the tree, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

add_test_modes

# Hold is repaired to a small margin here and on the global routes; the
# routed ECO repairs to its own on the extraction.
set hold_margin 5
repair_design
# Setup repair keeps every buffer in place: it took out s_axi_wvalid's port
# buffer, which sign-off asks for at each port.
repair_timing -setup -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "scan_en loads after repair: [llength [get_pins -of_objects $scan_enable -filter direction==input]]"

check_macros
check_supplies
check_tile_constrained

report_stage $::env(STAGE_DIR)/reports/4_1_clock_tree
report_cts -out_file $::env(STAGE_DIR)/reports/4_1_clock_tree/cts.rpt

write_db  $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
