# RELEASE 1.1
# Release 1.1 is an ECO on release 1.0's routed database. Its RTL and testbench are release 1.0's
# files with the patches in eco/ applied to copies, so that release 1.0 still builds from rtl/ and tb/.
ECO_DIR      := build/eco
ECO_BACKEND  := $(ECO_DIR)/backend
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
ECO_RTL      := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_BENCH    := $(ECO_SRC)/tb/$(DESIGN_TOP)_tb.sv

.PHONY: eco-sources eco-synth eco-patch eco-layout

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
# The patched RTL is synthesized afresh with release 1.0's script. Its netlist is the reference of
# the ECO's equivalence and the source of the new cells.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
$(eval $(call content_stamp,eco_synth,$(ECO_RTL) constraints/func.sdc tools/synth.tcl))
$(ECO_SYNTH_DIR)/$(DESIGN_TOP).v: $(STAMP_DIR)/eco_synth.sum
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)" $(call synthesize,$(LOG_DIR)/eco_synth.log)
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

# NETLIST PATCH
# The new cells and connections that take release 1.0's netlist to the patched RTL, for the layout's
# ECO stage, and release 1.0's synthesized netlist with the same patch, which is release 1.1's
# synthesized netlist. The registers whose function the RTL patch changes, besides the new ones, are
# bit 22 of the output beat and of its skid buffer.
ECO_CHANGED := u_report.m_axis_tdata\[22\]$$_DFFE_PP_ u_report.skid_data\[22\]$$_DFFE_PP_
ECO_LEFS    := $(CELL_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_NETLIST := $(ECO_DIR)/netlist/$(DESIGN_TOP).v
$(eval $(call content_stamp,eco_patch,$(SYNTH_DIR)/$(DESIGN_TOP).v $(BACKEND_FINAL)/$(DESIGN_TOP).v \
  $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v scripts/eco_netlist.py))
$(ECO_DIR)/patch.tcl: $(STAMP_DIR)/eco_patch.sum
	@mkdir -p $(dir $(ECO_NETLIST))
	python3 scripts/eco_netlist.py --start $(SYNTH_DIR)/$(DESIGN_TOP).v --final $(BACKEND_FINAL)/$(DESIGN_TOP).v \
	  --new $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(ECO_LEFS))) \
	  $(addprefix --liberty ,$(SYNTH_LIBERTY)) $(foreach register,$(ECO_CHANGED),--changed '$(register)') --out $@ \
	  --netlist $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_DIR)/patch.tcl ;
eco-patch: $(ECO_DIR)/patch.tcl

# LAYOUT
# The stage starts from a copy of release 1.0's final database and leaves that one as it is. The
# inner make below builds views and checks from the stage's result, and must see none of the rules
# from here on.
ifneq ($(BACKEND_DIR),$(ECO_BACKEND))
$(eval $(call content_stamp,eco_layout,$(BACKEND_DIR)/9_final.odb $(ECO_DIR)/patch.tcl $(BACKEND_COMMON) \
  flow/functional_eco.tcl))
$(ECO_BACKEND)/8_eco.odb: private THREADS := $(BACKEND_THREADS)
$(ECO_BACKEND)/8_eco.odb: $(STAMP_DIR)/eco_layout.sum
	@mkdir -p $(ECO_BACKEND)/logs
	cp $(BACKEND_DIR)/9_final.odb $(ECO_BACKEND)/start.odb
	FLOW_DIR=$(ECO_BACKEND) ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  $(call run_layout,flow/functional_eco.tcl,$(ECO_BACKEND)/logs/8_eco.log)
	@grep -h "^functional ECO:\|^progress:" $(ECO_BACKEND)/logs/8_eco.log
eco-layout: $(ECO_BACKEND)/8_eco.odb

# FINAL DATABASE AND HAND-OFF VIEWS
# Release 1.0's rules build them from the ECO's database in folders of its own. The ECO stage makes
# 8_eco.odb, which the inner make must take as it is.
ECO_MAKE := $(MAKE) --no-print-directory BACKEND_DIR=$(ECO_BACKEND) STAMP_DIR=$(ECO_DIR)/stamps \
              CHECKS_DIR=$(ECO_DIR)/checks -o $(ECO_BACKEND)/8_eco.odb
ECO_FINAL := $(ECO_BACKEND)/final

.PHONY: eco-views eco-checks eco-equiv eco-picture eco-signoff-run eco-signoff

eco-views: $(ECO_BACKEND)/8_eco.odb
	$(ECO_MAKE) views

# EQUIVALENCE
# The ECO's final netlist against the patched RTL. The checker is guided by the steps of the fresh
# synthesis, which start from the patched RTL, and by those of release 1.0's, which built all of the
# netlist but the new cells.
$(ECO_FINAL)/$(DESIGN_TOP)_equiv.v: $(ECO_BACKEND)/8_eco.odb
	$(ECO_MAKE) final
$(eval $(call content_stamp,eco_equiv,$(ECO_FINAL)/$(DESIGN_TOP)_equiv.v $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v $(ECO_RTL)))
$(ECO_DIR)/equiv/pass: private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_DIR)/equiv/pass: private RTL_FILES := $(ECO_RTL)
$(ECO_DIR)/equiv/pass: $(STAMP_DIR)/eco_equiv.sum
	$(call check_equivalence,$(ECO_DIR)/equiv,$(ECO_FINAL)/$(DESIGN_TOP)_equiv.v,$(FLOW_DIR)/synth/stages)
	touch $@
eco-equiv: $(ECO_DIR)/equiv/pass

# PICTURE
# The layout with the cells that the ECO added, and the table of them by unit and kind.
eco-picture: $(ECO_BACKEND)/8_eco.odb
	$(ECO_MAKE) final
	$(UNIT_MAP) --def $(ECO_BACKEND)/9_final.def --start $(BACKEND_DIR)/9_final.def --out $(ECO_FINAL)/$(DESIGN_TOP)_added.png

# SIGN-OFF
# Release 1.1's own configuration holds the ECO to the same limits and to release 1.0's layout.
# The project checks then run on its sources and layout, and its abstract is held to release 1.0's.
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN_TOP)_eco.toml

eco-signoff-run: eco-views eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

eco-checks: eco-views eco-sources eco-equiv eco-picture
	$(ECO_MAKE) CHECK_DESIGN=eco/design.json check-latency check-reset-x check-clock check-views check-vt-final \
	  check-scan-final test-final-checks
	python3 scripts/compare_abstracts.py $(BACKEND_FINAL)/$(DESIGN_TOP).lef $(ECO_FINAL)/$(DESIGN_TOP).lef

eco-signoff: eco-signoff-run eco-checks
endif
