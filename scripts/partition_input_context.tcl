# ============================================================================
# partition_input_context.tcl : earliest data at the partitions' inputs
# ============================================================================

# Flat timing of the tile at the fast corner, each partition copy by its own
# netlist and parasitics. For every data and control input of every copy
# the earliest data arrival is read against the mean early clock arrival
# of the copy's registers, where the partition's port budgets count from,
# and the least figure of each input group is written out. In
# functional mode every copy is read; in shift and capture only u_part0,
# the copy that shares slot clock 0 with the top. Those figures are what
# the partition's input hold budgets may assume of the top.

foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF OUT_FILE FLAT_TOP} {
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
    # A pin that the timer holds no arrival for (an input that reaches
    # nothing inside) gives none.
    if {[catch { with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin } }]} {
        incr ::pins_without_arrival
        return {}
    }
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

proc value {entry key fallback} {
    return [expr {[dict exists $entry $key] ? [dict get $entry $key] : $fallback}]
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
set pins_without_arrival 0
foreach mode $modes {
    set_mode $mode
    set scene ${mode}_fast
    set copies [expr {$mode eq "func" ? $partitions : {u_part0}}]
    foreach instance $copies {
        set sums {}
        set counts {}
        foreach pin [all_registers -cells] {
            set name [get_full_name $pin]
            if {![string match $instance/* $name]} continue
            set pin [get_pins -quiet -of_objects $pin -filter "direction == input && is_clock"]
            if {[llength $pin] != 1} continue
            foreach {clock early} [arrivals $pin $scene] {
                dict set sums $clock [expr {[value $sums $clock 0.0] + $early}]
                dict incr counts $clock
            }
        }
        if {[dict size $counts] == 0} {
            error "no register clock arrival in $instance in $scene"
        }
        set clock_arrivals {}
        dict for {clock count} $counts {
            dict set clock_arrivals $clock [expr {[dict get $sums $clock] / $count}]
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
puts $output "# inputs less the mean early clock arrival of the copy's registers, fast corner (ps)."
puts $output "# Pins without an arrival (reaching nothing inside): $pins_without_arrival"
puts $output [format "%-8s %-10s %10s  %s" mode group least_ps pin]
foreach key [lsort [dict keys $least]] {
    lassign $key mode group
    puts $output [format "%-8s %-10s %10.1f  %s" $mode $group [dict get $least $key] [dict get $worst_pin $key]]
}
close $output
set input [open $::env(OUT_FILE)]
puts [read $input]
close $input
