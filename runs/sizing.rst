Sizing of MISS_DEPTH
====================

The miss table depth is the block's only size parameter. It is set after the
first synthesis so that the placed design comes nearest 50,000 cells, within
the accepted range of 8 to 24 entries.

We synthesized the full RTL with the flow's synthesis script at two depths and
placed the planned depth once. The placed count leaves out taps and macros.

=========== ================ ============ ==============================
MISS_DEPTH  Synthesized      Placed       Source
=========== ================ ============ ==============================
16          54,699           62,219       ``make synth``, ``make place_global``
8           52,002           not placed   ``make synth`` on a scratch copy
=========== ================ ============ ==============================

Each step of eight entries moves the synthesized count by about 2,700 cells,
so 24 entries would give about 57,400 before placement. Global placement adds
about 7,500 cells, almost all of them buffers that repair inserts to hold the
grade's 70 ps data transition (12,377 buffers in the placed design at 16
entries, against 4,849 after synthesis).

No depth in the accepted range reaches 50,000 placed cells, so the depth is
set to 8, which comes nearest, and the planned size is corrected to about
59,000 placed cells. Nothing was padded or cut. The cost is miss throughput:
the bench's miss run gives 631 bytes per 1000 cycles at 8 entries against
1262 at 16 (the specification's scaling gives 800 and 1600).

The synthesized counts come from the flow's ``synth_stat.txt``. The placed
count is from ``3_1_place_global.odb`` at 16 entries, counted by master name.
