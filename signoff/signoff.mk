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

# Both levels, then the project's own checks on the final layouts. Each
# part runs even when one before it fails, and the target fails if any did.
# SIGNOFF_FLAGS passes options to both sign-off runs, such as --record after
# a change that moves the recorded figures.
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks
signoff: partition-final partition-abstract tile-final tile-bumps
	status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/gkr_partition.toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/gkr_tile.toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# Scan shift, the tile's by slot with its self-test, and SLVT share on the
# final netlists, flat timing with its self-test, the four-state reset
# check, the slot clocks, the partition bench with its bank probe, the
# challenge and result budgets' self-tests, the reset release proof, the
# proofs of the lane's a0 m load, of its held write address and of the
# doubling source base, and the worst shift slot's bound at both levels
own-checks:
	status=0; \
	$(MAKE) scan-sim-partition SCAN_PART_NETLIST=$(PART_DIR)/6_final.v || status=1; \
	$(MAKE) scan-sim-tile SCAN_PART_NETLIST=$(PART_DIR)/6_final.v SCAN_TILE_NETLIST=$(TILE_FINAL).v || status=1; \
	$(MAKE) scan-sim-tile-selftest SCAN_PART_NETLIST=$(PART_DIR)/6_final.v SCAN_TILE_NETLIST=$(TILE_FINAL).v || status=1; \
	$(MAKE) check-slvt-partition SLVT_PART_LAYOUT=$(PART_DIR)/6_final.v || status=1; \
	$(MAKE) check-slvt-tile SLVT_PART_LAYOUT=$(PART_DIR)/6_final.v SLVT_TILE_LAYOUT=$(TILE_FINAL).v || status=1; \
	$(MAKE) tile-flat-timing || status=1; \
	$(MAKE) flat-timing-selftest || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) slot-clocks || status=1; \
	$(MAKE) partition-bench || status=1; \
	$(MAKE) challenge-bound-check || status=1; \
	$(MAKE) result-bound-check || status=1; \
	$(MAKE) reset-release-proof || status=1; \
	$(MAKE) lane-a0m-proof || status=1; \
	$(MAKE) lane-write-address-proof || status=1; \
	$(MAKE) source-base-proof || status=1; \
	$(MAKE) shift-slot-ir-partition || status=1; \
	$(MAKE) shift-slot-ir-tile || status=1; \
	exit $$status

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
# slot clocks in test mode, the proofs, the challenge and result budgets'
# self-tests, the shift-slot bound's self-test and the partition bench
.PHONY: ci-layout
ci-layout: ci-partition tile-early reset-x slot-clocks reset-release-proof lane-a0m-proof source-base-proof \
           lane-write-address-proof challenge-bound-check result-bound-check shift-slot-ir-selftest partition-bench

# CI runs the three parts side by side, since each builds its own bench.
.PHONY: ci
ci: ci-function ci-layout ci-coverage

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

# The top's run is pointed at the partition's run above, which is not a
# whole sign-off run, so it counts the partitions at no power (the script
# checks its note). Their share comes from the grid estimate, with u_part0
# at four times its power over the slot period and the quiet partitions at
# that period power, which bounds their leakage and standby.
SHIFT_PART_REPORT := $(SIGNOFF_OUT)/partition_shift_ir/report.json
SHIFT_TILE_IR_DIR := $(TILE_DIR)/ir_shift_slot

shift-slot-ir-tile:
	test -f $(SHIFT_PART_REPORT)
	-signoff run signoff/gkr_tile.toml --only power,ir $(SHIFT_IR_VARS) -D part_report=$(SHIFT_PART_REPORT) \
	    --out $(SIGNOFF_OUT)/tile_shift_ir
	period_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(SHIFT_PART_REPORT)) && \
	$(MAKE) tile-ir-estimate TILE_IR_DIR=$(SHIFT_TILE_IR_DIR) PART_POWER_MW=$$period_mw \
	    PART_POWERS="u_part0 $$(python3 -c "print(4 * $$period_mw)")"
	python3 scripts/shift_slot_ir.py $(SIGNOFF_OUT)/tile_shift_ir/report.json 2.0 --unpowered-block gkr_partition \
	    --add-log VDD=$(SHIFT_TILE_IR_DIR)/VDD.log --add-log VSS=$(SHIFT_TILE_IR_DIR)/VSS.log

# The bound fails on a report whose drop is within the limit over the
# period but not four times over, on a report of functional mode, on an
# estimate that takes the sum over the limit, and on a top's report whose
# partitions counted with the power of their functional run.
shift-slot-ir-selftest:
	! python3 scripts/shift_slot_ir.py tests/cases/shift_ir_over.json 0.4
	! python3 scripts/shift_slot_ir.py tests/cases/shift_ir_func.json 0.4
	python3 scripts/shift_slot_ir.py tests/cases/shift_ir_within.json 0.4
	python3 scripts/shift_slot_ir.py tests/cases/shift_ir_within.json 0.5 \
	    --add-log VDD=tests/cases/shift_ir_estimate_vdd.log --add-log VSS=tests/cases/shift_ir_estimate_vss.log
	! python3 scripts/shift_slot_ir.py tests/cases/shift_ir_within.json 0.4 \
	    --add-log VDD=tests/cases/shift_ir_estimate_vdd.log --add-log VSS=tests/cases/shift_ir_estimate_vss.log
	! python3 scripts/shift_slot_ir.py tests/cases/shift_ir_block.json 2.0 --unpowered-block gkr_partition
