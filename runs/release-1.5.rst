Release 1.5
===========

Version 1.5 of ``dfa_engine`` is commit 0fe8002, at which the release run
below was made. It replaces version 1.4 (6add90c). Its flow is the ninth
pass's with one mend and one limit in the hold ECO: a clock buffer that a
moved macro feed leaves without loads is removed, and the hold ECO has an
endpoint limit of its own (``HOLD_ECO_MAX_ENDPOINTS``). On this design the
mend does not fire and the limit is not reached, so the figures equal the
ninth and eleventh passes'. This release was built by the thirteenth pass
(``runs/backend-12.rst``). Our own clock-trunk share check still fails, two
macro clock leads lie under their window at SS, and hold keeps 3.5 ps at FF
against the 6 ps that a block should keep (below).

How it was made
---------------

1. A copy of the eleventh pass's build folder (from an empty folder at
   b335baf and 0e1c598, ``runs/backend-11.rst``) without the hold ECO's and
   later stages' results, and a checkout of a local commit whose flow files
   are those of 0fe8002; then ``make signoff SIGNOFF_FLAGS=--record``. The
   stamps kept every stage up to the ECO route; the hold ECO and everything
   after it ran again.
2. The checkout moved to 0fe8002 (the same flow files; records and
   documents only), and ``signoff run signoff/dfa_engine.toml --release``
   there, with its own output folder.

Verdicts
--------

``make signoff SIGNOFF_FLAGS=--record`` (thirteenth pass)::

    SIGNOFF PASS dfa_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks after it: grade, floorplan, SLVT share, utilization and
cells, scan shift, four-state and the views' read-back pass; the clock-trunk
share fails for all three clocks (``clk`` 94.7%, ``mem_clk`` 94.1%,
``cfg_clk`` 92.4% on M5 to M7, against 95% each), so ``make signoff`` exits
with an error.

``signoff run signoff/dfa_engine.toml --release`` at 0fe8002, the release
run of version 1.5 (the same build, nothing built again)::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passes against the committed figures (23 of 23).

Targets
-------

The figure of every target is in the README's table. In short: throughput
2000 bytes per kcycle on hits, 1977 on random banks and 698 on the miss run
(4.97% fills); die area 29,071 um2; setup +7.6 ps at SS; hold +3.5 ps at FF;
no data slew over 70 ps at any corner; register clock pins within 45 ps;
``clk`` skew 59.5 ps at SS and 36.6 ps at FF; IR drop 2.22%; 69,331 placed
cells (+17.5%); line and branch coverage 99.1% and 98.3%; mutants 100%
and control mutants 95% (19 of 20), as the release run reports them.

Views
-----

``make views`` wrote, in the thirteenth pass, from ``6_final.odb`` of this build: Liberty at SS, TT
and FF (one session each, without derates or driving cells), the abstract
LEF, the netlist, the functional and shift SDC, the GDS and the SPEF.
``make check-views`` read every one back (49 checks passed) after its three
bad cases failed for their reasons. The committed Liberty spot check (``runs/views.rst``,
``make views-table`` on the eleventh pass's database, whose figures this
build repeats; not run again here) compared the Liberty arcs with our own
timing:
as signed off, our figures are 16.5 to 70.2 ps larger than the models', the
grade's derates, which the models leave out.

Open
----

* Clock-trunk share on M5 to M7 just under 95% for each clock (our own
  check; ``signoff/pending``).
* Macro clock leads 42.0 to 63.8 ps at SS against 50 to 70 (bank 1's tag
  and way 1 under), 21.2 ps at FF against 30 (``signoff/pending``).
* Hold +3.5 ps at FF, under the 6 ps that a block should keep for flat
  timing at its top; setup +7.6 ps at SS.
* Liberty models without the grade's derates.
* Miss throughput 698 against 800 bytes per kcycle, with its cause in the
  specification's throughput section.
