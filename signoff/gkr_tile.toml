# ============================================================================
# gkr_tile.toml : sign-off configuration of the tile
# ============================================================================

include = ["signoff/gkr_tile.limits.toml", "signoff/gkr_tile.bumps.toml"]
design  = "design.json"
patience = 3

related_clocks = [["clk", "clk_axi"]]

# The sustained workload by default. The worst shift slot's bound runs one
# slot period in shift (signoff.mk, SHIFT_IR_VARS), with each partition at
# the power of the partition's own run of that period (part_report).
[vars]
workload    = "+test=workload +seed=1"
window_from = "peak_from_ns"
window_to   = "peak_to_ns"
power_mode  = "func"
part_report = "build/signoff/gkr_partition/report.json"

[files]
synth = "build/gkr_tile/1_synth/gkr_tile.v"
def   = "build/gkr_tile/6_final.def"
gds   = "build/gkr_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gkr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gkr_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/gkr_tile.capture.sdc"]

# ----------------------------------------------------------------------------
# Clocks and port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# clk and clk_axi stay defined in the test modes, where the clock muxes
# block them, so that no register is unclocked there.
[[timing.clock]]
name           = "clk"
modes          = ["shift", "capture"]
period_ns      = 0.88889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_axi"
modes          = ["shift", "capture"]
period_ns      = 1.77778
uncertainty_ns = [0.008, 0.025]

# The slot generator keeps its clock in func, so that it stays clocked.
[[timing.clock]]
name           = "test_clk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.025]

# Resets are launched from their own clocks with tighter budgets than the
# data ports, so that their assertion reaches the handshakes in one cycle.
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name     = "axi_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.445]

# Scan ports are quiet in func, and get a tenth of a core cycle.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.0888]
output_ns = [0.0, 0.0888]

[[timing.port]]
name     = "test_*"
input_ns = [0.0, 0.25]

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 0.25]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "gkr_partition"
lef  = "build/gkr_partition/abstract/gkr_partition.lef"
gds  = "build/gkr_partition/6_final.gds"
lib  = { slow = "build/gkr_partition/abstract/gkr_partition_slow.lib", typical = "build/gkr_partition/abstract/gkr_partition_typical.lib", fast = "build/gkr_partition/abstract/gkr_partition_fast.lib" }
report = "$part_report"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the layout flow after the floorplan"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the register map takes 32-bit words at byte addresses, and the interface (section 4, Registers) has address bits 1:0 ignored"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bump feed points are in gkr_tile.bumps.toml, written by the floorplan.
[power]
workload = "$workload"
from_ns  = "$window_from"
to_ns    = "$window_to"
mode     = "$power_mode"

[[rebuilt]]
committed = "signoff/gkr_tile.bumps.toml"
built     = "build/gkr_tile/bump_sources.toml"
