# ============================================================================
# tile.mk : stages of gkr_tile, from synthesis to GDS
# ============================================================================

TILE         := gkr_tile
TILE_DIR     := $(BUILD)/$(TILE)
TILE_SDC     := constraints/$(TILE).flow.sdc
TILE_SDCS    := $(wildcard constraints/$(TILE).*.sdc)
TILE_FLOW_SDCS := $(foreach part,flow common tester ports,constraints/$(TILE).$(part).sdc)
TILE_NET     := $(TILE_DIR)/1_synth/$(TILE).v
TILE_PLACED  := $(TILE_DIR)/3_2_detail_place
TILE_FINAL   := $(TILE_DIR)/6_final
TILE_COMMON  := $(wildcard flow/common/*.tcl) flow/tile/regions.tcl flow/tile/timing.tcl flow/tile/port_buffers.tcl \
                flow/tile/scene_parasitics.tcl
TILE_ORDER   := flow/tile/pin_order.txt
TILE_REPORTS := flow/tile/region_usage.tcl flow/tile/summary.tcl
TILE_HOLD_PINS := $(TILE_DIR)/part0_hold_pins.txt

# The partition enters as a hardened block, by the abstract and the timing
# views that its own flow writes. The top does not rebuild them: a tile run
# names them with make -o when the partition's stamps have moved on.
PART_LEF      ?= $(PART_ABSTRACT)
PART_LIB      ?= $(PART_VIEW_DIR)/$(PART)_slow.lib
PART_FAST_LIB ?= $(PART_VIEW_DIR)/$(PART)_fast.lib
PART_GDS      ?= $(PART_DIR)/6_final.gds
PART_NETLIST  ?= $(PART_DIR)/6_final.v
PART_SPEF     ?= $(PART_DIR)/6_final.spef

TILE_ROUTING_LAYERS := M2-M7
TILE_SCAN_CHAINS    := 9
TILE_SCAN_FIRST     := 32
TILE_SCAN_CLOCK     := shift_clk_0

TILE_LEF_ENV   = MACRO_LEF_FILES="$(MACRO_LEF_FILES) $(PART_LEF)"
TILE_PNR_ENV   = TOP=$(TILE) SDC_FILE=$(TILE_SDC) NETLIST=$(TILE_NET) $(TILE_LEF_ENV) \
                 LIBERTY_FILES="$(LIBERTY_FILES) $(PART_LIB)" PIN_ORDER=$(TILE_ORDER) \
                 ROUTING_LAYERS=$(TILE_ROUTING_LAYERS) SCAN_CHAINS=$(TILE_SCAN_CHAINS) \
                 SCAN_FIRST=$(TILE_SCAN_FIRST) SCAN_CLOCK=$(TILE_SCAN_CLOCK) STAGE_DIR=$(TILE_DIR)
TILE_SETTINGS  = $(LIBERTY_FILES) $(LEF_FILES) $(DONT_USE_CELLS) $(SCAN_EXCLUDE) $(PNR) $(TILE_PNR_ENV)

# From the clock tree on, each stage times the slow and the fast corner.
# The fast corner's scene has a functional mode of its own, so that each
# scene's output capture follows its own clock arrivals.
TILE_CORNERS := FAST_LIBERTY_FILES="$(strip $(FAST_LIBERTY)) $(PART_FAST_LIB)" FAST_MODE=func_fast

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-final tile-gds
.PHONY: tile-congestion tile-route-congestion tile-bumps tile-picture tile-final-picture
.PHONY: tile-check tile-flat-timing tile-quick-signoff

tile-synth: $(TILE_NET)
tile-floorplan: $(TILE_DIR)/2_4_scan_swap.odb
tile-place: $(TILE_PLACED).def
tile-cts: $(TILE_DIR)/4_1_clock_tree.odb
tile-route: $(TILE_DIR)/5_2_detail_route.odb
tile-eco: $(TILE_DIR)/5_3_eco.odb
tile-final: $(TILE_FINAL).odb $(TILE_FINAL).gds
tile-gds: $(TILE_FINAL).gds
tile-congestion: $(TILE_DIR)/reports/congestion_regions.rpt
tile-route-congestion: $(TILE_DIR)/reports/5_1_global_route/congestion_regions.rpt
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
	$(call stamp,$(RTL_SOURCES) $(TILE_FLOW_SDCS) tools/synth.tcl tools/tools.mk,$(LIBERTY_FILES) $(DONT_USE_CELLS) $(PART))

$(TILE_NET): $(TILE_DIR)/1_synth.md5
	$(call run_synth,$(TILE),$(TILE_SDC),$(@D),RTL_FILES="$(RTL_DIR)/tile_package.sv $(RTL_DIR)/$(TILE).sv" SYNTH_BLACKBOXES=$(PART))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A stage's stamp holds its inputs, its own script, the shared scripts and
# the constraints that it reads, so that a new later stage does not redo the
# earlier ones. Up to placement the stages read the flow's constraints, and
# from the clock tree on the test modes' too.
# $(call tile_stage,STAGE,SCRIPT,INPUTS[,ENVIRONMENT])
define tile_stage
$(TILE_DIR)/$(1).md5: $(3) FORCE
	$$(call stamp,$(3) $(2) $(TILE_COMMON) $(if $(4),$(TILE_SDCS),$(TILE_FLOW_SDCS)) $(TILE_ORDER),$$(TILE_SETTINGS) $(4))

$(TILE_DIR)/$(1).odb: $(TILE_DIR)/$(1).md5
	$$(call run_pnr,$(2),$(TILE_DIR)/logs/$(1).log,$$(TILE_PNR_ENV) $(4) IN_DB=$(filter %.odb,$(3)) OUT_DB=$$@)
endef

$(eval $(call tile_stage,2_1_floorplan,flow/tile/floorplan.tcl,$(TILE_NET) $(PART_LEF) $(PART_LIB)))
$(eval $(call tile_stage,2_2_pdn,flow/tile/pdn.tcl,$(TILE_DIR)/2_1_floorplan.odb))
$(eval $(call tile_stage,2_3_pins,flow/tile/pins.tcl,$(TILE_DIR)/2_2_pdn.odb))
$(eval $(call tile_stage,2_4_scan_swap,flow/common/scan_swap.tcl,$(TILE_DIR)/2_3_pins.odb))
$(eval $(call tile_stage,3_1_global_place,flow/tile/global_place.tcl,$(TILE_DIR)/2_4_scan_swap.odb))
$(eval $(call tile_stage,3_2_detail_place,flow/tile/detail_place.tcl,$(TILE_DIR)/3_1_global_place.odb))
$(eval $(call tile_stage,4_1_clock_tree,flow/tile/clock_tree.tcl,$(TILE_PLACED).odb $(PART_FAST_LIB),$(TILE_CORNERS)))
$(eval $(call tile_stage,5_1_global_route,flow/tile/global_route.tcl,$(TILE_DIR)/4_1_clock_tree.odb $(TILE_REPORTS),$(TILE_CORNERS)))
$(eval $(call tile_stage,5_2_detail_route,flow/tile/detail_route.tcl,$(TILE_DIR)/5_1_global_route.odb,$(TILE_CORNERS)))
$(eval $(call tile_stage,5_3_eco,flow/tile/eco.tcl,$(TILE_DIR)/5_2_detail_route.odb $(TILE_HOLD_PINS),$(TILE_CORNERS) HOLD_PINS=$(TILE_HOLD_PINS)))
$(eval $(call tile_stage,5_4_fill,flow/tile/fill.tcl,$(TILE_DIR)/5_3_eco.odb,$(TILE_CORNERS)))
$(eval $(call tile_stage,6_final,flow/tile/final.tcl,$(TILE_DIR)/5_4_fill.odb $(TILE_REPORTS),$(TILE_CORNERS)))

# The placed and final DEF and netlist are written with their stage's
# checkpoint, and the routed and final parasitics too.
$(TILE_PLACED).def $(TILE_PLACED).v: $(TILE_PLACED).odb
	@test -f $@

$(TILE_DIR)/5_2_detail_route.v $(TILE_DIR)/5_2_detail_route.spef: $(TILE_DIR)/5_2_detail_route.odb
	@test -f $@

$(TILE_FINAL).def $(TILE_FINAL).v $(TILE_FINAL).spef: $(TILE_FINAL).odb
	@test -f $@

# ----------------------------------------------------------------------------
# Hold pins of u_part0
# ----------------------------------------------------------------------------

# u_part0's inputs whose hold, by flat timing of the routed layout in the
# test modes, is under HOLD_PIN_LIMIT_PS. The ECO stage delays them.
HOLD_PIN_LIMIT_PS := 10
TILE_ROUTED       := $(TILE_DIR)/5_2_detail_route

# The partition's final stage writes its parasitics with its checkpoint.
$(PART_DIR)/6_final.spef: $(PART_FINAL)
	@test -f $@

$(TILE_DIR)/part0_hold_pins.md5: $(TILE_ROUTED).v $(TILE_ROUTED).spef $(PART_NETLIST) $(PART_SPEF) FORCE
	$(call stamp,$(TILE_ROUTED).v $(TILE_ROUTED).spef $(PART_NETLIST) $(PART_SPEF) flow/tile/part0_hold.tcl $(TILE_SDCS),$(LIBERTY_FILES) $(FAST_LIBERTY) $(PNR) $(HOLD_PIN_LIMIT_PS))

PART0_HOLD_ENV = TOP=$(TILE) TOP_NETLIST=$(TILE_ROUTED).v TOP_SPEF=$(TILE_ROUTED).spef \
                 PART_NETLIST=$(PART_NETLIST) PART_SPEF=$(PART_SPEF) FAST_LIBERTY_FILES="$(strip $(FAST_LIBERTY))" \
                 HOLD_LIMIT=$(HOLD_PIN_LIMIT_PS) HOLD_PINS=$(TILE_HOLD_PINS)

$(TILE_HOLD_PINS): $(TILE_DIR)/part0_hold_pins.md5
	$(call run_pnr,flow/tile/part0_hold.tcl,$(TILE_DIR)/logs/5_3_part0_hold.log,$(PART0_HOLD_ENV))
	@grep -h 'Inputs of u_part0 under' $(TILE_DIR)/logs/5_3_part0_hold.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The partitions' own GDS stands in for their abstract. The SRAMs have no
# layout in the platform and stay empty cells.
$(TILE_DIR)/gds.md5: $(TILE_FINAL).def $(PART_GDS) FORCE
	$(call stamp,$(TILE_FINAL).def $(PART_GDS) flow/common/stream_gds.py,$(LEF_FILES) $(PART_LEF) $(CELL_GDS_FILES))

$(TILE_FINAL).gds: $(TILE_DIR)/gds.md5
	$(STREAM_GDS) --def $(TILE_FINAL).def --out $@ \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) $(PART_LEF) \
	    --cells $(CELL_GDS_FILES) --blocks $(PART_GDS) --empty 'fakeram*' \
	    > $(TILE_DIR)/logs/6_gds.log 2>&1 || { tail $(TILE_DIR)/logs/6_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Congestion, bumps, pictures and checks
# ----------------------------------------------------------------------------

$(TILE_DIR)/reports/congestion_regions.rpt: $(TILE_PLACED).odb flow/tile/congestion.tcl flow/tile/region_usage.tcl
	$(call run_pnr,flow/tile/congestion.tcl,$(TILE_DIR)/logs/congestion.log,$(TILE_PNR_ENV) IN_DB=$<)

# The global route stage writes its own region report.
$(TILE_DIR)/reports/5_1_global_route/congestion_regions.rpt: $(TILE_DIR)/5_1_global_route.odb
	@test -f $@

# The pdn stage writes bumps.txt, the bump centres and their nets.
$(TILE_DIR)/bump_sources.toml: $(TILE_PLACED).odb flow/tile/bump_sources.tcl
	$(call run_pnr,flow/tile/bump_sources.tcl,$(TILE_DIR)/logs/bump_sources.log,$(TILE_PNR_ENV) IN_DB=$<)

tile-picture: $(TILE_PLACED).def
	@mkdir -p $(TILE_DIR)/pictures
	DEF_FILE=$< IMAGE_DIR=$(TILE_DIR)/pictures $(TILE_LEF_ENV) \
	    $(VIEWER) -log $(TILE_DIR)/logs/picture.log flow/tile/picture.tcl

tile-final-picture: $(TILE_DIR)/$(TILE)_final.png

$(TILE_DIR)/$(TILE)_final.png: $(TILE_FINAL).def flow/common/picture.tcl
	DEF=$< PICTURE=$@ MICRONS_PER_PIXEL=0.5 EXTRA_LEF_FILES=$(PART_LEF) \
	    $(VIEWER) flow/common/picture.tcl > $(TILE_DIR)/logs/final_picture.log 2>&1 || { tail $(TILE_DIR)/logs/final_picture.log; exit 1; }

# Plans for the documents: the placed partition with its banks, lane fences
# and port bands, and the final tile with its partitions, spine SRAMs, the
# top's registers by module and its port bands
DOC_IMAGES := doc/images
PART_FENCES = $(PART_DIR)/lane_fences.txt

.PHONY: doc-pictures
doc-pictures: $(DOC_IMAGES)/partition_plan.png $(DOC_IMAGES)/tile_plan.png

# The global placement stage writes the fences before it lifts them.
$(PART_FENCES): $(PART_DIR)/3_1_global_place.odb
	@test -f $@

$(DOC_IMAGES)/partition_plan.png: $(PART_PLACED:.odb=.def) $(PART_FENCES) flow/common/picture.tcl
	@mkdir -p $(PART_DIR)/logs
	DEF=$< PICTURE=$@ MICRONS_PER_PIXEL=0.3 EXTRA_LEF_FILES= FENCES=$(PART_FENCES) PORT_LABELS=1 \
	    $(VIEWER) flow/common/picture.tcl > $(PART_DIR)/logs/plan_picture.log 2>&1 || { tail $(PART_DIR)/logs/plan_picture.log; exit 1; }

$(DOC_IMAGES)/tile_plan.png: $(TILE_FINAL).def $(PART_LEF) flow/common/picture.tcl
	@mkdir -p $(TILE_DIR)/logs
	DEF=$< PICTURE=$@ MICRONS_PER_PIXEL=0.4 EXTRA_LEF_FILES=$(PART_LEF) COLOUR_BY=module PORT_LABELS=1 \
	    $(VIEWER) flow/common/picture.tcl > $(TILE_DIR)/logs/plan_picture.log 2>&1 || { tail $(TILE_DIR)/logs/plan_picture.log; exit 1; }

tile-check: $(TILE_PLACED).def
	tclsh scripts/check_channels.tcl $< $(PART_LEF) $(TILE_ORDER)

# Timing of the tile with each partition by its own routed netlist and
# parasitics, one session for each mode and corner, and the verdict over
# the paths between registers and macros and the port paths
TILE_FLAT_DIR      := $(TILE_DIR)/reports/flat_timing
TILE_FLAT_SCENES   := func_slow func_fast shift_slow shift_fast capture_slow capture_fast
TILE_FLAT_INPUTS   := scripts/flat_timing.tcl scripts/flat_summary.tcl flow/tile/scene_parasitics.tcl flow/tile/timing.tcl \
                      $(TILE_FINAL).v $(TILE_FINAL).spef $(PART_NETLIST) $(PART_SPEF)
TILE_FLAT_ENV       = FLAT_TOP=$(TILE) STAGE_DIR=$(TILE_DIR) PART_NETLIST=$(PART_NETLIST) PART_SPEF=$(PART_SPEF) \
                      TOP_NETLIST=$(TILE_FINAL).v TOP_SPEF=$(TILE_FINAL).spef FAST_LIBERTY_FILES="$(strip $(FAST_LIBERTY))"

# $(call flat_scenes,OUT_DIR,SCENES[,EXTRA_SDC])
define flat_scenes
	@mkdir -p $(1)
	for scene in $(2); do \
	    rm -f $(1)/$$scene/result.txt; \
	    FLAT_DIR=$(1) FLAT_MODE=$${scene%_*} FLAT_CORNER=$${scene##*_} FLAT_EXTRA_SDC=$(3) $(TILE_FLAT_ENV) \
	        $(PNR) -log $(1)/$$scene.log scripts/flat_timing.tcl > /dev/null 2>&1 \
	        || { tail -20 $(1)/$$scene.log; exit 1; }; \
	done
endef

flat_summary = FLAT_DIR=$(1) FLAT_SCENES="$(2)" STAGE_DIR=$(TILE_DIR) tclsh scripts/flat_summary.tcl

tile-flat-timing: $(TILE_FLAT_INPUTS)
	$(call flat_scenes,$(TILE_FLAT_DIR),$(TILE_FLAT_SCENES))
	$(call flat_summary,$(TILE_FLAT_DIR),$(TILE_FLAT_SCENES))

# The port check must fail on challenge_ready's setup budget raised past
# its slack at func_slow, and the verdict on a scene that left no result.
TILE_FLAT_BAD_DIR := $(TILE_DIR)/reports/flat_timing_selftest

.PHONY: flat-timing-selftest
flat-timing-selftest: $(TILE_FLAT_INPUTS) tests/cases/flat_tight_output.sdc
	rm -rf $(TILE_FLAT_BAD_DIR)
	$(call flat_scenes,$(TILE_FLAT_BAD_DIR),func_slow,tests/cases/flat_tight_output.sdc)
	! $(call flat_summary,$(TILE_FLAT_BAD_DIR),func_slow) > $(TILE_FLAT_BAD_DIR)/verdict.txt 2>&1
	grep '^flat timing misses at the ports: .*func_slow output setup -[0-9.]* ps, rst_n to challenge_ready' $(TILE_FLAT_BAD_DIR)/verdict.txt
	! grep 'misses inside the tile' $(TILE_FLAT_BAD_DIR)/verdict.txt
	! $(call flat_summary,$(TILE_FLAT_BAD_DIR),func_slow func_fast) > $(TILE_FLAT_BAD_DIR)/missing.txt 2>&1
	grep 'func_fast/result.txt does not exist' $(TILE_FLAT_BAD_DIR)/missing.txt
	@echo "flat-timing-selftest: the port check fails on a tightened output budget, the verdict on a missing scene"

# Hold buffers of the routed top by the paths they serve, at the fast
# corner in the sign-off modes, with the partitions by their fast view
.PHONY: tile-hold-classes
tile-hold-classes: $(TILE_FINAL).odb scripts/hold_classes.tcl
	$(call run_pnr,scripts/hold_classes.tcl,$(TILE_DIR)/logs/hold_classes.log,\
	    IN_DB=$(TILE_FINAL).odb SPEF=$(TILE_FINAL).spef LEVEL=$(TILE) LIBERTY_FILES="$(strip $(FAST_LIBERTY)) $(PART_FAST_LIB)" \
	    MODE_SDCS="$(foreach mode,func shift capture,$(mode) constraints/$(TILE).$(mode).sdc)" \
	    OUT_FILE=$(TILE_DIR)/reports/hold_classes.txt)

# Earliest data at the partitions' inputs in flat timing at the fast
# corner, against the mean clock arrival of each copy's registers, for the
# partition's input hold budgets
.PHONY: tile-partition-inputs
tile-partition-inputs: scripts/partition_input_context.tcl $(TILE_FINAL).v $(TILE_FINAL).spef $(PART_NETLIST) $(PART_SPEF)
	$(call run_pnr,scripts/partition_input_context.tcl,$(TILE_DIR)/logs/partition_input_context.log,\
	    FLAT_TOP=$(TILE) TOP_NETLIST=$(TILE_FINAL).v TOP_SPEF=$(TILE_FINAL).spef PART_NETLIST=$(PART_NETLIST) \
	    PART_SPEF=$(PART_SPEF) LIBERTY_FILES="$(strip $(FAST_LIBERTY))" \
	    OUT_FILE=$(TILE_DIR)/reports/partition_input_context.txt)

# Slack, limits, clocks, placement and routing of the routed tile
tile-quick-signoff: $(TILE_FINAL).def
	signoff run signoff/$(TILE).toml --only slack,electrical,clocks,placement,routing --out $(BUILD)/signoff_tile_quick

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE_DIR)/1_synth* $(TILE_DIR)/[23456]_* $(TILE_DIR)/logs $(TILE_DIR)/reports \
	    $(TILE_DIR)/pictures $(TILE_DIR)/bump* $(TILE_DIR)/scan_chains.txt* $(TILE_DIR)/gds.md5 \
	    $(TILE_DIR)/$(TILE)_final.png $(TILE_DIR)/part0_hold_pins.*

# ----------------------------------------------------------------------------
# IR estimate of the grid under the partitions
# ----------------------------------------------------------------------------

# A quick comparison of grids on the power grid stage: each partition draws
# PART_POWER_MW, or what PART_POWERS gives it (instance and mW pairs), fed
# from the bumps. Not a sign-off figure; sign-off's own analysis of the
# final layout is.
TILE_IR_DIR   ?= $(TILE_DIR)/ir_estimate
PART_POWER_MW ?= 54.51

.PHONY: tile-ir-estimate
tile-ir-estimate: $(TILE_DIR)/2_2_pdn.odb scripts/ir_estimate.tcl
	@mkdir -p $(TILE_IR_DIR)
	for net in VDD VSS; do \
	    IN_DB=$< BUMPS=$(TILE_DIR)/bumps.txt NET=$$net VOLTS=0.7 PART_MW=$(PART_POWER_MW) PAD_UM=16 OUT_DIR=$(TILE_IR_DIR) \
	        PART_POWERS="$(PART_POWERS)" \
	        $(PNR) -log $(TILE_IR_DIR)/$$net.log scripts/ir_estimate.tcl > /dev/null 2>&1 \
	        || { tail -20 $(TILE_IR_DIR)/$$net.log; exit 1; }; \
	    grep -H 'Percentage drop' $(TILE_IR_DIR)/$$net.log; \
	done
