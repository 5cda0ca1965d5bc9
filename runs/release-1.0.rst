Release 1.0
===========

Version 1.0 of ``dfa_engine`` is commit 674f372. It is
**not signed off**: two sign-off items are open (slack and electrical), and
a release allows nothing open.

How it was made
---------------

1. A clean checkout of b2a8508 with an empty build folder (``build/`` a link
   to an empty folder), then ``make final views``: synthesis to the
   hand-off views in 10,083 s (``runs/backend-4.rst``).
2. ``signoff/pending`` brought to that build and committed (579f28a; no flow
   input changed), pulled into the same checkout, then
   ``make signoff SIGNOFF_FLAGS=--record``: nothing was built again, sign-off
   ran and then our own checks.
3. ``signoff run signoff/dfa_engine.toml --release`` in the same checkout,
   once at 579f28a and again at 674f372, which committed the run's figures
   (``runs/signoff.csv``), the records and documents, and two make-rule
   fixes that no flow stage reads (``views-table`` looped over a shift
   corner that the spot check does not have; project checks now run with
   ``-k``).

Verdicts
--------

``make signoff`` at 579f28a::

    SIGNOFF OPEN dfa_engine (not signed off): 26 passed; open: slack, electrical

``signoff run --release`` at 579f28a, run beside ``make signoff``, so against
the previous pass's ``runs/signoff.csv``::

    SIGNOFF FAIL dfa_engine (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` item failed because the committed figures were still the
third pass's (``setup_slack_ns: -0.087463, recorded as -0.004526``).

``signoff run --release`` at 674f372, the release run of version 1.0::

    SIGNOFF FAIL dfa_engine (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` the two open items fail; ``record`` now passes against
the committed figures.

Targets
-------

The figure of every target is in the README's table, all from this run
unless a row names another. In short: throughput 2000 bytes per kcycle on
hits, 1977 on random banks and 698 on the miss run (4.97% fills); die area
29,071 um2; hold met everywhere; setup -87.5 ps on 9 endpoints into the
context table; 17 data slews over 70 ps at SS; register clock pins within
45 ps; IR drop 2.22%; 68,491 placed cells; coverage 99.1% and 98.3%;
mutants 30 of 30 and 19 of 20.

Views
-----

``make views`` wrote, from ``6_final.odb`` of this build: Liberty at SS, TT
and FF (one session each, without derates), the abstract LEF, the netlist,
the functional and shift SDC, the GDS and the SPEF. ``make check-views`` read
every one back (49 checks passed) after its three bad cases failed for their
reasons. ``make views-table`` compared the Liberty arcs with our own timing
of the same database (``runs/views.rst``).

Open
----

* Setup at SS, -87.5 ps on 9 endpoints into the context table's read
  enable, after the ECO's slew repair buffered that net.
* 17 data slews over 70 ps at SS, 2 at TT and FF.
* ``cfg_clk`` trunk share 93.2% against 95%.
* ``clk`` skew 113.3 ps at SS against the specification's 60 ps; macro
  clock lead outside its window.
* Liberty models without the grade's derates.
