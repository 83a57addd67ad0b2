# ============================================================================
# signoff.mk : sign-off runs and the continuous integration target
# ============================================================================

SIGNOFF_OUT := $(BUILD)/signoff_runs

# ----------------------------------------------------------------------------
# Function: lock, design description and testbench at both levels
# ----------------------------------------------------------------------------

.PHONY: signoff-function
signoff-function:
	signoff run signoff/gkr_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/tile_function
	signoff run signoff/gkr_partition.toml --only lock,design --out $(SIGNOFF_OUT)/partition_function

.PHONY: signoff-mutants
signoff-mutants:
	signoff run signoff/gkr_tile.toml --only mutants --out $(SIGNOFF_OUT)/tile_mutants

# ----------------------------------------------------------------------------
# Whole sign-off, partition first
# ----------------------------------------------------------------------------

.PHONY: signoff
signoff: partition-final tile-final
	signoff run signoff/gkr_partition.toml
	signoff run signoff/gkr_tile.toml

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Constraints of the tile in every mode, on its synthesized netlist
.PHONY: tile-early
tile-early: $(TILE_NET)
	signoff run signoff/gkr_tile.toml --early $(TILE_NET) --out $(SIGNOFF_OUT)/tile_early

# The sign-off function checks, mutants included, in one run so that the
# bench is built once
.PHONY: ci-function
ci-function:
	signoff run signoff/gkr_tile.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/tile_function
	signoff run signoff/gkr_partition.toml --only lock,design --out $(SIGNOFF_OUT)/partition_function

# Coverage of the RTL by the benches, judged from RTL freeze on
.PHONY: ci-coverage
ci-coverage:
	signoff run signoff/gkr_tile.toml --only coverage --out $(SIGNOFF_OUT)/tile_coverage

# The partition through placement with its checks, proof and early
# sign-off, the tile's early sign-off, the four-state reset check, the
# reset release proof and coverage
.PHONY: ci-layout
ci-layout: ci-partition tile-early reset-x reset-release-proof shift-slot-ir-selftest ci-coverage

.PHONY: ci
ci: ci-function ci-layout

# ----------------------------------------------------------------------------
# Worst shift slot
# ----------------------------------------------------------------------------

# The sign-off power check takes no window shorter than a whole cycle of
# the mode's clock, so the worst shift slot (slot 0's quarter of the 10 ns
# slot period, at 400 MHz) is run over one whole slot period, and
# scripts/shift_slot_ir.py bounds the quarter's drop by four times the
# period's. The run's own verdict is left to the bound, which fails on a
# run that did not finish.
SHIFT_IR_VARS = -D workload="+test=shift_slot +seed=11 +period_ns=10" \
                -D window_from=shift_period_from_ns -D window_to=shift_period_to_ns -D power_mode=shift

.PHONY: shift-slot-ir-partition shift-slot-ir-tile shift-slot-ir-selftest

shift-slot-ir-partition:
	-signoff run signoff/gkr_partition.toml --only power,ir $(SHIFT_IR_VARS) --out $(SIGNOFF_OUT)/partition_shift_ir
	python3 scripts/shift_slot_ir.py $(SIGNOFF_OUT)/partition_shift_ir/report.json 0.4

shift-slot-ir-tile:
	-signoff run signoff/gkr_tile.toml --only power,ir $(SHIFT_IR_VARS) --out $(SIGNOFF_OUT)/tile_shift_ir
	python3 scripts/shift_slot_ir.py $(SIGNOFF_OUT)/tile_shift_ir/report.json 2.0

# The bound fails on a report whose drop is within the limit over the
# period but not four times over, and on a report of functional mode.
shift-slot-ir-selftest:
	! python3 scripts/shift_slot_ir.py tests/cases/shift_ir_over.json 0.4
	! python3 scripts/shift_slot_ir.py tests/cases/shift_ir_func.json 0.4
	python3 scripts/shift_slot_ir.py tests/cases/shift_ir_within.json 0.4
