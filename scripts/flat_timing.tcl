# ============================================================================
# flat_timing.tcl : tile timing with the partitions' own netlist and parasitics
# ============================================================================

# A missing netlist, parasitics file or summary, or a partition copy
# without parasitics, stops the run.

set flat_dir $::env(FLAT_DIR)
file mkdir $flat_dir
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
link_design $::env(FLAT_TOP)

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Each mode is timed at both corners. The partitions' banks have a typical
# view only, and get the same doubled derate as the top's SRAMs, which the
# partition's constraints give them at its own level.
set ::clock_tree_built 1
foreach mode {func shift capture} {
    read_sdc -mode $mode constraints/$::env(FLAT_TOP).$mode.sdc
    if {$mode ne "func"} {
        define_scene ${mode}_slow -mode $mode -liberty $::env(LIBERTY_FILES)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBERTY_FILES)
    }
    set_mode $mode
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
    set_propagated_clock [all_clocks]
}
set_mode func
puts "Scenes: [lmap scene [sta::scenes] { $scene name }]"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Read once every scene exists, so that the test modes' scenes get them too.
source flow/tile/scene_parasitics.tcl
set partitions {u_part0 u_part1 u_part2 u_part3}
read_flat_parasitics $::env(TOP_SPEF) $partitions $::env(PART_SPEF)

# A copy whose parasitics did not apply would be timed on bare wires. The
# partition alone leaves some drivers unannotated (ties and pins that
# drive nothing), so each copy may have at most a tenth of the nets of its
# parasitics file so, and every scene must carry the same wires.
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
    puts "Parasitics of $instance: $bare drivers unannotated, $spef_nets nets in its file"
    if {$spef_nets == 0 || $bare > $spef_nets / 10} {
        error "$instance has $bare drivers without parasitics"
    }
}
check_scene_parasitics $partitions

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst slack of one scene, recovery and removal included
proc worst {side scene} {
    set kinds [expr {$side eq "-max" ? {-max_delay -recovery} : {-min_delay -removal}}]
    with_output_to_variable text { report_check_types -scenes $scene {*}$kinds -digits 1 }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "no worst slack for $scene"
    }
    return $worst
}

# The top's own figures against the partition's timing views, by scene
set against_views {}
set summary_file $::env(STAGE_DIR)/reports/6_final/summary.rpt
if {![file exists $summary_file]} {
    error "$summary_file does not exist"
}
set input [open $summary_file]
foreach line [lrange [split [read $input] \n] 1 end] {
    if {[llength $line] == 3} {
        dict set against_views [lindex $line 0] [lrange $line 1 2]
    }
}
close $input

# Scene names of the top's own run: slow and fast are functional mode.
set view_scene {func_slow slow func_fast fast shift_fast shift_fast capture_fast capture_fast}

set lines [list [format "%-14s %10s %10s %12s %12s" scene setup_ps hold_ps views_setup views_hold]]
foreach scene [sta::scenes] {
    set name [$scene name]
    set flat_name [expr {$name eq "slow" ? "func_slow" : $name eq "fast" ? "func_fast" : $name}]
    set setup [worst -max $name]
    set hold  [worst -min $name]
    set views {- -}
    if {[dict exists $view_scene $flat_name] && [dict exists $against_views [dict get $view_scene $flat_name]]} {
        set views [dict get $against_views [dict get $view_scene $flat_name]]
    }
    lappend lines [format "%-14s %10s %10s %12s %12s" $flat_name $setup $hold {*}$views]
    report_checks -path_delay max -scenes $name -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $flat_dir/setup_$flat_name.rpt
    report_checks -path_delay min -scenes $name -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $flat_dir/hold_$flat_name.rpt
}

# Paths between registers and macros alone. The port budgets count from
# the mean clock arrival of the registers, which here takes in the
# partitions' own registers as well, so the ports' flat figures are not the
# interface's; sign-off times the ports against the top's registers. The
# check below judges the paths inside the tile, across the partitions'
# boundaries, and cuts the port paths for that.
foreach mode {func shift capture} {
    set_mode $mode
    set_false_path -from [all_inputs]
    set_false_path -to [all_outputs]
}
set_mode func
set internal_lines [list [format "%-14s %10s %10s" scene setup_ps hold_ps]]
set misses {}
foreach scene [sta::scenes] {
    set name [$scene name]
    set flat_name [expr {$name eq "slow" ? "func_slow" : $name eq "fast" ? "func_fast" : $name}]
    set setup [worst -max $name]
    set hold  [worst -min $name]
    lappend internal_lines [format "%-14s %10s %10s" $flat_name $setup $hold]
    if {$setup < 0 || $hold < 0} {
        lappend misses "$flat_name setup $setup ps, hold $hold ps"
    }
    report_checks -path_delay max -scenes $name -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $flat_dir/internal_setup_$flat_name.rpt
    report_checks -path_delay min -scenes $name -group_path_count 5 -endpoint_path_count 1 -digits 1 \
        > $flat_dir/internal_hold_$flat_name.rpt
}

# Hold at each of u_part0's inputs in the test modes, where the top and
# u_part0 share slot clock 0 on different trees: the worst hold slack of
# the paths through each input pin, for the top's hold ECO.
set part0_inputs [get_pins -of_objects [get_cells u_part0] -filter "direction == input"]
if {[llength $part0_inputs] == 0} {
    error "u_part0 has no input pins in the flat netlist"
}
set rows {}
foreach mode {shift capture} {
    set_mode $mode
    foreach pin $part0_inputs {
        set name [get_full_name $pin]
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} continue
        if {![dict exists $rows $name] || $slack < [dict get $rows $name]} {
            dict set rows $name $slack
        }
    }
}
set_mode func
set output [open $flat_dir/part0_input_hold.txt w]
puts $output "# Written by scripts/flat_timing.tcl: worst hold slack (ps) through each input of u_part0 in shift and capture."
foreach {name slack} [lsort -stride 2 -index 1 -real $rows] {
    puts $output [format "%s %.1f" $name $slack]
}
close $output

set output [open $flat_dir/summary.rpt w]
puts $output "# Written by scripts/flat_timing.tcl: worst slack of the flat tile by scene, beside the"
puts $output "# top's own run against the partition's timing views (views_*; - where that run has no scene)."
puts $output [join $lines \n]
close $output
puts [join $lines \n]
set output [open $flat_dir/internal.rpt w]
puts $output "# Written by scripts/flat_timing.tcl: worst slack of the flat tile by scene, paths from and to ports cut."
puts $output [join $internal_lines \n]
close $output
puts "Paths between registers and macros, ports cut:"
puts [join $internal_lines \n]
if {[llength $misses]} {
    error "flat timing misses inside the tile: [join $misses {; }]"
}
puts "FLAT TIMING PASS: every path between registers and macros meets setup and hold in every scene"

