# Tool commands, included by the Makefile.

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN   = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
SIM_RUN   = $(SIM) sim

# SYNTHESIS
# Stages of the build guide the equivalence check and leave the netlist as it is.
define synthesize
	$(SYNTH_RUN) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(1) || true
endef

# LAYOUT STAGES
define run_layout
	$(PNR_RUN) $(1) > $(2) 2>&1 || { grep -h "ERROR\|^Error" $(2) | tail -n 20; exit 1; }
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. A third argument names the build steps of an earlier
# synthesis as further hints, for a netlist that an ECO made from that synthesis. Scan outputs leave both sides and scan_en is held low.
# The reset is held for the specification's minimum length. Where the RTL leaves a value open
# (x, undriven, full or parallel case), any value of the netlist passes there.
EQUIV_LIBS = $(SYNTH_LIBERTY)
EQUIV_BUDGET_S ?= 900
RESET_CYCLES ?= 8

define check_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	$(if $(3),cp -r $(3) $(1)/in/stages_start)
	cp $(2) $(1)/in/net.v
	@$(SYNTH) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port 'scan_out' \
	  -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	@golden_x=free; grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $(1)/in/findings.txt && golden_x=dont_care; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: $(RESET_CYCLES)"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages'$(if $(3),$(comma) 'in/stages_start')]"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; } > $(1)/job.yaml
	@cd $$(realpath $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 5 run.log; test $$status -eq 0
endef

# VERSIONS
# check-tools stops at the first of the four that is not installed.
check-tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool (see tools/README.rst)"; exit 1; }; \
	done

tool-versions:
	@$(SYNTH) --version | head -n 1
	@$(PNR) -version | head -n 1
	@$(SIM) --version | head -n 1
	@$(EQUIV) --version | head -n 1

# FOUR-STATE SIMULATION
# The reset check fills in {seed} for each random start.
export SIM_FOURSTATE := $(SIM) sim --timescale 1ns/1ps --top $(DESIGN_TOP)_tb
export SIM_RANDOM_START := --two-state=random:{seed} --two-state-module $(DESIGN_TOP)

# The survivor check runs benches of its own, so it fills in the top for each: {top}.
export SIM_FOURSTATE_TOP := $(SIM) sim --timescale 1ns/1ps --top {top}
