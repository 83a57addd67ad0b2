# ============================================================================
# flat_summary.tcl : tables and verdict of the tile's flat timing scenes
# ============================================================================

# Every scene of FLAT_SCENES must have left a whole result; the check fails
# on a path between registers and macros, or on a port path, that misses
# setup or hold in any scene.

set flat_dir $::env(FLAT_DIR)
set scenes   $::env(FLAT_SCENES)

# ----------------------------------------------------------------------------
# Scene results
# ----------------------------------------------------------------------------

set results {}
set references {}
set part0_slacks {}
foreach scene $scenes {
    set file $flat_dir/$scene/result.txt
    if {![file exists $file]} {
        error "$file does not exist"
    }
    set input [open $file]
    set lines [split [read $input] \n]
    close $input
    if {[lsearch -exact $lines end] < 0} {
        error "$file ends before its last line"
    }
    foreach line $lines {
        if {$line eq "" || [string match #* $line] || $line eq "end"} continue
        set words [split $line]
        set key [lindex $words 0]
        switch -glob -- $key {
            all - internal {
                dict set results $scene $key [lrange $words 1 2]
            }
            input_* - output_* {
                dict set results $scene $key [lrange $words 1 3]
            }
            reference {
                lappend references [format "%-14s %-12s %s" $scene [lindex $words 1] [lindex $words 2]]
            }
            part0_input {
                lappend part0_slacks [lindex $words 1] [lindex $words 2]
            }
            default {
                error "$file: unknown line: $line"
            }
        }
    }
    foreach key {all internal input_setup input_hold output_setup output_hold} {
        if {![dict exists $results $scene $key]} {
            error "$file has no $key line"
        }
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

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
set view_scene {func_slow slow func_fast fast shift_fast shift_fast capture_fast capture_fast}

set all_lines      [list [format "%-14s %10s %10s %12s %12s" scene setup_ps hold_ps views_setup views_hold]]
set internal_lines [list [format "%-14s %10s %10s" scene setup_ps hold_ps]]
set port_lines     [list [format "%-14s %12s %12s %12s %12s" scene input_setup input_hold output_setup output_hold]]
set path_lines     {}
set inside_misses  {}
set port_misses    {}
set part0 {}
foreach scene $scenes {
    set views {- -}
    if {[dict exists $view_scene $scene] && [dict exists $against_views [dict get $view_scene $scene]]} {
        set views [dict get $against_views [dict get $view_scene $scene]]
    }
    lappend all_lines [format "%-14s %10s %10s %12s %12s" $scene {*}[dict get $results $scene all] {*}$views]

    lassign [dict get $results $scene internal] setup hold
    lappend internal_lines [format "%-14s %10s %10s" $scene $setup $hold]
    if {$setup < 0 || $hold < 0} {
        lappend inside_misses "$scene setup $setup ps, hold $hold ps"
    }

    set row [list $scene]
    foreach key {input_setup input_hold output_setup output_hold} {
        lassign [dict get $results $scene $key] slack from to
        lappend row $slack
        lappend path_lines [format "%-14s %-13s %8s ps  %s to %s" $scene $key $slack $from $to]
        if {$slack < 0} {
            lappend port_misses "$scene [string map {_ { }} $key] $slack ps, $from to $to"
        }
    }
    lappend port_lines [format "%-14s %12s %12s %12s %12s" {*}$row]
}

# Worst hold of each u_part0 input over the test modes' scenes
set part0 {}
foreach {pin slack} $part0_slacks {
    if {![dict exists $part0 $pin] || $slack < [dict get $part0 $pin]} {
        dict set part0 $pin $slack
    }
}

proc write_report {file head lines} {
    set output [open $file w]
    puts $output $head
    puts $output [join $lines \n]
    close $output
}

write_report $flat_dir/summary.rpt \
    "# Written by scripts/flat_summary.tcl: worst slack of the flat tile by scene, beside the\n# top's own run against the partition's timing views (views_*; - where that run has no scene)." \
    $all_lines
write_report $flat_dir/internal.rpt \
    "# Written by scripts/flat_summary.tcl: worst slack of the flat tile by scene, paths from and to ports cut." \
    $internal_lines
write_report $flat_dir/ports.rpt \
    "# Written by scripts/flat_summary.tcl: worst slack (ps) of the paths from inputs and to outputs by scene,\n# outputs captured as sign-off captures them, and the worst path of each." \
    [concat $port_lines [list ""] $path_lines [list "" "# Reference registers of the port budgets"] $references]
if {[dict size $part0]} {
    write_report $flat_dir/part0_input_hold.txt \
        "# Written by scripts/flat_summary.tcl: worst hold slack (ps) through each input of u_part0 in shift and capture." \
        [lmap {pin slack} [lsort -stride 2 -index 1 -real $part0] { format "%s %.1f" $pin $slack }]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "All paths:"
puts [join $all_lines \n]
puts "Paths between registers and macros, ports cut:"
puts [join $internal_lines \n]
puts "Port paths, outputs captured as sign-off captures them:"
puts [join $port_lines \n]
set failures {}
if {[llength $inside_misses]} {
    lappend failures "flat timing misses inside the tile: [join $inside_misses {; }]"
}
if {[llength $port_misses]} {
    lappend failures "flat timing misses at the ports: [join $port_misses {; }]"
}
if {[llength $failures]} {
    puts [join $failures \n]
    exit 1
}
puts "FLAT TIMING PASS: every path between registers and macros and every port path meets setup and hold in [llength $scenes] scenes"
