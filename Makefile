DESIGN_TOP   := crombec_csi
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 4
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS       := fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeram_256x64

# LAYOUT
# LAYOUT is main (release 3.0's block at the specification's outline) or compact (release 4.0's
# derivative). Both start from the one synthesized netlist. The derivative's settings override the
# main ones, and its stages write into a folder of their own, so neither layout reads the other's
# databases.
LAYOUT ?= main
ifeq ($(LAYOUT),main)
  LAYOUT_DIR      := build
  LAYOUT_SETTINGS :=
  SIGNOFF_CONFIG  := signoff/$(DESIGN_TOP).toml
  SIGNOFF_NAME    := $(DESIGN_TOP)
  SPEED_CONFIG    := signoff/$(DESIGN_TOP)_1228.toml
  SPEED_RUN       := build/signoff-1228
else ifeq ($(LAYOUT),compact)
  LAYOUT_DIR      := build/compact
  LAYOUT_SETTINGS := flow/settings_compact.tcl
  SIGNOFF_CONFIG  := signoff/$(DESIGN_TOP)_compact.toml
  SIGNOFF_NAME    := $(DESIGN_TOP)-compact
  SPEED_CONFIG    := signoff/$(DESIGN_TOP)_compact_1228.toml
  SPEED_RUN       := build/compact/signoff-1228
else
  $(error LAYOUT is main or compact, not $(LAYOUT))
endif
# Both layouts are placed, repaired and routed at the constraints' own 813.80 ps, so that the
# placer pulls the paths that are critical there. Each configuration names the period it signs at.
LIMITS_PERIOD := $(shell sed -n 's/.*CLOCK_PERIOD *= *"\([0-9.]*\)".*/\1/p' $(SIGNOFF_CONFIG))
SPEED_PERIOD  := $(shell sed -n 's/^ *set clock_period \([0-9.]*\)$$/\1/p' constraints/func.sdc)
VIEW_PERIODS  := $(LIMITS_PERIOD) $(SPEED_PERIOD)
VIEW_SIGNOFF_RUNS := build/signoff/$(SIGNOFF_NAME) $(SPEED_RUN)
export LAYOUT_SETTINGS
# A make of the other layout starts from its own folders, not from the ones exported here.
LAYOUT_MAKE = env -u FLOW_DIR -u BACKEND_DIR -u LAYOUT_SETTINGS $(MAKE) --no-print-directory LAYOUT=$(1)
FLOW_DIR     ?= $(LAYOUT_DIR)/flow
SYNTH_DIR    := build/flow/synth
STAMP_DIR    := $(FLOW_DIR)/stamps
LOG_DIR      := $(FLOW_DIR)/logs

LIBERTY_DIR   := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBERTY := $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
                 $(LIBERTY_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                 $(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)

empty :=
space := $(empty) $(empty)
comma := ,

export DESIGN_TOP PLATFORM_DIR THREADS FLOW_DIR SYNTH_DIR RTL_FILES MACROS
export FLOW_SDC := constraints/func.sdc
export SYNTH_SDC := constraints/func.sdc
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export QT_QPA_PLATFORM := offscreen

include tools/tools.mk

.PHONY: all synth floorplan pdn scan gplace place equiv check-constraints check-floorplan \
        early path-classes check-abstract-placed flow-picture unit-map gates-picture ci-flow ci-compact ci-early clean-flow FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stage depends on the digest of its inputs, which changes only with their content.
define content_stamp
$(STAMP_DIR)/$(1).sum: $(2) FORCE
	@mkdir -p $(STAMP_DIR) $(LOG_DIR)
	@sha256sum $(2) > $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := flow/setup.tcl flow/settings.tcl constraints/func.sdc $(LAYOUT_SETTINGS)

# SYNTHESIS
# The main layout's make owns the netlist, and the derivative's make asks it for the netlist.
ifeq ($(LAYOUT),main)
$(eval $(call content_stamp,synth,$(RTL_FILES) constraints/func.sdc tools/synth.tcl))
$(SYNTH_DIR)/$(DESIGN_TOP).v: $(STAMP_DIR)/synth.sum
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(LOG_DIR)/synth.log)
else
$(SYNTH_DIR)/$(DESIGN_TOP).v: FORCE
	$(call LAYOUT_MAKE,main) synth
endif
synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

# FLOORPLAN
$(eval $(call content_stamp,floorplan,$(SYNTH_DIR)/$(DESIGN_TOP).v $(FLOW_COMMON) flow/floorplan.tcl))
$(FLOW_DIR)/1_floorplan.odb: $(STAMP_DIR)/floorplan.sum
	$(call run_layout,flow/floorplan.tcl,$(LOG_DIR)/1_floorplan.log)
floorplan: $(FLOW_DIR)/1_floorplan.odb

# POWER GRID
$(eval $(call content_stamp,pdn,$(FLOW_DIR)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl))
$(FLOW_DIR)/2_pdn.odb: $(STAMP_DIR)/pdn.sum
	$(call run_layout,flow/pdn.tcl,$(LOG_DIR)/2_pdn.log)
pdn: $(FLOW_DIR)/2_pdn.odb

# SCAN SWAP
$(eval $(call content_stamp,scan,$(FLOW_DIR)/2_pdn.odb $(FLOW_COMMON) flow/scan_swap.tcl flow/spare_cells.tcl))
$(FLOW_DIR)/3_scan.odb: $(STAMP_DIR)/scan.sum
	$(call run_layout,flow/scan_swap.tcl,$(LOG_DIR)/3_scan.log)
scan: $(FLOW_DIR)/3_scan.odb

# GLOBAL PLACEMENT
$(eval $(call content_stamp,gplace,$(FLOW_DIR)/3_scan.odb $(FLOW_COMMON) flow/global_place.tcl))
$(FLOW_DIR)/4_gplace.odb: $(STAMP_DIR)/gplace.sum
	$(call run_layout,flow/global_place.tcl,$(LOG_DIR)/4_gplace.log)
gplace: $(FLOW_DIR)/4_gplace.odb

# SCAN STITCH AND PLACEMENT
$(eval $(call content_stamp,place,$(FLOW_DIR)/4_gplace.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl))
$(FLOW_DIR)/5_place.odb: $(STAMP_DIR)/place.sum
	$(call run_layout,flow/place.tcl,$(LOG_DIR)/5_place.log)
place: $(FLOW_DIR)/5_place.odb

# NETLISTS
$(eval $(call content_stamp,netlist,$(FLOW_DIR)/5_place.odb $(FLOW_COMMON) flow/export_netlist.tcl))
$(FLOW_DIR)/5_place.v: $(STAMP_DIR)/netlist.sum
	EXPORT_STAGE=5_place EXPORT_NETLIST=$@ EXPORT_EQUIV_NETLIST=$(FLOW_DIR)/5_place_equiv.v \
	  $(call run_layout,flow/export_netlist.tcl,$(LOG_DIR)/5_place_netlist.log)

# BACK END
include flow/backend.mk

# CHECKS
check-constraints: $(FLOW_DIR)/5_place.odb
	@for mode in func shift; do \
	  CHECK_STAGE=5_place CHECK_MODE=$$mode CHECK_SDC=constraints/$$mode.sdc \
	    $(call run_layout,flow/check_constraints.tcl,$(LOG_DIR)/check_constraints_$$mode.log) || exit 1; \
	  grep -h "^constraints:" $(LOG_DIR)/check_constraints_$$mode.log; \
	done

check-floorplan: $(FLOW_DIR)/5_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/5_place.def --settings flow/settings.tcl \
	  $(addprefix --settings ,$(LAYOUT_SETTINGS)) --platform $(PLATFORM_DIR)

$(FLOW_DIR)/equiv/pass: $(FLOW_DIR)/5_place.v
	$(call check_equivalence,$(FLOW_DIR)/equiv,$(FLOW_DIR)/5_place_equiv.v)
	touch $@
equiv: $(FLOW_DIR)/equiv/pass

# Both clocks, side by side: the specification's limits at 983.04 MHz and the speed grade at
# 1228.8 MHz. Each run's output stays in its own folder, and both must pass.
ifeq ($(LAYOUT),main)
early: $(FLOW_DIR)/5_place.odb
	@signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/5_place.def --out build/early \
	  > build/early.log 2>&1 & limits=$$!; \
	signoff run $(SPEED_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/5_place.def --out build/early-1228 \
	  > build/early-1228.log 2>&1; speed=$$?; \
	wait $$limits; limits=$$?; cat build/early.log build/early-1228.log; \
	test $$limits -eq 0 -a $$speed -eq 0
else
early: $(FLOW_DIR)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/5_place.def --out $(LAYOUT_DIR)/early
endif

# PATH CLASSES
# Endpoints within PATH_MARGIN ps of failing at placement, grouped by start and end unit.
PATH_MARGIN ?= 40.7
path-classes: $(FLOW_DIR)/5_place.odb
	PATH_STAGE=5_place PATH_REPORT=$(FLOW_DIR)/reports/5_place/paths.txt PATH_MARGIN=$(PATH_MARGIN) \
	  $(call run_layout,flow/path_report.tcl,$(LOG_DIR)/path_report.log)
	python3 scripts/path_classes.py $(FLOW_DIR)/reports/5_place/paths.txt --period 813.8 --by unit
	python3 scripts/path_classes.py $(FLOW_DIR)/reports/5_place/paths.txt --period 813.8 --by group --top 30

# ABSTRACT OF THE PLACED DATABASE
# The outline and pins against release 1.1's abstract, which every release since has kept.
$(FLOW_DIR)/5_place.lef: $(FLOW_DIR)/5_place.odb flow/abstract.tcl
	$(call run_layout,flow/abstract.tcl,$(LOG_DIR)/abstract.log)
# The derivative keeps the pins' names, directions, layers, sides and order in its own outline.
ABSTRACT_OUTLINE := $(if $(LAYOUT_SETTINGS),--outline-from flow/settings.tcl $(LAYOUT_SETTINGS))
check-abstract-placed: $(FLOW_DIR)/5_place.lef
	python3 scripts/compare_abstracts.py signoff/reference/$(DESIGN_TOP)_1.1.lef $(FLOW_DIR)/5_place.lef $(ABSTRACT_OUTLINE)

# PICTURE
$(FLOW_DIR)/$(DESIGN_TOP)_placed.png: $(FLOW_DIR)/5_place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/5_place.def PICTURE=$@ PICTURE_WIDTH=800 openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(LOG_DIR)/picture.log 2>&1 || { tail -n 20 $(LOG_DIR)/picture.log; exit 1; }
flow-picture: $(FLOW_DIR)/$(DESIGN_TOP)_placed.png

# UNIT MAP
# The placed cells coloured by unit, and the size table by unit of the final layout.
UNIT_MAP = python3 scripts/unit_map.py $(addprefix --lef ,$(CELL_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef))
unit-map: $(FLOW_DIR)/5_place.odb $(BACKEND_DIR)/9_final.odb
	$(UNIT_MAP) --def $(FLOW_DIR)/5_place.def --out $(FLOW_DIR)/$(DESIGN_TOP)_units.png
	$(UNIT_MAP) --def $(BACKEND_DIR)/9_final.def --out $(BACKEND_FINAL)/$(DESIGN_TOP)_units.png --table

# The final layout with the clock gates and the spare cells marked.
gates-picture: $(BACKEND_DIR)/9_final.odb
	$(UNIT_MAP) --def $(BACKEND_DIR)/9_final.def --mark --out $(BACKEND_FINAL)/$(DESIGN_TOP)_marked.png > /dev/null

# CI
ci-flow: place check-constraints check-floorplan check-abstract-placed equiv
	$(if $(LAYOUT_SETTINGS),COMPACT,MAIN)_FLOW_DIR=$(FLOW_DIR) python3 -m pytest -q tests/test_check_floorplan.py \
	  -k "$(if $(LAYOUT_SETTINGS),,not )compact"

# The derivative shares the netlist and its equivalence run with the main layout, so CI places it
# and runs only the checks of its floorplan, abstract and constraints.
ci-compact:
	$(call LAYOUT_MAKE,compact) place check-constraints check-floorplan check-abstract-placed
	COMPACT_FLOW_DIR=build/compact/flow python3 -m pytest -q tests/test_check_floorplan.py -k compact

# The early sign-off of all three configurations, side by side, since each spends minutes in one
# timing session.
COMPACT_CONFIG := signoff/$(DESIGN_TOP)_compact.toml
ci-early: ci-flow ci-compact
	@signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/5_place.def --out build/early \
	  > build/early.log 2>&1 & limits=$$!; \
	signoff run $(SPEED_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/5_place.def --out build/early-1228 \
	  > build/early-1228.log 2>&1 & speed=$$!; \
	signoff run $(COMPACT_CONFIG) -j $(THREADS) --early build/compact/flow/5_place.def --out build/compact/early \
	  > build/compact/early.log 2>&1; compact=$$?; \
	wait $$limits; limits=$$?; wait $$speed; speed=$$?; cat build/early.log build/early-1228.log build/compact/early.log; \
	test $$limits -eq 0 -a $$speed -eq 0 -a $$compact -eq 0

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

# ---------------------------------------------------------------------------
# MODEL, BENCH AND SIGN-OFF
# ---------------------------------------------------------------------------

CHECKS_DIR   ?= $(LAYOUT_DIR)/checks
CHECK_DESIGN ?= design.json
TEST_THREADS ?= 4

.PHONY: model-test bench signoff-ci checks check-latency check-vt-mix check-reset-x \
        check-scan-shift check-pin-table check-gate-enables check-bench-runs check-survivors \
        test-survivors test-checks test-eco-scripts test signoff

# MODEL
model-test:
	python3 -m pytest -q tests/test_model.py
	python3 -m model.make_cases --check
	python3 scripts/gen_tables.py --check
	python3 scripts/gen_log_table.py | cmp - rtl/csi_sinr_log.sv

# BENCH, COVERAGE AND MUTANTS
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(TEST_THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff-ci

# PROJECT CHECKS
check-latency:
	python3 scripts/check_latency.py --build $(CHECKS_DIR)/latency --jobs $(TEST_THREADS) --design $(CHECK_DESIGN)

check-reset-x:
	python3 scripts/check_reset_x.py --build $(CHECKS_DIR)/reset_x --design $(CHECK_DESIGN)

# The sign-off's bench build leaves the design's assertions out, so every bench run is also made
# in the four-state simulator, which fails on any assertion.
check-bench-runs:
	python3 scripts/check_bench_runs.py --build $(CHECKS_DIR)/bench_runs --design $(CHECK_DESIGN)

# Proofs and exhaustive runs behind the mutants that no input reaches (Testbench, Mutants that no
# input reaches). The tests feed each part a damaged copy.
check-survivors:
	python3 scripts/check_survivors.py --build $(CHECKS_DIR)/survivors --design $(CHECK_DESIGN) --jobs $(TEST_THREADS)

test-survivors:
	python3 -m pytest -q tests/test_check_survivors.py

check-vt-mix: $(FLOW_DIR)/5_place.odb
	python3 scripts/check_vt_mix.py $(FLOW_DIR)/5_place.def

check-scan-shift: $(FLOW_DIR)/5_place.v
	python3 scripts/check_scan_shift.py $(FLOW_DIR)/5_place.v --build $(CHECKS_DIR)/scan_shift \
	  --platform $(PLATFORM_DIR) --jobs $(TEST_THREADS)

check-gate-enables: $(FLOW_DIR)/5_place.v
	python3 scripts/check_gate_enables.py $(FLOW_DIR)/5_place.v

check-pin-table: $(FLOW_DIR)/5_place.odb
	python3 scripts/gen_pin_table.py --def $(FLOW_DIR)/5_place.def --check

checks: check-latency check-reset-x check-bench-runs check-survivors check-vt-mix check-scan-shift check-pin-table \
        check-gate-enables

test-checks: $(FLOW_DIR)/5_place.v
	python3 -m pytest -q tests/test_check_latency.py tests/test_check_vt_mix.py \
	  tests/test_check_reset_x.py tests/test_check_scan_shift.py tests/test_gen_pin_table.py \
	  tests/test_compare_abstracts.py tests/test_power_table.py \
	  tests/test_check_gate_enables.py tests/test_check_bench_runs.py

# The scripts of release 1.1's functional ECO and release 2.1's metal-only ECO. The present layouts
# are built from the RTL and need neither, so these tests run outside CI and make signoff.
test-eco-scripts:
	python3 -m pytest -q tests/test_eco_netlist.py tests/test_eco_route.py

# CONTINUOUS INTEGRATION
test: model-test signoff-ci ci-flow ci-compact ci-early checks test-checks test-survivors

# SIGN-OFF
# The whole run reads the final layout; the project checks add what the command does not measure.
# The run comes first, so that a failing check still leaves its report.
SIGNOFF_THREADS ?= 10
SIGNOFF_FLAGS   ?=      # --record after a change that moves the recorded figures

.PHONY: check-prerequisites signoff-run signoff-run-1228 check-vt-final check-scan-final test-final-checks power-table check-abstract \
        power-table-1228 equiv-final check-gates-final

signoff-run: views
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# The speed grade's own configuration on the same layout, after the first run, since whole runs
# go one at a time.
signoff-run-1228: signoff-run
	signoff run $(SPEED_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SPEED_RUN)

check-vt-final: $(BACKEND_DIR)/9_final.odb
	python3 scripts/check_vt_mix.py $(BACKEND_DIR)/9_final.def

check-gates-final: $(BACKEND_DIR)/9_final.odb
	python3 scripts/check_gate_enables.py $(BACKEND_FINAL)/$(DESIGN_TOP).v

check-scan-final: $(BACKEND_DIR)/9_final.odb
	python3 scripts/check_scan_shift.py $(BACKEND_FINAL)/$(DESIGN_TOP).v --build $(CHECKS_DIR)/scan_shift_final \
	  --platform $(PLATFORM_DIR) --jobs $(TEST_THREADS)

# POWER TABLE
# Power by unit and kind, from the instance table of the last whole sign-off run.
POWER_RUN   ?= build/signoff/$(SIGNOFF_NAME)
POWER_TABLE ?= $(BACKEND_FINAL)/$(DESIGN_TOP)_power.rst
power-table:
	python3 scripts/power_table.py --run $(POWER_RUN) --out $(POWER_TABLE) --source "$(POWER_RUN)"

power-table-1228:
	python3 scripts/power_table.py --run $(SPEED_RUN) --out $(BACKEND_FINAL)/$(DESIGN_TOP)_power_1228.rst \
	  --source $(SPEED_RUN)

# ABSTRACT
# The outline and pins stay release 1.1's.
check-abstract: $(BACKEND_FINAL)/$(DESIGN_TOP).lef
	python3 scripts/compare_abstracts.py signoff/reference/$(DESIGN_TOP)_1.1.lef $(BACKEND_FINAL)/$(DESIGN_TOP).lef \
	  $(ABSTRACT_OUTLINE)

# EQUIVALENCE OF THE FINAL NETLIST
# The routed netlist, after the tree, the repairs and the trim, against the RTL, guided by the
# synthesis's own build steps. An open verdict fails.
$(BACKEND_DIR)/equiv/pass: $(BACKEND_DIR)/9_final.odb
	$(call check_equivalence,$(BACKEND_DIR)/equiv,$(BACKEND_FINAL)/$(DESIGN_TOP)_equiv.v)
	touch $@
equiv-final: $(BACKEND_DIR)/equiv/pass

# The checks of the final layout are also seen to fail on damaged copies of it.
test-final-checks: views
	BACKEND_DIR=$(BACKEND_DIR) SIGNOFF_RUN=$(SPEED_RUN) LIMITS_PERIOD=$(LIMITS_PERIOD) SPEED_PERIOD=$(SPEED_PERIOD) \
	  python3 -m pytest -q tests/test_check_clock.py tests/test_check_views.py

# A whole sign-off runs for over an hour, so every command and Python module that one of its steps
# uses is looked for first.
check-prerequisites: check-tools
	@for command in signoff verilator openroad yosys-abc; do \
	  command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done
	@python3 -c "import pytest, numpy" || { echo "missing Python modules: python3 -m pip install pytest numpy"; exit 1; }
	@test -n "$(KLAYOUT_PYTHON)" && $(KLAYOUT_PYTHON) -c "import klayout.db" \
	  || { echo "missing: a Python with the klayout module, named by PYTHON_EXE or KLAYOUT_PYTHON"; exit 1; }

# The main layout's run signs off both of its configurations and every check of the RTL, then
# makes the derivative's own sign-off, which repeats only what reads a layout.
ifeq ($(LAYOUT),main)
signoff: check-prerequisites signoff-run signoff-run-1228 power-table power-table-1228 check-latency check-reset-x check-bench-runs check-clock check-views \
         check-survivors check-vt-final check-scan-final check-gates-final test-final-checks check-abstract equiv-final
	$(call LAYOUT_MAKE,compact) signoff
else
signoff: check-prerequisites signoff-run signoff-run-1228 power-table power-table-1228 check-clock check-views port-slack \
         check-floorplan check-vt-final check-scan-final check-gates-final test-final-checks check-abstract equiv-final
endif
