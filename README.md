# PYROPE-DFA walker engine (`dfa_engine`)

The engine walks up to 64 flows through compiled automata held in external
memory, one byte per lookup. Twelve flows are in flight at a time and share a
two-bank node cache through a five-stage loop. A miss parks its flow in a miss
table while the node line is fetched over an asynchronous memory port, and
the other flows go on. Matches leave on an AXI4-Stream port, and an AXI4-Lite
port carries configuration and counters. The block is one flat hardened
block on ASAP7 at 850 MHz in the SS corner (0.63 V, 100 C) under the
long-life grade's derates, with eight SRAM macros, on a 200.88 x 144.72 um die.

![Routed layout: macros, cell density, clock trunks and power straps](runs/routed.png)

`make signoff` gives **SIGNOFF PASS** (28 checks pass) on the eighth pass
at commit dd4502a, whose flow is the head's (`runs/backend-8.rst`, figures
in `runs/signoff.csv`): a build folder begun empty at 0386a52, its ECO stage
run at 09c1d64 and its hold ECO onward at dd4502a, where the content stamps
kept every stage before the hold ECO. The flow ends with a hold ECO on the
ECO route's extracted parasitics, which now also trims the clock tree on
that SPEF: `clk` skew is 54.2 ps at SS and 35.5 ps at FF, inside the
specification's 60 and 40 ps (69.7 and 44.3 on the seventh pass). One of our
own checks still fails: the clock-trunk share on M5 to M7 is just under 95%
for each clock. Four of the nine macro clock pins lead the flip-flops by
less or more than the specification's 50 to 70 ps. Both stand in
`signoff/pending`; the other own checks pass.
**Version 1.3 is commit 9c502e2**: its release run (`signoff run
signoff/dfa_engine.toml --release` in the same checkout and build) gives
SIGNOFF PASS, 29 checks (`runs/release-1.3.rst`). Version 1.2 was commit
1f51b45 (the seventh pass, SIGNOFF PASS, `runs/release-1.2.rst`), version 1.1 was commit
efb039c (the fifth pass, SIGNOFF PASS, `runs/release-1.1.rst`), and version
1.0 was commit 674f372 (SIGNOFF FAIL on slack and electrical,
`runs/release-1.0.rst`). The RTL is frozen at commit 74efb87
(`runs/freeze.rst`). This README is current at the commit that carries it.

**Ninth pass (42ae8e6, `runs/backend-9.rst`):** `make signoff` gives SIGNOFF PASS (28 checks) with the hold ECO's macro half stages and 11 ps hold margin: hold +3.5 ps at FF (+0.4 before), setup +7.6 ps at SS, `clk` skew 59.5 / 36.6 ps at SS / FF, macro leads 42.0 to 63.8 ps at SS (seven of nine inside 50 to 70) and 21.2 to 39.8 ps at FF, trunk share 94.6% (own check fails). The targets table below still gives the eighth pass; no release run was made of the ninth pass, so version 1.3 stands.

## Targets and measured results

All figures are from the eighth pass (`make signoff` at dd4502a,
`runs/backend-8.rst`, sign-off figures in `runs/signoff.csv`) unless a row
names another run.

| target | goal | measured | where |
|---|---|---|---|
| throughput, all hits (`bench_hit_bytes_per_kcycle`) | at least 2000 | 2000 | sign-off bench |
| throughput, random banks | reported | 1977 | sign-off bench |
| throughput, 5% fills, 200-cycle fills | 1.6 x 8 / 16 = 800 | 698 (fill rate 4.97%) | sign-off bench |
| issue spacing per lookup | at most 5 cycles | assertion on in all 12 runs, never fired | sign-off bench |
| die area | at most 29,100 um2 | 29,071 um2 (200.88 x 144.72 um) | sign-off goals |
| starting utilization | 56% (within one grid step, 0.86 points) | 56.1% | `make check-own-cells`, `check-floorplan` |
| setup at SS with the grade | 0 | +8.8 ps (func SS); +118.3 ps at TT, +146.8 ps at FF; shift met (+4.94 ns at SS) | sign-off slack |
| hold at SS, TT and FF | 0 | met in both modes at every corner: +0.4 ps at FF, +6.2 ps at TT, +16.4 ps at SS (seventh pass: +4.4, +9.9 and +18.5 ps) | sign-off slack |
| data transition | at most 70 ps | no pin over at any corner | sign-off electrical |
| clock transition at register pins | at most 45 ps | met at every corner | sign-off clocks |
| `clk` skew at SS / FF | 60 / 40 ps (specification) | 54.2 / 35.5 ps at the flip-flops (seventh pass: 69.7 / 44.3) | `final_clocks.rpt` (our clock report) |
| macro clock lead | 50 to 70 ps at SS, at least 30 at FF (specification) | 31.1 to 72.3 ps at SS, 12.9 to 43.6 ps at FF: five of nine pins inside; bank 1's way 1 (31.1) and tag (45.2) under, bank 0's way 1 (72.3) and tag (71.5) over; timing at the macros met (open) | `final_clocks.rpt` |
| SLVT share | at most 28% | 5.8% | `make check-own-cells` |
| placed cells | corrected plan 59,000, within a fifth | 68,936, +16.8% (48,071 synthesis, 14,994 repair buffers, 1,394 clock tree, 4,398 hold, 79 ties) | `make check-own-cells` |
| static IR drop | at most 3% per rail | 2.22% on the worst rail (15.5 mV), 50 um bumps | sign-off ir |
| clock-trunk wire on M5 to M7 | at least 95% for each clock | clk 94.8%, mem_clk 94.5%, cfg_clk 93.2%; 94.7% in all (fails) | `make check-own-trunk` |
| scan shift and four-state reset | pass | both pass on the final netlist | `make check-own-scan`, `check-own-four-state` |
| line and branch coverage | at least 90% | 99.1% and 98.3% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| sign-off | `SIGNOFF PASS` | SIGNOFF PASS (28 checks pass); our trunk check fails; cells, SLVT, utilization, scan shift, four-state, grade, floorplan and views pass | `make signoff` at dd4502a; release run of version 1.3 at 9c502e2: SIGNOFF PASS (29) |

Every figure that rests on the SRAM macros is an estimate, because their
views are abstract and typical-only.

## Closed

- Sign-off: `make signoff` gives SIGNOFF PASS on the eighth pass (28 checks
  pass) at dd4502a, the head's flow (`runs/backend-8.rst`), and the release
  run at 9c502e2 gives SIGNOFF PASS (29 checks, the record included):
  version 1.3. The seventh pass's release run at 1f51b45 was version 1.2,
  and the fifth pass's at efb039c version 1.1.
- `clk` skew within the specification's budget: 54.2 ps at SS and 35.5 ps at
  FF against 60 and 40 (`final_clocks.rpt`, eighth pass). The hold ECO runs
  the ECO stage's trim once more on the ECO route's own SPEF, which its
  route keeps (the seventh pass's arrivals moved by -3.4 to +2.4 ps through
  that route): one balance stage out of a late branch and one stage before
  an early one took the skew from 71.6 to 54.6 ps on the trim's model, and
  the route gave 54.2 (`runs/backend-8.rst`).
- Hold after the ECO route: the flow ends with a hold ECO on the ECO route's
  extracted parasitics (`flow/hold_eco.tcl`), which repairs every endpoint
  under 5 ps of hold slack and under 5 ps of setup slack at SS or FF, and
  the block is routed again along the kept guides. On the seventh pass it
  took the sixth pass's hold misses (-4.6 ps at SS, -4.4 ps at FF, scan
  hops) to +18.5 and +4.4 ps. Its first version routed only the changed nets
  and their neighbours' and stopped with `DRT-1231`; its second missed setup
  by 0.73 ps because its own route moved an endpoint.
- Setup and data transition after the ECO round: the ECO stage now estimates
  every net that it changes or adds from placement under the routed SPEF (the
  fourth pass judged new buffers without wire and missed setup by 87.5 ps
  into the context table), puts a repeater on a net whose routed slew
  `repair_design` leaves (`slot_byte[73]`'s D net, the `m_axis_tvalid`
  port), sizes up the driver of a clock net that misses, and repairs with
  margins of 20 ps on slews and 15 ps on setup; the hold ECO after its route
  repairs setup to 5 ps again. Setup is met by +8.8 ps at SS on the eighth
  pass, and no pin is over 70 ps at any corner (17 at SS before).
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
- Outline at 56% starting utilization: core 196.56 x 140.40 um (56.1%), die
  200.88 x 144.72 um (29,071 um2 against the 29,100 um2 goal), derived in the
  specification (section Area and floorplan).
- Static IR drop under 3% on both rails with 50 um bumps, after the M8 and M9
  straps went to a 6.25 um pitch.
- Equivalence, crossings, LVS, DRC, routing, structure, gate simulation and
  the die area goal pass.
- Hand-off views built by `make views` in the eighth pass and read back by
  `make check-views` (49 checks, three bad views that must fail); Liberty
  spot check of the eighth pass's database in `runs/views.rst`.
- Specification, interface, review table and integration notes (`doc/`); two
  Murphi models of the miss protocol (`make model`); reference model and
  bench cases.

## Open

- Clock-trunk share on M5 to M7 (our own check, in `signoff/pending`):
  `clk` 94.8%, `mem_clk` 94.5%, `cfg_clk` 93.2%, against 95% per clock
  (eighth pass; seventh 94.9%, 94.6% and 92.7%; fifth 94.99%, 93.9% and
  92.8%). About 0.3 um of M2 to M4 a pin is pin access, at every distance
  from the M5 power straps, so the share follows the trunk pins per micron
  of trunk that the clock stage sets (`runs/backend-8.rst`); BUFx12 inputs
  and clock gate pins take about 0.55 um, BUFx16f inputs 0.29. Each route
  lays the clock nets again and the share moves by a few tenths.
  `cfg_clk`'s M2 to M4 length is 3.2 um on its tree root and pin access at
  its balance stages (`runs/backend-5.rst`). Attempts so far: the own trunk
  on M5 to M7 (third pass), balance stages 12 um apart (fourth pass), and a
  trial that kept the clock-tree wires through the ECO route, which lowered
  the share to 94.1% (fifth pass, not in the flow). Not yet tried, since
  each needs a run from the clock stage on: fewer and longer `cfg_clk`
  balance stages, BUFx16f in place of BUFx12 at the tree's lower levels, a
  tree root routed from the trunk layers down.
- Macro clock lead (in `signoff/pending`): 31.1 to 72.3 ps at SS against 50
  to 70, and 12.9 ps at FF against at least 30 (eighth pass). Bank 1's way 0
  now lies inside (63.7 ps, fed one tree level up by the hold ECO); bank 1's
  way 1 (31.1 ps) would reach 71 ps one level up, and its tag (45.2 ps)
  hangs on the tap that holds the latest flip-flop; bank 0's way 1 and tag
  passed 70 ps by 2.3 and 1.5 ps when the hold ECO's trim raised the
  flip-flops' mean. Setup and hold at the macros are met at every corner.
  Attempts: macros fed from other tree nets (ECO trials, leads 44.8 to
  72.2 ps), the ECO trim's stages before early macros (`runs/backend-6.rst`),
  and the hold ECO's feed one level up before and after its trim
  (`runs/backend-8.rst`). Not yet tried: a balance stage of half the delay
  for bank 1's way 1, and the macros' feeds chosen at the clock stage.
- Thin margins at sign-off: hold +0.4 ps at FF on one scan hop, setup +8.8
  ps at SS. The sign-off tool's closing notes (section asap7, at 20,000
  cells and more) report hold inside a block 4 to 6 ps worse in flat chip
  timing than alone, so the chip team should time this block's hold flat.
- About 4,400 hold and scan-hold cells, most of them on scan hops between
  leaf clusters; stitching again after the tree is not yet done.
- Miss throughput below 800 bytes per kcycle at `MISS_DEPTH` 8, from the
  entry life (220 against 200 cycles) and occupancy, as the specification's
  throughput section gives.
- The Liberty models carry no derates (`write_timing_model` leaves them
  out), so at the ports they read faster than the signed-off timing
  (`runs/views.rst`); the integration notes say what the chip team must
  apply.
- The mutant that survives (control mutant 96) is redundant logic, and no
  input can catch it (`runs/backend-3.rst`).
- CI (`make ci`): in a fresh clone at commit dd4502a all 9 steps passed.
  Later commits change records and documents only.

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
| `make bench` | the twelve testbench runs on the RTL with Verilator |
| `make model` | the two Murphi models of the miss protocol (outside CI) |
| `make cases`, `make check-cases`, `make check-bench-cases` | regenerate and compare the bench cases in `tests/cases/`; see the bench fail the bad miss case |
| `make synth floorplan pdn place_global place` | the flow stage by stage; each stage is redone only when its inputs' content changes |
| `make stitch cts route_global route eco hold-eco final` | the back-end stages |
| `make views` | the hand-off views from the final database: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode |
| `make check-views` | reads every view back and sees three bad views fail |
| `make views-table` | the Liberty spot check against our own timing (`runs/views.rst`) |
| `make check-grade` | holds the SDC to the grade and sees a bad SDC fail |
| `make check-own` | our own checks: clock-trunk layers, SLVT share and cell count, scan shift, four-state reset |
| `make signoff` | every stage to GDS and the views, then `signoff run` and our own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make power-sources` | sign-off's bump feed points from the power grid (`signoff/power_sources.toml`) |

Build products go to `build/`, which is never committed.

## Sign-off

The installed `signoff` command is the sign-off. Only its `SIGNOFF PASS` on a
full run, with our own checks passing, signs the block off. Open items stand
in `signoff/pending` with their figures. The block is flat, so the sign-off
timing is the flat timing.
