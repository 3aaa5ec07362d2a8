# Rancocas-TAE build

SHELL := bash
.DEFAULT_GOAL := all
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Build folder: a link into the cache, made on first use
BUILD_CACHE ?= /var/cache/tae-build
BUILD_LINK := $(shell [ -e build ] || { mkdir -p $(BUILD_CACHE) && ln -sfn $(BUILD_CACHE) build; }; echo build)

# Design sources, as design.json lists them
DESIGN_JSON ?= design.json
design_field = $(shell [ -f $(DESIGN_JSON) ] && tclsh flow/design_json.tcl $(DESIGN_JSON) $(1))
export DESIGN_TOP := $(or $(call design_field,top),tae)
export RTL_FILES := $(call design_field,files)
export RTL_INCLUDES := $(call design_field,inc)
export RTL_DEFINES := $(call design_field,defines)

# Kit views: slow corner of every Vt, SRAM macros with their typical views
VT_FLAVORS := LVT RVT SLVT
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SC_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export SLOW_LIBS := $(foreach vt,$(VT_FLAVORS),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
export MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
export FAST_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(SLOW_LIBS))
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* *AO*_ASAP7_75t_SL *OA*_ASAP7_75t_SL
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_SL

FLOW_BUILD ?= build/tae

# Release 1.7, sector numbering on the word side: the 1.6 sources with the numbering patch,
# synthesized and laid out anew in the derivative's outline as 1.5 was
PAIRING_FLOW_BUILD := build/tae_1_7
PAIRING_DESIGN_JSON := eco/pairing/design.json

# Release 1.8, sector starts held back by a reset: the 1.7 sources with the backlog patch,
# synthesized and laid out anew in the derivative's outline as 1.7 was
BACKLOG_FLOW_BUILD := build/tae_1_8
BACKLOG_DESIGN_JSON := eco/backlog/design.json
DERIVATIVE_BUILDS := $(PAIRING_FLOW_BUILD) $(BACKLOG_FLOW_BUILD)

# Constraints by mode, with the periods that the scan enable's arrival is judged at
ifneq ($(filter $(FLOW_BUILD),$(DERIVATIVE_BUILDS)),)
# Releases 1.7 and 1.8 are laid out in release 1.3's outline: its clocks and constraints, its core
# on the site grid in the 1.08 um ring, and the cap on its die in um2, which takes the place of the
# utilization target
SDC_DIR := compact/constraints
ARRIVAL_PERIODS := clk_smp 941.176 clk_dec 1250.0
export FLOORPLAN_CORE_UM := 95.742 191.43
export DIE_AREA_MAX := 18953
# Keep the layer above each pin clear while routing, so that every pin keeps an access point
export PIN_KEEPOUT := 1
# Both carry the corrected reset controller, which is judged at both clk_smp periods, and spare
# cells added at the start of the tree stage
RESET_RELEASE := 1.4
GLS_SMP_PERIODS := 0.941176 0.888889
export SPARE_CELLS := 1
# With the reset controller left unsettled, the receiver's registers that only a clk_smp reset
# loads stay unknown, and the simulator reads an unknown condition as false, so no bits enter the
# buffer: the outputs stay known and the run fails on its missing eqw writes instead
UNKNOWNS_SYMPTOM := ^unknown outputs: .*eqw_valid|^no eqw write
ifeq ($(FLOW_BUILD),$(PAIRING_FLOW_BUILD))
SIGNOFF_CONFIG := signoff/tae_1_7.toml
endif
ifeq ($(FLOW_BUILD),$(BACKLOG_FLOW_BUILD))
SIGNOFF_CONFIG := signoff/tae_1_8.toml
endif
else
SDC_DIR := constraints
ARRIVAL_PERIODS := clk_smp 941.176 clk_dec 1250.0
SIGNOFF_CONFIG := signoff/tae.toml
endif
export SDC_DIR
export FUNC_SDC := $(SDC_DIR)/func.sdc
export SHIFT_SDC := $(SDC_DIR)/shift.sdc
export CAPTURE_SDC := $(SDC_DIR)/capture.sdc
export SYNTH_SDC := $(FUNC_SDC)
SDC_FILES := $(sort $(wildcard constraints/*.sdc $(SDC_DIR)/*.sdc))
export RESULTS := $(FLOW_BUILD)/results
export REPORTS := $(FLOW_BUILD)/reports
export LOGS := $(FLOW_BUILD)/logs
STAMPS := $(FLOW_BUILD)/stamps

include tools/tools.mk
export THREADS SYNTH_EFFORT RTL_PARAMETERS

.PHONY: all synth floorplan pdn scan_swap global_place scan_stitch place cts_trial cts route finish picture equivalence scan_en_arrival scan_en_arrival_bad mode_slack cts_slack route_slack final_slack readme_picture \
        check_layout check_layout_bad signoff_sources early ci clean eco FORCE
all: place

# A stage's stamp holds the checksums of its inputs, and changes only when one of them does
define stamp
	@mkdir -p $(STAMPS)
	@{ md5sum $(filter-out FORCE,$^); echo "$(stamp_settings)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
stamp_settings = $(DESIGN_TOP) $(RTL_DEFINES) $(RTL_PARAMETERS) $(SYNTH_EFFORT) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(VT_FLAVORS)

# Run one layout stage script, with its log
define layout_stage
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@echo "Running $(1)"
	@SECONDS=0; $(3) $(PNR) -log $(LOGS)/$(1).log $(2) > /dev/null || { tail -n 20 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) took $$SECONDS s, log in $(LOGS)/$(1).log"
	@$(call stop_on,$(PNR_STOP),$(LOGS)/$(1).log)
endef

$(STAMPS)/synth: $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl FORCE ; $(stamp)
$(RESULTS)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@echo "Running 1_synth"
	@SECONDS=0; $(SYNTH) > $(LOGS)/1_synth.log 2>&1 || { tail -n 20 $(LOGS)/1_synth.log; exit 1; }; \
	  grep -E "$(SYNTH_SUMMARY)" $(LOGS)/1_synth.log; echo "1_synth took $$SECONDS s, log in $(LOGS)/1_synth.log"
	@$(call stop_on,$(SYNTH_STOP),$(LOGS)/1_synth.log)

$(STAMPS)/floorplan: $(RESULTS)/1_synth.v flow/floorplan.tcl flow/common.tcl $(SDC_FILES) FORCE ; $(stamp)
$(STAMPS)/floorplan: private stamp_settings += $(FLOORPLAN_CORE_UM)
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call layout_stage,2_floorplan,flow/floorplan.tcl)

$(STAMPS)/pdn: $(RESULTS)/2_floorplan.odb flow/pdn.tcl flow/common.tcl FORCE ; $(stamp)
$(RESULTS)/3_pdn.odb: $(STAMPS)/pdn
	$(call layout_stage,3_pdn,flow/pdn.tcl)

$(STAMPS)/scan_swap: $(RESULTS)/3_pdn.odb flow/scan_swap.tcl flow/common.tcl FORCE ; $(stamp)
$(RESULTS)/4_scan_swap.odb: $(STAMPS)/scan_swap
	$(call layout_stage,4_scan_swap,flow/scan_swap.tcl)

$(STAMPS)/global_place: $(RESULTS)/4_scan_swap.odb flow/global_place.tcl flow/common.tcl $(SDC_FILES) FORCE ; $(stamp)
$(RESULTS)/5_global_place.odb: $(STAMPS)/global_place
	$(call layout_stage,5_global_place,flow/global_place.tcl)

$(STAMPS)/scan_stitch: $(RESULTS)/5_global_place.odb flow/scan_stitch.tcl flow/common.tcl FORCE ; $(stamp)
$(RESULTS)/6_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call layout_stage,6_scan_stitch,flow/scan_stitch.tcl)

$(STAMPS)/place: $(RESULTS)/6_scan_stitch.odb flow/place.tcl flow/common.tcl $(SDC_FILES) FORCE ; $(stamp)
$(RESULTS)/7_place.odb: $(STAMPS)/place
	$(call layout_stage,7_place,flow/place.tcl)

$(STAMPS)/cts_trial: $(RESULTS)/7_place.odb flow/cts_trial.tcl flow/common.tcl $(SDC_FILES) FORCE ; $(stamp)
$(RESULTS)/8_cts_trial.odb: $(STAMPS)/cts_trial
	$(call layout_stage,8_cts_trial,flow/cts_trial.tcl)

$(STAMPS)/cts: $(RESULTS)/7_place.odb flow/cts.tcl flow/corners.tcl flow/macro_clocks.tcl flow/common.tcl $(SDC_FILES) $(FAST_LIBS) FORCE ; $(stamp)
$(RESULTS)/9_cts.odb: $(STAMPS)/cts
	$(call layout_stage,9_cts,flow/cts.tcl)
ifeq ($(SPARE_CELLS),1)
$(STAMPS)/cts: flow/spares.tcl
$(STAMPS)/cts: private stamp_settings += spares
$(RESULTS)/8_spares.odb $(RESULTS)/8_spares.def: $(RESULTS)/9_cts.odb
endif

$(STAMPS)/route: private stamp_settings += $(PIN_KEEPOUT)
$(STAMPS)/route: $(RESULTS)/9_cts.odb flow/route.tcl flow/corners.tcl flow/common.tcl $(SDC_FILES) $(FAST_LIBS) FORCE ; $(stamp)
$(RESULTS)/10_route.odb: $(STAMPS)/route
	$(call layout_stage,10_route,flow/route.tcl)

# Post-route repair against the margins below, in ps; with nothing failing it keeps the routed
# database unchanged
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN
$(STAMPS)/eco: private stamp_settings += eco $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)
$(STAMPS)/eco: $(RESULTS)/10_route.odb flow/eco.tcl flow/corners.tcl flow/common.tcl $(SDC_FILES) $(FAST_LIBS) FORCE ; $(stamp)
$(RESULTS)/11_eco.odb: $(STAMPS)/eco
	$(call layout_stage,11_eco,flow/eco.tcl)

$(STAMPS)/finish: $(RESULTS)/11_eco.odb flow/finish.tcl flow/common.tcl $(SC_GDS) FORCE ; $(stamp)
$(RESULTS)/final.odb: $(STAMPS)/finish
	$(call layout_stage,12_finish,flow/finish.tcl)
$(RESULTS)/final.def $(RESULTS)/final.gds $(RESULTS)/final.v: $(RESULTS)/final.odb
$(RESULTS)/7_place.v: $(RESULTS)/7_place.odb

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
pdn: $(RESULTS)/3_pdn.odb
scan_swap: $(RESULTS)/4_scan_swap.odb
global_place: $(RESULTS)/5_global_place.odb
scan_stitch: $(RESULTS)/6_scan_stitch.odb
place: $(RESULTS)/7_place.odb
cts_trial: $(REPORTS)/8_clock_budget.txt
cts: $(REPORTS)/9_clock_budget.txt
route: $(RESULTS)/10_route.odb
eco: $(RESULTS)/11_eco.odb
finish: $(RESULTS)/final.odb $(RESULTS)/final.def $(RESULTS)/final.gds $(RESULTS)/final.v

# Hand-off views: the abstract, SPEF, netlist and GDS once, and the constraints and a timing model
# of each mode at each corner. Every file of constraints and every model is written in a session
# of its own, with that corner's cell views alone.
VIEW_DIR := $(RESULTS)/views
VIEW_MODES := func shift capture
VIEW_CORNERS := slow fast
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))
.PHONY: views
views: $(VIEW_MODELS)
$(STAMPS)/views: $(RESULTS)/final.odb $(RESULTS)/final.v $(RESULTS)/final.gds flow/views.tcl flow/view_constraints.tcl \
  flow/view_model.tcl flow/common.tcl $(SDC_FILES) FORCE ; $(stamp)
$(VIEW_DIR)/$(DESIGN_TOP).spef: $(STAMPS)/views
	$(call layout_stage,13_views,flow/views.tcl)
$(VIEW_DIR)/$(DESIGN_TOP)_%_slow.sdc: $(VIEW_DIR)/$(DESIGN_TOP).spef
	$(call layout_stage,13_views_$*_slow_sdc,flow/view_constraints.tcl,VIEW_MODE=$* VIEW_CORNER=slow)
$(VIEW_DIR)/$(DESIGN_TOP)_%_fast.sdc: $(VIEW_DIR)/$(DESIGN_TOP).spef
	$(call layout_stage,13_views_$*_fast_sdc,flow/view_constraints.tcl,VIEW_MODE=$* VIEW_CORNER=fast)
$(VIEW_DIR)/$(DESIGN_TOP)_%_slow.lib: $(VIEW_DIR)/$(DESIGN_TOP)_%_slow.sdc
	$(call layout_stage,13_views_$*_slow_lib,flow/view_model.tcl,VIEW_MODE=$* VIEW_CORNER=slow)
$(VIEW_DIR)/$(DESIGN_TOP)_%_fast.lib: $(VIEW_DIR)/$(DESIGN_TOP)_%_fast.sdc
	$(call layout_stage,13_views_$*_fast_lib,flow/view_model.tcl,VIEW_MODE=$* VIEW_CORNER=fast)

# Hold this build's abstract to release 1.7's, which 1.8 must be pin-compatible with: the same pins
# with the same shapes on the same layers, and the same size
LEF_REFERENCE ?= $(PAIRING_FLOW_BUILD)/results/views/$(DESIGN_TOP).lef
.PHONY: lef_pins lef_pins_bad
lef_pins: $(VIEW_DIR)/$(DESIGN_TOP).spef
	python3 tests/lef_pins.py --reference $(LEF_REFERENCE) --lef $(VIEW_DIR)/$(DESIGN_TOP).lef

# Show that the comparison fails when the clk_smp pin is on another layer
lef_pins_bad: $(VIEW_DIR)/$(DESIGN_TOP).spef
	@mkdir -p $(LOGS)
	@if python3 tests/lef_pins.py --reference $(LEF_REFERENCE) --lef $(VIEW_DIR)/$(DESIGN_TOP).lef \
	     --edit tests/cases/lef_pin_layer.sed > $(LOGS)/lef_pins_bad.log 2>&1; then \
	  echo "The pin comparison passed an abstract with a moved pin"; exit 1; \
	fi
	@grep -E "^FAIL pin clk_smp" $(LOGS)/lef_pins_bad.log | cut -c 1-120
	@echo "The pin comparison fails on tests/cases/lef_pin_layer.sed, as it should"

# Hold this build's pins to release 1.7's edges and order, which are release 1.1's
.PHONY: pin_order pin_order_bad
PIN_ORDER_REFERENCE ?= $(PAIRING_FLOW_BUILD)/results/views/$(DESIGN_TOP).lef
pin_order: $(VIEW_DIR)/$(DESIGN_TOP).spef
	python3 tests/pin_order.py --reference $(PIN_ORDER_REFERENCE) --lef $(VIEW_DIR)/$(DESIGN_TOP).lef

# Show that the comparison fails when two pins of the west edge trade places
pin_order_bad: $(VIEW_DIR)/$(DESIGN_TOP).spef
	@mkdir -p $(LOGS)
	@if python3 tests/pin_order.py --reference $(PIN_ORDER_REFERENCE) --lef $(VIEW_DIR)/$(DESIGN_TOP).lef \
	     --edit tests/cases/pin_order_swapped.sed > $(LOGS)/pin_order_bad.log 2>&1; then \
	  echo "The pin order comparison passed an abstract with two pins swapped"; exit 1; \
	fi
	@grep -E "^west .* differs at place [0-9]+: eqw_(valid|addr\[0\]) +FAIL$$" $(LOGS)/pin_order_bad.log
	@echo "The pin order comparison fails on tests/cases/pin_order_swapped.sed, as it should"

# Read the views back as the chip's flow will: each mode's constraints against the netlist, and
# each model in a small wrapper against the block's own timing, at both corners
READBACK_DIR := $(FLOW_BUILD)/readback
READBACK_SCRIPTS := tests/readback.sh tests/readback.tcl tests/readback_block.tcl tests/readback_sdc.tcl tests/readback_common.tcl
READBACK_RUN = PNR="$(PNR)" VIEW_DIR=$(VIEW_DIR) bash tests/readback.sh
.PHONY: readback readback_bad
readback: $(VIEW_MODELS) $(READBACK_SCRIPTS)
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    echo "== readback $$mode $$corner"; \
	    $(READBACK_RUN) $$mode $$corner $(READBACK_DIR)/$${mode}_$$corner || status=1; \
	  done; \
	done; \
	echo "== readback summary"; \
	printf "%-8s %-6s %-24s %-24s\n" mode corner constraints model; \
	passed=0; failed=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    run=$(READBACK_DIR)/$${mode}_$$corner; \
	    constraints=$$(tail -n 1 $$run/sdc_result.txt 2>/dev/null | sed 's/.*: //' || true); \
	    model=$$(tail -n 1 $$run/result.txt 2>/dev/null | sed 's/.*: //' || true); \
	    printf "%-8s %-6s %-24s %-24s\n" $$mode $$corner "$${constraints:-did not run}" "$${model:-did not run}"; \
	    if [[ "$$constraints" == *" 0 failed" && "$$model" == *" 0 failed" ]]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "readback: $$passed passed, $$failed failed"; \
	[ $$status = 0 ] && [ $$failed = 0 ]

# Show that the read-back fails on a model whose hold at smp_valid is raised, and on constraints
# whose latest arrival at vb_valid is moved
readback_bad: $(VIEW_MODELS) $(READBACK_SCRIPTS)
	@mkdir -p $(READBACK_DIR)/cases
	@sed -f tests/cases/model_hold_raised.sed $(VIEW_DIR)/$(DESIGN_TOP)_func_slow.lib > $(READBACK_DIR)/cases/model.lib
	@sed -f tests/cases/constraints_delay_moved.sed $(VIEW_DIR)/$(DESIGN_TOP)_func_slow.sdc > $(READBACK_DIR)/cases/constraints.sdc
	@if cmp -s $(VIEW_DIR)/$(DESIGN_TOP)_func_slow.lib $(READBACK_DIR)/cases/model.lib || \
	    cmp -s $(VIEW_DIR)/$(DESIGN_TOP)_func_slow.sdc $(READBACK_DIR)/cases/constraints.sdc; then \
	  echo "A failing case changed nothing in its copy"; exit 1; \
	fi
	@if READBACK_LIB=$(READBACK_DIR)/cases/model.lib READBACK_SDC_FILE=$(READBACK_DIR)/cases/constraints.sdc \
	     $(READBACK_RUN) func slow $(READBACK_DIR)/func_slow_bad > $(READBACK_DIR)/cases/readback_bad.log 2>&1; then \
	  echo "The read-back passed views with deliberate faults"; exit 1; \
	fi
	@grep -E "^(clk_dec +setup|port groups|smp_valid +hold) .* FAIL$$|^differing: |^func (constraints )?slow: " \
	  $(READBACK_DIR)/cases/readback_bad.log | awk '!seen[$$0]++'
	@grep -qE "^smp_valid +hold .* FAIL$$" $(READBACK_DIR)/cases/readback_bad.log
	@grep -qE "^differing: vb_valid setup$$" $(READBACK_DIR)/cases/readback_bad.log
	@echo "The read-back fails on tests/cases/model_hold_raised.sed and tests/cases/constraints_delay_moved.sed, as it should"

clean:
	rm -rf $(FLOW_BUILD)

# Measure a built tree in every mode
$(REPORTS)/8_clock_budget.txt: $(RESULTS)/8_cts_trial.odb flow/clock_budget.tcl
	$(call clock_budget,8,8_cts_trial,slow)
$(REPORTS)/9_clock_budget.txt: $(RESULTS)/9_cts.odb flow/clock_budget.tcl
	$(call clock_budget,9,9_cts,slow)

# Measure the final tree at both corners
.PHONY: clock_budget_final clock_budget_bad
clock_budget_final: $(RESULTS)/final.odb flow/clock_budget.tcl
	$(call clock_budget,11,final,slow)
	$(call clock_budget,11,final,fast)

# Show that the budget check fails against a budget that the tree cannot meet
clock_budget_bad: $(RESULTS)/final.odb flow/clock_budget.tcl
	@mkdir -p $(LOGS)
	@if BUDGET_LIMITS="clk_smp {200.0 20.0} clk_dec {200.0 20.0}" MODE=func MODE_SDC=$(FUNC_SDC) \
	     BUDGET_STAGE=final BUDGET_PREFIX=bad BUDGET_CORNER=slow \
	     $(PNR) -log $(LOGS)/clock_budget_bad.log flow/clock_budget.tcl > /dev/null 2>&1; then \
	  echo "The budget check passed a budget of 200 / 20 ps"; exit 1; \
	fi
	@grep -h "OVER" $(REPORTS)/bad_clock_budget_func.txt
	@echo "The budget check fails against a budget of 200 / 20 ps, as it should"

define clock_budget
	@status=0; suffix=$$([ $(3) = slow ] || echo _$(3)); \
	for mode in func shift capture; do \
	  MODE=$$mode MODE_SDC=$(SDC_DIR)/$$mode.sdc BUDGET_STAGE=$(2) BUDGET_PREFIX=$(1) BUDGET_CORNER=$(3) \
	    $(PNR) -log $(LOGS)/$(1)_clock_budget_$$mode$$suffix.log flow/clock_budget.tcl > /dev/null || status=1; \
	  cat $(REPORTS)/$(1)_clock_budget_$$mode$$suffix.txt; \
	done; \
	if [ $(1) != 11 ]; then cat $(REPORTS)/$(1)_clock_budget_{func,shift,capture}.txt > $(REPORTS)/$(1)_clock_budget.txt; fi; \
	exit $$status
endef

# Measure scan_en's arrival at every scan enable against the controllers' wait before the first pulse
ARRIVAL_STAGE ?= 9_cts
scan_en_arrival: $(RESULTS)/$(ARRIVAL_STAGE).odb flow/scan_en_arrival.tcl
	ARRIVAL_STAGE=$(ARRIVAL_STAGE) WAIT_CYCLES=4 ARRIVAL_PERIODS="$(ARRIVAL_PERIODS)" $(PNR) -log $(LOGS)/scan_en_arrival.log flow/scan_en_arrival.tcl

# Show that the arrival check fails against a controller that does not wait
scan_en_arrival_bad: $(RESULTS)/$(ARRIVAL_STAGE).odb flow/scan_en_arrival.tcl
	@if ARRIVAL_STAGE=$(ARRIVAL_STAGE) WAIT_CYCLES=0 ARRIVAL_PERIODS="$(ARRIVAL_PERIODS)" $(PNR) -log $(LOGS)/scan_en_arrival_bad.log flow/scan_en_arrival.tcl > /dev/null 2>&1; then \
	  echo "The arrival check passed against a wait of no cycles"; exit 1; \
	fi
	@grep -h "^FAIL" $(REPORTS)/scan_en_arrival.txt
	@echo "The arrival check fails against a wait of no cycles, as it should"

# Report slack per clock in every mode: placed by ideal clocks, then at both corners behind the
# tree, on the routed wires and on the release layout
mode_slack: $(RESULTS)/7_place.odb flow/mode_slack.tcl
	$(call stage_slack,7_place)
cts_slack: $(RESULTS)/9_cts.odb flow/mode_slack.tcl flow/corners.tcl
	$(call stage_slack,9_cts)
route_slack: $(RESULTS)/10_route.odb flow/mode_slack.tcl flow/corners.tcl
	$(call stage_slack,10_route)
final_slack: $(RESULTS)/final.odb flow/mode_slack.tcl flow/corners.tcl
	$(call stage_slack,final)

define stage_slack
	@for mode in func shift capture; do \
	  MODE=$$mode MODE_SDC=$(SDC_DIR)/$$mode.sdc SLACK_STAGE=$(1) \
	    $(PNR) -log $(LOGS)/$(1)_slack_$$mode.log flow/mode_slack.tcl > /dev/null; \
	  cat $(REPORTS)/$(1)_slack_$$mode.txt; \
	done
endef

# Endpoints by class in every mode: setup under CLASS_MARGIN ps at the slow corner, and failing hold
# at the fast one. The stage is read from CLASS_RESULTS, by default this build's own results.
CLASS_STAGE ?= final
CLASS_MARGIN ?= 0.0
CLASS_PREFIX ?= $(CLASS_STAGE)
CLASS_RESULTS ?= $(RESULTS)
.PHONY: endpoint_classes
endpoint_classes:
	@mkdir -p $(REPORTS) $(LOGS)
	@for mode in func shift capture; do \
	  RESULTS=$(CLASS_RESULTS) MODE=$$mode MODE_SDC=$(SDC_DIR)/$$mode.sdc CLASS_STAGE=$(CLASS_STAGE) CLASS_PREFIX=$(CLASS_PREFIX) CLASS_MARGIN=$(CLASS_MARGIN) \
	    $(PNR) -log $(LOGS)/$(CLASS_PREFIX)_classes_$$mode.log flow/endpoint_classes.tcl > /dev/null; \
	  cat $(REPORTS)/$(CLASS_PREFIX)_classes_$$mode.txt; \
	done

# Standard-cell density between the macro columns, from global placement to the final layout
DENSITY_STAGES ?= 5_global_place 7_place 10_global_route final
.PHONY: region_density
$(RESULTS)/10_global_route.odb: $(RESULTS)/10_route.odb
region_density: $(foreach stage,$(DENSITY_STAGES),$(RESULTS)/$(stage).odb) flow/region_density.tcl
	@for stage in $(DENSITY_STAGES); do \
	  DENSITY_STAGE=$$stage $(PNR) -log $(LOGS)/$${stage}_density.log flow/region_density.tcl > /dev/null; \
	  cat $(REPORTS)/$${stage}_density.txt; \
	done

# Hold the floorplan and the placed design to their targets
check_layout: $(RESULTS)/7_place.odb
	CHECK_PART=floorplan CHECK_DB=$(RESULTS)/4_scan_swap.odb CHECK_EDIT=$(CHECK_EDIT) $(PNR) tests/check_layout.tcl
	CHECK_PART=placed CHECK_DB=$(RESULTS)/7_place.odb CHECK_EDIT=$(CHECK_EDIT) $(PNR) tests/check_layout.tcl

# Show that the layout check fails on a layout with a turned SRAM and a cut chain
check_layout_bad: $(RESULTS)/7_place.odb
	@mkdir -p $(LOGS)
	@for part in floorplan:4_scan_swap placed:7_place; do \
	  if CHECK_PART=$${part%%:*} CHECK_DB=$(RESULTS)/$${part##*:}.odb CHECK_EDIT=tests/cases/turned_sram.tcl \
	     $(PNR) tests/check_layout.tcl > $(LOGS)/check_layout_bad_$${part%%:*}.log 2>&1; then \
	    echo "The $${part%%:*} check passed a layout with deliberate faults"; exit 1; \
	  fi; \
	done
	@grep -h "^FAIL" $(LOGS)/check_layout_bad_floorplan.log $(LOGS)/check_layout_bad_placed.log
	@echo "The layout check fails on tests/cases/turned_sram.tcl, as it should"
ifneq ($(DIE_AREA_MAX),)
	@if DIE_AREA_MAX=18000 CHECK_PART=floorplan CHECK_DB=$(RESULTS)/4_scan_swap.odb \
	     $(PNR) tests/check_layout.tcl > $(LOGS)/check_layout_bad_cap.log 2>&1; then \
	  echo "The floorplan check passed a die over a cap of 18000 um2"; exit 1; \
	fi
	@grep -h "^FAIL die_area" $(LOGS)/check_layout_bad_cap.log
	@echo "The layout check fails against a die cap of 18000 um2, as it should"
endif

# Netlist simulations of the placed design, or of the netlist that GLS_NETLIST names. The kit has
# Verilog models for its RVT cells alone, so the LVT and SLVT cells take the RVT models under their
# own names in a build copy. Their Liberty functions are the same in every Vt.
GLS_DIR := $(FLOW_BUILD)/gls
GLS_NETLIST ?= $(RESULTS)/7_place.v
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
GLS_CELLS := $(foreach vt,L SL,$(addprefix $(GLS_DIR)/cells/,$(subst _RVT_,_$(vt)_,$(notdir $(KIT_MODELS)))))
GLS_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv $(KIT_MODELS) $(GLS_CELLS)
.PHONY: netlist_clocks netlist_clocks_bad netlist_unknowns netlist_unknowns_bad

$(GLS_CELLS) &: $(KIT_MODELS)
	@mkdir -p $(GLS_DIR)/cells
	@for model in $(KIT_MODELS); do \
	  for vt in L SL; do \
	    name=$$(basename $$model); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(GLS_DIR)/cells/$${name/_RVT_/_$${vt}_}; \
	  done; \
	done

# Count each clock controller's pulses at sampled flip-flops in functional, shift and capture modes
netlist_clocks: $(GLS_NETLIST) $(GLS_CELLS)
	python3 tests/netlist_clocks.py --netlist $(GLS_NETLIST) --models $(GLS_MODELS) \
	  --out $(GLS_DIR)/clocks --edit "$(GLS_EDIT)"

# Show that the clock check fails when the clk_smp controller's gate is open in capture
netlist_clocks_bad: $(GLS_NETLIST) $(GLS_CELLS)
	@if python3 tests/netlist_clocks.py --netlist $(GLS_NETLIST) --models $(GLS_MODELS) \
	     --out $(GLS_DIR)/clocks_bad --edit tests/cases/occ_test_enable.sed > $(GLS_DIR)/netlist_clocks_bad.log 2>&1; then \
	  echo "The clock check passed a netlist with a deliberate fault"; exit 1; \
	fi
	@grep -E "^X +OCC clk_smp .* wrong$$" $(GLS_DIR)/netlist_clocks_bad.log
	@echo "The clock check fails on tests/cases/occ_test_enable.sed, as it should"

# Check the control outputs for unknowns after both resets and a sector of traffic, at each clk_smp
# period of GLS_SMP_PERIODS in ns
GLS_SMP_PERIODS ?= 0.941176
netlist_unknowns: $(GLS_NETLIST) $(GLS_CELLS)
	@for period in $(GLS_SMP_PERIODS); do \
	  echo "== clk_smp at $$period ns"; \
	  python3 tests/netlist_unknowns.py --netlist $(GLS_NETLIST) --models $(GLS_MODELS) --smp-period $$period \
	    --out $(GLS_DIR)/unknowns_$$period --edit "$(GLS_EDIT)" || exit 1; \
	done

# Show that the unknown-output check fails when the vb_ready flip-flop misses its reset
netlist_unknowns_bad: $(GLS_NETLIST) $(GLS_CELLS)
	@if python3 tests/netlist_unknowns.py --netlist $(GLS_NETLIST) --models $(GLS_MODELS) \
	     --out $(GLS_DIR)/unknowns_bad --edit tests/cases/ready_without_reset.sed > $(GLS_DIR)/netlist_unknowns_bad.log 2>&1; then \
	  echo "The unknown-output check passed a netlist with a deliberate fault"; exit 1; \
	fi
	@grep "^unknown outputs: vb_ready" $(GLS_DIR)/netlist_unknowns_bad.log
	@echo "The unknown-output check fails on tests/cases/ready_without_reset.sed, as it should"

# Trace every scan chain in the netlist, hold it to the stitch report and shift a random stream
# through all of them. The netlist is not a prerequisite, so that a run on final.v never restarts
# the layout.
SCAN_NETLIST ?= $(RESULTS)/7_place.v
SCAN_REPORT ?= $(REPORTS)/6_scan_chains.txt
.PHONY: scan_shift scan_shift_bad

scan_shift: $(GLS_CELLS)
	python3 tests/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --models $(GLS_MODELS) \
	  --out $(GLS_DIR)/scan_shift --edit "$(GLS_EDIT)" $(if $(SPARES_USED),--spares-used $(SPARES_USED))

# Show that the shift check fails when one flip-flop has its scan enable tied low. Which chain holds
# it depends on the layout's stitching.
scan_shift_bad: $(GLS_CELLS)
	@mkdir -p $(GLS_DIR)/scan_shift_bad
	@if python3 tests/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --models $(GLS_MODELS) \
	     --out $(GLS_DIR)/scan_shift_bad --edit tests/cases/scan_enable_tied_low.sed $(if $(SPARES_USED),--spares-used $(SPARES_USED)) \
	     > $(GLS_DIR)/scan_shift_bad/scan_shift_bad.log 2>&1; then \
	  echo "The shift check passed a netlist with a deliberate fault"; exit 1; \
	fi
	@grep -E "^chain [0-9]+ .* wrong .* FAIL$$" $(GLS_DIR)/scan_shift_bad/scan_shift_bad.log
	@grep -E ": 15 chains passed, 1 failed$$" $(GLS_DIR)/scan_shift_bad/scan_shift_bad.log
	@echo "The shift check fails on tests/cases/scan_enable_tied_low.sed, as it should"

# Count the adapt branch's clock edges in the RTL through idle stretches and on restart. The
# testbench may not look inside the block, so this test stands beside it.
RTL_MODELS := $(wildcard tb/models/*.v) tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv
RTL_TEST_DIR := $(FLOW_BUILD)/rtl_tests
.PHONY: clock_gating clock_gating_bad

clock_gating:
	python3 tests/clock_gating.py --rtl $(RTL_FILES) --models $(RTL_MODELS) --out $(RTL_TEST_DIR)/clock_gating

# Show that the gating test fails when the adapt branch's gate never closes
clock_gating_bad:
	@mkdir -p $(RTL_TEST_DIR)/clock_gating_bad
	@if python3 tests/clock_gating.py --rtl $(RTL_FILES) --models $(RTL_MODELS) --out $(RTL_TEST_DIR)/clock_gating_bad \
	     --edit tests/cases/adapt_gate_open.sed > $(RTL_TEST_DIR)/clock_gating_bad/clock_gating_bad.log 2>&1; then \
	  echo "The gating test passed RTL with a deliberate fault"; exit 1; \
	fi
	@grep -E "^idle_between_sectors .* FAIL$$" $(RTL_TEST_DIR)/clock_gating_bad/clock_gating_bad.log
	@echo "The gating test fails on tests/cases/adapt_gate_open.sed, as it should"

# Release 1.1, a change made as an ECO on the 1.0 layout. Its RTL, model and testbench are the
# 1.0 sources with the patches in eco/ applied, in a copy under the build folder.
ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_BASE := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.sv tb/models/*.v))
.PHONY: eco_sources
eco_sources: $(ECO_SOURCES)/applied

$(ECO_BUILD)/stamps/sources: $(ECO_PATCHES) $(ECO_BASE) FORCE
	@mkdir -p $(ECO_BUILD)/stamps
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCES)/applied: $(ECO_BUILD)/stamps/sources
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r --parents $(ECO_BASE) $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch; \
	done
	@touch $@

# Release 1.4, the reset controller fix made as an ECO on the 1.3 layout. Its sources are the
# release 1.1 copy with the patches in eco/reset/ applied after those of 1.1.
RESET_BUILD := build/eco_reset
RESET_SOURCES := $(RESET_BUILD)/src
RESET_PATCHES := $(wildcard eco/reset/rtl.patch eco/reset/model.patch eco/reset/tb.patch)
.PHONY: reset_sources
reset_sources: $(RESET_SOURCES)/applied

$(RESET_BUILD)/stamps/sources: $(ECO_PATCHES) $(RESET_PATCHES) $(ECO_BASE) FORCE
	@mkdir -p $(RESET_BUILD)/stamps
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESET_SOURCES)/applied: $(RESET_BUILD)/stamps/sources
	@rm -rf $(RESET_SOURCES) && mkdir -p $(RESET_SOURCES)
	@cp -r --parents $(ECO_BASE) $(RESET_SOURCES)/
	@for patch in $(ECO_PATCHES) $(RESET_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(RESET_SOURCES) < $$patch; \
	done
	@touch $@

# Release 1.6, parity error injection made as a metal-only ECO on the 1.5 layout. Its sources are
# the release 1.4 copy with the patches in eco/parity/ applied after those of 1.1 and 1.4.
PARITY_BUILD := build/eco_parity
PARITY_SOURCES := $(PARITY_BUILD)/src
PARITY_PATCHES := $(wildcard eco/parity/rtl.patch eco/parity/model.patch eco/parity/tb.patch)
.PHONY: parity_sources
parity_sources: $(PARITY_SOURCES)/applied

$(PARITY_BUILD)/stamps/sources: $(ECO_PATCHES) $(RESET_PATCHES) $(PARITY_PATCHES) $(ECO_BASE) FORCE
	@mkdir -p $(PARITY_BUILD)/stamps
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PARITY_SOURCES)/applied: $(PARITY_BUILD)/stamps/sources
	@rm -rf $(PARITY_SOURCES) && mkdir -p $(PARITY_SOURCES)
	@cp -r --parents $(ECO_BASE) $(PARITY_SOURCES)/
	@for patch in $(ECO_PATCHES) $(RESET_PATCHES) $(PARITY_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(PARITY_SOURCES) < $$patch; \
	done
	@touch $@

# Release 1.7, sector numbering on the word side, laid out anew in the derivative's outline. Its
# sources are the release 1.6 copy with the patches in eco/pairing/ applied after the others.
PAIRING_BUILD := build/eco_pairing
PAIRING_SOURCES := $(PAIRING_BUILD)/src
PAIRING_PATCHES := $(wildcard eco/pairing/rtl.patch eco/pairing/model.patch eco/pairing/tb.patch)
.PHONY: pairing_sources
pairing_sources: $(PAIRING_SOURCES)/applied

$(PAIRING_BUILD)/stamps/sources: $(ECO_PATCHES) $(RESET_PATCHES) $(PARITY_PATCHES) $(PAIRING_PATCHES) $(ECO_BASE) FORCE
	@mkdir -p $(PAIRING_BUILD)/stamps
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PAIRING_SOURCES)/applied: $(PAIRING_BUILD)/stamps/sources
	@rm -rf $(PAIRING_SOURCES) && mkdir -p $(PAIRING_SOURCES)
	@cp -r --parents $(ECO_BASE) $(PAIRING_SOURCES)/
	@for patch in $(ECO_PATCHES) $(RESET_PATCHES) $(PARITY_PATCHES) $(PAIRING_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(PAIRING_SOURCES) < $$patch; \
	done
	@touch $@

# Release 1.8, sector starts held back by a reset, laid out anew in the derivative's outline. Its
# sources are the release 1.7 copy with the patches in eco/backlog/ applied after the others.
BACKLOG_BUILD := build/eco_backlog
BACKLOG_SOURCES := $(BACKLOG_BUILD)/src
BACKLOG_PATCHES := $(wildcard eco/backlog/rtl.patch eco/backlog/model.patch eco/backlog/tb.patch)
.PHONY: backlog_sources
backlog_sources: $(BACKLOG_SOURCES)/applied

$(BACKLOG_BUILD)/stamps/sources: $(ECO_PATCHES) $(RESET_PATCHES) $(PARITY_PATCHES) $(PAIRING_PATCHES) $(BACKLOG_PATCHES) \
  $(ECO_BASE) FORCE
	@mkdir -p $(BACKLOG_BUILD)/stamps
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BACKLOG_SOURCES)/applied: $(BACKLOG_BUILD)/stamps/sources
	@rm -rf $(BACKLOG_SOURCES) && mkdir -p $(BACKLOG_SOURCES)
	@cp -r --parents $(ECO_BASE) $(BACKLOG_SOURCES)/
	@for patch in $(ECO_PATCHES) $(RESET_PATCHES) $(PARITY_PATCHES) $(PAIRING_PATCHES) $(BACKLOG_PATCHES); do \
	  echo "Applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(BACKLOG_SOURCES) < $$patch; \
	done
	@touch $@

# The sign-off's power and drop checks with the bump checkerboard shifted by 21.6 um in x and in y.
# The whole sign-off judges it centred.
DROP_CONFIG ?= $(SIGNOFF_CONFIG)
DROP_OUT ?= build/signoff/drop
.PHONY: bump_drop bumps
bump_drop:
	@status=0; \
	for offset in x y; do \
	  echo "== drop with the bumps shifted in $$offset"; \
	  $(SIGNOFF) run $(DROP_CONFIG) -D bumps=$$offset --only power,ir -v -j $(SIGNOFF_THREADS) \
	    --out $(DROP_OUT)_bumps_$$offset > $(DROP_OUT)_bumps_$$offset.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|ERROR) +(power|ir) |^SIGNOFF|^ +(pass|fail) +drop/|^ +note: static" $(DROP_OUT)_bumps_$$offset.log; \
	  grep -qE "^PASS +ir " $(DROP_OUT)_bumps_$$offset.log || status=1; \
	done; \
	exit $$status

# Copy the grid stage's feed points, for each offset of the bump checkerboard, into the files that
# the sign-off configurations of 1.7 and 1.8 include. Release 1.3's grid wrote them first, and the
# grid of 1.8 is the same, which make power_sources holds it to.
bumps: backlog_sources
	$(BACKLOG_MAKE) pdn
	@for offset in centred x y; do \
	  report=$(BACKLOG_FLOW_BUILD)/reports/3_pdn_sources$$([ $$offset = centred ] || echo _$$offset).toml; \
	  where=$$([ $$offset = centred ] && echo "centred on the block" || echo "shifted by 21.6 um in $$offset"); \
	  { echo "# Feed points with the bump checkerboard $$where, as flow/pdn.tcl wrote them to"; \
	    echo "# $$report. Written by make bumps; make power_sources compares the two."; \
	    cat $$report; } > compact/bumps_$$offset.toml; \
	  echo "Wrote compact/bumps_$$offset.toml from $$report"; \
	done

# Picture of the routed design
OPENROAD ?= openroad
picture: $(REPORTS)/layout.png
$(REPORTS)/layout.png: $(RESULTS)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/final.def PICTURE=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

# Congestion map of the placed design, from the open router's global route on the flow's layers
.PHONY: congestion_map
CONGESTION_STAGE ?= 7_place
CONGESTION_NAME := $(firstword $(subst _, ,$(CONGESTION_STAGE)))_congestion
congestion_map: $(REPORTS)/$(CONGESTION_NAME).png
$(REPORTS)/$(CONGESTION_NAME).png: $(RESULTS)/$(CONGESTION_STAGE).odb flow/congestion_map.tcl flow/congestion_map.py
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(RESULTS)/$(CONGESTION_STAGE).def CONGESTION_CSV=$(REPORTS)/$(CONGESTION_NAME).csv \
	  $(OPENROAD) -gui -no_init -no_splash -log $(LOGS)/$(CONGESTION_NAME).log flow/congestion_map.tcl > /dev/null
	python3 flow/congestion_map.py --csv $(REPORTS)/$(CONGESTION_NAME).csv --picture $@ --report $(REPORTS)/$(CONGESTION_NAME).txt

# Small copy of the routed picture for the README
readme_picture: $(REPORTS)/layout.png
	convert $(REPORTS)/layout.png -resize 350x -colors 64 PNG8:doc/images/layout.png

# Sign-off's checks of the sources, and its early check of the placed design
SIGNOFF ?= signoff
signoff_sources:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(FLOW_BUILD)/signoff-sources

early: $(RESULTS)/7_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/7_place.def -j $(THREADS) --out $(FLOW_BUILD)/signoff-early

# Compare the feed points in the sign-off configuration with those that the grid stage wrote
.PHONY: power_sources power_sources_bad check_final capture_slack signoff
# Each file of feed points, with the grid stage's report that it must equal. Releases 1.7 and 1.8
# keep one file for each offset of the bump checkerboard, which their sign-off configurations include.
ifneq ($(filter $(FLOW_BUILD),$(DERIVATIVE_BUILDS)),)
POWER_SOURCES := compact/bumps_centred.toml:3_pdn_sources.toml compact/bumps_x.toml:3_pdn_sources_x.toml \
  compact/bumps_y.toml:3_pdn_sources_y.toml
else
POWER_SOURCES := $(SIGNOFF_CONFIG):3_pdn_sources.toml
endif
power_sources: $(RESULTS)/3_pdn.odb
	@status=0; \
	for pair in $(POWER_SOURCES); do \
	  python3 tests/power_sources.py --config $${pair%%:*} --report $(REPORTS)/$${pair#*:} || status=1; \
	done; \
	exit $$status

# Show that the comparison fails when one feed point has moved
power_sources_bad: $(RESULTS)/3_pdn.odb
	@mkdir -p $(LOGS)
	@sed '0,/"M9", \([0-9.]*\),/s//"M9", 1\1,/' $(REPORTS)/3_pdn_sources.toml > $(LOGS)/moved_source.toml
	@if python3 tests/power_sources.py --config $(firstword $(subst :, ,$(firstword $(POWER_SOURCES)))) --report $(LOGS)/moved_source.toml > $(LOGS)/power_sources_bad.log; then \
	  echo "The feed point comparison passed a moved point"; exit 1; \
	fi
	@grep FAIL $(LOGS)/power_sources_bad.log | head -1
	@echo "The feed point comparison fails on a moved point, as it should"

# Hold the routed design to the placed design's targets: chains, clock gates and Vt
check_final: $(RESULTS)/final.odb
	CHECK_PART=placed CHECK_DB=$(RESULTS)/final.odb CHECK_SPARES_USED=$(SPARES_USED) $(PNR) tests/check_layout.tcl

# Show that the routed check fails when a spare cell's input leaves its tie cell
.PHONY: check_final_bad
check_final_bad: $(RESULTS)/final.odb
	@mkdir -p $(LOGS)
	@if CHECK_PART=placed CHECK_DB=$(RESULTS)/final.odb CHECK_EDIT=tests/cases/spare_untied.tcl \
	     $(PNR) tests/check_layout.tcl > $(LOGS)/check_final_bad.log 2>&1; then \
	  echo "The routed check passed a layout with an untied spare cell"; exit 1; \
	fi
	@grep -h "^FAIL" $(LOGS)/check_final_bad.log
	@echo "The routed check fails on tests/cases/spare_untied.tcl, as it should"

# At-speed capture slack from sign-off's capture mode, and its failing case
SIGNOFF_OUT ?= build/signoff/tae
capture_slack:
	python3 tests/capture_slack.py $(SIGNOFF_OUT)/report.json | tee $(SIGNOFF_OUT)/capture_slack.txt
	@if python3 tests/capture_slack.py tests/cases/capture_negative.json > /dev/null; then \
	  echo "The capture slack record passed a negative slack"; exit 1; \
	fi
	@echo "The capture slack record fails on tests/cases/capture_negative.json, as it should"

# Everything from the sources to GDS for release 1.8: the layout and abstract of release 1.7 first,
# whose pins and outline 1.8 keeps, then 1.8's layout, its testbench's failing cases, the project's
# own checks on its final layout and netlist, the whole sign-off, the drop at the two shifted bump
# offsets and the capture slack. SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv. Every
# step runs even when an earlier one fails, and the failures are listed at the end.
REFERENCE_STEPS = pairing_layout
REFERENCE_FLOW_STEPS = views
BACKLOG_OWN_STEPS = backlog_layout backlog_bench_bad
BACKLOG_FLOW_STEPS = views readback readback_bad lef_pins lef_pins_bad pin_order pin_order_bad \
  power_sources power_sources_bad check_layout check_layout_bad check_final check_final_bad clock_budget_final clock_budget_bad \
  scan_en_arrival scan_en_arrival_bad netlist_clocks netlist_clocks_bad netlist_unknowns netlist_unknowns_bad \
  scan_shift scan_shift_bad clock_gating clock_gating_bad occ_select occ_select_bad reset_reopen reset_reopen_bad rtl_unknowns rtl_unknowns_bad \
  equivalence equivalence_bad final_slack early
BACKLOG_FINAL = $(BACKLOG_FLOW_BUILD)/results/final.v
BACKLOG_STEP_VARS = GLS_NETLIST=$(BACKLOG_FINAL) SCAN_NETLIST=$(BACKLOG_FINAL) EQ_NETLIST=$(BACKLOG_FINAL)
SIGNOFF_THREADS ?= 14

# Run each step of a list with one make command, noting the failures under a prefix
define signoff_steps
	for step in $(2); do \
	  echo "== $(3)$$step"; \
	  $(1) $$step $(4) || { echo "signoff: $(3)$$step failed"; failed="$$failed $(3)$$step"; }; \
	done
endef

signoff:
	@failed=""; \
	$(call signoff_steps,$(MAKE) --no-print-directory,$(REFERENCE_STEPS),1.7-); \
	$(call signoff_steps,$(PAIRING_MAKE),$(REFERENCE_FLOW_STEPS),1.7-); \
	$(call signoff_steps,$(MAKE) --no-print-directory,$(BACKLOG_OWN_STEPS),); \
	$(call signoff_steps,$(BACKLOG_MAKE),$(BACKLOG_FLOW_STEPS),,$(BACKLOG_STEP_VARS)); \
	echo "== sign-off command"; \
	mkdir -p build/signoff; \
	$(SIGNOFF) run signoff/tae_1_8.toml -j $(SIGNOFF_THREADS) --out $(BACKLOG_SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
	  > $(BACKLOG_SIGNOFF_OUT).log 2>&1 || failed="$$failed sign-off"; \
	cat $(BACKLOG_SIGNOFF_OUT).log; \
	echo "== backlog_drop"; \
	$(MAKE) --no-print-directory backlog_drop || { echo "signoff: backlog_drop failed"; failed="$$failed backlog_drop"; }; \
	echo "== capture_slack"; \
	$(MAKE) --no-print-directory capture_slack SIGNOFF_OUT=$(BACKLOG_SIGNOFF_OUT) || \
	  { echo "signoff: capture_slack failed"; failed="$$failed capture_slack"; }; \
	steps=$$(( $(words $(REFERENCE_STEPS) $(REFERENCE_FLOW_STEPS) $(BACKLOG_OWN_STEPS) $(BACKLOG_FLOW_STEPS)) + 3 )); \
	if [ -n "$$failed" ]; then \
	  echo "signoff: $$(wc -w <<< "$$failed") of $$steps steps failed:$$failed"; exit 1; \
	fi; \
	echo "signoff: all $$steps steps passed"

# Continuous integration of release 1.8: its sources with coverage and mutants, the testbench's
# failing cases, the flow through placement, the floorplan, feed point and scan checks, the netlist
# simulations and equivalence of the placed netlist, the unit tests of the RTL, each beside its
# failing case, and the early sign-off check
CI_STEPS = signoff_sources backlog_bench_bad place power_sources power_sources_bad check_layout check_layout_bad \
  scan_shift scan_shift_bad netlist_clocks netlist_clocks_bad netlist_unknowns netlist_unknowns_bad \
  equivalence equivalence_bad clock_gating clock_gating_bad occ_select occ_select_bad reset_reopen reset_reopen_bad \
  rtl_unknowns rtl_unknowns_bad early
ci: backlog_sources
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  case $$step in \
	    backlog_bench_bad) run="$(MAKE) --no-print-directory" ;; \
	    *) run="$(BACKLOG_MAKE)" ;; \
	  esac; \
	  $$run $$step || { echo "ci: $$step failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

include tests/mutant_tests.mk
include tests/pairing.mk
include tests/backlog.mk
