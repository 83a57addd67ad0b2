# ============================================================================
# part0_hold.tcl : u_part0 inputs short of hold in the test modes
# ============================================================================

# In shift and capture the top and u_part0 share slot clock 0 on different
# trees. The partition's fast timing view reads these inputs' hold up to
# 35 ps apart from the partition's own netlist, either way, so the routed
# top is timed here with each partition by its netlist and parasitics, as
# scripts/flat_timing.tcl does after the final stage. Every input whose
# hold is under HOLD_LIMIT ps in shift or capture goes to HOLD_PINS, for
# the delay buffers of the ECO stage.

foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF} {
    if {![file exists $::env($name)]} {
        error "$name $::env($name) does not exist"
    }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

define_corners slow fast
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty -corner slow $liberty
}
foreach liberty $::env(FAST_LIBERTY_FILES) {
    read_liberty -corner fast $liberty
}

read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set partitions [lmap cell [get_cells -filter "ref_name == gkr_partition"] { get_full_name $cell }]
if {"u_part0" ni $partitions} {
    error "the top holds no u_part0 among its partitions ($partitions)"
}
# ----------------------------------------------------------------------------
# Test modes
# ----------------------------------------------------------------------------

# The banks have a typical view only, and get the doubled derate that the
# partition's own constraints give them.
set ::clock_tree_built 1
set modes {shift capture}
foreach mode $modes {
    read_sdc -mode $mode constraints/$::env(TOP).$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty $::env(LIBERTY_FILES)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBERTY_FILES)
    set_mode $mode
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Read once the test modes' scenes exist, so that they time the wires too.
source flow/tile/scene_parasitics.tcl
read_flat_parasitics $::env(TOP_SPEF) $partitions $::env(PART_SPEF)

# A copy whose parasitics did not apply would be timed on bare wires. The
# partition alone leaves a few drivers unannotated (ties and pins that
# drive nothing), so each copy may have at most a tenth of its nets so.
set spef [open $::env(PART_SPEF)]
set spef_nets 0
while {[gets $spef line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr spef_nets
    }
}
close $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
foreach instance $partitions {
    set bare [regexp -all -line "^\\s*$instance/" $annotation]
    if {$spef_nets == 0 || $bare > $spef_nets / 10} {
        error "$instance has $bare drivers without parasitics"
    }
}
check_scene_parasitics $partitions

# ----------------------------------------------------------------------------
# Hold at each input
# ----------------------------------------------------------------------------

# The worst hold slack of the paths through each data input, over both
# modes. The clock pin and the inputs that case analysis holds carry no
# data paths of their own.
set worst {}
foreach mode $modes {
    set_mode $mode
    set inputs [get_pins -of_objects [get_cells u_part0] -filter "direction == input"]
    if {[llength $inputs] == 0} {
        error "u_part0 has no input pins in the flat netlist"
    }
    foreach pin $inputs {
        if {[llength [get_property $pin clocks]]} continue
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} continue
        set name [get_full_name $pin]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
}
if {[dict size $worst] == 0} {
    error "no input of u_part0 has a hold slack in [join $modes { or }]"
}

set limit  $::env(HOLD_LIMIT)
set output [open $::env(HOLD_PINS) w]
puts $output "# Written by flow/tile/part0_hold.tcl: inputs of u_part0 under $limit ps of hold in [join $modes { or }],"
puts $output "# worst slack in ps, by flat timing of [file tail $::env(TOP_NETLIST)] with the partitions' netlist."
set short 0
foreach {name slack} [lsort -stride 2 -index 1 -real $worst] {
    if {$slack >= $limit} break
    puts $output [format "%s %.1f" $name $slack]
    incr short
}
close $output
puts [format "Inputs of u_part0 under %s ps of hold: %d of %d timed" $limit $short [dict size $worst]]
