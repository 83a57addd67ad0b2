# ============================================================================
# picture.tcl : PNG of a placed layout from its DEF
# ============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(EXTRA_LEF_FILES)] {
    read_lef $lef
}
read_def $::env(DEF)

# The supply straps would hide the cells.
save_image -resolution $::env(MICRONS_PER_PIXEL) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
