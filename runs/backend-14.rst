Fourteenth pass: no balance stage on its load's spot
=====================================================

Our trunk check still fails on the head's flow: on the thirteenth pass
``clk`` had 94.7%, ``cfg_clk`` 92.4% and ``mem_clk`` 94.1% of its trunk wire
on M5 to M7, against 95% for each clock. This pass changes only where the
clock stage puts its balance stages, and ``cfg_clk``'s port chain step.

Where the short trunk nets are
------------------------------

The thirteenth pass's final database (``6_final.odb``) was read by an odb
script in a scratch session: every ``clk`` trunk net by its routed length,
and its length on M2 to M4.

============== ===== ===== ========== ========
Routed length  nets  pins  length     M2 to M4
============== ===== ===== ========== ========
under 2 um     63    126   41.4 um    38.6 um
2 to 11 um     23    51    177.7 um   15.7 um
11 to 14 um    175   355   2,137.9 um 111.4 um
14 um and more 77    470   3,242.0 um 129.8 um
all            338   1,002 5,599.0 um 295.6 um
============== ===== ===== ========== ========

A trunk net under 2 um long lies on M2 to M4 almost whole, and it still has
the 0.6 um of M2 to M4 that any two-pin trunk net has at its pins. Of the 63,
47 are balance nets: 21 join a gate chain's last stage to its clock gate,
12 join two stages of one gate chain, and 14 are in tap chains. The rest
are six taps that drive the builder's root buffer beside them, eight nets
of the ECO stage's trim stages, which stand one row apart, and two of the
hold ECO's macro half stages.

The balance stages stood alternately on their load's spot and a step
(12 um) towards the core's middle, by one count for all chains. So a chain
whose last stage fell on the even count put that stage on its clock gate,
and where one chain's count ran on from round to round, two stages of it
stood on one spot.

Change
------

Commit b318294 places each balance stage one or two steps from its load,
by a count that runs per chain, so a stage never stands on its load's spot
and the stages of a later round go on alternating. ``cfg_clk``'s port chain
now steps 24 um (``CLOCK_PORT_CHAIN_STEP``), which the tenth and twelfth
passes had: at 12 um its stages took 0.8 um of M2 to M4 each.

Clock stage and global route
----------------------------

The pass runs ``make signoff SIGNOFF_FLAGS=--record`` at b318294 in a copy
of the thirteenth pass's build folder, where the content stamps kept every
stage up to the scan stitch.

The clock stage database was read by the census script of the twelfth
pass, which estimates the share as 1 - 0.29 um x pins / (half perimeter x
r).

=================================== ================= =================
Figure                              thirteenth pass   fourteenth pass
=================================== ================= =================
``clk`` trunk nets at the clock     324, 57 under     309, 11 under
stage                               6 um              6 um
``clk`` trunk pins, half perimeter  970, 4,963.0 um   940, 5,936.6 um
``clk`` estimate                    95.0%             96.0%
``cfg_clk`` pins, half perimeter    32, 158.9 um      28, 231.2 um
``cfg_clk`` estimate                94.4%             96.7%
``clk`` skew after the clock stage  73.5 / 39.9 ps    73.1 / 41.4 ps
(SS / FF)
``clk`` skew at global route        99.2 / 50.5 ps    112.4 / 67.1 ps
setup and hold at global route      met               met
global route overflow               0                 0
=================================== ================= =================

The tap chains took one round of stages at 36.2 ps each (32.2, 26.5 and
26.0 ps in three rounds before), and the gate chains two rounds at 32.3 and
35.2 ps (29.2, 29.0 and 27.0 ps), since each stage now drives 12 to 24 um
of wire. ``cfg_clk``'s chain has eight stages of 39.6 ps. At global route
the context table's write clock led the flip-flops by 22.7 ps at SS and
-0.7 ps at FF.

Detailed route
--------------

The first detailed route took 1,780 s at 14 threads with no violations.
Our trunk check read on its database (``scripts/check_trunk_layers.tcl``):

=========== ====== ============ ============ =============
Clock       pins   trunk wire   M5 to M7     ninth pass,
                                             first route
=========== ====== ============ ============ =============
``clk``     951    6,653.4 um   95.6%        95.0%
``cfg_clk`` 29     238.3 um     96.0%        93.3%
``mem_clk`` 71     400.7 um     94.2%        94.2%
all                             95.5%        94.9%
=========== ====== ============ ============ =============

``clk`` has 0.30 um of M2 to M4 a trunk pin. ``mem_clk``'s tree is the
same as before (this pass changed no ``mem_clk`` stage): its free-register
root net ``clknet_0_mem_clk_regs`` (17 pins, 66 um, 9.8 um on M2 to M4 with
a 3.4 um detour on M4) and ``clknet_leaf_2_mem_clk`` (5.8 um, 3.1 um low,
the leaf buffer among its four clock gates) carry most of its M2 to M4
length. No change at the clock stage was found that would move them.

End of the pass
---------------

The pass was cut off in its ECO stage, when its machine was shut down, and
its build folder was lost; nothing after the first route was measured. The
fifteenth pass runs ``make signoff SIGNOFF_FLAGS=--record`` at 732e58e,
whose flow is b318294's, from an empty build folder.
