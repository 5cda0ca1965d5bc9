Release 1.3
===========

Version 1.3 of ``dfa_engine`` is commit 9c502e2, at which the release run
below was made. The release run gives SIGNOFF PASS. It replaces version 1.2
(1f51b45, the seventh pass). Its flow adds the hold ECO's second clock trim
on the ECO route's SPEF and the feed of late macros one tree level up
(``runs/backend-8.rst``), which take ``clk`` skew inside the
specification's budget. Our own clock-trunk share check still fails, and
four macro clock leads lie outside their window (below).

How it was made
---------------

1. A clean checkout of 0386a52 with ``build/`` a link to an empty folder,
   then ``make signoff SIGNOFF_FLAGS=--record``: synthesis to the first
   detailed route at 0386a52 (``runs/backend-6.rst``).
2. A copy of that build folder up to the first route, with a clone at
   09c1d64: the ECO stage and its route ran there (the sixth pass). The
   stamps kept every earlier stage, whose scripts and inputs were unchanged.
3. A copy of that folder up to the ECO route, with a clone at dd4502a, then
   ``make signoff SIGNOFF_FLAGS=--record``: only the hold ECO, its route, the
   final stage, the views and sign-off ran, and then our own checks (the
   eighth pass, ``runs/backend-8.rst``).
4. The run's figures (``runs/signoff.csv``), the layout picture, the views'
   spot check (``make views-table`` on the same database) and the records
   committed at 9c502e2, pulled into the same checkout, and
   ``signoff run signoff/dfa_engine.toml --release`` run there.

Verdicts
--------

``make signoff SIGNOFF_FLAGS=--record`` at dd4502a::

    SIGNOFF PASS dfa_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks after it: grade, floorplan, SLVT share, utilization and
cells, scan shift, four-state and the views' read-back pass; the clock-trunk
share fails for all three clocks (``clk`` 94.8%, ``mem_clk`` 94.5%,
``cfg_clk`` 93.2% on M5 to M7, against 95% each), so ``make signoff`` exits
with an error.

``signoff run signoff/dfa_engine.toml --release`` at 9c502e2, the release
run of version 1.3 (the same checkout and build, nothing built again)::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passes against the committed figures (23 of 23).

Targets
-------

The figure of every target is in the README's table, all from this build.
In short: throughput 2000 bytes per kcycle on hits, 1977 on random banks and
698 on the miss run (4.97% fills); die area 29,071 um2; setup +8.8 ps at SS;
hold +0.4 ps (FF); no data slew over 70 ps at any corner; register clock
pins within 45 ps; ``clk`` skew 54.2 ps at SS and 35.5 ps at FF; IR drop
2.22%; 68,936 placed cells; coverage 99.1% and 98.3%; mutants 30 of 30 and
19 of 20.

Views
-----

``make views`` wrote, from ``6_final.odb`` of this build: Liberty at SS, TT
and FF (one session each, without derates or driving cells), the abstract
LEF, the netlist, the functional and shift SDC, the GDS and the SPEF.
``make check-views`` read every one back (49 checks passed) after its three
bad cases failed for their reasons. ``make views-table`` compared the
Liberty arcs with our own timing of the same database (``runs/views.rst``):
as signed off, our figures are 16.5 to 70.2 ps larger than the models', the
grade's derates, which the models leave out.

Open
----

* Clock-trunk share on M5 to M7 just under 95% for each clock (our own
  check; ``signoff/pending``).
* Macro clock leads 31.1 to 72.3 ps at SS against 50 to 70 (bank 1's way 1
  and tag under, bank 0's way 1 and tag over), 12.9 ps at FF against 30
  (``signoff/pending``).
* Thin margins: hold +0.4 ps at FF, setup +8.8 ps at SS.
* Liberty models without the grade's derates.
* Miss throughput 698 against 800 bytes per kcycle, with its cause in the
  specification's throughput section.
