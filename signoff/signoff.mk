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
# sign-off, the tile's early sign-off, the four-state reset check and
# coverage
.PHONY: ci-layout
ci-layout: ci-partition tile-early reset-x ci-coverage

.PHONY: ci
ci: ci-function ci-layout
