# Back-end settings for dfa_engine, by stage

# Common
# Recursive on purpose: SYNTH_LIBS and MACRO_LEFS are defined later, in mk/flow.mk.
BACKEND_THREADS      ?= 4
ROUTE_THREADS        ?= 14
FAST_LIBS             = $(subst _SS_,_FF_,$(SYNTH_LIBS))
TYPICAL_LIBS          = $(subst _SS_,_TT_,$(SYNTH_LIBS))
CELL_GDS              = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# Scan stitching
# One clock per chain, chain 0 first.
SCAN_CHAIN_CLOCKS    ?= clk clk clk clk clk clk cfg_clk mem_clk
SCAN_STRIP_HEIGHT    ?= 5.4
SCAN_PORT_BUFFER     ?= BUFx2_ASAP7_75t_L
# scan_out is the chain's last output ANDed with scan_en
SCAN_OUT_GATE        ?= AND2x2_ASAP7_75t_L

# Clock tree
CTS_BUFFERS          ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_ROOT_BUFFER      ?= BUFx12_ASAP7_75t_L
CTS_SINK_CLUSTER     ?= 12
CTS_SINK_DIAMETER    ?= 20
# Longest wire between clock buffers, in um
CTS_BUFFER_DISTANCE  ?= 40
CTS_OPTIONS          ?=
# Clocks whose trunk our own script builds, its cuts from the root down, and its buffer
CLOCK_TRUNK_CLOCKS   ?= clk
CLOCK_TRUNK_AXES     ?= x x y y
CLOCK_TRUNK_BUFFER   ?= BUFx16f_ASAP7_75t_L
# Flip-flops further than this from the middle of their tap's share get a tap of their own (um, 0: none;
# see split_far_sinks in flow/clock_trunk.tcl for why it is off)
CLOCK_TAP_RADIUS     ?= 0
# A clock gate whose registers span more (width plus height, um) is cloned
CLOCK_GATE_SPAN      ?= 50
# A clock net's loads above the SDC's clock limit less SLEW_MARGIN percent get
# a buffer of their own (see flow/clock_split.tcl)
CLOCK_SPLIT_BUFFER   ?= BUFx12_ASAP7_75t_L
BALANCED_CLOCKS      ?= clk cfg_clk
CLOCK_BALANCE_BUFFER ?= BUFx4_ASAP7_75t_L
# Distance between consecutive stages of a clock's balance chain, in um
CLOCK_BALANCE_STEP   ?= 12
# A leaf clock buffer further than this from the middle of its registers moves there (um)
CLOCK_LEAF_OFFSET    ?= 5
MACRO_CLOCK_LEAD     ?= 60
MACRO_CLOCK_BUFFER   ?= BUFx12f_ASAP7_75t_L
CLOCK_PORT_BUFFER    ?= BUFx16f_ASAP7_75t_L
# Design repair aims this many percent under the slew and capacitance limits
SLEW_MARGIN          ?= 15
SETUP_MARGIN         ?= 5
HOLD_MARGIN          ?= 10
HOLD_BUFFER_PERCENT  ?= 5
SCAN_HOLD_CELL       ?= HB3xp67_ASAP7_75t_L
HOLD_CELLS           ?= */HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L

# Global route
ROUTE_ADJUSTMENTS    ?= M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2

# Detailed route
DROUTE_END_ITER      ?= 40

# ECO
# More failing endpoints than this is a placement or tree problem, not an ECO.
ECO_MAX_ENDPOINTS    ?= 600
# The fourth pass's ECO repaired to 63 ps (a margin of 10), and the route
# afterwards brought pins that had been under the limit to 71.6 ps
# (_50369_/A2 and five like it): 20 leaves room for that.
ECO_SLEW_MARGIN      ?= 20
# Repeater for a net whose routed slew repair_design leaves (see eco.tcl)
ECO_REPEATER_CELL    ?= BUFx4f_ASAP7_75t_L
# Threads of the ECO stage's repair session; its route runs on ROUTE_THREADS
# in a session of its own, as the first route does.
ECO_THREADS          ?= 8
ECO_HOLD_MARGIN      ?= 5
# The route after the ECO moved endpoints repaired to +5 ps down to -3.0 ps
# (u_stream_in.words[28].room, fifth pass), so the ECO repairs setup to 15.
ECO_SETUP_MARGIN     ?= 15
# The hold ECO after the ECO route (flow/hold_eco.tcl) repairs setup to this
# margin and keeps it in its hold repair: that stage's own route took the
# worst endpoint from +1.6 to -0.7 ps at SS on the sixth pass's build.
ECO_LAST_SETUP_MARGIN ?= 5
# Clock skew trim before the ECO's repairs (see clock_trim.tcl): clock and
# port pairs, and the window in ps at SS that the flip-flops are brought into.
# The specification gives clk 60 ps at SS. A window of 50 gave 59.7 ps after
# the trim and 60.1 ps after the route (trim trial on the fifth pass's route),
# since a stage adds about 30 ps and a branch short of the window by less
# than half a stage gets none; 45 leaves room for both. Leaf nets of
# ECO_TRIM_LEAF_FLOPS flip-flops or more set the latest arrival; a flip-flop
# that is late, or still early after the rounds (see below), moves to a leaf net within
# ECO_TRIM_MOVE_DISTANCE um that has fewer than ECO_TRIM_MAX_LEAF_FLOPS.
ECO_TRIM_CLOCKS        ?= clk clk
ECO_SKEW_WINDOW        ?= 45
ECO_TRIM_LEAF_FLOPS    ?= 8
ECO_TRIM_MAX_LEAF_FLOPS ?= 16
ECO_TRIM_MOVE_DISTANCE ?= 25
ECO_TRIM_ROUNDS        ?= 3
# A flip-flop still this far before the latest after the rounds moves: between
# the window and the specification's 60 ps
ECO_TRIM_EARLY_LIMIT   ?= 55
# A macro whose clock lead is more than this over MACRO_CLOCK_LEAD gets
# balance stages in front of its clock buffer
ECO_MACRO_LEAD_TOLERANCE ?= 8
# The hold ECO trims the clk tree once more, with the same settings, on the
# ECO route's parasitics (1) or leaves it as that route has it (0)
HOLD_ECO_TRIM          ?= 1
# A macro whose lead is more than MACRO_CLOCK_WINDOW under MACRO_CLOCK_LEAD
# (the specification's 50 to 70 ps at SS) is fed one tree level up in the
# hold ECO, unless the branch below its old driver comes within
# MACRO_LATE_ROOM ps of the latest flip-flop
MACRO_CLOCK_WINDOW     ?= 10
MACRO_LATE_ROOM        ?= 2
# A macro still outside that window after the move gets one buffer of its
# own, of the cell here that brings its lead nearest MACRO_CLOCK_LEAD (see
# macro_half_stages in hold_eco.tcl), fastest first.
MACRO_HALF_STAGE_CELLS ?= BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L
# The hold ECO repairs hold at SS and FF to this margin, over the SDC's 8 ps
# of hold uncertainty. With 5, its route took the eighth pass's worst FF
# endpoint from +5 to +0.4 ps; and the sign-off tool's closing notes (asap7,
# at 20,000 cells and more) found hold inside a block 4 to 6 ps worse in
# flat timing at its top than alone, so the block keeps 6 ps after its route.
HOLD_ECO_MARGIN        ?= 11
# The hold ECO's own limit on endpoints: the twelfth pass's ECO route left
# 655 under the 11 ps margin (467 of them scan hops, 420 within 4 ps of it), against
# the ECO stage's 600 (ECO_MAX_ENDPOINTS).
HOLD_ECO_MAX_ENDPOINTS ?= 1000
# The last hold round runs the hold ECO's script once more, on the hold
# route's own parasitics and with the trim off, and the block is routed again
# along the same guides. The hold route lays every wire again: on the ninth
# pass it made the latest flip-flop 7.4 ps later than the hold ECO's model and
# left hold at +3.5 ps at FF, under the 6 ps above. With the clock tree left
# as it is, a route along the same guides moved the seventh pass's
# flip-flops by -3.4 to +2.4 ps, so the round repairs to the same margin.
# HOLD_LAST = 0 leaves the block as the hold route has it.
HOLD_LAST              ?= 1
HOLD_LAST_MARGIN       ?= 11

# Final
# Fillers of every flavour in use, since each cell's implant must be continued
FILL_MASTERS          = $(foreach vt,$(SYNTH_VT),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
RCX_RULES            ?= $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH         ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY      ?= fake.*
VIEW_CORNERS         ?= ss tt ff
