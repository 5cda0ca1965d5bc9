backend-1: first pass from scan stitching to GDS
================================================

This was the first run of the back-end stages on the real placement
(``3_2_place_detail.odb`` of ``flow-3``, 9,179 scan flops, 60,216 cells). It
went through every stage to GDS, the hand-off views and a full sign-off run.
The point of the pass was to see every real failure, so detailed routing
was started although setup at global route was still missed on three
endpoint groups.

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

The clock stage took several attempts, each a fix of the one before.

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

Detailed route
--------------

Detailed routing took 2.0 hours at 8 threads and 22.3 GB. It converged from
14,638 violations after the first pass to 1,596, 914 and 27, and then sat at
2 for the remaining iterations up to the bound of 40::

    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer          M4
    Metal Spacing        2

Both markers are M4 spacing between the lowest pin of a tag macro
(``tag_read_data[0]`` at y = 86.16 um) and the data macro it stands on.
The tag macros are abutted on way 0, so that pin has no room to the
macro below. A gap between the two in the floorplan is the likely cure. It
has not been tried. The first attempt of this stage failed at once because
``detailed_route -bottom_routing_layer`` is refused by this OpenROAD; the
layers now come from the global route's setting in the database.

ECO, final and views
--------------------

The ECO stage first extracted parasitics itself and found 142 failing
endpoints. To save time it was run with ``ECO_MAX_ENDPOINTS=0`` on the
command line, so it wrote the routed database back unchanged. Two faults
came out of that. Reading one extraction for both corners put 60 to 95 ps
of false hold misses on the fast corner, and the extraction dropped the
router's patches from the database that the stage then wrote. Sign-off
found the second at once::

    fail rules/Min_Area/M2: 13093 in .../routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The detailed route stage now writes its database first and then a SPEF,
and the ECO reads that SPEF for each corner instead of extracting. The ECO,
final and view stages were rerun from the unchanged routed database. The
ECO then saw the same four failing endpoints as the final stage, all on the
``cfg_rst_n`` bound, and kept the database. Its repair branch has not run
yet.

The final stage first stopped on ``DPL-0050`` (no fillers for the RVT
rows), because only LVT fillers were listed. It now fills with the FILLER
and FILLERxp5 cells of every flavour in use (303,196 fillers). The GDS was
streamed with the platform's layer map, and only the three fakeram
views were left empty, as ``GDS_ALLOW_EMPTY`` allows. The Liberty views
were written one corner a session, without the input driving cells.

Figures
-------

All figures are with the grade SDC and the extracted SPEF read for each
corner, from ``reports/final_*.rpt``, unless the row says otherwise. Every
figure that rests on the macros is an estimate.

================================== ============== ==============
Figure                             SS             FF
================================== ============== ==============
setup WNS, TNS                     -185.5, -513.4 -9.9, -9.9 ps
failing setup endpoints            3              1
hold                               clean          clean
``clk`` insertion min, mean, max   332, 368, 416  187, 213, 255 ps
``clk`` flop arrival spread        83.4           67.5 ps
``cfg_clk`` mean insertion         397.0          231.1 ps
``mem_clk`` mean insertion         220.1          125.5 ps
macro clock lead                   30 to 76       12 to 49 ps
slew misses (sign-off)             228            55
================================== ============== ==============

The final database holds 66,613 cells without fill and taps, 5,340 of them
hold buffers, and the router left 2 markers (M4 spacing). 91.4% of the
trunk's 6,136 um of wire lies on M5 to M7.

The trunk share was counted from ``6_final.def`` over the 183 clock nets that
clock no flip-flop or macro directly, with a throw-away script. It is not the
project's trunk script.

=================== ============ ===========
Stage               Time         Peak memory
=================== ============ ===========
scan stitching      5 s          0.3 GB
clock trees         679 s        1.7 GB
global route        1,478 s      2.4 GB
detailed route      7,175 s      22.3 GB
ECO (judged only)   96 s         1.4 GB
final               212 s        2.7 GB
views, SS, TT, FF   99, 67, 82 s 2.0 GB
=================== ============ ===========

Sign-off
--------

``signoff run signoff/dfa_engine.toml -j 8 --out build/signoff/full`` ran on
the first final database (the one without patches) and took 33 minutes::

    SIGNOFF FAIL dfa_engine (not signed off): 19 passed; failed: structure, crossings,
    routing, ir, drc, lvs, slack, clocks, electrical, record

After the ECO fix, ``--only routing,drc,lvs,placement`` was run again on the
new final database (``build/signoff/layout2``). Its results replace the
first run's for those four checks. The other checks were not run again.

=========== ===================================================================
Check       Failing items and figures
=========== ===================================================================
slack       setup/func SS -185.0 ps (2 endpoints), TT -74.9 ps, FF -9.5 ps, all
            ``cfg_rst_n`` to ``_63437_/B``; recovery/func SS -163.5 ps and TT
            -59.2 ps at ``u_cfg_reset.stage_one``; removal/shift SS -100.5 ps,
            TT -80.6 ps, FF -67.0 ps at ``u_core_reset.stage_one`` (6 of 6);
            hold/shift TT -1.5 ps and FF -5.9 ps (``cfg_rst_n`` to
            ``u_cfg_regs.slave_state[2]``)
clocks      slew at register clock pins 106.7 ps at TT against 45 ps, 62 of
            9,185 pins (func and shift)
electrical  slew 228 pins over at SS (worst 135.1 ps on ``_77696_/B``, leaf
            clock buffer inputs up to 116.2 ps), 66 at TT, 55 at FF, against
            70 ps
ir          VDD 7.69% (53.8 mV) and VSS 4.06% (28.4 mV) at the context table,
            against 3%
routing     2 M4 spacing markers at the tag macros' lowest pin (re-check)
drc         M6.W.2: 90 and V7.M7.EN.1: 24, both at power grid via stacks
            (re-check)
lvs         passed on the re-check (the first run missed 8 M2 patches)
crossings   6,822 crossings with no ``[[crossing]]`` entry
structure   6 constant outputs and 9 unread inputs not under ``[[allow]]``
record      ``runs/signoff.csv`` has no row for ``dfa_engine``
=========== ===================================================================

Placement, equivalence (with ``scan_en`` = 0), the bench, gate simulation,
mutants, coverage, grid, power, parasitics, corners, sdc, constrained and
exceptions passed.

What failed or was not checked
------------------------------

- Setup misses only on the ``cfg_rst_n`` bound, whose input delay counts
  from the mean clock arrival while the bound ignores clock latency. That
  is for the constraints. Reset recovery and removal fail on the same
  ports.
- Clock slew is over the 45 ps limit, both at register clock pins and on
  the inputs of leaf buffers. The tree must be rebuilt with the routed
  trunk lengths in mind (smaller clusters, stronger leaf drivers).
- The gated branches arrive about 110 ps before the free tree. That made
  the shift hold repair stall at the clock stage, and it costs the clock
  gates' enables about 250 ps.
- The macro clock lead is 30 to 76 ps at SS and 12 to 49 ps at FF, not the
  60 ps planned. The tag macro of bank 1 is the late one.
- The trunk share is 91.4% against 95%, from a throw-away count over the
  DEF. The project's own trunk script was not run.
- IR drop and the two DRC rules are in the power grid.
- The ECO's repair branch has not run. The whole pass ran on scripts that
  were changed between attempts, as listed above, and the stages were not
  rerun from a clean build with the final scripts.
