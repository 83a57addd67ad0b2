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

.PHONY: ci
ci: signoff-function ci-partition tile-early reset-x
