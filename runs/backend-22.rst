Twenty-second pass: the clock stage trims its tree, and the trims keep the routed record of a net split by several stages
========================================================================================================================

The twentieth pass missed setup (-13.5 ps at SS) and hold (-0.045 ps in
shift mode at FF) with ``clk`` skew of 84.4 ps at SS and 57.7 ps at FF at
the end, against the specification's 60 and 40, after a clock stage that
read 104.1 ps. The twenty-first pass, with the clock split at the clock
limit, read 88.4 ps at its clock stage, 116.3 ps after global routing, and
65.7 ps after its hold route (``runs/backend-21.rst``). ``make
clock-arrivals`` (``scripts/clock_arrivals.tcl``) writes every ``clk``
register's arrival at SS with its clock path; read on the twenty-first
pass's databases and SPEF files, such lists give two causes.

* At the clock stage the tap balance and the gate balance move a branch
  by whole stages (23 to 32 ps), judged on its mean, and the split that
  follows the builder puts a level under some of a tap's leaf buffers and
  not under others. The 16 taps' means lay from 373.5 to 411.1 ps, the
  registers behind the gates under ``clk_trunk_000`` (1,695) from 354.7 to
  423.4 ps, and the latest registers, under ``clk_trunk_0011``, behind two
  tap balance stages and two split levels, at 443.1 ps.
* The trims of the ECO stage and the hold ECO model a net that they
  change from its routed SPEF record, with a stage's input in the place of
  the load beside it, but only where one pin was swapped. A net that lost
  and gained two to four pins was estimated from placement instead (8 nets
  in each trim). That estimate read 9.8 ps of slew at SS at the loads of
  ``clk_trunk_110_out`` (78 um) against 23.3 ps on the ECO route, so the
  branches below such nets came out of the ECO route up to 33 ps later
  than the trim's model: the model read 56.0 ps of skew and the route
  81.6 ps, whose latest registers (``u_slots.slots[3]``'s word gate,
  485.8 ps) had sat at 453.0 ps on the model. The hold ECO's trim read
  52.7 ps on its model and its route 65.7 ps.

The flow changes (d634e88): the clock stage ends with the same trim on
placement estimates, with the ECO's window and rounds; and the trims pair
each lost pin of a changed net with the nearest gained pin within 5 um and
keep the net's routed record with every pair renamed. Rebuilt so from the
first route's SPEF on the ECO stage's netlist, the model's arrivals lie
within -15.9 to +11.9 ps of the ECO route's (90% under +2.7 ps), against
-15.9 to +33.1 ps (90% under +19.5 ps) with the nets dropped; that check
was a probe on the twenty-first pass's files, outside the flow.

How it was run
--------------

The twenty-first pass's build folder up to scan stitching (synthesis,
placement and stitching of 8af1cad's RTL, with the same stage inputs by
content) was copied into a new build folder, and ``make
build/dfa_engine/5_1_route_global.odb`` ran at d634e88 beside the
twenty-first pass's hold route, so the clock stage and global routing
shared the 15 cores with a 14-thread route. The detailed route was held
until that pass's last route had ended, because two routes do not fit in
47 GB, and then ``make signoff SIGNOFF_FLAGS=--record`` went on at
facbcf0 (documents only since d634e88).

======================== ========== ====================================
Stage                    time       figures
======================== ========== ====================================
clock stage              4,507 s    58 and 7 clock nets split; the trim:
                                    88.4 to 61.3 ps of ``clk`` skew at
                                    SS on its estimates, 24 stages (1
                                    before a macro), 45 registers moved
                                    to other leaf nets; after the
                                    stage's repair 62.5 ps at SS and
                                    35.5 at FF, setup -9.0 ps at SS on 1
                                    endpoint
global route             3,728 s    17 clock nets split; ``clk`` skew
                                    117.3 ps at SS and 71.9 at FF;
                                    setup -99.0 ps on 438 endpoints
                                    before repair, met at SS and FF
                                    after it
======================== ========== ====================================

What the run found
------------------

The trim took 26 ps off the clock stage's skew, but global routing gave
117.3 ps at SS (116.3 on the twenty-first pass) and 71.9 ps at FF (66.3):
on the global route's estimates the arrivals move by tens of picoseconds
from the placement estimates that the clock stage balances on, so the
clock stage's figure does not carry to the route. The macro leads at
global routing lay from 21.5 to 96.0 ps at SS (the trims after the route
set them). Setup before the global route stage's repair was worse than on
the twenty-first pass (-99.0 against -68.1 ps), and met after it.

What was not done
-----------------

The first detailed route started once the twenty-first pass's last route
had ended, and was killed by the kernel's out-of-memory killer an hour in
(26.7 GB), while that pass's sign-off (timing sessions, gate simulation,
DRC) and our own checks of its final database (run by hand beside it,
three clock-slew sessions at a time, then again by ``make signoff``) ran
on the same 47 GB. It was started again alone, at facbcf0, and was running
when this record was written. The routed skew, the trims' models against their routes on this pass, setup,
hold, the clock-path transitions and sign-off are not known for it.
