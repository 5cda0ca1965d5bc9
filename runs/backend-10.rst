Tenth pass: spaced balance chains and BUFx16f tree buffers for the trunk share
==============================================================================

Every pass since the third has signed off with our trunk check failing: the
clock-trunk wire on M5 to M7 stayed between 94.5% and 94.9% in all, with
``cfg_clk`` at 92.4% to 93.2% (``runs/backend-8.rst``,
``runs/backend-9.rst``). The eighth pass's reading put most of the M2 to M4
length at pin access, by cell and pin, and the ninth pass's at short trunk
nets routed low from end to end. This pass acts on both at the clock stage
and runs the whole flow again from there.

Where the short trunk nets come from
------------------------------------

The clock stage's database of this pass, before the change (the build folder
was begun empty at b335baf, whose flow is 42ae8e6's, and stopped at global
route), was read by an odb script in a scratch session: trunk nets as our
trunk check walks them, each net's half perimeter, and the trunk pins by
cell and pin.

=============================== ============ ============
Figure at the clock stage       before       after
=============================== ============ ============
``clk`` trunk nets              324          300
``clk`` trunk nets under 6 um   57           13
``clk`` half perimeter          4,963.0 um   5,273.1 um
``clk`` BUFx12 inputs           108          0
``clk`` BUFx4 stages            234          205
``cfg_clk`` balance stages      10           7
``cfg_clk`` half perimeter      158.9 um     226.8 um
``cfg_clk`` BUFx12 inputs       9            0
=============================== ============ ============

44 of the 57 short ``clk`` nets joined a balance stage to the tap or clock
gate that it delays, or to the next stage, 0.1 to 1.4 um apart. Stages stood
alternately at their sink and a step (12 um) towards the core's middle by a
serial number that ran on across chains, so every other chain had its last
stage beside its sink. The other 13 join a tap to the builder's root buffer
below it and are not changed here.

Change (9582ffb, 09dd581)
-------------------------

``flow/cts.tcl`` and ``flow/clock_trunk.tcl``:

* Balance chains from the sink up. After each round of stages, every chain
  below a tap, a clock gate or ``cfg_clk``'s port buffer is placed again
  from its sink: the stage next to the sink a step towards the core's
  middle, the one before it beside the sink, and so on, so that every net of
  the chain spans a step (``space_balance_chain``). The rounds measure the
  stage delay with the chains in their final places.
* ``cfg_clk``'s port chain takes 24 um steps (``CLOCK_PORT_CHAIN_STEP``; 12
  before): seven stages of 41.4 ps in place of ten of 32.5 ps.
* Tree buffers. The eighth pass's reading gave about 0.58 um of M2 to M4 to
  reach a BUFx12 input and 0.29 um for a BUFx16f input. Once the tree is
  built, the builder's BUFx12 become BUFx16f (``CLOCK_TREE_SWAP``; 666 of
  them), and the clock nets' split buffers are BUFx16f
  (``CLOCK_SPLIT_BUFFER``). A buffer at a clock gate's output keeps BUFx12:
  its input is a leaf net's, and in a first trial that swapped every one, a
  gate drove a BUFx16f input at 79 ps at global route, over the 70 ps limit,
  where the ECO stage cannot size a clock gate. That trial was stopped at the
  start of its detailed route and the clock stage run again.

``flow/backend.mk``: ``HOLD_ECO_MARGIN`` 14 ps (11): on the ninth pass the
hold ECO's route took up to 7.5 ps from its 11 ps, so 6 ps were not kept.

At the clock stage, against the same placement (figures from
``cts_clocks.rpt`` and the stage's timing report):

=============================== ================= =================
Figure at the clock stage       before            after
=============================== ================= =================
``clk`` skew at SS / FF         73.5 / 39.9 ps    74.9 / 41.6 ps
macro leads at SS               38.1 to 71.2 ps   38.3 to 63.6 ps
macro leads at FF               17.3 to 42.0 ps   22.3 to 38.8 ps
``cfg_clk`` mean at SS          425.5 ps          382.7 ps
``mem_clk`` skew at SS          23.5 ps           23.0 ps
setup at SS after repair        -9.8 ps           met
hold cells of the stage         2,626             2,484
=============================== ================= =================

The first trial, with every BUFx12 swapped, had given 65.0 / 42.8 ps of
``clk`` skew and macro leads of 50.4 to 65.8 ps at SS; the buffers at the
gates' outputs are the difference. The ECO stage's trim acts on the skew and
the macros after the route, as on every pass since the sixth.

First detailed route
--------------------

1,989 s at 14 threads, 26.4 GB peak, 0 violations. Our trunk script on
``5_2_route.odb`` (the eighth pass found the share of the first route
within 0.2 points of the final one):

=========== ======================= ======================
Clock       ninth pass's clock      this pass (first route)
            stage (first route)
=========== ======================= ======================
``clk``     95.0% (5,678.6 um)      94.4% (6,129.8 um, 935 pins)
``cfg_clk`` 93.3% (166.8 um)        96.5% (237.5 um, 27 pins)
``mem_clk`` 94.2% (400.8 um)        92.9% (398.9 um, 71 pins)
all         94.9%                   94.4%
=========== ======================= ======================

The left column is the first route of the same placement with the ninth
pass's clock stage (a run of the ninth pass's flow from the same empty build folder, made in this session); the
ninth pass's final figures were 94.7%, 92.4%, 94.1% and 94.6%. ``clk``
reads 95.0% there but lies just under 95% unrounded, which the check fails.

``cfg_clk`` passes for the first time: the longer port chain adds trunk
wire on M5 and takes pins away. ``clk`` and ``mem_clk`` do not. The M2 to
M4 length near each trunk pin, by cell and pin, read on the same database
by an odb script in a scratch session (each low segment within 2 um of a pin
counted to the nearest pin):

======================= ===== ========= ===========
Pin                     pins  M2 to M4  a pin
======================= ===== ========= ===========
``clk`` BUFx16f input   350   137.6 um  0.39 um
``clk`` BUFx16f output  100   42.6 um   0.43 um
``clk`` BUFx4 input     205   54.8 um   0.27 um
``clk`` BUFx4 output    205   64.3 um   0.31 um
``clk`` ICGx1 clock     65    20.3 um   0.31 um
``mem_clk`` ICGx1 clock 24    12.6 um   0.53 um
======================= ===== ========= ===========

The BUFx16f inputs of the tree took 0.39 um each, not the 0.29 um that the
eighth pass's 32 trunk buffers had, so the swap did not lower the access
length; a pin costs 0.3 to 0.4 um whatever its cell. The share then rests
on trunk wire per trunk pin: ``clk`` has 6.6 um a pin and needs about 7.4 at
0.37 um a pin. ``mem_clk``'s clock gates took 0.53 um each, and this route
gave it 1.2 points less than the ninth pass's.

ECO stage and hold ECO
----------------------

ECO stage (422 s, 3.9 GB): the routed SPEF gave the ``clk`` flip-flops from
353.5 to 443.2 ps at SS (89.6 ps of skew). The trim put 67 stages into late
and early branches, four of them before macros, and its model ended at
77.9 ps; one repeater for the ``m_axis_tvalid`` slew. ECO route: 2,007 s at
14 threads, 26.3 GB, 0 violations.

The hold ECO found the ECO route at -9.8 ps of setup at SS (one endpoint),
-9.6 ps of hold at SS and -22.1 ps of hold at FF (237 endpoints), far more
than the ninth pass's nine misses (worst -4.3 ps): the ECO stage's 67 trim
stages moved clock arrivals that its hold repair had judged on estimated
nets. Its trim took the skew from 80.9 to 54.3 ps on its model (16 stages),
and two macro half stages (BUFx12f, each feeding its macro's clock buffer
one level up) brought the byte buffer from 45.3 to 53.3 ps and bank 1's way
1 from 34.9 to 53.4 ps, so that all nine macro pins lay from 50.7 to
61.7 ps on the model.

With ``HOLD_ECO_MARGIN`` at 14 ps the stage stopped (``FLW-0143``): 1,919
endpoints lay under the margin, over the ECO limit of 600. Most of them are
scan hops that the earlier hold repairs leave at their own 10 ps margin
(``HOLD_MARGIN``), so a margin of 14 ps takes in that whole population and
adds a hold cell to each. The margin went back to 11 ps, where 730
endpoints lay, and the hold ECO got a limit of its own, 1,000
(``HOLD_ECO_MAX_ENDPOINTS``). 738 hold buffers, 784 cells new or changed;
641 s, 4.8 GB.

Results
-------

Hold ECO route: 2,009 s at 14 threads, 26.7 GB, 0 violations. Final stage
104 s. ``make signoff SIGNOFF_FLAGS=--record`` at 043dfe3 in that build
folder::

    SIGNOFF FAIL dfa_engine (not signed off): 25 passed; failed: slack, clocks, electrical
    fail setup/func/SS: -0.006632 ns (at least 0), result_valid1$_SDFF_PN0_/QN to slot_byte[18]$_DFF_P_/D; 4 of 19541 endpoints miss
    fail hold/func/FF: -0.001413 ns (at least 0), scan_in[4] to u_slots.slots[1].u_slot.word[32]$_DFF_P_/SI; 1 of 19535 endpoints miss
    fail slew/func/SS: 2 pins over; worst _79920_/A 0.07807 ns (at most 0.07), load_slew41078/Y 0.07011 ns (at most 0.07)
    fail slew/func/TT: 63.868 ps (at most 45), u_stream_in.queue[0].ring[0]$_DFFE_PP_/CLK; 2 of 9303 pins over

=============================== ================== ==================
Figure                          ninth pass         tenth pass
=============================== ================== ==================
setup at SS                     +7.6 ps            -6.6 ps (4 endpoints)
hold at FF                      +3.5 ps            -1.4 ps (1 endpoint)
``clk`` skew at SS / FF         59.5 / 36.6 ps     67.9 / 46.4 ps
macro leads at SS               42.0 to 63.8 ps    27.6 to 65.0 ps
macro leads at FF               21.2 to 39.8 ps    19.0 to 42.7 ps
trunk share clk / cfg_clk /     94.7 / 92.4 /      94.1 / 96.4 /
mem_clk / all                   94.1 / 94.6%       92.3 / 94.0%
placed cells                    69,331             70,306 (+19.2%)
hold cells                      4,789              5,696
=============================== ================== ==================

The hold ECO's route took up to 11.6 ps of setup (slot_byte[18] from 5 ps
on the stage's model to -6.6 ps) and 12.4 ps of hold from the stage's
model, against up to 7.5 ps on the ninth pass, and made bank 1's way 1 late
again (27.6 ps against 53.4 ps on the model). Our trunk check also finds a
trim stage of the ECO stage (``clock_trim_6540712``) whose output net has
no load and so no wire: a stage whose loads the trim moved elsewhere was
left in. Scan shift, four-state, grade, floorplan, SLVT, utilization and
cell count pass; the views were built and read back (49 passed).

Where the last route moved the clock: the SS arrival at every ``clk``
register and macro clock pin was read in two scratch timing sessions, on the
ECO route (``5_3_eco`` with its SPEF) and on the final database. Apart from
the trim's own stages (about 27 and 56 ps, one and two stages), 7,100 of
the 7,987 flip-flops moved by -4 to +3 ps, and 96 moved 9 to 10 ps earlier:
slot word registers of slots 6, 8 and 9, behind their clock gates' clones.
Bank 1's way 1, fed one level up through its half stage, came 44 ps later
than on the ECO route, 26 ps later than the stage's model. Why those
branches moved was not read in this session.

Conclusion
----------

The clock-stage changes pass the trunk share for ``cfg_clk`` (96.4% on the
final database), but not for ``clk`` or ``mem_clk``, and they leave the ECO
stage a skew that its trim mends with 67 stages, which cost hold and setup
after the last route. The head's flow went back to the ninth pass's
(0e1c598), which is signed off. What this pass taught, for a later run from
the clock stage: the longer chain at ``cfg_clk``'s port on its own; pin
access costs 0.3 to 0.4 um a trunk pin whatever the cell, so the ``clk``
share needs about 7.4 um of trunk a pin against 6.6; and the ECO trim must
not leave a stage without loads.
