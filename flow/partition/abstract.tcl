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
# under it, one crossing every 5.4 um of its length. The abstract gives each
# strap as abutting pieces, one around each crossing, so that the top's IR
# analysis, which takes a block's current in at the centre of each supply
# pin shape, spreads it along the strap as the partition's grid does; as one
# shape a strap took all its current at the partition's centre (run T5).
# The pieces cover the strap exactly, so the pin's metal is unchanged.
proc segment_supply_pins {lef_file origin pitch} {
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
            # Cuts midway between crossings, on the grid's pitch
            set left $x0
            set cut [expr {$origin + $pitch / 2 + ceil(($x0 - $origin - $pitch / 2) / $pitch) * $pitch}]
            while {$cut < $x1 - 1e-6} {
                if {$cut > $left + 1e-6} {
                    lappend output [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $cut $y1]
                    incr pieces
                    set left $cut
                }
                set cut [expr {$cut + $pitch}]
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
    # M5 straps of a net stand every 5.4 um from 0.30 um into the core.
    set block [ord::get_db_block]
    set origin [expr {double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron] + 0.30}]
    segment_supply_pins $view_dir/$::env(TOP).lef $origin 5.4
}
