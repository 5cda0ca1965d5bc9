Fifteenth pass: the fourteenth pass's clock stage from an empty build folder
==========================================================================

The fourteenth pass (``runs/backend-14.rst``) was cut off in its ECO stage
with its machine, and the new machine came with an empty build cache. This
pass ran ``make signoff SIGNOFF_FLAGS=--record`` at 732e58e (flow of
b318294: balance stages one and two steps from their load, counted per
chain; ``cfg_clk``'s port chain at 24 um) in a clean checkout with
``build/`` a link to an empty folder.

======================== ========== ====================================
Stage                    time       figures
======================== ========== ====================================
synthesis, scan,         84, 7, 2,
floorplan, grid          34 s
global and detailed      443, 109 s 4 threads
placement
clock stage              563 s      ``clk`` skew 73.1 / 41.4 ps at SS /
                                    FF, one round of tap stages at
                                    36.2 ps
global route             836 s      ``clk`` skew 112.4 / 67.1 ps, no
                                    overflow, setup and hold met
detailed route           2,061 s    14 threads, 26.0 GB, 0 violations
ECO stage                471 s      stopped: FLW-0081
======================== ========== ====================================

Every figure up to the first route equals the fourteenth pass's, so the
stages repeat at their pinned thread counts. Our trunk check on the first
route (``scripts/check_trunk_layers.tcl`` on ``5_2_route.odb``): ``clk``
95.6% (951 pins, 6,653.4 um), ``cfg_clk`` 96.0% (29 pins, 238.3 um),
``mem_clk`` 94.2% (71 pins, 400.7 um), 95.5% in all. ``mem_clk`` fails:
23.0 of its 23.1 um off M5 to M7 lie within 2 um of a pin (0.32 um a pin),
and its trunk has 5.6 um of wire a pin, against 7.0 um for ``clk``; at
0.32 um a pin, 95% needs 6.4 um.

Where the ECO stage stopped
---------------------------

The ECO stage's log::

    [INFO FLW-0124] clk before the trim: flip-flops from 350.7 to 455.6 ps at SS (skew 104.9 ps)
    [INFO FLW-0126] round 0: 2 branches delayed, 27.8 ps a stage
    [INFO FLW-0126] round 1: 13 branches delayed, 9.8 ps a stage
    [INFO FLW-0126] round 2: 11 branches delayed, 5.0 ps a stage
    [INFO FLW-0131] u_context_table.u_regfile.memory/rclk: lead 83.8 ps, 5 stages before its buffer macro_clock_buffer_1
    [INFO FLW-0131] u_byte_buffer.u_sram.memory/clk: lead 99.6 ps, 8 stages before its buffer macro_clock_buffer_2
    [INFO FLW-0131] u_bank1.u_way1.memory/clk: lead 82.1 ps, 4 stages before its buffer macro_clock_buffer_3
    [INFO FLW-0127] clk after the trim: flip-flops from 352.7 to 450.9 ps at SS (skew 98.2 ps), 43 stages in (17 of them before macros), 4 out, 83 flip-flops moved
    [INFO FLW-0084] 767 failing endpoints and 66 slew misses before the ECO
    [ERROR FLW-0081] 767 failing endpoints are over the ECO limit of 600

The trim measures its stage delay each round as the mean shift of the
branches it delayed, with a floor of 5 ps. Here rounds 1 and 2 read 9.8 and
5.0 ps a stage (about 30 ps on every earlier pass), so the macro step,
which counts its stages by that last figure, put 4 to 8 stages before
three macro buffers, and on the trim's model those macros then came 23 to
111 ps after the flip-flops' mean (leads of -23.2, -49.8 and -111.3 ps).
The earliest flip-flops (``fill_line``, 352.7 ps) stayed early although
round 0 put a stage before their branch (``clock_split_434931``, 350.7 to
391.9 ps). Why the later rounds read so little was not found in this
session; the ninth pass's tree gave 7 stages and 112.6 to 54.9 ps on the
same trim.

Weakness found: the macro step trusts the last round's measured stage
delay, floored at 5 ps and not bounded from above in stages. On the ninth
pass's tree it has not misfired, but nothing stops it from doing so.

Outcome
-------

The clock stage of b318294 is not taken: its trunk share passed for
``clk`` and ``cfg_clk`` at the first route, but ``mem_clk`` stayed at
94.2% and the ECO stage cannot trim its tree. Commit 02b0d17 puts the
ninth pass's clock stage (0fe8002) back, and the sixteenth pass runs it
with the last hold round in the same build folder from the clock stage on
(``runs/backend-16.rst``).
