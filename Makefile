# Swale-DMC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS := 8
# Outline frozen with the RTL
# The core holds the routed layout of the frozen RTL at the specification's
# 52% utilization (make check-utilization gave 289.0 x 144.5 um for it), on
# the row and site grid with room for the buffers that a larger core adds.
CORE_WIDTH := 290.520
CORE_HEIGHT := 145.260

# Global placement density
# At 0.60 the repaired RTL of r18 packed channel 3's picker and queue to 150%
# of what detailed routing can fill, and 1,364 router violations stayed
# there. At 0.55 each slice's logic spreads over more rows, the peak falls
# to 131%, and the layout routes clean (record of r18).
PLACE_DENSITY := 0.55

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram7_256x32 fakeram7_256x34 fakeram7_64x21 fakeram7_64x28 fakeregfile_32x46
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc

LIB_DIR := build/libs
FLOW_DIR := build/flow
STAMP_DIR := $(FLOW_DIR)/stamps
SYNTH_DIR := $(FLOW_DIR)/synth
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
GLOBAL_DIR := $(FLOW_DIR)/global
PLACE_DIR := $(FLOW_DIR)/place
CTS_DIR := $(FLOW_DIR)/cts
GLOBAL_ROUTE_DIR := $(FLOW_DIR)/global_route
ROUTE_DIR := $(FLOW_DIR)/route
ECO_DIR := $(FLOW_DIR)/eco
FINISH_DIR := $(FLOW_DIR)/finish
GDS_DIR := $(FLOW_DIR)/gds
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence

export FLOW_HOME THREADS MACROS LIB_DIR

.PHONY: all libs synth floorplan global place cts global_route route eco finish gds check-clocks \
	test-clock-checks ci-flow check-floorplan test-libs test-cases clean-flow FORCE
all: place

# Content stamps
# A stamp holds a file's SHA-256 and is rewritten only when that changes, so
# a stage is redone when the content of an input changes, not its date.
stamps = $(patsubst /%,$(STAMP_DIR)/root/%,$(patsubst %,%.sha256,$(filter /%,$(1)))) \
	$(patsubst %,$(STAMP_DIR)/%.sha256,$(filter-out /%,$(1)))
define stamp_recipe
	@mkdir -p $(@D)
	@sha256sum $< > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
$(STAMP_DIR)/root/%.sha256: /% FORCE
	$(stamp_recipe)
$(STAMP_DIR)/%.sha256: % FORCE
	$(stamp_recipe)

# Settings of each stage, stamped like files
$(STAMP_DIR)/%.settings: FORCE
	@mkdir -p $(@D)
	@echo '$(SETTINGS_$*)' > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Aged slow-corner libraries
KIT_SS_LIBS := $(sort $(wildcard $(foreach flavour,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))))
AGED_LIBS := $(foreach lib,$(KIT_SS_LIBS),$(LIB_DIR)/$(patsubst %.lib,%,$(patsubst %.gz,%,$(notdir $(lib))))_aged.lib.gz)
SETTINGS_libs := 1.08
$(AGED_LIBS) &: $(call stamps,scripts/age_liberty.tcl $(KIT_SS_LIBS)) $(STAMP_DIR)/libs.settings
	tclsh scripts/age_liberty.tcl $(LIB_DIR) $(SETTINGS_libs)
libs: $(AGED_LIBS)

test-libs: $(AGED_LIBS)
	tclsh tests/test_aged_libs.tcl $(AGED_LIBS)

# Synthesis
SETTINGS_synth := threads=$(THREADS) rtl=$(RTL_FILES)
SYNTH_NETLIST := $(SYNTH_DIR)/swale_dmc.v
$(SYNTH_NETLIST): $(call stamps,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) constraints/swale_dmc.sdc $(AGED_LIBS)) \
		$(STAMP_DIR)/synth.settings
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SDC=$(FUNC_SDC) \
	    $(call run_synthesis,$(SYNTH_DIR)/synth.log)
	$(call check_synthesis_log,$(SYNTH_DIR)/synth.log)
	grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log
synth: $(SYNTH_NETLIST)

# Floorplan, taps, power grid and scan flops
SETTINGS_floorplan := threads=$(THREADS) core=$(CORE_WIDTH)x$(CORE_HEIGHT)
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
$(FLOORPLAN_DB): $(call stamps,$(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl \
		flow/scan_swap.tcl $(FUNC_SDC) constraints/swale_dmc.sdc) $(STAMP_DIR)/floorplan.settings
	rm -rf $(FLOORPLAN_DIR) && mkdir -p $(FLOORPLAN_DIR)
	STAGE_DIR=$(FLOORPLAN_DIR) NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) \
	    $(call run_layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)
	$(call check_layout_log,$(FLOORPLAN_DIR)/floorplan.log)
floorplan: $(FLOORPLAN_DB)

# Global placement with the scan chains stitched
SETTINGS_global := threads=$(THREADS) density=$(PLACE_DENSITY)
GLOBAL_DB := $(GLOBAL_DIR)/global.odb
$(GLOBAL_DB): $(call stamps,$(FLOORPLAN_DB) flow/setup.tcl flow/global_place.tcl flow/scan_stitch.tcl \
		flow/flow_checks.tcl $(FUNC_SDC) constraints/swale_dmc.sdc) $(STAMP_DIR)/global.settings
	rm -rf $(GLOBAL_DIR) && mkdir -p $(GLOBAL_DIR)
	STAGE_DIR=$(GLOBAL_DIR) FLOORPLAN_DB=$(FLOORPLAN_DB) SDC=$(FUNC_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
	    $(call run_layout,flow/global_place.tcl,$(GLOBAL_DIR)/global.log)
	$(call check_layout_log,$(GLOBAL_DIR)/global.log)
global: $(GLOBAL_DB)

# Repair, detailed placement, reports and picture
SETTINGS_place := threads=$(THREADS)
PLACE_DB := $(PLACE_DIR)/place.odb
$(PLACE_DB): $(call stamps,$(GLOBAL_DB) flow/setup.tcl flow/place.tcl flow/picture.tcl \
		$(FUNC_SDC) constraints/swale_dmc.sdc) $(STAMP_DIR)/place.settings
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	STAGE_DIR=$(PLACE_DIR) GLOBAL_DB=$(GLOBAL_DB) SDC=$(FUNC_SDC) \
	    $(call run_layout,flow/place.tcl,$(PLACE_DIR)/place.log)
	$(call check_layout_log,$(PLACE_DIR)/place.log)
	PICTURE_DEF=$(PLACE_DIR)/place.def PICTURE=$(PLACE_DIR)/swale_dmc.png \
	    $(call run_picture,$(PLACE_DIR)/picture.log)
place: $(PLACE_DB)

# Clock trees, then setup and hold repair at every corner
SETTINGS_cts := threads=$(THREADS)
CTS_DB := $(CTS_DIR)/cts.odb
$(CTS_DB): $(call stamps,$(PLACE_DB) flow/corners.tcl flow/cts.tcl flow/stage_reports.tcl \
		$(FUNC_SDC) constraints/swale_dmc.sdc) $(STAMP_DIR)/cts.settings
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	STAGE_DIR=$(CTS_DIR) PLACE_DB=$(PLACE_DB) SDC=$(FUNC_SDC) \
	    $(call run_layout,flow/cts.tcl,$(CTS_DIR)/cts.log)
	$(call check_layout_log,$(CTS_DIR)/cts.log)
cts: $(CTS_DB)

# Global routing and repair on its wires
SETTINGS_global_route := threads=$(THREADS)
GLOBAL_ROUTE_DB := $(GLOBAL_ROUTE_DIR)/global_route.odb
$(GLOBAL_ROUTE_DB): $(call stamps,$(CTS_DB) flow/corners.tcl flow/global_route.tcl flow/stage_reports.tcl \
		$(FUNC_SDC) constraints/swale_dmc.sdc) $(STAMP_DIR)/global_route.settings
	rm -rf $(GLOBAL_ROUTE_DIR) && mkdir -p $(GLOBAL_ROUTE_DIR)
	STAGE_DIR=$(GLOBAL_ROUTE_DIR) CTS_DB=$(CTS_DB) SDC=$(FUNC_SDC) \
	    $(call run_layout,flow/global_route.tcl,$(GLOBAL_ROUTE_DIR)/global_route.log)
	$(call check_layout_log,$(GLOBAL_ROUTE_DIR)/global_route.log)
	PICTURE_DEF=$(GLOBAL_ROUTE_DIR)/global_route.def PICTURE=$(GLOBAL_ROUTE_DIR)/swale_dmc.png \
	    $(call run_picture,$(GLOBAL_ROUTE_DIR)/picture.log)
global_route: $(GLOBAL_ROUTE_DB)

# Detailed routing, antennas and repair on extracted wires
SETTINGS_route := threads=$(THREADS)
ROUTE_DB := $(ROUTE_DIR)/route.odb
$(ROUTE_DB): $(call stamps,$(GLOBAL_ROUTE_DB) flow/corners.tcl flow/route.tcl flow/router_violations.tcl flow/stage_reports.tcl \
		$(FUNC_SDC) constraints/swale_dmc.sdc) $(STAMP_DIR)/route.settings
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	STAGE_DIR=$(ROUTE_DIR) GLOBAL_ROUTE_DB=$(GLOBAL_ROUTE_DB) SDC=$(FUNC_SDC) \
	    $(call run_layout,flow/route.tcl,$(ROUTE_DIR)/route.log)
	$(call check_layout_log,$(ROUTE_DIR)/route.log)
route: $(ROUTE_DB)

# Timing ECO on the routed database
# Each corner and mode is timed in a session of its own, as sign-off times
# them, before the ECO and after it. The ECO repairs what misses the flow's
# margins, or passes the routed database on unchanged. A copy keeps the
# routed database's date, which is older than the stamps that the stage
# follows, so the database is touched once the stage has ended.
SETTINGS_eco := threads=$(THREADS)
ECO_DB := $(ECO_DIR)/eco.odb
ECO_TABLE := $(ECO_DIR)/reports/timing.txt
ECO_MODES := $(FUNC_SDC) constraints/shift.sdc
eco_timing = $(foreach corner,SS_aged FF,$(foreach sdc,$(ECO_MODES),\
	CORNERS=$(corner) SDC=$(sdc) STAGE_DIR=$(ECO_DIR) TIMING_TAG=$(1) TIMING_DB=$(2) TIMING_TABLE=$(ECO_TABLE) \
	    $(call run_layout,flow/eco_timing.tcl,$(ECO_DIR)/timing/$(1)_$(corner)_$(basename $(notdir $(sdc))).log) && \
	$(call check_layout_log,$(ECO_DIR)/timing/$(1)_$(corner)_$(basename $(notdir $(sdc))).log) &&)) true
$(ECO_DB): $(call stamps,$(ROUTE_DB) flow/corners.tcl flow/eco.tcl flow/eco_timing.tcl flow/router_violations.tcl flow/stage_reports.tcl \
		$(ECO_MODES) constraints/swale_dmc.sdc) $(STAMP_DIR)/eco.settings
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)/timing $(ECO_DIR)/reports
	$(call eco_timing,before,$(ROUTE_DB))
	STAGE_DIR=$(ECO_DIR) ROUTE_DB=$(ROUTE_DB) SDC=$(FUNC_SDC) TIMING_TABLE=$(ECO_TABLE) \
	    ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
	    $(call run_layout,flow/eco.tcl,$(ECO_DIR)/eco.log)
	$(call check_layout_log,$(ECO_DIR)/eco.log)
	$(call eco_timing,after,$@)
	grep -E '^(routed|eco|cells added|  added|  resized|nets rerouted|antenna violations|router violations left):? ' \
	    $(ECO_DIR)/eco.log
	cat $(ECO_TABLE)
	touch $@
eco: $(ECO_DB)

# ECO checks that must fail on their bad inputs
# A table without the shift figures at FF, a mode with no clock, and a router
# report with one violation left, which the route and ECO stages stop on.
.PHONY: test-eco-cases
test-eco-cases: $(ECO_DB)
	rm -rf $(FLOW_DIR)/cases/eco && mkdir -p $(FLOW_DIR)/cases/eco
	grep -vE '^before +FF +shift ' $(ECO_TABLE) > $(FLOW_DIR)/cases/eco/timing.txt
	! STAGE_DIR=$(FLOW_DIR)/cases/eco ROUTE_DB=$(ROUTE_DB) SDC=$(FUNC_SDC) TIMING_TABLE=$(FLOW_DIR)/cases/eco/timing.txt \
	    $(call run_layout,flow/eco.tcl,$(FLOW_DIR)/cases/eco/eco.log)
	grep -E '^eco: FAIL, no routed figures at FF in shift' $(FLOW_DIR)/cases/eco/eco.log
	echo '# Constraints without a clock' > $(FLOW_DIR)/cases/eco/unclocked.sdc
	! CORNERS=FF SDC=$(FLOW_DIR)/cases/eco/unclocked.sdc STAGE_DIR=$(FLOW_DIR)/cases/eco TIMING_TAG=case \
	    TIMING_DB=$(ECO_DB) TIMING_TABLE=$(FLOW_DIR)/cases/eco/unclocked.txt \
	    $(call run_layout,flow/eco_timing.tcl,$(FLOW_DIR)/cases/eco/unclocked.log)
	grep -E '^timing: FAIL, no path timed' $(FLOW_DIR)/cases/eco/unclocked.log
	tclsh tests/cases/router_violation.tcl $(FLOW_DIR)/cases/eco/router_drc.rpt
	for report in router_drc missing; do \
	    printf 'source flow/router_violations.tcl\nstop_on_router_violations %s\n' \
	        $(FLOW_DIR)/cases/eco/$$report.rpt > $(FLOW_DIR)/cases/eco/$$report.tcl; \
	done
	! tclsh $(FLOW_DIR)/cases/eco/router_drc.tcl > $(FLOW_DIR)/cases/eco/router.log
	grep -E '^router violations left: 1$$' $(FLOW_DIR)/cases/eco/router.log
	! tclsh $(FLOW_DIR)/cases/eco/missing.tcl

# Fill, checks, and the final database, DEF and netlist
SETTINGS_finish := threads=$(THREADS)
FINAL_DB := $(FINISH_DIR)/swale_dmc.odb
FINAL_DEF := $(FINISH_DIR)/swale_dmc.def
$(FINAL_DB): $(call stamps,$(ECO_DB) flow/corners.tcl flow/finish.tcl flow/router_violations.tcl flow/stage_reports.tcl \
		$(FUNC_SDC) constraints/swale_dmc.sdc) $(STAMP_DIR)/finish.settings
	rm -rf $(FINISH_DIR) && mkdir -p $(FINISH_DIR)
	STAGE_DIR=$(FINISH_DIR) ROUTE_DB=$(ECO_DB) SDC=$(FUNC_SDC) \
	    $(call run_layout,flow/finish.tcl,$(FINISH_DIR)/finish.log)
	$(call check_layout_log,$(FINISH_DIR)/finish.log)
	PICTURE_DEF=$(FINAL_DEF) PICTURE=$(FINISH_DIR)/swale_dmc.png \
	    $(call run_picture,$(FINISH_DIR)/picture.log)
$(FINAL_DEF): $(FINAL_DB)
finish: $(FINAL_DB)

# GDS, the final DEF merged with the cells' layouts
GDS := $(GDS_DIR)/swale_dmc.gds
$(GDS): $(call stamps,$(FINAL_DEF) flow/merge_gds.py)
	rm -rf $(GDS_DIR) && mkdir -p $(GDS_DIR)
	klayout -zz -r flow/merge_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ > $(GDS_DIR)/merge.log 2>&1
gds: $(GDS)

# Hand-off views of the routed block
# Each corner is timed in a session of its own with only its libraries
# loaded, because a model written with several loaded takes the slow corner's
# clock-to-output delay. The models come from a copy of the functional
# constraints without set_driving_cell, so that no driver of the clock port
# is counted into their arcs.
VIEWS_DIR := $(FLOW_DIR)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := SS_aged TT FF
FINAL_NETLIST := $(FINISH_DIR)/swale_dmc.v
view_session = CORNERS=$(1) VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(FINAL_DB) SDC=$(VIEWS_WORK)/func.sdc \
	$(call run_layout,flow/views.tcl,$(VIEWS_WORK)/views_$(1).log)
VIEWS_LEF := $(VIEWS_DIR)/swale_dmc.lef
.PHONY: views test-views check-handoff-sdc

# Hand-off constraints, one file a mode, and their check
# Each mode's constraints are applied to the routed block one corner a
# session, as sign-off applies them, and written out, one file a mode and
# corner, then the reasons table adds a comment to every case setting and
# exception. Sign-off picks the register clock pin that the port budgets
# count from at each corner apart, so each file keeps its corner's pin. The check times the final netlist on its SPEF
# at SS_aged and FF, once with the hand-off file alone and once with the
# project's constraints read as sign-off reads them, and compares the slack.
# SIGNOFF_REPORT may name the report.json of a sign-off run of the same
# layout, whose worst slack the check then also compares.
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS_aged FF
HANDOFF_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
SIGNOFF_REPORT ?=
handoff_session = MODE=$(1) CORNERS=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) FINAL_DB=$(FINAL_DB) \
	$(call run_layout,flow/handoff_sdc.tcl,$(VIEWS_WORK)/handoff_$(1)_$(2).log)
netlist_session = CORNERS=$(1) NETLIST=$(FINAL_NETLIST) SPEF=$(VIEWS_DIR)/swale_dmc_$(1).spef \
	BUILT_TREE=$(2) SDC=$(3) RESULT=$(4).txt $(call run_layout,scripts/time_netlist.tcl,$(4).log)
check_handoff_sdc = rm -rf $(2) && mkdir -p $(2) && \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        echo "timing $$mode at $$corner with the hand-off constraints of $(1) and the project's"; \
	        $(call netlist_session,$$corner,0,$(1)/$${mode}_$$corner.sdc,$(2)/handoff_$${mode}_$$corner) || true; \
	        $(call netlist_session,$$corner,1,constraints/$$mode.sdc,$(2)/project_$${mode}_$$corner) || true; \
	    done; \
	done && SIGNOFF_REPORT=$(SIGNOFF_REPORT) python3 scripts/compare_slack.py $(2)

$(VIEWS_LEF): $(call stamps,$(FINAL_DB) flow/corners.tcl flow/views.tcl flow/m7_abstract.py \
		scripts/clock_layers.tcl $(FUNC_SDC) constraints/shift.sdc constraints/swale_dmc.sdc \
		flow/handoff_sdc.tcl scripts/handoff_sdc.py constraints/reasons.txt scripts/time_netlist.tcl \
		scripts/compare_slack.py)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_WORK)
	cp $(FINAL_NETLIST) $(VIEWS_DIR)/swale_dmc.v
	tclsh scripts/clock_layers.tcl $(FINAL_DEF) $(VIEWS_DIR)/clock_layers.txt
	sed '/^set_driving_cell/d' constraints/swale_dmc.sdc > $(VIEWS_WORK)/swale_dmc.sdc
	sed 's|^source constraints/swale_dmc.sdc$$|source $(VIEWS_WORK)/swale_dmc.sdc|' $(FUNC_SDC) > $(VIEWS_WORK)/func.sdc
	grep -q '^source $(VIEWS_WORK)/swale_dmc.sdc$$' $(VIEWS_WORK)/func.sdc
	! grep -n set_driving_cell $(VIEWS_WORK)/func.sdc $(VIEWS_WORK)/swale_dmc.sdc
	ABSTRACT_LEF=$(VIEWS_WORK)/swale_dmc_raw.lef M7_BANDS=$(VIEWS_WORK)/m7_bands.txt \
	    $(call view_session,SS_aged)
	$(call view_session,TT)
	$(call view_session,FF)
	$(foreach corner,$(VIEW_CORNERS),$(call check_layout_log,$(VIEWS_WORK)/views_$(corner).log) &&) true
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_session,$(mode),$(corner)) && \
	    $(call check_layout_log,$(VIEWS_WORK)/handoff_$(mode)_$(corner).log) &&)) true
	python3 scripts/handoff_sdc.py constraints/reasons.txt $(VIEWS_WORK) $(VIEWS_DIR) $(HANDOFF_FILES)
	$(call check_handoff_sdc,$(VIEWS_DIR),$(VIEWS_WORK)/sdc_check)
	python3 flow/m7_abstract.py fix $(VIEWS_WORK)/swale_dmc_raw.lef $(VIEWS_WORK)/m7_bands.txt $@
	python3 flow/m7_abstract.py check $@ $(VIEWS_WORK)/m7_bands.txt
	@pins=$$(grep -m1 -oE '^PINS [0-9]+' $(FINAL_DEF) | cut -d' ' -f2); \
	lef_pins=$$(grep -c '^  PIN ' $@); \
	echo "ports in the final DEF: $$pins, pins in the abstract: $$lef_pins"; \
	[ -n "$$pins" ] && [ "$$lef_pins" -eq "$$pins" ] && grep -q '^MACRO swale_dmc$$' $@ || exit 1; \
	for corner in $(VIEW_CORNERS); do \
	    lib=$(VIEWS_DIR)/swale_dmc_$$corner.lib; spef=$(VIEWS_DIR)/swale_dmc_$$corner.spef; \
	    lib_pins=$$(grep -cE '^ *(pin|pg_pin)\(' $$lib); nets=$$(grep -c '^\*D_NET' $$spef); \
	    echo "$$corner: $$lib_pins pins in the model, $$nets nets in the SPEF"; \
	    grep -q '^ *cell ("swale_dmc")' $$lib && [ "$$lib_pins" -eq "$$pins" ] && \
	        grep -q '^\*DESIGN "swale_dmc"' $$spef && [ "$$nets" -gt 0 ] || exit 1; \
	done; \
	grep -q '^module swale_dmc' $(VIEWS_DIR)/swale_dmc.v || exit 1; \
	echo "views: written to $(VIEWS_DIR)"
views: $(VIEWS_LEF)

# The hand-off constraints check again, on the views as written
check-handoff-sdc: $(VIEWS_LEF)
	$(call check_handoff_sdc,$(VIEWS_DIR),$(VIEWS_WORK)/sdc_check)

# The abstract as written, with the bands closed, must fail the band check,
# a reasons table without the last entry must stop the hand-off constraints,
# and hand-off constraints without an output budget must fail their check
test-views: $(VIEWS_LEF)
	! python3 flow/m7_abstract.py check $(VIEWS_WORK)/swale_dmc_raw.lef $(VIEWS_WORK)/m7_bands.txt \
	    > $(VIEWS_WORK)/raw_abstract_check.log
	grep -E '^M7 abstract check: FAIL' $(VIEWS_WORK)/raw_abstract_check.log
	rm -rf $(CASES_DIR)/views && mkdir -p $(CASES_DIR)/views/sdc
	sed '/^set_false_path -hold -to fsw_ack/,$$d' constraints/reasons.txt > $(CASES_DIR)/views/reasons.txt
	! python3 scripts/handoff_sdc.py $(CASES_DIR)/views/reasons.txt $(VIEWS_WORK) $(CASES_DIR)/views $(HANDOFF_FILES) \
	    > $(CASES_DIR)/views/reasons.log
	grep -E '^hand-off constraints: FAIL, 0 reasons .* match the func_SS_aged constraint: set_false_path -hold' \
	    $(CASES_DIR)/views/reasons.log
	python3 tests/cases/sdc_missing_line.py $(VIEWS_DIR) $(CASES_DIR)/views/sdc
	! { $(call check_handoff_sdc,$(CASES_DIR)/views/sdc,$(CASES_DIR)/views/sdc_check); } \
	    > $(CASES_DIR)/views/sdc_check.log 2>&1
	grep -E '^hand-off constraints check: FAIL' $(CASES_DIR)/views/sdc_check.log
	grep -m3 -E '^FAIL: func .* setup at (req_ready|tag_)' $(CASES_DIR)/views/sdc_check.log

# Timing models against flat timing
# Each corner's model is timed in a one-cell wrapper, as written and with the
# block's derates on its delay arcs, and the final netlist is timed flat on
# the same corner's SPEF. Both read the constraints that the models were
# written from, less the exceptions on the asynchronous ports, so that the
# plain arcs of those ports are compared as well.
MODELS_DIR := $(VIEWS_WORK)/models
model_session = CORNERS=$(1) VIEW=$(2) NETLIST=$(FINAL_NETLIST) SPEF=$(VIEWS_DIR)/swale_dmc_$(1).spef \
	ABSTRACT=$(VIEWS_LEF) MODEL=$(3) WRAPPER=$(MODELS_DIR)/wrapper.v SDC=$(MODELS_DIR)/func.sdc \
	RESULT=$(4)/$(2)_$(1).txt $(call run_layout,scripts/model_paths.tcl,$(4)/$(2)_$(1).log)
.PHONY: check-models test-models
check-models: $(VIEWS_LEF)
	rm -rf $(MODELS_DIR) && mkdir -p $(MODELS_DIR)
	python3 scripts/model_wrapper.py $(FINAL_NETLIST) $(MODELS_DIR)/wrapper.v
	sed -E '/^set_(max_delay|false_path) .*\$$async_(inputs|outputs)/d' $(VIEWS_WORK)/swale_dmc.sdc \
	    > $(MODELS_DIR)/swale_dmc.sdc
	[ $$(grep -cE '^set_(max_delay|false_path) ' $(MODELS_DIR)/swale_dmc.sdc) -eq 4 ]
	sed 's|^source $(VIEWS_WORK)/swale_dmc.sdc$$|source $(MODELS_DIR)/swale_dmc.sdc|' $(VIEWS_WORK)/func.sdc \
	    > $(MODELS_DIR)/func.sdc
	grep -q '^source $(MODELS_DIR)/swale_dmc.sdc$$' $(MODELS_DIR)/func.sdc
	for corner in $(VIEW_CORNERS); do \
	    $(call model_session,$$corner,flat,,$(MODELS_DIR)) || true; \
	    for view in model derated; do \
	        $(call model_session,$$corner,$${view},$(VIEWS_DIR)/swale_dmc_$$corner.lib,$(MODELS_DIR)) || true; \
	    done; \
	done
	python3 scripts/compare_models.py $(MODELS_DIR) $(VIEW_CORNERS) | tee $(MODELS_DIR)/comparison.txt

# Hold edges where the models ask less than flat timing, as timed and with
# the full adders' internal arcs left out of flat timing
# The model writer times no path through the arc from a full adder's CON
# output to its SN output, which flat timing follows. The flat view is timed
# again without those arcs, and both comparisons' hold edges under flat
# timing are counted. The comparison without the arcs fails on the edges
# where the models ask more hold than flat timing; that is its expected
# outcome, and only the count of edges under flat timing is reported.
ADDERS_DIR := $(VIEWS_WORK)/models_adders
.PHONY: report-models-adders
report-models-adders:
	test -f $(MODELS_DIR)/edges.txt
	rm -rf $(ADDERS_DIR) && mkdir -p $(ADDERS_DIR)
	cp $(MODELS_DIR)/model_*.txt $(MODELS_DIR)/derated_*.txt $(ADDERS_DIR)/
	for corner in $(VIEW_CORNERS); do \
	    ADDER_ARCS=off $(call model_session,$$corner,flat,,$(ADDERS_DIR)) || exit 1; \
	    grep -E '^left out the CON to SN arcs of [0-9]+ FAx1 cells' $(ADDERS_DIR)/flat_$$corner.log || exit 1; \
	done
	python3 scripts/compare_models.py $(ADDERS_DIR) $(VIEW_CORNERS) > $(ADDERS_DIR)/comparison.txt || true
	python3 scripts/unsafe_hold.py "as timed=$(MODELS_DIR)/edges.txt" \
	    "adders' internal arcs left out=$(ADDERS_DIR)/edges.txt" | tee $(ADDERS_DIR)/unsafe_hold.txt

# One input's hold, flat, with and without the full adders' internal arcs
# After make check-models, on its constraints:
# make report-port-hold PORT='req_desc[250]' CORNER=SS_aged
PORT ?= req_desc[250]
CORNER ?= SS_aged
.PHONY: report-port-hold
report-port-hold:
	test -f $(MODELS_DIR)/func.sdc
	CORNERS=$(CORNER) PORT='$(PORT)' NETLIST=$(FINAL_NETLIST) SPEF=$(VIEWS_DIR)/swale_dmc_$(CORNER).spef \
	    SDC=$(MODELS_DIR)/func.sdc $(call run_layout,scripts/port_hold.tcl,$(MODELS_DIR)/port_hold.log)
	grep -E '^port hold report:' $(MODELS_DIR)/port_hold.log

# A model without the clock-to-output arcs of one port must fail the
# comparison, and so must a model whose smaller hold edge of one input is
# lowered by 5 ps, which a comparison of the larger edge alone would pass
test-models: check-models
	rm -rf $(CASES_DIR)/models && mkdir -p $(CASES_DIR)/models/arcs $(CASES_DIR)/models/edge
	python3 tests/cases/model_without_arcs.py $(VIEWS_DIR)/swale_dmc_FF.lib 'dfi_cs[7]' \
	    $(CASES_DIR)/models/arcs/swale_dmc_FF.lib
	python3 tests/cases/model_edge_offset.py $(VIEWS_DIR)/swale_dmc_FF.lib 'req_valid[0]' 5 \
	    $(CASES_DIR)/models/edge/swale_dmc_FF.lib
	for case in arcs edge; do \
	    cp $(MODELS_DIR)/flat_FF.txt $(CASES_DIR)/models/$$case/ && \
	    for view in model derated; do \
	        $(call model_session,FF,$${view},$(CASES_DIR)/models/$$case/swale_dmc_FF.lib,$(CASES_DIR)/models/$$case) \
	            || true; \
	    done; \
	done
	! python3 scripts/compare_models.py $(CASES_DIR)/models/arcs FF > $(CASES_DIR)/models/arcs/comparison.txt
	grep -E '^model comparison: FAIL' $(CASES_DIR)/models/arcs/comparison.txt
	grep -E '^FAIL: .*dfi_cs\[7\]' $(CASES_DIR)/models/arcs/comparison.txt
	! python3 scripts/compare_models.py $(CASES_DIR)/models/edge FF > $(CASES_DIR)/models/edge/comparison.txt
	grep -E '^model comparison: FAIL' $(CASES_DIR)/models/edge/comparison.txt
	grep -E '^FAIL: FF: hold at req_valid\[0\], (rise|fall) edge' $(CASES_DIR)/models/edge/comparison.txt

# Clock layers and clock transitions of the final layout, one corner at a time
CLOCK_CORNERS := SS_aged TT FF
check-clocks: $(FINAL_DB)
	tclsh scripts/clock_layers.tcl $(FINAL_DEF) $(FINISH_DIR)/reports/clock_layers.txt
	for corner in $(CLOCK_CORNERS); do \
	    CORNERS=$$corner STAGE_DIR=$(FINISH_DIR) CHECK_DB=$(FINAL_DB) SDC=$(FUNC_SDC) \
	        $(call run_layout,scripts/clock_slew.tcl,$(FINISH_DIR)/clock_slew_$$corner.log); \
	    status=$$?; grep -E '^clock slew check:' $(FINISH_DIR)/clock_slew_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# Clock checks that must fail on their bad inputs
test-clock-checks: $(FINAL_DB)
	mkdir -p $(FLOW_DIR)/cases
	tclsh tests/cases/clock_on_low_layer.tcl $(FINAL_DEF) $(FLOW_DIR)/cases/low_trunk.def
	! tclsh scripts/clock_layers.tcl $(FLOW_DIR)/cases/low_trunk.def $(FLOW_DIR)/cases/clock_layers.txt \
	    > $(FLOW_DIR)/cases/clock_layers.log
	grep -E '^FAIL: core_clk net clock_trunk' $(FLOW_DIR)/cases/clock_layers.log
	ROUTED_DB=$(FINAL_DB) WEAK_DB=$(FLOW_DIR)/cases/weak_root.odb \
	    $(call run_layout,tests/cases/weak_clock_buffer.tcl,$(FLOW_DIR)/cases/weak_root.log)
	! CORNERS=SS_aged STAGE_DIR=$(FLOW_DIR)/cases CHECK_DB=$(FLOW_DIR)/cases/weak_root.odb SDC=$(FUNC_SDC) \
	    $(call run_layout,scripts/clock_slew.tcl,$(FLOW_DIR)/cases/clock_slew.log)
	grep -E '^clock slew check: FAIL' $(FLOW_DIR)/cases/clock_slew.log

# Cells that layout adds, by stage and by the net they serve
# Each stage is read in a session of its own, synthesis first, since the
# later stages are compared with its cell names. The stage databases are read
# as they stand and never rebuilt here. The global placement, which adds most,
# also has each buffered net joined again and its limits timed.
GROWTH_DIR := $(FLOW_DIR)/growth
GROWTH_INPUTS := synth:$(SYNTH_NETLIST) floorplan:$(FLOORPLAN_DB) global:$(GLOBAL_DB) place:$(PLACE_DB) \
	cts:$(CTS_DB) global_route:$(GLOBAL_ROUTE_DB) route:$(ROUTE_DB) finish:$(FINAL_DB)
GROWTH_LIMIT_STAGES := global
.PHONY: report-growth test-growth report-clocks
report-growth:
	rm -rf $(GROWTH_DIR) && mkdir -p $(GROWTH_DIR)
	for input in $(GROWTH_INPUTS); do \
	    stage=$${input%%:*}; limits=0; \
	    case " $(GROWTH_LIMIT_STAGES) " in *" $$stage "*) limits=1;; esac; \
	    GROWTH_STAGE=$$stage GROWTH_DB=$${input#*:} GROWTH_DIR=$(GROWTH_DIR) GROWTH_LIMITS=$$limits SDC=$(FUNC_SDC) \
	        $(call run_layout,scripts/cell_growth.tcl,$(GROWTH_DIR)/$$stage.log); \
	    status=$$?; grep -hE '^growth report:' $(GROWTH_DIR)/$$stage.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done
	tclsh scripts/growth_table.tcl $(GROWTH_DIR) $(GROWTH_DIR)/growth.txt $(foreach input,$(GROWTH_INPUTS),$(firstword $(subst :, ,$(input))))

# The growth report must fail on a missing database, a stale class row and a
# missing stage table
test-growth:
	rm -rf $(CASES_DIR)/growth && mkdir -p $(CASES_DIR)/growth
	! GROWTH_STAGE=place GROWTH_DB=$(CASES_DIR)/growth/missing.odb GROWTH_DIR=$(CASES_DIR)/growth \
	    $(call run_layout,scripts/cell_growth.tcl,$(CASES_DIR)/growth/missing.log)
	grep -E '^growth report: FAIL at place, no database' $(CASES_DIR)/growth/missing.log
	tclsh tests/cases/stale_class_row.tcl scripts/cell_growth.tcl $(CASES_DIR)/growth/cell_growth.tcl
	! GROWTH_STAGE=synth GROWTH_DB=$(SYNTH_NETLIST) GROWTH_DIR=$(CASES_DIR)/growth \
	    $(call run_layout,$(CASES_DIR)/growth/cell_growth.tcl,$(CASES_DIR)/growth/stale.log)
	grep -E '^growth report: FAIL at synth, 1 rows of the class table match no net' $(CASES_DIR)/growth/stale.log
	! tclsh scripts/growth_table.tcl $(CASES_DIR)/growth $(CASES_DIR)/growth/growth.txt synth place \
	    > $(CASES_DIR)/growth/table.log
	grep -E '^growth report: FAIL, no synth.tsv' $(CASES_DIR)/growth/table.log

# Clock insertion by group of sinks, one corner a session
# The reports go beside the final layout's, as reports/clock_insertion_CORNER.txt.
INSERTION_CORNERS := SS_aged FF
INSERTION_DB ?= $(FINAL_DB)
report-clocks:
	for corner in $(INSERTION_CORNERS); do \
	    CORNERS=$$corner STAGE_DIR=$(FINISH_DIR) CHECK_DB=$(INSERTION_DB) SDC=$(FUNC_SDC) \
	        $(call run_layout,scripts/clock_insertion.tcl,$(FINISH_DIR)/clock_insertion_$$corner.log); \
	    status=$$?; grep -E '^clock insertion report:' $(FINISH_DIR)/clock_insertion_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# Clock tree cells by level, insertion and clock power of a stage, one corner a session
# The reports go to build/flow/tree/STAGE, named after the database's stage.
TREE_CORNERS := SS_aged TT FF
TREE_DB ?= $(CTS_DB)
TREE_DIR = $(FLOW_DIR)/tree/$(basename $(notdir $(TREE_DB)))
.PHONY: report-tree
report-tree:
	mkdir -p $(TREE_DIR)
	for corner in $(TREE_CORNERS); do \
	    CORNERS=$$corner TREE_DIR=$(TREE_DIR) TREE_DB=$(TREE_DB) SDC=$(FUNC_SDC) \
	        $(call run_layout,scripts/clock_tree.tcl,$(TREE_DIR)/clock_tree_$$corner.log); \
	    status=$$?; grep -E '^clock tree report:' $(TREE_DIR)/clock_tree_$$corner.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# Floorplan and scan targets, on the placed design and the flow's settings
CHECK_DEF ?= $(PLACE_DIR)/place.def
CHECK_CHAINS ?= $(GLOBAL_DIR)/chains.txt
check-floorplan:
	tclsh scripts/check_floorplan.tcl $(CHECK_DEF) $(FLOORPLAN_DIR)/floorplan.def \
	    $(FLOORPLAN_DIR)/floorplan.txt $(CHECK_CHAINS)

# CI: synthesis and the flow through global placement
ci-flow: $(GLOBAL_DB)
	$(MAKE) check-floorplan CHECK_DEF=$(GLOBAL_DIR)/global.def

# Equivalence of the CI flow's last netlist with the RTL, in tools/flow.mk
EQUIVALENCE_LIBS := $(AGED_LIBS) $(MACRO_LIBS)
EQUIVALENCE_NETLIST := $(GLOBAL_DIR)/swale_dmc.v

# Checks that must fail on their bad inputs
test-cases: $(AGED_LIBS) $(GLOBAL_DB)
	mkdir -p $(FLOW_DIR)/cases
	tclsh tests/cases/bad_aged_lib.tcl $(FLOW_DIR)/cases
	! tclsh tests/test_aged_libs.tcl $(FLOW_DIR)/cases/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122_aged.lib.gz \
	    > $(FLOW_DIR)/cases/aged_libs.log
	grep -E '^FAIL' $(FLOW_DIR)/cases/aged_libs.log
	tclsh tests/cases/gated_aged_lib.tcl $(FLOW_DIR)/cases/gated
	! tclsh tests/test_aged_libs.tcl $(FLOW_DIR)/cases/gated/asap7sc7p5t_SEQ_LVT_SS_nldm_220123_aged.lib.gz \
	    > $(FLOW_DIR)/cases/gated_aged_lib.log
	grep -E '^FAIL: .* keeps [0-9]+ of the kit.s [0-9]+ clock gate arc conditions' $(FLOW_DIR)/cases/gated_aged_lib.log
	tclsh tests/cases/bad_floorplan_def.tcl $(GLOBAL_DIR)/global.def $(FLOW_DIR)/cases/unflipped.def
	! tclsh scripts/check_floorplan.tcl $(FLOW_DIR)/cases/unflipped.def $(FLOORPLAN_DIR)/floorplan.def \
	    $(FLOORPLAN_DIR)/floorplan.txt $(GLOBAL_DIR)/chains.txt
	tclsh tests/cases/bad_constraints.tcl $(FLOW_DIR)/cases/bad_func.sdc
	! STAGE_DIR=$(FLOW_DIR)/cases FLOORPLAN_DB=$(FLOORPLAN_DB) SDC=$(FLOW_DIR)/cases/bad_func.sdc \
	    $(call run_layout,tests/cases/flow_checks_on_floorplan.tcl,$(FLOW_DIR)/cases/flow_checks.log)
	grep -E '^FAIL' $(FLOW_DIR)/cases/flow_checks.log
	$(call layout_log_names_nothing,$(FLOW_DIR)/cases/flow_checks.log)

# Own checks of the final layout
# Each prints one line "NAME check: PASS ..." or "NAME check: FAIL ...". The
# inputs are this checkout's and may be given on the command line.
CHECK_NETLIST ?= $(FINISH_DIR)/swale_dmc.v
CHECK_LAYOUT ?= $(FINAL_DEF)
CHECK_FLOORPLAN_DEF ?= $(FLOORPLAN_DIR)/floorplan.def
CHECKS_DIR := $(FLOW_DIR)/checks
.PHONY: check-scan-shift check-reset check-utilization check-slvt check-m7 check-sram-clocks own-checks test-own-checks

# Take a simulation's verdict from its log; a run that left none fails
check_verdict = status=$$?; grep -E '^$(1) check: ' $(2) || echo "$(1) check: FAIL, no verdict in $(2)"; \
	[ $$status -eq 0 ] && grep -qE '^$(1) check: PASS' $(2)

check-scan-shift:
	rm -rf $(CHECKS_DIR)/scan_shift && mkdir -p $(CHECKS_DIR)/scan_shift
	python3 scripts/sim_netlist.py $(CHECK_NETLIST) tests/scan_shift_tb.sv $(CHECKS_DIR)/scan_shift $(CHECK_CHAINS) \
	    || { echo "scan shift check: FAIL, no netlist or chain list to simulate"; exit 1; }
	$(call run_simulation,$(CHECKS_DIR)/scan_shift,scan_shift_tb,+chains=$(CHECKS_DIR)/scan_shift/chains.mem); \
	    $(call check_verdict,scan shift,$(CHECKS_DIR)/scan_shift/simulation.log)

check-reset:
	rm -rf $(CHECKS_DIR)/reset && mkdir -p $(CHECKS_DIR)/reset
	python3 scripts/sim_netlist.py $(CHECK_NETLIST) tests/reset_tb.sv $(CHECKS_DIR)/reset \
	    || { echo "four-state reset check: FAIL, no netlist to simulate"; exit 1; }
	$(call run_simulation,$(CHECKS_DIR)/reset,reset_tb,); \
	    $(call check_verdict,four-state reset,$(CHECKS_DIR)/reset/simulation.log)

check-utilization:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/utilization.py $(CHECK_LAYOUT) | tee $(CHECKS_DIR)/utilization.log

check-slvt:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/slvt_share.py $(CHECK_LAYOUT) | tee $(CHECKS_DIR)/slvt_share.log

check-m7:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/m7_reservation.py $(CHECK_LAYOUT) | tee $(CHECKS_DIR)/m7_reservation.log

# Edges at the 21 SRAM clock pins in the workload on the final netlist, from
# the switching activity of the whole sign-off run
SRAM_CLOCK_PINS := 21
SRAM_ACTIVITY ?= $(SIGNOFF_RUN_DIR)/activity/activity.tcl
SRAM_WORKLOAD_LOG ?= $(SIGNOFF_RUN_DIR)/activity/run.log
check-sram-clocks:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/macro_clock_edges.py $(SRAM_ACTIVITY) $(SRAM_WORKLOAD_LOG) $(SRAM_CLOCK_PINS) \
	    | tee $(CHECKS_DIR)/sram_clocks.log; exit $${PIPESTATUS[0]}

# Static IR drop at the landing points, from a power table per instance
# IR_POWER is the table of instance powers that sign-off writes for its ir
# check (instances.tsv). IR_GRID=flow/pdn.tcl rebuilds the grid on the
# database first, IR_SOURCES=straps holds the whole M9 straps instead, and
# IR_M9_STUBS=1 keeps only M9 stubs from each landing point to its M8 strap.
IR_DB ?= $(FINAL_DB)
IR_GRID ?=
IR_SOURCES ?= landing
IR_M9_STUBS ?= 0
IR_DIR := $(FLOW_DIR)/ir
.PHONY: ir-estimate
ir-estimate:
	@[ -f "$(IR_POWER)" ] || { echo "IR estimate: FAIL, no power table IR_POWER='$(IR_POWER)'"; exit 1; }
	rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	CORNERS=TT IR_DIR=$(IR_DIR) IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) IR_LIMITS=signoff/swale_dmc.limits.toml \
	    IR_PLAN=$(FLOORPLAN_DIR)/floorplan.txt IR_GRID=$(IR_GRID) IR_SOURCES=$(IR_SOURCES) IR_M9_STUBS=$(IR_M9_STUBS) \
	    $(call run_layout,scripts/ir_estimate.tcl,$(IR_DIR)/ir_estimate.log); \
	    status=$$?; grep -E '^IR estimate' $(IR_DIR)/ir_estimate.log || echo "IR estimate: FAIL, no verdict"; \
	    [ $$status -eq 0 ] && grep -qE '^IR estimate: 0 of 2' $(IR_DIR)/ir_estimate.log

# Run every own check and every bad-input case, then fail if any failed
OWN_CHECKS := check-scan-shift check-reset check-utilization check-slvt check-m7 check-clocks check-sram-clocks
OWN_CASES := test-own-checks test-clock-checks
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for target in $(OWN_CHECKS) $(OWN_CASES); do \
	    echo "running $$target"; \
	    if $(MAKE) --no-print-directory $$target > $(CHECKS_DIR)/$$target.log 2>&1; then \
	        echo "$$target: passed"; \
	    else \
	        echo "$$target: FAILED, see $(CHECKS_DIR)/$$target.log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	grep -hE '^[A-Za-z0-9 -]+ (check|report): ' $(foreach target,$(OWN_CHECKS),$(CHECKS_DIR)/$(target).log); \
	echo "own checks: $(words $(OWN_CHECKS) $(OWN_CASES)) run, $$failed failed"; \
	[ $$failed -eq 0 ]

# Own checks that must fail on their bad inputs
CASES_DIR := $(FLOW_DIR)/cases
test-own-checks:
	rm -rf $(CASES_DIR)/own && mkdir -p $(CASES_DIR)/own/scan_shift $(CASES_DIR)/own/reset
	python3 tests/cases/broken_chain.py $(CHECK_NETLIST) $(CHECK_CHAINS) $(CASES_DIR)/own/broken_chain.v
	python3 scripts/sim_netlist.py $(CASES_DIR)/own/broken_chain.v tests/scan_shift_tb.sv \
	    $(CASES_DIR)/own/scan_shift $(CHECK_CHAINS)
	! $(call run_simulation,$(CASES_DIR)/own/scan_shift,scan_shift_tb,+chains=$(CASES_DIR)/own/scan_shift/chains.mem)
	grep -E '^scan shift check: FAIL' $(CASES_DIR)/own/scan_shift/simulation.log
	python3 tests/cases/reset_tied_off.py $(CHECK_NETLIST) $(CASES_DIR)/own/reset_tied_off.v
	python3 scripts/sim_netlist.py $(CASES_DIR)/own/reset_tied_off.v tests/reset_tb.sv $(CASES_DIR)/own/reset
	! $(call run_simulation,$(CASES_DIR)/own/reset,reset_tb,)
	grep -E '^four-state reset check: FAIL' $(CASES_DIR)/own/reset/simulation.log
	python3 tests/cases/fewer_rows.py $(CHECK_FLOORPLAN_DEF) $(CASES_DIR)/own/fewer_rows.def
	! python3 scripts/utilization.py $(CASES_DIR)/own/fewer_rows.def > $(CASES_DIR)/own/utilization.log
	grep -E '^utilization check: FAIL' $(CASES_DIR)/own/utilization.log
	python3 tests/cases/slvt_swap.py $(CHECK_LAYOUT) $(CASES_DIR)/own/slvt_swap.def
	! python3 scripts/slvt_share.py $(CASES_DIR)/own/slvt_swap.def > $(CASES_DIR)/own/slvt_share.log
	grep -E '^SLVT share check: FAIL' $(CASES_DIR)/own/slvt_share.log
	python3 tests/cases/wire_in_band.py $(CHECK_LAYOUT) $(CASES_DIR)/own/wire_in_band.def
	! python3 scripts/m7_reservation.py $(CASES_DIR)/own/wire_in_band.def > $(CASES_DIR)/own/m7_reservation.log
	grep -E '^M7 reservation check: FAIL' $(CASES_DIR)/own/m7_reservation.log
	python3 tests/cases/ungated_sram_clock.py $(SRAM_ACTIVITY) $(CASES_DIR)/own/ungated_sram_clock.tcl
	! python3 scripts/macro_clock_edges.py $(CASES_DIR)/own/ungated_sram_clock.tcl $(SRAM_WORKLOAD_LOG) \
	    $(SRAM_CLOCK_PINS) > $(CASES_DIR)/own/sram_clocks.log
	grep -E '^SRAM clock edge check: FAIL' $(CASES_DIR)/own/sram_clocks.log

clean-flow:
	rm -rf $(FLOW_DIR)

include tools/flow.mk

# Protocol models, run outside CI
include model/murphi/model.mk

# Sign-off runs, each with its own folder
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/swale_dmc.toml
SIGNOFF_DIR := build/signoff-runs
.PHONY: signoff-bench signoff-early ci
signoff-bench: $(AGED_LIBS)
	mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench

signoff-early: $(GLOBAL_DB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(GLOBAL_DIR)/global.def

# Testbench checks that must fail on their bad inputs
# The protocol checker runs alone in Verilator on short command streams, each
# of which must fail and pass again with +legal. The watcher of the PHY wait
# limit is judged by the sign-off command on the time-out run alone, which
# must fail on an RTL copy with a longer limit and pass on the committed RTL.
# The same run must fail on a copy whose core reset keeps fsw_clk_req.
BENCH_CASES_DIR := build/cases/bench
BENCH_CASE_JOBS := 3
VERILATOR := verilator
STREAM_CASE_OPTIONS := --binary --timing -j $(BENCH_CASE_JOBS) -Wno-fatal -Wno-lint -Wno-style
LONG_WAIT_DIR := $(BENCH_CASES_DIR)/long_wait
COMMITTED_DIR := $(BENCH_CASES_DIR)/committed
CLOCK_REQ_DIR := $(BENCH_CASES_DIR)/clock_req_kept
WAIT_RUN_LOG := signoff/bench/run.test=switch_fail.log

# Build a command stream case $(1), run it into $(1).log and with +legal into $(1).legal.log
define run_stream_case
	$(VERILATOR) $(STREAM_CASE_OPTIONS) --top-module $(1) -Mdir $(BENCH_CASES_DIR)/$(1) \
	    model/swale_model_pkg.sv model/dram_protocol_pkg.sv tests/cases/$(1).sv > $(BENCH_CASES_DIR)/$(1).build.log 2>&1
	! $(BENCH_CASES_DIR)/$(1)/V$(1) > $(BENCH_CASES_DIR)/$(1).log 2>&1
	grep -E '^BENCH FAIL' $(BENCH_CASES_DIR)/$(1).log
	$(BENCH_CASES_DIR)/$(1)/V$(1) +legal > $(BENCH_CASES_DIR)/$(1).legal.log 2>&1
	grep -E '^0 misses, 0 expected' $(BENCH_CASES_DIR)/$(1).legal.log
	grep -E '^BENCH PASS' $(BENCH_CASES_DIR)/$(1).legal.log
endef

.PHONY: test-bench-cases
test-bench-cases: $(AGED_LIBS)
	rm -rf $(BENCH_CASES_DIR) && mkdir -p $(BENCH_CASES_DIR)
	$(call run_stream_case,early_second_slot)
	grep -E 'MISS .* breaks tRCD' $(BENCH_CASES_DIR)/early_second_slot.log
	grep -E 'MISS .* breaks tMRW' $(BENCH_CASES_DIR)/early_second_slot.log
	$(call run_stream_case,owed_after_timeout)
	grep -E 'MISS .*rank 0: refresh overdue at cycle' $(BENCH_CASES_DIR)/owed_after_timeout.log
	grep -E 'MISS .*rank 1: refresh overdue at cycle' $(BENCH_CASES_DIR)/owed_after_timeout.log
	python3 tests/cases/long_phy_wait.py design.json $(SIGNOFF_CONFIG) $(LONG_WAIT_DIR) 4
	! $(SIGNOFF) run $(LONG_WAIT_DIR)/swale_dmc.toml --only design,bench -j $(BENCH_CASE_JOBS) \
	    --out $(LONG_WAIT_DIR)/signoff > $(LONG_WAIT_DIR)/signoff.log 2>&1
	grep -E '^PASS +design ' $(LONG_WAIT_DIR)/signoff.log
	grep -E '^FAIL +bench ' $(LONG_WAIT_DIR)/signoff.log
	grep -E '^BENCH FAIL' $(LONG_WAIT_DIR)/$(WAIT_RUN_LOG)
	grep -E 'MISS .*dfi_init_start fell [0-9]+ cycles after it rose, PHY wait limit [0-9]+' \
	    $(LONG_WAIT_DIR)/$(WAIT_RUN_LOG)
	python3 tests/cases/long_phy_wait.py design.json $(SIGNOFF_CONFIG) $(COMMITTED_DIR) 0
	$(SIGNOFF) run $(COMMITTED_DIR)/swale_dmc.toml --only design,bench -j $(BENCH_CASE_JOBS) \
	    --out $(COMMITTED_DIR)/signoff > $(COMMITTED_DIR)/signoff.log 2>&1
	grep -E '^PASS +bench ' $(COMMITTED_DIR)/signoff.log
	grep -E '^BENCH PASS' $(COMMITTED_DIR)/$(WAIT_RUN_LOG)
	! grep -E '^(MISS|BENCH FAIL)' $(COMMITTED_DIR)/$(WAIT_RUN_LOG)
	python3 tests/cases/clock_req_kept.py design.json $(SIGNOFF_CONFIG) $(CLOCK_REQ_DIR)
	! $(SIGNOFF) run $(CLOCK_REQ_DIR)/swale_dmc.toml --only design,bench -j $(BENCH_CASE_JOBS) \
	    --out $(CLOCK_REQ_DIR)/signoff > $(CLOCK_REQ_DIR)/signoff.log 2>&1
	grep -E '^PASS +design ' $(CLOCK_REQ_DIR)/signoff.log
	grep -E '^FAIL +bench ' $(CLOCK_REQ_DIR)/signoff.log
	grep -E '^BENCH FAIL' $(CLOCK_REQ_DIR)/$(WAIT_RUN_LOG)
	grep -E 'MISS .*core reset after a silent clock controller, core_rst_n [01]: .*fsw_clk_req 1' \
	    $(CLOCK_REQ_DIR)/$(WAIT_RUN_LOG)
	@echo "test-bench-cases: 2 command streams, the PHY wait limit's watcher and the silent clock controller's checks failed as they must"

# Workload throughput with rotating and scattered addresses, at the built
# queue depth and at 32, and with tREFIpb of 488 ns (the bench's own), 244 ns
# and 122 ns, in Verilator outside the sign-off bench. The deeper case runs on
# a copy of the top and the shorter intervals on a copy of the testbench, both
# in the build folder, so the RTL and the bench stay as built.
THROUGHPUT_DIR := build/throughput
THROUGHPUT_JOBS := 3
.PHONY: report-throughput
report-throughput:
	rm -rf $(THROUGHPUT_DIR) && mkdir -p $(THROUGHPUT_DIR)
	python3 scripts/throughput.py design.json $(SIGNOFF_CONFIG) $(THROUGHPUT_DIR) --depths 24 32 --patterns rotating scattered \
	    --refi-ns 488 244 122 --jobs $(THROUGHPUT_JOBS) | tee $(THROUGHPUT_DIR)/report.txt

# Sign-off of the whole block: the build to GDS, the whole command and every
# own check, outside CI. A run of this size needs four cores to fit in
# memory. SKIP_SIGNOFF_RUN=1 leaves the command out while the checks are
# worked on, and the verdict is then no sign-off. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv.
SIGNOFF_RUN_DIR := build/signoff/full
SIGNOFF_FLAGS :=
.PHONY: signoff
signoff: $(GDS)
	@mkdir -p $(SIGNOFF_RUN_DIR) && rm -f $(SIGNOFF_RUN_DIR).log; \
	if [ "$(SKIP_SIGNOFF_RUN)" != 1 ]; then \
	    $(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUN_DIR) 2>&1 | tee $(SIGNOFF_RUN_DIR).log; \
	fi; \
	$(MAKE) --no-print-directory own-checks; checks=$$?; \
	verdict=$$(grep -hE '^SIGNOFF [A-Z]+' $(SIGNOFF_RUN_DIR).log 2>/dev/null | tail -1); \
	echo "signoff run: $${verdict:-not run}"; \
	case "$$checks $$verdict" in \
	    "0 SIGNOFF PASS"*) echo "signoff: PASS";; \
	    *) echo "signoff: FAIL"; exit 1;; \
	esac

# Worst paths of the final layout on the whole sign-off run's parasitics
# One session a corner and mode: setup at SS_aged in func and shift, hold at
# FF in func and shift.
PATHS_DIR := $(FLOW_DIR)/paths
path_session = CORNERS=$(1) MODE=$(2) CHECK=$(3) FINAL_DB=$(FINAL_DB) SDC=constraints/$(2).sdc \
	SPEF=$(SIGNOFF_RUN_DIR)/parasitics/$(1).spef REPORT=$(PATHS_DIR)/$(2)_$(1)_$(3).txt \
	$(call run_layout,scripts/worst_paths.tcl,$(PATHS_DIR)/$(2)_$(1)_$(3).log) && \
	grep -vE '^(\[|OpenROAD|Features|This program|license|Copyright)' $(PATHS_DIR)/$(2)_$(1)_$(3).log | grep -E 'slack|no constrained|worst paths'
.PHONY: report-paths
report-paths: $(FINAL_DB)
	rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	$(call path_session,SS_aged,func,setup)
	$(call path_session,FF,func,hold)
	$(call path_session,SS_aged,shift,setup)
	$(call path_session,FF,shift,hold)

# Everything CI runs, cheapest first
ci: signoff-bench test-bench-cases test-libs ci-flow equivalence test-cases signoff-early
	@echo "ci: $(words $^) passed, 0 failed"
