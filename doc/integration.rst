dfa_engine integration notes
============================

The dfa_engine is delivered as one flat hard block on ASAP7, designed for
850 MHz in the SS corner (0.63 V, 100 C) with the long-life grade's derates.
It contains its eight SRAM macros, a power grid up to M9 and the clock trees
of its three clocks. The die is 203.04 x 146.88 um (29,823 um2 on the twenty-first pass), sized at 56% starting
utilization (specification, section Area and floorplan). Ports and cycle rules are given in the interface document
(dfa_engine interface), and the design in the specification.

Views
-----

``make views`` builds the hand-off views from the final database, and
``make check-views`` reads every one of them back.

============ ================================================================
View         Contents
============ ================================================================
GDS          the final layout, with the kit's abstracts of the SRAM macros
LEF          abstract with signal pins on the plan's edges, power pins on M9,
             obstructions on M1 to M9
Liberty      timing models at SS, TT and FF, one written per session
netlist      final Verilog netlist of ``dfa_engine``, without physical-only
             cells
SPEF         parasitics of the final layout; the kit's extraction rules have
             one corner, so one file serves every corner
SDC          ``func`` and ``shift`` constraints with the grade's derates and
             transition limits, without the ports' driving cells
============ ================================================================

SS is the aged corner: its Liberty model and the SDCs are for the grade's
end of life. ``write_timing_model`` leaves the SDC's derates out of the
models, so the Liberty arcs are those of an unaged block with 5% OCV taken
off as well. Our spot check (runs/views.rst) found the signed-off setup at an
input and clock-to-output at an output up to 69.4 ps larger than the model
gives (sixteenth pass; 70.2 ps on the eleventh). Until the models carry the grade, the chip must time the block with
the grade's derates on its arcs (late 1.092 on data, 1.113 on gated clock
cells, early 0.95), or flat with the netlist and SPEF. The models are written
without the ports' driving cells, because a driver in the model counts into
every arc from that port.

The SRAM macros have typical-only abstract views. Every figure that rests on
them is an estimate, which covers timing inside the block through the macros,
the macro powers below and the IR drop computed from them. No arc of the
Liberty models runs through a macro, so the port arcs do not rest on them.

Pins and layers
---------------

========================================================== =====
Ports                                                      Edge
========================================================== =====
``s_axis_*`` (byte stream in), ``m_axis_*`` (match stream) west
``mem_*`` (memory port)                                    east
``s_axil_*``, ``clk`` (centre), ``cfg_clk``, ``mem_clk``   north
========================================================== =====

The south edge has no ports. Resets and test ports have no edge fixed by the
specification, and the LEF gives their places (north). West and east pins are
on M4 and M6, north pins on M5 and M7. Inside the block signals route on M1
to M7, and M8 and M9 carry power. The power pins are M9 straps of 1.6 um
every 6.25 um for each net, alternating VDD and VSS.

Clocks
------

============= ========= ==============================================
Clock         Rate      Relation
============= ========= ==============================================
``clk``       850 MHz   core clock
``cfg_clk``   425 MHz   divided from ``clk``, synchronous
``mem_clk``   800 MHz   asynchronous to both
============= ========= ==============================================

``cfg_clk`` must reach the block as ``clk`` divided by two, with its rising
edges on every other ``clk`` rising edge. Paths between the two domains are
timed inside the block as synchronous, with no synchronizers, and the block
assumes the two edges are aligned at its pins. The chip must balance the two
clocks at the block's pins, because any skew it leaves between them comes
straight off the margin of those paths. ``mem_clk`` needs no relation to the
others. In scan shift all three clock ports run at 100 MHz.

Port budgets count from the mean arrival of each clock at the block's
registers, so the chip balances its trees to that arrival. On the
twenty-first pass's final layout (``make signoff`` with 8af1cad's RTL and
the flow of 2f659c0, its clock report ``final_clocks.rpt``) the mean
arrivals are:

=========== ======= =======
clock       SS (ps) FF (ps)
=========== ======= =======
``clk``     460.1   276.0
``cfg_clk`` 364.5   211.5
``mem_clk`` 248.1   149.2
=========== ======= =======

Scan and test
-------------

``scan_en`` selects the scan inputs and holds the clock gates open, and
``test_mode`` bypasses the reset synchronizers, so in test the reset ports
drive the registers' synchronous resets directly. Both must be 0 in
functional mode. There are eight chains, one clock each: chains 0 to 5 on
``clk``, chain 6 on ``cfg_clk`` and chain 7 on ``mem_clk``, from
``scan_in[k]`` to ``scan_out[k]``. The chains invert between neighbours,
because the kit's scan flip-flop has only an inverted output. While
``scan_en`` is 0 every ``scan_out`` bit is 0. The build
writes the order of every chain (``4_1_scan_chains.txt``), which the test
program needs. Shift is timed at 100 MHz with 4 ns of each port's period
outside the block (``shift`` SDC).

Resets
------

``rst_n``, ``mem_rst_n`` and ``cfg_rst_n`` are active low, may change at any
time and can each be asserted alone. The block samples each one through its
own two-stage synchronizer, so both edges of ``mem_rst_n`` and ``cfg_rst_n``
take effect two cycles of the domain's clock later. ``rst_n`` passes three
more flip-flops, so its edges take effect in the core five ``clk`` cycles
later, and the AXI4-Lite slave stops deciding on new addresses three cycles
before that. Keep the clocks running while a reset is low, and hold
it low for at least three cycles of its clock. What each reset does at the ports is given in
the interface document, section Resets.

Memory fabric
-------------

The fabric answers each request with exactly one fill carrying the same id,
in any order. At most one request per id is outstanding. The fabric is given
600 ps of the ``mem_clk`` cycle each way, because it crosses the die.

The fabric must be reset together with ``mem_rst_n`` and at no other time.
After that reset it must return no fill for a request issued before it, and
the block sends those requests again. When ``rst_n`` is asserted alone, the
fabric must go on answering the requests it holds. The block drops those
fills and holds back a new request with the same id until its old fill has
come back, so a fabric that loses a request stalls that id for good.

Byte stream and parser
----------------------

The parser sits next to the block and is given 420 ps of the core cycle. It
must send a word only to a context whose ``s_axis_room`` bit is 1 in the
cycle of the word's first beat, and it must keep ``s_axis_tid`` the same on
both beats.
``s_axis_tready`` is only a fallback. A word sent to a context without room
is held in the input stage and stops the whole stream until that context has
room again. The receiver of the match stream is given 470 ps, and it can hold
records off with ``m_axis_tready`` without losing any.

Power
-----

The supply nets are ``VDD`` and ``VSS``, both pinned on M9. The block's
limit for static IR drop is 3% of the supply on each rail. The drop is
computed with the workload's cell power and these macro powers:

=============================== ===== ============ =========
Macro                           Count Power each   Total
=============================== ===== ============ =========
``fakeram_256x128``             5     6 mW         30 mW
``fakeram7_256x32``             2     3 mW         6 mW
``fakeregfile_64x64``           1     3 mW         3 mW
=============================== ===== ============ =========

Each rail is taken as fed at points on its M9 straps under 16 um bumps on a
50 um pitch, the two rails offset by half a pitch (signoff/power_sources.toml,
generated from the grid by scripts/power_sources.tcl). The chip must feed
the block at least that densely, or the block's IR result does not hold. In
a hierarchy the drops of the levels add, so the block takes its own 3% of
the supply out of the chip's budget, and the chip's drop down to the M9
pins comes on top. The measured drop of the final layout is in the README
with the run that made it.
