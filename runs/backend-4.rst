Fourth full pass: release candidate
===================================

The third pass (``runs/backend-3.rst``, sign-off at d863e31) left four
classes open: slack, clocks and electrical, which the ECO round would have
repaired but whose router stopped three times with ``DRT-1231``; the
clock-trunk share (88.9%); and the four-state check on the final netlist.
This record covers the trials that chose the fixes, each on the third pass's
databases, and then the fourth pass, run from a clean checkout with an empty
build folder.

Trials on the third pass's databases
------------------------------------

Scan chain ends
~~~~~~~~~~~~~~~

The third pass's chain ends had a synchronous reset, and ``u_stream_in.held``
is cleared by ``reset_n`` (``stream_in.v``), yet the four-state simulation of
the final netlist found ``scan_out`` X at 23,520 ps, four cycles after the
resets were released at 18,816 ps: after the release the end flip-flops load
next-state logic that reads registers without a reset, which the gate netlist
does not know (the RTL's ``if`` hides it). A reset alone cannot keep
``scan_out`` known. The stitcher now

* ends each chain on a ``$_SDFF_`` or ``$_SDFFE_`` flip-flop (clear over
  enable) whose D comes, one or two cells back, from a gate that reads a net
  of the reset synchronizers' outputs (1,202 nets through the test-mode
  bypass and the reset buffers), and
* drives each ``scan_out`` buffer from an AND2 of the chain's last QN and
  ``scan_en``, so ``scan_out`` is 0 in functional mode, as the RTL holds it.

Stitched on the third pass's placement (``3_2_place_detail.odb``), the
netlist passed the four-state check (``four_state_sim: passed``, no control
output or ``scan_out`` unknown in 701 cycles after the release) and the scan
shift of all eight chains (9,303 flip-flops, every chain's pattern out).

ECO round
~~~~~~~~~

The ECO stage now repairs on the routed stage's SPEF (slews with a 10%
margin, setup, hold with 5 ps and delay cells on what ``repair_timing
-hold`` leaves), places the new and resized cells with all others locked,
gives the changed nets new guides by incremental global route, and then
removes every signal and clock wire, keeping the guides. The route stage's
script routes that database whole in a session of its own, as the first
route does. On the third pass's routed database the repair found 4 failing
endpoints and 115 slew misses, ran 196 s at 8 threads (3.2 GB) and changed
437 nets; the wires of 69,112 nets were removed.

The route stage's script then routed that database at 10 threads: 14,791
violations after the first iteration, 2 after the fourth, 0 at the end, in
3,548 s and 24.6 GB, with no ``DRT-1231`` (the fourth way of running the ECO
route, and the first to finish). The routed result was worse, though: setup
at SS -222.1 ps on 72 endpoints and 194 slew misses, where the routed
database had -4.5 ps on 2 and 115. The worst paths ran into the context
table's read enable through three ``HB1xp67`` cells in a row with 142 to
167 ps of slew: with the delay cells free in every stage since the third
pass, ``repair_design`` took ``HB1xp67`` as its wire buffer (188 of them in
the third pass's routed database, 73 more from the ECO). The delay cells are
now barred outside hold repair. The ECO's hold repair also gave
``cfg_rst_n``'s first stage three ``HB3xp67`` (62 ps each at SS, where
25 ps was assumed), 2.2 ps over that path's maximum delay; the scan-hold
count now takes 55 ps at SS and 30 at FF. Run again with both changes, the
repair inserted no delay cell as a wire buffer (``HB1xp67`` count unchanged
at 188, the new wire buffers ``BUFx2``), changed 483 nets and took 218 s; it
was not routed again, so as not to share the machine with the fourth
pass's routers.

Clock stage
~~~~~~~~~~~

Each trial ran the clock-stage script on a stitch of the third pass's
placement at 4 threads. Skew is at the flip-flops on placement estimates.

====================================== ============ ============ ===========
Trial                                  clk skew SS  clk skew FF  mean insertion SS
====================================== ============ ============ ===========
third pass's clock stage               71.4 ps      38.4 ps      412.8 ps
balance stages 12 um apart, 25 ps a    131.3 ps     68.3 ps      446.0 ps
stage taken, rounded
the same, 32 ps taken, first round     74.8 ps      37.8 ps      408.3 ps
floored, leaf buffers moved (chosen)
far flip-flops on taps of their own    133.4 ps     76.7 ps      349.6 ps
(40 um radius)
the same, taps brought to the latest   74.5 ps      41.5 ps      458.7 ps
gated branch
====================================== ============ ============ ===========

* Spaced balance stages (for the trunk share) add about 32 ps each, not 25,
  so rounding with 25 ps overshot by up to 47 ps; the first round now floors
  with 32 ps and the later rounds round with the measured figure.
* 130 leaf buffers stood more than 5 um from the middle of their registers
  (below a slot word gate, a BUFx12 drove 12 registers from one end of a
  24 um cluster, whose clock pins read 60.8 ps at TT on the third pass) and
  now move there.
* The bank 0 tap came 100 ps after every other tap. Nine in ten of its 186
  flip-flops lie in a band 10 um tall above the macros and five at the foot
  of the channel between them (y from 2 to 49 um), and since the builder
  balances the branches of its tree, those five slow the whole tap. With
  far flip-flops on taps of their own that tap arrived 35 ps before the
  latest, but the slowest gated branches then came up to 100 ps after the
  taps: the gate of ``u_slots.slots[6]`` (clone 5) hangs behind three
  repeaters that split its tap's input net (105 ps), then the gate and a
  two-level tree. Only early branches can be delayed, so skew rose to
  133 ps; bringing the taps to that branch gave 74.5 ps at 50 ps more
  insertion. The far taps are therefore off (``CLOCK_TAP_RADIUS`` 0) until
  the gated branches are faster.

Fourth pass
-----------

The fourth pass ran from a clean checkout of b2a8508 with an empty build
folder (``make final views``, 10,083 s from synthesis to the views), then
``make signoff SIGNOFF_FLAGS=--record`` and ``signoff run --release`` at
579f28a, which changed only ``signoff/pending`` and this record, so nothing
was built again.

===================================== =====================================
Stage                                 Figure
===================================== =====================================
synthesis, scan, floorplan, grid      137, 13, 3 and 55 s
global and detailed placement         760 s (4 threads) and 161 s
scan chains                           eight, 9,303 flip-flops, the same
                                      ends as the stitch trial
clock stage                           1,071 s; clk skew 73.5 ps SS /
                                      39.9 ps FF before repair; 1,374
                                      scan-hold cells on 1,372 SI pins,
                                      4 on the two reset-synchronizer
                                      pins, 2,626 hold buffers (third
                                      pass: 1,662 and 2,414); setup
                                      -9.8 ps on 24 endpoints at SS left
global route                          1,469 s; setup and hold met at SS
                                      and FF; 49 slew misses after the
                                      last setup repair (third pass: 102)
detailed route                        2,767 s at 14 threads, 26.0 GB,
                                      0 violations; timing met at SS and
                                      FF, 45 slew misses
ECO repair                            187 s: 67 buffers on 60 nets for
                                      slews, 9 hold buffers, 247 nets
                                      changed
ECO route (whole block)               2,993 s at 14 threads, 25.8 GB,
                                      0 violations
final and views                       187 s; 258 s for four view
                                      sessions
===================================== =====================================

Own clock report on the final database: ``clk`` skew at the flip-flops
113.3 ps at SS and 58.1 ps at FF (insertion 357 to 471 ps at SS), against
96.0 and 61.6 on the third pass; ``cfg_clk`` mean 409.0 ps against ``clk``'s
411.3 ps; ``mem_clk`` 20.9 ps. Macro clock leads 22.0 to 75.9 ps at SS and
8.5 to 45.8 ps at FF, against the specification's 50 to 70 and at least 30;
hold at the macro pins is met all the same.

The ECO round made the first route's setup worse in one place. Its slew
repair split the long net from the read-enable logic to the context table's
``ren_in`` with four ``BUFx2``/``BUFx3`` (190 ps), and the following setup
repair judged those new nets without parasitics (``EST-0027``), so they
looked free; routed, nine endpoints into ``ren_in`` miss by up to 87.5 ps at
SS. The next round should estimate the new nets from the incremental
global route before repairing setup, and should not buffer a net into a
macro pin whose path has no slack to spare.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at 579f28a::

    SIGNOFF OPEN dfa_engine (not signed off): 26 passed; open: slack, electrical

======================================= ===================== =====================
Figure                                  third pass (d863e31)  fourth pass (579f28a)
======================================= ===================== =====================
setup, func SS                          -4.5 ps on 2          -87.5 ps on 9
hold, both modes, every corner          -47.9 ps (shift SS)   met (+5.1 ps)
data slews over 70 ps, SS / TT / FF     115 / 36 / 32         17 / 2 / 2
register clock pins over 45 ps (TT)     18 (60.8 ps)          none
clk skew at the flip-flops, SS / FF     96.0 / 61.6 ps        113.3 / 58.1 ps
IR drop, worst rail                     2.22%                 2.22% (VSS)
placed cells                            68,384                68,491
hold and scan-hold cells                4,291                 4,309
clock-trunk share on M5 to M7           88.9% (clk 88.1%)     95.0% (clk 95.1%,
                                                              cfg_clk 93.2%)
four-state on the final netlist         fails                 passes
======================================= ===================== =====================

Bench, coverage (99.1% of lines, 98.3% of branches), mutants (30 of 30 and
19 of 20), gate simulation of the synthesized and the final netlists,
equivalence, crossings, DRC, LVS, routing, IR, power, clocks and the die
area goal pass. Our own checks: SLVT share, utilization and cells, scan
shift and four-state on the final netlist, the views' read-back (49 checks)
and the floorplan pass; the trunk check fails for ``cfg_clk`` alone (93.2%).
In the run, the failing trunk check stopped ``make check-own`` before its
other checks, which were run by hand on the same build; ``make signoff`` now
runs each project check with ``-k``.

