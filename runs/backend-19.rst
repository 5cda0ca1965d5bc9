Nineteenth pass: the reset lead, the spill guard and the flow's mends from an empty build folder
===============================================================================================

The RTL gained two mends after the eighteenth pass (04ad2d2). The core's
``reset_sync`` has three flip-flops after its two-stage synchronizer, and
the AXI4-Lite slave decides on the AND of the second stage and those three,
so it reads no first stage and holds no write over a core reset. A spill
guard in the miss table takes the guard of an entry whose fill is written
while the flows of its previous use still claim that line. The flow gained
three changes: the hold ECO's setup repair goes on without buffering after
``RSZ-0074`` (19aa0ab), the clock trim's macro step counts its stages by the
largest measured stage delay (2402bf4), and the final stage renames nets
that share their driving buffer's name (5beb831, below). The locked
die-area goal is 29,900 um2.

How it was run
--------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder, with the
checkout at 04ad2d2. The checkout was moved forward while the run went on:
to 19aa0ab before the ECO stage and 2402bf4 before the ECO stage's trim, so
every back-end stage ran the head's flow; then to the testbench commits
(abcf8b4, adad02c) and the pending rows (2918fca), which change no stage's
input. The first sign-off stopped Yosys on the final netlist (below); the
run was stopped, the final stage's rename added (5beb831), and ``make signoff
SIGNOFF_FLAGS=--record`` then redid the final stage, the views and sign-off
on the same routed database. The machine had 15 cores and 47 GB; the
detailed routes took 26.9 GB each and ran one at a time.

======================== ========== ====================================
Stage                    time       figures
======================== ========== ====================================
synthesis                117 s      56,716 cells, 7,250 um2 (7,245 at
                                    the eighteenth pass's RTL)
floorplan                3 s        die 203.04 x 146.88 um (29,823
                                    um2), start 56.3%
global placement         708 s
detailed placement       134 s      setup +1.1 ps, hold +18.1 ps;
                                    66,279 cells
clock stage              1,122 s    setup and hold met at SS and FF
global route             1,743 s    setup and hold met at SS and FF
                                    after repair
detailed route           2,999 s    0 violations, 26.9 GB
ECO stage                481 s      47 failing endpoints and 36 slew
                                    misses before it; the trim put one
                                    stage before bank 1's tag (lead 76.6
                                    to 47.6 ps on its model) and moved
                                    146 flip-flops; ``clk`` 71.2 to 67.9
                                    ps of skew on its model; 413 + 11
                                    buffers, 73 hold buffers
ECO route                2,634 s    0 violations
hold ECO                 702 s      432 endpoints under 11 ps of hold,
                                    1 under 5 ps of setup; the trim's one
                                    round read 27.2 ps a stage, ``clk``
                                    78.7 to 54.1 ps of skew on its
                                    model; six macro half stages; 435
                                    hold buffers
hold route               2,330 s    0 violations
last hold round          116 s      0 endpoints under 5 ps of setup, 60
                                    under 11 ps of hold, 54 hold buffers
last hold route          2,217 s    0 violations
final stage              115 s      setup and hold met at SS and FF (the
                                    stage report); 905 nets renamed
views                    118 s      SS, TT, FF and shift, one corner a
                                    session
======================== ========== ====================================

What the run found
------------------

``insert_buffer``, given one name for ``-buffer_name`` and ``-net_name``, names
the new buffer's output net after the buffer. The flow's clock split,
scan-hold and balance steps all do that, and the final database held 905
nets named like a cell (``clock_split_route_041844``, ``scan_hold_1238236``,
...). The first sign-off's Verilog then stopped Yosys::

    ERROR: Cannot add cell `\clock_split_route_041844' because a signal with
    the same name was already created

so rtl, structure, crossings, equiv, power and ir could not run, and the
parasitics check found those 904 loaded nets without parasitics. The flow's
own SPEF reads show the same clash (``STA-1652 ... pin
scan_hold_39538619:8 not found`` in the last hold round's log), so the hold
rounds read those nets' parasitics in part. The final stage now renames
each such net with the suffix ``_net``; the stages before it still make
them, and naming the nets apart where they are made is not yet done.

The hold ECO's setup repair found nothing to repair on this pass (one
endpoint under the margin in the hold ECO, none in the last round), so the
``RSZ-0074`` fallback did not run. The clock trim's macro step put one stage
before bank 1's tag with the largest measured stage delay; the eighteenth
pass's rule would have used the last round's mean.

Clocks (``final_clocks.rpt``): ``clk`` skew 53.6 ps at SS and 37.7 ps at FF
(specification 60 and 40). Macro leads at SS 52.7 to 64.8 ps (50 to 70);
at FF 26.4 ps for bank 0's way 1 and 32.7 to 37.5 ps for the others (at
least 30). Mean register arrivals at SS / FF: ``clk`` 358.2 / 217.6 ps,
``cfg_clk`` 347.9 / 201.7 ps, ``mem_clk`` 235.2 / 143.0 ps. Clock pin slew
on the last hold route's SPEF (our own read, SS and FF loaded): 54.6 ps at
worst (``u_loader.parting_offset[0]``), one pin over 45 ps.

Our own checks on the final database: trunk share on M5 to M7 92.4% for
``clk``, 93.6% for ``cfg_clk`` and 89.8% for ``mem_clk``, 91.9% in all (fail,
against 95%); 73,553 placed cells, +24.7% against 59,000 (fail: synthesis
52,054, repair buffers 15,815, clock tree 1,304, hold 4,301, ties 79);
SLVT 5.7%; starting utilization 56.3%.

Sign-off
--------

After the rename, ``make signoff SIGNOFF_FLAGS=--record`` gave ``SIGNOFF FAIL
dfa_engine (not signed off): 26 passed; failed: clocks; open: electrical``.
The tool's lines::

    fail slew/func/TT: 48.474 ps (at most 45), u_loader.parting_offset[0]$_DFF_P_/CLK; 1 of 9712 pins over
    fail slew/func/SS: 1 pins over; worst slot_byte[11]$_DFF_P_/D 0.08222 ns (at most 0.07)  [open]
    fail slew/func/TT: 1 pins over; worst slot_byte[11]$_DFF_P_/D 0.07171 ns (at most 0.07)  [open]

(and the same in shift mode). Setup is met by +5.5 ps and hold by +6.8 ps
(sign-off's figures), over 41,111 timed endpoints; crossings, equivalence,
structure, parasitics, LVS, DRC, IR and the die area (29,823 um2 against
29,900) pass. Mutants: survivors 96 (the reset of the loader's staged flag)
and 97 (``!busy_next`` in slot 5's ``leave_end``), the two argued in
``runs/backend-3.rst`` and the README under their earlier numbers; the spill
guard's survivor of an earlier draw on this RTL (``spill_load`` stuck at 1
in its data register) is caught by the bench's ``spill_guard`` scenario.

With the clock pin's row added to ``signoff/pending`` (de4ad74), ``make
signoff SIGNOFF_FLAGS=--record`` on the same build gave SIGNOFF OPEN (26 checks pass; clocks and electrical open).
