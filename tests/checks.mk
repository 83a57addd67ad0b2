# ============================================================================
# checks.mk : reset, scan shift and SLVT checks of the project
# ============================================================================

# Included after the partition's and the top's stages, whose names it uses.

CHECK_DIR     := $(BUILD)/checks
KIT_MODEL_DIR  = $(PLATFORM_DIR)/verilog/stdcell
KIT_SEQ_MODEL  = $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
KIT_MODELS     = $(KIT_SEQ_MODEL) \
                 $(foreach group,AO INVBUF OA SIMPLE,$(KIT_MODEL_DIR)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
                 $(KIT_MODEL_DIR)/empty.v
VT_MODELS     := $(CHECK_DIR)/cells/asap7_vt_cells.v
SRAM_MODELS   := $(sort $(wildcard $(RTL_DIR)/models/*.sv))

# ----------------------------------------------------------------------------
# Reset from an unknown state
# ----------------------------------------------------------------------------

RESET_X_DIR := $(CHECK_DIR)/reset_x

.PHONY: reset-x
reset-x:
	@mkdir -p $(RESET_X_DIR)
	@{ python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' && \
	  printf '%s\n' $(SRAM_MODELS) $(KIT_MODELS) tests/reset_x_tb.sv; } > $(RESET_X_DIR)/files.f
	$(call run_sim,$(RESET_X_DIR)/files.f,reset_x_tb,$(RESET_X_DIR)/sim.log,)
	@grep '^RESET-X PASS' $(RESET_X_DIR)/sim.log || { echo "$(RESET_X_DIR)/sim.log: no pass line"; exit 1; }

# ----------------------------------------------------------------------------
# Slot clocks in test mode
# ----------------------------------------------------------------------------

# The RTL has no scan chains, so the slot pulses are checked at the clock
# pins of the partitions and the top's registers.
SLOT_DIR := $(CHECK_DIR)/slot_clocks

.PHONY: slot-clocks
slot-clocks:
	@mkdir -p $(SLOT_DIR)
	@{ python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' && \
	  printf '%s\n' $(SRAM_MODELS) $(KIT_MODELS) tests/slot_clock_tb.sv; } > $(SLOT_DIR)/files.f
	$(call run_sim,$(SLOT_DIR)/files.f,slot_clock_tb,$(SLOT_DIR)/sim.log,)
	@grep '^SLOTS PASS' $(SLOT_DIR)/sim.log || { echo "$(SLOT_DIR)/sim.log: no pass line"; exit 1; }

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# The kit models cover RVT only. The LVT and SLVT cells have the same
# functions, so their models are the RVT modules under the other names.
$(VT_MODELS): $(KIT_MODELS)
	@mkdir -p $(@D)
	for vt in L SL; do \
	    awk -v vt=$$vt '/^`(timescale|celldefine|endcelldefine)/ { print; next } \
	        /^module / { inside = 1; sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt) } \
	        inside { print } /^endmodule/ { inside = 0 }' $(KIT_MODELS); \
	done > $@

SCAN_SEED          ?= 1
SCAN_PART_NETLIST  ?= $(PART_PLACED:.odb=.v)
SCAN_PART_CHAINS   ?= $(PART_DIR)/scan_chains.txt
SCAN_TILE_NETLIST  ?= $(TILE_PLACED).v
SCAN_TILE_CHAINS   ?= $(TILE_DIR)/scan_chains.txt
SCAN_SLOTS         := 0 1 2 3

# The bench probes every register named in the chain orders.
# $(call scan_bench,RUN,BENCH,NETLISTS,PROBE_SOURCES)
define scan_bench
	@mkdir -p $(CHECK_DIR)/$(1)
	tclsh scripts/scan_order.tcl $(CHECK_DIR)/$(1)/scan_order.svh $(CHECK_DIR)/$(1)/scan_order.txt $(4)
	@printf '%s\n' +incdir+$(CHECK_DIR)/$(1) $(KIT_MODELS) $(VT_MODELS) $(SRAM_MODELS) $(3) \
	    tests/scan_chain_check.sv tests/$(2).sv > $(CHECK_DIR)/$(1)/files.f
endef

# $(call scan_arguments,RUN,CHAINS,CHAIN_COUNT,ARGUMENTS)
scan_arguments = $(SIM_NETLIST) +chains=$(strip $(2)) +order=$(CHECK_DIR)/$(1)/scan_order.txt +chain_count=$(3) \
                 +seed=$(SCAN_SEED) $(4)

# $(call scan_shift,RUN,BENCH,NETLISTS,PROBE_SOURCES,CHAINS,CHAIN_COUNT,ARGUMENTS)
define scan_shift
	$(call scan_bench,$(1),$(2),$(3),$(4))
	$(call run_sim,$(CHECK_DIR)/$(1)/files.f,$(2),$(CHECK_DIR)/$(1)/sim.log,$(call scan_arguments,$(1),$(5),$(6),$(7)))
	@grep '^SCAN ' $(CHECK_DIR)/$(1)/sim.log
	@grep -q '^SCAN PASS' $(CHECK_DIR)/$(1)/sim.log
endef

.PHONY: scan-sim-partition

scan-sim-partition: $(SCAN_PART_NETLIST) $(SCAN_PART_CHAINS) $(SCAN_PART_CHAINS).order $(VT_MODELS)
	$(call scan_shift,scan_partition,scan_shift_partition_tb,$(SCAN_PART_NETLIST),$(SCAN_PART_CHAINS).order - 0,\
	    $(SCAN_PART_CHAINS),$(PART_SCAN_CHAINS))

# The tile's runs follow the chain description that the hand-off gives the
# chip's test controller, one slot a run. Slot k shifts the chains of
# u_partk, whose registers the bench reaches through that instance of the
# partition netlist, and slot 0 also the top's. The other slots' chains
# shift unknown bits meanwhile.
SCAN_TILE_DESCRIPTION := $(CHECK_DIR)/scan_tile/scan_chains.txt
SCAN_TILE_RUNS        := $(foreach slot,$(SCAN_SLOTS),scan-sim-tile-slot$(slot))
SCAN_TILE_INPUTS       = $(SCAN_PART_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_PART_CHAINS).order \
                         $(SCAN_TILE_CHAINS).order $(VT_MODELS)

$(SCAN_TILE_DESCRIPTION): $(SCAN_PART_CHAINS) $(SCAN_TILE_CHAINS) scripts/chain_description.py
	@mkdir -p $(@D)
	python3 scripts/chain_description.py --partition $(SCAN_PART_CHAINS) --top $(SCAN_TILE_CHAINS) --out $@

# $(call scan_slot_probes,SLOT,PARTITION_CHAINS,TOP_CHAINS)
scan_slot_probes = $(2).order u_part$(1) $(shell echo $$(($(PART_SCAN_CHAINS) * $(1)))) \
                   $(if $(filter 0,$(1)),$(3).order - 0)
scan_slot_count  = $(if $(filter 0,$(1)),$(shell echo $$(($(PART_SCAN_CHAINS) + $(TILE_SCAN_CHAINS)))),$(PART_SCAN_CHAINS))

# $(call tile_slot_shift,SLOT,PARTITION_NETLIST,TILE_NETLIST,PARTITION_CHAINS,TOP_CHAINS,DESCRIPTION)
tile_slot_shift = $(call scan_shift,scan_tile/slot$(1),scan_shift_tile_tb,$(2) $(3),\
                  $(call scan_slot_probes,$(1),$(4),$(5)),$(6),$(call scan_slot_count,$(1)),+slot=$(1))

.PHONY: scan-sim-tile $(SCAN_TILE_RUNS) scan-sim-tile-selftest

scan-sim-tile: $(SCAN_TILE_RUNS)

$(SCAN_TILE_RUNS): scan-sim-tile-slot%: $(SCAN_TILE_INPUTS) $(SCAN_TILE_DESCRIPTION)
	$(call tile_slot_shift,$*,$(SCAN_PART_NETLIST),$(SCAN_TILE_NETLIST),$(SCAN_PART_CHAINS),$(SCAN_TILE_CHAINS),\
	    $(SCAN_TILE_DESCRIPTION))

# Three runs that must fail: slot 1 with the registers at positions 500
# and 501 of u_part1's chain 11 listed in each other's place, slot 2 with
# a description that swaps the slot clocks and times of u_part1 and
# u_part2, so that slot 2's run shifts u_part1's chains, and slot 1 on a
# copy of the tile netlist whose u_part1 and u_part2 take each other's
# clock.
SCAN_BAD_DIR := $(CHECK_DIR)/scan_tile_bad

# $(call scan_tile_selftest,PARTITION_NETLIST,TILE_NETLIST,PARTITION_CHAINS,DESCRIPTION)
define scan_tile_selftest
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	awk 'NR == FNR { if ($$1 == 3 && $$2 == 500) first = $$3; if ($$1 == 3 && $$2 == 501) second = $$3; next } \
	    $$1 == 3 && $$2 == 500 { $$3 = second } $$1 == 3 && $$2 == 501 { $$3 = first } { print }' \
	    $(3).order $(3).order > $(SCAN_BAD_DIR)/swapped.order
	test $$(diff $(3).order $(SCAN_BAD_DIR)/swapped.order | grep -c '^>') -eq 2
	$(call scan_bench,scan_tile_bad/order,scan_shift_tile_tb,$(1) $(2),$(SCAN_BAD_DIR)/swapped.order u_part1 8)
	! $(SIM) -f $(SCAN_BAD_DIR)/order/files.f --top scan_shift_tile_tb \
	    $(call scan_arguments,scan_tile_bad/order,$(4),$(PART_SCAN_CHAINS),+slot=1) > $(SCAN_BAD_DIR)/order/sim.log 2>&1
	grep 'SCAN chain 11: 2 of [0-9]* registers differ from the listed order' $(SCAN_BAD_DIR)/order/sim.log
	awk 'NR == FNR { if ($$4 ~ /^u_part[12]$$/ && !($$4 in slot)) slot[$$4] = $$5 " " $$8 " " $$9 " " $$10 " " $$11; next } \
	    $$4 ~ /^u_part[12]$$/ { split(slot[$$4 == "u_part1" ? "u_part2" : "u_part1"], other, " "); \
	    $$5 = other[1]; $$8 = other[2]; $$9 = other[3]; $$10 = other[4]; $$11 = other[5] } { print }' \
	    $(4) $(4) > $(SCAN_BAD_DIR)/scan_chains.txt
	test $$(grep -c 'u_part1 *shift_clk_2 ' $(SCAN_BAD_DIR)/scan_chains.txt) -eq $(PART_SCAN_CHAINS)
	test $$(grep -c 'u_part2 *shift_clk_1 ' $(SCAN_BAD_DIR)/scan_chains.txt) -eq $(PART_SCAN_CHAINS)
	$(call scan_bench,scan_tile_bad/clock,scan_shift_tile_tb,$(1) $(2),$(3).order u_part1 8)
	! $(SIM) -f $(SCAN_BAD_DIR)/clock/files.f --top scan_shift_tile_tb \
	    $(call scan_arguments,scan_tile_bad/clock,$(SCAN_BAD_DIR)/scan_chains.txt,$(PART_SCAN_CHAINS),+slot=2) \
	    > $(SCAN_BAD_DIR)/clock/sim.log 2>&1
	grep 'SCAN chain 8: clock at the registers high 2.50 to 3.75 ns of the frame, described 5.00 to 6.25 ns' \
	    $(SCAN_BAD_DIR)/clock/sim.log
	awk '/^ *gkr_partition u_part[0-9] / { instance = $$2 } instance != "" && match($$0, /\.clk\([^)]*\)/) { \
	        pin = substr($$0, RSTART, RLENGTH); if (NR == FNR) clock[instance] = pin; \
	        else if (instance ~ /^u_part[12]$$/) sub(/\.clk\([^)]*\)/, clock[instance == "u_part1" ? "u_part2" : "u_part1"]) } \
	    /\);/ { instance = "" } NR != FNR { print }' $(2) $(2) > $(SCAN_BAD_DIR)/tile_clocks.v
	test $$(diff $(2) $(SCAN_BAD_DIR)/tile_clocks.v | grep -c '^>.*\.clk(') -eq 2
	$(call scan_bench,scan_tile_bad/netlist,scan_shift_tile_tb,$(1) $(SCAN_BAD_DIR)/tile_clocks.v,$(3).order u_part1 8)
	! $(SIM) -f $(SCAN_BAD_DIR)/netlist/files.f --top scan_shift_tile_tb \
	    $(call scan_arguments,scan_tile_bad/netlist,$(4),$(PART_SCAN_CHAINS),+slot=1) > $(SCAN_BAD_DIR)/netlist/sim.log 2>&1
	grep 'SCAN chain 8: clock at the registers high 5.00 to 6.25 ns of the frame, described 2.50 to 3.75 ns' \
	    $(SCAN_BAD_DIR)/netlist/sim.log
	@echo "scan-sim-tile-selftest: the slot runs fail on two registers swapped in the order, on a description with the wrong slot clocks and on a netlist with them"
endef

scan-sim-tile-selftest: $(SCAN_TILE_INPUTS) $(SCAN_TILE_DESCRIPTION)
	$(call scan_tile_selftest,$(SCAN_PART_NETLIST),$(SCAN_TILE_NETLIST),$(SCAN_PART_CHAINS),$(SCAN_TILE_DESCRIPTION))

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# The specification's leakage limit, in percent of standard cells
SLVT_LIMIT       := 32
SLVT_PART_LAYOUT ?= $(PART_PLACED:.odb=.v)
SLVT_TILE_LAYOUT ?= $(TILE_PLACED).v

.PHONY: check-slvt-partition check-slvt-tile

check-slvt-partition: $(SLVT_PART_LAYOUT)
	tclsh scripts/check_slvt.tcl $(SLVT_LIMIT) $(SLVT_PART_LAYOUT)

# Each partition instance counts with the partition's own cells.
check-slvt-tile: $(SLVT_TILE_LAYOUT) $(SLVT_PART_LAYOUT)
	tclsh scripts/check_slvt.tcl $(SLVT_LIMIT) $(SLVT_TILE_LAYOUT) $(SLVT_PART_LAYOUT)

# ----------------------------------------------------------------------------
# Reset release of the core synchronizer
# ----------------------------------------------------------------------------

# The proof behind the false removal path of the synchronizer's second
# stage (tile constraints), with covers of each release case. The same
# proof is then run on a copy of the synchronizer whose first stage clears
# to 1, and must fail there, so that the proof is seen to catch a bad input.
RELEASE_DIR := $(CHECK_DIR)/reset_release

.PHONY: reset-release-proof
reset-release-proof: $(RTL_DIR)/reset_sync.sv tests/formal/reset_release_check.sv tests/formal/reset_release.sby
	@rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR)/good $(RELEASE_DIR)/bad
	cp $(RTL_DIR)/reset_sync.sv tests/formal/reset_release_check.sv tests/formal/reset_release.sby $(RELEASE_DIR)/good/
	cp tests/formal/reset_release_check.sv tests/formal/reset_release.sby $(RELEASE_DIR)/bad/
	sed '/if (!reset_in_n)/,/end/ s/stage_n <= 1.b0;/stage_n <= 1'"'"'b1;/' $(RTL_DIR)/reset_sync.sv > $(RELEASE_DIR)/bad/reset_sync.sv
	! cmp -s $(RTL_DIR)/reset_sync.sv $(RELEASE_DIR)/bad/reset_sync.sv
	cd $(RELEASE_DIR)/good && sby -f reset_release.sby > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep -q 'reset_release_prove.*DONE (PASS' $(RELEASE_DIR)/good/sby.log
	grep -q 'reset_release_cover.*DONE (PASS' $(RELEASE_DIR)/good/sby.log
	cd $(RELEASE_DIR)/bad && ! sby -f reset_release.sby prove > sby.log 2>&1
	grep -q 'DONE (FAIL' $(RELEASE_DIR)/bad/sby.log
	@echo "reset-release-proof: proof passes, and fails on a synchronizer whose first stage clears to 1"

# ----------------------------------------------------------------------------
# Partition bench with its bank read probe
# ----------------------------------------------------------------------------

# The sign-off runs this bench at the partition's ports only (PORTS_ONLY).
# Here it also checks at the bank macros that the last EVAL read reaches
# the sum register within 7 cycles.
PART_BENCH_DIR := $(CHECK_DIR)/partition_bench

# A copy of the lane whose DOT reads lose address bit 7, which the bench must
# see at the partition's sums, and a run without the bench's sweep of DOT and
# SCALE over a full bank, which its read address check must fail.
PART_BENCH_FAULT := $(PART_BENCH_DIR)/dot_address_bit7

# $(call partition_bench_seed,SEED)
define partition_bench_seed
	$(call run_sim,$(PART_BENCH_DIR)/files.f,partition_tb,$(PART_BENCH_DIR)/seed$(1).log,+seed=$(1))
	@grep '^emissions' $(PART_BENCH_DIR)/seed$(1).log
	@grep -q '^BENCH PASS' $(PART_BENCH_DIR)/seed$(1).log || { echo "$(PART_BENCH_DIR)/seed$(1).log: no pass line"; exit 1; }
endef

.PHONY: partition-bench
partition-bench:
	@mkdir -p $(PART_BENCH_DIR)
	@{ python3 -c 'import json; print("\n".join(json.load(open("designs/gkr_partition.json"))["files"]))' && \
	  printf '%s\n' $(SRAM_MODELS) $(KIT_MODELS) tests/unit/partition_tb.sv; } > $(PART_BENCH_DIR)/files.f
	$(call partition_bench_seed,1)
	$(call partition_bench_seed,2)
	@mkdir -p $(PART_BENCH_FAULT)
	sed 's/| ({8{read_dot}} & address_stage\[1\])/| ({7{read_dot}} \& address_stage[1])/' $(RTL_DIR)/lane.sv > $(PART_BENCH_FAULT)/lane.sv
	test $$(diff $(RTL_DIR)/lane.sv $(PART_BENCH_FAULT)/lane.sv | grep -c '^>') -eq 1
	sed 's|^$(RTL_DIR)/lane.sv$$|$(PART_BENCH_FAULT)/lane.sv|' $(PART_BENCH_DIR)/files.f > $(PART_BENCH_FAULT)/files.f
	test $$(grep -c '^$(PART_BENCH_FAULT)/lane.sv$$' $(PART_BENCH_FAULT)/files.f) -eq 1
	! $(SIM) -f $(PART_BENCH_FAULT)/files.f --top partition_tb +seed=1 > $(PART_BENCH_FAULT)/seed1.log 2>&1
	grep -q '^ERROR edge [0-9]*: sums ' $(PART_BENCH_FAULT)/seed1.log
	! grep -q 'never had address bits' $(PART_BENCH_FAULT)/seed1.log
	! $(SIM) -f $(PART_BENCH_DIR)/files.f --top partition_tb +seed=1 +no_gather_sweep > $(PART_BENCH_DIR)/no_sweep.log 2>&1
	grep -q '^ERROR reads of operation 3 never had address bits 1' $(PART_BENCH_DIR)/no_sweep.log
	@echo "partition-bench: seeds 1 and 2 pass; a lane whose DOT reads lose address bit 7 fails at the sums, and a run without the full-bank sweep fails the read address check"

# ----------------------------------------------------------------------------
# Load condition of the lane's a0 m register
# ----------------------------------------------------------------------------

# The proof that a lane loading a0 m at stage 4 of every operation would
# behave as the lane does under the spacing rules, with covers of the wider
# load and of both reads of a0 m. The same check with the spacing rule
# between kinds relaxed to 1 cycle must fail, so that it is seen to catch
# a bad input.
A0M_DIR   := $(CHECK_DIR)/lane_a0m
A0M_FILES := $(RTL_DIR)/partition_io.sv $(RTL_DIR)/lane.sv $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/gf_mul_x.sv \
             tests/formal/free_models.sv tests/formal/lane_a0m_check.sv tests/formal/lane_a0m.sby

.PHONY: lane-a0m-proof
lane-a0m-proof: $(A0M_FILES)
	@rm -rf $(A0M_DIR) && mkdir -p $(A0M_DIR)
	cp $(A0M_FILES) $(A0M_DIR)/
	cd $(A0M_DIR) && sby -f lane_a0m.sby prove cover > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep -q 'lane_a0m_prove.*DONE (PASS' $(A0M_DIR)/sby.log
	grep -q 'lane_a0m_cover.*DONE (PASS' $(A0M_DIR)/sby.log
	cd $(A0M_DIR) && ! sby -f lane_a0m.sby relaxed > relaxed.log 2>&1
	grep -q 'lane_a0m_relaxed.*DONE (FAIL' $(A0M_DIR)/relaxed.log
	@echo "lane-a0m-proof: proof passes, and fails when an operation may follow an EVAL after 1 cycle"

# ----------------------------------------------------------------------------
# Write address held at a BIND write
# ----------------------------------------------------------------------------

# The sign-off's partition mutant that inverts the lane's odd BIND
# condition in the write address alone, so that the register holds at the
# odd BIND and loads at every other edge. The copy lane_mutant is made
# from lane.sv here. The proof shows that it writes the same bank words
# under the BIND pair rule and the load spacing, with covers of a BIND
# write, a load and a difference of the two registers between writes. The
# same proof with the pair's lane mask free must fail.
WRITE_ADDRESS_DIR   := $(CHECK_DIR)/lane_write_address
WRITE_ADDRESS_FILES := $(RTL_DIR)/partition_io.sv $(RTL_DIR)/lane.sv $(RTL_DIR)/clock_gate.sv $(RTL_DIR)/gf_mul_x.sv \
                       tests/formal/free_models.sv tests/formal/lane_write_address_check.sv \
                       tests/formal/lane_write_address.sby

.PHONY: lane-write-address-proof
lane-write-address-proof: $(WRITE_ADDRESS_FILES)
	@rm -rf $(WRITE_ADDRESS_DIR) && mkdir -p $(WRITE_ADDRESS_DIR)
	cp $(WRITE_ADDRESS_FILES) $(WRITE_ADDRESS_DIR)/
	sed -e 's/^module lane (/module lane_mutant (/' \
	    -e '/^            write_address <= {1.b0, address_stage\[4\]\[7:1\]};/d' \
	    -e 's/^            write_data <= {bound, bound_even};/&\n        end else begin\n            write_address <= {1'"'"'b0, address_stage[4][7:1]};/' \
	    $(RTL_DIR)/lane.sv > $(WRITE_ADDRESS_DIR)/lane_mutant.sv
	test $$(diff $(RTL_DIR)/lane.sv $(WRITE_ADDRESS_DIR)/lane_mutant.sv | grep -c '^[<>]') -eq 5
	cd $(WRITE_ADDRESS_DIR) && sby -f lane_write_address.sby prove cover > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep -q 'lane_write_address_prove.*DONE (PASS' $(WRITE_ADDRESS_DIR)/sby.log
	grep -q 'lane_write_address_cover.*DONE (PASS' $(WRITE_ADDRESS_DIR)/sby.log
	cd $(WRITE_ADDRESS_DIR) && ! sby -f lane_write_address.sby relaxed > relaxed.log 2>&1
	grep -q 'lane_write_address_relaxed.*DONE (FAIL' $(WRITE_ADDRESS_DIR)/relaxed.log
	@echo "lane-write-address-proof: proof passes, and fails when the odd BIND of a pair may change the lane mask"

# ----------------------------------------------------------------------------
# Source base of the predicate unit's doubling builds
# ----------------------------------------------------------------------------

# The proof that bit 7 of the source base is 0 at every doubling read for
# the legal shapes, with a cover of a read that is not in place. The same
# proof with c up to 13 must fail.
SOURCE_BASE_DIR   := $(CHECK_DIR)/source_base
SOURCE_BASE_FILES := $(RTL_DIR)/tile_package.sv $(RTL_DIR)/gf_mul_x.sv $(RTL_DIR)/predicate_unit.sv \
                     tests/formal/free_models.sv tests/formal/source_base_check.sv tests/formal/source_base.sby

.PHONY: source-base-proof
source-base-proof: $(SOURCE_BASE_FILES)
	@rm -rf $(SOURCE_BASE_DIR) && mkdir -p $(SOURCE_BASE_DIR)
	cp $(SOURCE_BASE_FILES) $(SOURCE_BASE_DIR)/
	cd $(SOURCE_BASE_DIR) && sby -f source_base.sby prove cover > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep -q 'source_base_prove.*DONE (PASS' $(SOURCE_BASE_DIR)/sby.log
	grep -q 'source_base_cover.*DONE (PASS' $(SOURCE_BASE_DIR)/sby.log
	cd $(SOURCE_BASE_DIR) && ! sby -f source_base.sby wide > wide.log 2>&1
	grep -q 'source_base_wide.*DONE (FAIL' $(SOURCE_BASE_DIR)/wide.log
	@echo "source-base-proof: proof passes, and fails when c may reach 13"

# ----------------------------------------------------------------------------
# Challenge budget of the RTL
# ----------------------------------------------------------------------------

# The tile bench's workload run on copies of the RTL with register stages
# added on the challenge path. The design as it stands must pass. One stage
# in front of the partition's port register must fire the partition's part
# of the budget. Between the challenge port and the sequencer two stages
# take the path to exactly the 5 cycles and must pass, and three must fire
# the top's part.
CHALLENGE_DIR   := $(CHECK_DIR)/challenge_bound
CHALLENGE_RUN   := +test=workload +seed=1
CHALLENGE_BENCH := $(SRAM_MODELS) $(KIT_MODELS) model/gkr_model.sv tb/gkr_tile_tb.sv

# $(call challenge_copy,NAME): the design's RTL in CHALLENGE_DIR/NAME, and its file list
define challenge_copy
	@mkdir -p $(CHALLENGE_DIR)/$(1)/rtl
	cp $(RTL_DIR)/*.sv $(CHALLENGE_DIR)/$(1)/rtl/
	@{ python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | \
	    sed 's|^$(RTL_DIR)/|$(CHALLENGE_DIR)/$(1)/rtl/|' && \
	  printf '%s\n' $(CHALLENGE_BENCH); } > $(CHALLENGE_DIR)/$(1)/files.f
endef

# $(call challenge_sequencer_stages,NAME,STAGES): stages between the challenge port and the sequencer
define challenge_sequencer_stages
	$(call challenge_copy,$(1))
	printf '%s\n' '' '    logic [$(2)-1:0] challenge_held_late;' '' \
	    '    always_ff @(posedge core_clock) begin' \
	    "        challenge_held_late <= (challenge_held_late << 1) | $(2)'(challenge_held);" \
	    '    end' > $(CHALLENGE_DIR)/$(1)/stages.sv
	sed -i -e '/^    logic         challenge_take;/r $(CHALLENGE_DIR)/$(1)/stages.sv' \
	    -e 's/^\(        \.challenge_valid      \)(challenge_held),/\1(challenge_held_late[$(2)-1]),/' \
	    $(CHALLENGE_DIR)/$(1)/rtl/gkr_tile.sv
	test $$(diff $(RTL_DIR)/gkr_tile.sv $(CHALLENGE_DIR)/$(1)/rtl/gkr_tile.sv | grep -c '^>') -eq 7
endef

.PHONY: challenge-bound-check
challenge-bound-check:
	@rm -rf $(CHALLENGE_DIR) && mkdir -p $(CHALLENGE_DIR)
	$(call challenge_copy,design)
	$(call run_sim,$(CHALLENGE_DIR)/design/files.f,gkr_tile_tb,$(CHALLENGE_DIR)/design/sim.log,$(CHALLENGE_RUN))
	grep -q '^BENCH PASS' $(CHALLENGE_DIR)/design/sim.log
	$(call challenge_copy,partition)
	sed -i -e 's/^    logic ld_sel_q;/&\n    logic        ch_valid_late;\n    logic [63:0] ch_data_late;/' \
	    -e 's/^            challenge_valid <= 1.b0;/&\n            ch_valid_late <= 1'"'"'b0;/' \
	    -e 's/^            challenge_valid <= ch_valid;/            ch_valid_late <= ch_valid;\n            challenge_valid <= ch_valid_late;/' \
	    -e 's/^        challenge_data <= ch_data;/        ch_data_late <= ch_data;\n        challenge_data <= ch_data_late;/' \
	    $(CHALLENGE_DIR)/partition/rtl/partition_io.sv
	test $$(diff $(RTL_DIR)/partition_io.sv $(CHALLENGE_DIR)/partition/rtl/partition_io.sv | grep -c '^>') -eq 7
	! $(SIM) -f $(CHALLENGE_DIR)/partition/files.f --top gkr_tile_tb $(CHALLENGE_RUN) > $(CHALLENGE_DIR)/partition/sim.log 2>&1
	grep -q "challenge not in lane [0-3]'s r register" $(CHALLENGE_DIR)/partition/sim.log
	$(call challenge_sequencer_stages,sequencer2,2)
	$(call run_sim,$(CHALLENGE_DIR)/sequencer2/files.f,gkr_tile_tb,$(CHALLENGE_DIR)/sequencer2/sim.log,$(CHALLENGE_RUN))
	grep -q '^BENCH PASS' $(CHALLENGE_DIR)/sequencer2/sim.log
	$(call challenge_sequencer_stages,sequencer3,3)
	! $(SIM) -f $(CHALLENGE_DIR)/sequencer3/files.f --top gkr_tile_tb $(CHALLENGE_RUN) > $(CHALLENGE_DIR)/sequencer3/sim.log 2>&1
	grep -q "challenge not at the partitions' ch port" $(CHALLENGE_DIR)/sequencer3/sim.log
	@echo "challenge-bound-check: the design passes, and the budget fires on one more stage in the partition and on three before the sequencer"

# ----------------------------------------------------------------------------
# Result budget of the RTL
# ----------------------------------------------------------------------------

# The tile bench's workload run on the design and on a copy of the RTL with
# three register stages between the cross-partition reduction and the
# sequencer, which delay every result beat by three cycles. The design must
# pass, and the copy must fire the result budget, which counts the cycles
# from a round's last bank read to the registered result port against 14.
RESULT_DIR := $(CHECK_DIR)/result_bound

# $(call result_copy,NAME): the design's RTL in RESULT_DIR/NAME, and its file list
define result_copy
	@mkdir -p $(RESULT_DIR)/$(1)/rtl
	cp $(RTL_DIR)/*.sv $(RESULT_DIR)/$(1)/rtl/
	@{ python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' | \
	    sed 's|^$(RTL_DIR)/|$(RESULT_DIR)/$(1)/rtl/|' && \
	  printf '%s\n' $(CHALLENGE_BENCH); } > $(RESULT_DIR)/$(1)/files.f
endef

.PHONY: result-bound-check
result-bound-check:
	@rm -rf $(RESULT_DIR) && mkdir -p $(RESULT_DIR)
	$(call result_copy,design)
	$(call run_sim,$(RESULT_DIR)/design/files.f,gkr_tile_tb,$(RESULT_DIR)/design/sim.log,$(CHALLENGE_RUN))
	grep -q '^BENCH PASS' $(RESULT_DIR)/design/sim.log
	$(call result_copy,stages3)
	printf '%s\n' '' '    logic         sum_valid_early;' '    logic [63:0]  sum_early [3];' \
	    '    logic [2:0]   sum_valid_stage;' '    logic [63:0]  sum_stage [3][3];' '' \
	    '    always_ff @(posedge core_clock) begin' \
	    '        sum_valid_stage <= {sum_valid_stage[1:0], sum_valid_early};' \
	    '        sum_stage[0] <= sum_early;' \
	    '        sum_stage[1] <= sum_stage[0];' \
	    '        sum_stage[2] <= sum_stage[1];' \
	    '    end' '' \
	    '    assign sum_valid = sum_valid_stage[2];' \
	    '    assign sum0 = sum_stage[2][0];' \
	    '    assign sum1 = sum_stage[2][1];' \
	    '    assign sum2 = sum_stage[2][2];' > $(RESULT_DIR)/stages3/stages.sv
	sed -i -e '/^    logic \[63:0\]  sum2;/r $(RESULT_DIR)/stages3/stages.sv' \
	    -e 's/^        \.sum_valid  (sum_valid),/        .sum_valid  (sum_valid_early),/' \
	    -e 's/^        \.sum\([012]\)       (sum[012])\(,*\)$$/        .sum\1       (sum_early[\1])\2/' \
	    $(RESULT_DIR)/stages3/rtl/gkr_tile.sv
	test $$(diff $(RTL_DIR)/gkr_tile.sv $(RESULT_DIR)/stages3/rtl/gkr_tile.sv | grep -c '^>') -eq 21
	! $(SIM) -f $(RESULT_DIR)/stages3/files.f --top gkr_tile_tb $(CHALLENGE_RUN) > $(RESULT_DIR)/stages3/sim.log 2>&1
	grep -q 'result_valid later than 14 cycles after the last bank read' $(RESULT_DIR)/stages3/sim.log
	$(call result_copy,probe)
	printf '%s\n' '' '    int unsigned result_wait_longest = 0;' '' \
	    '    always @(posedge core_clock) begin' \
	    '        if (!checks_off && result_valid === 1'"'"'b1 && result_wait > result_wait_longest) begin' \
	    '            result_wait_longest <= result_wait;' \
	    '        end' \
	    '    end' '' \
	    '    final $$display("result-bound: longest count %0d cycles", result_wait_longest);' > $(RESULT_DIR)/probe/probe.sv
	sed -i -e '/^        else $$error("result_valid later than 14 cycles after the last bank read");/r $(RESULT_DIR)/probe/probe.sv' \
	    $(RESULT_DIR)/probe/rtl/gkr_tile.sv
	test $$(diff $(RTL_DIR)/gkr_tile.sv $(RESULT_DIR)/probe/rtl/gkr_tile.sv | grep -c '^>') -eq 10
	$(call run_sim,$(RESULT_DIR)/probe/files.f,gkr_tile_tb,$(RESULT_DIR)/probe/sim.log,$(CHALLENGE_RUN))
	grep '^result-bound: longest count' $(RESULT_DIR)/probe/sim.log
	@echo "result-bound-check: the design passes, and the result budget fires with three more stages on the result path"
