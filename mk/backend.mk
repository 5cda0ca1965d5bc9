# Back end: scan stitching, clock trees, routing, ECO, final layout, hand-off views and sign-off

include flow/backend.mk

# This file is read before mk/flow.mk, so its paths are spelt out here.
BACKEND_DIR     := $(BUILD_DIR)/$(DESIGN)
BACKEND_STAMPS  := $(BACKEND_DIR)/stamps
BACKEND_LOGS    := $(BACKEND_DIR)/logs
BACKEND_REPORTS := $(BACKEND_DIR)/reports
VIEWS_DIR       := $(BACKEND_DIR)/views
SIGNOFF_OUT     ?= $(BUILD_DIR)/signoff/full
SIGNOFF_JOBS    ?= 8
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS   ?=
BACKEND_SDC     := $(wildcard constraints/*.sdc) $(BUILD_DIR)/grade/grade.sdc
TIMING_SCRIPTS  := flow/corners.tcl flow/repair_design.tcl flow/clock_split.tcl flow/clock_trunk.tcl scripts/report_clocks.tcl

export BACKEND_THREADS ROUTE_THREADS FAST_LIBS TYPICAL_LIBS CELL_GDS
export SCAN_CHAIN_CLOCKS SCAN_STRIP_HEIGHT SCAN_PORT_BUFFER SCAN_OUT_GATE
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_SINK_CLUSTER CTS_SINK_DIAMETER CTS_BUFFER_DISTANCE CTS_OPTIONS CLOCK_TRUNK_CLOCKS CLOCK_TRUNK_AXES CLOCK_TRUNK_BUFFER CLOCK_TAP_RADIUS CLOCK_GATE_SPAN CLOCK_SPLIT_BUFFER BALANCED_CLOCKS CLOCK_BALANCE_BUFFER CLOCK_BALANCE_STEP CLOCK_LEAF_OFFSET
export MACRO_CLOCK_LEAD MACRO_CLOCK_BUFFER CLOCK_PORT_BUFFER
export SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT HOLD_CELLS SCAN_HOLD_CELL ROUTE_ADJUSTMENTS DROUTE_END_ITER ECO_MAX_ENDPOINTS ECO_THREADS ECO_SLEW_MARGIN ECO_HOLD_MARGIN ECO_REPEATER_CELL ECO_SETUP_MARGIN ECO_LAST_SETUP_MARGIN SLEW_MARGIN
# The database that the final stage reads: the last hold round's route, or
# the hold route's when HOLD_LAST is 0
HOLD_LAST_DIR   := $(BACKEND_DIR)/hold_last
ifeq ($(HOLD_LAST),1)
FINAL_INPUT     := hold_last/5_4_hold
else
FINAL_INPUT     := 5_4_hold
endif
export FINAL_INPUT
export HOLD_ECO_TRIM MACRO_CLOCK_WINDOW MACRO_LATE_ROOM MACRO_HALF_STAGE_CELLS HOLD_ECO_MARGIN HOLD_ECO_MAX_ENDPOINTS MAX_TRANSITION_CLOCK_PS ECO_TRIM_EARLY_LIMIT ECO_MACRO_LEAD_TOLERANCE ECO_TRIM_CLOCKS ECO_SKEW_WINDOW ECO_TRIM_LEAF_FLOPS ECO_TRIM_MAX_LEAF_FLOPS ECO_TRIM_MOVE_DISTANCE ECO_TRIM_ROUNDS CLOCK_BALANCE_BUFFER
export FILL_MASTERS RCX_RULES KLAYOUT_TECH GDS_ALLOW_EMPTY
export KLAYOUT PYTHON_EXE

# Each stage's log gets its run time and peak memory beside it.
backend_openroad = mkdir -p $(BACKEND_LOGS) $(BACKEND_REPORTS) && \
  /usr/bin/time -f "$(2): %e s, %M kB peak" -o $(BACKEND_LOGS)/$(2).time \
  $(OPENROAD) -no_init -no_splash -exit $(1) > $(BACKEND_LOGS)/$(2).log 2>&1 \
  || { tail -n 40 $(BACKEND_LOGS)/$(2).log; echo "$(2) failed, see $(BACKEND_LOGS)/$(2).log"; exit 1; }

# Sign-off's bump feed points, from the power grid
power-sources: $(BACKEND_DIR)/2_3_pdn.odb
	PDN_DB=$< OUT=signoff/power_sources.toml $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl

# A script of one's own in the flow's environment, to inspect a database
run-tcl:
	$(OPENROAD) -no_init -no_splash -exit $(SCRIPT)

# Stage stamps
$(BACKEND_STAMPS)/stitch.stamp: FORCE
	@scripts/stamp.sh $@ flow/scan_stitch.tcl -s "$(SCAN_CHAIN_CLOCKS) $(SCAN_STRIP_HEIGHT) $(SCAN_PORT_BUFFER) $(SCAN_OUT_GATE)"

$(BACKEND_STAMPS)/cts.stamp: FORCE $(BUILD_DIR)/grade/grade.sdc
	@scripts/stamp.sh $@ flow/cts.tcl flow/clock_trim.tcl $(TIMING_SCRIPTS) $(BACKEND_SDC) \
	  -s "$(ECO_TRIM_CLOCKS) $(ECO_SKEW_WINDOW) $(ECO_TRIM_LEAF_FLOPS) $(ECO_TRIM_MAX_LEAF_FLOPS) $(ECO_TRIM_MOVE_DISTANCE) $(ECO_TRIM_ROUNDS) $(ECO_MACRO_LEAD_TOLERANCE) $(ECO_TRIM_EARLY_LIMIT)" \
	  -s "$(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_SINK_CLUSTER) $(CTS_SINK_DIAMETER) $(CTS_BUFFER_DISTANCE) $(MAX_TRANSITION_CLOCK_PS) $(CLOCK_SPLIT_BUFFER)" -s "$(CTS_OPTIONS) $(CLOCK_TRUNK_CLOCKS) $(CLOCK_TRUNK_AXES) $(CLOCK_TRUNK_BUFFER) $(CLOCK_TAP_RADIUS) $(CLOCK_GATE_SPAN)" \
	  -s "$(BALANCED_CLOCKS) $(CLOCK_BALANCE_BUFFER) $(CLOCK_BALANCE_STEP) $(CLOCK_LEAF_OFFSET) $(MACRO_CLOCK_LEAD) $(MACRO_CLOCK_BUFFER) $(CLOCK_PORT_BUFFER)" \
	  -s "$(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(HOLD_CELLS) $(SCAN_HOLD_CELL) $(SLEW_MARGIN)" \
	  -s "$(SIGNAL_MIN_LAYER) $(SIGNAL_MAX_LAYER) $(CLOCK_TRUNK_LAYERS) $(PLACE_DONT_USE)"

$(BACKEND_STAMPS)/route_global.stamp: FORCE $(BUILD_DIR)/grade/grade.sdc
	@scripts/stamp.sh $@ flow/route_global.tcl $(TIMING_SCRIPTS) $(BACKEND_SDC) \
	  -s "$(ROUTE_ADJUSTMENTS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(HOLD_CELLS) $(SLEW_MARGIN)" \
	  -s "$(MAX_TRANSITION_CLOCK_PS) $(CLOCK_SPLIT_BUFFER)" \
	  -s "$(SIGNAL_MIN_LAYER) $(SIGNAL_MAX_LAYER) $(CLOCK_TRUNK_LAYERS) $(PLACE_DONT_USE)"

$(BACKEND_STAMPS)/route.stamp: FORCE
	@scripts/stamp.sh $@ flow/route_detail.tcl $(RCX_RULES) -s "$(DROUTE_END_ITER)"

$(BACKEND_STAMPS)/eco.stamp: FORCE $(BUILD_DIR)/grade/grade.sdc
	@scripts/stamp.sh $@ flow/eco.tcl flow/routed_slews.tcl flow/clock_trim.tcl $(TIMING_SCRIPTS) $(BACKEND_SDC) \
	  -s "$(ECO_TRIM_CLOCKS) $(ECO_SKEW_WINDOW) $(ECO_TRIM_LEAF_FLOPS) $(ECO_TRIM_MAX_LEAF_FLOPS) $(ECO_TRIM_MOVE_DISTANCE) $(ECO_TRIM_ROUNDS) $(CLOCK_BALANCE_BUFFER) $(ECO_MACRO_LEAD_TOLERANCE) $(MACRO_CLOCK_LEAD) $(ECO_TRIM_EARLY_LIMIT)" \
	  -s "$(ECO_MAX_ENDPOINTS) $(ECO_THREADS) $(ECO_SLEW_MARGIN) $(ECO_REPEATER_CELL) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(SCAN_HOLD_CELL) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(HOLD_CELLS)" \
	  -s "$(MAX_TRANSITION_CLOCK_PS) $(CLOCK_SPLIT_BUFFER)"

$(BACKEND_STAMPS)/hold_eco.stamp: FORCE $(BUILD_DIR)/grade/grade.sdc
	@scripts/stamp.sh $@ flow/hold_eco.tcl flow/routed_slews.tcl flow/clock_trim.tcl $(TIMING_SCRIPTS) $(BACKEND_SDC) \
	  -s "$(ECO_MAX_ENDPOINTS) $(ECO_THREADS) $(ECO_HOLD_MARGIN) $(ECO_LAST_SETUP_MARGIN) $(SCAN_HOLD_CELL) $(HOLD_BUFFER_PERCENT) $(HOLD_CELLS)" \
	  -s "$(HOLD_ECO_MARGIN) $(HOLD_ECO_MAX_ENDPOINTS) $(MACRO_HALF_STAGE_CELLS) $(MAX_TRANSITION_CLOCK_PS) $(SLEW_MARGIN)" \
	  -s "$(ECO_SLEW_MARGIN) $(ECO_REPEATER_CELL) $(CLOCK_SPLIT_BUFFER)" \
	  -s "$(HOLD_ECO_TRIM) $(MACRO_CLOCK_WINDOW) $(MACRO_LATE_ROOM) $(ECO_TRIM_CLOCKS) $(ECO_SKEW_WINDOW) $(ECO_TRIM_LEAF_FLOPS) $(ECO_TRIM_MAX_LEAF_FLOPS) $(ECO_TRIM_MOVE_DISTANCE) $(ECO_TRIM_ROUNDS) $(CLOCK_BALANCE_BUFFER) $(ECO_MACRO_LEAD_TOLERANCE) $(MACRO_CLOCK_LEAD) $(ECO_TRIM_EARLY_LIMIT)"

$(BACKEND_STAMPS)/hold_last.stamp: FORCE $(BUILD_DIR)/grade/grade.sdc
	@scripts/stamp.sh $@ flow/hold_eco.tcl flow/routed_slews.tcl flow/clock_trim.tcl $(TIMING_SCRIPTS) $(BACKEND_SDC) \
	  -s "$(ECO_MAX_ENDPOINTS) $(ECO_THREADS) $(ECO_HOLD_MARGIN) $(ECO_LAST_SETUP_MARGIN) $(SCAN_HOLD_CELL) $(HOLD_BUFFER_PERCENT) $(HOLD_CELLS)" \
	  -s "$(HOLD_LAST_MARGIN) $(HOLD_ECO_MAX_ENDPOINTS) $(MAX_TRANSITION_CLOCK_PS) $(SLEW_MARGIN)" \
	  -s "$(ECO_SLEW_MARGIN) $(ECO_REPEATER_CELL) $(CLOCK_BALANCE_BUFFER) $(CLOCK_SPLIT_BUFFER)"

$(BACKEND_STAMPS)/final.stamp: FORCE $(BUILD_DIR)/grade/grade.sdc
	@scripts/stamp.sh $@ flow/final.tcl $(TIMING_SCRIPTS) $(BACKEND_SDC) $(KLAYOUT_TECH) $(RCX_RULES) \
	  -s "$(FILL_MASTERS) $(GDS_ALLOW_EMPTY) $(FINAL_INPUT)"

$(BACKEND_STAMPS)/views.stamp: FORCE $(BUILD_DIR)/grade/grade.sdc
	@scripts/stamp.sh $@ flow/views.tcl $(BACKEND_SDC) -s "$(VIEW_CORNERS)"

# Stages
$(BACKEND_DIR)/4_1_stitch.odb: $(BACKEND_DIR)/3_2_place_detail.odb $(BACKEND_STAMPS)/stitch.stamp
	$(call backend_openroad,flow/scan_stitch.tcl,4_1_stitch)

$(BACKEND_DIR)/4_2_cts.odb: $(BACKEND_DIR)/4_1_stitch.odb $(BACKEND_STAMPS)/cts.stamp
	$(call backend_openroad,flow/cts.tcl,4_2_cts)

$(BACKEND_DIR)/5_1_route_global.odb: $(BACKEND_DIR)/4_2_cts.odb $(BACKEND_STAMPS)/route_global.stamp
	$(call backend_openroad,flow/route_global.tcl,5_1_route_global)

$(BACKEND_DIR)/5_2_route.odb $(BACKEND_DIR)/5_2_route.spef &: $(BACKEND_DIR)/5_1_route_global.odb $(BACKEND_STAMPS)/route.stamp
	$(call backend_openroad,flow/route_detail.tcl,5_2_route)

# The ECO stage repairs on extracted parasitics and leaves a placed database
# with guides and no wires, which the route stage's script then routes whole.
$(BACKEND_DIR)/5_3_eco_place.odb: $(BACKEND_DIR)/5_2_route.odb $(BACKEND_DIR)/5_2_route.spef $(BACKEND_STAMPS)/eco.stamp
	$(call backend_openroad,flow/eco.tcl,5_3_eco_place)

$(BACKEND_DIR)/5_3_eco.odb $(BACKEND_DIR)/5_3_eco.spef &: $(BACKEND_DIR)/5_3_eco_place.odb $(BACKEND_STAMPS)/route.stamp
	export ROUTE_INPUT=5_3_eco_place ROUTE_OUTPUT=5_3_eco; \
	$(call backend_openroad,flow/route_detail.tcl,5_3_eco)

# The hold ECO mends the hold misses that the ECO route leaves, on its
# extracted parasitics, and leaves a placed database with guides and no
# wires, which the route stage's script routes whole.
$(BACKEND_DIR)/5_4_hold_place.odb: $(BACKEND_DIR)/5_3_eco.odb $(BACKEND_DIR)/5_3_eco.spef $(BACKEND_STAMPS)/hold_eco.stamp
	$(call backend_openroad,flow/hold_eco.tcl,5_4_hold_place)

$(BACKEND_DIR)/5_4_hold.odb $(BACKEND_DIR)/5_4_hold.spef &: $(BACKEND_DIR)/5_4_hold_place.odb $(BACKEND_STAMPS)/route.stamp
	export ROUTE_INPUT=5_4_hold_place ROUTE_OUTPUT=5_4_hold; \
	$(call backend_openroad,flow/route_detail.tcl,5_4_hold)

# The last hold round (HOLD_LAST) runs the hold ECO's script as it is, in a
# folder of its own where the hold route's database and SPEF stand under the
# names that the script reads, with the trim off, its own margin and its own
# reports; the route stage's script then routes it there.
$(HOLD_LAST_DIR)/5_4_hold_place.odb: $(BACKEND_DIR)/5_4_hold.odb $(BACKEND_DIR)/5_4_hold.spef $(BACKEND_STAMPS)/hold_last.stamp
	mkdir -p $(HOLD_LAST_DIR) $(BACKEND_REPORTS)/hold_last
	ln -sfn ../5_4_hold.odb $(HOLD_LAST_DIR)/5_3_eco.odb
	ln -sfn ../5_4_hold.spef $(HOLD_LAST_DIR)/5_3_eco.spef
	export FLOW_DIR=$(HOLD_LAST_DIR) REPORT_DIR=$(BACKEND_REPORTS)/hold_last HOLD_ECO_TRIM=0 HOLD_ECO_MARGIN=$(HOLD_LAST_MARGIN); \
	$(call backend_openroad,flow/hold_eco.tcl,5_5_hold_place)

$(HOLD_LAST_DIR)/5_4_hold.odb $(HOLD_LAST_DIR)/5_4_hold.spef &: $(HOLD_LAST_DIR)/5_4_hold_place.odb $(BACKEND_STAMPS)/route.stamp
	export FLOW_DIR=$(HOLD_LAST_DIR) REPORT_DIR=$(BACKEND_REPORTS)/hold_last ROUTE_INPUT=5_4_hold_place ROUTE_OUTPUT=5_4_hold; \
	$(call backend_openroad,flow/route_detail.tcl,5_5_hold)

FINAL_FILES := $(addprefix $(BACKEND_DIR)/6_final.,odb def v spef gds)
$(FINAL_FILES) &: $(BACKEND_DIR)/$(FINAL_INPUT).odb $(BACKEND_STAMPS)/final.stamp
	$(call backend_openroad,flow/final.tcl,6_final)

# Liberty views are written one corner a session, because with several
# corners loaded the fast view takes the slow corner's clock-to-output. The
# kit's extraction rules have one corner, so one SPEF serves every corner.
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
  $(addprefix $(VIEWS_DIR)/$(DESIGN).,lef v sdc) $(VIEWS_DIR)/$(DESIGN)_shift.sdc
$(VIEW_FILES) &: $(BACKEND_DIR)/6_final.odb $(BACKEND_DIR)/6_final.spef $(BACKEND_STAMPS)/views.stamp
	@mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS) shift; do \
	  export VIEW_CORNER=$$corner; \
	  $(call backend_openroad,flow/views.tcl,6_views_$$corner); \
	done
	cp $(BACKEND_DIR)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(BACKEND_DIR)/6_final.spef $(VIEWS_DIR)/$(DESIGN).spef

# Hand-off views read back
# Each bad case must fail with every message given for it (separated by |),
# and a missing view must fail too, before the real views are checked. The
# views are no prerequisites here, so that a check never starts the flow.
VIEW_CHECK       = $(OPENROAD) -no_init -no_splash -exit scripts/check_views.tcl
VIEW_CHECK_DIR  := $(BACKEND_DIR)/check_views
VIEW_CASES      := tests/cases/views
VIEW_LIBS       := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
LEF_CASE_FAULTS := pin s_axis_tvalid is on the north side, expected west|no obstruction on M3
GDS_CASE_FAULTS := fakeram_256x128: 4 instances, expected 5|7 macro instances in the GDS, expected 8

define expect_view_failure
	@if env $(2) $(VIEW_CHECK) > $(VIEW_CHECK_DIR)/$(1).log 2>&1; then \
	  cat $(VIEW_CHECK_DIR)/$(1).log; echo "check-views: the $(1) case passed"; exit 1; fi
	@messages='$(strip $(3))'; IFS='|'; for message in $$messages; do \
	  grep -F "$$message" $(VIEW_CHECK_DIR)/$(1).log \
	    || { cat $(VIEW_CHECK_DIR)/$(1).log; echo "check-views: the $(1) case failed for another reason"; exit 1; }; \
	done
endef

check-views:
	@mkdir -p $(VIEW_CHECK_DIR)
	$(call expect_view_failure,pin_wrong_side,VIEW_PARTS=lef VIEW_LEF=$(VIEW_CASES)/pin_wrong_side.lef,$(LEF_CASE_FAULTS))
	$(PYTHON_EXE) $(VIEW_CASES)/seven_macros.py $(VIEW_CHECK_DIR)/seven_macros.gds
	$(call expect_view_failure,seven_macros,VIEW_PARTS=gds VIEW_GDS=$(VIEW_CHECK_DIR)/seven_macros.gds,$(GDS_CASE_FAULTS))
	$(call expect_view_failure,missing_lib,VIEW_PARTS=lib VIEW_LIBS=$(VIEW_CHECK_DIR)/missing.lib,no such file)
	VIEW_PARTS="lib lef netlist sdc gds" VIEW_LIBS="$(VIEW_LIBS)" VIEW_LEF=$(VIEWS_DIR)/$(DESIGN).lef VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	  VIEW_SDC=$(VIEWS_DIR)/$(DESIGN).sdc VIEW_GDS=$(VIEWS_DIR)/$(DESIGN).gds VIEW_DATABASE=$(BACKEND_DIR)/6_final.odb \
	  $(VIEW_CHECK)

# Liberty views against our own timing of the same database, into runs/views.rst
# VIEWS_SOURCE names the run that the database comes from, for the page.
VIEWS_SOURCE ?= the second full pass (commit 225870d)
SPOT_DIR     := $(BACKEND_DIR)/spot_check

views-table:
	@mkdir -p $(SPOT_DIR)
	rm -f $(SPOT_DIR)/spot_*.txt
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_CORNER=$$corner SPOT_DIR=$(SPOT_DIR); \
	  $(call backend_openroad,scripts/liberty_spot_check.tcl,spot_check_$$corner); \
	  grep "^$$corner " $(BACKEND_LOGS)/spot_check_$$corner.log; \
	done
	VIEWS_TABLE=runs/views.rst VIEWS_SOURCE="$(VIEWS_SOURCE)" VIEW_CORNERS="$(VIEW_CORNERS)" SPOT_DIR=$(SPOT_DIR) \
	  tclsh scripts/liberty_spot_check.tcl

# Clock arrivals at SS of every register of ARRIVALS_CLOCK (clk by default) on
# ARRIVALS_DB, with ARRIVALS_SPEF if given, each with its clock path, into
# ARRIVALS_OUT: a report for finding the branches that set the skew.
ARRIVALS_DIR := $(BACKEND_DIR)/clock_arrivals
clock-arrivals: $(BUILD_DIR)/grade/grade.sdc
	@mkdir -p $(ARRIVALS_DIR)
	REPORT_DIR=$(ARRIVALS_DIR) ARRIVALS_DB=$(ARRIVALS_DB) ARRIVALS_SPEF=$(ARRIVALS_SPEF) ARRIVALS_OUT=$(ARRIVALS_OUT) \
	  ARRIVALS_CLOCK=$(ARRIVALS_CLOCK) $(OPENROAD) -no_init -no_splash -exit scripts/clock_arrivals.tcl

# Targets
.PHONY: stitch cts route_global route eco hold-eco hold-last final views signoff check-views views-table clock-arrivals
stitch: $(BACKEND_DIR)/4_1_stitch.odb
cts: $(BACKEND_DIR)/4_2_cts.odb
route_global: $(BACKEND_DIR)/5_1_route_global.odb
route: $(BACKEND_DIR)/5_2_route.odb
eco: $(BACKEND_DIR)/5_3_eco.odb
hold-eco: $(BACKEND_DIR)/5_4_hold.odb
hold-last: $(HOLD_LAST_DIR)/5_4_hold.odb
final: $(FINAL_FILES)
views: $(VIEW_FILES)

# Sign-off runs the command and then our own checks, and fails at the end if
# any of them failed, so that one run lists every miss (-k: a failing trunk
# check stopped check-own before its cell, scan and four-state checks in the
# release run, which were then run by hand).
PROJECT_CHECKS ?= check-grade check-floorplan check-own check-views
signoff: final views
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory -k $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
