Release 1.6
===========

Version 1.6 of ``dfa_engine`` is commit 139c24d, at which the release run
below was made. It replaces version 1.5 (0fe8002). Its flow is the ninth
pass's with a last hold round (``HOLD_LAST``, commit c465505), which
repairs hold once more on the hold route's own parasitics and routes the
block again: hold is met by +7.9 ps at worst, over the 6 ps that the block
keeps for flat timing at its top (+3.5 ps in version 1.5). This release was
built by the sixteenth pass (``runs/backend-16.rst``). Our own clock-trunk
share check still fails and two macro clock leads lie under their window at
SS (below), so the block is not signed off.

How it was made
---------------

1. A clean checkout of 732e58e with ``build/`` a link to an empty folder,
   and ``make signoff SIGNOFF_FLAGS=--record`` (the fifteenth pass, which
   stopped in its ECO stage, ``runs/backend-15.rst``).
2. The same checkout pulled to c465505 and ``make signoff
   SIGNOFF_FLAGS=--record`` again (the sixteenth pass): the stamps kept
   synthesis, scan insertion, floorplan, grid, placement and the scan
   stitch, whose inputs had not changed, and every stage from the clock
   stage on ran at c465505.
3. The checkout pulled to 139c24d (the same flow files; records and
   documents only, among them the figures that step 2 recorded), and
   ``signoff run signoff/dfa_engine.toml --release`` there.

Verdicts
--------

``make signoff SIGNOFF_FLAGS=--record`` (sixteenth pass)::

    SIGNOFF PASS dfa_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks after it: grade, floorplan, SLVT share, utilization and
cells, scan shift, four-state and the views' read-back pass; the clock-trunk
share fails for all three clocks (``clk`` 94.8%, ``mem_clk`` 94.8%,
``cfg_clk`` 90.7% on M5 to M7, against 95% each), so ``make signoff`` exits
with an error.

``signoff run signoff/dfa_engine.toml --release`` at 139c24d, the release
run of version 1.6 (the same build, nothing built again)::

    SIGNOFF PASS dfa_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passes against the committed figures (23 of 23).

Targets
-------

The figure of every target is in the README's table. In short: throughput
2000 bytes per kcycle on hits, 1977 on random banks and 698 on the miss run
(4.97% fills); die area 29,071 um2; setup +9.1 ps at SS; hold +7.9 ps at
worst (FF, shift mode) and +9.9 ps at FF in functional mode; no data slew
over 70 ps at any corner; register clock pins within 45 ps; ``clk`` skew
59.2 ps at SS and 36.4 ps at FF; IR drop 2.22% on the worst rail (VSS, 15.5 mV);
69,411 placed cells (+17.6%); line and branch coverage 99.1% and 98.3%;
mutants 100% and control mutants 95% (19 of 20), as the sign-off run
reports them.

Views
-----

``make views`` wrote, in the sixteenth pass, from ``6_final.odb`` of this
build: Liberty at SS, TT and FF (one session each, without derates or
driving cells), the abstract LEF, the netlist, the functional and shift
SDC, the GDS and the SPEF. ``make check-views`` read every one back (49
checks passed) after its three bad cases failed for their reasons.
``make views-table`` on the same database wrote ``runs/views.rst``: as
signed off, our figures are 16.5 to 69.4 ps larger than the models', the
grade's derates, which the models leave out.

Open
----

* Clock-trunk share on M5 to M7 under 95% for each clock (our own check;
  ``signoff/pending``).
* Macro clock leads 42.5 to 63.7 ps at SS against 50 to 70 (bank 1's tag
  and way 1 under), 21.2 ps at FF against 30 (``signoff/pending``).
* Liberty models without the grade's derates.
* Miss throughput 698 against 800 bytes per kcycle, with its cause in the
  specification's throughput section.
