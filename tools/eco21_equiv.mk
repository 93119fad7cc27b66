# RELEASE 2.1 EQUIVALENCE
# The final netlist is proved against the patched RTL through the fresh synthesis of that RTL,
# because no search reached it from the RTL directly. The rule passes only when both jobs pass.
# Alone: make -f tools/eco21_equiv.mk RELEASE21_BUILD=<build folder of a 7ee4e99 checkout>
ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include Makefile
.DEFAULT_GOAL := eco21-equiv
endif

RELEASE21_BUILD ?= build
EQUIV21_DIR     ?= build/eco21_equiv
EQUIV21_SYNTH   := $(RELEASE21_BUILD)/eco/synth
EQUIV21_RTL     := $(patsubst rtl/%,$(RELEASE21_BUILD)/eco/src/rtl/%,$(RTL_FILES))
EQUIV21_FINAL   ?= $(RELEASE21_BUILD)/eco/backend/final/$(DESIGN_TOP)_equiv.v
EQUIV21_MAP_LOG := $(RELEASE21_BUILD)/eco/map/spare_map.log

.PHONY: eco21-equiv

# PATCHED RTL AGAINST THE FRESH SYNTHESIS
# The synthesized netlist still has scan_out, which the reference and the final netlist lack.
$(EQUIV21_DIR)/synth/pass: private SYNTH_DIR := $(EQUIV21_SYNTH)
$(EQUIV21_DIR)/synth/pass: private RTL_FILES := $(EQUIV21_RTL)
$(EQUIV21_DIR)/synth/pass: $(EQUIV21_SYNTH)/$(DESIGN_TOP).v $(EQUIV21_RTL)
	mkdir -p $(EQUIV21_DIR)
	python3 scripts/netlist_rename.py $< --remove-output scan_out -o $(EQUIV21_DIR)/synth.v
	$(call check_equivalence,$(EQUIV21_DIR)/synth,$(EQUIV21_DIR)/synth.v)
	touch $@

# FRESH SYNTHESIS AGAINST THE FINAL NETLIST
# The flag's spare flop takes the flag register's name in the checker's copy, so that it pairs by
# name like the other registers. The unused spare flops stay free, since nothing reads them.
EQUIV21_FLAG = $(shell sed -n 's/^spare_map: flop \([^ ]*\) .* takes \([^;]*\);.*/\1=\2/p' $(EQUIV21_MAP_LOG))

$(EQUIV21_DIR)/final/pass: $(EQUIV21_DIR)/synth/pass $(EQUIV21_FINAL) $(EQUIV21_MAP_LOG)
	rm -rf $(@D) && mkdir -p $(@D)/in
	@test -n '$(EQUIV21_FLAG)' || { echo "eco21-equiv: no flag flop in $(EQUIV21_MAP_LOG)"; exit 1; }
	cp $(EQUIV21_DIR)/synth.v $(@D)/in/synth.v
	python3 scripts/netlist_rename.py $(EQUIV21_FINAL) --rename '$(EQUIV21_FLAG)' -o $(@D)/in/net.v
	@printf '%s\n' "input_paths: ['in/synth.v', 'in/net.v']" \
	  "verilog_design1_top: '$(DESIGN_TOP)'" "verilog_design2_top: '$(DESIGN_TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" "reset: {rst_n: 0}" "reset_cycles: $(RESET_CYCLES)" "golden_x: free" \
	  "clock: ['clk']" "constants: {scan_en: 0}" "threads: $(THREADS)" "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: 'report.json'" "log_file: 'equiv.log'" > $(@D)/job.yaml
	@cd $$(realpath $(@D)) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 5 run.log; test $$status -eq 0
	touch $@

eco21-equiv: $(EQUIV21_DIR)/final/pass
