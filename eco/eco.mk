# RELEASE 2.1
# Release 2.1 is a metal-only ECO on release 2.0's routed layout. Its RTL and testbench are
# release 2.0's files with the patches in eco/ applied to copies, so that release 2.0 still builds
# from rtl/ and tb/.
ECO_DIR      := build/eco
ECO_BACKEND  := $(ECO_DIR)/backend
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_RTL      := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_BENCH    := $(ECO_SRC)/tb/$(DESIGN_TOP)_tb.sv
ECO_LEFS     := $(CELL_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_MAKE     := $(MAKE) --no-print-directory BACKEND_DIR=$(ECO_BACKEND) STAMP_DIR=$(ECO_DIR)/stamps \
                  CHECKS_DIR=$(ECO_DIR)/checks POWER_RUN=build/signoff/$(DESIGN_TOP)-2.1 -o $(ECO_BACKEND)/8_eco.odb
ECO_FINAL    := $(ECO_BACKEND)/final
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN_TOP)_2.1.toml

.PHONY: eco-sources eco-synth eco-map eco-layout

# SOURCES
$(eval $(call content_stamp,eco_sources,$(RTL_FILES) tb/$(DESIGN_TOP)_tb.sv $(ECO_PATCHES)))
$(ECO_DIR)/sources.done: $(STAMP_DIR)/eco_sources.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && for file in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s < $(CURDIR)/$$file || exit 1; done
	touch $@
eco-sources: $(ECO_DIR)/sources.done

$(ECO_RTL) $(ECO_BENCH): $(ECO_DIR)/sources.done ;

# SYNTHESIS
# The patched RTL is synthesized afresh with release 2.0's script. Its netlist gives the function
# of each changed register, which the spare cells must match.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
$(eval $(call content_stamp,eco_synth,$(ECO_RTL) constraints/func.sdc tools/synth.tcl))
$(ECO_SYNTH_DIR)/$(DESIGN_TOP).v: $(STAMP_DIR)/eco_synth.sum
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)" $(call synthesize,$(LOG_DIR)/eco_synth.log)
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

# SPARE MAPPING
# The changed cones on spare cells, each proved against the patched RTL's; the pin moves for the
# layout; the table of spares; and release 2.0's synthesized netlist with the same patch, which is
# release 2.1's synthesized netlist. The new register is the reserved-beat flag, and its spare flop
# is taken beside report_header[37], which reads it.
ECO_MAP      := $(ECO_DIR)/map
ECO_NETLIST  := $(ECO_MAP)/$(DESIGN_TOP).v
ECO_FLAG     := u_sequencer.reserved_seen$$_DFF_P_
ECO_CHANGED  := $(ECO_FLAG) u_sequencer.report_header\[37\]$$_DFFE_PP_ u_sequencer.report_header\[35\]$$_DFFE_PP_ \
                u_ingest.config_error$$_DFF_P_
$(eval $(call content_stamp,eco_map,$(SYNTH_DIR)/$(DESIGN_TOP).v $(BACKEND_FINAL)/$(DESIGN_TOP).v \
  $(BACKEND_DIR)/9_final.def $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v scripts/spare_map.py scripts/eco_route.py \
  scripts/eco_netlist.py))
$(ECO_MAP)/edits.json: $(STAMP_DIR)/eco_map.sum
	rm -rf $(ECO_MAP) && mkdir -p $(ECO_MAP)
	python3 scripts/spare_map.py --final $(BACKEND_FINAL)/$(DESIGN_TOP).v --start $(SYNTH_DIR)/$(DESIGN_TOP).v \
	  --new $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v --def $(BACKEND_DIR)/9_final.def --tech-lef $(firstword $(CELL_LEFS)) \
	  $(addprefix --lef ,$(filter-out $(firstword $(CELL_LEFS)),$(ECO_LEFS))) $(addprefix --liberty ,$(SYNTH_LIBERTY)) \
	  $(foreach register,$(ECO_CHANGED),--changed '$(register)') --new-register '$(ECO_FLAG)' \
	  --flop-near 'u_sequencer.report_header\[37\]$$_DFFE_PP_' --folder $(ECO_MAP)/work --edits $@.new \
	  --table $(ECO_MAP)/spares.rst --netlist $(ECO_NETLIST) | tee $(ECO_MAP)/spare_map.log
	mv $@.new $@
$(ECO_NETLIST) $(ECO_MAP)/spares.rst: $(ECO_MAP)/edits.json ;
eco-map: $(ECO_MAP)/edits.json

# LAYOUT
# Pins are moved on release 2.0's final layout, the wires that served only a moved pin are trimmed,
# and the new branches are routed on M1 to M5 in a scratch design in which every nearby net is
# fixed; they are then spliced into the layout. No other wire changes.
ECO_NETS = $(shell test -f $(ECO_MAP)/edits.json && python3 -c 'import json, sys; \
  print(" ".join(sorted({edit[2] for edit in json.load(open(sys.argv[1]))})))' $(ECO_MAP)/edits.json)
ECO_ROUTE = python3 scripts/eco_route.py --def $(BACKEND_DIR)/9_final.def $(addprefix --lef ,$(ECO_LEFS)) \
  --edits $(ECO_MAP)/edits.json --scratch $(ECO_BACKEND)/branches/scratch.def
ifneq ($(BACKEND_DIR),$(ECO_BACKEND))
$(eval $(call content_stamp,eco_layout,$(BACKEND_DIR)/9_final.def $(ECO_MAP)/edits.json scripts/eco_route.py \
  $(BACKEND_COMMON) flow/lefs.tcl flow/eco_branches.tcl flow/eco_load.tcl))
$(ECO_BACKEND)/8_eco.odb: private THREADS := $(BACKEND_THREADS)
$(ECO_BACKEND)/8_eco.odb: $(STAMP_DIR)/eco_layout.sum
	rm -rf $(ECO_BACKEND) && mkdir -p $(ECO_BACKEND)/logs $(ECO_BACKEND)/branches $(ECO_BACKEND)/rounds
	@avoid=""; for round in 1 2 3; do \
	  echo "ECO route, round $$round"; \
	  $(ECO_ROUTE) scratch $$avoid >> $(ECO_BACKEND)/logs/8_eco_scratch.log || exit 1; \
	  SCRATCH_DEF=$(ECO_BACKEND)/branches/scratch.def ROUTED_DEF=$(ECO_BACKEND)/branches/routed.def \
	    BRANCH_DRC=$(ECO_BACKEND)/branches/drc.rpt \
	    $(call run_layout,flow/eco_branches.tcl,$(ECO_BACKEND)/logs/8_eco_branches_$$round.log); \
	  $(ECO_ROUTE) splice --routed $(ECO_BACKEND)/branches/routed.def --out $(ECO_BACKEND)/8_eco_spliced.def \
	    >> $(ECO_BACKEND)/logs/8_eco_scratch.log || exit 1; \
	  FLOW_DIR=$(ECO_BACKEND) ECO_DEF=$(ECO_BACKEND)/8_eco_spliced.def ECO_NETS="$(ECO_NETS)" \
	    $(call run_layout,flow/eco_load.tcl,$(ECO_BACKEND)/logs/8_eco_$$round.log); \
	  cp $(ECO_BACKEND)/reports/8_eco/drc.rpt $(ECO_BACKEND)/rounds/drc_$$round.rpt; \
	  grep -h "^progress:" $(ECO_BACKEND)/logs/8_eco_$$round.log; \
	  grep -q "violation type" $(ECO_BACKEND)/rounds/drc_$$round.rpt || break; \
	  test $$round -lt 3 || { echo "ECO route: markers left after three rounds"; exit 1; }; \
	  avoid="$$avoid --avoid $(ECO_BACKEND)/rounds/drc_$$round.rpt"; \
	done
	@grep -h "^eco_route:" $(ECO_BACKEND)/logs/8_eco_scratch.log | sort -u
eco-layout: $(ECO_BACKEND)/8_eco.odb

# FINAL DATABASE AND HAND-OFF VIEWS
# Release 2.0's rules build them from the ECO's database in folders of its own. The ECO stage makes
# 8_eco.odb, which the inner make must take as it is.

.PHONY: eco-final eco-views eco-frozen eco-checks eco-equiv eco-picture eco-signoff-run eco-signoff

eco-final: $(ECO_BACKEND)/8_eco.odb
	$(ECO_MAKE) final

eco-views: $(ECO_BACKEND)/8_eco.odb
	$(ECO_MAKE) views

# FROZEN COMPARISON
# Straight after the ECO route, before the whole sign-off: cells, clock tree, pins and M6 to M9.
eco-frozen: eco-final eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(TEST_THREADS) --only frozen --out $(ECO_DIR)/signoff-frozen

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, guided by the steps of the fresh synthesis and
# by those of release 2.0's, which built all of the netlist but the spare logic.
$(ECO_FINAL)/$(DESIGN_TOP)_equiv.v: $(ECO_BACKEND)/8_eco.odb
	$(ECO_MAKE) final
$(eval $(call content_stamp,eco_equiv,$(ECO_FINAL)/$(DESIGN_TOP)_equiv.v $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v $(ECO_RTL)))
$(ECO_DIR)/equiv/pass: private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_DIR)/equiv/pass: private RTL_FILES := $(ECO_RTL)
$(ECO_DIR)/equiv/pass: $(STAMP_DIR)/eco_equiv.sum
	$(call check_equivalence,$(ECO_DIR)/equiv,$(ECO_FINAL)/$(DESIGN_TOP)_equiv.v)
	touch $@
eco-equiv: $(ECO_DIR)/equiv/pass

# PICTURE
# The new branches over the placed cells, from the scratch design of the last round, in which
# they are the only wires that are not special.
eco-picture: eco-final
	PICTURE_DEF=$(ECO_BACKEND)/branches/routed.def PICTURE=$(ECO_FINAL)/$(DESIGN_TOP)_eco.png PICTURE_WIDTH=900 \
	  PICTURE_NETS="$(ECO_NETS)" \
	  openroad -no_init -no_splash -exit flow/eco_picture.tcl > $(ECO_BACKEND)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_BACKEND)/logs/picture.log; exit 1; }

# SIGN-OFF
# Release 2.1's own configuration holds the ECO to the same limits and to release 2.0's layout.
# The project checks then run on its sources and layout, and its abstract is held to release 2.0's.
eco-signoff-run: eco-views eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

eco-checks: eco-views eco-sources eco-picture
	$(ECO_MAKE) CHECK_DESIGN=eco/design.json check-latency check-reset-x check-clock check-views check-vt-final \
	  check-scan-final test-final-checks power-table
	python3 scripts/compare_abstracts.py $(BACKEND_FINAL)/$(DESIGN_TOP).lef $(ECO_FINAL)/$(DESIGN_TOP).lef

# The project's equivalence run comes last, so that an open proof still leaves every other result.
eco-signoff: eco-signoff-run eco-checks
	$(MAKE) --no-print-directory eco-equiv
endif
