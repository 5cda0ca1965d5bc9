Twelfth pass: fewer trunk pins a micron at the clock stage
=========================================================

Our trunk check has failed on every signed-off pass: on the ninth and
eleventh passes ``clk`` 94.7%, ``cfg_clk`` 92.4% and ``mem_clk`` 94.1% of
trunk wire on M5 to M7, against 95% for each clock. About 0.3 um of M2 to M4
lies at each trunk pin, where the router climbs from the cell's M1 pin to M5
(``runs/backend-8.rst``), so a clock passes only where its trunk has about
6 um or more of wire a pin. The ninth pass's ``clk`` trunk had 5.8 um a pin,
``cfg_clk`` 5.1 and ``mem_clk`` 5.6. This pass lowers the pins a micron at
the clock stage and leaves every other stage as it was.

Where the trunk pins are
------------------------

The ninth pass's first route (``5_2_route.odb`` of the eleventh pass's
build, which repeats it) was read by an odb script in a scratch session:
each ``clk`` trunk net by the role of its driver, with its routed length and
its length on M2 to M4.

================================ ===== ===== ========== ======== ==========
Role of the net's driver         nets  pins  length     M2 to M4 um a pin
================================ ===== ===== ========== ======== ==========
own trunk (``clk_trunk*``)       31    106   955.8 um   28.2 um  9.0
builder's tree below the taps    37    309   1,543.0 um 87.6 um  5.0
clock net splits                 24    87    789.1 um   30.3 um  9.1
gate balance stages              185   374   1,898.4 um 111.8 um 5.1
tap balance stages               49    99    451.7 um   27.2 um  4.6
port net and port buffer         2     4     40.5 um    1.4 um   10.1
================================ ===== ===== ========== ======== ==========

The balance stages (BUFx4, 12 um apart) hold 48% of the pins and 41% of the
length at about 5 um a pin, and the builder's leaf buffers (231 BUFx16f
inputs) most of the rest.

Clock-stage trials
------------------

Each trial ran ``make cts`` in a clone of the head at e2680d2 with the
change below applied, in a copy of the eleventh pass's build folder kept up
to the scan stitch (the content stamps kept every earlier stage), four at a
time at four threads each. Each clock stage database was read by the same
scratch script: trunk pins and the sum of the trunk nets' half perimeters.
The share is estimated as 1 - 0.29 um x pins / (half perimeter x r), where r
is the ninth pass's ratio of routed trunk length to half perimeter (1.144
for ``clk``, 1.05 for ``cfg_clk``, 1.077 for ``mem_clk``); on the ninth
pass's own clock stage this gives 95.0% for ``clk``, as routed.

===== ================================================ ===== ========== ====== ==========
Trial Change (each on top of ``cfg_clk``'s 24 um step) pins  half per.  est.   clk skew
                                                                               SS / FF
===== ================================================ ===== ========== ====== ==========
a     none (the ninth pass's ``clk`` and ``mem_clk``)  971   4,963.0    95.0%  73.5 / 39.9
b     leaf clusters of 20 within 30 um (12, 20)        951   4,905.8    95.1%  75.1 / 40.6
c     b and balance stages 16 um apart (12)            905   5,662.0    96.0%  74.9 / 43.9
d     c and clock gates grouped 12 at a time (4)       905   5,662.0    96.0%  74.9 / 43.9
e     c and clock gates grouped 8 at a time (4)        905   5,662.0    96.0%  74.9 / 43.9
===== ================================================ ===== ========== ====== ==========

``cfg_clk``: 29 pins over 231.2 um in every trial (33 over 158.9 um on the
ninth pass), estimated at 96.5%. Its port chain takes eight stages 24 um
apart in place of ten 12 um apart.

``mem_clk``: the builder groups its 24 clock gates four at a time under six
leaf buffers and its 154 free registers under 16 leaf buffers; the leaf
cluster size does not reach these (the builder stops splitting at 15 sinks
a region). Grouping the gates 12 or 8 at a time (``-macro_clustering_size``,
trials d and e) took 8 or 6 pins off, but the trunk's half perimeter fell
with them (372.2 to 289.8 and 335.9 um), so the estimate fell to 94.2% and
94.8% (94.9% as it stands). Those trials were not taken further.

Trial b moved 58 leaf buffers off ``clk``'s trunk but added 18 balance
stages, since the larger clusters made the free tree later; trial c's longer
step put more wire in each stage (the gate balance measured 30.6 and 31.3
ps a stage, against 29.0 and 27.0) and made up the delay with 229 stages in
place of 234. Trial c had setup met after the
clock stage (the ninth pass: -9.8 ps) and 2,627 hold cells (2,626), and its
macro leads ran from 46.6 to 71.2 ps at SS and 28.9 to 42.5 ps at FF (38.1
to 71.2 and 17.3 to 42.0). Trial c is the change of commit 994bb58, with
the hold ECO's mend below.

Global route and first route (trial c)
--------------------------------------

Trial c's build went on with ``make route_global`` (1,062 s) and, as the
twelfth pass, with ``make signoff`` at 994bb58 in a clone whose build folder
is that copy (the stamps kept the clock stage and the global route).

================================ ================= =================
Figure                           ninth pass        twelfth pass
================================ ================= =================
``clk`` skew at global route SS  99.2 ps           125.7 ps
``clk`` skew at global route FF  50.5 ps           77.4 ps
macro leads at global route SS   24.1 to 81.7 ps   35.1 to 80.2 ps
setup and hold at global route   met               met
first route                      1,802 s, 0 DRC    1,964 s, 0 DRC
``clk`` trunk, first route       979 pins,         913 pins,
                                 5,678.6 um, 95.0% 6,286.5 um, 95.0%
``cfg_clk`` trunk, first route   33 pins, 93.3%    29 pins, 95.3%
``mem_clk`` trunk, first route   71 pins, 94.2%    71 pins, 94.8%
all trunks, first route          94.9%             95.0%
================================ ================= =================

``clk`` took 0.34 um of M2 to M4 a trunk pin against 0.29 on the ninth
pass, so the estimate's 96.0% came out at 95.0% (95.04%). The balance stages'
inputs took the most: 0.43 um a BUFx4 input (98.4 um over 229 pins) against
0.27 before. ``mem_clk``, whose tree is the ninth pass's, moved by the route
alone: its free registers' root net took 4.6 um of M2 to M4 (8.1 before) and
its clock gates' nets 11.8 um (10.0 before).

After the first route the flip-flops arrived from 351.9 to 466.2 ps at SS
(114.3 ps of skew; the ninth pass 112.6 ps), and 347 endpoints failed before
the ECO's repairs (29 on the ninth pass). The ECO stage's trim took seven
balance stages out of late branches and put 14 stages before early ones and
6 before macros, and ended at 98.6 ps of skew on its model (the ninth pass:
54.9 ps after moving 34 late flip-flops; here none moved).

Hold ECO mend
-------------

On the tenth pass the hold ECO moved the feed of bank 1's way 1 one level
up the tree and left the trim stage that had fed it (``clock_trim_65``)
driving a net with no load and no wire, which our trunk check reported.
``flow/hold_eco.tcl`` now marks the driver of a net that a moved feed leaves
with no load, and the emptied clock buffers go before placement as in the
ECO stage (message FLW-0160).

The ECO route (2,063 s) ended with trunk shares of 95.4% (``clk``), 95.3%
(``cfg_clk``) and 94.3% (``mem_clk``), 95.3% in all.

Hold ECO
--------

The hold ECO's trim found the flip-flops from 391.0 to 466.0 ps at SS
(74.9 ps of skew on its model) and left them so: three balance stages came
out and none went in. Its macro steps moved bank 1's way 1 one level up and
gave four macros half stages; bank 0's way 1 (39.0 ps) found no cell that
brings it into 50 to 70 ps. The mend above marked four trim stages that the
moves left without loads; three were removed (``clock_trim_15``, ``16``,
``17``) and one had its load back when a half stage was taken out again
(FLW-0122). 655 endpoints lay under the 11 ps margin (ninth pass: 414), 467
of them scan hops and 420 within 4 ps of the margin, and the stage stopped
on the ECO stage's limit of 600 endpoints (FLW-0143). Commit 541ddef gave
the hold ECO a limit of its own (``HOLD_ECO_MAX_ENDPOINTS``, 1,000), and
the stage ran again in the same build folder: 601 hold buffers.

Its route was started in the same minute as the hold route of the
thirteenth pass (below), whose start script had been meant to wait for this one and
read a log copied with the build folder; with two detailed routes at 26 GB
each on this 47 GB machine, the kernel stopped this one after 1,240 s (out
of memory, signal 9). It was started again alone.

Twelfth pass: hold route, final and sign-off
--------------------------------------------

The hold route, started again alone at 541ddef, took 2,315 s. ``make
signoff`` then gave **SIGNOFF FAIL** (27 passed; failed: electrical): two
data pins over the 70 ps slew limit at SS in both modes, ``place27540/A``
at 74.6 ps and ``hold41291/Y`` at 74.0 ps. Setup was met by +1.9 ps at SS,
hold by +6.3 ps at FF (+3.5 on the ninth pass), 17.2 ps at SS and 11.2 ps
at TT.

=============================== ================= =================
Figure after the hold route     ninth pass        twelfth pass
=============================== ================= =================
``clk`` skew at SS / FF         59.5 / 36.6 ps    74.3 / 47.3 ps
macro leads at SS               42.0 to 63.8 ps   39.4 to 64.2 ps
macro leads at FF               21.2 to 39.8 ps   23.4 to 39.3 ps
placed cells                    69,331            69,860
hold and scan-hold cells        4,789             5,457
``clk`` trunk                   94.7%             95.3% (935 pins)
``cfg_clk`` trunk               92.4%             94.6%
``mem_clk`` trunk               94.1%             94.6%
all trunks                      94.6%             95.3%
=============================== ================= =================

``cfg_clk`` fell from 95.3% after the ECO route to 94.6% after the hold
route, with the same 29 pins: the hold route lays every wire again and its
pin access took 0.43 um a pin (0.37 before). A clock with about 30 pins
moves by some tenths of a point from one route to the next, so a share
within half a point of 95% does not hold from route to route.

Thirteenth pass: the ninth pass's flow with the hold ECO mend
-------------------------------------------------------------

The head's flow before this pass with only the hold ECO's mend and limit
(flow files of e2680d2 otherwise: a local commit with the same flow
files as 0fe8002, the commit of this record), ``make signoff
SIGNOFF_FLAGS=--record`` in a copy of the eleventh pass's build folder,
where the content stamps kept every stage up to the ECO route: the mend did not fire (no moved feed left a
net without loads), the hold ECO found 414 endpoints and put in 420 hold
buffers, and the final timing and clock reports equal the ninth and
eleventh passes' (``clk`` skew 59.5 ps at SS, 36.6 at FF). Sign-off:
SIGNOFF PASS, 28 checks, and the 21 figures that ``--record`` wrote to
``runs/signoff.csv`` equal the committed ones. Our own checks: the trunk
check fails as on the ninth pass (``clk`` 94.7%, ``cfg_clk`` 92.4%,
``mem_clk`` 94.1%); cells (69,331, +17.5%), SLVT (5.7%), utilization
(56.1%), scan shift and four-state pass.

The head's flow is this pass's: the twelfth pass's clock stage is not
taken, because its trunk check still fails on ``mem_clk`` while ``clk``
skew after its ECO stage (74.9 ps on the hold ECO's model) is over the
specification's 60 ps, which the ninth pass's flow meets.
