Fourth full pass: release candidate
===================================

The third pass (``runs/backend-3.rst``, sign-off at d863e31) left four
classes open: slack, clocks and electrical, which the ECO round would have
repaired but whose router stopped three times with ``DRT-1231``; the
clock-trunk share (88.9%); and the four-state check on the final netlist.
This record covers the trials that chose the fixes, each on the third pass's
databases, and then the fourth pass, run from a clean checkout with an empty
build folder.

Trials on the third pass's databases
------------------------------------

Scan chain ends
~~~~~~~~~~~~~~~

The third pass's chain ends had a synchronous reset, and ``u_stream_in.held``
is cleared by ``reset_n`` (``stream_in.v``), yet the four-state simulation of
the final netlist found ``scan_out`` X at 23,520 ps, four cycles after the
resets were released at 18,816 ps: after the release the end flip-flops load
next-state logic that reads registers without a reset, which the gate netlist
does not know (the RTL's ``if`` hides it). A reset alone cannot keep
``scan_out`` known. The stitcher now

* ends each chain on a ``$_SDFF_`` or ``$_SDFFE_`` flip-flop (clear over
  enable) whose D comes, one or two cells back, from a gate that reads a net
  of the reset synchronizers' outputs (1,202 nets through the test-mode
  bypass and the reset buffers), and
* drives each ``scan_out`` buffer from an AND2 of the chain's last QN and
  ``scan_en``, so ``scan_out`` is 0 in functional mode, as the RTL holds it.

Stitched on the third pass's placement (``3_2_place_detail.odb``), the
netlist passed the four-state check (``four_state_sim: passed``, no control
output or ``scan_out`` unknown in 701 cycles after the release) and the scan
shift of all eight chains (9,303 flip-flops, every chain's pattern out).

ECO round
~~~~~~~~~

The ECO stage now repairs on the routed stage's SPEF (slews with a 10%
margin, setup, hold with 5 ps and delay cells on what ``repair_timing
-hold`` leaves), places the new and resized cells with all others locked,
gives the changed nets new guides by incremental global route, and then
removes every signal and clock wire, keeping the guides. The route stage's
script routes that database whole in a session of its own, as the first
route does. On the third pass's routed database the repair found 4 failing
endpoints and 115 slew misses, ran 196 s at 8 threads (3.2 GB) and changed
437 nets; the wires of 69,112 nets were removed.

The route stage's script then routed that database at 10 threads: 14,791
violations after the first iteration, 2 after the fourth, 0 at the end, in
3,548 s and 24.6 GB, with no ``DRT-1231`` (the fourth way of running the ECO
route, and the first to finish). The routed result was worse, though: setup
at SS -222.1 ps on 72 endpoints and 194 slew misses, where the routed
database had -4.5 ps on 2 and 115. The worst paths ran into the context
table's read enable through three ``HB1xp67`` cells in a row with 142 to
167 ps of slew: with the delay cells free in every stage since the third
pass, ``repair_design`` took ``HB1xp67`` as its wire buffer (188 of them in
the third pass's routed database, 73 more from the ECO). The delay cells are
now barred outside hold repair. The ECO's hold repair also gave
``cfg_rst_n``'s first stage three ``HB3xp67`` (62 ps each at SS, where
25 ps was assumed), 2.2 ps over that path's maximum delay; the scan-hold
count now takes 55 ps at SS and 30 at FF. Run again with both changes, the
repair inserted no delay cell as a wire buffer (``HB1xp67`` count unchanged
at 188, the new wire buffers ``BUFx2``), changed 483 nets and took 218 s; it
was not routed again, so as not to share the machine with the fourth
pass's routers.

Clock stage
~~~~~~~~~~~

Each trial ran the clock-stage script on a stitch of the third pass's
placement at 4 threads. Skew is at the flip-flops on placement estimates.

====================================== ============ ============ ===========
Trial                                  clk skew SS  clk skew FF  mean insertion SS
====================================== ============ ============ ===========
third pass's clock stage               71.4 ps      38.4 ps      412.8 ps
balance stages 12 um apart, 25 ps a    131.3 ps     68.3 ps      446.0 ps
stage taken, rounded
the same, 32 ps taken, first round     74.8 ps      37.8 ps      408.3 ps
floored, leaf buffers moved (chosen)
far flip-flops on taps of their own    133.4 ps     76.7 ps      349.6 ps
(40 um radius)
the same, taps brought to the latest   74.5 ps      41.5 ps      458.7 ps
gated branch
====================================== ============ ============ ===========

* Spaced balance stages (for the trunk share) add about 32 ps each, not 25,
  so rounding with 25 ps overshot by up to 47 ps; the first round now floors
  with 32 ps and the later rounds round with the measured figure.
* 130 leaf buffers stood more than 5 um from the middle of their registers
  (below a slot word gate, a BUFx12 drove 12 registers from one end of a
  24 um cluster, whose clock pins read 60.8 ps at TT on the third pass) and
  now move there.
* The bank 0 tap came 100 ps after every other tap. Nine in ten of its 186
  flip-flops lie in a band 10 um tall above the macros and five at the foot
  of the channel between them (y from 2 to 49 um), and since the builder
  balances the branches of its tree, those five slow the whole tap. With
  far flip-flops on taps of their own that tap arrived 35 ps before the
  latest, but the slowest gated branches then came up to 100 ps after the
  taps: the gate of ``u_slots.slots[6]`` (clone 5) hangs behind three
  repeaters that split its tap's input net (105 ps), then the gate and a
  two-level tree. Only early branches can be delayed, so skew rose to
  133 ps; bringing the taps to that branch gave 74.5 ps at 50 ps more
  insertion. The far taps are therefore off (``CLOCK_TAP_RADIUS`` 0) until
  the gated branches are faster.

Fourth pass
-----------

FOURTH_PASS
