Seventh pass: a hold ECO on the routed database, and why the trim drifted
=========================================================================

The sixth pass (``runs/backend-6.rst``) took ``clk`` skew to 71.6 ps at SS
but missed hold by 4.4 to 4.6 ps on scan hops after the ECO route, and its
gated branches came 16 ps earlier after that route than on the ECO's timing.
This record covers the hold ECO stage that the flow now ends with, the cause
of the drift, and the runs.

Hold ECO stage
--------------

``flow/hold_eco.tcl`` (stage ``5_4_hold_place``, then the route stage's
script as ``5_4_hold``) reads the ECO route's database and its extracted
SPEF for each corner, the nets it adds estimated from placement, and repairs
every endpoint under the ECO's hold margin (5 ps) at SS or FF with
``repair_timing -hold``, the reset ports timed as in every hold repair of
the flow; scan inputs that it leaves get delay cells of their own
(``repair_scan_hold``). Only new and resized cells move. The nets whose pins
changed get new guides, every other net keeps its guide, and every wire
goes: the route stage's script routes the block again, as after the ECO
stage.

**First version, at 56ad509: a local route.** Only the changed nets and all
nets of every cell within 0.5 um of a changed one lost their wires, since an
ECO route of the third pass had stopped with ``DRT-1231`` on a scan pin beside
a changed cell. In a copy of the sixth pass's build folder (stamps kept every
stage up to the ECO route), the stage found 25 endpoints under 5 ps on the
ECO route's SPEF (worst -4.6 ps at SS and -4.4 ps at FF, the sign-off
misses), put in 24 hold buffers and left none under 0 on its own timing, and
cleared the wires of 629 nets (48 changed, the rest of 314 neighbouring
cells); 232 s, 3.4 GB. Its route did not end: the router's iterations each
ran over the whole block, 22 and 24 minutes for the first two (1,760 and 982
violations, most of them M1 and M2 spacing), and after an hour, in the third,
it stopped with ``DRT-1231`` on the scan enable pins of
``u_bank1.resolve_use_absolute`` and a fill FIFO word of ``u_mem_port`` at
974 violations (3,602 s, 27.2 GB).

**Second version, at 48bd660: the whole block again.** The stage clears
every wire, as the ECO stage does, which routed clean on every pass. In the
same folder it again put in 24 hold buffers (151 s, 3.3 GB), and the route
took 4,620 s at 14 threads (26.3 GB; 15,342, 1,871 and 13 violations after
its first three iterations, then 0). On the final database our clock report
gave ``clk`` skew 71.2 ps at SS (376.7 to 447.8 ps) and 45.1 ps at FF, and
macro leads of 26.9 to 67.9 ps at SS and 10.3 to 41.0 ps at FF, as on the
sixth pass. ``make signoff`` met hold in both modes at every corner (worst
+4.8 ps at FF, +10.4 ps at TT, +19.0 ps at SS), but setup missed at SS by
0.73 ps on one endpoint, ``result_slot1[1]`` to ``u_stream_in.held[79]``
(+2.6 ps on the ECO route, which the hold cells did not touch): the route
itself moved it. Every other check that had run passed (lock, size,
placement, structure, design, grid, equiv, parasitics, electrical, corners,
crossings, lvs, coverage, bench and power); the run was stopped there, with
the verdict known, to give the machine to the next run.

**Third version, at 3a1451e: setup too.** The stage first repairs every
endpoint under 5 ps of setup slack at SS or FF (``ECO_LAST_SETUP_MARGIN``)
and keeps that margin in its hold repair. On the same ECO route it found
three endpoints under 5 ps (``u_slots.slots[11].u_slot.leave_end`` +1.6 ps,
``u_stream_in.held[79]`` +2.6 ps, ``u_stream_in.words[63].room`` +3.9 ps),
resized four cells, and put in 24 hold buffers.

Seventh pass
------------

The build folder: every stage up to the first route (``5_2_route``) ran
from an empty folder at 0386a52 (the sixth pass's clean build), the ECO stage
and its route at 09c1d64, and the hold ECO onward at 3a1451e, by
``make signoff SIGNOFF_FLAGS=--record`` in a copy of that folder. The stage
stamps hold each stage's scripts, inputs and settings by content, and at
3a1451e they were unchanged for every stage before the hold ECO (make reran
only the hold ECO, its route and what follows), so the folder holds what a
build from empty at 3a1451e gives at the same thread counts.

Hold ECO stage: 256 s, 3.3 GB (three setup endpoints under 5 ps, four cells
resized; 25 hold endpoints under 5 ps, 24 hold buffers; 58 nets changed). Its
route: 5,179 s at 14 threads, 26.6 GB, 0 violations. Final stage 206 s.

On the final database (our clock report, ``final_clocks.rpt``):

=================== ==================== ====================
Figure              SS                   FF
=================== ==================== ====================
``clk`` flip-flops  377.5 to 447.2 ps,   226.9 to 271.2 ps,
                    skew 69.7 ps         skew 44.3 ps
macro leads         27.2 to 67.5 ps      10.6 to 40.9 ps
``cfg_clk`` skew    4.4 ps               3.7 ps
``mem_clk`` skew    21.8 ps              15.8 ps
=================== ==================== ====================

Bank 1's macros stay late (way 1 27.2 ps, way 0 31.9 ps, tag 41.4 ps at SS;
10.6, 20.8 and 25.5 ps at FF); the other six lie from 51.8 to 67.5 ps at SS.

Sign-off (``make signoff SIGNOFF_FLAGS=--record``): **SIGNOFF PASS**, 28
checks passed (not applicable: frozen, antenna, rebuilt, levels, faults,
record). Slack: setup +6.8 ps at SS, +118.3 ps at TT, +146.8 ps at FF in the
functional mode (shift +4.94 ns at SS); hold met in both modes at every
corner, +4.4 ps at FF, +9.9 ps at TT, +18.5 ps at SS. IR drop 2.22% on the
worst rail (15.5 mV); lines 99.1%, branches 98.3%; mutants 30 of 30 and 19
of 20 (control mutant 96 survives, as before).

Our own checks: cells 68,931 (+16.8% against the planned 59,000; 48,070
synthesis, 14,994 repair buffers, 1,395 clock tree, 4,393 hold, 79 ties),
SLVT 5.8% and starting utilization 56.1% pass; scan shift (eight chains,
9,303 flip-flops) and four-state reset pass on the final netlist (and the
four-state run on the RTL); the grade and floorplan checks pass; the views
check passes (49 passed, its three bad views failing as they should). The
trunk check fails: ``clk`` 94.9% of 5,615.4 um (994 pins, 0.29 um of M2 to
M4 a pin near pins), ``cfg_clk`` 92.7% of 166.9 um, ``mem_clk`` 94.6% of
401.2 um, 94.8% in all. ``make views-table`` wrote the Liberty spot check of
this database (``runs/views.rst``), and ``make final-image`` the routed
picture (``runs/routed.png``).

What the hold ECO costs: one more route of the whole block (86 minutes at
14 threads here), since a local route did not end.

Why the branches drifted
------------------------

Clock arrivals at SS were read at every clock pin in three scratch timing
sessions of the sixth pass's build: the first route (``5_2_route`` with its
SPEF), the ECO's own model at its end (``5_3_eco_place`` with placement
estimates under the trim's mended SPEF, as the ECO stage last timed it), and
the ECO route (``5_3_eco`` with its SPEF). Over the 8,052 flip-flops the ECO
route came 5.3 ps earlier than the ECO's model on average, from 19.8 ps
earlier to 4.9 ps later. The earliest branches are those under tap
``clk_trunk_0100``, and the difference grows along its path from the root:

===================================== ===== ========= =========
Pin (SS, ps)                          first ECO model ECO route
===================================== ===== ========= =========
``clk_trunk_0/Y``                     103.0 102.3     100.7
``clk_trunk_01/A``                    113.9 113.0     104.4
``clk_trunk_010/A``                   147.5 145.6     131.8
``clkbuf_0_clk_trunk_0100_out/Y``     312.2 335.2     325.1
``clkbuf_4_3_0_clk_trunk_0100_out/A`` 369.9 384.8     365.0
===================================== ===== ========= =========

The first jump is the wire of ``clk_trunk_0_out`` from ``clk_trunk_0`` to
``clk_trunk_01``: 10.7 ps on the ECO's model, 3.7 ps after the ECO route.
The first route had laid that net over 103.7 um (M5 25.4, M6 49.6, M7 27.7;
15.8 fF) between drivers and loads about 52 um apart: ``clk_trunk_0`` at
(48.3, 110.4), ``clk_trunk_00`` at (30.2, 108.3), ``clk_trunk_01`` at (80.1,
112.9) um. The trim put a stage (``clock_trim_440771``) in front of
``clk_trunk_00``, beside it, so the net's pins changed; the ECO stage gave
it new guides, and the ECO route laid it over 54.0 um (8.6 fF). The trim's
mended SPEF had kept the old 103.7 um wire with the stage's input in
``clk_trunk_00``'s place. ``clknet_0_clk_trunk_0100_out``, which the trim
also changed, went from 77.5 to 61.5 um the same way (9.6 to 7.6 fF), and
its loads' wire delay from about 11.5 to 5.5 ps.

So the nets that the trim changes are laid again along new guides, and the
old wire, detours included, is no model for them. That also bears on the
sixth pass's second fix, which estimated those nets from placement and was
stopped because a stage then moved its own branch by only 5 to 14 ps: the
estimate sped up the split net's driver for every branch on it. The ECO
route shows that speed-up too: ``clk_trunk_01``, the branch beside the one
that took the stage, came 9.5 ps earlier than on the first route, where the
mended model had it 0.9 ps earlier; the branch behind the stage came 28.0 ps
later (32.4 ps on the mended model).

Trial: estimate the nets that the trim changes
----------------------------------------------

At fbe18b8 the trim left every net whose pins it changed out of the SPEF,
estimated from placement (``ECO_TRIM_CHANGED_NETS = estimate``), and the ECO
stage ran in a copy of the sixth pass's build folder up to ``5_2_route``. The
trim measured 14.3, 5.0 and 14.5 ps a stage in its three rounds, as the
sixth pass's stopped trial had: each split sped up the estimated driver net
for every branch on it, so the branches it had not delayed came earlier and
the next round delayed them. The third round put stages before 22 branches,
102 flip-flops moved in all, and the trim ended at 83.3 ps of skew
on its own timing (365.0 to 448.3 ps at SS, 36 stages, 7 of them before
macros), against 54.9 ps with the mended SPEF, with 125 failing endpoints
before the ECO's repairs against 29. The run was stopped in the ECO stage
and the model reverted at aef4a09. A trim that models the split nets as the
ECO route lays them needs the trunk nets' new guides before its rounds: for
example every trunk net re-guided and estimated from the start of the ECO,
so that a split no longer changes the model of its driver. That is not yet
tried.

