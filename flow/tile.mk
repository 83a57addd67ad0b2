# ============================================================================
# tile.mk : top-level stages of gkr_tile, from synthesis to placement
# ============================================================================

TILE         := gkr_tile
TILE_DIR     := $(BUILD)/$(TILE)
TILE_SDC     := constraints/$(TILE).flow.sdc
TILE_SDCS    := $(wildcard constraints/$(TILE).*.sdc)
TILE_NET     := $(TILE_DIR)/1_synth/$(TILE).v
TILE_PLACED  := $(TILE_DIR)/3_2_detail_place
TILE_SCRIPTS := $(wildcard flow/tile/*.tcl) $(wildcard flow/common/*.tcl)
TILE_ORDER   := flow/tile/pin_order.txt

# The partition enters as a hardened block, by the abstract that its own flow
# writes, with its slow-corner timing view.
PART_LEF ?= $(PART_ABSTRACT)
PART_LIB ?= $(PART_VIEW_DIR)/$(PART)_slow.lib

TILE_ROUTING_LAYERS := M2-M7
TILE_SCAN_CHAINS    := 6
TILE_SCAN_FIRST     := 32

TILE_LEF_ENV   = MACRO_LEF_FILES="$(MACRO_LEF_FILES) $(PART_LEF)"
TILE_PNR_ENV   = TOP=$(TILE) SDC_FILE=$(TILE_SDC) NETLIST=$(TILE_NET) $(TILE_LEF_ENV) \
                 LIBERTY_FILES="$(LIBERTY_FILES) $(PART_LIB)" PIN_ORDER=$(TILE_ORDER) \
                 ROUTING_LAYERS=$(TILE_ROUTING_LAYERS) SCAN_CHAINS=$(TILE_SCAN_CHAINS) \
                 SCAN_FIRST=$(TILE_SCAN_FIRST) STAGE_DIR=$(TILE_DIR)
TILE_SETTINGS  = $(LIBERTY_FILES) $(LEF_FILES) $(DONT_USE_CELLS) $(SCAN_EXCLUDE) $(PNR) $(TILE_PNR_ENV)

.PHONY: tile-synth tile-floorplan tile-place tile-congestion tile-bumps tile-picture tile-check

tile-synth: $(TILE_NET)
tile-floorplan: $(TILE_DIR)/2_4_scan_swap.odb
tile-place: $(TILE_PLACED).def
tile-congestion: $(TILE_DIR)/reports/congestion_regions.rpt
tile-bumps: $(TILE_DIR)/bump_sources.toml

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

$(TILE_ORDER): scripts/pin_order.tcl
	tclsh $< $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partition stays a black box, whose views the layout reads.
$(TILE_DIR)/1_synth.md5: FORCE
	$(call stamp,$(RTL_SOURCES) $(TILE_SDCS) tools/synth.tcl tools/tools.mk,$(LIBERTY_FILES) $(DONT_USE_CELLS) $(PART))

$(TILE_NET): $(TILE_DIR)/1_synth.md5
	$(call run_synth,$(TILE),$(TILE_SDC),$(@D),RTL_FILES="$(RTL_DIR)/tile_package.sv $(RTL_DIR)/$(TILE).sv" SYNTH_BLACKBOXES=$(PART))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call tile_stage,STAGE,SCRIPT,INPUTS)
define tile_stage
$(TILE_DIR)/$(1).md5: $(3) FORCE
	$$(call stamp,$(3) $(2) $(TILE_SCRIPTS) $(TILE_SDCS) $(TILE_ORDER),$$(TILE_SETTINGS))

$(TILE_DIR)/$(1).odb: $(TILE_DIR)/$(1).md5
	$$(call run_pnr,$(2),$(TILE_DIR)/logs/$(1).log,$$(TILE_PNR_ENV) IN_DB=$(filter %.odb,$(3)) OUT_DB=$$@)
endef

$(eval $(call tile_stage,2_1_floorplan,flow/tile/floorplan.tcl,$(TILE_NET) $(PART_LEF) $(PART_LIB)))
$(eval $(call tile_stage,2_2_pdn,flow/tile/pdn.tcl,$(TILE_DIR)/2_1_floorplan.odb))
$(eval $(call tile_stage,2_3_pins,flow/tile/pins.tcl,$(TILE_DIR)/2_2_pdn.odb))
$(eval $(call tile_stage,2_4_scan_swap,flow/common/scan_swap.tcl,$(TILE_DIR)/2_3_pins.odb))
$(eval $(call tile_stage,3_1_global_place,flow/tile/global_place.tcl,$(TILE_DIR)/2_4_scan_swap.odb))
$(eval $(call tile_stage,3_2_detail_place,flow/tile/detail_place.tcl,$(TILE_DIR)/3_1_global_place.odb))

# The placed DEF and netlist are written with the last stage's checkpoint.
$(TILE_PLACED).def: $(TILE_PLACED).odb
	@test -f $@

# ----------------------------------------------------------------------------
# Congestion, bumps, pictures and checks
# ----------------------------------------------------------------------------

$(TILE_DIR)/reports/congestion_regions.rpt: $(TILE_PLACED).odb flow/tile/congestion.tcl
	$(call run_pnr,flow/tile/congestion.tcl,$(TILE_DIR)/logs/congestion.log,$(TILE_PNR_ENV) IN_DB=$<)

# The pdn stage writes bumps.txt, the bump centres and their nets.
$(TILE_DIR)/bump_sources.toml: $(TILE_PLACED).odb flow/tile/bump_sources.tcl
	$(call run_pnr,flow/tile/bump_sources.tcl,$(TILE_DIR)/logs/bump_sources.log,$(TILE_PNR_ENV) IN_DB=$<)

tile-picture: $(TILE_PLACED).def
	@mkdir -p $(TILE_DIR)/pictures
	DEF_FILE=$< IMAGE_DIR=$(TILE_DIR)/pictures $(TILE_LEF_ENV) \
	    $(VIEWER) -log $(TILE_DIR)/logs/picture.log flow/tile/picture.tcl

tile-check: $(TILE_PLACED).def
	tclsh scripts/check_channels.tcl $< $(PART_LEF) $(TILE_ORDER)

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE_DIR)/1_synth* $(TILE_DIR)/[23]_* $(TILE_DIR)/logs $(TILE_DIR)/reports \
	    $(TILE_DIR)/pictures $(TILE_DIR)/bump* $(TILE_DIR)/scan_chains.txt*
