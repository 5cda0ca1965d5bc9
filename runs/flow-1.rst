flow-1: first synthesis of the full RTL, global placement stalled
==================================================================

This was the first pass of the flow on the real ``dfa_engine`` at
``MISS_DEPTH`` 16, with the RTL and the flow scripts not yet committed (the
commit column gives the last commit below them). Synthesis failed once and
global placement never finished.

Synthesis
---------

The first attempt stopped in Yosys's final check::

    Warning: Cell dfa_engine.$13730 is an unmapped internal cell of type $check.
    ERROR: Found 12 problems in 'check -assert'.

The twelve cells are the immediate assertions of ``issue_spacing_check``,
which is a bench check that the top instantiates. The front end now reads the
RTL with ``--ignore-assertions`` and ``chformal -remove`` drops any that are
left, so the netlist holds no formal cells. The second attempt passed:

================================ ===========
Figure                           Value
================================ ===========
cells after synthesis            54,161
cells without buffers            49,273
buffers                          4,888
SLVT share                       13.9%
flip-flops swapped for scan      9,324
reset synchronizer flip-flops    6 (DFFASRHQNx1, not scanned)
core                             198.72 x 142.56 um
utilization at floorplan         55.9%
================================ ===========

Global placement
----------------

The timing-driven placement reached its first timing iteration and then
printed nothing more for 15 minutes, on one core::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     50810

A stack trace of the running process showed ``rsz::RepairDesign::repairNet``
building Steiner trees in ``pdr::primDijkstra``. Two things fed it. The scan
swap had connected all 9,324 SE pins (9,360 loads with the clock gates) straight
to ``scan_en``, and ``remove_buffers`` ahead of placement had taken out the
4,888 synthesis buffers, which left a dozen more nets with 250 to 944 loads. We
stopped the run.

Fix
---

The scan stage now builds a buffer tree for ``scan_en`` (BUFx4, 32 loads per
buffer in instance-name order, two levels, 10 loads left on the port), and
global placement keeps the synthesis buffers. The next run is ``flow-2``.

Not checked
-----------

Nothing after global placement ran, so there is no timing from this run.
