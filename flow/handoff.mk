# ============================================================================
# handoff.mk : views of gkr_tile for chip integration, with their checks
# ============================================================================

# Included after the partition's and the top's stages and the own checks,
# whose names it uses.

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_CHECK_DIR := $(BUILD)/handoff_checks
HANDOFF_CORNERS   := slow typical fast
TILE_MODE_SDCS    := $(foreach mode,func shift capture,constraints/$(TILE).$(mode).sdc)

# ----------------------------------------------------------------------------
# Tile abstract
# ----------------------------------------------------------------------------

# LEF and one timing view a mode and corner, each in a session of its own,
# with the partitions by their views at the same corner. The functional
# views are named by corner alone.
TILE_VIEW_DIR   := $(TILE_DIR)/abstract
TILE_ABSTRACT   := $(TILE_VIEW_DIR)/$(TILE).lef
TILE_VIEWS      := $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEW_DIR)/$(TILE)_$(corner).lib)
TILE_VIEW_SDC   := constraints/$(TILE).func.sdc
TILE_TEST_MODES := shift capture
TILE_TEST_VIEWS := $(foreach mode,$(TILE_TEST_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEW_DIR)/$(TILE)_$(mode)_$(corner).lib))
part_view        = $(PART_VIEW_DIR)/$(PART)_$(1).lib

.PHONY: tile-abstract
tile-abstract: $(TILE_ABSTRACT) $(TILE_VIEWS) $(TILE_TEST_VIEWS)

$(TILE_DIR)/abstract.md5: $(TILE_FINAL).odb $(TILE_FINAL).spef $(PART_VIEWS) FORCE
	$(call stamp,$(TILE_FINAL).odb $(TILE_FINAL).spef $(PART_VIEWS) flow/tile/abstract.tcl $(TILE_COMMON) $(TILE_SDCS),$(TILE_SETTINGS))

$(TILE_VIEW_DIR)/$(TILE)_%.lib: $(TILE_DIR)/abstract.md5
	$(call run_pnr,flow/tile/abstract.tcl,$(TILE_DIR)/logs/7_abstract_$*.log,$(TILE_PNR_ENV) \
	    IN_DB=$(TILE_FINAL).odb SPEF=$(TILE_FINAL).spef SDC_FILE=$(TILE_VIEW_SDC) VIEW_DIR=$(TILE_VIEW_DIR) \
	    MODE=func CORNER=$* LIBERTY_FILES="$(strip $(call corner_files,$*) $(call part_view,$*))")

# Each test mode's rule has the shorter stem, so make takes it before the
# functional one.
# $(call tile_test_view,MODE)
define tile_test_view
$(TILE_VIEW_DIR)/$(TILE)_$(1)_%.lib: $(TILE_DIR)/abstract.md5
	$$(call run_pnr,flow/tile/abstract.tcl,$(TILE_DIR)/logs/7_abstract_$(1)_$$*.log,$$(TILE_PNR_ENV) \
	    IN_DB=$(TILE_FINAL).odb SPEF=$(TILE_FINAL).spef SDC_FILE=constraints/$(TILE).$(1).sdc VIEW_DIR=$(TILE_VIEW_DIR) \
	    MODE=$(1) CORNER=$$* LIBERTY_FILES="$$(strip $$(call corner_files,$$*) $$(call part_view,$$*))")
endef
$(foreach mode,$(TILE_TEST_MODES),$(eval $(call tile_test_view,$(mode))))

$(TILE_ABSTRACT): $(TILE_VIEW_DIR)/$(TILE)_slow.lib

# ----------------------------------------------------------------------------
# Port arcs of the final layouts
# ----------------------------------------------------------------------------

# A few ports of each level timed on the final netlist with its parasitics,
# at each corner, with the views' settings: ideal port drivers and no clock
# uncertainty. The outputs carry no load, where every output table of a
# view has its first index, so that the comparison needs no interpolation.
ARC_LOAD          := 0
LIBERTY_TOLERANCE := --tolerance-ps 3 --tolerance-percent 1

TILE_ARC_PORTS := result_data[0] clk result_valid clk load_ready clk challenge_ready clk \
                  load_data[255] clk load_valid clk challenge_data[63] clk result_ready clk \
                  s_axi_rdata[31] clk_axi s_axi_wdata[0] clk_axi
PART_ARC_PORTS := sum_valid clk sum_data2[63] clk bc_op[0] clk ch_valid clk ld_data[127] clk

# In the test modes every arc is related to test_clk, timed through the slot
# clocks, with test_clk's insertion over all of them. The scan inputs are
# those of each partition's first chain and the top's first, the outputs
# those of each partition's last chain and the top's last. test_mode is
# held by case analysis in every mode and scan_en in shift, so neither has
# an arc there. Capture adds scan_en and a functional input and output of
# each interface, which the test modes clock by slot clock 0.
TEST_ARC_DERIVED    := test_clk shift_clk_*
TEST_ARC_SCAN_PORTS := $(foreach chain,0 8 16 24 32,scan_in[$(chain)] test_clk) \
                       $(foreach chain,7 15 23 31 40,scan_out[$(chain)] test_clk) test_rst_n test_clk
TILE_shift_ARC_PORTS   := $(TEST_ARC_SCAN_PORTS)
TILE_capture_ARC_PORTS := $(TEST_ARC_SCAN_PORTS) scan_en test_clk load_valid test_clk result_valid test_clk \
                          s_axi_wdata[0] test_clk s_axi_rdata[31] test_clk

$(HANDOFF_CHECK_DIR)/$(TILE)_arcs_%.txt: $(TILE_FINAL).v $(TILE_FINAL).spef $(PART_VIEWS) scripts/liberty_arcs.tcl \
                                         $(TILE_SDCS) flow/common/read_design.tcl
	$(call run_pnr,scripts/liberty_arcs.tcl,$(HANDOFF_CHECK_DIR)/logs/$(TILE)_arcs_$*.log,$(TILE_PNR_ENV) \
	    IN_DB= NETLIST=$(TILE_FINAL).v SPEF=$(TILE_FINAL).spef SDC_FILE=$(TILE_VIEW_SDC) \
	    LIBERTY_FILES="$(strip $(call corner_files,$*) $(call part_view,$*))" \
	    ARC_LOAD=$(ARC_LOAD) ARC_FILE=$@ ARC_PORTS="$(TILE_ARC_PORTS)")

$(HANDOFF_CHECK_DIR)/$(PART)_arcs_%.txt: $(PART_DIR)/6_final.v $(PART_DIR)/6_final.spef scripts/liberty_arcs.tcl \
                                         $(PART_SDCS) flow/common/read_design.tcl
	$(call run_pnr,scripts/liberty_arcs.tcl,$(HANDOFF_CHECK_DIR)/logs/$(PART)_arcs_$*.log,$(PART_ENV) \
	    IN_DB= NETLIST=$(PART_DIR)/6_final.v SPEF=$(PART_DIR)/6_final.spef \
	    LIBERTY_FILES="$(strip $(call corner_files,$*))" \
	    ARC_LOAD=$(ARC_LOAD) ARC_FILE=$@ ARC_PORTS="$(PART_ARC_PORTS)")

# $(call tile_test_arcs,MODE)
define tile_test_arcs
$(HANDOFF_CHECK_DIR)/$(TILE)_$(1)_arcs_%.txt: $(TILE_FINAL).v $(TILE_FINAL).spef $(PART_VIEWS) scripts/liberty_arcs.tcl \
                                              $(TILE_SDCS) flow/common/read_design.tcl
	$$(call run_pnr,scripts/liberty_arcs.tcl,$(HANDOFF_CHECK_DIR)/logs/$(TILE)_$(1)_arcs_$$*.log,$$(TILE_PNR_ENV) \
	    IN_DB= NETLIST=$(TILE_FINAL).v SPEF=$(TILE_FINAL).spef SDC_FILE=constraints/$(TILE).$(1).sdc \
	    LIBERTY_FILES="$$(strip $$(call corner_files,$$*) $$(call part_view,$$*))" \
	    ARC_LOAD=$(ARC_LOAD) ARC_FILE=$$@ ARC_PORTS="$(TILE_$(1)_ARC_PORTS)" \
	    ARC_DERIVED="$(TEST_ARC_DERIVED)" ARC_TREES=test_clk)
endef
$(foreach mode,$(TILE_TEST_MODES),$(eval $(call tile_test_arcs,$(mode))))

# Each checked view by the name that its files share before the corner
LIBERTY_VIEWS := $(TILE) $(PART) $(foreach mode,$(TILE_TEST_MODES),$(TILE)_$(mode))
HANDOFF_ARCS  := $(foreach view,$(LIBERTY_VIEWS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/$(view)_arcs_$(corner).txt))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-views handoff-checks handoff-lef handoff-liberty handoff-chains
.PHONY: handoff-scan-partition handoff-scan-tile handoff-selftest

handoff: handoff-views handoff-checks

# The pin order is read back from the tile's DEF, and the step fails when
# it differs from the order that the floorplan was given.
handoff-views: partition-final partition-abstract tile-final tile-abstract tile-bumps
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(TILE_FINAL).gds $(HANDOFF_DIR)/$(TILE).gds
	cp $(TILE_FINAL).v $(HANDOFF_DIR)/$(TILE).v
	cp $(TILE_FINAL).spef $(HANDOFF_DIR)/$(TILE).spef
	cp $(TILE_ABSTRACT) $(TILE_VIEWS) $(TILE_TEST_VIEWS) $(HANDOFF_DIR)/
	cp $(TILE_DIR)/bumps.txt $(HANDOFF_DIR)/$(TILE)_bumps.txt
	python3 scripts/collect_sdc.py --out $(HANDOFF_DIR)/sdc $(TILE_MODE_SDCS)
	cp $(PART_ABSTRACT) $(PART_VIEWS) $(HANDOFF_DIR)/
	cp $(PART_DIR)/6_final.v $(HANDOFF_DIR)/$(PART).v
	cp $(PART_DIR)/6_final.spef $(HANDOFF_DIR)/$(PART).spef
	python3 scripts/pin_order_view.py --def $(TILE_FINAL).def --expected $(TILE_ORDER) --out $(HANDOFF_DIR)/pin_order.txt
	python3 scripts/chain_description.py --partition $(PART_DIR)/scan_chains.txt \
	    --top $(TILE_DIR)/scan_chains.txt --out $(HANDOFF_DIR)/scan_chains.txt
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.md5 | sort | xargs md5sum > MANIFEST.md5

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The checks are prerequisites rather than runs of make within make, so
# that one make call judges every stamp once.
handoff-checks: handoff-lef handoff-liberty handoff-chains

handoff-lef: handoff-views
	python3 scripts/check_lef.py --lef $(HANDOFF_DIR)/$(TILE).lef --def $(TILE_FINAL).def --macro $(TILE)
	python3 scripts/check_lef.py --lef $(HANDOFF_DIR)/$(PART).lef --def $(PART_DIR)/6_final.def --macro $(PART)

# Every view is compared before the target fails. The reports list each
# arc, and the log their failures and verdicts.
handoff-liberty: handoff-views $(HANDOFF_ARCS)
	status=0; \
	for view in $(LIBERTY_VIEWS); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        report=$(HANDOFF_CHECK_DIR)/$${view}_liberty_$$corner.txt; \
	        python3 scripts/check_liberty.py --liberty $(HANDOFF_DIR)/$${view}_$$corner.lib \
	            --arcs $(HANDOFF_CHECK_DIR)/$${view}_arcs_$$corner.txt --load $(ARC_LOAD) $(LIBERTY_TOLERANCE) \
	            > $$report 2>&1 || status=1; \
	        grep -v '^LIBERTY ok' $$report; \
	    done; \
	done; \
	exit $$status

# Scan shift of the final netlists, as the own checks run it. The tile's
# runs follow the hand-off's own chain description, one slot a run.
HANDOFF_SCAN_RUNS := $(foreach slot,$(SCAN_SLOTS),handoff-scan-tile-slot$(slot))
.PHONY: $(HANDOFF_SCAN_RUNS)

handoff-scan-partition: $(PART_DIR)/6_final.v $(SCAN_PART_CHAINS) $(SCAN_PART_CHAINS).order $(VT_MODELS)
	$(call scan_shift,scan_partition,scan_shift_partition_tb,$(PART_DIR)/6_final.v,$(SCAN_PART_CHAINS).order - 0,\
	    $(SCAN_PART_CHAINS),$(PART_SCAN_CHAINS))

handoff-scan-tile: $(HANDOFF_SCAN_RUNS)

$(HANDOFF_SCAN_RUNS): handoff-scan-tile-slot%: handoff-views $(TILE_FINAL).v $(PART_DIR)/6_final.v \
                                                $(SCAN_TILE_CHAINS).order $(SCAN_PART_CHAINS).order $(VT_MODELS)
	$(call tile_slot_shift,$*,$(PART_DIR)/6_final.v,$(TILE_FINAL).v,$(SCAN_PART_CHAINS),$(SCAN_TILE_CHAINS),\
	    $(HANDOFF_DIR)/scan_chains.txt)

HANDOFF_TILE_SCAN_LOGS = $(foreach slot,$(SCAN_SLOTS),$(CHECK_DIR)/scan_tile/slot$(slot)/sim.log)
HANDOFF_CHAIN_LOGS     = --partition-log $(CHECK_DIR)/scan_partition/sim.log \
                         $(addprefix --tile-slot-log ,$(HANDOFF_TILE_SCAN_LOGS)) --slot-log $(SLOT_DIR)/sim.log

handoff-chains: handoff-views handoff-scan-partition handoff-scan-tile slot-clocks
	python3 scripts/check_chains.py --description $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_CHAIN_LOGS)

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------

# Each check on a corrupted copy of its input, where it must fail with its
# own finding: a tile LEF with one pin on another layer, the slow arcs
# against the fast view, the shift arcs against the functional view, a
# fast capture view with the slow view's test clock insertion, an order
# with two pins swapped, a description with one chain a register short,
# one with the slots of u_part1 and u_part2 swapped, and constraints that
# source a missing file. The tile's slot runs must fail on two registers
# swapped in the order, on that description and on a netlist with those
# partitions' clocks swapped. It needs the views and logs of a whole make
# handoff.
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad

# $(call must_fail,COMMAND,FINDING): COMMAND fails and prints FINDING
define must_fail
	! $(1) > $(HANDOFF_BAD_DIR)/output.txt 2>&1
	grep -m 3 '$(2)' $(HANDOFF_BAD_DIR)/output.txt
endef

handoff-selftest:
	for file in $(HANDOFF_DIR)/$(TILE).lef $(HANDOFF_DIR)/$(TILE)_fast.lib $(HANDOFF_CHECK_DIR)/$(TILE)_arcs_slow.txt \
	    $(HANDOFF_DIR)/$(TILE)_slow.lib $(HANDOFF_CHECK_DIR)/$(TILE)_shift_arcs_slow.txt \
	    $(HANDOFF_DIR)/$(TILE)_capture_slow.lib $(HANDOFF_DIR)/$(TILE)_capture_fast.lib \
	    $(HANDOFF_CHECK_DIR)/$(TILE)_capture_arcs_fast.txt \
	    $(HANDOFF_DIR)/scan_chains.txt $(CHECK_DIR)/scan_partition/sim.log $(HANDOFF_TILE_SCAN_LOGS) $(SLOT_DIR)/sim.log \
	    $(PART_DIR)/6_final.v $(TILE_FINAL).v; do \
	    test -f $$file || { echo "$$file missing: run make handoff first"; exit 1; }; \
	done
	rm -rf $(HANDOFF_BAD_DIR) && mkdir -p $(HANDOFF_BAD_DIR)
	sed '0,/^      LAYER M5 ;/s//      LAYER M4 ;/' $(HANDOFF_DIR)/$(TILE).lef > $(HANDOFF_BAD_DIR)/$(TILE).lef
	$(call must_fail,python3 scripts/check_lef.py --lef $(HANDOFF_BAD_DIR)/$(TILE).lef --def $(TILE_FINAL).def --macro $(TILE),layers)
	$(call must_fail,python3 scripts/check_liberty.py --liberty $(HANDOFF_DIR)/$(TILE)_fast.lib \
	    --arcs $(HANDOFF_CHECK_DIR)/$(TILE)_arcs_slow.txt --load $(ARC_LOAD) $(LIBERTY_TOLERANCE),^LIBERTY FAIL)
	$(call must_fail,python3 scripts/check_liberty.py --liberty $(HANDOFF_DIR)/$(TILE)_slow.lib \
	    --arcs $(HANDOFF_CHECK_DIR)/$(TILE)_shift_arcs_slow.txt --load $(ARC_LOAD) $(LIBERTY_TOLERANCE),^LIBERTY FAIL scan_in.*arcs from test_clk)
	awk 'FNR == 1 { file++; inside = tree = taken = 0 } \
	    /pin\("test_clk"\)/ { inside = 1 } inside && /max_clock_tree_path/ { tree = 1 } \
	    tree && taken < 2 && /values\(/ { taken++; if (file == 1) held[taken] = $$0; else { print held[taken]; next } } \
	    file == 2 { print }' $(HANDOFF_DIR)/$(TILE)_capture_slow.lib $(HANDOFF_DIR)/$(TILE)_capture_fast.lib \
	    > $(HANDOFF_BAD_DIR)/$(TILE)_capture_fast.lib
	$(call must_fail,python3 scripts/check_liberty.py --liberty $(HANDOFF_BAD_DIR)/$(TILE)_capture_fast.lib \
	    --arcs $(HANDOFF_CHECK_DIR)/$(TILE)_capture_arcs_fast.txt --load $(ARC_LOAD) $(LIBERTY_TOLERANCE),^LIBERTY FAIL test_clk *tree_late)
	awk '!/^#/ && ++n == 1 { held = $$0; next } !/^#/ && n == 2 { print; print held; next } { print }' \
	    $(TILE_ORDER) > $(HANDOFF_BAD_DIR)/pin_order.txt
	$(call must_fail,python3 scripts/pin_order_view.py --def $(TILE_FINAL).def --expected $(HANDOFF_BAD_DIR)/pin_order.txt \
	    --out $(HANDOFF_BAD_DIR)/pin_order_view.txt,at position 0)
	awk '$$1 == "33" { $$6 = $$6 - 1 } { print }' $(HANDOFF_DIR)/scan_chains.txt > $(HANDOFF_BAD_DIR)/scan_chains.txt
	$(call must_fail,python3 scripts/check_chains.py --description $(HANDOFF_BAD_DIR)/scan_chains.txt $(HANDOFF_CHAIN_LOGS),chain 33: length)
	$(call scan_tile_selftest,$(PART_DIR)/6_final.v,$(TILE_FINAL).v,$(SCAN_PART_CHAINS),$(HANDOFF_DIR)/scan_chains.txt)
	$(call must_fail,python3 scripts/check_chains.py --description $(SCAN_BAD_DIR)/scan_chains.txt $(HANDOFF_CHAIN_LOGS),chain 8: times)
	printf 'source constraints/$(TILE).missing.sdc\n' > $(HANDOFF_BAD_DIR)/$(TILE).func.sdc
	$(call must_fail,python3 scripts/collect_sdc.py --out $(HANDOFF_BAD_DIR)/sdc $(HANDOFF_BAD_DIR)/$(TILE).func.sdc,is sourced but missing)
	@echo "handoff-selftest: each view check fails on its corrupted input"
