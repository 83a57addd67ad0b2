# ============================================================================
# global_place.tcl : partition global placement and scan chains
# ============================================================================

source flow/common/read_design.tcl
source flow/common/checks.tcl

set placement_density 0.50

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# The fences shape the first placement only. They go before repair, whose
# buffers join no group and would be pushed outside.
source flow/partition/lane_fences.tcl
global_placement -timing_driven -density $placement_density

# The fences are kept on file for the partition's picture.
set fence_file [open $::env(STAGE_DIR)/lane_fences.txt w]
puts $fence_file "# Written by flow/partition/global_place.tcl: lane fences, name and box in microns."
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $fence_file [format "%s %.3f %.3f %.3f %.3f" [$region getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
close $fence_file

foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set ::env(SCAN_DESCRIPTION) $::env(STAGE_DIR)/scan_chains.txt
source flow/common/scan_stitch.tcl
global_connect

# ----------------------------------------------------------------------------
# Placement with the chains and repair
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $placement_density

estimate_parasitics -placement
repair_design

check_macros
check_supplies
check_constrained
report_design_area

write_db      $::env(OUT_DB)
write_def     [file rootname $::env(OUT_DB)].def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} [file rootname $::env(OUT_DB)].v
