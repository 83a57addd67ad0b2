# ============================================================================
# gkr_partition.toml : sign-off configuration of the partition
# ============================================================================

include = "signoff/gkr_partition.limits.toml"
design  = "designs/gkr_partition.json"

# The sustained workload by default. The worst shift slot's bound runs one
# slot period in shift (signoff.mk, SHIFT_IR_VARS).
[vars]
workload    = "+test=workload +seed=1"
window_from = "peak_from_ns"
window_to   = "peak_to_ns"
power_mode  = "func"

[files]
synth = "build/gkr_partition/1_synth/gkr_partition.v"
def   = "build/gkr_partition/6_final.def"
gds   = "build/gkr_partition/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gkr_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gkr_partition.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/gkr_partition.capture.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every partition port is registered on both sides of the boundary, so half
# of the period stays outside for the top's register and the spine's wire.
# The data inputs may assume 30 ps of the top's launch and wires for hold,
# which the tile's flat timing checks; the test and reset inputs none.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.030, 0.4444]
output_ns = [0.0, 0.4444]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift", "capture"]
input_ns  = [0.030, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "rst_n"
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "test_mode"
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "scan_en"
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.4444]
output_ns = [0.0, 0.4444]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "scan_in*"
modes     = ["shift", "capture"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# The top's memories are simulated only, in the bench that holds the
# partition where it stands.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Partition bench
# ----------------------------------------------------------------------------

# The tile's sequencer gives a few fixed spacings only, so the other legal
# spacings of EVAL and PRODUCT, and resets at every point of a BIND pair's
# write, are driven by this bench at the partition's own ports.
[[extra_bench]]
top       = "partition_tb"
files     = ["tests/unit/partition_tb.sv"]
defines   = ["PORTS_ONLY"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2", "+seed=3", "+seed=4"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained by the layout flow after the floorplan"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "$workload"
from_ns  = "$window_from"
to_ns    = "$window_to"
mode     = "$power_mode"
