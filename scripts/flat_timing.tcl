# ============================================================================
# flat_timing.tcl : one scene of the tile with its partitions' own parasitics
# ============================================================================

# Each run times one mode at one corner, as sign-off does, so that the port
# budgets' reference registers are chosen at that corner alone. A missing
# netlist or parasitics file, or a partition copy without parasitics,
# stops the run. scripts/flat_summary.tcl gathers and judges the scenes.

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set scene  ${mode}_$corner
set scene_dir $::env(FLAT_DIR)/$scene
file mkdir $scene_dir
foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF} {
    if {![file exists $::env($name)]} {
        error "$name $::env($name) does not exist"
    }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

set libraries [dict get {slow LIBERTY_FILES fast FAST_LIBERTY_FILES} $corner]
define_corners $scene
foreach liberty $::env($libraries) {
    read_liberty -corner $scene $liberty
}

read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(FLAT_TOP)

set partitions {u_part0 u_part1 u_part2 u_part3}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Read ahead of the constraints, so that the port budgets' reference
# registers are chosen on the wires, as sign-off chooses them.
source flow/tile/scene_parasitics.tcl
read_flat_parasitics $::env(TOP_SPEF) $partitions $::env(PART_SPEF)

# A copy whose parasitics did not apply would be timed on bare wires. The
# partition alone leaves some drivers unannotated (ties and pins that
# drive nothing), so each copy may have at most a tenth of the nets of its
# parasitics file so.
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
# Constraints
# ----------------------------------------------------------------------------

# Sign-off reads the partitions as blocks, so the port budgets count from
# the mean clock arrival of the top's own registers. While the constraints
# are read, the registers of the partition copies are hidden from the
# helper that takes that mean.
rename ::all_registers ::flat_all_registers
set ::top_registers_only 1
proc ::all_registers {args} {
    set found [::flat_all_registers {*}$args]
    if {!$::top_registers_only} {
        return $found
    }
    return [lmap object $found {
        if {[lindex [split [get_full_name $object] /] 0] in $::partitions} continue
        set object
    }]
}

# FLAT_EXTRA_SDC, when set, is read after the mode's own constraints (the
# self-test's bad case).
set ::clock_tree_built 1
read_sdc -mode $mode constraints/$::env(FLAT_TOP).$mode.sdc
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    read_sdc -mode $mode $::env(FLAT_EXTRA_SDC)
}
set ::top_registers_only 0
set_mode $mode

# The partitions' banks have a typical view only, and get the same doubled
# derate as the top's SRAMs, which the partition's constraints give them at
# its own level.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Output capture as sign-off times it
# ----------------------------------------------------------------------------

# This timer captures an output at the reference register's early clock
# arrival for setup and at its late one for hold, and sign-off the other
# way round (run record T8, Tile port budgets and hold pins of u_part0,
# section 1). Each output delay with a reference register is moved by the
# gap between the two arrivals in this scene: the setup budget less the
# gap, the hold budget plus it. Inputs are launched as sign-off launches
# them, at the late arrival for setup and the early one for hold.
source flow/tile/timing.tcl
write_sdc -mode $mode -digits 6 $scene_dir/constraints_read.sdc
set input [open $scene_dir/constraints_read.sdc]
set delays [split [read $input] \n]
close $input

set gaps {}
set moved 0
foreach line $delays {
    if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{(.+?)\}\] (.*)-reference_pin \[get_pins \{(.+?)\}\] \[get_ports \{(.+)\}\]$} \
            $line -> delay clock flags pin port]} {
        continue
    }
    set side [lsearch -inline -regexp $flags {^-(max|min)$}]
    if {$side eq ""} {
        error "output delay without -max or -min: $line"
    }
    if {![dict exists $gaps $clock,$pin]} {
        dict set gaps $clock,$pin [reference_arrival_gap [get_pins $pin] $clock $scene]
    }
    set gap [dict get $gaps $clock,$pin]
    set aligned [expr {$side eq "-max" ? $delay - $gap : $delay + $gap}]
    set flags [lsearch -all -inline -not -exact $flags -add_delay]
    set_output_delay $aligned -clock [get_clocks $clock] {*}$flags -reference_pin [get_pins $pin] [get_ports $port]
    incr moved
}
dict for {key gap} $gaps {
    puts [format "Output capture: %s, gap %.1f ps" $key $gap]
}
puts "Output capture: $moved output delays moved"
if {$moved == 0} {
    error "no output delay with a reference register in mode $mode"
}
write_sdc -mode $mode -digits 6 $scene_dir/constraints.sdc

# Reference registers, for the record
set references {}
foreach line $delays {
    if {[regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst slack of the scene, recovery and removal included
proc worst {side} {
    set kinds [expr {$side eq "-max" ? {-max_delay -recovery} : {-min_delay -removal}}]
    with_output_to_variable text { report_check_types {*}$kinds -digits 3 }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^\S+\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "no worst slack for the scene"
    }
    return $worst
}

# Worst path from or to the ports, {slack startpoint endpoint}, over every
# path group
proc worst_port_path {side ends} {
    with_output_to_variable text {
        report_checks {*}$ends -path_delay $side -group_path_count 1 -endpoint_path_count 1 -digits 3
    }
    set worst {}
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> from]} continue
        if {[regexp {^Endpoint: (\S+)} $line -> to]} continue
        if {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack } $line -> slack]} {
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack $from $to]
            }
        }
    }
    if {![llength $worst]} {
        error "no path for report_checks $ends -path_delay $side"
    }
    return $worst
}

set result [open $scene_dir/result.txt w]
puts $result "# Written by scripts/flat_timing.tcl: worst slack (ps) of scene $scene."

# Sign-off times both ends of a port path on the same side of the clock
# arrivals, late for setup and early for hold, so it has no reconvergence
# pessimism to take back. This timer would credit a register-launched
# output path with the tree that the register shares with the reference,
# so the port paths are timed without that credit.
set ::sta_crpr_enabled 0
set port_ends [list input [list -from [all_inputs -no_clocks]] output [list -to [all_outputs]]]
set port_worst {max {} min {}}
foreach {kind ends} $port_ends {
    foreach {side check} {max setup min hold} {
        lassign [worst_port_path $side $ends] slack from to
        puts $result [format "%s_%s %.1f %s %s" $kind $check $slack $from $to]
        report_checks {*}$ends -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 1 > $scene_dir/${kind}_$check.rpt
        dict lappend port_worst $side $slack
    }
}
set output [open $scene_dir/port_slacks.txt w]
puts $output "# Written by scripts/flat_timing.tcl: worst setup and hold slack (ps) through each port, scene $scene."
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set slacks [lmap side {slack_max slack_min} { get_property $port $side }]
    if {[string is double -strict [lindex $slacks 0]] || [string is double -strict [lindex $slacks 1]]} {
        puts $output [format "%s %s %s" [get_full_name $port] {*}$slacks]
    }
}
close $output
dict for {clock pins} $references {
    foreach pin [dict keys $pins] {
        puts $result "reference $clock $pin"
    }
}
set ::sta_crpr_enabled 1

# Paths between registers and macros alone, with the ports cut
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]
set setup [worst -max]
set hold  [worst -min]
puts $result [format "internal %.1f %.1f" $setup $hold]
puts $result [format "all %.1f %.1f" \
    [tcl::mathfunc::min $setup {*}[dict get $port_worst max]] [tcl::mathfunc::min $hold {*}[dict get $port_worst min]]]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $scene_dir/internal_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $scene_dir/internal_hold.rpt

# Hold at each of u_part0's inputs in the test modes, where the top and
# u_part0 share slot clock 0 on different trees, for the top's hold ECO
if {$mode ne "func"} {
    set part0_inputs [get_pins -of_objects [get_cells u_part0] -filter "direction == input"]
    if {[llength $part0_inputs] == 0} {
        error "u_part0 has no input pins in the flat netlist"
    }
    foreach pin $part0_inputs {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            puts $result [format "part0_input %s %.1f" [get_full_name $pin] $slack]
        }
    }
}
puts $result "end"
close $result
puts "Scene $scene written to $scene_dir"
