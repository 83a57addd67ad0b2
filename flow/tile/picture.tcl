# ============================================================================
# picture.tcl : pictures of the placed tile from its DEF
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The display controls act only inside the viewer, which runs off screen.
proc save_views {} {
    set image_dir $::env(IMAGE_DIR)
    set block     [ord::get_db_block]
    set dbu       [$block getDbUnitsPerMicron]
    set die       [$block getDieArea]
    set spine_mid [expr {double([$die xCenter]) / $dbu}]
    set die_mid   [expr {double([$die yCenter]) / $dbu}]
    set die_width [expr {double([$die xMax]) / $dbu}]

    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true

    # Placement
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    save_image -width 2000 $image_dir/tile_placed.png
    save_image -area [list [expr {$spine_mid - 60}] [expr {$die_mid - 30}] $die_width [expr {$die_mid + 30}]] \
        -width 2000 $image_dir/tile_channel.png

    # Power grid
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -width 2000 $image_dir/tile_power.png
}

gui::show save_views false
