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
# Path reports
# ----------------------------------------------------------------------------

# {launch capture arrival required} of the worst path of one report
proc path_times {arguments} {
    with_output_to_variable text { report_checks {*}$arguments -digits 3 }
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

# Source port of a clock, which is the view's related pin
proc clock_port {clock} {
    return [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
}

# One line a port and edge, in ps from the rising edge of the port's clock
set out [open $::env(ARC_FILE) w]
puts $out "# port check edge ps clock_port"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The views hold the setup and hold of a port with the derates inside.
foreach {port clock} $::env(ARC_PORTS) {
    set pin [get_ports $port]
    if {[get_property $pin direction] ne "input"} continue
    set_input_delay 0 -clock $clock $pin
    foreach edge {rise fall} {
        lassign [path_times [list -${edge}_from $pin -to [get_clocks $clock] -path_delay max]] launch capture arrival required
        puts $out [format "%s setup %s %.3f %s" $port $edge [expr {$arrival - ($required - $capture)}] [clock_port $clock]]
        lassign [path_times [list -${edge}_from $pin -to [get_clocks $clock] -path_delay min]] launch capture arrival required
        puts $out [format "%s hold %s %.3f %s" $port $edge [expr {($required - $capture) - $arrival}] [clock_port $clock]]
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
        lassign [path_times [list -from [get_clocks $clock] -${edge}_to $pin -path_delay max]] launch capture arrival
        puts $out [format "%s late %s %.3f %s" $port $edge [expr {$arrival - $launch}] [clock_port $clock]]
        lassign [path_times [list -from [get_clocks $clock] -${edge}_to $pin -path_delay min]] launch capture arrival
        puts $out [format "%s early %s %.3f %s" $port $edge [expr {$arrival - $launch}] [clock_port $clock]]
    }
}
close $out
puts "Port arcs written to $::env(ARC_FILE)"
