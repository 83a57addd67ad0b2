# ============================================================================
# liberty_arcs.tcl : port arcs of a final layout by the router's timer
# ============================================================================

set ::clock_tree_built 1
set ::ideal_port_drivers 1

# The tile's constraints name a driving cell for every input, which the
# written views leave out (see flow/tile/abstract.tcl), so it is skipped here
# too.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source flow/common/read_design.tcl
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# A view carries no clock uncertainty, which its user adds.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

set load $::env(ARC_LOAD)

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# A view relates every arc to a clock port. Clocks generated inside the
# block (ARC_DERIVED: port clock and name pattern pairs) are timed from the
# port clock, so that an arc holds the generated clock's source latency.
set derived [dict create]
if {[info exists ::env(ARC_DERIVED)]} {
    foreach {clock pattern} $::env(ARC_DERIVED) {
        dict lappend derived $clock {*}[lmap found [get_clocks $pattern] { get_name $found }]
    }
}

# The port clock and the clocks generated from it
proc clock_family {clock} {
    set family [list [get_name [get_clocks $clock]]]
    if {[dict exists $::derived $clock]} {
        lappend family {*}[dict get $::derived $clock]
    }
    return $family
}

# Source port of a clock, which is the view's related pin
proc clock_port {clock} {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    if {[get_ports -quiet $port] eq ""} {
        error "clock $clock is not on a port; name it under ARC_DERIVED"
    }
    return $port
}

# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

# {launch capture arrival required} of the worst path of one report, or
# nothing where the report has no path
proc path_times {arguments} {
    with_output_to_variable text { report_checks {*}$arguments -digits 3 }
    if {[regexp -line {^No paths found\.$} $text]} {
        return {}
    }
    set edges {}
    foreach {match time} [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text] {
        lappend edges $time
    }
    if {[llength $edges] != 2
        || ![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time} $text -> arrival]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+data required time} $text -> required]} {
        error "no timed path for report_checks $arguments:\n$text"
    }
    return [list {*}$edges $arrival $required]
}

# One arc of a port to or from one clock of its family, or nothing where
# no path joins them. Inputs count from their port clock's edge and outputs
# from the launching clock's edge.
proc arc_time {check pin edge clock} {
    switch $check {
        setup { set arguments [list -${edge}_from $pin -to [get_clocks $clock] -path_delay max] }
        hold  { set arguments [list -${edge}_from $pin -to [get_clocks $clock] -path_delay min] }
        late  { set arguments [list -from [get_clocks $clock] -${edge}_to $pin -path_delay max] }
        early { set arguments [list -from [get_clocks $clock] -${edge}_to $pin -path_delay min] }
    }
    set times [path_times $arguments]
    if {$times eq ""} {
        return {}
    }
    lassign $times launch capture arrival required
    switch $check {
        setup   { return [expr {($arrival - $launch) - ($required - $capture)}] }
        hold    { return [expr {($required - $capture) - ($arrival - $launch)}] }
        default { return [expr {$arrival - $launch}] }
    }
}

# Worst of an arc over the port clock's family, as a view holds it: the
# earliest for early clock-to-output, the largest value otherwise
proc worst_arc {check pin edge clock} {
    set worst {}
    foreach member [clock_family $clock] {
        set value [arc_time $check $pin $edge $member]
        if {$value eq ""} continue
        if {$worst eq "" || ($check eq "early" ? $value < $worst : $value > $worst)} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        error "no $check path between [get_full_name $pin] and any of [clock_family $clock]"
    }
    return [format "%s %s %s %.3f %s" [get_full_name $pin] $check $edge $worst [clock_port $clock]]
}

# One line a port and edge, in ps from the rising edge of the port's clock
set out [open $::env(ARC_FILE) w]
puts $out "# port check edge ps clock_port"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The views hold the setup and hold of a port with the derates inside. The
# input is launched from its port clock, so that no clock path is common
# to launch and capture, as in the view. The delay replaces every delay of
# the mode on the port, those against the slot clocks too.
foreach {port clock} $::env(ARC_PORTS) {
    set pin [get_ports $port]
    if {[get_property $pin direction] ne "input"} continue
    set_input_delay 0 -clock $clock $pin
    foreach edge {rise fall} {
        puts $out [worst_arc setup $pin $edge $clock]
        puts $out [worst_arc hold $pin $edge $clock]
    }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The clock-to-output arcs are written without derates, since the user's
# cell derates apply to them. Paths from the data inputs, which the views
# give as combinational arcs, are left out.
unset_timing_derate

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach input [all_inputs] {
    if {[get_full_name $input] ni $clock_ports} {
        lappend data_inputs $input
    }
}
set_false_path -from $data_inputs

foreach {port clock} $::env(ARC_PORTS) {
    set pin [get_ports $port]
    if {[get_property $pin direction] ne "output"} continue
    set_load $load $pin
    set_output_delay 0 -clock $clock $pin
    foreach edge {rise fall} {
        puts $out [worst_arc late $pin $edge $clock]
        puts $out [worst_arc early $pin $edge $clock]
    }
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# A view's clock tree paths of a clock port (ARC_TREES) are the latest and
# the earliest arrival at the clock pins behind it, without derates, over
# the port clock and the clocks generated from it, with the latency inside
# the partitions.
proc clock_latencies {clock} {
    with_output_to_variable text {
        report_clock_latency -clock [get_clocks [clock_family $clock]] -include_internal_latency -digits 3
    }
    set found {}
    foreach name [clock_family $clock] {
        set start [string first "Clock $name\n" $text]
        if {$start < 0} {
            error "report_clock_latency has no section for $name:\n$text"
        }
        set section [string range $text $start end]
        foreach edge {rise fall} {
            if {![regexp "$edge -> $edge\\n(?:\[^\\n\]*\\n)*?\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+) latency\\n" $section -> early late]} {
                error "report_clock_latency has no $edge latency for $name:\n$section"
            }
            dict lappend found $edge [list $early $late]
        }
    }
    return $found
}

if {[info exists ::env(ARC_TREES)]} {
    foreach clock $::env(ARC_TREES) {
        set latencies [clock_latencies $clock]
        foreach edge {rise fall} {
            set pairs [dict get $latencies $edge]
            set late  [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
            set early [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
            puts $out [format "%s tree_late %s %.3f %s" [clock_port $clock] $edge $late [clock_port $clock]]
            puts $out [format "%s tree_early %s %.3f %s" [clock_port $clock] $edge $early [clock_port $clock]]
        }
    }
}
close $out
puts "Port arcs written to $::env(ARC_FILE)"
