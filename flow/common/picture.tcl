# ============================================================================
# picture.tcl : PNG of a layout from its DEF
# ============================================================================

# DEF and PICTURE name the layout and the image, MICRONS_PER_PIXEL its
# scale. Three optional settings draw a plan instead of the cells:
#   FENCES       a file of fences (name and box in microns, a line each);
#                the cells inside each take one highlight colour
#   COLOUR_BY    "module": registers take the colour of the module that
#                their name begins with, eight modules at most
#   PORT_LABELS  1: the ports' name groups are labelled along the die edge

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(EXTRA_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(DEF)

proc setting {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Groups of cells
# ----------------------------------------------------------------------------

# {label {instance ...}}, in highlight order
proc fence_groups {file_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set input [open $file_name]
    set fences {}
    foreach line [split [read $input] \n] {
        if {[llength $line] != 5 || [string index $line 0] eq "#"} continue
        lassign $line name x0 y0 x1 y1
        dict set fences $name [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    }
    close $input
    if {![dict size $fences]} {
        error "$file_name holds no fence"
    }
    set groups [dict map {name box} $fences { list }]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isPhysicalOnly]} continue
        lassign [centre [$inst getBBox]] x y
        dict for {name fence} $fences {
            lassign $fence x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                dict lappend groups $name $inst
                break
            }
        }
    }
    return $groups
}

proc module_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set name [plain_name $inst]
        set dot [string first . $name]
        if {$dot < 0} continue
        dict lappend groups [string range $name 0 [expr {$dot - 1}]] $inst
    }
    set ranked [lsort -integer -decreasing -index 1 [lmap {module insts} $groups { list $module [llength $insts] }]]
    foreach entry [lrange $ranked 8 end] {
        puts "Module [lindex $entry 0] left without a colour ([lindex $entry 1] registers)"
    }
    set kept {}
    foreach entry [lrange $ranked 0 7] {
        dict set kept [lindex $entry 0] [dict get $groups [lindex $entry 0]]
    }
    return $kept
}

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------

proc label_group {label insts {size 12}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [centre [$inst getBBox]] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    set count [llength $insts]
    add_label -position [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
        -color white -size $size $label
}

# A block by the last part of its name, its wrapper's for an SRAM
proc label_blocks {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set parts [split [plain_name $inst] .]
        if {[lindex $parts end] eq "u_macro" && [llength $parts] > 1} {
            set parts [lrange $parts 0 end-1]
        }
        set label [lindex $parts end]
        set pixels [expr {double([[$inst getBBox] getDX]) / [[ord::get_db_block] getDbUnitsPerMicron] / $::env(MICRONS_PER_PIXEL)}]
        label_group $label [list $inst] [expr {max(7, min(12, int($pixels / (0.9 * [string length $label]))))}]
    }
}

# Ports by name less index and last word (s_axi_wdata[3] is s_axi): a tick
# at each pin, and a label for each group on the die edge nearest to it,
# moved along a side edge, or in from a top or bottom edge, where it would
# cover the label before it
proc label_ports {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set scale $::env(MICRONS_PER_PIXEL)
    lassign [die_area 0] left bottom right top
    set bands {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name  [regsub {\[[0-9]+\]$} [$bterm getName] {}]
        set point [lmap value [centre [$bterm getBBox]] { expr {double($value) / $dbu} }]
        dict lappend bands [regsub {_[^_]+$} $name {}] $point
        add_label -position $point -anchor "center" -color cyan -size 6 "+"
    }

    # Groups of a few ports share one label.
    set few {}
    dict for {band points} $bands {
        if {[llength $points] < 4} {
            dict set few $band $points
            set bands [dict remove $bands $band]
        }
    }
    if {[dict size $few]} {
        dict set bands [join [dict keys $few] ", "] [concat {*}[dict values $few]]
    }

    set step   [expr {16 * $scale}]
    set placed {}
    dict for {band points} $bands {
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set x [expr {$x / [llength $points]}]
        set y [expr {$y / [llength $points]}]
        set gaps [dict create east [expr {$right - $x}] west [expr {$x - $left}] \
            north [expr {$top - $y}] south [expr {$y - $bottom}]]
        set edge  [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
        set along [expr {$edge in {east west} ? $y : $x}]
        set reach [expr {$edge in {east west} ? $step : 10 * $step}]
        set rank  1
        foreach other $placed {
            lassign $other other_edge other_along other_rank
            if {$other_edge eq $edge && abs($other_along - $along) < $reach && $other_rank >= $rank} {
                set rank [expr {$other_rank + 1}]
            }
        }
        lappend placed [list $edge $along $rank]
        set offset [expr {$rank * $step}]
        set shift  [expr {($rank - 1) * $step}]
        switch $edge {
            east  { set position [list [expr {$right - $step}] [expr {$y - $shift}]]; set anchor "right center" }
            west  { set position [list [expr {$left + $step}] [expr {$y - $shift}]];  set anchor "left center" }
            north { set position [list $x [expr {$top - $offset}]];                   set anchor "top center" }
            south { set position [list $x [expr {$bottom + $offset}]];                set anchor "bottom center" }
        }
        add_label -position $position -anchor $anchor -color cyan -size 10 "$band ([llength $points])"
    }
}

# The die in microns, widened to the east by a margin for the legend
proc die_area {margin} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu + $margin}] [expr {double([$die yMax]) / $dbu}]
}

# The viewer's highlight groups 0 to 7 draw in these colours.
set highlight_colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}

# A line of each group's name in its colour, east of the die, from the top
proc draw_legend {lines} {
    set scale  $::env(MICRONS_PER_PIXEL)
    set width  [expr {280 * $scale}]
    lassign [die_area $width] x0 y0 x1 y1
    set x [expr {$x1 - $width + 12 * $scale}]
    set y [expr {$y1 - 12 * $scale}]
    foreach line $lines colour [lrange $::highlight_colours 0 [expr {[llength $lines] - 1}]] {
        add_label -position [list $x $y] -anchor "left center" -color $colour -size 12 $line
        set y [expr {$y - 20 * $scale}]
    }
    set margin [expr {6 * $scale}]
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] $x1 [expr {$y1 + $margin}]]
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

proc draw {} {
    set groups {}
    if {[setting FENCES] ne ""} {
        set groups [fence_groups $::env(FENCES)]
    } elseif {[setting COLOUR_BY] eq "module"} {
        set groups [module_groups]
    } elseif {[setting COLOUR_BY] ne ""} {
        error "COLOUR_BY [setting COLOUR_BY] is not known"
    }

    # The supply straps would hide the cells.
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    if {[dict size $groups] || [setting PORT_LABELS] eq "1"} {
        # Plan: blocks, pins and the coloured groups on a plain core
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Misc/Instances/Names" visible false
        set colour 0
        set legend {}
        dict for {label insts} $groups {
            if {![llength $insts]} {
                error "no cell in $label"
            }
            foreach inst $insts {
                gui::highlight_inst [$inst getName] $colour
            }
            lappend legend "$label ([llength $insts])"
            puts "Colour $colour: $label, [llength $insts] cells"
            incr colour
        }
        label_blocks
        if {[setting PORT_LABELS] eq "1"} {
            label_ports
        }
        set area [draw_legend $legend]
    } else {
        set area [die_area 0]
    }
    save_image -area $area -resolution $::env(MICRONS_PER_PIXEL) $::env(PICTURE)
}

gui::show draw false
