backend-1: first pass from scan stitching to GDS
===============================================

This was the first run of the back-end stages on the real placement
(``3_2_place_detail.odb`` of ``flow-2``, 9,179 scan flops, 63,600 cells). It
went through scan stitching, the clock trees and global routing, and then
FILLIN_ROUTE. The point of the pass was to see every real failure, so
detailed routing was started although setup at global route was still
missed on three endpoint groups.

Scan stitching
--------------

Eight chains were stitched by location in 5 s, from a serpentine of 5.4 um
strips over each clock domain::

    chain 0 clock clk     flops  1312 hops_um   2911.7
    chain 6 clock cfg_clk flops    96 hops_um    195.3
    chain 7 clock mem_clk flops  1216 hops_um   2335.7
    stitched 9179 of 9179 scan flops

The six ``clk`` chains hold 1,311 or 1,312 flops. No chain ends on a
synchronizer's first stage.

Clock trees
-----------

The clock stage needed five attempts, each a fix of the one before.

1. The tree builder stopped with ``CTS-0118`` (no LEF for the RVT dummy-load
   inverter ``CKINVDCx5p33_ASAP7_75t_R``). The trees are now built without
   dummy loads.
2. The ``cfg_clk`` tree came out at 112 ps of mean insertion against 398 ps
   for ``clk``, which broke hold by up to 192 ps on the paths between the
   two. A chain of BUFx4 stages at the ``cfg_clk`` root now brings it level.
   A single stage measured 16.8 ps but stages in a chain 25.7 ps, so the
   first estimate (18 stages) overshot by 165 ps. The count is now measured
   and corrected, stages are taken off where it overshoots, and 12 stages
   gave 404 ps against 398 ps.
3. Hold repair did not converge. After 3,000 buffers hold TNS stalled at
   -5.5 ns, and it went on adding buffers (8,300 when it was stopped). We
   first took this for the shift paths, which the flow had opened by lifting
   the case on ``scan_en``. With ``scan_en`` held, 9,448 of the 9,638
   endpoints still failed, because the SDFH views time SI whatever SE is.
   The LVT delay cells (HB1xp67 to HB4xp67) were given back to hold repair,
   the hold margin went from 20 to 10 ps, and the hold buffers were capped at
   5% of the cells.
4. The cap ends the repair with ``RSZ-0060``. The stage then crashed with a
   segmentation fault in ``sta::Path::minMax``. The cause was our own
   timing summary, which kept path ends across two ``find_timing_paths``
   calls. That is fixed, and the database is now written before the
   reports.

The stalled endpoints are shift paths from flops on gated branches to flops
on the free tree. The gated branches arrive about 110 ps before the free
tree, so a QN to SI hop across them misses hold by about 50 ps::

    315.0 ^ u_match_out.records[7].record[46]$_DFFE_PP_/CLK
    402.5 v u_scheduler.age_row[0].age_column[5].stored.older_flag$_SDFFE_PN1P_/SI
    428.1 ^ u_scheduler.age_row[0].age_column[5].stored.older_flag$_SDFFE_PN1P_/CLK
    -49.1   slack (VIOLATED)

At global route the same repair closed hold at both corners with 2,084
further buffers, so the stall belongs to the placement estimate. The skew
between gated and free branches is the real fault, and it also costs the
clock-gate enables about 250 ps of setup (``setup skew 282.0`` against
``u_match_out.u_storage_gate.gate/CLK``).

Each macro clock pin gets its own buffer from a tree net chosen for the
60 ps lead. Three rounds and a resize of the last buffer left the lead
between 24 and 74 ps at SS after the tree. The tag macro of bank 1 stays
late because no tree net near its pin arrives early enough.

Global route
------------

Global routing finished with no overflow on the first try, with trunk nets
on M5 to M7::

    M2   382432   162629   42.52%   0 / 0 / 0
    M5   629903    93983   14.92%   0 / 0 / 0
    M7   612211     4086    0.67%   0 / 0 / 0
    Total 3394326 787450   23.20%   0 / 0 / 0

Setup is missed on three groups. The worst is the ``cfg_rst_n`` bound: the
port's input delay of 941.2 ps counts from the mean ``cfg_clk`` arrival
(412 ps), and ``set_max_delay 1176.5 -ignore_clock_latency`` does not take
that latency off, so the path starts at 1,354 ps against its own bound of
1,176.5 ps. That is a matter for the constraints, not for the layout.

Global route also shows 230 slew misses against the SDC limits, most of them
on the inputs of leaf clock buffers (up to 140 ps, against 45 ps for clocks)
and on the ``clk`` port net. The tree was built on M5 estimates and the
routed trunk is longer than the builder assumed.

Figures
-------

All figures are at SS and FF with the grade SDC and global-route
parasitics, after repair at global route, from ``5_1_route_global.log``.

========================== ============ ============
Figure                     SS           FF
========================== ============ ============
setup WNS                  -202.5 ps    -18.5 ps
setup TNS                  -749.0 ps    -30.9 ps
failing setup endpoints    40           3
hold WNS                   +31.7 ps     +9.7 ps
cells                      66,613
global route overflow      0
wire length (global)       572,310 um
clock tree stage           679 s, 1.7 GB peak
global route stage         1,478 s, 2.4 GB peak
========================== ============ ============

What failed or was not checked
------------------------------

Detailed routing was started on ``5_1_route_global.odb`` with 8 threads.
Its first pass left 5,140 violations at 70% and its first optimization pass
was still at 10,621 violations at 50% after 17 minutes, with 20 GB of memory
in use, so it was not converging when this record was written. ECO, fill,
GDS, the views and the sign-off run were not reached.

The clock stage log ends in the segmentation fault described above. The
database had been written before it, and the fixed script has not yet been
rerun from the start. Clock transition at 45 ps, the trunk layer share, IR
drop, DRC and LVS were not measured. The macro clock lead was measured only
by the clock stage's own rounds (24 to 74 ps at SS).
