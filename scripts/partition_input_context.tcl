# ============================================================================
# partition_input_context.tcl : earliest data at the partitions' inputs
# ============================================================================

# Flat timing of the tile at the fast corner, each partition copy by its own
# netlist and parasitics. For every data and control input of every copy
# the earliest data arrival is read against the early clock arrival of the
# copy's reference register, the one that the partition's port budgets
# count from, and the least figure of each input group is written out. In
# functional mode every copy is read; in shift and capture only u_part0,
# the copy that shares slot clock 0 with the top. Those figures are what
# the partition's input hold budgets may assume of the top.

foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF REFERENCE_PIN OUT_FILE FLAT_TOP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF} {
    if {![file exists $::env($name)]} {
        error "$name $::env($name) does not exist"
    }
}

# ----------------------------------------------------------------------------
# Design and modes
# ----------------------------------------------------------------------------

foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(FLAT_TOP)

set partitions {u_part0 u_part1 u_part2 u_part3}
set ::clock_tree_built 1
set modes {func shift capture}
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_fast -mode $mode -liberty $::env(LIBERTY_FILES)
    read_spef -corner ${mode}_fast $::env(TOP_SPEF)
    foreach instance $partitions {
        read_spef -corner ${mode}_fast -path $instance $::env(PART_SPEF)
    }
    read_sdc -mode $mode constraints/$::env(FLAT_TOP).$mode.sdc
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Early and late arrivals of rise and fall at a pin, for one clock, in ps
proc arrivals {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {\((\S+) \^\) r (\S+):\S+ f (\S+):\S+} $line -> clock rise_early fall_early]} {
            set early [lsearch -all -inline -not -exact [list $rise_early $fall_early] ---]
            if {[llength $early]} {
                lappend found $clock [tcl::mathfunc::min {*}$early]
            }
        }
    }
    return $found
}

proc group_of {port} {
    foreach {group pattern} {control {rst_n test_mode scan_en scan_in*} load ld_* broadcast bc_* challenge ch_*} {
        foreach item $pattern {
            if {[string match $item $port]} {
                return $group
            }
        }
    }
    return ""
}

set least {}
set worst_pin {}
foreach mode $modes {
    set_mode $mode
    set scene ${mode}_fast
    set copies [expr {$mode eq "func" ? $partitions : {u_part0}}]
    foreach instance $copies {
        set reference [get_pins $instance/$::env(REFERENCE_PIN)]
        set clock_arrivals [arrivals $reference $scene]
        if {[llength $clock_arrivals] == 0} {
            error "no clock arrival at [get_full_name $reference] in $scene"
        }
        foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
            set port [get_property $pin lib_pin_name]
            set group [group_of $port]
            if {$group eq "" || $port eq "clk"} continue
            foreach {clock early} [arrivals $pin $scene] {
                if {![dict exists $clock_arrivals $clock]} continue
                set budget [expr {$early - [dict get $clock_arrivals $clock]}]
                set key "$mode $group"
                if {![dict exists $least $key] || $budget < [dict get $least $key]} {
                    dict set least $key $budget
                    dict set worst_pin $key "[get_full_name $pin] ($clock)"
                }
            }
        }
    }
}
if {[dict size $least] == 0} {
    error "no input arrival read"
}

set output [open $::env(OUT_FILE) w]
puts $output "# Written by scripts/partition_input_context.tcl: earliest data at the partitions'"
puts $output "# inputs less the early clock arrival of the reference register, fast corner (ps)."
puts $output [format "%-8s %-10s %10s  %s" mode group least_ps pin]
foreach key [lsort [dict keys $least]] {
    lassign $key mode group
    puts $output [format "%-8s %-10s %10.1f  %s" $mode $group [dict get $least $key] [dict get $worst_pin $key]]
}
close $output
set input [open $::env(OUT_FILE)]
puts [read $input]
close $input
