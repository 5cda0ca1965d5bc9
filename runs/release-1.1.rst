Release 1.1
===========

Version 1.1 of ``dfa_engine`` is commit efb039c, at which the release run
below was made. The release run gives SIGNOFF PASS. It replaces version 1.0
(674f372), which failed on slack and electrical. One of our own checks, the
clock-trunk share, still fails (below).

How it was made
---------------

1. A clean checkout of 8d8709f with ``build/`` a link to an empty folder,
   then ``make signoff``: synthesis to global route at 8d8709f, then, after
   the first detailed route was stopped by our own hand-over script, the
   rest from ed6d597, whose changes reach only the ECO stage and the cell
   check; the stamps kept every earlier stage (``runs/backend-5.rst``).
2. ``signoff/pending`` brought to that build (3d23322: the slack and
   electrical rows removed, nothing else changed), pulled into the same
   checkout, then ``make signoff SIGNOFF_FLAGS=--record``: nothing was built
   again, sign-off ran and then our own checks.
3. The run's figures (``runs/signoff.csv``), the layout picture, the views'
   spot check (``make views-table`` on the same database) and the records
   committed, pulled into the same checkout, and
   ``signoff run signoff/dfa_engine.toml --release`` run there.

Verdicts
--------

``make signoff SIGNOFF_FLAGS=--record`` at 3d23322::

    SIGNOFF PASS dfa_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks after it: grade, floorplan, SLVT share, utilization and
cells, scan shift, four-state and the views' read-back pass; the clock-trunk
share fails for all three clocks (``clk`` 94.99%, ``mem_clk`` 93.9%,
``cfg_clk`` 92.8% on M5 to M7, against 95% each), so ``make signoff`` exits
2.

``signoff run signoff/dfa_engine.toml --release`` at efb039c, the release
run of version 1.1 (the same checkout and build, nothing built again)::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passes against the committed figures (23 of 23).

Targets
-------

The figure of every target is in the README's table, all from this build.
In short: throughput 2000 bytes per kcycle on hits, 1977 on random banks and
698 on the miss run (4.97% fills); die area 29,071 um2; setup +1.5 ps at SS;
hold +4.3 ps (FF); no data slew over 70 ps at any corner; register clock
pins within 45 ps (37.2 ps); IR drop 2.22%; 68,848 placed cells; coverage
99.1% and 98.3%; mutants 30 of 30 and 19 of 20.

Views
-----

``make views`` wrote, from ``6_final.odb`` of this build: Liberty at SS, TT
and FF (one session each, without derates), the abstract LEF, the netlist,
the functional and shift SDC, the GDS and the SPEF. ``make check-views`` read
every one back (49 checks passed) after its three bad cases failed for their
reasons. ``make views-table`` compared the Liberty arcs with our own timing
of the same database (``runs/views.rst``): as signed off, our figures are
15.9 to 67.9 ps larger than the models', the grade's derates, which the
models leave out.

Open
----

* Clock-trunk share on M5 to M7 just under 95% for each clock (our own
  check; ``signoff/pending``).
* ``clk`` skew 118.6 ps at SS against the specification's 60 ps; macro
  clock lead 21.6 to 76.6 ps at SS against 50 to 70.
* Thin margins: setup +1.5 ps at SS, hold +4.3 ps at FF.
* Liberty models without the grade's derates.
* Miss throughput 698 against 800 bytes per kcycle, with its cause in the
  specification's throughput section.
