Ninth pass: macro half stages and a hold margin in the hold ECO
================================================================

The eighth pass (``runs/backend-8.rst``) signed off with four of the nine
macro clock pins outside the specification's lead window (50 to 70 ps at
SS) and hold met by only 0.4 ps at FF. The sign-off tool's closing notes
(section asap7, at 20,000 cells and more) report hold inside a block 4 to
6 ps worse in flat timing at its top than the block alone, and tell a block
to keep that margin. This record covers the hold ECO's two changes that
answer both, the run on the eighth pass's ECO route, and a trial at the
clock stage for the trunk share.

Change (42ae8e6)
----------------

``flow/hold_eco.tcl``:

* Macro half stages. After the trim and the feed one level up, a macro still
  outside MACRO_CLOCK_LEAD +/- MACRO_CLOCK_WINDOW (50 to 70 ps) gets one
  buffer of its own, whose delay lies under a balance stage's (about 27 ps
  at SS): in front of its clock buffer, beside it, when the macro is early;
  when it is late, its clock buffer is fed one tree level up through the
  buffer, which stands beside the old driver, so that the net one level up
  gains only an input pin next to its old load. Each cell of
  ``MACRO_HALF_STAGE_CELLS`` (BUFx12f, BUFx6f, BUFx4f, BUFx4, BUFx3) is put
  on every new buffer in turn and the leads are read on the trim's model;
  each macro keeps the cell whose lead lies nearest 60 ps, inside the window
  and with the clock buffer's input under 45 ps less the 15% slew margin. A
  macro that no cell brings inside keeps its feed.
* Hold margin. The stage repairs hold at SS and FF to ``HOLD_ECO_MARGIN``
  = 11 ps (5 before; the ECO stage keeps ``ECO_HOLD_MARGIN`` = 5): its route
  took the eighth pass's worst FF endpoint from +5 to +0.4 ps, and the block
  is to keep 6 ps after its route. Scan inputs that ``repair_timing`` leaves
  under the margin get delay cells up to it.

Hold ECO on the eighth pass's ECO route
---------------------------------------

In a copy of the eighth pass's build folder (stamps kept every stage up to
the ECO route), the hold ECO and everything after it ran again at 42ae8e6.

Hold ECO stage: 1,307 s, 4.9 GB (679 s before; the five extra parasitic
reloads of the half stages take the difference).

* Trim and feed one level up as on the eighth pass: one balance stage out
  of a late branch, one before ``clock_split_1834945``, bank 1's way 0 fed
  one level up (35.0 to 64.2 ps on the model).
* Half stages, leads on the trim's model at SS for each cell:

  ================= ======= ======= ======= ======= ======= ==========
  Macro             before  BUFx12f BUFx6f  BUFx4f  BUFx4   BUFx3
  ================= ======= ======= ======= ======= ======= ==========
  bank 1 way 1      30.6    58.2    56.6    54.0    44.3    51.9
  bank 1 tag        44.7    50.5    50.2    47.6    37.8    45.5
  bank 0 way 1      72.1    54.8    56.2    54.2    45.7    53.1
  bank 0 tag        71.5    54.3    54.2    51.9    42.7    50.3
  ================= ======= ======= ======= ======= ======= ==========

  Kept: BUFx12f for bank 1's way 1 and tag (fed one level up) and bank 0's
  tag, BUFx6f for bank 0's way 1 (in front). Slew at the clock buffers' inputs
  8.4 to 16.0 ps. On the model the flip-flops then lay from 394.0 to
  445.5 ps (51.6 ps of skew; 54.6 before), since bank 1's tag buffer no
  longer loads the leaf net of the latest flip-flop.
* Setup: three endpoints under 5 ps (worst -0.6 ps), three cells changed in
  Vt, as on the eighth pass.
* Hold: 414 endpoints under 11 ps at SS or FF (347 of them scan inputs; 9
  under 0, worst -4.3 ps), 420 hold buffers; none left under the margin on
  the stage's timing. 428 cells new or changed, 863 nets with new guides.

Trunk share: a trial at the clock stage
---------------------------------------

In a second copy of the eighth pass's build folder (stamps kept every stage
up to the scan stitch), the clock stage ran at 7b47c88 with
``CLOCK_BALANCE_STEP`` = 16 on make's command line (12 in the flow), so
that each balance-stage net spans 16 um instead of 12 um. The balance nets
carry most of ``clk``'s trunk: 234 stages of about 12 um on the eighth pass,
with about 0.68 um of M2 to M4 at their two pins. The trunk was read on
the clock stage's database by an odb script in a scratch session (trunk
nets as our trunk check walks them, each net's half perimeter, and the M2 to
M4 length a pin measured by cell and pin on the eighth pass's final
database, scaled to that database's share):

=========================== ==================== ====================
Figure at the clock stage   step 12 (eighth      step 16 (trial)
                            pass)
=========================== ==================== ====================
``clk`` trunk nets / pins   324 / 970            324 / 970
``clk`` trunk half perimeter 4,962.8 um          5,596.6 um
``clk`` share, estimated    94.9% (94.8% routed) 95.5%
``cfg_clk`` balance stages  10                   9
``cfg_clk`` share, estimated 93.2% (routed)      93.8%
``mem_clk`` share           94.5% (routed)       unchanged (no balance
                                                 stages)
``clk`` skew at SS / FF     73.5 / 39.9 ps       83.1 / 44.5 ps
hold cells of the stage     2,626                2,774
setup at SS after repair    -9.8 ps              met
=========================== ==================== ====================

The longer step would lift ``clk`` over 95% on this estimate, but not
``cfg_clk`` or ``mem_clk``, and it starts the route with 9.6 ps more skew
and 148 more hold cells. The global route was stopped at its start, to
give the machine to the hold ECO's route; the trial is not in the flow.

Where ``mem_clk`` and ``cfg_clk`` lose their share (read by net on the
eighth pass's final database, same scratch session): short trunk nets whose
pins lie within a few microns are routed on M2 to M4 from end to end.
``mem_clk``'s ``clknet_leaf_2_mem_clk`` (a leaf buffer and four clock gates)
is 5.6 um long, 5.56 um of it on M2 to M4; ``clknet_0_mem_clk_regs`` (17
pins) has 5.41 of 66.5 um there. ``cfg_clk``'s tree root
``clknet_0_cfg_clk`` has 3.11 of 27.0 um, and the net from its last balance
stage to its port buffer, two abutting cells, 0.5 of 0.5 um. ``mem_clk``
needs 2 um less on M2 to M4 for 95%, and ``cfg_clk`` 3 um: the clock gates
and buffers of such a net would have to stand further apart, or the net be
routed from the trunk layers down, both at the clock stage.

Route: 5,050 s at 14 threads, 26.4 GB peak (15,613, 1,915, 1,081 and 27
violations after the first four iterations, then 1 and 0). Final stage
216 s.

Results (ninth pass)
--------------------

``make signoff SIGNOFF_FLAGS=--record`` at 42ae8e6 in that build folder:
**SIGNOFF PASS**, 28 checks passed (not applicable: frozen, antenna,
rebuilt, levels, faults, record). Figures from ``final_clocks.rpt``, the
sign-off timing reports and our own checks:

================================= ================== ==================
Figure                            eighth pass        ninth pass
================================= ================== ==================
``clk`` flip-flops at SS          393.2 to 447.5 ps  393.4 to 452.9 ps
``clk`` skew at SS / FF           54.2 / 35.5 ps     59.5 / 36.6 ps
macro leads at SS                 31.1 to 72.3 ps    42.0 to 63.8 ps
macro leads at FF                 12.9 to 43.6 ps    21.2 to 39.8 ps
``cfg_clk`` skew at SS / FF       4.3 / 3.7 ps       4.4 / 4.0 ps
``mem_clk`` skew at SS / FF       21.0 / 15.1 ps     21.7 / 15.8 ps
setup at SS / TT / FF             +8.8 / +118.3 /    +7.6 / +118.5 /
                                  +146.8 ps          +146.9 ps
hold at SS / TT / FF              +16.4 / +6.2 /     +24.8 / +14.8 /
                                  +0.4 ps            +3.5 ps
placed cells                      68,936             69,331
hold cells                        4,398              4,789
SLVT share                        5.8%               5.7%
trunk share clk / cfg_clk /       94.8 / 93.2 /      94.7 / 92.4 /
mem_clk / all                     94.5 / 94.7%       94.1 / 94.6%
================================= ================== ==================

Macro leads by macro, at SS (FF): bank 0 tag 54.8 (26.7), way 0 62.8
(39.0), way 1 55.8 (34.0); bank 1 tag 42.0 (26.2), way 0 63.8 (39.8), way 1
48.9 (21.2); byte buffer 55.6 (33.4); context table 61.3 and 61.0 (36.9,
36.5). Seven of the nine pins now lie inside 50 to 70 ps at SS (five
before) and none is over 70; bank 1's tag (42.0 ps) and way 1 (48.9 ps)
stay under it, and four pins are under 30 ps at FF (bank 1 way 1 and tag,
bank 0 tag). The route did not keep the stage's model: the latest flip-flop
came at 452.9 ps against 445.5 ps on the model, which raised the skew to
59.5 ps (inside the specification's 60) and the flip-flops' mean, and so
lowered every lead; bank 1's two late macros came 8.5 and 9.3 ps under
their model figures. Where the latest branch gained its 7.4 ps was not
read in this session.

Hold at FF rose from +0.4 to +3.5 ps, with two endpoints under 6 ps: the
11 ps margin of the stage's model lost up to 7.5 ps in its own route, more
than the 4.6 ps of the eighth pass, so the 6 ps that the closing notes ask
of a block are not yet kept. 391 more hold cells (4,789) took the cell count
to +17.5% against the plan, inside its fifth.

Not run in this session: the views' spot check table (``runs/views.rst``)
and the routed picture (``runs/routed.png``) stay those of the eighth pass;
the views of this run were built and read back by ``make signoff``
(``check-views``: 49 passed). No release run was made of this pass.
