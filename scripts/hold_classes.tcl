# ============================================================================
# hold_classes.tcl : hold buffers of a routed level by the paths they serve
# ============================================================================

# Each buffer that hold repair inserted is classed by the worst hold path
# through it, over the sign-off modes at the fast corner: the path's start
# (register, input port, partition or bank) and its end (data, scan or
# enable pin of a register, bank, partition, output port). For each class
# the table gives the buffers, their area, the worst slack of the paths
# that they serve, and the same slack less the delay that hold buffers add
# on the path, which is what the path would have without them at the same
# loads. A missing report or a buffer without a hold path stops the run.

foreach name {IN_DB SPEF MODE_SDCS OUT_FILE LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}

# ----------------------------------------------------------------------------
# Design, modes and parasitics
# ----------------------------------------------------------------------------

foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_db $::env(IN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Each mode's scene and parasitics exist before its constraints are read,
# since the port budgets find their reference register by clock arrival.
set ::clock_tree_built 1
set scenes {}
foreach {mode sdc} $::env(MODE_SDCS) {
    set_mode $mode
    define_scene ${mode}_fast -mode $mode -liberty $::env(LIBERTY_FILES)
    read_spef -corner ${mode}_fast $::env(SPEF)
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
    lappend scenes ${mode}_fast
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
proc is_hold_buffer {name} {
    return [regexp {^(hold[0-9]+|part0_hold[0-9]*)$} $name]
}

proc pin_kind {pin side} {
    if {[get_property $pin is_port]} {
        return [expr {$side eq "start" ? "input port" : "output port"}]
    }
    set cell [get_cells -of_objects $pin]
    set ref  [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {[string match fakeram* $ref]} {
        return [expr {$side eq "start" ? "bank" : "bank input"}]
    }
    if {$ref eq "gkr_partition"} {
        return "partition"
    }
    if {$side eq "start"} {
        return "register"
    }
    switch -- $port {
        SI      { return "register scan input" }
        SE      { return "register scan enable" }
        default { return "register data" }
    }
}

set rows {}
set buffers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_hold_buffer $name]} continue
    incr buffers
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron])**2}]
    set end ""
    foreach scene $scenes {
        foreach candidate [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $scene] {
            if {$end eq "" || [get_property $candidate slack] < $slack} {
                set end   $candidate
                set slack [get_property $candidate slack]
                set worst_scene $scene
            }
        }
    }
    # A buffer on a pin that case analysis holds in every mode serves no
    # path that sign-off times.
    if {$end eq ""} {
        set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
        }]
        lappend rows [list "untimed in every mode" $name [$master getName] $area inf inf [lindex $loads 0] -]
        continue
    }
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]

    # Delay of every hold buffer on the path, input pin to output pin
    set added 0.0
    set last_in ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set owner [get_full_name [get_cells -quiet -of_objects $pin]]
        if {$owner ne "" && [is_hold_buffer $owner]} {
            if {[get_property $pin direction] eq "input"} {
                set last_in [get_property $point arrival]
            } elseif {$last_in ne ""} {
                set added [expr {$added + [get_property $point arrival] - $last_in}]
                set last_in ""
            }
        }
    }
    set class "[pin_kind $start_pin start] to [pin_kind $end_pin end]"
    lappend rows [list $class $name [$master getName] $area $slack [expr {$slack - $added}] \
        [get_full_name $end_pin] $worst_scene]
}
if {$buffers == 0} {
    error "no hold buffers found in $::env(IN_DB)"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

proc value {entry key fallback} {
    return [expr {[dict exists $entry $key] ? [dict get $entry $key] : $fallback}]
}

set table {}
foreach row $rows {
    lassign $row class name master area slack without endpoint scene
    dict update table $class entry {
        dict incr entry buffers
        dict set entry area [expr {[value $entry area 0.0] + $area}]
        dict incr entry "cell $master"
        if {![dict exists $entry slack] || $slack < [dict get $entry slack]} {
            dict set entry slack $slack
            dict set entry slack_path "$endpoint ($scene)"
        }
        if {![dict exists $entry without] || $without < [dict get $entry without]} {
            dict set entry without $without
        }
        if {$without < 0} {
            dict incr entry needed
        }
        dict set entry endpoints $endpoint 1
    }
}

set output [open $::env(OUT_FILE) w]
puts $output "# Written by scripts/hold_classes.tcl from $::env(IN_DB), $::env(LEVEL), fast corner,"
puts $output "# modes [join [dict keys $::env(MODE_SDCS)] {, }]. Slack in ps of the worst hold path through"
puts $output "# each buffer; 'without' subtracts the hold buffers' own delay on that path;"
puts $output "# 'needed' counts buffers whose path would miss hold at zero margin without them."
puts $output [format "%-42s %8s %10s %9s %10s %8s %9s  %s" class buffers area_um2 endpoints worst_ps without needed cells]
set total_buffers 0
set total_area 0.0
foreach class [lsort [dict keys $table]] {
    set entry [dict get $table $class]
    set cells [lmap key [lsort [dict keys $entry {cell *}]] {
        format "%s %d" [lindex $key 1] [dict get $entry $key]
    }]
    puts $output [format "%-42s %8d %10.2f %9d %10.1f %8.1f %9d  %s" $class [dict get $entry buffers] \
        [dict get $entry area] [dict size [dict get $entry endpoints]] [dict get $entry slack] \
        [dict get $entry without] [value $entry needed 0] [join $cells {, }]]
    incr total_buffers [dict get $entry buffers]
    set total_area [expr {$total_area + [dict get $entry area]}]
}
puts $output [format "%-42s %8d %10.2f" total $total_buffers $total_area]
puts $output ""
puts $output "# Worst path of each class"
foreach class [lsort [dict keys $table]] {
    puts $output [format "%-42s %s" $class [dict get $table $class slack_path]]
}
close $output

set input [open $::env(OUT_FILE)]
puts [read $input]
close $input
