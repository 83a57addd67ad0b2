# ============================================================================
# eco.tcl : timing repair on the routed top, with extracted parasitics
# ============================================================================

set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/checks.tcl
source flow/tile/timing.tcl
source flow/tile/port_buffers.tcl
set_propagated_clock [all_clocks]
add_test_modes

set report_dir $::env(STAGE_DIR)/reports/5_3_eco
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Hold delay of the challenge register
# ----------------------------------------------------------------------------

# Each bit of the challenge register takes challenge_data through its port
# buffer and a gate that selects it while challenge_valid is accepted. Hold
# repair put its delay on the register's D net, which the wide and late
# enable from challenge_valid shares: sign-off read that enable's paths
# 2.3 ps short at SS in run T5. Only challenge_data's short path needs the
# delay, so each bit's chain of hold buffers moves in front of the gate's
# data pin, and the gate drives D again. The load port's entry register,
# with load_valid as its enable, is built the same way and read 4.2 ps
# short in this flow's own timing once the challenge bits had moved. The
# nets whose pins change lose their wires and are routed again here.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc move_hold_chains {pattern} {
    set block [ord::get_db_block]
    set touched {}
    set moved 0
    foreach inst [$block getInsts] {
        # The database keeps brackets escaped in names.
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        set d [$inst findITerm D]
        set end_net [$d getNet]
        # The chain of hold buffers, from D back to the gate
        set chain {}
        set net $end_net
        while {1} {
            set driver [driver_of $net]
            if {$driver eq ""} break
            set cell [$driver getInst]
            if {![string match hold* [$cell getName]] || [llength [$net getITerms]] != 2} break
            set chain [linsert $chain 0 $cell]
            set net [[$cell findITerm A] getNet]
        }
        if {[llength $chain] == 0} {
            lappend ::hold_chains_kept "[$inst getName] (no chain)"
            continue
        }
        set gate_net $net
        set gate [[driver_of $gate_net] getInst]
        # The gate's pin that the data port's buffer drives, directly or
        # through hold buffers
        set data_pin ""
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set source [driver_of [$iterm getNet]]
            while {$source ne "" && [string match hold* [[$source getInst] getName]]} {
                set source [driver_of [[[$source getInst] findITerm A] getNet]]
            }
            if {$source ne "" && [string match port_buffer* [[$source getInst] getName]]} {
                set data_pin $iterm
            }
        }
        if {$data_pin eq ""} {
            lappend ::hold_chains_kept "[$inst getName] (no port buffer at [[$gate getMaster] getName])"
            continue
        }
        set data_net [$data_pin getNet]
        set first [[lindex $chain 0] findITerm A]
        # data -> chain -> gate's data pin; gate -> D
        $first disconnect
        $first connect $data_net
        $data_pin disconnect
        $data_pin connect $end_net
        $d disconnect
        $d connect $gate_net
        lappend touched $data_net $end_net $gate_net
        incr moved
    }
    puts "Hold chains moved in front of the data pin: $moved registers"
    return [lsort -unique $touched]
}

set ::hold_chains_kept {}
global_route -start_incremental
set touched [concat [move_hold_chains {u_challenge_port.value\[*\]*}] \
                    [move_hold_chains {u_load_port.entry\[*\]\[*\]*}]]
puts "Registers left as they were: [llength $::hold_chains_kept]"
foreach kept [lrange $::hold_chains_kept 0 9] { puts "  $kept" }
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ----------------------------------------------------------------------------
# Hold into u_part0 in the test modes
# ----------------------------------------------------------------------------

# In shift and capture the top and u_part0 share slot clock 0 on different
# trees. Flat timing of the routed layout that this stage starts from
# (part0_hold.tcl) lists the inputs whose hold is short there, where the
# partition's timing views, which this session times, see room. Each gets
# two delay buffers in front of the pin; their setup paths have over 200 ps
# in hand.
set hold_pins_file $::env(HOLD_PINS)
set input [open $hold_pins_file]
set delayed 0
foreach line [split [read $input] \n] {
    set name [lindex [string trim $line] 0]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "$hold_pins_file: $name names no single pin"
    }
    if {[llength [get_property $pin clocks]]} {
        error "$hold_pins_file: $name is a clock pin"
    }
    foreach step {1 2} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name part0_hold -net_name part0_hold
    }
    incr delayed
}
close $input
puts "Inputs of u_part0 delayed for hold: $delayed"
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7

# ----------------------------------------------------------------------------
# Timing as routed
# ----------------------------------------------------------------------------

# Setup at SS in the spine's multipliers and hold between the top and
# u_part0 in shift read up to 40 ps worse once the routes are extracted
# than on the global routes, so repair runs again on the extraction.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
source flow/tile/scene_parasitics.tcl
check_scene_parasitics {}
align_output_capture
puts "Timing as routed, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair and routing
# ----------------------------------------------------------------------------

# Each round repairs setup and then hold in every scene, routes the changed
# nets and extracts again, and is taken back if it lost. Hold keeps 8 ps in
# hand for the final extraction: on run R13's layout this session's final
# hold read +15.0 ps and sign-off's +13.8 ps, a gap of 1.2 ps, where run
# T9, whose test-mode scenes had no parasitics, had shown 7.6 ps. This session's
# extraction read setup on challenge_valid's paths 15 ps better than
# sign-off did in run T5 (+9.3 against -2.3 ps), so setup keeps 20 ps in
# hand.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-M6
set_dont_touch [port_buffer_cells]
repair_routed_timing \
    -rounds       4 \
    -setup_margin 20 \
    -all_gains \
    -hold_margin  8 \
    -extract_args [list -ext_model_file $rules] \
    -repair_args  {-skip_pin_swap -skip_buffer_removal} \
    -route_args   {-bottom_routing_layer M2 -top_routing_layer M7}

# Markers that the router left, such as at pins beside the SRAMs, are mended
# in place.
set markers [finish_route]
puts "Router markers left after mending: $markers"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $report_dir/check_drc.rpt
set report [open $report_dir/check_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "Router violations: $violations"

check_placement -verbose
check_supplies
check_tile_constrained

write_db $::env(OUT_DB)
