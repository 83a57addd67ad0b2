# ============================================================================
# fill.tcl : top rows filled with decap and filler cells
# ============================================================================

set ::clock_tree_built 1
source flow/common/read_design.tcl
source flow/common/checks.tcl

# Each gap takes cells of its neighbours' threshold voltage, the widest
# first, so that decaps take the gaps that fit them.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

write_db $::env(OUT_DB)
