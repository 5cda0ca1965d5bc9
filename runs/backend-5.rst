Fifth pass: the ECO stage judges its new nets
=============================================

Release 1.0 (``runs/release-1.0.rst``) left two sign-off classes open, both
made by its ECO round: setup at SS -87.5 ps into the context table's read
enable, and 17 data slews at SS. This record covers the ECO changes, a trial
of them on the fourth pass's routed database, and the fifth pass.

Causes
------

Read on the fourth pass's databases (``5_2_route.odb`` with its SPEF, and
the release run's ``5_3_eco.odb``):

* **Setup into ``ren_in``.** The ECO session read the routed SPEF and
  nothing else, so a net that the repair changed or added had no parasitics
  (``EST-0027``, wire load models, that is no wire). The slew repair split
  the net into the context table's ``ren_in`` with four ``BUFx2``/``BUFx3``;
  the setup repair saw them as free, and routed they took 190 ps.
* **``slot_byte[73]``'s D pin (146 ps before the ECO, 140.8 ps after).**
  Its net runs 42 um from a ``BUFx8`` at x = 80 um to the flip-flop at
  x = 122 um, and is 24.5 fF routed (25.6 fF on the global-route guides).
  ``repair_design`` buffers by its Steiner estimate, which shows no miss on
  42 um, so the net kept its slew through the ECO. Where the placer put the
  flip-flop and why, against its other pins, was not read.
* **The ``m_axis_tvalid`` port (110 ps, then 107.5 ps).** The same: a
  ``BUFx6f`` at (85, 115) um drives 108 um of wire to the west-side pin
  at (0, 92) um.
* Five pins under the limit before the ECO came out of its route at up to
  71.6 ps (``_50369_/A2`` and five like it), after a repair to 63 ps.

ECO changes
-----------

All in ``flow/eco.tcl`` and the ECO settings of ``flow/backend.mk``:

* Placement estimates come first and the routed SPEF then overrides them,
  so every net that the repair changes or adds is estimated again from
  placement. Estimates from the stored global-route guides stopped the
  repair (``RSZ-0074``: detailed routing leaves some pins outside the
  guides, ``EST-0026``).
* ``repair_timing -skip_buffer_removal``: removing a buffer merges two
  routed nets, and incremental global routing then stopped on the merged
  net (``GRT-0703``).
* A net that still misses after ``repair_design`` gets a repeater
  (``BUFx4f``) halfway between its driver and its missing loads. A clock
  net gets its driver sized up instead, until its loads are half the
  margin under the limit or the largest buffer is reached.
* Slew margin 20 ps (was 10), for the route's drift above; setup margin
  15 ps in the ECO (was 5), for the trial below.

Trial on the fourth pass's route (8d8709f)
------------------------------------------

In the release build folder of the fourth pass, ``make signoff`` at 8d8709f
ran the ECO stage and everything after it again; the stages before it were
unchanged by content. On the routed database: 0 failing endpoints and 45
slew misses before the ECO. The repair found 441 nets under the margin,
resized 119 cells and put 416 buffers on 329 nets; repeaters went on
``slot_byte[73]``'s D net at (101, 53) um and on ``m_axis_tvalid`` at
(42, 103) um; setup repair took 27 endpoints (4 buffers, 95 resized), hold
repair 10 buffers; 1,448 nets changed. In the session, setup into ``ren_in``
read -63.2 ps before its repair and +12.5 ps after it in an earlier
repair-only session on the same database (slew margin 10, stopped before
placement). The route of the whole block
took 2,809 s at 14 threads (26.1 GB), 0 violations.

Sign-off of that build (``make signoff``, not recorded)::

    SIGNOFF FAIL dfa_engine (not signed off): 26 passed; failed: record; open: slack, electrical

``record`` failed because the run was not recorded, so its figures differ
from ``runs/signoff.csv``. What was left:

* setup at func SS -3.0 ps on 4 endpoints (from ``result_next_line1`` to
  ``u_stream_in.words[28].room``, through two of the new wire buffers);
  TT +118.5 ps, FF +147.0 ps; hold met in both modes at every corner
  (+4.7 ps at FF);
* data slews: 3 pins at SS, 70.3 to 71.7 ps, all inputs of trunk buffers on
  ``clknet_0_clk_trunk_0100_out`` (a ``BUFx12`` driving 16 trunk buffers,
  32 fF), which the trial left to the clock stage; none at TT or FF;
* cells 68,847 (48,065 synthesis, 14,991 repair buffers, 1,402 clock tree,
  4,310 hold, 79 ties), SLVT 5.7%; IR drop 2.22%;
* clock-trunk share 94.8% (``clk`` 94.9%, ``cfg_clk`` 92.7%, ``mem_clk``
  94.6%), against 95.0% (95.1%, 93.2%, 95.3%) before: the ECO route lays the
  clock nets again too, and their pin access on M2 to M4 moves with it.

Setup missed by 3 ps after a repair to +5 ps, so the ECO now repairs setup
to 15 ps. On the routed SPEF, sizing the trunk net's driver gave 69.8 ps
(``BUFx12f``), 65.3 ps (``BUFx16f``) and 63.0 ps (``BUFx24``) at its worst
load, so the clock-net step sizes until half the margin is left. Both went
into ed6d597; a repair-only session at ed6d597 on the same database sized
the driver to ``BUFx24`` and left no slew miss before placement.

``cfg_clk`` trunk
-----------------

Per net on the release database, ``cfg_clk``'s 11.4 um on M2 to M4 is
3.2 um on ``clknet_0_cfg_clk`` (the tree builder's root, from
``clkbuf_0_cfg_clk`` to eight ``BUFx12`` within 15 um), 0.5 um on the
hop from the last balance stage to the port buffer, which stand 0.6 um
apart, and 0.2 to 1.8 um of pin access on each of the 14 ``BUFx4``
balance stages, which run 12 um apart in a zigzag and delay ``cfg_clk`` to
``clk``'s insertion. Fewer, stronger stages and a root net routed from the
trunk layers down are the next attempts; neither was run in this pass.

Trial: clock-tree wires kept through the ECO route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the ECO route moved each clock's share (below), a trial kept the
wires of every clock net whose pins are all on clock buffers, inverters and
gates (537 nets; the nets that the ECO changed lost theirs as before) and
routed the rest. It ran on a copy of the fifth pass's routed database and
SPEF with ed6d597's ECO stage and this one change (a scratch copy of the
script, not in the flow), and the route script at 14 threads. The route
had 16,332 violations after its first iteration and 2,210 after its second
(the fifth pass's ECO route with every wire removed: 15,102 and 1,798, and
2,311 s in all), ended with 0 in 57 min, and the trunk share fell: ``clk`` 94.5%, ``cfg_clk`` 89.8%, ``mem_clk`` 89.9%,
94.1% in all, against 94.99%, 92.8%, 93.9% and 94.9% with every wire
removed. Where the added length lies was not read; the router's repair
around the kept wires is the likely place. Timing of the trial
was not read. The change stays out of the flow.

Fifth pass
----------

A clean checkout of 8d8709f with ``build/`` a link to an empty folder, then
``make signoff``. Synthesis to global route ran at 8d8709f. The first
detailed route was stopped eight minutes in by our own script that was to
hand the run over to ed6d597 once that route ended: it took the stage's
time file, which ``/usr/bin/time`` opens at the start, for the end. The
checkout was moved to ed6d597, whose changes reach only the ECO stage's
inputs and the cell check, and ``make signoff`` went on from there: the
stamps kept every stage up to global route, and the detailed route ran
again from its start. The routed database then had the same 45 slew misses
and no failing endpoint, as the fourth pass's had, and the ECO repair
matched the repair-only session at ed6d597 line for line. Sign-off ran at
3d23322, which removes the slack and electrical rows from
``signoff/pending`` and changes nothing else, with ``--record``; nothing was
built again.

===================================== =====================================
Stage                                 Figure
===================================== =====================================
synthesis, scan, floorplan, grid      129, 11, 3 and 59 s
global and detailed placement         881 s (4 threads) and 176 s
clock stage                           1,355 s; setup -9.8 ps on 24
                                      endpoints at SS left, as on the
                                      fourth pass
global route                          1,540 s; setup and hold met at SS
                                      and FF after repair
detailed route                        2,537 s at 14 threads, 26.3 GB,
                                      0 violations; 45 slew misses
ECO repair                            212 s: 441 nets under the margin,
                                      416 buffers on 329 nets, 119
                                      resized; repeaters on
                                      ``slot_byte[73]``'s D net and on
                                      ``m_axis_tvalid``;
                                      ``clkbuf_0_clk_trunk_0100_out`` sized
                                      from ``BUFx12`` to ``BUFx24`` (63.0
                                      ps at its loads); setup repair on 55
                                      endpoints (5 buffers, 122 resized);
                                      10 hold buffers; 1,505 nets changed
ECO route (whole block)               2,311 s at 14 threads, 26.3 GB,
                                      0 violations
final and views                       122 s; 206 s for four view sessions
===================================== =====================================

The flow took 9,547 s from synthesis to the views, not counting the stopped
route; the clock and global-route stages shared the machine with the
fourth pass's sign-off and CI, and ran 15 to 25% longer than on the fourth
pass.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` at 3d23322::

    SIGNOFF PASS dfa_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================= ===================== =====================
Figure                                  fourth pass (579f28a) fifth pass (3d23322)
======================================= ===================== =====================
setup, func SS                          -87.5 ps on 9         +1.5 ps (TT +118.4,
                                                              FF +146.9)
hold, both modes, worst corner          +5.1 ps               +4.3 ps (FF)
data slews over 70 ps, SS / TT / FF     17 / 2 / 2            0 / 0 / 0
register clock pins, worst slew         within 45 ps          37.2 ps
clk skew at the flip-flops, SS / FF     113.3 / 58.1 ps       118.6 / 58.2 ps
macro clock lead, SS                    22.0 to 75.9 ps       21.6 to 76.6 ps
IR drop, worst rail                     2.22%                 2.22%
placed cells                            68,491                68,848
repair buffers                          14,639                14,994
hold and scan-hold cells                4,309                 4,310
SLVT share                              5.6%                  5.7%
clock-trunk share on M5 to M7           95.0% (clk 95.1%,     94.9% (clk 94.99%,
                                        cfg_clk 93.2%,        cfg_clk 92.8%,
                                        mem_clk 95.3%)        mem_clk 93.9%)
======================================= ===================== =====================

Bench (2000, 1977 and 698 bytes per kcycle, 4.97% fills), coverage (99.1%
of lines, 98.3% of branches), mutants (30 of 30 and 19 of 20), gate
simulation, equivalence, crossings, DRC, LVS, routing, IR, power, clocks,
sdc, exceptions and the die area goal pass. Our own checks: grade,
floorplan, SLVT share, utilization and cells, scan shift and four-state on
the final netlist, and the views' read-back (49 checks, after the three bad
views failed for their reasons) pass; the trunk check fails for all three
clocks, each just under 95%. Its failure makes ``make signoff`` exit 2
after the sign-off's PASS.

The margins are thin: setup +1.5 ps at SS (the ECO repaired to 15 ps on
its estimates; routed, 1.5 ps was left) and hold +4.3 ps at FF (repaired
to 5 ps).
