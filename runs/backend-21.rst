Twenty-first pass: clock nets held to the clock limit on every clock-path pin, from an empty build folder
======================================================================================================

A sign-off run of 8af1cad (the twentieth pass's layout) from a clean
checkout read 205 pins on clock paths over the SDC's 45 ps at SS in each
mode, the worst 66.7 ps at ``clkbuf_leaf_14_clk_trunk_0100_out/A`` and
``clkbuf_leaf_15_clk_trunk_0100_out/A``, 40 at TT and 32 at FF (60.7 ps at
worst). The sign-off command's electrical check passes them, because it
does not read the SDC's clock-path limit at the tree's pins. Two causes
were found in the flow:

* the clock stage and global routing split clock nets whose loads read over
  ``CLOCK_SPLIT_SLEW`` = 70 ps, the data limit, not the 45 ps clock limit;
  and the builder's buffers named after a tap net
  (``clkbuf_*_clk_trunk_0100_out``) matched the pattern of our own trunk
  buffers, so they could only get repeaters one by one;
* the routed slew repair of the ECO stage and the hold rounds read register
  and macro clock pins only, so a tree buffer's input or a clock gate's
  output over 45 ps was never seen.

The RTL is unchanged. The flow changes (0bb2b89, 63ec63e, 11dc9d5):
the split limit is the clock limit less the repair's 15% margin (38.25 ps
at SS, placement and global-route estimates), and a net whose loads are
all over has its loads cut into groups by place, each behind a buffer; the
routed repair walks every clock's network from its port and reads every
pin against 40.5 ps (the limit less half the ECO's 20% slew margin), sizes
buffers and clock gates (up to ``ICGx5``), groups the loads of a net that
still misses, and gives a single load over 45 ps a buffer halfway. Our own
check ``make check-own-clock-slews`` (63ec63e) reads every pin of
OpenSTA's clock network on a database and its SPEF, with each mode's SDC at
SS, TT and FF. Its selftest fails on ``long_clock_net.def`` (17 pins over
45 ps), passes on ``short_clock_net.def`` and fails on a missing database.

How it was run
--------------

``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on a
new machine (15 cores of a 2.0 GHz Xeon, 47 GB), started at 8af1cad. The
clock-split change (0bb2b89) was pulled into the checkout during
placement, before the clock stage began, and the routed repair (63ec63e,
11dc9d5, 2f659c0) before the ECO stage began, so every stage from the clock
stage on ran on the committed flow. Stage times are about 1.5 to 2.3 times
the twentieth pass's on this machine; CI ran beside global and detailed
routing for an hour.

The session that ran it ended during the hold ECO's repair, and the next
one went on in the same build folder at fb713b5 (records and documents
since 2f659c0). The make that started the pass had read the makefiles of
8af1cad, whose stage stamps did not yet list the clock limit and the split
buffer among their settings, so the new listing marked the clock stage,
global routing and the ECO stage as changed, although their scripts (by
hash, in the stamps) and setting values were those that they had run
with. A first restart began the clock stage again and was stopped within a
minute, before it wrote a database, but its log replaced the clock stage's
own (``4_2_cts.log``); the stamps were then rewritten, the finished stages'
files dated after them in stage order, and ``make signoff
SIGNOFF_FLAGS=--record`` went on at the hold ECO. From the hold route on,
the twenty-second pass's clock stage and global routing ran beside it on
the same cores.

======================== ========== ====================================
Stage                    time       figures
======================== ========== ====================================
synthesis                237 s      56,615 cells, 7,270 um2 (as the
                                    twentieth pass)
floorplan                4 s        die 203.04 x 146.88 um (29,823
                                    um2), cells and macros 15,967.1 um2
global placement         1,043 s
detailed placement       328 s      setup +2.4 ps, hold +17.0 ps
clock stage              2,682 s    58 and 7 clock nets split in two
                                    rounds; ``clk`` skew 88.4 ps at SS,
                                    52.5 at FF; 72,411 cells
global route             2,236 s    17 clock nets split; ``clk`` skew
                                    116.3 ps at SS, 66.3 at FF; setup
                                    and hold met after repair
detailed route           4,701 s    0 violations, 27.1 GB
ECO stage                1,407 s    132 failing endpoints and 35 slew
                                    misses before it; the trim put in
                                    59 stages and read 56.0 ps of skew
                                    on its model; 9 clock-path pins
                                    over 40.5 ps, worst 79.7 ps
ECO route                5,549 s    0 violations, 27.2 GB; no
                                    clock-path pin over 45 ps (worst
                                    44.8 ps at SS)
hold ECO                 2,358 s    the trim read 81.6 ps of skew and
                                    left 52.7 ps on its model (37
                                    stages); 3 clock-path pins over
                                    40.5 ps (worst 43.8 ps), one macro
                                    clock buffer sized; 34 endpoints
                                    under 5 ps of setup, 657 under 11
                                    ps of hold, 708 hold buffers
hold route               6,520 s    ``clk`` 435.3 to 501.0 ps at SS
                                    (65.7 ps of skew, ``make
                                    clock-arrivals``)
last hold round          581 s      setup -6.8 ps at SS on 6 endpoints
                                    and hold -2.4 ps at FF on 1 before
                                    it; 18 endpoints under 5 ps of
                                    setup, 159 under 11 ps of hold, 155
                                    hold buffers; 2 clock-path pins over
                                    40.5 ps (worst 43.7 ps)
last hold route          5,754 s    0 violations, 27.6 GB
final stage              380 s      setup -2.5 ps at SS on 1 endpoint
                                    (the stage report), hold met;
                                    ``clk`` skew 63.4 / 43.3 ps
======================== ========== ====================================

What the run found
------------------

The clock stage's split now acts on the tree: 58 nets in its first round
and 7 in its second (none at 70 ps on the twentieth pass's tree, whose
worst clock-path pin on the estimates was under the data limit), and
global routing split 17 more. The ``clk`` tree came out with 88.4 ps of
skew at SS at the clock stage (104.1 on the twentieth pass) and 116.3 ps
after global routing (143.3).

Our own check on the first route (``5_2_route.odb`` with its SPEF, before
the ECO stage's repair): 12,739 pins on clock paths, 5 over 45 ps at SS in
each mode and 1 at TT and FF. The worst was the clock pin of
``u_bank0.u_way0`` (79.7 ps at SS, 74.0 at TT, 71.1 at FF), fed over a long
wire by its own macro clock buffer, then two ``ICGx1`` outputs and the
first buffers behind them (45.1 to 45.9 ps). The twentieth pass's layout
had 205 at SS.

The ECO stage's routed repair found 9 clock-path pins over 40.5 ps (worst
79.7 ps). It sized the two clock gates from ``ICGx1`` to ``ICGx2`` (25.4
and 25.3 ps at their loads on the first route's parasitics), sized
``macro_clock_buffer_7`` up to ``BUFx24`` (74.1 ps, wire-bound) and then
put a clock buffer halfway to the macro pin, and sized
``macro_clock_buffer_8`` to ``BUFx16f`` (38.2 ps).

Our own check on the ECO route (``5_3_eco.odb`` with its SPEF): 12,859
pins on clock paths and none over 45 ps at any corner in either mode. The
worst were 44.77 ps at SS and 37.11 ps at TT at ``clock_split_938787/A``
(the input of a buffer that the clock stage's split put in; 43.96 ps on
the clock stage's estimates) and 34.74 ps at FF at the clock pin of
``u_bank0.u_tag``. Each mode read the same figures. That pin is 0.2 ps
under the limit and over the hold rounds' 40.5 ps trigger, so the hold
ECO reads it again on its own route's parasitics.

The hold ECO's repair session, after its trim (37 stages, 81.6 ps of
``clk`` skew before and 52.7 ps after on its model), read 3 clock-path
pins over 40.5 ps (worst 43.8 ps) and sized ``macro_clock_buffer_8`` from
``BUFx16f`` to ``BUFx24`` (40.1 ps at its loads); no clock buffer was put
in. Its route gave 65.7 ps of skew at SS (``make clock-arrivals`` on the
hold route's database and SPEF): the latest registers, behind
``u_slots.slots[9]``'s word gate and a stage that this trim put before it,
came at 501.0 ps, against 481.9 ps for the latest on the trim's model. The
trim had estimated 8 of the nets that it changed from placement, those
where it put two or more stages, as the ECO stage's had; on the ECO route
that made the model up to 33 ps early (``runs/backend-22.rst``).

The last hold round read setup -6.8 ps at SS on 6 endpoints and hold
-2.4 ps at FF on 1 on the hold route's parasitics, repaired 18 endpoints
under 5 ps of setup and 159 under 11 ps of hold (155 hold buffers), and
found 2 clock-path pins over 40.5 ps (worst 43.7 ps), under the limit.

Final stage (``final_timing.rpt``): setup -2.5 ps at SS on 1 endpoint,
hold met. Clocks (``final_clocks.rpt``): ``clk`` skew 63.4 ps at SS and
43.3 ps at FF (specification 60 and 40); macro leads at SS -2.2 ps for
bank 0's way 0 and 52.1 to 72.1 ps for the others (50 to 70), at FF -0.9
ps for that macro and 27.0 to 40.2 ps for the others (at least 30). Bank 0's
way 0 had 57.7 ps at the clock stage; the ECO stage's slew repair sized its
clock buffer to ``BUFx24`` and put a buffer halfway to its pin, and no
later step moves a late macro's feed. Mean register arrivals at SS / FF:
``clk`` 460.1 / 276.0 ps, ``cfg_clk`` 364.5 / 211.5 ps, ``mem_clk`` 248.1 /
149.2 ps.

Our own checks on the final database: no clock-path pin over 45 ps in
either mode at SS, TT or FF (``make check-own-clock-slews``: 12,935 pins,
worst 43.76 ps at SS on
``clkbuf_0_u_slots.slots[1].u_slot.u_word_gate.gate_clone_4_gclk/A``,
35.69 ps at TT and 33.83 ps at FF on the clock pin of ``u_bank0.u_tag``);
trunk share on M5 to M7 90.3% for ``clk``, 94.0% for ``cfg_clk`` and 90.5%
for ``mem_clk``, 90.4% in all (fail, against 95%); 75,766 placed cells,
+28.4% against 59,000 (fail: synthesis 51,965, repair buffers 16,524, clock
tree 1,470, hold 5,728, ties 79); SLVT 7.3%; starting utilization 56.4%.
These were run by hand on the final database while sign-off ran, with the
same make targets that ``make signoff`` runs after it.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran sign-off at 78d5f4c, whose
pending list no longer holds the setup and hold rows. Slack fails::

    fail setup/func/SS: -0.0025 ns (at least 0), result_slot1[0]$_DFF_P_/QN to u_stream_in.words[3].room$_SDFF_PN0_/D; 1 of 20344 endpoints miss, by 0.0025 ns in all
    fail hold/shift/FF: -0.00177 ns (at least 0), cfg_rst_n to s_axil_bresp[1]$_SDFFE_PN0P_/D; 1 of 20341 endpoints miss, by 0.00177 ns in all

The command gave ``SIGNOFF FAIL dfa_engine (not signed off): 27 passed;
failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. Clocks passed (no register clock pin over 45 ps at TT, 25.2 ps
at worst of 9,712), IR drop read 2.22% (15.5 mV), coverage 99.4% of lines
and 98.5% of branches, mutants 30 of 30 and 18 of 20. After it ``make
signoff`` ran our checks: grade and floorplan pass, scan shift of the
eight chains (9,712 flip-flops) and the four-state reset pass on the final
netlist, the views read back (49 checks, the three bad views failing),
and ``check-own`` fails on the trunk share and the cell count above.

=========================== ================= =================
Figure                      twentieth pass    twenty-first pass
=========================== ================= =================
setup (sign-off)            -13.5 ps, 15 ends -2.5 ps, 1 end
hold (sign-off)             -0.045 ps, 1 end  -1.77 ps, 1 end
clock-path pins over 45 ps  205 at SS         0
``clk`` skew SS / FF        84.4 / 57.7 ps    63.4 / 43.3 ps
hold cells                  5,731             5,728
placed cells                75,545            75,766
=========================== ================= =================

What was not done
-----------------

No ECO on the routed final database was run for the two slack misses, and
the flow has no such stage yet. The macro whose lead fell below zero was
not given an earlier feed. The effect of the clock stage's new splits on
hold cells was not measured apart from the rest (5,728 hold cells, 5,731
on the twentieth pass).
