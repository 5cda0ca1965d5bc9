backend-3: outline at 56%, own clock trunk, ECO stage, third full pass
======================================================================

The second pass (``backend-2``) ended with SIGNOFF FAIL: 143.9 ps of ``clk``
skew at SS, about 5,600 hold cells, FF hold misses of 1.4 ps that the ECO
stage skipped, 43 ps of shift-mode hold on the reset ports, 262 data slews
over 70 ps, 3.12% of VSS drop, a clock-trunk share of 94.0% and ``scan_out``
unknown after reset. This record covers the changes made for each class, the
trials that judged them, and the third pass on the frozen RTL (74efb87).

Outline
-------

The locked limits now hold the die area goal of 29,100 um2. The floorplan
rounded each core side up to the 2.16 um grid, which gave 198.72 x 142.56 um
and 54.6%. It now takes the nearest step: 196.56 x 140.40 um, 56.1%, and a
die of 200.88 x 144.72 um (29,071 um2). The derivation is in the
specification, section Area and floorplan.

Clock tree
----------

Each tree was judged on the clock stage of the third pass's placement, before
timing repair, reading the flip-flops' late arrivals (our clock report).

On the builder's tree the earliest ``clk`` flip-flop was ten buffers down and
the latest twelve, on a path that went from the port at (102, 144) to
(100, 130), (81, 96), (96, 88), (81, 79), (62, 94), (62, 73), (62, 108),
(5, 108) and (5, 101). The 496 match records behind one clock gate spread
over 98 um of the die and over 90 ps (350 to 436 ps), and the free tree alone
over 111 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree (clock stage, before repair)
     - clk skew SS / FF (ps)
     - clk insertion SS min / mean / max (ps)
     - mem_clk skew SS (ps)
   * - builder's tree (second pass's flow)
     - 134.1 / 88.9
     - 315 / 372 / 449
     - 41.7
   * - own trunk, 16 taps
     - 91.4 / 60.5
     - 343 / 374 / 434
     - 19.4
   * - own trunk, wide gates cloned, trunk nets not split
     - 77.7 / 49.3
     - 356 / 408 / 433
     - 25.4
   * - as above, gates on trunk nets split off, repeaters on slow trunk
       branches (third pass)
     - 71.4 / 38.4
     - 373 / 413 / 444
     - 25.4

The own trunk cuts the ``clk`` sinks by count into 16 taps of about 200
sinks. Before the taps were balanced their flip-flops arrived within 24 ps of
each other, except one tap. Its trunk buffer stood in the congested mouth of
bank 0's channel, where legalizing moved it 18 um off its midpoint, and the
tap itself 30 um from its sinks. That tap came 100 ps after the others, so
the other fifteen got three to four buffer stages each. The split step had
also put a buffer on that long trunk branch, which added a whole stage to one
side of a balanced pair, so trunk nets were left out of it in the third
trial. That went too far: at global route the trunk nets that carry the
hoisted clock gates read up to 166 ps at the gates' balance buffers and
154 ps at the late tap. In the fourth trial the split step takes the gates
off trunk nets behind a buffer of their own and gives a slow trunk branch a
repeater, and the tap balance evens out what that adds. After the clones,
every gated group lies within about 15 ps, and the rest of the skew is the
late tap's own leaf tree. Placing trunk buffers where legalizing cannot move
them far is left open.

ECO stage
---------

The stage no longer skips small misses, repairs slews as well as setup and
hold, and recovers from ``DRT-1231``. It was tried on the second pass's
routed database, which had 5 hold misses (worst -1.4 ps at FF) and 262 slew
misses. Design repair with a 15% margin found 507 pins and inserted 473
buffers; setup repair then fixed 38 endpoints; hold repair with a 10 ps
margin took 402 buffers for 467 endpoints and left ``cfg_rst_n``'s first
synchronizer stage at -43.2 ps, which then got three delay cells. 4,083 nets
were routed again. The first routing round stopped as on the second pass::

    [ERROR DRT-1231] Pin u_slots.slots\[1\].u_slot.word\[11\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0087] route attempt 1 stopped on 1 pins without access, 5 nets cleared

The second round, in the same session after clearing that cell's five nets,
went past pin access but ended after 52 minutes with 628 violations, the
same number it started with, and extraction then read 444 setup misses at SS
(-238.4 ps). The aborted round had left partial routing that the
incremental router never went back to. So the retry now happens in make: the
stage is run again from the routed database in a new session, with the stuck
cells named in ``ECO_CLEAR_INSTS``, whose nets lose their wires before
routing. Because the round rerouted over 4,000 nets, the stage also repairs
with a 5% slew margin and a 3 ps hold margin instead of the global route's
15% and 10 ps. The session's last report also stopped on a Tcl error after
the ``tee`` around the failed route, and ``tee`` is no longer used there.

Surviving mutants
-----------------

The freeze record gave reasons for three surviving mutants. Reading the RTL
again showed two of them wrong.

Mutant 17 (bank 0's victim bit reset to way 1) changed nothing the interface
promised, because the victim way was left to the engine. The interface now
states the rule (an invalid way first, way 0 before way 1, else the bank's
victim way, which the core reset sets to way 0 and each evicting fill flips),
and ``test=reset_core`` ends with a victim-order check on one set of each
bank, before and after a core reset taken with the bit at way 1. Against a
scratch copy of the RTL with the mutant it fails::

    BENCH FAIL: line 0004a0 of bank 0 requested 1 times at step 3 of the victim order, expected 0

Mutant 1 (the fill FIFO's ``read_gray[1]`` stuck at 0) was said to be
harmless because eight miss entries cannot overflow an eight-deep FIFO. That
holds for a late full flag, but the mutant also raises it early, at five or
seven fills, so ``mem_fill_ready`` drops with room left, which the interface
rules out. No run had returned five fills back to back while watching the
ready. ``test=model_traces`` now ends with eight bursts of seven fills on
consecutive ``mem_clk`` edges, and on the mutant it fails::

    BENCH FAIL: mem_fill_ready low in a burst of fills that cannot fill the FIFO, after 5 back to back

Mutant 96 (``!busy_next`` stuck at 1 in slot 5's ``leave_end``) cannot be
caught by any input, because the term is redundant: the end of a stream
needs the slot's own result in L5, and in that cycle the slot is busy, has no
request or grant, and ``busy_next`` is 0. A monitored copy saw 1,965
end-of-stream leaves across the twelve runs, all with ``busy_next`` at 0.
That supports the argument, which is by reading and not by proof.

The two new checks were seen to fail only on scratch copies of the mutated
RTL, not on a committed bad input. With them the twelve runs take 5.9 s.

Third pass
----------

The third pass ran the committed flow on the frozen RTL, reusing the second
pass's synthesis and scan netlist (their inputs had not changed), with the
new outline and grid from the floorplan on.

===================================== =====================================
Figure                                Value
===================================== =====================================
floorplan                             core 196.56 x 140.40 um, 56.1%
global placement                      704 s at 4 threads
scan chains                           eight, 9,303 flip-flops, each ending
                                      on a flip-flop with a reset
clock stage, before repair            clk skew 71.4 ps SS / 38.4 ps FF;
                                      mem_clk 25.4 ps; cfg_clk mean 426 ps
                                      against clk's 413 ps
clock stage, repair                   1,662 scan-hold delay cells on 1,475
                                      SI pins, then 2,414 hold buffers
                                      (second pass: 1,759 and 2,850);
                                      setup and hold met at SS and FF
                                      (placement estimates); 843 s
global route                          0 overflow; setup and hold met at SS
                                      and FF; 102 slew misses after the last
                                      setup repair (second pass: 122);
                                      clk skew 106.0 ps SS / 69.7 ps FF on
                                      routed estimates; 1,778 s
===================================== =====================================

The hold cells hardly fell with the skew. Most of them sit on scan hops,
where a chain passes from one leaf cluster to the next: a hop between
neighbours has some 15 ps of delay at FF, so any capture clock later than the
launch clock by more than the hold time and the 8 ps uncertainty needs a
delay cell, and the chains, stitched by location before the tree exists,
cross leaf clusters about once every dozen flip-flops. Stitching again after
the tree, with the hops ordered from later to earlier clusters, is the next
step; it was not tried in this pass.

Detailed route and ECO
----------------------

Detailed routing at 14 threads took 2,995 s and 26 GB, from 14,875
violations after the first pass to 1,807 and then 0. Extracted timing showed
two setup misses at SS (worst -4.5 ps), two hold misses at FF (worst
-2.6 ps) and 115 slew misses. The ECO round repaired slews with 60 buffers
on 61 nets, setup on 20 endpoints, hold with 3 buffers and 3 delay cells on
one pin, and routed 325 nets again. Its router stopped in the second
optimization pass, not in pin access, with::

    [ERROR DRT-1231] Pin u_match_out.records\[2\].record\[55\]$_DFFE_PP_/SI does not have access point
    [ERROR DRT-1231] Pin u_mem_port.fill_fifo.slot\[5\].word\[37\]$_DFF_P_/SE does not have access point

The make rule's second round then stopped at once, because it handed both
names to the stage as one word with a newline inside. That was fixed (names
are split at any white space, and the rule takes ``ECO_CLEAR_INSTS`` as a
starting list), and the stage was run again by hand with both cells named,
which is what the rule's second round does.

That rerun passed pin access and its first optimization pass (1,793 and then
894 violations, as in the first round), and was killed by the kernel in the
second pass at 28.7 GB (``Out of memory: Killed process ... anon-rss:29342512kB``).
There was not time for another round of about 45 minutes and a sign-off run
after it in this session. The sign-off run below is therefore on the routed
database without the ECO round: the stage's output was made a copy of
``5_2_route.odb`` by hand, which the flow never does. Its misses are the ones
that the ECO round would have repaired.


Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at d863e31, on the routed database
without the ECO round::

    SIGNOFF FAIL dfa_engine (not signed off): 23 passed; failed: gatesim, ir; open: slack, clocks, electrical

Gatesim and ir failed only on their pending rows ("nothing fails under the
pending row ...: remove the row"): gate simulation passed inside the full run,
and the worst rail dropped 2.22% (15.5 mV) with the 50 um bumps. Both rows are
removed. Equivalence passed with the cloned clock gates, crossings with the
new chain ends, and DRC, LVS and routing with the 6.25 um M8/M9 grid.

==================================== ===================== =====================
Figure                               second pass (225870d) third pass (d863e31)
==================================== ===================== =====================
die area                             29,810 um2            29,071 um2
setup, func SS                       met                   -4.5 ps on 2
hold, func FF                        -1.4 ps on 5          -2.5 ps on 2
hold, shift SS (reset port)          -43.2 ps              -47.9 ps (cfg_rst_n)
data slews over 70 ps at SS          262                   115
register clock pins over 45 ps (TT)  26 (66.1 ps)          18 (60.8 ps)
clk skew, sign-off                   not read              87.8 ps
clk skew at flip-flops, SS / FF      143.9 / 92.7 ps       96.0 / 61.6 ps
IR drop, worst rail                  3.12%                 2.22%
placed cells                         68,114                68,384
hold and scan-hold cells             about 4,600           4,291
clock-trunk share on M5 to M7        94.0%                 88.9%
four-state on the final netlist      fails                 fails
==================================== ===================== =====================

Our own checks after the run: cells, SLVT and utilization, floorplan, scan
shift on the final netlist (eight chains, 9,303 flip-flops) and the views'
read-back passed. Two failed:

* Trunk share 88.9% (clk 88.1%). Of clk's 3,221.7 um of trunk, 384.5 um
  lies on M2 to M4. The trunk now includes the tap and gate balance chains,
  whose stages stand side by side, so the nets between them are pin access
  alone. The ``cfg_clk`` chain, whose stages stand 12 um apart, rose from
  68.2% to 92.6%. The same spacing is the fix for the tap and gate chains.
* Four-state on the final netlist: ``scan_out`` is X after the resets. The
  chain ends were chosen by the ``$_SDFF`` name that Yosys gives a
  flip-flop with a synchronous clear, but some of those (``u_stream_in.held``)
  are cleared by data and not by a reset, so they stay unknown.

The hold repair at global route left ``cfg_rst_n``'s first stage at -48 ps in
shift: ``repair_timing -hold`` did not buffer that port path, which the ECO
trial had fixed with delay cells of its own. The flow now gives those D pins
delay cells in the clock-stage and global-route repairs too, and the ECO
stage runs on 8 threads. Neither change has been run.

ECO round on 8 threads
----------------------

After the sign-off run the ECO stage was run again by hand at 8 threads with
both cells of the first ``DRT-1231`` cleared. Memory stayed at 26 GB, so
fewer threads did not lower it much, and this time the second optimization
pass went through to 90% (882 violations) before the router stopped on a
third cell::

    [ERROR DRT-1231] Pin u_bank0.read_byte\[3\]$_DFF_P_/SE does not have access point

Each round costs about 55 minutes, so clearing one stuck cell a round does
not converge in a session. All three stuck pins are scan pins (SI or SE) of
flip-flops beside cells that the repair inserted or moved. What is left to
try is to clear the scan nets of every flip-flop next to a changed cell
before the first round, or to leave the routed database with no misses at
all, by repairing at global route with larger slew and hold margins so that
no ECO round is needed. Neither was tried. The routed database without the
ECO round stays the third pass's final database.
