# ============================================================================
# tools.mk : tool commands and options of the flow
# ============================================================================

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH       = gatesyn tools/synth.tcl
SYNTH_REF   = gatesyn ref --threads $(THREADS)

# A constraint line that synthesis could not run (SDC-002) fails the run.
# $(call run_synth,TOP,SDC,OUT_DIR,ENVIRONMENT)
define run_synth
	@mkdir -p $(3)
	$(4) $(SYNTH) $(1) $(2) $(3) > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	@! grep -E 'SDC-002' $(3)/synth.log || { echo "$(3)/synth.log: constraint not applied"; exit 1; }
	@grep -E 'FLOW-040' $(3)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A stage fails when the router stops on an error, or when its log shows a
# constraint that matched nothing (an object not found, or an exception that
# does nothing).
PNR             = laypnr -exit -no_splash -threads $(THREADS)
PNR_LOG_ERRORS  = '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)|^\[ERROR|^Error'

# $(call run_pnr,SCRIPT,LOG,ENVIRONMENT)
define run_pnr
	@mkdir -p $(dir $(2))
	$(3) $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }
	@! grep -E $(PNR_LOG_ERRORS) $(2) || { echo "$(2): unmatched constraint or error"; exit 1; }
endef

# Pictures come from OpenROAD's own viewer, which the router lacks.
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV = eqcheck
comma := ,

# The checker refuses inputs reached through a symbolic link or lying in its
# own folder, so it runs in the real folder with its inputs one level below.
# The reference is the RTL without the scan outputs, which the RTL ties low,
# and the netlist copy has them as inner wires. scan_en is held at 0.
# With several clocks the control rule is off, so crossings stay unchecked here.
# $(call run_equivalence,TOP,RTL_FILES,NETLIST,STAGES,OUT_DIR,CLOCKS)
define run_equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	@echo "reference of $(1) and job in $(5)"
	@$(SYNTH_REF) --top $(1) $(addprefix --lib ,$(LIBERTY_FILES)) -y $(RTL_DIR) \
	    --remove-port scan_out --findings $(5)/in/findings.txt \
	    -o $(5)/in/reference.v $(2) > $(5)/reference.log 2>&1 || { tail $(5)/reference.log; exit 1; }
	@sed -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
	    -e '1,/;/{/^ *scan_out,$$/d}' $(3) > $(5)/in/netlist.v
	cp -r $(4) $(5)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(LIBERTY_FILES)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(strip $(6)))]"; \
	  $(if $(word 2,$(6)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; \
	  echo "report_json: 'report.json'"; } > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
endef

# ----------------------------------------------------------------------------
# Layout streaming
# ----------------------------------------------------------------------------

# The GDS merge runs in a Python that has KLayout's module.
PYTHON_EXE ?= python3
STREAM_GDS  = $(PYTHON_EXE) flow/common/stream_gds.py

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Four states throughout. Netlists run from X with the kit's cell models and
# without their specify blocks, whose delayed nets then follow the pins.
SIM_THREADS ?= 4
SIM          = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps
SIM_NETLIST  = -nospecify

# The simulator exits 1 on $error or a failed assertion.
# $(call run_sim,FILE_LIST,TOP,LOG,ARGUMENTS)
define run_sim
	@mkdir -p $(dir $(3))
	$(SIM) -f $(1) --top $(2) $(4) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef
