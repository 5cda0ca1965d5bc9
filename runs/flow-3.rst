flow-3: placed at MISS_DEPTH 8, timing met at SS
=================================================

This is the first clean ``make place`` on the committed RTL at ``MISS_DEPTH``
8, with the RTL list read from ``design.json``. It includes the fixes from
``flow-1`` and ``flow-2`` and the new west pin region. The flow scripts were
still uncommitted. One more change came out of this run: the order of the
last repairs in detailed placement (see below), for which only that stage
was run again.

Results
-------

================================= ==================================
Figure                            Value
================================= ==================================
cells after synthesis             51,852 (47,230 without buffers)
SLVT share after synthesis        16.1%
scan flip-flops                   9,179 (6 reset synchronizer flops stay plain)
core                              196.56 x 140.40 um (27,597 um2)
utilization at floorplan          56.4% (cells, taps and macros)
global placement overflow         0.100
WNS / TNS after global placement  -11.4 / -20.7 ps
cells placed                      60,216 (taps left out)
utilization placed                60.6%
SLVT share placed                 8.7%
================================= ==================================

Placed timing at SS (0.63 V, 100 C) with the grade SDC, estimated parasitics
and ideal clocks:

========== ========= ========= ================= =========================
Clock      WNS (ps)  TNS (ps)  Failing endpoints Worst path
========== ========= ========= ================= =========================
clk        0.7       0.0       0                 ``s_axis_tkeep[0]`` to ``u_stream_in.end_length[258]``, depth 18
cfg_clk    513.7     0.0       0                 ``u_miss_table.entries[4].valid`` to ``s_axil_rdata[2]``
mem_clk    5.0       0.0       0                 ``mem_fill_id[1]`` to ``mem_fill_ready``, depth 16
========== ========= ========= ================= =========================

The worst hold slack is 17.2 ps at SS with ideal clocks. The macro views are
typical-only, so paths through the macros are estimates. The macro read paths
themselves have over 830 ps of slack, since every ``rd_out`` goes straight
into a register.

Order of the last repairs
-------------------------

The first pass ran repair_design after the post-legalization setup repair.
That repair_design put 20 buffers on 11 nets, and one path lost 31 ps in the
final legalization::

     -31.3 ps depth 37 load_arrival$_SDFF_PN0_/QN -> slot_byte[44]$_DFF_P_/D

With repair_design first and the setup repair last, the stage ended clean:

=========================================== ========= ========= ======== ===========
Order after the first legalization          WNS (ps)  TNS (ps)  cells    slew misses
=========================================== ========= ========= ======== ===========
repair_timing, repair_design, legalize      -31.3     -31.3     60,212   11 (worst 88.6 ps)
repair_design, repair_timing, legalize      0.7       0.0       60,216   19 (worst 94.3 ps)
=========================================== ========= ========= ======== ===========

We kept the second order. The 19 transitions over 70 ps are on data nets and
will be repaired again after the clock tree.

Long paths for the RTL
----------------------

These paths need repair to meet timing at placement, and they grow with
wire length, so they are best shortened in the RTL:

- ``s_axis_tkeep[k]`` to ``u_stream_in.end_length[*]``: 18 stages after a
  420 ps input delay, 0.7 ps left. The word length is computed from
  ``tkeep`` in the cycle the beat arrives.
- ``result_valid0``/``result_valid1``, ``load_arrival`` and
  ``u_loader.load_slot`` to ``slot_byte[*]``: 28 to 29 stages, 6.7 to 15 ps
  left here, and -77 ps in ``flow-2`` before setup repair. This is the slot
  update at the end of the lookup loop, which crosses from the bank channels
  to the slots in the north band.
- ``mem_fill_id[*]`` to ``mem_fill_ready``: 16 stages after a 600 ps input
  delay on the 1250 ps ``mem_clk``, 5.0 ps left (-58.5 ps in ``flow-2``).
- ``sweep_busy`` to the macro address and enable pins (``addr_in``,
  ``ren_in``): 24 to 25 stages, 48 to 126 ps left.

Run time and memory
-------------------

We ran ``make place`` once more into an empty build folder. It gave the same
netlist, floorplan, cell count and slacks to the last digit, so the flow
repeats at 4 threads. Its stage times and peaks (GNU time):

============================ ========== ===========
Stage                        Time (s)   Peak (MB)
============================ ========== ===========
synthesis                    224        339
scan swap                    15         554
floorplan                    6          206
power grid                   64         921
global placement             1,020      1,026
detailed placement           198        1,431
============================ ========== ===========

That is 25.5 minutes for ``make place`` and 22 minutes for the CI step
through global placement, most of it in the timing-driven repair inside
global placement.

Checks
------

``make check-floorplan`` passed on ``3_1_place_global.odb`` (1,548 items,
utilization taken from the floorplan database), and its bad case failed for
the wrong pin side as it should. ``make check-flow-stops`` saw each of its
four bad cases stop its stage for the intended reason (FLW-0040, FLW-0041,
MPL-0034 and FLW-0032). ``signoff run --early`` on ``3_1_place_global.odb``
gave SIGNOFF PARTIAL with lock, taps, sdc, constrained and exceptions passing
(4 min 40 s). Both supplies passed ``check_power_grid`` after detailed
placement, and every macro has grid vias on both.

Not checked
-----------

Nothing after detailed placement was run by this flow: no clock tree, no
routing, no extraction and no DRC, so the drc column is empty and hold is
with ideal clocks. The scan chains are not stitched, and each SI pin is tied
to its own flop's QN until they are. Static IR drop was not analysed, and the
M8 and M9 strap pitch was not tuned against the 50 um bump pitch.
