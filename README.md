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

The block is **not signed off**. Version 1.0 is commit 674f372: from a clean
checkout of b2a8508 with an empty build folder, `make final views` ran the
flow from synthesis to the hand-off views (10,083 s); `signoff/pending` was
then brought to that build (579f28a), and `make signoff
SIGNOFF_FLAGS=--record` and `signoff run signoff/dfa_engine.toml --release`
ran in the same checkout. Neither rebuilt anything: the later commits change
only records, documents, pending rows and make rules that no stage reads.
`make signoff` gave SIGNOFF OPEN (26 checks pass; slack and electrical open),
and the release run at 674f372 gave SIGNOFF FAIL on the same two items,
since a release allows nothing open (`runs/release-1.0.rst`, the pass in
`runs/backend-4.rst`, figures in `runs/signoff.csv`). The RTL is frozen at
commit 74efb87 (`runs/freeze.rst`). This README is current at the commit
that carries it.

## Targets and measured results

All figures are from the release run (fourth pass, flow at b2a8508, sign-off
at 579f28a) unless a row names another run.

| target | goal | measured | where |
|---|---|---|---|
| throughput, all hits (`bench_hit_bytes_per_kcycle`) | at least 2000 | 2000 | sign-off bench |
| throughput, random banks | reported | 1977 | sign-off bench |
| throughput, 5% fills, 200-cycle fills | 1.6 x 8 / 16 = 800 | 698 (fill rate 4.97%) | sign-off bench |
| issue spacing per lookup | at most 5 cycles | assertion on in all 12 runs, never fired | sign-off bench |
| die area | at most 29,100 um2 | 29,071 um2 (200.88 x 144.72 um) | sign-off goals |
| starting utilization | 56% (within one grid step, 0.86 points) | 56.1% | `make check-own-cells`, `check-floorplan` |
| setup at SS with the grade | 0 | -87.5 ps on 9 of 19,541 endpoints, all into the context table's read enable (func SS); met in shift and at TT and FF | sign-off slack |
| hold at SS, TT and FF | 0 | met in both modes at every corner (worst +5.1 ps) | sign-off slack |
| data transition | at most 70 ps | 17 pins over at SS (worst 140.8 ps), 2 at TT, 2 at FF | sign-off electrical |
| clock transition at register pins | at most 45 ps | met at every corner | sign-off clocks |
| `clk` skew at SS / FF | 60 / 40 ps (specification) | 113.3 / 58.1 ps at the flip-flops | `final_clocks.rpt` (our clock report) |
| macro clock lead | 50 to 70 ps at SS, at least 30 at FF (specification) | 22.0 to 75.9 ps at SS, 8.5 to 45.8 ps at FF; hold at the macros met | `final_clocks.rpt` |
| SLVT share | at most 28% | 5.6% | `make check-own-cells` |
| placed cells | corrected plan 59,000, within a fifth | 68,491 (48,062 synthesis, 14,639 repair buffers, 1,402 clock tree, 4,309 hold, 79 ties) | `make check-own-cells` |
| static IR drop | at most 3% per rail | 2.22% on VSS, 1.91% on VDD (15.5 mV at the context table), 50 um bumps | sign-off ir |
| clock-trunk wire on M5 to M7 | at least 95% for each clock | clk 95.1%, mem_clk 95.3%, cfg_clk 93.2%; 95.0% in all | `make check-own-trunk` |
| scan shift and four-state reset | pass | both pass on the final netlist | `make check-own-scan`, `check-own-four-state` |
| line and branch coverage | at least 90% | 99.1% and 98.3% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| sign-off | `SIGNOFF PASS` | SIGNOFF OPEN (26 checks pass; slack and electrical open); release run SIGNOFF FAIL on the same two; our trunk check fails for `cfg_clk`, all other own checks pass | `make signoff` at 579f28a, `--release` at 674f372 |

Every figure that rests on the SRAM macros is an estimate, because their
views are abstract and typical-only.

## Closed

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
- Hand-off views built by `make views` in the release run and read back by
  `make check-views` (49 checks, three bad views that must fail); Liberty
  spot check of the release database in `runs/views.rst`.
- Specification, interface, review table and integration notes (`doc/`); two
  Murphi models of the miss protocol (`make model`); reference model and
  bench cases.

## Open

Each sign-off item stands in `signoff/pending` with its figure.

- Setup at SS: -87.5 ps on 9 endpoints into the context table's `ren_in`.
  The ECO's slew repair split that long net with four buffers (190 ps),
  judged without parasitics for the new nets. The next round should
  estimate them from the incremental global route before its setup repair.
- Data transition: 17 pins over 70 ps at SS (115 on the third pass), worst
  140.8 ps at `slot_byte[73]`'s D pin and 107.5 ps at the `m_axis_tvalid`
  port.
- Clock-trunk share for `cfg_clk`: 93.2% of 166.4 um on M5 to M7, against
  95% per clock (`clk` rose from 88.1% to 95.1% with the balance stages
  12 um apart).
- `clk` skew 113.3 ps at SS against the specification's 60 ps, and the
  macros' clock lead outside its 50 to 70 ps window. The tap over bank 0
  comes 100 ps after the others because a few of its flip-flops sit at the
  foot of the channel between the macros; a tap of their own cures it (a
  clock-stage trial), but then the gated branches behind the repeaters on
  the taps' input nets are up to 100 ps late, so that step is off
  (`runs/backend-4.rst`).
- About 4,000 hold and scan-hold cells, most of them on scan hops between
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
- CI (`make ci`): in a fresh clone at commit 6f91995 all 9 steps passed.
  Later commits change the flow's back end, documents and records only.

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
| `make stitch cts route_global route eco final` | the back-end stages |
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
