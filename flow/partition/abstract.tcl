# ============================================================================
# abstract.tcl : partition LEF and timing view for the top
# ============================================================================

# Views without port drivers, and with the built tree
set ::ideal_port_drivers 1
set ::clock_tree_built   1
source flow/common/read_design.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Each session loads one corner's Liberty (CORNER), because with several
# corners loaded every view gets the slow clock-to-output.
write_timing_model -library_name $::env(TOP)_$::env(CORNER) \
    $view_dir/$::env(TOP)_$::env(CORNER).lib

# The partition blocks M1 to M6 over its whole area, so the top crosses it on
# M7 alone.
#
# Each M6 supply strap takes the partition's current from the M5 straps
# that cross it. The abstract gives each strap as abutting pieces, one
# around each crossing, so that the top's IR analysis, which takes a block's
# current in at the centre of each supply pin shape, spreads it along the
# strap as the partition's grid does; as one shape a strap took all its
# current at the partition's centre (run T5). The crossings are read from
# the grid itself, since the feed straps at the banks stand off the pitch.
# The pieces cover the strap exactly, so the pin's metal is unchanged.

# {net {x y_low y_high ...}}: the M5 straps of each supply net, in microns
proc supply_straps {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set straps {}
    foreach name {VDD VSS} {
        set found {}
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                if {[$box getDY] <= [$box getDX]} continue
                lappend found [expr {double([$box xCenter]) / $dbu}] \
                    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
            }
        }
        if {![llength $found]} {
            error "no M5 strap on $name"
        }
        dict set straps $name $found
    }
    return $straps
}

# Cuts midway between the crossings of the strap from y0 to y1
proc strap_cuts {straps y0 y1} {
    set xs {}
    foreach {x low high} $straps {
        if {$low <= $y0 + 1e-6 && $high >= $y1 - 1e-6} {
            lappend xs $x
        }
    }
    set xs   [lsort -real -unique $xs]
    set cuts {}
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        lappend cuts [expr {($left + $right) / 2}]
    }
    return $cuts
}

proc segment_supply_pins {lef_file straps} {
    set input [open $lef_file]
    set lines [split [read $input] \n]
    close $input
    set output {}
    set pin ""
    set pieces 0
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
        if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
            && $x1 - $x0 > $y1 - $y0} {
            set left $x0
            foreach cut [strap_cuts [dict get $straps $pin] $y0 $y1] {
                if {$cut <= $left + 1e-6 || $cut >= $x1 - 1e-6} continue
                lappend output [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $cut $y1]
                incr pieces
                set left $cut
            }
            lappend output [format "%sRECT  %.3f %s %s %s ;" $indent $left $y0 $x1 $y1]
            incr pieces
            continue
        }
        lappend output $line
    }
    set out [open $lef_file w]
    puts -nonewline $out [join $output \n]
    close $out
    puts "Supply pins written as $pieces pieces"
}

if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP).lef
    segment_supply_pins $view_dir/$::env(TOP).lef [supply_straps]
}
