# ============================================================================
# pdn.tcl : partition power grid from rails to M6 pins
# ============================================================================

source flow/common/read_design.tcl
source flow/common/checks.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, M5 straps across the banks and M6 straps that are the
# partition's supply pins for the top's M7 grid.
#
# The drop is set by the thin rails between a cell and the nearest M2 to M5
# stack: at the large clock buffers, and at the ends of the rows that the
# banks cut, fed from one side (run P10). M5 straps every 2.7 um keep a cell
# within 1.35 um of a stack, and a cut end within 2.7 um, half the runs of a
# 5.4 um pitch. The M6 pins keep the top's 5.4 um pitch.
set m5_pitch 2.7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.30
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Bank supply pins
# ----------------------------------------------------------------------------

# The M5 straps that cross a bank drop onto its M4 supply pins.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(OUT_DB)
