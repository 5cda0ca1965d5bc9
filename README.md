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
(`runs/freeze.rst`). The third full pass (`runs/backend-3.rst`) ran on the
56% outline through detailed routing with the flow of commit 85f86ad, and its
full sign-off run (`make signoff`, figures in `runs/signoff.csv`) was made at
commit d863e31 on the routed database *without* its ECO round, because that
round was killed by the kernel at 28.7 GB. The verdict is SIGNOFF FAIL: 23
checks pass; gatesim and ir fail only on rows of `signoff/pending` that no
longer fail (both pass, and the rows are removed since); slack, clocks and
electrical are open with the figures in `signoff/pending`. Our own checks:
cells, SLVT, utilization, floorplan, scan shift and the views pass; the
clock-trunk share and the four-state simulation of the final netlist fail.
This README is current at the commit that carries it.

## Targets and measured results

| target | goal | measured | where |
|---|---|---|---|
| throughput, all hits (`bench_hit_bytes_per_kcycle`) | at least 2000 | 2000 | sign-off bench, d863e31 |
| throughput, random banks | reported | 1977 | sign-off bench, d863e31 |
| throughput, 5% fills, 200-cycle fills | 1.6 x 8 / 16 = 800 | 698 (fill rate 4.97%) | sign-off bench, d863e31 |
| issue spacing per lookup | at most 5 cycles | assertion on in all 12 runs, never fired | sign-off bench, d863e31 |
| die area | at most 29,100 um2 | 29,071 um2 (200.88 x 144.72 um) | sign-off goals, d863e31 |
| starting utilization | 56% (within one grid step, 0.86 points) | 56.1% | `check-floorplan` and `check_cells.tcl`, third pass |
| setup at SS with the grade | 0 | -4.5 ps on 2 endpoints (func SS); met in shift and at TT and FF | sign-off, d863e31, routed database without ECO |
| hold at SS and FF | 0 | func: -2.5 ps at FF on 2 endpoints; shift: -47.9 ps at SS from `cfg_rst_n` to its first synchronizer stage | sign-off, d863e31 |
| data transition | at most 70 ps | 115 pins over at SS (worst 156.6 ps) | sign-off, d863e31 |
| clock transition at register pins | at most 45 ps | 60.8 ps at TT on 18 of 9,303 pins | sign-off, d863e31 |
| `clk` skew at SS / FF | 60 / 40 ps (specification) | 87.8 ps (sign-off); 96.0 / 61.6 ps at the flip-flops (our clock report); second pass 143.9 ps | sign-off and `final_clocks.rpt`, d863e31 |
| SLVT share | at most 28% | 5.2% | `make check-own-cells`, d863e31 |
| placed cells | corrected plan 59,000, within a fifth | 68,384 (48,054 synthesis, 14,511 repair buffers, 1,449 clock tree, 4,291 hold, 79 ties) | `make check-own-cells`, d863e31 |
| static IR drop | at most 3% per rail | 2.22% (15.5 mV), worst rail, 50 um bumps | sign-off ir, d863e31 |
| clock-trunk wire on M5 to M7 | at least 95% | 88.9% (clk 88.1%, cfg_clk 92.6%, mem_clk 94.3%) | `make check-own-trunk`, d863e31 |
| scan shift and four-state reset | pass | scan shift passes on the final netlist; four-state fails (`scan_out` X) | `make check-own-scan`, `check-own-four-state`, d863e31 |
| line and branch coverage | at least 90% | 99.1% and 98.3% | sign-off coverage, d863e31 |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants, d863e31 |
| sign-off | `SIGNOFF PASS` | SIGNOFF FAIL (stale pending rows; slack, clocks, electrical open) | sign-off, d863e31 |

Every figure that rests on the SRAM macros is an estimate, because their
views are abstract and typical-only.

## Closed

- Outline at 56% starting utilization: core 196.56 x 140.40 um (56.1%), die
  200.88 x 144.72 um (29,071 um2 against the 29,100 um2 goal), derived in the
  specification (section Area and floorplan).
- Clock tree of our own for `clk` (16 taps cut by sink count, wide clock
  gates cloned beside their registers, taps and gates balanced): 71.4 ps of
  skew at SS before repair on the third pass, against 134.1 ps for the
  builder's tree on the same placement, and 96.0 ps at the flip-flops in the
  final database against 143.9 ps on the second pass (`runs/backend-3.rst`). A skew, lead
  and slew budget is in the specification (section Clock tree).
- Static IR drop 2.22% on the worst rail with 50 um bumps (3.12% on the
  second pass), after the M8 and M9 straps went to a 6.25 um pitch.
- Gate simulation passes inside the full run; equivalence, crossings, LVS,
  DRC, routing, structure and the die area goal pass on the third pass.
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

Each sign-off item stands in `signoff/pending` with its figure.

- The ECO round of the third pass: its first round stopped with `DRT-1231`,
  its rerun was killed at 28.7 GB, and a third round on 8 threads (commit
  ca46a2e) stopped with `DRT-1231` on yet another scan pin after 55 minutes.
  Clearing one stuck cell a round does not converge; clearing the scan nets
  beside every changed cell first, or repairing at global route with larger
  margins so that no ECO is needed, is not yet tried (`runs/backend-3.rst`).
  The ECO would take the setup (-4.5 ps), hold (-2.5 ps at FF) and 115 slew
  misses. The flow now also gives the reset synchronizers' first stages
  delay cells in the clock-stage and global-route hold repairs (ca46a2e,
  not yet run) for the -47.9 ps shift-mode miss.
- Clock transition: 18 slot-word register clock pins at 60.8 ps at TT.
- `clk` skew 87.8 ps against its 60 ps budget. One trunk buffer stood in the
  congested mouth of bank 0's channel and was moved 18 um by legalizing, so
  its tap came 100 ps late and the other fifteen were delayed to meet it.
- Clock-trunk share 88.9%: the balance stages ahead of the taps and the
  clock gates stand side by side, so the nets between them are pin access
  on M2 to M4. They should stand apart as the `cfg_clk` chain does.
- Four-state on the final netlist: the chain ends were picked by the
  synchronous-reset name that Yosys gives, and some of those flip-flops are
  cleared by data and not by a reset.
- About 4,300 hold and scan-hold cells, most of them on scan hops between
  leaf clusters; stitching again after the tree is not yet done.
- Miss throughput 698 bytes per kcycle against 800 at `MISS_DEPTH` 8, from
  the entry life (220 against 200 cycles) and occupancy, as the
  specification's throughput section gives.
- The Liberty models carry no derates (`write_timing_model` leaves them
  out), so at the ports they read up to 62 ps faster than the signed-off
  timing (`runs/views.rst`, on the second pass's database); the integration
  notes say what the chip team must apply.
- Release 1.0 (a clean checkout, an empty build folder, `make signoff` and
  `signoff run --release`): not made. A full run takes about four hours.
- The mutant that survives (control mutant 96) is redundant logic, and no
  input can catch it (`runs/backend-3.rst`).
- CI (`make ci`): in a fresh clone at commit a39488f all 9 steps passed in
  1,791 s with four jobs. Later commits change the flow's back end, documents
  and records only.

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
