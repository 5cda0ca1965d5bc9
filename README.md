# PYROPE-DFA walker engine (`dfa_engine`)

The engine walks up to 64 flows through compiled automata held in external
memory, one byte per lookup. Twelve flows are in flight at a time and share a
two-bank node cache through a five-stage loop. A miss parks its flow in a miss
table while the node line is fetched over an asynchronous memory port, and
the other flows go on. Matches leave on an AXI4-Stream port, and an AXI4-Lite
port carries configuration and counters. The block is one flat hardened
block on ASAP7 at 850 MHz in the SS corner (0.63 V, 100 C) under the
long-life grade's derates, with eight SRAM macros, on a 203.04 x 146.88 um die (twenty-first pass).

![Routed layout: macros, cell density, clock trunks and power straps](runs/routed.png)

The last complete pass is the twenty-first: `make signoff` from an empty
build folder with 8af1cad's RTL, the clock split at the clock limit
(0bb2b89) and the routed repair of every clock-path pin (2f659c0), taken
up again at its hold ECO in a second session; its sign-off ran in a
checkout at 78d5f4c, whose clock stage and clock trim (d634e88) the pass's
stages did not run with (`runs/backend-21.rst`, sign-off figures in
`runs/signoff.csv`). Since version 1.6 the RTL carries these
mends. The core's reset passes three flip-flops after its two-stage
synchronizer, and the AXI4-Lite slave decides on the AND of the second
stage and those three. So it reads no first stage, it takes no address
from the fifth `clk` edge after `rst_n` falls up to the release, and it
holds no write over a reset. A filled line is guarded until the flows
released with its entry have looked it up. An entry taken again before
that hands its old guard to a spill guard, of which the table has
`MISS_DEPTH` x `MISS_DEPTH` / 48 (one at the block's 8 entries, 12 at 24).
A rotating flow hands its slot straight to the next one.

The sign-off command gives **SIGNOFF FAIL** on that pass: 27 checks
pass, and slack fails (the rest are not applicable here). Slack fails by a few picoseconds at two endpoints: setup at SS by 2.5 ps
(`result_slot1[0]` to `u_stream_in.words[3].room`) and hold in shift mode
at FF by 1.77 ps (`cfg_rst_n` to `s_axil_bresp[1]`, the endpoint that
missed by 0.045 ps on the twentieth pass). Neither stands in
`signoff/pending`. Our own clock-slew check reads every clock-path pin of
the final database in both modes at SS, TT and FF: none of the 12,935 is
over 45 ps (worst 43.76 ps at SS, 35.69 at TT, 33.83 at FF). `clk` skew
at the end is 63.4 ps at SS and 43.3 ps at FF against the specification's
60 and 40 (84.4 and 57.7 on the twentieth pass), and bank 0's way 0 gets
its clock 2.2 ps after the flip-flops' mean at SS (a lead of -2.2 ps
against 50 to 70 ps), after the ECO stage's slew repair sized its clock
buffer up and put a second one halfway to its pin. The other macro leads
lie from 52.1 to 72.1 ps at SS and 27.0 to 40.2 ps at FF. The causes of
the skew were found with `make clock-arrivals` (`runs/backend-22.rst`):
the clock stage balances taps and gated branches by whole stages on
placement estimates, and global routing moves the arrivals by tens of
picoseconds whatever the clock stage leaves (116 to 143 ps at global
routing on the last three passes); the routed trims then modelled a net
where they put two to four stages from placement and missed its routed
delay, so the branches below it came out of the following route up to
33 ps later than the trim's model (56.0 ps of skew on the ECO trim's model,
81.6 after its route; 52.7 on the hold trim's, 65.7 after its route). The
flow now keeps such a net's routed record with each stage in the place of
the load beside it (d634e88), which takes the model's error on the
twenty-first pass's ECO from up to +33.1 ps to up to +11.9 ps, and the
clock stage ends with the same trim on its estimates (62.5 ps at SS
instead of 88.4, which global routing did not keep: 117.3 ps). The
twenty-second pass, with both, was in its detailed route when this README
was written (`runs/backend-22.rst`); none of the figures below are from
it. The die area (29,823 um2 against the locked 29,900) passes. Our own
clock-trunk check reads
`clk` 90.3%, `cfg_clk` 94.0% and `mem_clk` 90.5% against 95%, the placed
cells are 75,766, +28.4% against the plan, and the macro clock leads miss
their window. So **the block is not signed off**. Every own item that
fails stands in `signoff/pending` with its figure and cause. SLVT share
(7.3%), utilization (56.4%), the clock-path transitions, grade, scan
shift of the eight chains and the four-state reset pass on this pass, and
the views read back (49 checks).

**Version 1.6 is commit 139c24d**: its release run (`signoff run
signoff/dfa_engine.toml --release` on the sixteenth pass's build) gives
SIGNOFF PASS, 29 checks (`runs/release-1.6.rst`);
version 1.5 was commit 0fe8002 (the thirteenth pass, SIGNOFF PASS, 29
checks, `runs/release-1.5.rst`), version 1.4 commit 6add90c
(`runs/release-1.4.rst`), version 1.3 commit 9c502e2, version 1.2 commit
1f51b45, version 1.1 commit efb039c, and version 1.0 commit 674f372
(SIGNOFF FAIL on slack and electrical, `runs/release-1.0.rst`). Earlier
passes are recorded in `runs/backend-*.rst` and `runs/runs.csv`. The RTL was
frozen at commit 74efb87 (`runs/freeze.rst`), and the three mends came
after it. This README is current at the
commit that carries it.

## Targets and measured results

All layout figures are from the twenty-first pass (`make signoff` from an
empty build folder, 8af1cad's RTL with the flow of 2f659c0, signed off at
78d5f4c, `runs/backend-21.rst`, sign-off figures in `runs/signoff.csv`). Bench figures are from the sign-off bench
at dc56091's testbench, and the `MISS_DEPTH` 24 rows from `make bench` at
dc56091.

| target | goal | measured | where |
|---|---|---|---|
| throughput, all hits (`bench_hit_bytes_per_kcycle`) | at least 2000 | 2000 | sign-off bench |
| throughput, all hits, 10, 16 and 64 contexts | at least 2000 | 2000, 2000 and 2000 | sign-off bench |
| throughput, random banks | reported | 1975 | sign-off bench |
| throughput, 5% fills, 200-cycle fills | 1.6 x 8 / 16 = 800 | 701 (fill rate 4.97%); the run fails under 698, the figure before the guards | sign-off bench |
| throughput, 5% fills, 200-cycle fills, `MISS_DEPTH` 24 | 1.6 x 24 / 16 = 2400, reported | 1458, every fill on its latency (1257 and 39 late fills with one spill guard) | `make bench` at 070b965's RTL |
| throughput, 5% fills each on a leaf of its own, `MISS_DEPTH` 24 | at least 1600 | 1481, 78 of 820 fills late (fails; 1432 with one spill guard, 1506 at version 1.6) | `make bench` at 070b965's RTL |
| issue spacing per lookup | at most 5 cycles | assertion on in all 12 runs, never fired | sign-off bench |
| die area | at most 29,900 um2 | 29,823 um2 (203.04 x 146.88 um) | sign-off goals |
| starting utilization | 56% (within one grid step, 0.86 points) | 56.4% | `make check-own-cells`, `check-floorplan` |
| setup at SS with the grade | 0 | -2.5 ps at SS in functional mode, 1 of 20,344 endpoints, `result_slot1[0]` to `u_stream_in.words[3].room` (fails); met at TT and FF | sign-off slack |
| hold at SS, TT and FF | 0 | -1.77 ps at FF in shift mode, one endpoint, `cfg_rst_n` to `s_axil_bresp[1]` (fails); met elsewhere | sign-off slack |
| data transition | at most 70 ps | met at every corner | sign-off electrical |
| clock transition at register pins | at most 45 ps | met at all 9,712 register pins | sign-off clocks |
| clock transition, every pin on a clock path, both modes, SS, TT and FF | at most 45 ps | none of 12,935 over; worst 43.76 ps at SS, 35.69 at TT, 33.83 at FF (205 over at SS on the twentieth pass's layout) | `make check-own-clock-slews` |
| `clk` skew at SS / FF | 60 / 40 ps (specification) | 63.4 / 43.3 ps at the flip-flops (fails; 84.4 / 57.7 on the twentieth pass) | `final_clocks.rpt` (our clock report) |
| macro clock lead | 50 to 70 ps at SS, at least 30 at FF (specification) | bank 0's way 0 -2.2 ps at SS and -0.9 ps at FF; the others 52.1 to 72.1 ps at SS and 27.0 to 40.2 ps at FF (fails) | `final_clocks.rpt` |
| SLVT share | at most 28% | 7.3% | `make check-own-cells` |
| placed cells | corrected plan 59,000, within a fifth | 75,766, +28.4% (51,965 synthesis, 16,524 repair buffers, 1,470 clock tree, 5,728 hold, 79 ties) (fails) | `make check-own-cells` |
| static IR drop | at most 3% per rail | 2.22% on the worst rail (15.5 mV), 50 um bumps | sign-off ir |
| clock-trunk wire on M5 to M7, every clock net above the last buffer level | at least 95% for each clock | clk 90.3%, cfg_clk 94.0%, mem_clk 90.5%; 90.4% in all (fails) | `make check-own-trunk` |
| scan shift and four-state reset | pass | both pass on the final netlist | `make check-own-scan`, `check-own-four-state` |
| line and branch coverage | at least 90% | 99.4% and 98.5% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (survivors 95 and 96) | sign-off mutants |
| sign-off | `SIGNOFF PASS` | SIGNOFF FAIL (27 checks pass; slack fails on one setup and one hold endpoint); our trunk and cell checks fail; SLVT, utilization and clock-path slews pass | `make signoff` (twenty-first pass) |

Every figure that rests on the SRAM macros is an estimate, because their
views are abstract and typical-only.

## Closed

- AXI4-Lite slave around a core reset: the core's reset is three `clk`
  edges behind its synchronizer's second stage, and the slave decides on
  the AND of that stage and the three after it (interface and
  specification, section Resets). A transfer it takes, and a write's
  action, end before the assertion or start after the release, so no
  address is taken from the fifth edge after `rst_n` falls up to the
  release, and no write is held over a reset. A write answered OKAY before
  a core reset takes effect and is then reset; one answered after it
  stands. The bench checks the edge of every handshake and each outcome,
  for each offset of the fall and both `cfg_clk` phases, and scenario
  `axil_reset_queued` (a `CTRL` write queued behind a `ROOT_NODE` write)
  loses the `CTRL` write on the RTL before this mend (2f21b8d). The slave
  reads no first synchronizer stage, and sign-off's crossings check passes
  on the nineteenth and twentieth passes (it failed on the eighteenth).
- Flows on a set with more live lines than ways: a filled way is guarded
  until every context released with its entry has made a lookup, and a
  fill that would evict a guarded line waits (interface, section Memory
  port). The crowded-set scenarios (four and twelve live lines in a set)
  finish every stream; the first stopped after 28 of 656 records before
  that mend. A spill guard takes the guard of an entry whose fill is
  written while the flows of its previous use still claim it, so the miss
  run reads 701 bytes per kcycle (659 with one guard an entry, 698 before
  the guards), and the run fails under 698 (it fails on 2f21b8d). The
  table has `MISS_DEPTH` x `MISS_DEPTH` / 48 spill guards, so a 24-entry
  build no longer holds fills for guard storage: `make bench`'s run
  `+depth=24 +test=miss` reads 1,458 bytes per kcycle with every fill on
  its fixed latency, and it fails on the single spill guard of 3ab97b6
  (1,257, 39 fills late). The interface names both holds of a fill
  (section Memory port). Scenario
  `spill_guard` (an entry used again while 32 released contexts claim its
  line, with fills one `mem_clk` cycle after the request) catches a spill
  guard that does not keep its line.
- Throughput with more contexts than slots: the loader picks and reads the
  next context while the rotating flow still walks, and the flow hands its
  slot over at L5 of a byte, so the slot issues without a gap. With 10, 16
  and 64 contexts the bench reads 2,000 bytes per kcycle (1,989 and 1,985
  with 16 and 64 before the mend).
- Clock-path transitions (the known issues reported on a run of 8af1cad
  from a clean checkout, by the sign-off items' names:
  `dfa_engine:electrical:slew/func/SS` 205 pins over 45 ps, worst
  `clkbuf_leaf_14_clk_trunk_0100_out/A` 66.7 ps;
  `dfa_engine:electrical:slew/func/TT` 40 pins, worst 60.7 ps;
  `dfa_engine:electrical:slew/func/FF` 32 pins, worst 60.7 ps;
  `dfa_engine:electrical:slew/shift/SS` 205 pins, worst 66.7 ps; and two
  more items of the electrical check that the report did not name). The
  clock stage's split and the routed repair work to the clock limit on
  every clock-path pin (specification, section Clock tree), and `make
  check-own-clock-slews` reads every such pin in both modes at SS, TT and
  FF; it fails on its bad case (`tests/cases/check_clock_slews`). On the
  twenty-first pass's final database none of the 12,935 clock-path pins is
  over 45 ps in either mode at any corner (worst 43.76 ps at SS on
  `clkbuf_0_u_slots.slots[1].u_slot.u_word_gate.gate_clone_4_gclk/A`,
  35.69 at TT and 33.83 at FF on the clock pin of `u_bank0.u_tag`), and
  sign-off's electrical check passes. The sign-off command does not read
  this limit at the tree's pins, so our check stands for it.
- Data transitions and register clock pins after the hold rounds: each
  hold round repairs slews on its route's parasitics before its timing
  repair and again after its delay cells. Sign-off's electrical and clocks
  find no data pin over 70 ps and no register clock pin over 45 ps on the
  twentieth pass (the nineteenth had one data pin at 82.2 ps and one clock
  pin at 48.5 ps). The last hold round runs its route after its repair,
  and nothing reads slews after that route apart from sign-off and our
  clock-slew check.
- The die area and crossings after the mends: the die (29,823 um2) is
  inside the locked 29,900 um2 on the twentieth pass, with the spill
  guards written as vectors so that the 8-entry netlist keeps its outline
  (`runs/backend-20.rst`). The hold ECO's setup repair goes on without
  buffering after `RSZ-0074`, which stopped the eighteenth pass.
- Nets named like a cell: `insert_buffer` given one name for the buffer and
  its net names the net after the buffer, and the nineteenth pass's final
  database held 905 of them, which a Verilog netlist cannot hold (the first
  sign-off of that pass stopped in Yosys). The final stage renames them
  (`_net`).
- Bench within the sign-off command's twelve runs: a run takes a list of
  scenarios, each after a core reset and sweep.
The items below were closed on the sixteenth pass, with the RTL before the
mends; they hold on the nineteenth unless Open says otherwise.

- Sign-off: `make signoff` gives SIGNOFF PASS on the sixteenth pass (28
  checks pass) at c465505, the head's flow (`runs/backend-16.rst`), and its
  release run gave SIGNOFF PASS (29 checks): version 1.6. Before it, on the
  ninth pass (28 checks) at 42ae8e6 (`runs/backend-9.rst`), and on the
  eleventh pass, the same flow from an empty build folder. Its release run
  at 6add90c gave SIGNOFF PASS (29 checks, the record included): version
  1.4. The thirteenth pass (the head's flow, with the hold ECO's mend) gave
  SIGNOFF PASS with the same figures, and its release run at 0fe8002 gave
  SIGNOFF PASS (29): version 1.5. The eighth pass's release run at 9c502e2 was version 1.3. The seventh pass's release run at 1f51b45 was
  version 1.2, and the fifth pass's at efb039c version 1.1.
- `clk` skew within the specification's budget: 59.2 ps at SS and 36.4 ps at
  FF against 60 and 40 (`final_clocks.rpt`, sixteenth pass; 59.5 and 36.6 on
  the ninth, 54.2 and 35.5 on the eighth). The hold ECO runs the ECO stage's trim once more on the ECO
  route's own SPEF: one balance stage out of a late branch and one stage
  before an early one took the skew to 51.6 ps on the trim's model, and its
  route made the latest flip-flop 7.4 ps later than the model
  (`runs/backend-9.rst`).
- Hold after the ECO route: the flow ends with a hold ECO on the ECO route's
  extracted parasitics (`flow/hold_eco.tcl`), which repairs every endpoint
  under 11 ps of hold slack and under 5 ps of setup slack at SS or FF, and
  the block is routed again along the kept guides. On the ninth pass it put
  in 420 hold buffers for 414 endpoints, and hold is met by +24.8, +14.8 and
  +3.5 ps at SS, TT and FF (+16.4, +6.2 and +0.4 ps with the 5 ps margin of
  the eighth pass). Its first version routed only the changed nets and
  their neighbours' and stopped with `DRT-1231`; its second missed setup by
  0.73 ps because its own route moved an endpoint.
- Hold margin for flat timing at the top: a last hold round runs the hold
  ECO's script once more on the hold route's own parasitics, with the trim
  off, and routes the block again along the same guides (`HOLD_LAST`). On
  the sixteenth pass it repaired 82 endpoints under 11 ps with 80 cells,
  and hold is met by +7.9 ps at worst (shift mode, FF) and +9.9 ps at FF in
  functional mode, over the 6 ps that the sign-off tool's closing notes
  (section asap7) ask a block to keep; the ninth pass kept +3.5 ps.
- Setup and data transition after the ECO round: the ECO stage now estimates
  every net that it changes or adds from placement under the routed SPEF (the
  fourth pass judged new buffers without wire and missed setup by 87.5 ps
  into the context table), puts a repeater on a net whose routed slew
  `repair_design` leaves (`slot_byte[73]`'s D net, the `m_axis_tvalid`
  port), sizes up the driver of a clock net that misses, and repairs with
  margins of 20 ps on slews and 15 ps on setup; the hold ECO after its route
  repairs setup to 5 ps again. Setup is met by +7.6 ps at SS on the ninth
  pass, and no pin is over 70 ps at any corner (17 at SS on the fourth).
- Clock transition at the register pins: every leaf clock buffer more than
  5 um from the middle of its registers moves there (the slot word
  registers had 60.8 ps at TT on the third pass). Sign-off clocks passes.
- Hold in both modes at every corner, the shift-mode reset ports included:
  the reset synchronizers' first stages get delay cells during hold repair
  (the third pass had -47.9 ps from `cfg_rst_n`).
- Four-state reset on the final netlist: each chain ends on a flip-flop
  cleared by its reset synchronizer and reaches `scan_out` through an AND
  with `scan_en`, so `scan_out` is 0 in functional mode as in the RTL. Scan
  shift of all eight chains passes too.
- The ECO stage is a scripted round that ends clean: it repairs on the routed
  SPEF, keeps the guides, removes every wire, and the route script routes
  the block again in its own session (0 violations; the third pass's
  incremental routes stopped three times with `DRT-1231`).
- Delay cells no longer serve as wire buffers: `repair_design` had put 188
  `HB1xp67` on long nets; they are barred outside hold repair.
- Outline at 56% starting utilization: on the sixteenth pass's netlist a
  core of 196.56 x 140.40 um (56.1%) and a die of 200.88 x 144.72 um (29,071
  um2), derived in the specification (section Area and floorplan); the
  mended netlist gives 198.72 x 142.56 um (56.3%) and 203.04 x 146.88 um
  (29,823 um2), inside the locked goal of 29,900 um2.
- Static IR drop under 3% on both rails with 50 um bumps, after the M8 and M9
  straps went to a 6.25 um pitch.
- Equivalence, crossings, LVS, DRC, routing, structure, gate simulation and
  the die area goal pass.
- Hand-off views built by `make views` in the ninth, eleventh and
  sixteenth passes and read back by `make check-views` (49 checks, three
  bad views that must fail), and again on the eighteenth, nineteenth and
  twentieth; the routed picture is the twenty-first pass's (`make
  final-image`'s script on its final DEF).
- Clock buffers without loads: the ECO stage's clock trim left one on the tenth pass
  (`clock_trim_6540712`, no load and no wire, reported by our trunk check):
  a macro feed that the hold ECO moved had been its only load. The hold ECO
  now removes such a buffer; on the twelfth pass it removed three and kept
  one whose load came back (`runs/backend-12.rst`). On the thirteenth pass
  no feed move left one.
- Specification, interface, review table and integration notes (`doc/`); two
  Murphi models of the miss protocol (`make model`); reference model and
  bench cases.

## Open

- Independent misses at 24 entries: `make bench`'s run `+depth=24
  +test=leaf_miss` reads 1,481 bytes per kcycle against 1,600 and fails
  (1,432 with one spill guard). On this case version 1.6, before any guard,
  reads 1,506 and a trial without the wait for a spill guard 1,490, so the
  shortfall is not the guards' and its cause has not been found
  (specification, section Leaf miss run).
- Setup and hold (sign-off slack): on the twenty-first pass setup at SS
  misses by 2.5 ps at one endpoint (`result_slot1[0]` to
  `u_stream_in.words[3].room`) and hold in shift mode at FF by 1.77 ps at
  one (`cfg_rst_n` to `s_axil_bresp[1]`). The last hold round read -6.8 ps
  of setup on 6 endpoints and -2.4 ps of hold on 1 on the hold route's
  parasitics and repaired the endpoints under 5 ps of setup and 11 ps of
  hold on its model (none failing after it there), and its own route moved
  them again; the final stage's report read -2.5 ps of setup.
  The hold endpoint is the one that missed by 0.045 ps on the twentieth
  pass. No ECO on the routed final database is in the flow yet, so nothing
  repairs what the last route moves.
- `clk` skew: 63.4 ps at SS and 43.3 ps at FF against the specification's
  60 and 40 (84.4 and 57.7 on the twentieth pass). The hold ECO's trim
  left 52.7 ps on its model and its route gave 65.7 ps, because the trim
  estimated from placement the nets where it put two or more stages
  (`runs/backend-22.rst`). The flow now keeps those nets' routed records
  (d634e88); the twenty-second pass, the first with that, has not yet
  reached its trims.
- Nets named like a cell are still made by the stages before the final
  one, and the flow's own SPEF reads in the hold rounds miss part of them
  (`STA-1652` in the last hold round's log); naming them apart where they
  are made is not yet done.
- Placed cells: 75,766 against at most 70,800 (+28.4% against 59,000) on
  the twenty-first pass (75,545 on the twentieth). The mends added about
  4,400 cells to synthesis, repair buffers are 16,524 and hold cells 5,728.
- Clock-trunk share on M5 to M7 (our own check, in `signoff/pending`),
  counted over every clock net above the last buffer level: on the
  twenty-first pass `clk` 90.3%, `cfg_clk` 94.0%, `mem_clk` 90.5%, 90.4% in
  all, against 95% per clock (twentieth pass 91.3%, 92.3%, 90.6%). The earlier check left gate output nets that drive
  buffers, and the buffer levels of gated subtrees, out of the trunk; the
  figures that follow are under that scope (sixteenth pass 94.8%, 90.7% and
  94.8%; on the seventeenth pass's route the full scope read 91.5%, 93.2%
  and 91.5%, `runs/backend-17.rst`). The gated subtrees have many pins a
  micron of trunk. About 0.3 um of M2
  to M4 a pin is pin access, at every distance from the M5 power straps, so
  the share follows the trunk pins per micron of trunk that the clock stage
  sets (`runs/backend-8.rst`). Short trunk nets whose pins lie within a few
  microns run on M2 to M4 from end to end (`mem_clk`'s
  `clknet_leaf_2_mem_clk`, 5.56 of 5.6 um), and `cfg_clk`'s tree root has
  3.1 of 27.0 um there (`runs/backend-9.rst`). Each route lays the clock
  nets again and the share moves by a few tenths. Attempts so far: the own
  trunk on M5 to M7 (third pass), balance stages 12 um apart (fourth pass),
  a trial that kept the clock-tree wires through the ECO route (94.1%, fifth
  pass), and a clock-stage trial with balance stages 16 um apart, which
  estimated `clk` at 95.5% but left `cfg_clk` and `mem_clk` under 95% and
  added 9.6 ps of skew (ninth pass, not in the flow), and the tenth pass's
  clock stage (balance chains placed from their sink, so that no stage
  stands beside its sink, BUFx16f tree buffers and 24 um steps in
  `cfg_clk`'s port chain), which took `cfg_clk` to 96.4% but left `clk` at
  94.1% and `mem_clk` at 92.3%, and failed sign-off (`runs/backend-10.rst`).
  That pass measured 0.3 to 0.4 um of M2 to M4 a trunk pin whatever the
  cell, so `clk` needs about 7.4 um of trunk a pin against its 6.6. The
  twelfth pass's clock stage (leaf clusters of 20 within 30 um, balance
  stages 16 um apart, 24 um steps in `cfg_clk`'s port chain) cut `clk`'s
  trunk pins from 971 to 905 and lengthened its trunk, and reached `clk`
  95.4%, `cfg_clk` 95.3% and `mem_clk` 94.3% after the ECO route, and
  95.3%, 94.6% and 94.6% after the hold route (SIGNOFF FAIL on two data
  slews); but each
  `clk` pin took 0.34 um of M2 to M4 (0.29 before), `mem_clk`'s tree is
  unchanged (grouping its 24 clock gates 8 or 12 at a time removed pins and
  trunk length together), and `clk` skew came out at 74.9 ps on the hold
  ECO's model, so that clock stage was not taken (`runs/backend-12.rst`).
  The fourteenth and fifteenth passes placed every balance stage one or
  two steps from its load, never on its spot, with 24 um steps in
  `cfg_clk`'s port chain: at the first route `clk` had 95.6% and `cfg_clk`
  96.0%, but `mem_clk` 94.2% (its tree unchanged: 0.32 um of M2 to M4 a
  pin on 5.6 um of trunk a pin, where 95% needs 6.4 um), and the ECO
  stage's trim then read 9.8 and 5.0 ps a stage, put 4 to 8 stages before
  three macros and stopped on 767 failing endpoints, so that clock stage
  was not taken (`runs/backend-14.rst`, `runs/backend-15.rst`).
  Not yet tried: `cfg_clk`'s longer port chain alone, clock gates fed from
  a tree net whose arrival suits them in place of balance chains, and a
  `mem_clk` tree with fewer pins a micron.
- Macro clock lead (in `signoff/pending`): on the twenty-first pass bank
  0's way 0 gets its clock 2.2 ps after the flip-flops' mean at SS and
  0.9 ps after it at FF, against a lead of 50 to 70 ps at SS and at least
  30 at FF; the other macros lie from 52.1 to 72.1 ps at SS and 27.0 to
  40.2 ps at FF (`final_clocks.rpt`). The ECO stage's slew repair found
  that macro's clock pin at 79.7 ps of slew on the first route, sized its
  clock buffer to BUFx24 and put a clock buffer halfway to the pin; its
  lead, 57.7 ps at SS at the clock stage, ended at -2.2 ps (how much each
  step took was not measured), and the trims after it only put stages
  before an early macro. Before the clock-path repair the leads lay from
  41.9 to 82.1 ps at SS and 20.3 to 50.6 ps at FF (twentieth pass). Earlier
  attempts: macros fed from other tree nets (ECO trials), the ECO trim's
  stages before early macros (`runs/backend-6.rst`), the hold ECO's feed
  one level up (`runs/backend-8.rst`) and its half stages
  (`runs/backend-9.rst`). Not yet tried: feeding a macro's halfway buffer
  from a tree net one level up, and the macros' feeds chosen at the clock
  stage.
- 5,728 hold and scan-hold cells on the twenty-first pass (5,731 on the
  twentieth, 4,301 on the nineteenth); on earlier passes
  most lay on scan hops between leaf clusters; stitching again after the tree is not yet done.
- Miss throughput: 701 bytes per kcycle against 800 at `MISS_DEPTH` 8, from
  the entry life (219.6 against 200 cycles), occupancy and the window's
  fill rate, as the specification's section Miss run gives.
- The Liberty models carry no derates (`write_timing_model` leaves them
  out), so at the ports they read faster than the signed-off timing
  (`runs/views.rst`); the integration notes say what the chip team must
  apply.
- Two control mutants survive. Mutant 96 (`!busy_next` in slot 5's
  `leave_end`) is redundant logic, and no input can catch it
  (`runs/backend-3.rst`). Mutant 95 drops the reset of the loader's staged
  word flag: a load it starts during a core reset lands in a slot that is
  held in reset, and the reset lasts at least three cycles, so no input
  within the interface's rules catches it (scenario `staged_reset` reaches
  that state and passes with the mutant).
- CI (`make ci`): in a fresh clone at commit 1cbaf2e all 9 steps passed
  with an empty HOME in 74 minutes, beside the twenty-first pass's last
  route on this machine. Later commits change the pending list, records
  and documents only.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the design: node format, loop, memories, clocks, resets, scan, grade, outline and floorplan, clock tree budget, budgets |
| `doc/interface.rst` | ports, registers, the match record, reset rules and the outcome where requests meet |
| `doc/design_review.rst` | findings of the design review, each with its fix, its test or run and its state |
| `doc/integration.rst` | notes for the chip team: views, pins, clocks, resets, scan, power |
| `runs/` | the run table (`runs.csv`), sign-off figures (`signoff.csv`), a record of each deciding run, the views' spot check and layout pictures |

## Building and testing

Tools this project needs, as installed on the ASAP7 machine image: `signoff`
(the project's sign-off command), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
GNU make and Python 3. `make model` also needs the Debian package `rumur`.

The test command, which `.ci/run` calls after installing what it uses:

    make ci

It runs the reference model's tests, the case checks (the bench's bad miss
case among them), the grade check, our own checks on their bad cases,
`signoff run signoff/dfa_engine.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement,
`signoff run --early` on the placed database, the floorplan check and the
flow-stop cases. It ends with a line `ci: N passed, M failed`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve sign-off testbench runs on the RTL with Verilator, and two runs (`+depth=24`) on a second build at `MISS_DEPTH` 24, each with its time |
| `make check-bench-runs` | design.json and `mk/bench.mk` list the same runs |
| `make model` | the two Murphi models of the miss protocol (outside CI) |
| `make cases`, `make check-cases`, `make check-bench-cases` | regenerate and compare the bench cases in `tests/cases/`; see the bench fail the bad miss case |
| `make synth floorplan pdn place_global place` | the flow stage by stage; each stage is redone only when its inputs' content changes |
| `make stitch cts route_global route eco hold-eco final` | the back-end stages |
| `make views` | the hand-off views from the final database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make check-views` | reads every view back and sees three bad views fail |
| `make views-table` | the Liberty spot check against our own timing (`runs/views.rst`) |
| `make clock-arrivals ARRIVALS_DB=... [ARRIVALS_SPEF=...] ARRIVALS_OUT=...` | every `clk` register's arrival at SS with its clock path, on a database with its SPEF or placement estimates: a report for finding the branches that set the skew |
| `make check-grade` | holds the SDC to the grade and sees a bad SDC fail |
| `make check-own` | our own checks: clock-trunk layers, clock-path slews, SLVT share and cell count, scan shift, four-state reset |
| `make check-own-clock-slews` | every pin on a clock path (OpenSTA's clock network) on the final database and SPEF against the SDC's 45 ps, in both modes at SS, TT and FF |
| `make signoff` | every stage to GDS and the views, then `signoff run` and our own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make power-sources` | sign-off's bump feed points from the power grid (`signoff/power_sources.toml`) |

Build products go to `build/`, which is never committed.

## Sign-off

The installed `signoff` command is the sign-off. Only its `SIGNOFF PASS` on a
full run, with our own checks passing, signs the block off. The block is not
signed off yet: on the twenty-first pass sign-off's slack fails on one
setup and one hold endpoint, `clk` skew and one macro's clock lead miss
the specification's clock tree budget, and our trunk and cell checks fail
(see Open). Our own items stand in `signoff/pending` with their figures;
setup and hold do not. The block is flat, so the sign-off
timing is the flat timing.
