Eighth pass: the hold ECO trims the clock tree on the ECO route's SPEF
======================================================================

The seventh pass (``runs/backend-7.rst``) signed off with ``clk`` skew of
69.7 ps at SS and 44.3 ps at FF, against the specification's 60 and 40 ps
(section Clock tree), and bank 1's macros led the flip-flops by only 27.2 to
41.4 ps at SS, against 50 to 70. Its record traced the skew to the ECO
stage's model of the trunk nets that its trim splits: the ECO route lays
them along new guides, so the branches below tap ``clk_trunk_0100`` came 12
to 20 ps earlier than the ECO had them. This record covers the change that
answers it, the trials on the way, the run, and a reading of the trunk
share's pin access.

Why the hold ECO
----------------

Clock arrivals at SS were read at every flip-flop and macro clock pin in two
scratch timing sessions of the seventh pass's build folder: the ECO route
(``5_3_eco`` with its SPEF) and the final database (``6_final`` with its
SPEF). Between them lies only the hold ECO, whose route lays every wire
again along the kept guides. Over the 7,996 clock pins the final arrivals
differed from the ECO route's by -3.4 to +2.4 ps (mean -0.56 ps). So a trim
measured on the ECO route's own SPEF carries over to the final database, but
for the few nets that the trim itself changes.

Change (06b967d, dd4502a)
-------------------------

``flow/hold_eco.tcl`` now runs the ECO stage's trim (``flow/clock_trim.tcl``,
same settings) once more on ``5_3_eco.spef`` before its setup and hold
repairs (``HOLD_ECO_TRIM = 1``), with two differences:

* Every round takes the nearest whole number of stages. The ECO stage's
  first round takes whole stages only; on the seventh pass's ECO route the
  earliest branch lay 26.6 ps short of the 45 ps window, for about 30 ps a
  stage, so that round picked nothing and the rounds ended there (first
  trial at 06b967d before this change: 39 edits, all of them flip-flops
  moved between leaf nets, and the skew on the trim's model stayed at
  71.6 ps).
* After the trim, a macro whose lead is under 50 ps (``MACRO_CLOCK_LEAD``
  less ``MACRO_CLOCK_WINDOW``) has its clock buffer fed from the input net of
  the buffer that drives it, one tree level up, where the lead then stays
  at most 68 ps and the branch below the old driver comes no nearer than
  ``MACRO_LATE_ROOM`` (2 ps) to the latest flip-flop. The two nets of a moved
  buffer are estimated from placement. In a trial that moved the buffers
  before the trim, with the trim's model (a net that only gains a pin keeps
  its wire, none to the new pin), bank 1's way 1 read 75.7 ps, and the
  trim's macro step put a stage back before it (44.6 ps).

Hold ECO on the seventh pass's ECO route
----------------------------------------

In a copy of the seventh pass's build folder (stamps kept every stage up to
the ECO route), ``make signoff SIGNOFF_FLAGS=--record`` at dd4502a reran the
hold ECO and everything after it.

Hold ECO stage: 679 s, 4.0 GB.

* Trim: one balance stage (``tap_balance_2734974``) out of a late branch
  (438.1 to 447.3 ps, 33.4 ps a stage), and one stage in front of
  ``clock_split_1834945`` (377.0 to 409.7 ps; 26.9 ps measured). On the
  trim's model the flip-flops went from 377.0 to 448.6 ps (71.6 ps) to 394.0
  to 448.6 ps (54.6 ps).
* Macros: bank 1's way 0 was fed one level up (from
  ``clknet_0_clk_trunk_1001_out`` to ``clk_trunk_1001_out``), 35.0 to 64.2 ps
  of lead on the model. Way 1 stayed (30.7 ps, and 40.5 ps more one level up
  would pass 68 ps), and so did the tag (44.8 ps; its tap ``clk_trunk_1011``
  holds the latest flip-flop).
* Setup: three endpoints under 5 ps (worst -0.6 ps at
  ``u_slots.slots[11].u_slot.leave_end``), three cells changed in Vt.
* Hold: 29 endpoints under 5 ps at SS or FF (worst -6.7 ps at
  ``slot_node[214]``'s scan input), 29 hold buffers; none left under 0 and
  no setup miss left on the stage's own timing. 33 cells new or changed, 74
  nets with new guides.

Route: 4,692 s at 14 threads, 26.2 GB peak (15,427, 1,799, 1,037 and 19
violations after the first four iterations, then 1, 1 and 0). Final stage
158 s.

The first version at 06b967d (trim only, no macro feed) was routed for half
an hour and stopped, to give the machine to dd4502a, whose hold ECO does the
same trim and more.

Results (eighth pass)
---------------------

``make signoff SIGNOFF_FLAGS=--record`` at dd4502a: **SIGNOFF PASS**, 28
checks passed (not applicable: frozen, antenna, rebuilt, levels, faults,
record).

================================= ================== ==================
Figure                            seventh pass       eighth pass
================================= ================== ==================
``clk`` flip-flops at SS          377.5 to 447.2 ps  393.2 to 447.5 ps
``clk`` skew at SS / FF           69.7 / 44.3 ps     54.2 / 35.5 ps
macro leads at SS                 27.2 to 67.5 ps    31.1 to 72.3 ps
macro leads at FF                 10.6 to 40.9 ps    12.9 to 43.6 ps
``cfg_clk`` skew at SS / FF       4.4 / 3.7 ps       4.3 / 3.7 ps
``mem_clk`` skew at SS / FF       21.8 / 15.8 ps     21.0 / 15.1 ps
setup at SS / TT / FF             +6.8 / +118.3 /    +8.8 / +118.3 /
                                  +146.8 ps          +146.8 ps
hold at SS / TT / FF              +18.5 / +9.9 /     +16.4 / +6.2 /
                                  +4.4 ps            +0.4 ps
shift setup at SS                 +4.94 ns           +4.94 ns
IR drop, worst rail               2.22%              2.22%
placed cells                      68,931             68,936
hold cells                        4,393              4,398
trunk share clk / cfg_clk /       94.9 / 92.7 /      94.8 / 93.2 /
mem_clk / all                     94.6 / 94.8%       94.5 / 94.7%
================================= ================== ==================

The skew on the final database (54.2 ps) is within 0.4 ps of the trim's
model (54.6 ps), and inside the specification's 60 ps at SS and 40 ps at
FF. Macro leads by macro, at SS (FF): bank 0 tag 71.5 (36.4), way 0 63.4
(39.4), way 1 72.3 (43.6); bank 1 tag 45.2 (27.7), way 0 63.7 (39.8), way 1
31.1 (12.9); byte buffer 55.8 (33.5); context table 61.6 and 61.3 (37.1,
36.7). Bank 1's way 0 now lies in the window; its way 1 and tag stay under
it, and bank 0's tag and way 1 moved over 70 ps by 1.5 and 2.3 ps, because
the trim's stage made 1,344 flip-flops (17%) 26.9 ps later and its removed
stage made 203 earlier, which raised their mean by 3.7 ps. The lead's top bound protects the macros' input
paths, which sign-off times: setup passes with +8.8 ps.

Hold at FF is met by 0.4 ps, on the scan hop ``slot_node[142]`` to
``slot_node[214]``, the endpoint that the stage found at -6.7 ps and
mended with hold buffers towards its 5 ps margin; the stage's own timing
left no endpoint under 0, and the route left this one at +0.4 ps.

Sign-off figures are in ``runs/signoff.csv``. Our own checks: cells 68,936
(+16.8% against 59,000; 48,071 synthesis, 14,994 repair buffers, 1,394
clock tree, 4,398 hold, 79 ties), SLVT 5.8% and utilization 56.1% pass; scan
shift (eight chains, 9,303 flip-flops) and four-state reset pass on the
final netlist (and four-state on the RTL); grade and floorplan pass; the
views check passes (49 passed, its bad views failing as they should). The
trunk check fails, as on every pass since the third.

Trunk share: where the M2 to M4 length lies
-------------------------------------------

Read on the seventh pass's final database, by an odb script over every
trunk pin (1,095 pins of 363 trunk nets): the M2 to M4 wire whose ends lie
within 2 um of the pin, against the pin's distance from the nearest M5
power strap, and by cell and pin.

=================== ====== ===================
Distance to strap   Pins   M2 to M4 a pin
=================== ====== ===================
under 0.1 um        167    0.38 um
0.1 to 0.3 um       174    0.42 um
0.3 to 0.8 um       416    0.36 um
0.8 to 2.0 um       336    0.37 um
=================== ====== ===================

The straps do not cause it: a pin far from any strap needs as much as one
beside it. By pin, BUFx16f inputs need 0.29 um, BUFx4 inputs 0.31 and
outputs 0.36, BUFx12 inputs 0.58 and ICGx1 clock pins 0.54 um. A typical
balance-stage net runs 11 to 12 um on M5 between two stages 12 um apart,
with 0.2 to 1.2 um of M2 to M4 at its two pins (the router steps along M4
to reach a free M5 track, or climbs M2 and M3 beside the pin). That is
about 95% for such a net, so the share follows the number of trunk pins
per micron of trunk, which the clock stage sets; the ECO stages do not move
it (94.9% in all at the first route, 94.8% after the ECO route and on
the seventh pass's final database, 94.7% on the eighth pass). ``cfg_clk``'s root net also joins two leaf buffers of one row
on M2 (1.2 um). A higher share needs fewer trunk pins for the length: fewer
and longer ``cfg_clk`` balance stages, or BUFx16f in place of BUFx12 at the
tree's leaves, at the clock stage, which means a run from the clock stage
on (about seven hours with sign-off). Not yet run.
