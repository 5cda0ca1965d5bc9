Sixteenth pass: the ninth pass's clock stage and a last hold round
===================================================================

The fifteenth pass (``runs/backend-15.rst``) stopped in its ECO stage.
Commit 02b0d17 put the ninth pass's clock stage back, and c465505 added a
last hold round (``HOLD_LAST``): the hold ECO's script runs once more, on
the hold route's own extracted parasitics, with the trim off and the same
11 ps margin, in a folder of its own (``build/dfa_engine/hold_last``), and
the route stage's script routes the block again along the kept guides.

Why: the hold route lays every wire again. On the ninth pass it made the
latest flip-flop 7.4 ps later than the hold ECO's model and left hold at
+3.5 ps at FF, under the 6 ps that the block keeps for flat timing at its
top (the sign-off tool's closing notes, section asap7). With the clock tree
left as it is, the seventh pass's route along the same guides moved the
flip-flops by -3.4 to +2.4 ps, so a round on the hold route's own timing
should keep most of its margin.

How it was run
--------------

``make signoff SIGNOFF_FLAGS=--record`` at c465505 in the fifteenth pass's
checkout and build folder (which began empty at 732e58e), pulled to
c465505. The content stamps kept synthesis, scan insertion, floorplan,
grid, placement and the scan stitch, whose inputs are unchanged; every
stage from the clock stage on ran at c465505.

======================== ========== ====================================
Stage                    time       figures
======================== ========== ====================================
clock stage              812 s      ``clk`` skew 73.5 / 39.9 ps at SS /
                                    FF (ninth pass: the same)
global route             1,045 s    ``clk`` skew 99.2 / 50.5 ps (the
                                    same)
detailed route           2,152 s    14 threads, 26.3 GB; trunk share
                                    ``clk`` 95.0%, ``cfg_clk`` 93.3%,
                                    ``mem_clk`` 94.2%, 94.9% in all
                                    (the same)
ECO stage                494 s      trim 54.9 ps on its model, 7 stages,
                                    34 flip-flops moved (the same)
ECO route                1,830 s    14 threads, 25.9 GB
hold ECO                 579 s      51.6 ps on its model after four
                                    macro half stages, 414 endpoints
                                    under 11 ps, 428 cells new or
                                    changed (the same)
hold route               1,827 s    14 threads, 26.3 GB, 0 violations
last hold round          110 s      no clock edits; 82 endpoints under
                                    11 ps (55 scan inputs, worst
                                    +3.5 ps), 80 cells new or changed,
                                    160 nets with new guides
its route                1,903 s    14 threads, 26.2 GB, 0 violations
final                    107 s
======================== ========== ====================================

Every figure up to the hold route equals the ninth pass's, so the
stages repeat at their pinned thread counts.

Results
-------

``make signoff SIGNOFF_FLAGS=--record`` ended::

    SIGNOFF PASS dfa_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our checks after it: grade, floorplan, cells, scan shift, four-state and
views passed; the trunk check failed (below), so ``make signoff`` exits
with an error. Figures from the sign-off slack check, ``final_clocks.rpt``
and our own checks:

================================= ================== ==================
Figure                            ninth pass         sixteenth pass
================================= ================== ==================
setup at SS / TT / FF             +7.6 / +118.5 /    +9.1 / +118.3 /
                                  +146.9 ps          +146.7 ps
hold at SS / TT / FF (functional) +24.8 / +14.8 /    +25.4 / +16.2 /
                                  +3.5 ps            +9.9 ps
hold at FF, shift mode            at least +3.5 ps   +7.9 ps
                                                     (``cfg_rst_n``)
``clk`` skew at SS / FF           59.5 / 36.6 ps     59.2 / 36.4 ps
macro leads at SS                 42.0 to 63.8 ps    42.5 to 63.7 ps
macro leads at FF                 21.2 to 39.8 ps    21.2 to 39.7 ps
``cfg_clk`` skew at SS / FF       4.4 / 4.0 ps       4.3 / 3.7 ps
``mem_clk`` skew at SS / FF       21.7 / 15.8 ps     20.9 / 15.2 ps
placed cells                      69,331             69,411 (+17.6%)
hold cells                        4,789              4,869
SLVT share                        5.7%               5.7%
trunk share clk / cfg_clk /       94.7 / 92.4 /      94.8 / 90.7 /
mem_clk / all                     94.1 / 94.6%       94.8 / 94.7%
================================= ================== ==================

Hold is now +7.9 ps at worst (the shift mode's ``cfg_rst_n`` port at FF),
over the 6 ps that the block keeps, and 3.1 ps under the round's 11 ps
margin. How far the route moved each repaired endpoint was not read.
Setup rose by 1.5 ps at
SS. The route laid the clock nets again, which moved the trunk share by a
few tenths as on every pass (``cfg_clk`` 90.7%: 15.1 of its 15.5 um off
M5 to M7 lie within 2 um of a pin, 0.46 um a pin on 33 pins). Bank 1's tag
(42.5 ps) and way 1 (49.0 ps) stay under the 50 ps of the macro lead
window at SS, and four pins under 30 ps at FF, as on the ninth pass.

``make final-image`` drew ``runs/routed.png`` from this pass's DEF. The
views were built and read back by ``make signoff`` (``check-views``: 49
passed). The release run is recorded in ``runs/release-1.6.rst``.
