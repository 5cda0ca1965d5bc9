Eighteenth pass: the mended RTL laid out from an empty build folder
===================================================================

The RTL gained three mends after the sixteenth pass: the AXI4-Lite slave's
idle decision also needs the core reset synchronizer's first stage
(fa6cdff), filled lines are guarded until the flows released with their
entry have looked them up (d39ec89), and a rotating flow hands its slot to
the loader's held flow at L5 (71a5100, 7595e0f). The clock-trunk check now
counts every clock net above the last buffer level (2503c42, 56c443e). The
flow is the sixteenth pass's, with the last hold round.

How it was run
--------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, with
the checkout at 76c573f. The checkout was moved to 843fbbd before the
sign-off step, for the bench's twelve-run limit and its new scenarios; only
the testbench, its run list and documents changed, so no stage's stamp
moved. The last hold round stopped (below), so the final stage, the views
and sign-off ran with ``make signoff HOLD_LAST=0 SIGNOFF_FLAGS=--record``,
on the hold route's database.

======================== ========== ====================================
Stage                    time       figures
======================== ========== ====================================
synthesis                133 s      56,619 cells (52,254 at c36ed6f's RTL
                                    on the same flow)
global placement         856 s
clock stage              1,950 s    setup -3.5 ps on 7 endpoints at SS
                                    after the stage's repair
global route             2,530 s    setup and hold met at SS and FF
                                    after repair
detailed route           2,410 s    0 violations, 27.7 GB; trunk share
                                    ``clk`` 92.7%, ``cfg_clk`` 92.4%,
                                    ``mem_clk`` 91.3%
ECO stage                1,117 s    197 failing endpoints and 55 slew
                                    misses before it; trim 92.4 to
                                    66.2 ps on its model, 98 stages in
                                    (10 before macros); 1,284 cells
ECO route                2,310 s    0 violations; trunk share 91.9%,
                                    92.1%, 91.4%
hold ECO                 1,418 s    941 endpoints under 11 ps of hold
                                    and 119 under 5 ps of setup on the
                                    ECO route's parasitics; 988 hold
                                    buffers; the trim read 27.1, 21.8
                                    and 5.0 ps a stage and left ``clk``
                                    at 101.6 ps of skew on its model,
                                    with four macro feeds moved
hold route               2,403 s    0 violations, 27.4 GB
last hold round          128 s      stopped: ``RSZ-0074`` in its setup
                                    repair (below)
final stage              139 s      setup -29.3 ps on 39 endpoints at
                                    SS, hold -1.2 ps on 3 at FF (the
                                    stage report)
======================== ========== ====================================

What failed
-----------

The hold route's own parasitics put 39 endpoints under 0 at SS, the worst
at -29.3 ps (``slot_byte[63]``, the slot byte register that the L5 update
writes), where the hold ECO's model had none under its 5 ps setup margin.
The last hold round exists to repair on exactly those parasitics, and its
setup repair stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_53884_/Y'
    and net '_14765_' at grid (82935, 102315): found route to 1 pins, expected 2
    Error: hold_eco.tcl, 431 RSZ-0074

The hold ECO's trim also went the wrong way on this tree. Its rounds read
27.1, 21.8 and 5.0 ps a stage, and ``clk`` went from 79.8 to 101.6 ps of
skew on its model. Its macro step then moved four feeds, and at the end
``u_bank0.u_way1`` arrives 11.9 ps after the mean flip-flop at SS and the
context table 3.7 ps before it. This is the weakness of the trim's macro
step listed in the README: the stage delay of the last round (here at its
5 ps floor) decides how many stages go in.

Not run on this pass: a hold route after a last round, and any ECO on the
final database. The next run should repair setup on the hold route's
parasitics without rebuffering along global routes (sizing and pin swaps,
or the route guides refreshed first), and bound the trim's macro step.

Sign-off
--------

``SIGNOFF FAIL dfa_engine (not signed off): 23 passed; failed: crossings,
slack, clocks, electrical, goals``. The tool's lines::

    fail reset/rst_n: rst_n to u_core_reset.stage_one: stage 1 of 2
      (u_core_reset.stage_one) must feed one flip-flop of its own clock and
      nothing else, and feeds _99261_, _99262_, s_axil_arready and 7 more
    fail setup/func/SS: -0.029344 ns (at least 0), u_slots.slots[5].u_slot.state[1]$_DFF_P_/QN
      to slot_byte[63]$_DFF_P_/D; 39 of 20343 endpoints miss, by 0.4462 ns in all
    fail hold/func/FF: -0.00118 ns (at least 0), slot_node[143]$_DFFE_PP_/QN
      to result_slot1[1]$_DFF_P_/SI; 3 of 20337 endpoints miss
    fail slew/func/TT: 62.252 ps (at most 45), u_slots.slots[10].u_slot.empty$_DFF_P_/CLK; 4 of 9695 pins over
    fail slew/func/SS: 5 pins over; worst place31914/A 0.083 ns (at most 0.07)
    fail die_area_um2: 29823 (at most 29100)

With every failing item listed in ``signoff/pending`` (bfac31a), ``signoff
run`` on the same build gives ``SIGNOFF OPEN dfa_engine (not signed off): 24
passed; open: crossings, slack, clocks, electrical, goals``, the record
check included.

The crossings failure is the AXI4-Lite mend's own: its qualifier reads the
synchronizer's first stage. The die grew because the floorplan sizes the
core at 56% from the synthesized area, and the mends added about 4,400
cells to synthesis.

Our own checks: trunk 92.1%, 93.9% and 91.3% (fail), cells 76,169, +29.1%
(fail), SLVT 6.2%, utilization 56.3%, grade, floorplan, scan shift,
four-state reset and the views' read-back pass. Bench figures: 2,000 bytes
per kcycle with 10, 16 and 64 contexts and in the workload, 1,977 with
random banks, 659 in the miss run. Coverage 99.5% of lines and 98.2% of
branches; mutants 30 of 30 and 18 of 20. IR drop 2.22% (VSS).

========================== ============== ==============
Figure                     sixteenth      eighteenth
========================== ============== ==============
setup at SS                +9.1 ps        -29.3 ps
hold, worst                +7.9 ps (FF)   -1.2 ps (FF)
``clk`` skew SS / FF       59.2 / 36.4    62.7 / 45.8
placed cells               69,411         76,169
die area                   29,071 um2     29,823 um2
trunk share, full scope    not measured   92.0% in all
miss run                   698            659
========================== ============== ==============
