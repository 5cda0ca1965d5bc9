flow-2: first placed timing, and the repair sequence
=====================================================

The RTL was still at ``MISS_DEPTH`` 16 and the flow scripts were uncommitted.
With the scan enable tree and the synthesis buffers kept (see ``flow-1``) the
flow ran through detailed placement. We then tried three repair sequences on
the same global placement, each in a scratch copy, to settle the detailed
placement script.

Global placement
----------------

Synthesis gave 54,691 cells (49,842 without buffers, 11.8% SLVT) and 9,470
scan flip-flops. The core was 200.88 x 144.72 um. Timing-driven global
placement took 17.7 minutes and ended at an overflow of 0.0998::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 779.776 um^2 (+8.96%)
    worst slack max -55.65
    tns max -190.02

Detailed placement
------------------

The first attempt stopped on ``[ERROR EST-0104] inconsistent parasitics state``,
because ``repair_tie_fanout`` ran after ``estimate_parasitics``. The estimate
now comes after the tie cells.

With repair_design alone ahead of legalization, the worst path lost 21 ps
against global placement. Its slew repair had put eight BUFx2 long-wire
buffers in series (about 200 ps) on the net from ``result_valid1`` towards
``slot_byte[48]``::

     -77.0 ps depth 31 result_valid1$_SDFF_PN0_/QN -> slot_byte[48]$_DFF_P_/D

A short ``repair_timing -setup`` before legalization fixed all 45 failing
endpoints with 20 resized cells (16 of them Vt swaps), one clone and two
removed buffers.

The electrical report then showed 9,504 SE pins over the 70 ps limit, up to
810 ps. Both SDC modes hold ``scan_en`` by case analysis, and repair_design
leaves constant nets alone, so the scan enable tree had never been repaired.
The case is now lifted while repair_design runs. A second repair_design after
the post-legalization setup repair took the remaining 50 violations down to
20.

========================================== ========= ========= ========= ======== ===========
Sequence                                   WNS (ps)  TNS (ps)  hold (ps) cells    slew misses
========================================== ========= ========= ========= ======== ===========
repair_design, legalize                    -77.0     -629.2    16.1      62,791   10,148
plus repair_timing before legalizing       -11.2     -11.2     16.1      62,790   10,163
plus scan_en repaired, second setup repair 2.0       0.0       16.1      63,592   50
same with repair_design -slew_margin 15    3.2       0.0       16.1      64,071   39
plus repair_design after the last repair   2.0       0.0       16.1      63,607   20
========================================== ========= ========= ========= ======== ===========

The slew margin bought little and cost 464 cells, so it was dropped. The last
row is the sequence that ``flow/place_detail.tcl`` now runs.

The figures are at SS with the grade SDC, estimated parasitics and ideal
clocks. The macro views are typical-only, so every path through a macro is an
estimate.

Remaining misses
----------------

The 20 transitions left are all ``m_axis_tdata`` outputs, up to 76.9 ps. Their
pins had been placed on the west edge beside the byte buffer, which stands
flush with the core edge, and the port buffers sat 54 um away above it
(``m_axis_tdata[18]`` at y = 51.9 um, its buffer at y = 106.1 um). West pins
are now kept above the byte buffer. That change goes into ``flow-3``.
