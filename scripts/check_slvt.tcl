# ============================================================================
# check_slvt.tcl : share of SLVT standard cells in a layout
# ============================================================================

# Usage: tclsh scripts/check_slvt.tcl LIMIT_PERCENT DESIGN [BLOCK ...]
# Each file is a Verilog netlist or a DEF. A BLOCK file gives the cells of
# a hardened block, which are counted once for each instance in DESIGN.
# Exits 1 when the share is over the limit or a file cannot be read.
if {[llength $argv] < 2} {
    puts stderr "usage: tclsh check_slvt.tcl LIMIT_PERCENT DESIGN \[BLOCK ...\]"
    exit 1
}
set limit  [lindex $argv 0]
set files  [lrange $argv 1 end]
set faults {}

proc fault {text} {
    lappend ::faults $text
}

# ASAP7 masters end in _ASAP7_75t_ and the Vt: R, L or SL.
set cell_pattern     {^.+_ASAP7_75t_(R|L|SL)$}
set physical_pattern {^(TAPCELL|FILLER|DECAP)}

# ----------------------------------------------------------------------------
# Readers: design name and instance count per master
# ----------------------------------------------------------------------------

proc read_netlist {name} {
    set channel [open $name]
    set design ""
    set masters {}
    set keywords {module endmodule input output inout wire assign supply0 supply1}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> module_name]} {
            if {$design ne ""} {
                fault "$name: more than one module ($design, $module_name)"
            }
            set design $module_name
        } elseif {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
            if {$master ni $keywords} {
                dict incr masters $master
            }
        }
    }
    close $channel
    return [list $design $masters]
}

proc read_def {name} {
    set channel [open $name]
    set design ""
    set declared -1
    set inside 0
    set masters {}
    set count 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^DESIGN\s+(\S+)\s*;} $line -> design_name]} {
            set design $design_name
        } elseif {[regexp {^COMPONENTS\s+([0-9]+)\s*;} $line -> declared]} {
            set inside 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
            dict incr masters $master
            incr count
        }
    }
    close $channel
    if {$declared < 0} {
        fault "$name: no COMPONENTS section"
    } elseif {$count != $declared} {
        fault "$name: $count components read, $declared declared"
    }
    return [list $design $masters]
}

proc read_layout {name} {
    if {![file readable $name]} {
        fault "$name: not readable"
        return [list "" {}]
    }
    if {[string match *.def $name]} {
        set layout [read_def $name]
    } else {
        set layout [read_netlist $name]
    }
    if {[lindex $layout 0] eq ""} {
        fault "$name: no design name"
    }
    return $layout
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------

# counts: R L SL physical other
proc count_cells {masters blocks} {
    set counts [dict create R 0 L 0 SL 0 physical 0 other 0]
    dict for {master number} $masters {
        if {[dict exists $blocks $master]} {
            dict for {key value} [dict get $blocks $master] {
                dict incr counts $key [expr {$number * $value}]
            }
            foreach name [dict get $::block_macros $master] {
                dict set ::macros $name 1
            }
        } elseif {[regexp $::physical_pattern $master]} {
            dict incr counts physical $number
        } elseif {[regexp $::cell_pattern $master -> vt]} {
            dict incr counts $vt $number
        } else {
            dict incr counts other $number
            dict set ::macros $master 1
        }
    }
    return $counts
}

set blocks {}
set block_macros {}
foreach name [lreverse [lrange $files 1 end]] {
    lassign [read_layout $name] block_name masters
    set macros {}
    set block_counts [count_cells $masters $blocks]
    dict set blocks $block_name $block_counts
    dict set block_macros $block_name [dict keys $macros]
    puts [format "block %s (%s): %d R, %d L, %d SL" $block_name $name \
        [dict get $block_counts R] [dict get $block_counts L] [dict get $block_counts SL]]
}
set macros {}
set design_file [lindex $files 0]
lassign [read_layout $design_file] design masters
set counts [count_cells $masters $blocks]

# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
    fault "$design_file: no standard cells"
    set share 0.0
} else {
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
}

puts [format "design %s (%s)" $design $design_file]
puts [format "  standard cells  %7d  (R %d, L %d, SL %d)" $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
puts [format "  not counted     %7d  tap, fill and decap cells" [dict get $counts physical]]
puts [format "  not counted     %7d  macros: %s" [dict get $counts other] \
    [expr {[dict size $macros] ? [join [lsort [dict keys $macros]] ", "] : "none"}]]
if {[llength $files] > 1} {
    set own [count_cells $masters {}]
    set own_cells [expr {[dict get $own R] + [dict get $own L] + [dict get $own SL]}]
    puts "  blocks are counted with their own cells, once per instance"
    if {$own_cells > 0} {
        puts [format "  without blocks  %7d  standard cells, %.2f %% SLVT" $own_cells \
            [expr {100.0 * [dict get $own SL] / $own_cells}]]
    }
}
puts [format "  SLVT share      %7.2f %%  (limit %s %%)" $share $limit]

if {$cells > 0 && $share > $limit} {
    fault [format "SLVT share %.2f %% is over %s %%" $share $limit]
}
if {[llength $faults] > 0} {
    foreach text $faults {
        puts "SLVT FAIL: $text"
    }
    exit 1
}
puts "SLVT PASS"
