BACKEND_DIR     ?= $(LAYOUT_DIR)/backend
BACKEND_LOGS    := $(BACKEND_DIR)/logs
BACKEND_FINAL   := $(BACKEND_DIR)/final
BACKEND_THREADS ?= 8
VIEW_THREADS    ?= 2
KLAYOUT_PYTHON  ?= $(PYTHON_EXE)
BACKEND_COMMON  := $(FLOW_COMMON) flow/backend.tcl
CELL_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                   $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS        := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
VIEW_MODES      := func shift
VIEW_CORNERS    := SS TT FF
TIMING_MODELS   := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).lib))
CLOCK_HANDOFF   := $(BACKEND_FINAL)/$(DESIGN_TOP)_clock.json
HANDOFF         := $(addprefix $(BACKEND_FINAL)/$(DESIGN_TOP),.gds .lef .spef .v $(TIMING_MODELS) \
                     $(VIEW_MODES:%=_%.sdc) _clock.json _routed.png)

.PHONY: cts route trim eco final gds views check-clock check-views port-slack

# CLOCK TREE
# The placed database is copied in, so that the back end's stages never write into the placement's folder.
# The stages that repair timing in the functional mode are followed by shift mode's hold repair, in a
# session of its own with that mode's constraints.
SHIFT_HOLD = FLOW_DIR=$(BACKEND_DIR) FLOW_SDC=constraints/shift.sdc SHIFT_STAGE=$(1) \
  $(call run_layout,flow/shift_hold.tcl,$(BACKEND_LOGS)/$(1)_shift.log)
$(eval $(call content_stamp,cts,$(FLOW_DIR)/5_place.odb $(BACKEND_COMMON) constraints/shift.sdc flow/cts.tcl \
  flow/shift_hold.tcl))
$(BACKEND_DIR)/6_cts.odb: private THREADS := $(BACKEND_THREADS)
$(BACKEND_DIR)/6_cts.odb: $(STAMP_DIR)/cts.sum
	@mkdir -p $(BACKEND_LOGS)
	cp $(FLOW_DIR)/5_place.odb $(BACKEND_DIR)/5_place.odb
	FLOW_DIR=$(BACKEND_DIR) $(call run_layout,flow/cts.tcl,$(BACKEND_LOGS)/6_cts.log)
	@grep -h "^clock tree:\|^hold buffers:\|^scan_en tree:" $(BACKEND_LOGS)/6_cts.log
	$(call SHIFT_HOLD,6_cts)
	@grep -h "^progress:\|^hold buffers:" $(BACKEND_LOGS)/6_cts_shift.log
cts: $(BACKEND_DIR)/6_cts.odb

# ROUTING
$(eval $(call content_stamp,route,$(BACKEND_DIR)/6_cts.odb $(BACKEND_COMMON) flow/route.tcl))
$(BACKEND_DIR)/7_route.odb: private THREADS := $(BACKEND_THREADS)
$(BACKEND_DIR)/7_route.odb: $(STAMP_DIR)/route.sum
	FLOW_DIR=$(BACKEND_DIR) $(call run_layout,flow/route.tcl,$(BACKEND_LOGS)/7_route.log)
route: $(BACKEND_DIR)/7_route.odb

# SRAM CLOCK TRIM
$(eval $(call content_stamp,trim,$(BACKEND_DIR)/7_route.odb $(BACKEND_COMMON) flow/clock_trim.tcl))
$(BACKEND_DIR)/7_trim.odb: private THREADS := $(BACKEND_THREADS)
$(BACKEND_DIR)/7_trim.odb: $(STAMP_DIR)/trim.sum
	FLOW_DIR=$(BACKEND_DIR) $(call run_layout,flow/clock_trim.tcl,$(BACKEND_LOGS)/7_trim.log)
	@grep -h "^clock trim:\|^clock tree:\|^progress:" $(BACKEND_LOGS)/7_trim.log
trim: $(BACKEND_DIR)/7_trim.odb

# ECO
$(eval $(call content_stamp,eco,$(BACKEND_DIR)/7_trim.odb $(BACKEND_COMMON) constraints/shift.sdc flow/eco.tcl \
  flow/shift_hold.tcl))
$(BACKEND_DIR)/8_eco.odb: private THREADS := $(BACKEND_THREADS)
$(BACKEND_DIR)/8_eco.odb: $(STAMP_DIR)/eco.sum
	FLOW_DIR=$(BACKEND_DIR) $(call run_layout,flow/eco.tcl,$(BACKEND_LOGS)/8_eco.log)
	$(call SHIFT_HOLD,8_eco)
	@grep -h "^progress:\|^hold buffers:" $(BACKEND_LOGS)/8_eco_shift.log
eco: $(BACKEND_DIR)/8_eco.odb

# FINAL DATABASE, ABSTRACT, PARASITICS AND NETLIST
$(eval $(call content_stamp,final,$(BACKEND_DIR)/8_eco.odb $(BACKEND_COMMON) flow/finish.tcl flow/export_netlist.tcl))
$(BACKEND_DIR)/9_final.odb: private THREADS := $(BACKEND_THREADS)
$(BACKEND_DIR)/9_final.odb: $(STAMP_DIR)/final.sum
	@mkdir -p $(BACKEND_FINAL)
	FLOW_DIR=$(BACKEND_DIR) $(call run_layout,flow/finish.tcl,$(BACKEND_LOGS)/9_final.log)
	FLOW_DIR=$(BACKEND_DIR) EXPORT_STAGE=9_final EXPORT_NETLIST=$(BACKEND_FINAL)/$(DESIGN_TOP).v \
	  EXPORT_EQUIV_NETLIST=$(BACKEND_FINAL)/$(DESIGN_TOP)_equiv.v \
	  $(call run_layout,flow/export_netlist.tcl,$(BACKEND_LOGS)/9_final_netlist.log)
	@grep -h "^progress:" $(BACKEND_LOGS)/9_final.log
$(BACKEND_DIR)/9_final.def $(BACKEND_FINAL)/$(DESIGN_TOP).lef $(BACKEND_FINAL)/$(DESIGN_TOP).v: $(BACKEND_DIR)/9_final.odb
final: $(BACKEND_DIR)/9_final.odb

# PARASITICS
# The hand-off's parasitics are extracted from the final DEF by OpenROAD, as the sign-off extracts
# them. From the layout tool's own extraction the models read up to 6.2 ps more output hold slack
# than the sign-off at SS (run 15).
$(eval $(call content_stamp,extract,$(BACKEND_DIR)/9_final.def flow/extract.tcl))
$(BACKEND_FINAL)/$(DESIGN_TOP).spef: $(STAMP_DIR)/extract.sum
	EXTRACT_DEF=$(BACKEND_DIR)/9_final.def EXTRACT_SPEF=$@ \
	  EXTRACT_LEFS="$(CELL_LEFS) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	  openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit flow/extract.tcl > $(BACKEND_LOGS)/extract.log 2>&1 \
	  || { tail -n 20 $(BACKEND_LOGS)/extract.log; exit 1; }
	@grep -h "RCX-0045" $(BACKEND_LOGS)/extract.log

# GDS
$(eval $(call content_stamp,gds,$(BACKEND_DIR)/9_final.def scripts/flow_gds.py))
$(BACKEND_FINAL)/$(DESIGN_TOP).gds: $(STAMP_DIR)/gds.sum
	@test -n "$(KLAYOUT_PYTHON)" || { echo "KLAYOUT_PYTHON: no Python with the klayout module"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/flow_gds.py --def $(BACKEND_DIR)/9_final.def --top $(DESIGN_TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(CELL_LEFS)) \
	  $(foreach macro,$(MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef --black-box $(macro)) \
	  $(addprefix --gds ,$(CELL_GDS)) --out $@ > $(BACKEND_LOGS)/gds.log 2>&1 || { tail -n 5 $(BACKEND_LOGS)/gds.log; exit 1; }
	@grep -h "^flow_gds:" $(BACKEND_LOGS)/gds.log
gds: $(BACKEND_FINAL)/$(DESIGN_TOP).gds

# TIMING VIEWS AND CONSTRAINTS
# Each Liberty view (one mode at one corner, named MODE_CORNER) and each mode's constraints come
# from a session of their own.
$(eval $(call content_stamp,views,$(BACKEND_DIR)/9_final.odb $(BACKEND_FINAL)/$(DESIGN_TOP).spef $(BACKEND_COMMON) \
  constraints/shift.sdc flow/views.tcl $(SIGNOFF_CONFIG)))
# Each layout's functional constraints are handed off at both clocks that it is signed off at:
# its configuration's period, and the speed grade's 813.80 ps under a name of their own. The models
# serve both, since no arc of theirs depends on the period.
VIEW_EXTRA_SDC := func_1228
HANDOFF += $(BACKEND_FINAL)/$(DESIGN_TOP)_func_1228.sdc
$(BACKEND_FINAL)/$(DESIGN_TOP)_%.sdc: export CLOCK_PERIOD := $(LIMITS_PERIOD)
$(BACKEND_FINAL)/$(DESIGN_TOP)_func_1228.sdc: export CLOCK_PERIOD := $(SPEED_PERIOD)
$(BACKEND_FINAL)/$(DESIGN_TOP)_func_1228.sdc: private THREADS := $(VIEW_THREADS)
$(BACKEND_FINAL)/$(DESIGN_TOP)_func_1228.sdc: $(STAMP_DIR)/views.sum
	VIEW=constraints VIEW_MODE=func VIEW_NAME=func_1228 VIEW_CORNER=SS FLOW_DIR=$(BACKEND_DIR) \
	  $(call run_layout,flow/views.tcl,$(BACKEND_LOGS)/views_func_1228.log)
$(BACKEND_FINAL)/$(DESIGN_TOP)_%.lib: private THREADS := $(VIEW_THREADS)
$(BACKEND_FINAL)/$(DESIGN_TOP)_%.lib: $(STAMP_DIR)/views.sum
	VIEW=model VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) FLOW_DIR=$(BACKEND_DIR) \
	  $(call run_layout,flow/views.tcl,$(BACKEND_LOGS)/views_$*.log)
$(BACKEND_FINAL)/$(DESIGN_TOP)_%.sdc: private THREADS := $(VIEW_THREADS)
$(BACKEND_FINAL)/$(DESIGN_TOP)_%.sdc: $(STAMP_DIR)/views.sum
	VIEW=constraints VIEW_MODE=$* VIEW_CORNER=SS FLOW_DIR=$(BACKEND_DIR) \
	  $(call run_layout,flow/views.tcl,$(BACKEND_LOGS)/views_$*.log)

# CLOCK HAND-OFF
# The insertion at the clk pin without a driving cell, by mode and corner: the figures that the
# models' clock tree paths and the integration notes give, and that the view check counts the port
# budgets from. The chip drives the pin with its own tree, so the constraints' BUFx4 is left out.
$(CLOCK_HANDOFF): $(BACKEND_DIR)/9_final.def $(BACKEND_FINAL)/$(DESIGN_TOP).spef $(VIEW_MODES:%=constraints/%.sdc) \
  scripts/check_clock.py
	@mkdir -p $(BACKEND_LOGS)
	python3 scripts/check_clock.py --def $(BACKEND_DIR)/9_final.def --spef $(BACKEND_FINAL)/$(DESIGN_TOP).spef \
	  --handoff $@ --handoff-only --jobs $(THREADS) > $(BACKEND_LOGS)/clock_handoff.log 2>&1 \
	  || { tail -n 20 $(BACKEND_LOGS)/clock_handoff.log; exit 1; }
	@grep -h "without driver:" $(BACKEND_LOGS)/clock_handoff.log

# PICTURE
$(BACKEND_FINAL)/$(DESIGN_TOP)_routed.png: $(BACKEND_DIR)/9_final.def flow/picture.tcl flow/settings.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=800 openroad -no_init -no_splash -exit flow/picture.tcl \
	  > $(BACKEND_LOGS)/picture.log 2>&1 || { tail -n 20 $(BACKEND_LOGS)/picture.log; exit 1; }

views: $(HANDOFF)

# CLOCK CHECK
check-clock: $(BACKEND_DIR)/9_final.def $(BACKEND_FINAL)/$(DESIGN_TOP).spef
	python3 scripts/check_clock.py --def $(BACKEND_DIR)/9_final.def --spef $(BACKEND_FINAL)/$(DESIGN_TOP).spef \
	  --jobs $(THREADS)

# VIEW CHECK
# The arcs do not depend on the period, so the port budgets are held at both clocks whatever
# period the constraints carry. The models' hold side is compared with each sign-off run of the
# layout, which must have run first.
VIEW_PORT_SLACK := $(BACKEND_LOGS)/view_port_slack.tsv
check-views: views
	@test -n "$(LIMITS_PERIOD)" || { echo "no CLOCK_PERIOD in $(SIGNOFF_CONFIG)"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/check_views.py --views $(BACKEND_FINAL) --top $(DESIGN_TOP) --def $(BACKEND_DIR)/9_final.def \
	  --tech-lef $(firstword $(CELL_LEFS)) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --liberty ,$(SYNTH_LIBERTY)) \
	  --clock-handoff $(CLOCK_HANDOFF) $(addprefix --period func=,$(VIEW_PERIODS)) --slack-table $(VIEW_PORT_SLACK) \
	  $(addprefix --extra-sdc ,$(VIEW_EXTRA_SDC)) --sdc-period func=$(LIMITS_PERIOD) --sdc-period func_1228=$(SPEED_PERIOD) \
	  $(addprefix --signoff ,$(VIEW_SIGNOFF_RUNS))

# PORT SLACK BESIDE THE SIGN-OFF
# The view check's slack at each port set beside the sign-off's own, functional mode at SS, from the
# folder of a speed grade's sign-off run. It reports and judges nothing.
PORT_SIGNOFF_RUN ?= $(SPEED_RUN)
PORT_SLACK_ROWS  ?= 10
port-slack:
	@test -f $(VIEW_PORT_SLACK) || { echo "$(VIEW_PORT_SLACK) is missing: run make check-views first"; exit 1; }
	python3 scripts/port_slack.py --signoff $(PORT_SIGNOFF_RUN) --views $(VIEW_PORT_SLACK) --worst $(PORT_SLACK_ROWS)
