# Own checks of what signoff does not measure: trunk layers, clock-path slews, cells, scan shift, four-state reset

OWN_DIR      := $(BUILD_DIR)/own
OWN_CASES    := tests/cases
OWN_LEFS     := $(TECH_LEF) $(CELL_LEFS)
OWN_OPENROAD := $(OPENROAD) -no_init -no_splash -exit
OWN_TRUNK_CASES := $(OWN_CASES)/check_trunk_layers
OWN_TRUNK_CHECK := LEFS="$(OWN_LEFS)" CLOCK_PORTS=clk $(OWN_OPENROAD) scripts/check_trunk_layers.tcl
comma := ,
OWN_SLEW_CASES := $(OWN_CASES)/check_clock_slews
OWN_SLEW_CASE_CHECK := LEFS="$(OWN_LEFS)" LIBS="$(SYNTH_LIBS)" SDC=$(OWN_SLEW_CASES)/case.sdc PARASITICS=placement \
  RC_SCRIPT=$(SET_RC_TCL) LIMIT_PS=45 $(OWN_OPENROAD) scripts/check_clock_slews.tcl

# Newest database or netlist of each kind. When none exists the first name is
# given, so that the check fails on a missing file.
newest = $(firstword $(wildcard $(1)) $(firstword $(1)))
OWN_ROUTED_DB    := $(call newest,$(addprefix $(FLOW_DIR)/,6_final.odb hold_last/5_4_hold.odb 5_4_hold.odb 5_3_eco.odb 5_2_route.odb))
OWN_PLACED_DB    := $(call newest,$(addprefix $(FLOW_DIR)/,6_final.odb 5_4_hold.odb 5_3_eco.odb 5_2_route.odb 4_2_cts.odb \
                      4_1_stitch.odb 3_2_place_detail.odb 3_1_place_global.odb))
OWN_FLOORPLAN_DB := $(FLOW_DIR)/2_2_floorplan.odb
OWN_SCAN_DESIGN  := $(call newest,$(addprefix $(FLOW_DIR)/,6_final.v 5_4_hold.odb 5_3_eco.odb 5_2_route.odb 4_2_cts.odb \
                      4_1_stitch.odb))
OWN_NETLIST      := $(call newest,$(FLOW_DIR)/6_final.v $(FLOW_DIR)/1_synth.v)

.PHONY: check-own check-own-selftest check-own-trunk check-own-clock-slews check-own-cells check-own-scan check-own-four-state

# Real build products
check-own: check-own-trunk check-own-clock-slews check-own-cells check-own-scan check-own-four-state

check-own-trunk:
	ROUTED_DB=$(OWN_ROUTED_DB) $(OWN_OPENROAD) scripts/check_trunk_layers.tcl

# Every clock-path pin against the SDC's clock limit, in both modes at SS, TT
# and FF on the final database and its SPEF, the three corners of a mode side
# by side. Each session's list of pins over the limit goes to $(OWN_DIR).
OWN_FINAL_DB   := $(FLOW_DIR)/6_final.odb
OWN_FINAL_SPEF := $(FLOW_DIR)/6_final.spef
check-own-clock-slews:
	@mkdir -p $(OWN_DIR); status=0; \
	for mode in func shift; do \
	  pids=""; \
	  for corner in SS TT FF; do \
	    case $$corner in SS) libs="$(SYNTH_LIBS)";; TT) libs="$(TYPICAL_LIBS)";; FF) libs="$(FAST_LIBS)";; esac; \
	    LIBS="$$libs $(MACRO_LIBS)" DESIGN_DB=$(OWN_FINAL_DB) PARASITICS=$(OWN_FINAL_SPEF) SDC=constraints/$$mode.sdc \
	      LIMIT_PS="$(MAX_TRANSITION_CLOCK_PS)" LABEL=$$mode/$$corner REPORT=$(OWN_DIR)/clock_slews_$${mode}_$$corner.rpt \
	      $(OWN_OPENROAD) scripts/check_clock_slews.tcl > $(OWN_DIR)/clock_slews_$${mode}_$$corner.log 2>&1 & \
	    pids="$$pids $$!:$$mode/$$corner"; \
	  done; \
	  for item in $$pids; do \
	    wait $${item%%:*} || status=1; \
	    log=$(OWN_DIR)/clock_slews_$$(echo $${item#*:} | tr / _).log; \
	    grep -E '^(clock slews|  over|PASS|FAIL)' $$log || { tail -n 20 $$log; echo "FAIL: $${item#*:}: no result in $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

check-own-cells:
	PLACED_DB=$(OWN_PLACED_DB) FLOORPLAN_DB=$(OWN_FLOORPLAN_DB) $(OWN_OPENROAD) scripts/check_cells.tcl

check-own-scan:
	scripts/scan_shift_sim.sh $(OWN_SCAN_DESIGN)

check-own-four-state:
	scripts/four_state_sim.sh --rtl
	scripts/four_state_sim.sh $(OWN_NETLIST)

# Each check on its bad case
# $(1) case name, $(2) command, $(3) messages that the failure must print,
# separated by |. A pass, or a failure without every message, fails the target.
define expect_failure
	@mkdir -p $(OWN_DIR)/selftest
	@if $(2) >$(OWN_DIR)/selftest/$(1).log 2>&1; then \
	  cat $(OWN_DIR)/selftest/$(1).log; echo "check-own-selftest: $(1) passed"; exit 1; fi
	@messages='$(strip $(3))'; IFS='|'; for message in $$messages; do \
	  grep -F "$$message" $(OWN_DIR)/selftest/$(1).log \
	    || { cat $(OWN_DIR)/selftest/$(1).log; echo "check-own-selftest: $(1) failed for another reason"; exit 1; }; \
	done
endef

# The trunk and scan checks must also pass their good cases, so that a check
# which always fails is caught.
check-own-selftest:
	$(call expect_failure,trunk_on_m2,ROUTED_DB=$(OWN_TRUNK_CASES)/trunk_on_m2.def $(OWN_TRUNK_CHECK),\
	  clk: trunk share 43.0% on M5 to M7 is below 95%)
	$(call expect_failure,gated_trunk_on_m2,ROUTED_DB=$(OWN_TRUNK_CASES)/gated_trunk_on_m2.def $(OWN_TRUNK_CHECK),\
	  2 below clock gates|clk: trunk share 46.3% on M5 to M7 is below 95%)
	$(call expect_failure,mixed_trunk_on_m2,ROUTED_DB=$(OWN_TRUNK_CASES)/mixed_trunk_on_m2.def $(OWN_TRUNK_CHECK),\
	  1 also driving sinks|clk: trunk share 43.0% on M5 to M7 is below 95%)
	$(call expect_failure,clock_into_logic,ROUTED_DB=$(OWN_TRUNK_CASES)/clock_into_logic.def $(OWN_TRUNK_CHECK),\
	  net clk_trunk drives u_logic/A (NAND2xp33_ASAP7_75t_L)$(comma) neither a clock cell nor a clock pin)
	$(call expect_failure,dead_clock_buffers,ROUTED_DB=$(OWN_TRUNK_CASES)/dead_clock_buffers.def $(OWN_TRUNK_CHECK),\
	  clock cell u_dead0 (BUFx4_ASAP7_75t_L) on net clk_trunk has no output net|net clk_dead drives no clock cell and no clock pin)
	$(call expect_failure,no_clock_tree,ROUTED_DB=$(OWN_TRUNK_CASES)/no_clock_tree.def $(OWN_TRUNK_CHECK),\
	  clk: no trunk net|no routed trunk wire on any clock)
	$(call expect_failure,missing_clock_port,ROUTED_DB=$(OWN_TRUNK_CASES)/trunk_on_m6.def \
	  LEFS="$(OWN_LEFS)" CLOCK_PORTS="clk ref_clk" $(OWN_OPENROAD) scripts/check_trunk_layers.tcl,\
	  ref_clk: no clock port or no net on it)
	ROUTED_DB=$(OWN_TRUNK_CASES)/trunk_on_m6.def $(OWN_TRUNK_CHECK)
	ROUTED_DB=$(OWN_TRUNK_CASES)/gated_trunk_on_m6.def $(OWN_TRUNK_CHECK)
	$(call expect_failure,trunk_missing_db,ROUTED_DB=$(OWN_DIR)/selftest/missing.odb \
	  $(OWN_OPENROAD) scripts/check_trunk_layers.tcl,no such file)
	$(call expect_failure,long_clock_net,DESIGN_DB=$(OWN_SLEW_CASES)/long_clock_net.def LABEL=long_clock_net/SS \
	  $(OWN_SLEW_CASE_CHECK),FAIL: long_clock_net/SS: 17 clock-path pins over 45 ps)
	DESIGN_DB=$(OWN_SLEW_CASES)/short_clock_net.def LABEL=short_clock_net/SS $(OWN_SLEW_CASE_CHECK)
	$(call expect_failure,clock_slews_missing_db,DESIGN_DB=$(OWN_DIR)/selftest/missing.odb LABEL=missing/SS \
	  $(OWN_SLEW_CASE_CHECK),missing/SS: no such file)
	$(call expect_failure,slvt_heavy,PLACED_DB=$(OWN_CASES)/check_cells/slvt_heavy.def \
	  FLOORPLAN_DB=$(OWN_CASES)/check_cells/slvt_heavy.def LEFS="$(OWN_LEFS)" \
	  $(OWN_OPENROAD) scripts/check_cells.tcl,SLVT share 50.0% is over 28%)
	$(call expect_failure,broken_chains,scripts/scan_shift_sim.sh $(OWN_CASES)/scan_shift_sim/broken_chains.v \
	  $(OWN_DIR)/selftest/broken_chains,\
	  chain 3 is broken: no known bit|chain 5 has the wrong parity|chain 6 is broken: its pattern was lost|chain 7 does not exist)
	scripts/scan_shift_sim.sh $(OWN_CASES)/scan_shift_sim/good_chains.v $(OWN_DIR)/selftest/good_chains
	$(call expect_failure,x_control,scripts/four_state_sim.sh $(OWN_CASES)/four_state_sim/x_control.v \
	  $(OWN_DIR)/selftest/x_control,FAIL: m_axis_tvalid carries X or Z)
	@echo "check-own-selftest: every own check fails on its bad case for the expected reason"

clean::
	rm -rf $(OWN_DIR)
