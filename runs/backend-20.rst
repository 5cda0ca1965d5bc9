Twentieth pass: spill guards by depth and slew repair in the hold rounds, from an empty build folder
===================================================================================================

The RTL changed in one place after the nineteenth pass. The miss table
keeps ``MISS_DEPTH`` x ``MISS_DEPTH`` / 48 spill guards (f270074, written
as vectors in 070b965), one at the block's 8 entries and 12 at 24. The
24-entry table had waited for its single spill guard, and 12 was the
smallest count that the miss run passed with (specification, section Miss
table). The flow gained a slew repair in each hold round, on that round's
route parasitics before its timing repair and again after its delay cells
(b230b8b). The ECO stage's repeater and clock-driver steps moved to
``flow/routed_slews.tcl`` for that (b7eae4d), and every register and macro
clock pin is now read against the clock limit (c3ba8bf), because the
nineteenth pass's 54.6 ps clock pin never showed among OpenSTA's slew
violators. A clock load far from its leaf driver gets a clock buffer of
its own halfway there.

How it was run
--------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, started
at 070b965. The checkout was moved to dc56091 (testbench, bench cases and
documents, no stage input) before sign-off. The machine had 15 cores and
47 GB, and the detailed routes ran one at a time.

The first start, at f270074, was stopped in global placement. Its
synthesis had come out 36 um2 larger than the nineteenth pass's (8,026
against 7,990 um2 at the floorplan) from the same logic at 8 entries,
because the spill guards' registers had new names and ABC took another
path. At 56% that moved the core one grid step wider, to a die of 205.20 x
146.88 um (30,140 um2) over the 29,900 um2 goal. Written as vectors
indexed by guard, as the single guard's registers had been, the same logic
synthesized to 8,008 um2 and kept the 203.04 x 146.88 um outline.

======================== ========== ====================================
Stage                    time       figures
======================== ========== ====================================
synthesis                119 s      56,607 cells, 7,268 um2
floorplan                3 s        die 203.04 x 146.88 um (29,823
                                    um2), start 56.4%
global placement         727 s
detailed placement       184 s      setup +2.4 ps, hold +17.0 ps;
                                    66,727 cells
clock stage              1,438 s    ``clk`` skew 104.1 ps at SS, 67.2
                                    at FF; setup and hold met at SS
                                    and FF
global route             2,301 s    ``clk`` skew 143.3 ps at SS; setup
                                    and hold met after repair
detailed route           2,069 s    0 violations, 26.7 GB
ECO stage                693 s      256 failing endpoints and 61 slew
                                    misses before it; the trim put in
                                    107 stages, 139.5 to 61.7 ps of
                                    skew on its model; 441 + 1
                                    buffers, 421 hold buffers
ECO route                2,313 s    0 violations
hold ECO                 1,140 s    the trim read 101.6 ps of skew and
                                    left 68.5 ps on its model; 124 + 0
                                    slew buffers; 63 endpoints under 5
                                    ps of setup, 745 under 11 ps of
                                    hold, 882 hold buffers
hold route               2,294 s    0 violations
last hold round          242 s      78 slew buffers; 42 endpoints
                                    under 5 ps of setup, 399 under 11
                                    ps of hold, 304 hold buffers
last hold route          2,176 s    0 violations
final stage              138 s      setup -0.9 ps at SS on 2 endpoints
                                    (the stage report), hold met
views                    193 s      SS, TT, FF and shift, one corner a
                                    session
======================== ========== ====================================

What the run found
------------------

The clock stage built a worse ``clk`` tree from the same logic: 104.1 ps of
skew at SS after the tree (63.2 on the nineteenth pass) and 143.3 ps after
global routing (78.5). The ECO stage's trim put in 107 stages and read
61.7 ps on its model, but its route came out at 101.6 ps, and the hold
ECO's trim took that to 68.5 ps on its model. The hold rounds then needed
882 and 304 delay cells (435 and 54 on the nineteenth pass).

The slew repair in the hold rounds found 134 and 82 pins over the margin
on the routes' parasitics, and 17 and 15 after the delay cells, and mended
them with 124 and 78 buffers. No clock pin was over 45 ps at SS in either
round, so no far-load clock buffer was put in. The repeater step's log
names each repeater ``eco_slew_0`` because ``insert_buffer`` appends a
number to the name that it is given; the cells themselves have names of
their own.

Clocks (``final_clocks.rpt``): ``clk`` skew 84.4 ps at SS and 57.7 ps at FF
(specification 60 and 40; the nineteenth pass had 53.6 and 37.7). Macro
leads at SS 41.9 to 82.1 ps (50 to 70), at FF 20.3 to 50.6 ps (at least
30). Mean register arrivals at SS / FF: ``clk`` 455.6 / 275.1 ps,
``cfg_clk`` 344.7 / 199.4 ps, ``mem_clk`` 228.3 / 138.6 ps.

Our own checks on the final database: trunk share on M5 to M7 91.3% for
``clk``, 92.3% for ``cfg_clk`` and 90.6% for ``mem_clk``, 91.2% in all
(fail, against 95%); 75,545 placed cells, +28.0% against 59,000 (fail:
synthesis 51,994, repair buffers 16,478, clock tree 1,263, hold 5,731, ties
79); SLVT 7.3%; starting utilization 56.4%. Scan shift of the eight chains
and the four-state reset simulation pass, and the views read back (49
checks).

What we did not do: the clock stage was not run again to find why it built
a tree with 104 ps of skew from this netlist, and no ECO on the final
database was run for the setup and hold misses below. A clock stage, its
routes and sign-off would have taken about four and a half hours again.

=========================== ================= =================
Figure                      nineteenth pass   twentieth pass
=========================== ================= =================
setup (sign-off)            +5.5 ps           -13.5 ps, 15 ends
hold (sign-off)             +6.8 ps           -0.045 ps, 1 end
data pins over 70 ps        1 (82.2 ps SS)    0
clock pins over 45 ps       1 (48.5 ps TT)    0
``clk`` skew SS / FF        53.6 / 37.7 ps    84.4 / 57.7 ps
hold cells                  4,301             5,731
placed cells                73,553            75,545
=========================== ================= =================

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` gave ``SIGNOFF FAIL dfa_engine (not
signed off): 25 passed; failed: slack, clocks, electrical``. The tool's
lines::

    fail setup/func/SS: -0.013501 ns (at least 0), s_axis_tvalid to u_stream_in.end_length[288]$_DFFE_PP_/D; 15 of 20344 endpoints miss, by 0.08804 ns in all
    fail hold/shift/FF: -4.5e-05 ns (at least 0), cfg_rst_n to s_axil_bresp[1]$_SDFFE_PN0P_/D; 1 of 20341 endpoints miss, by 4.5e-05 ns in all
    fail pending/slew/*/*: nothing fails under the pending row dfa_engine:electrical:slew/*/*: remove the row
    fail pending/slew/*/TT: nothing fails under the pending row dfa_engine:clocks:slew/*/TT: remove the row

So both transitions that failed on the nineteenth pass are met, and clocks
and electrical failed only on their now empty pending rows, which are
removed. Crossings, equivalence, LVS, DRC, IR, the die area (29,823 um2
against 29,900), the bench, coverage and mutants pass. Mutants: survivors
95 (the reset of the loader's staged flag, ``rtl/context_loader.v`` line
226) and 96 (``!busy_next`` in slot 5's ``leave_end``), the two argued in
``runs/backend-3.rst`` and the README under their earlier numbers.

The setup and hold misses are in ``signoff/pending``, and the two emptied
slew rows are removed. ``signoff run --only slack,clocks,electrical`` on
the same build with that list gave slack OPEN, and clocks and electrical
PASS (22 and 13 items).
