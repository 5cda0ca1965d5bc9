# Physical flow through placement: synthesis, scan swap, floorplan, power grid, placement

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set)
endif

include flow/settings.mk
-include $(BUILD_DIR)/grade/grade.mk

FLOW_DIR   := $(BUILD_DIR)/$(DESIGN)
STAMP_DIR  := $(FLOW_DIR)/stamps
LOG_DIR    := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports

RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC  ?= constraints/func.sdc
GRADE_SDC ?= $(BUILD_DIR)/grade/grade.sdc
SDC_FILES ?= $(wildcard constraints/*.sdc)

# Kit views at the slow corner
vt_tag = $(patsubst %VT,%,$(1))
FIRST_VT := $(call vt_tag,$(firstword $(SYNTH_VT)))
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT), \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
DFF_LIB    := $(PLATFORM_LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(SYNTH_VT))_SS_nldm_220123.lib
MACRO_LIBS := $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_LIB_DIR)/$(macro).lib)
CELL_LEFS  := $(foreach vt,$(SYNTH_VT),$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_LEF_DIR)/$(macro).lef)

export DESIGN FLOW_DIR REPORT_DIR THREADS PLATFORM_DIR
export RTL_FILES SYNTH_LIBS DFF_LIB MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export SYNTH_ABC_SCRIPT SYNTH_DONT_USE SYNTH_CLOCK_PERIOD SLVT_MAX_PCT
export TIEHI_CELL      := TIEHIx1_ASAP7_75t_$(FIRST_VT) H
export TIELO_CELL      := TIELOx1_ASAP7_75t_$(FIRST_VT) L
export BUFFER_CELL     := BUFx2_ASAP7_75t_$(FIRST_VT) A Y
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_$(FIRST_VT)
export ABC_LOAD_FF     := 3.9
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO BANK_CHANNEL WEST_CHANNEL MOUTH_DEPTH TAG_GAP
export PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL TAP_CELL
export PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH PDN_M7_WIDTH PDN_M7_PITCH PDN_TOP_WIDTH PDN_TOP_PITCH PDN_DENSE_MACROS
export PLACE_DENSITY SIGNAL_MIN_LAYER SIGNAL_MAX_LAYER CLOCK_MIN_LAYER CLOCK_TRUNK_LAYERS PLACE_DONT_USE
export FUNC_SDC

# Kit scripts, sourced where they lie
export MAKE_TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export TAPCELL_TCL     := $(PLATFORM_DIR)/openRoad/tapcell.tcl
export SET_RC_TCL      := $(PLATFORM_DIR)/setRC.tcl

# Each stage's run time and peak memory go to logs/<stage>.time where GNU time is installed.
TIME_COMMAND := $(wildcard /usr/bin/time)
TIME_FORMAT   = $(1): %e s, %M kB peak
measure = $(if $(TIME_COMMAND),$(TIME_COMMAND) -f "$(call TIME_FORMAT,$(1))" -o $(LOG_DIR)/$(1).time)
run_openroad = mkdir -p $(LOG_DIR) $(REPORT_DIR) \
  && $(call measure,$(2)) $(OPENROAD) -no_init -no_splash -exit $(1) > $(LOG_DIR)/$(2).log 2>&1 \
  || { tail -n 40 $(LOG_DIR)/$(2).log; echo "$(2) failed, see $(LOG_DIR)/$(2).log"; exit 1; }

# Stage stamps
# A stamp holds the hash of a stage's scripts, inputs and settings and is
# rewritten only when that hash changes, so a fresh checkout redoes nothing.
STAMP = scripts/stamp.sh $@

$(STAMP_DIR)/synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json has no 'files' list"; exit 1; }
	@$(STAMP) flow/synth.tcl $(RTL_FILES) -s "$(SYNTH_VT)" -s "$(SYNTH_DONT_USE)" \
	  -s "$(SYNTH_CLOCK_PERIOD)" -s "$(SYNTH_ABC_SCRIPT)"

$(STAMP_DIR)/scan.stamp: FORCE
	@$(STAMP) flow/scan.tcl -s "$(SLVT_MAX_PCT)"

$(STAMP_DIR)/floorplan.stamp: FORCE
	@$(STAMP) flow/floorplan.tcl flow/pins.tcl -s "$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN)" \
	  -s "$(MACRO_HALO) $(BANK_CHANNEL) $(WEST_CHANNEL) $(MOUTH_DEPTH) $(TAG_GAP)" \
	  -s "$(PIN_LAYERS_HORIZONTAL) $(PIN_LAYERS_VERTICAL) $(TAP_CELL)"

$(STAMP_DIR)/pdn.stamp: FORCE
	@$(STAMP) flow/pdn.tcl -s "$(MACRO_HALO) $(PDN_M5_WIDTH) $(PDN_M5_PITCH) $(PDN_TOP_WIDTH) $(PDN_TOP_PITCH)" \
	  -s "$(PDN_M6_WIDTH) $(PDN_M6_PITCH) $(PDN_M7_WIDTH) $(PDN_M7_PITCH) $(PDN_DENSE_MACROS)"

$(STAMP_DIR)/place.stamp: FORCE $(GRADE_SDC)
	@$(STAMP) flow/place_global.tcl flow/pins.tcl flow/constraints.tcl $(SDC_FILES) $(GRADE_SDC) \
	  -s "$(PLACE_DENSITY) $(SIGNAL_MIN_LAYER) $(SIGNAL_MAX_LAYER)" \
	  -s "$(CLOCK_MIN_LAYER) $(CLOCK_TRUNK_LAYERS) $(PLACE_DONT_USE)"

$(STAMP_DIR)/detail.stamp: FORCE
	@$(STAMP) flow/place_detail.tcl flow/repair_design.tcl -s "$(SLEW_MARGIN)"

# Stages
$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/synth.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(call measure,1_synth) $(YOSYS) -c flow/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 \
	  || { tail -n 40 $(LOG_DIR)/1_synth.log; exit 1; }

$(FLOW_DIR)/2_1_scan.odb: $(FLOW_DIR)/1_synth.v $(STAMP_DIR)/scan.stamp
	$(call run_openroad,flow/scan.tcl,2_1_scan)

$(FLOW_DIR)/2_2_floorplan.odb: $(FLOW_DIR)/2_1_scan.odb $(STAMP_DIR)/floorplan.stamp
	$(call run_openroad,flow/floorplan.tcl,2_2_floorplan)

$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_2_floorplan.odb $(STAMP_DIR)/pdn.stamp
	$(call run_openroad,flow/pdn.tcl,2_3_pdn)

$(FLOW_DIR)/3_1_place_global.odb: $(FLOW_DIR)/2_3_pdn.odb $(STAMP_DIR)/place.stamp
	$(call run_openroad,flow/place_global.tcl,3_1_place_global)

$(FLOW_DIR)/3_2_place_detail.odb: $(FLOW_DIR)/3_1_place_global.odb $(STAMP_DIR)/detail.stamp
	$(call run_openroad,flow/place_detail.tcl,3_2_place_detail)

# Targets
.PHONY: synth scan floorplan pdn place_global place flow place-image clean check-floorplan check-flow-stops FORCE
synth: $(FLOW_DIR)/1_synth.v
scan: $(FLOW_DIR)/2_1_scan.odb
floorplan: $(FLOW_DIR)/2_2_floorplan.odb
pdn: $(FLOW_DIR)/2_3_pdn.odb
place_global: $(FLOW_DIR)/3_1_place_global.odb
place: $(FLOW_DIR)/3_2_place_detail.odb
flow: place
FORCE:

# Picture of the placed layout
LAYOUT_PYTHON ?= $(PYTHON_EXE)
place-image: $(FLOW_DIR)/3_2_place_detail.odb
	$(LAYOUT_PYTHON) scripts/layout_image.py $(FLOW_DIR)/3_2_place_detail.def $(FLOW_DIR)/placed.png \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Picture of the final layout
final-image: $(FLOW_DIR)/6_final.def
	$(LAYOUT_PYTHON) scripts/layout_image.py $(FLOW_DIR)/6_final.def $(FLOW_DIR)/routed.png \
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

clean::
	rm -rf $(FLOW_DIR)

# Floorplan and scan targets on the CI stage's database, with utilization taken
# at the floorplan. The bad case must fail for its wrong pin side, and a missing
# input must fail too.
FLOORPLAN_CHECK := $(OPENROAD) -python -exit scripts/check_floorplan.py
FLOORPLAN_CHECK_ARGS = --limits signoff/$(DESIGN).limits.toml --utilization $(CORE_UTILIZATION) --grid 2.16 \
  --halo $(MACRO_HALO) --bank-channel $(BANK_CHANNEL) \
  --pin-layers $(PIN_LAYERS_HORIZONTAL) $(PIN_LAYERS_VERTICAL) --max-signal-layer $(SIGNAL_MAX_LAYER)
FLOORPLAN_CASE := tests/cases/floorplan/pin_wrong_side.def

check-floorplan: $(FLOW_DIR)/2_2_floorplan.odb $(FLOW_DIR)/3_1_place_global.odb
	@mkdir -p $(FLOW_DIR)/cases
	@if $(FLOORPLAN_CHECK) $(FLOORPLAN_CASE) --lef $(TECH_LEF) $(FLOORPLAN_CHECK_ARGS) \
	    > $(FLOW_DIR)/cases/pin_wrong_side.log 2>&1; then \
	  cat $(FLOW_DIR)/cases/pin_wrong_side.log; echo "check-floorplan: the bad case passed"; exit 1; fi
	@grep -F "pin s_axis_tvalid is on the north side, expected west" $(FLOW_DIR)/cases/pin_wrong_side.log \
	  || { cat $(FLOW_DIR)/cases/pin_wrong_side.log; echo "check-floorplan: the bad case failed for another reason"; exit 1; }
	@if $(FLOORPLAN_CHECK) $(FLOW_DIR)/cases/missing.odb $(FLOORPLAN_CHECK_ARGS) > $(FLOW_DIR)/cases/missing.log 2>&1; then \
	  echo "check-floorplan: a missing database passed"; exit 1; fi
	$(FLOORPLAN_CHECK) $(FLOW_DIR)/3_1_place_global.odb --floorplan $(FLOW_DIR)/2_2_floorplan.odb \
	  $(FLOORPLAN_CHECK_ARGS)

# In-flow checks: each bad case under tests/cases/flow must stop its stage for
# the reason it was written for.
FLOW_CASES := tests/cases/flow
case_settings = $(shell sed -n 's/^\([A-Z_0-9]*\) *= *\(.*\)/\1=\2/p' $(1))
define expect_stop
	@mkdir -p $(FLOW_DIR)/cases/$(1)/reports
	@ln -sf $(abspath $(FLOW_DIR))/$(2) $(FLOW_DIR)/cases/$(1)/$(2)
	@if env FLOW_DIR=$(FLOW_DIR)/cases/$(1) REPORT_DIR=$(FLOW_DIR)/cases/$(1)/reports $(4) \
	    $(OPENROAD) -no_init -no_splash -exit $(3) > $(FLOW_DIR)/cases/$(1)/stage.log 2>&1; then \
	  echo "check-flow-stops: $(1) did not stop $(3)"; exit 1; fi
	@grep -E "$(5)" $(FLOW_DIR)/cases/$(1)/stage.log \
	  || { tail -n 20 $(FLOW_DIR)/cases/$(1)/stage.log; echo "check-flow-stops: $(1) stopped for another reason"; exit 1; }
endef

check-flow-stops: $(FLOW_DIR)/2_1_scan.odb $(FLOW_DIR)/2_2_floorplan.odb $(FLOW_DIR)/2_3_pdn.odb
	$(call expect_stop,unmatched,2_3_pdn.odb,flow/place_global.tcl,FUNC_SDC=$(FLOW_CASES)/unmatched.sdc,FLW-0040)
	$(call expect_stop,unconstrained,2_3_pdn.odb,flow/place_global.tcl,FUNC_SDC=$(FLOW_CASES)/unconstrained.sdc,FLW-0041)
	$(call expect_stop,macro_outside,2_1_scan.odb,flow/floorplan.tcl,$(call case_settings,$(FLOW_CASES)/macro_outside.mk),outside (of )?the core)
	$(call expect_stop,supply_open,2_2_floorplan.odb,flow/pdn.tcl,$(call case_settings,$(FLOW_CASES)/supply_open.mk),FLW-0032)
	@echo "check-flow-stops: all four bad cases stopped their stage"
