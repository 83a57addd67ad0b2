# ============================================================================
# Makefile : builds and checks the GKR sumcheck tile
# ============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE
.NOTPARALLEL:

BUILD := build

include tools/tools.mk

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

# The flow's installation, where the platform's libraries and rules lie;
# the machine's environment names it, and a bare shell gets the default.
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# The first Vt gives the flops and the clock buffers.
VT_ORDER := LVT RVT SLVT
vt_tag    = $(patsubst %VT,%,$(1))

# $(call corner_liberty,CORNER): standard cells of every Vt at one corner
corner_liberty = $(foreach vt,$(VT_ORDER), \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

# The macros have a typical view only, which stands in at every corner.
MACROS           := fakeram_256x128 fakeram_256x64 fakeram7_256x32
MACRO_LIBERTY    := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
SLOW_LIBERTY     := $(call corner_liberty,SS) $(MACRO_LIBERTY)
FAST_LIBERTY     := $(call corner_liberty,FF) $(MACRO_LIBERTY)
TYPICAL_LIBERTY  := $(call corner_liberty,TT) $(MACRO_LIBERTY)

export PLATFORM_DIR
export TECH_LEF        := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF_FILES    := $(foreach vt,$(VT_ORDER),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export MACRO_LEF_FILES := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export LIBERTY_FILES   := $(SLOW_LIBERTY)
CELL_GDS_FILES         := $(foreach vt,$(VT_ORDER),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
export LEF_FILES       := $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES)
export THREADS

# Flops map to DFFHQNx<n>, whose scan twins SDFHx<n> replace them in layout.
# DFFHQx4 has no scan twin. Other Vt's sequential cells stay out, so that
# every flop and clock gate has the first Vt.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* \
    $(foreach vt,$(wordlist 2,9,$(VT_ORDER)),DFF*_ASAP7_75t_$(call vt_tag,$(vt)) DH*_ASAP7_75t_$(call vt_tag,$(vt)) DL*_ASAP7_75t_$(call vt_tag,$(vt)))

# Synchronizer flops stay plain and out of the chains.
export SCAN_EXCLUDE := *reset_sync*

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp of its inputs' content and settings, which is
# rewritten only when that content changes, so that dates alone redo nothing.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)' | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@ changed"; fi
endef

export RTL_DIR := rtl
RTL_SOURCES   := $(sort $(wildcard $(RTL_DIR)/*.sv))

# The partition's own RTL, as its design description lists it, so that a
# change in the top's RTL leaves the partition's stages alone
PART_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/gkr_partition.json"))["files"]))')

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

PART        := gkr_partition
PART_DIR    := $(BUILD)/$(PART)
PART_SDC    := constraints/$(PART).flow.sdc
PART_SDCS   := $(wildcard constraints/$(PART).*.sdc)
PART_NET    := $(PART_DIR)/1_synth/$(PART).v
PART_PLACED := $(PART_DIR)/3_2_detail_place.odb
PNR_COMMON  := $(wildcard flow/common/*.tcl) $(PART_SDCS)

# Floorplan settings, held to the plan by scripts/check_floorplan.py
PART_UTILIZATION    := 0.53
PART_CHANNEL        := 14.04
PART_PORT_STRIP     := 22.08
PART_MACRO_HALO     := 1.08
PART_TAP_DISTANCE   := 20
PART_ROUTING_LAYERS := M2-M6
PART_SCAN_CHAINS    := 8

PNR_SETTINGS = $(LIBERTY_FILES) $(LEF_FILES) $(DONT_USE_CELLS) $(SCAN_EXCLUDE) $(PNR) $(PART_ENV)
PART_ENV     = TOP=$(PART) SDC_FILE=$(PART_SDC) NETLIST=$(PART_NET) \
               UTILIZATION=$(PART_UTILIZATION) CHANNEL_WIDTH=$(PART_CHANNEL) PORT_STRIP=$(PART_PORT_STRIP) \
               MACRO_HALO=$(PART_MACRO_HALO) TAP_DISTANCE=$(PART_TAP_DISTANCE) \
               ROUTING_LAYERS=$(PART_ROUTING_LAYERS) SCAN_CHAINS=$(PART_SCAN_CHAINS) SCAN_FIRST=0

.PHONY: partition-synth partition-floorplan partition-place partition-abstract

partition-synth: $(PART_NET)
partition-floorplan: $(PART_DIR)/2_4_pdn.odb
partition-place: $(PART_PLACED)

$(PART_DIR)/1_synth.md5: FORCE
	$(call stamp,$(PART_RTL) $(PART_SDCS) tools/synth.tcl tools/tools.mk,$(LIBERTY_FILES) $(DONT_USE_CELLS))

$(PART_NET): $(PART_DIR)/1_synth.md5
	$(call run_synth,$(PART),$(PART_SDC),$(@D),RTL_FILES=$(RTL_DIR)/$(PART).sv)

# $(call pnr_stage,STAGE,SCRIPT,INPUT[,ENVIRONMENT])
define pnr_stage
$(PART_DIR)/$(1).md5: $(3) FORCE
	$$(call stamp,$(3) $(2) $(PNR_COMMON),$$(PNR_SETTINGS) $(4))

$(PART_DIR)/$(1).odb: $(PART_DIR)/$(1).md5
	$$(call run_pnr,$(2),$(PART_DIR)/logs/$(1).log,$$(PART_ENV) $(4) IN_DB=$(filter %.odb,$(3)) OUT_DB=$$@ STAGE_DIR=$(PART_DIR))
endef

$(eval $(call pnr_stage,2_1_floorplan,flow/partition/floorplan.tcl,$(PART_NET)))
$(eval $(call pnr_stage,2_2_macros,flow/partition/macros.tcl,$(PART_DIR)/2_1_floorplan.odb))
$(eval $(call pnr_stage,2_3_scan_swap,flow/common/scan_swap.tcl,$(PART_DIR)/2_2_macros.odb))
$(eval $(call pnr_stage,2_4_pdn,flow/partition/pdn.tcl,$(PART_DIR)/2_3_scan_swap.odb))
$(eval $(call pnr_stage,3_1_global_place,flow/partition/global_place.tcl,$(PART_DIR)/2_4_pdn.odb))
$(eval $(call pnr_stage,3_2_detail_place,flow/partition/detail_place.tcl,$(PART_DIR)/3_1_global_place.odb))

# From the clock tree on, each stage times the slow and the fast corner.
PART_CORNERS := FAST_LIBERTY_FILES="$(strip $(FAST_LIBERTY))"
PART_FINAL   := $(PART_DIR)/6_final.odb

$(eval $(call pnr_stage,4_1_clock_tree,flow/partition/clock_tree.tcl,$(PART_PLACED),$(PART_CORNERS)))
$(eval $(call pnr_stage,5_1_global_route,flow/partition/global_route.tcl,$(PART_DIR)/4_1_clock_tree.odb,$(PART_CORNERS)))
$(eval $(call pnr_stage,5_2_detail_route,flow/partition/detail_route.tcl,$(PART_DIR)/5_1_global_route.odb,$(PART_CORNERS)))
$(eval $(call pnr_stage,5_3_fill,flow/partition/fill.tcl,$(PART_DIR)/5_2_detail_route.odb,$(PART_CORNERS)))
$(eval $(call pnr_stage,6_final,flow/partition/final.tcl,$(PART_DIR)/5_3_fill.odb,$(PART_CORNERS)))

# The final stage writes its DEF, netlist and parasitics with the checkpoint.
$(PART_DIR)/6_final.def $(PART_DIR)/6_final.v: $(PART_FINAL)
	@test -f $@

.PHONY: partition-cts partition-route partition-final partition-gds
partition-cts: $(PART_DIR)/4_1_clock_tree.odb
partition-route: $(PART_DIR)/5_2_detail_route.odb
partition-final: $(PART_FINAL)
partition-gds: $(PART_DIR)/6_final.gds

# Layout of the cells merged into the routed DEF. The banks have no layout
# in the platform and stay empty cells.
$(PART_DIR)/gds.md5: $(PART_DIR)/6_final.def FORCE
	$(call stamp,$(PART_DIR)/6_final.def flow/common/stream_gds.py,$(LEF_FILES) $(CELL_GDS_FILES))

$(PART_DIR)/6_final.gds: $(PART_DIR)/gds.md5
	$(STREAM_GDS) --def $(PART_DIR)/6_final.def --out $@ \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) \
	    --cells $(CELL_GDS_FILES) --empty 'fakeram*' \
	    > $(PART_DIR)/logs/6_gds.log 2>&1 || { tail $(PART_DIR)/logs/6_gds.log; exit 1; }

# Abstract for the top: LEF and one timing view a corner, each corner in a
# session of its own.
PART_VIEW_DIR  := $(PART_DIR)/abstract
PART_ABSTRACT  := $(PART_VIEW_DIR)/$(PART).lef
PART_VIEWS     := $(foreach corner,slow fast typical,$(PART_VIEW_DIR)/$(PART)_$(corner).lib)
corner_files    = $(if $(filter slow,$(1)),$(SLOW_LIBERTY),$(if $(filter fast,$(1)),$(FAST_LIBERTY),$(TYPICAL_LIBERTY)))

partition-abstract: $(PART_ABSTRACT) $(PART_VIEWS)

$(PART_DIR)/abstract.md5: $(PART_FINAL) FORCE
	$(call stamp,$(PART_FINAL) flow/partition/abstract.tcl $(PNR_COMMON),$(PNR_SETTINGS))

$(PART_VIEW_DIR)/$(PART)_%.lib: $(PART_DIR)/abstract.md5
	$(call run_pnr,flow/partition/abstract.tcl,$(PART_DIR)/logs/7_abstract_$*.log,$(PART_ENV) IN_DB=$(PART_FINAL) SPEF=$(PART_DIR)/6_final.spef VIEW_DIR=$(PART_VIEW_DIR) CORNER=$* LIBERTY_FILES="$(call corner_files,$*)")

$(PART_ABSTRACT): $(PART_VIEW_DIR)/$(PART)_slow.lib

# Floorplan and scan targets on the placed partition
.PHONY: partition-check
partition-check: $(PART_PLACED)
	python3 scripts/check_floorplan.py \
	    --def $(PART_PLACED:.odb=.def) \
	    --lef $(SC_LEF_FILES) $(MACRO_LEF_FILES) \
	    --netlist $(PART_NET) \
	    --chains $(PART_DIR)/scan_chains.txt \
	    --utilization $(PART_UTILIZATION) \
	    --channel $(PART_CHANNEL) \
	    --routing-layers $(PART_ROUTING_LAYERS) \
	    --scan-chains $(PART_SCAN_CHAINS)

# Routing demand of the global routes, with its picture
.PHONY: partition-congestion
partition-congestion: $(PART_DIR)/$(PART)_congestion.png

$(PART_DIR)/$(PART)_congestion.png: $(PART_DIR)/5_1_global_route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py --guides $(PART_DIR)/reports/5_1_global_route/route.guide \
	    --tech-lef $(TECH_LEF) --layers M2 M3 M4 M5 M6 --png $@ \
	    | tee $(PART_DIR)/reports/5_1_global_route/congestion_map.txt

# Picture of the placed partition
.PHONY: partition-picture
partition-picture: $(PART_DIR)/$(PART).png

$(PART_DIR)/picture.md5: $(PART_PLACED) FORCE
	$(call stamp,$(PART_PLACED:.odb=.def) flow/common/picture.tcl,$(LEF_FILES))

$(PART_DIR)/$(PART).png: $(PART_DIR)/picture.md5
	DEF=$(PART_PLACED:.odb=.def) PICTURE=$@ MICRONS_PER_PIXEL=0.25 EXTRA_LEF_FILES= \
	    $(VIEWER) flow/common/picture.tcl > $(PART_DIR)/logs/picture.log 2>&1 || { tail $(PART_DIR)/logs/picture.log; exit 1; }

# Picture of the routed partition
.PHONY: partition-final-picture
partition-final-picture: $(PART_DIR)/$(PART)_final.png

$(PART_DIR)/$(PART)_final.png: $(PART_DIR)/6_final.def flow/common/picture.tcl
	DEF=$< PICTURE=$@ MICRONS_PER_PIXEL=0.25 EXTRA_LEF_FILES= \
	    $(VIEWER) flow/common/picture.tcl > $(PART_DIR)/logs/final_picture.log 2>&1 || { tail $(PART_DIR)/logs/final_picture.log; exit 1; }

# Equivalence of the placed, stitched netlist with the RTL
.PHONY: partition-equivalence
partition-equivalence: $(PART_DIR)/equivalence/passed

$(PART_DIR)/equivalence.md5: $(PART_PLACED) FORCE
	$(call stamp,$(PART_PLACED:.odb=.v) $(PART_RTL) tools/tools.mk,$(LIBERTY_FILES))

$(PART_DIR)/equivalence/passed: $(PART_DIR)/equivalence.md5
	$(call run_equivalence,$(PART),$(RTL_DIR)/$(PART).sv,$(PART_PLACED:.odb=.v),$(PART_DIR)/1_synth/stages,$(@D),clk)
	touch $@

# Constraints and taps of the placed partition in every mode
.PHONY: partition-early
partition-early: $(PART_PLACED)
	signoff run signoff/$(PART).toml --early $(PART_PLACED:.odb=.def)

# Hold buffers of the routed partition by the paths they serve, at the
# fast corner in the sign-off modes
.PHONY: partition-hold-classes
partition-hold-classes: $(PART_FINAL) scripts/hold_classes.tcl
	$(call run_pnr,scripts/hold_classes.tcl,$(PART_DIR)/logs/hold_classes.log,\
	    IN_DB=$(PART_FINAL) SPEF=$(PART_DIR)/6_final.spef LEVEL=$(PART) LIBERTY_FILES="$(strip $(FAST_LIBERTY))" \
	    MODE_SDCS="$(foreach mode,func shift capture,$(mode) constraints/$(PART).$(mode).sdc)" \
	    OUT_FILE=$(PART_DIR)/reports/hold_classes.txt)

# Continuous integration: the partition through placement, its checks, the
# proof against the RTL and the early sign-off
.PHONY: ci-partition
ci-partition: partition-check partition-equivalence partition-early

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

-include flow/tile.mk

# ----------------------------------------------------------------------------
# Own checks, sign-off and continuous integration
# ----------------------------------------------------------------------------

include tests/checks.mk
include signoff/signoff.mk

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/handoff.mk

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: clean-partition
clean-partition:
	rm -rf $(PART_DIR)
