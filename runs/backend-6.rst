Sixth pass: the ECO stage trims the clock skew
==============================================

The fifth pass (``runs/backend-5.rst``) signed off with ``clk`` skew of
118.6 ps at SS and 58.2 ps at FF at the flip-flops, against the
specification's 60 and 40 ps (section Clock tree), and macro clock leads of
21.6 to 76.6 ps at SS against 50 to 70. This record covers the cause, the
trim that the ECO stage now makes, its trials on the fifth pass's routed
database, the sixth pass, and a closer reading of the clock-trunk share.

Cause
-----

Read on the fifth pass's final database with its SPEF at SS (a scratch
timing session, every flip-flop's late clock arrival grouped by the
trunk tap and the leaf net above it):

* 7,926 of the 7,987 flip-flops arrived between 377 and 448 ps. The taps'
  means ran from 382.6 ps (``clk_trunk_0100``) to 444.6 ps
  (``clk_trunk_1011``), although the clock stage had balanced them on
  placement estimates (73.5 ps of skew there). The repeaters that the
  global route stage puts on long clock nets added a stage to some
  branches after that balance: ``clock_split_route_039212``, for one, sits
  on the spine ahead of every tap of the east half.
* 55 flip-flops arrived before 362 ps, under four buffers of tap
  ``clk_trunk_0100`` that drive flip-flops a level above its leaves.
* 6 flip-flops arrived after 454 ps, on two leaf nets of 2 and 4 flip-flops
  behind global-route repeaters (``clkbuf_leaf_17_clk_trunk_1010_out`` at
  470.1 ps, ``clkbuf_leaf_17_clk_trunk_0101_out`` at 455.0 ps).

So 61 flip-flops made 50 of the 118.6 ps. A scratch estimate on the same
timing (each path's slack moved by the change of its launch and capture
arrivals, the SS changes applied at FF too) showed that raising every
flip-flop to at least 400 ps would break one setup path at SS by 1.8 ps and
26 hold paths at FF by up to 28.8 ps, all of them in reach of the ECO's
repair.

The trim
--------

``flow/clock_trim.tcl``, run by the ECO stage on the routed SPEF before its
repairs, with its settings in ``flow/backend.mk``:

1. A flip-flop on a leaf net of fewer than 8 flip-flops that arrives after
   every leaf net of 8 or more moves to the nearest ungated leaf net of 8 to
   15 flip-flops inside the window, within 25 um; a leaf buffer left without
   loads goes, with any buffer above it that fed nothing else (the
   global-route repeaters). Moving pins by the timing network's own edits
   left the estimator in a state in which the next inserted buffer stopped
   the session (``EST-0104``, inconsistent parasitics state), so after
   each edit every net is estimated from placement again and a copy of the
   routed SPEF, mended for the nets that the trim changed, laid over it
   (section Sixth pass); and the buffers go after the repairs.
2. One balance stage comes out of a chain of the clock stage's tap and gate
   balance stages whose branch holds the latest flip-flop, where the
   branch's earliest one stays inside the window. (It found no such chain in
   the runs below.)
3. Three rounds put balance stages (``BUFx4``) in front of the branch
   nearest the root whose earliest flip-flop comes more than the window
   (45 ps) before the latest and which can take whole stages without
   passing the latest. The stage delay is measured after each round; the
   room takes the slowest stage measured.
4. A flip-flop still more than 55 ps before the latest moves as in 1, and
   no leaf net takes more than 15 flip-flops.
5. A macro whose lead is more than 8 ps over 60 ps gets stages in front of
   its clock buffer.

Trials on the fifth pass's route
--------------------------------

Each ran in a copy of the fifth pass's build folder up to ``5_2_route``
(stamps kept every stage before the ECO) with the ECO stage of the commit or
working tree named.

* **First version** (window 50 ps, steps 1 and 3 only, the leaf buffers
  removed but not the repeaters above them): 112.6 ps before the trim on
  the ECO's timing, 59.7 ps after it (5 stages, 6 flip-flops moved). After
  the ECO's repairs (34 failing endpoints before them against 0 on the fifth
  pass; 71 hold buffers against 10) and its route, our clock report gave
  60.1 ps at SS and 43.5 ps at FF, macro leads 32.2 to 100.4 ps at SS and
  13.6 to 59.7 ps at FF, and ``make signoff`` gave SIGNOFF PASS (29 checks),
  setup +6.0 ps at SS and hold +4.0 ps at FF, sign-off's clock skew
  54.9 ps. Cells 68,912 (4,371 hold). The two global-route repeaters that
  had fed the removed leaf buffers were left driving nothing, which our
  trunk check caught (``trunk net ... has no routed wire``); step 1 now
  removes them.
* **Macros fed from other tree nets**: a macro whose lead was more than
  8 ps off 60 ps had its clock buffer fed from the ungated tree net that
  gave 60 ps best, by the clock stage's score, and moved halfway to that
  net's driver. Done after the rounds (five buffers), the buffers' load made
  flip-flops below their new nets later, up to 466.9 ps, and skew rose to
  72.9 ps. Done before the rounds and only for the four late macros, the
  leads came to 44.8 to 72.2 ps and skew to 60.3 ps, the same as the run
  below without the step, whose third round passed the latest. The step
  was taken out after the first of these runs, before the second was read;
  it can stand before the rounds and is the next attempt for the late
  macros.
* **Window 45, room at the mean stage**: round 3 took a stage measured at
  21.9 ps on average that came out at 28 ps and passed the latest by 6 ps
  (60.3 ps). The room now takes the slowest stage measured: 59.7 ps, with
  one flip-flop (``slot_node[274]``, 388.6 ps) 5.4 ps before the next.
* **Early flip-flops moved without a limit**: every flip-flop still before
  the window moved, 93 of them, 27 onto one leaf net. The run was stopped
  at the ECO stage; the limit of 55 ps and the cap of 15 flip-flops a leaf
  net came in.

Sixth pass
----------

**First run, at 34bcbe1** (in a copy of the fifth pass's build folder up to
``5_2_route``, as the trials). Our clock report on its final database gave
``clk`` skew 54.0 ps at SS and 35.3 ps at FF at the flip-flops (mean
arrival 421.8 ps at SS), and macro leads of 32.0 to 72.2 ps at SS (bank 1's
way 1 32.0, way 0 36.4 and tag 45.9 ps; the others 56.7 to 72.2) and 13.3 to
43.6 ps at FF. Setup was met at every corner, but hold missed by 14.0 ps at
FF on 7 endpoints (4.7 ps at TT), and sign-off's slack check failed. The
worst is a scan hop, ``u_slots.slots[9].u_slot.word_valid`` to the scan input
of ``end_length[3]``, whose capture clock passes three of the trim's balance
stages: the ECO's hold repair left it at +5 ps on the ECO's estimate, and
the route after it took 19 ps more.

**The cause of that miss.** The trim's edits leave the estimator in a state
in which the next inserted buffer stops the session (``EST-0104``), so after
each edit the trim estimated every net from placement and laid the routed
SPEF over them again, as at the start of the ECO. But the SPEF names the
old pins of a net that a trim stage split: laid over it, it left the
stage's input pin outside the wire (``STA-1651``, pin not connected to net,
which the ECO log printed for the split trunk nets), so a branch behind trim
stages read its wire delay short and came early on the ECO's timing. A hold
path into such a branch was repaired against an early capture clock, and
the route put the delay back.

**First fix, at 0386a52**: the ECO's hold repair gave the clock pins of
flip-flops whose arrival the trim had moved by more than 5 ps a hold
uncertainty of 28 ps. It rested on a wrong reading (that the new stages'
own delay drifts), and it did not take: its pin lookup by name found 9 of
the 4,302 clock pins (names with brackets; ``STA-0363``, pin not found, in
the ECO log). Had it found them all, 28 ps on 4,302 flip-flops, most of them
behind stages that launch and capture share, would have asked for hold
cells on every scan hop below them. It is gone.

**Second fix, tried and stopped**: the nets whose pins changed were left out
of the SPEF and estimated from placement. A stage then moved its branch by
14.3, 5.0 and 14.5 ps in the three rounds (29.7, 21.9 and 29.1 ps on the
full SPEF), so that the third round delayed 22 branches: the placement
estimate has less wire and via than the routed net, and the driver of a
split trunk net sped up for every branch on it. Such a model would put the
branches too early again. The run was stopped in the ECO stage.

**Fix, at 09c1d64**: after each edit the SPEF laid over the estimates is a
copy in which each changed net's record is mended. A net that lost one pin
and gained one (a stage placed beside the branch input that it now drives)
has the new pin in the old one's place in the wire; a net that only lost or
only gained pins (the leaf nets of moved flip-flops) keeps its record, the
gained pin without wire; any other changed net is estimated from placement
(none was, in the run below). A pin that a record should hold and does not
stops the ECO (``FLW-0140``).

**Clean build.** ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
folder at 0386a52 ran from synthesis to the routed database
(``5_2_route``), the stages before the ECO giving the fifth pass's figures
(clock stage -9.8 ps on 24 endpoints at SS, global route met at SS). Its ECO
trim, still on the full SPEF, measured 29.7, 21.9 and 29.1 ps a stage and put
in 8 stages; that run was stopped in its ECO route once the cause was found.
Its build folder up to ``5_2_route`` was copied, and the ECO stage onward ran
at 09c1d64 (``make signoff SIGNOFF_FLAGS=--record``). ECO stage: 966 s,
4.1 GB; the trim put in 7 stages (2 of them before the bank 0 data macros,
leads 87.4 and 78.0 ps) and moved 34 flip-flops, and took ``clk`` from 112.6
to 54.9 ps at SS on the ECO's timing; the repair found 29 failing endpoints
and 42 slew misses, and put in 69 hold buffers for 64 hold endpoints; 1,762
nets changed. ECO route 5,204 s at 14 threads (26.6 GB; its first seven
minutes beside the stopped run's route).

On the final database (our clock report, ``final_clocks.rpt``):

=================== ==================== ====================
Figure              SS                   FF
=================== ==================== ====================
``clk`` flip-flops  377.0 to 448.6 ps,   226.4 to 271.6 ps,
                    skew 71.6 ps         skew 45.2 ps
macro leads         27.1 to 68.1 ps      10.5 to 41.2 ps
``cfg_clk`` skew    4.4 ps               3.7 ps
``mem_clk`` skew    21.3 ps              15.5 ps
=================== ==================== ====================

Sign-off (``make signoff SIGNOFF_FLAGS=--record``): **SIGNOFF FAIL** on
slack alone. Setup is met (+1.6 ps at SS, +118.3 ps at TT, +146.7 ps at FF),
but hold misses in both modes: -4.6 ps at SS (1 endpoint,
``u_slots.slots[7].u_slot.ahead[1]`` to the scan input of ``ahead[2]``),
-4.6 ps at TT (2) and -4.4 ps at FF (5, worst
``u_slots.slots[6].u_slot.tail[44]`` to the scan input of
``slot_offset[36]``). All are scan hops. The worst at FF captures behind one
trim stage (``clock_trim_440771``, 20.0 ps at FF, in front of
``clk_trunk_00``); its launch comes through the slot 6 word gate's clone. The
other 27 checks that apply passed (the verdict line: 27 passed; failed:
slack). Our own checks: cells 68,907 (+16.8% against the planned 59,000;
48,070 synthesis, 14,994 repair buffers, 1,395 clock tree, 4,369 hold, 79
ties), SLVT 5.8% and starting utilization 56.1% pass; the trunk check fails
as on the fifth pass (``clk`` 94.8%, 994 pins and 288.1 of 292.5 um off
M5 to M7 within 2 um of a pin; ``cfg_clk`` 93.0%; ``mem_clk`` 95.6%; 94.8%
in all). Scan shift (eight chains, 9,303 flip-flops) and four-state reset
pass on the final netlist, and the grade, floorplan and views checks pass
(``check_views``: 49 passed).

The trim read 54.9 ps on the ECO's timing, and the route gave 71.6 ps. The
earliest flip-flops after the route are the word registers under the word
gate clones of slots 6 to 9 and 11 (377.0 to 393 ps at SS, read in a scratch
session on the final database), which the ECO's timing had at 393.3 ps or
later; the latest are ``u_loader`` registers on leaf nets of tap
``clk_trunk_1011`` (448.6 ps). Why the gated branches came 16 ps earlier
after the route than on the ECO's timing has not been read yet. The hold
misses are 4.4 to 4.6 ps, against 14.0 ps on the first run.

Clock-trunk share
-----------------

Our trunk check now also reports how much of the length off M5 to M7 lies
within 2 um of a pin of its net. On the fifth pass's final database:

================ ======== ============= ================== ==============
Clock            Pins     Off M5 to M7  Of it, near a pin  Share on M5-M7
================ ======== ============= ================== ==============
``clk``          979      284.1 um      281.8 um           95.0% (94.99)
``cfg_clk``      33       12.0 um       11.6 um            92.8%
``mem_clk``      71       24.4 um       24.4 um            93.9%
================ ======== ============= ================== ==============

Every trunk net leaves its cell pins on M1 and climbs to M5 through M2 to
M4, and the router jogs on each of those layers to line its vias up: about
0.3 um a pin (median 0.22 um, 28 pins over 1 um). In a scratch reading of
every pin, pins within 0.4 um of an M5 power strap carried 0.33 um and pins
farther than 0.6 um 0.27 um, too little to be the cause. The share is
therefore about 1 - 0.3 x pins / length: 95% needs some 6 um of trunk wire
a pin, and ``cfg_clk`` (5.1 um a pin: 14 balance stages 12 um apart and a
root net of 9 pins on 28 um) and ``mem_clk`` (5.6 um a pin: its leaf nets
that feed the gate clones are 6 to 41 um with 5 pins each) have less. The
share also moves from route to route by up to 1.6 points on ``cfg_clk``
(92.8% on the fifth pass, 91.2% after the first trim trial's route, whose
trim did not touch ``cfg_clk``).
