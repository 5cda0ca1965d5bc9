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

The block is **not signed off**. The RTL is frozen at commit 74efb87
(`runs/freeze.rst`). The third full pass (`runs/backend-3.rst`) has run on
the new 56% outline from floorplan through detailed routing with the flow of
commit 85f86ad, and its ECO round is still running; its final database, views
and sign-off run have not been made yet, so every sign-off figure in the table
below still comes from the second pass's run at commit 225870d
(`runs/backend-2.rst`, `runs/signoff.csv`) unless the row names the third
pass. The rows of `signoff/pending` are those of that run. This README is
current at the commit that carries it.

## Targets and measured results

| target | goal | measured | where |
|---|---|---|---|
| throughput, all hits (`bench_hit_bytes_per_kcycle`) | at least 2000 | 2000 | sign-off bench in CI, a39488f |
| throughput, random banks | reported | 1977 | sign-off bench in CI, a39488f |
| throughput, 5% fills, 200-cycle fills | 1.6 x 8 / 16 = 800 | 698 (fill rate 4.97%) | sign-off bench in CI, a39488f |
| issue spacing per lookup | at most 5 cycles | assertion on in all 12 runs, never fired | CI, a39488f |
| die area | at most 29,100 um2 | 29,071 um2 (200.88 x 144.72 um) | third pass floorplan, 44005fd |
| starting utilization | 56% (within one grid step, 0.86 points) | 56.1% | `check-floorplan`, third pass |
| setup at SS with the grade | 0 at sign-off | third pass after routing: -4.5 ps on 2 endpoints (ECO running); second pass: met in both modes at every corner | extracted, 85f86ad; sign-off, 225870d |
| hold at SS and FF | 0 | third pass after routing: -2.6 ps at FF on 2 endpoints (ECO running); second pass: -1.4 ps at FF on 5, shift -43.2 ps on the reset ports | extracted, 85f86ad; sign-off, 225870d |
| data transition | at most 70 ps | third pass after routing: 115 pins over at SS (ECO running); second pass: 262 | extracted, 85f86ad; sign-off, 225870d |
| `clk` skew at SS / FF | 60 / 40 ps (specification) | third pass: 71.4 / 38.4 ps at the clock stage, 106.0 / 69.7 ps on global-route estimates; second pass final: 143.9 ps at SS | `cts_clocks.rpt` and `route_global_clocks.rpt`, 85f86ad; 225870d |
| clock transition at register pins | at most 45 ps | second pass: 66.1 ps at TT on 26 pins | sign-off, 225870d |
| SLVT share | at most 28% | 5.2% at global route | `check_cells.tcl`, third pass |
| placed cells | corrected plan 59,000, within a fifth | 68,384 at global route (48,054 synthesis, 14,511 repair buffers, 1,397 clock tree, 4,291 hold) | `check_cells.tcl`, third pass |
| static IR drop | at most 3% per rail | second pass: VSS 3.12%; grid strengthened since, not yet measured | sign-off, 225870d |
| clock-trunk wire on M5 to M7 | at least 95% | second pass: 94.0%; not yet measured on the third | `make check-own-trunk`, 225870d |
| line and branch coverage | at least 90% | 99.1% and 98.3% | sign-off coverage in CI, a39488f |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants in CI, a39488f |
| sign-off | `SIGNOFF PASS` | second pass: SIGNOFF FAIL; third pass not yet run | sign-off, 225870d |

Every figure that rests on the SRAM macros is an estimate, because their
views are abstract and typical-only.

## Closed

- Outline at 56% starting utilization: core 196.56 x 140.40 um (56.1%), die
  200.88 x 144.72 um (29,071 um2 against the 29,100 um2 goal), derived in the
  specification (section Area and floorplan).
- Clock tree of our own for `clk` (16 taps cut by sink count, wide clock
  gates cloned beside their registers, taps and gates balanced): 71.4 ps of
  skew at SS before repair on the third pass, against 134.1 ps for the
  builder's tree on the same placement (`runs/backend-3.rst`). A skew, lead
  and slew budget is in the specification (section Clock tree).
- Shift-mode hold on the reset ports: the flow repairs hold with those ports
  timed as shift mode times them (reason in `constraints/func.sdc`).
- Scan chains end on flip-flops with a reset, so `scan_out` is known after
  reset (interface, section Scan).
- The ECO stage repairs slews, setup and hold on extracted parasitics with
  no lower threshold, and reruns itself with the cells named in `DRT-1231`
  cleared.
- The miss run measures at a 4.97% fill rate with 200-cycle fills (188
  `mem_clk` edges); 698 bytes per kcycle against 800, with the causes in the
  specification (section Throughput).
- Mutants: 30 of 30 caught and 19 of 20 control mutants (the survivor is
  redundant logic, `runs/backend-3.rst`); two earlier survivors now fail new
  bench checks. Coverage 99.1% of lines and 98.3% of branches.
- Hand-off views built by `make views` and read back by `make check-views`,
  with three bad views that must fail; Liberty spot check in `runs/views.rst`.
- Specification, interface, review table and integration notes (`doc/`); the
  RTL frozen at 74efb87 (`runs/freeze.rst`); two Murphi models of the miss
  protocol (`make model`); reference model and bench cases.

## Open

- The third pass's ECO round, final database, views and full sign-off run
  (`make signoff SIGNOFF_FLAGS=--record`), and with them `signoff/pending`,
  `runs/signoff.csv` and the routed picture. The picture in `runs/` is still
  the second pass's layout drawn by the new script.
- Release 1.0 (a clean checkout, an empty build folder, `make signoff` and
  `signoff run --release`): not made. A full run takes about four hours,
  and the third pass was run stage by stage as its fixes came in.
- `clk` skew over its 60 ps budget on routed estimates (106 ps at SS). One
  trunk buffer stood in the congested mouth of bank 0's channel and was
  moved 18 um by legalizing, so its tap came 100 ps late and the other
  fifteen taps were delayed to meet it. Placing trunk buffers on free sites
  is not yet done.
- About 4,300 hold and scan-hold cells, most of them on scan hops between
  leaf clusters; stitching again after the tree is not yet done.
- Miss throughput 698 bytes per kcycle against 800 at `MISS_DEPTH` 8, from
  the entry life (220 against 200 cycles) and occupancy, as the
  specification's throughput section gives.
- The Liberty models carry no derates (`write_timing_model` leaves them
  out), so at the ports they read up to 62 ps faster than the signed-off
  timing (`runs/views.rst`, on the second pass's database); the integration
  notes tell the chip team what to apply.
- The mutant that survives (control mutant 96) is redundant logic and no
  input can catch it (`runs/backend-3.rst`).
- CI (`make ci`): in a fresh clone at commit a39488f all 9 steps passed in
  1,791 s with four jobs.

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
