Eleventh pass: the ninth pass's flow from an empty build folder
===============================================================

The ninth pass (``runs/backend-9.rst``) was signed off in a build folder
copied from the eighth's, where the content stamps kept every stage up to
the ECO route. This pass runs the same flow (the files of 42ae8e6) from an
empty build folder on a new machine, to show that ``make signoff`` rebuilds
the signed-off block from committed files alone. It shares its placement
with the tenth pass (``runs/backend-10.rst``), which branched off at the
clock stage.

How it was run
--------------

A clean checkout of b335baf with ``build/`` a link to an empty folder, then
``make signoff SIGNOFF_FLAGS=--record``. The run was stopped once global
route had ended, to give the machine to the tenth pass, and started again
by the same command in the same checkout, pulled to 0e1c598 (whose flow
files are again those of 42ae8e6), once the tenth pass had ended; the
stamps kept every finished stage.

=============================== ========== =========================
Stage                           time       figures
=============================== ========== =========================
synthesis, scan, floorplan,     91, 10, 2,
grid                            40 s
global and detailed placement   502, 123 s 4 threads
clock stage                     770 s      ``clk`` skew 73.5 / 39.9 ps
                                           at SS / FF; setup -9.8 ps
                                           at SS; 2,626 hold cells
global route                    963 s      setup and hold met at SS
                                           and FF on its estimates
detailed route                  1,802 s    14 threads, 26.1 GB;
                                           trunk share 94.9% in all
ECO stage                       449 s      trim 112.6 to 54.9 ps of
                                           skew on its model, 7
                                           stages, 34 flip-flops moved
ECO route                       1,904 s    14 threads, 26.3 GB
hold ECO                                   51.6 ps of skew on its
                                           model, four macro half
                                           stages, 414 endpoints
                                           under 11 ps
=============================== ========== =========================

The clock stage's figures equal the eighth and ninth passes' (73.5 and
39.9 ps of skew, 2,626 hold cells, -9.8 ps of setup), the first route's
trunk share equals the eighth pass's first route (94.9% in all), and the
hold ECO's figures equal the ninth pass's (the same macro leads on its
model, 414 endpoints), so the stages repeat exactly at their pinned thread
counts.

Results
-------

Hold ECO stage 675 s (4.9 GB), its route 1,979 s at 14 threads (26.6 GB, 0
violations). ``make signoff SIGNOFF_FLAGS=--record`` ended::

    SIGNOFF PASS dfa_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` as written by this run is the ninth pass's, figure for
figure (setup +7.6 ps at SS, hold +3.5 ps at FF, 69,331 cells). Our own
checks give the ninth pass's figures too: trunk share ``clk`` 94.7%,
``cfg_clk`` 92.4%, ``mem_clk`` 94.1%, 94.6% in all (fails); 69,331 cells,
+17.5% (48,075 synthesis, 14,994 repair buffers, 1,394 clock tree, 4,789
hold, 79 ties), SLVT 5.7%, utilization 56.1%, scan shift and four-state
pass; the views were built and read back (49 passed). ``make views-table``
and ``make final-image`` then ran on this database (``runs/views.rst``,
``runs/routed.png``): as signed off, our port figures are 16.5 to 70.2 ps
larger than the Liberty models', as on the eighth pass.
