# PYROPE-DFA walker engine (`dfa_engine`)

The engine walks up to 64 flows through compiled automata held in external
memory, one byte per lookup. Twelve flows are in flight at a time and share a
two-bank node cache through a five-stage loop. A miss parks its flow in a miss
table while the node line is fetched over an asynchronous memory port, and
the other flows go on. Matches leave on an AXI4-Stream port, and an AXI4-Lite
port carries configuration and counters. The block is one flat hardened
block on ASAP7, closed at 850 MHz in the SS corner (0.63 V, 100 C) under the
long-life grade's derates, with eight SRAM macros.

![Placed layout](runs/placed.png)

The block is **not signed off**. Function, constraints and the flow through
placement are in place, and placed timing meets the placement goal at SS with
the grade. Clock trees, routing, the GDS and the full sign-off run are open.
The figures below come from the commits named in the table; the README itself
is updated at the commit that carries it.

### Closed

- Specification, interface, review table and integration notes (`doc/`).
- Two Murphi models of the miss protocol, both passing (`make model`).
- Reference model, image builder and the bench cases (`model/`, `tests/cases/`).
- The full RTL at `MISS_DEPTH` 8, the depth that comes nearest the size
  target (`runs/sizing.rst`).
- The testbench: twelve runs, all passing on the RTL, with the throughput
  figures and the per-lookup issue-spacing assertion on in every run.
- Coverage and mutants above their bars.
- Constraints for both modes, the grade script and the grade check.
- The flow through detailed placement, and CI (`make ci`). In a fresh clone
  at commit a941e4d all 8 steps then in it passed in about 27 minutes, over
  the 20-minute aim because timing-driven global placement takes 17. The
  flow-stop cases added after it passed alone, and the function step passed
  again at be8e262.

### Open

- Clock trees, routing, ECO, fill, GDS and the hand-off views. The scripts
  exist, and the first back-end pass (`runs/backend-1.rst`) stitched eight
  chains, built the three trees and routed globally with no overflow. At
  global route setup at SS is -202.5 ps on 40 endpoints, the worst being the
  `cfg_rst_n` bound, whose input delay counts from the mean `cfg_clk` arrival
  and so exceeds its own 1176.5 ps maximum delay (a constraint fault). Hold
  is met at SS and FF, and 230 transitions are over their limits, most on
  leaf clock buffers. A first full pass then reached GDS and a full `signoff run`, which gave
  SIGNOFF FAIL: setup -185 ps at SS on the same bound, reset recovery and
  removal misses, clock-pin slew 107 ps, IR drop 7.7% on VDD, 114 DRC markers
  at power via stacks, 2 routing markers and unlisted crossings. Hold, LVS and
  equivalence passed. Each miss stands in `signoff/pending`; the trunk share
  counted by hand was 91.4% against 95%.
- The full `signoff run`, and our own checks on routed data (clock-trunk
  layer share, IR drop, scan shift on the final netlist). The scan shift
  simulation passes on the clock-tree database: eight chains holding all
  9,179 scan flip-flops. See `signoff/pending`.
- 64,062 cells after the clock tree, against the 50,000 estimate: our cell
  check fails. No `MISS_DEPTH` in range reaches 50,000 (`runs/sizing.rst`).
- 19 data pins over the 70 ps transition limit after placement (worst 94.3 ps).
- RTL freeze is not declared yet.
- Two mutants survive outside the interface's promises (the fill FIFO's read
  pointer and bank 0's replacement choice after reset).

## Targets and measured results

| target | goal | measured | where |
|---|---|---|---|
| throughput, all hits (`bench_hit_bytes_per_kcycle`) | at least 2000 | 2000 | `test=workload`, commit fe0c278 |
| throughput, random banks | reported | 1977 | `test=random_bank`, fe0c278 |
| throughput, 5% misses, 200-cycle fills | 1.6 x 8 / 16 = 800 (reported) | 622 | `test=miss`, fe0c278 |
| issue spacing per lookup | at most 5 cycles | assertion on in all 12 runs, never fired | fe0c278 |
| setup at SS with the grade | WNS at least -59 ps at placement, 0 at sign-off | +0.7 ps on `clk`, +5.0 ps on `mem_clk`, TNS 0 (placement, ideal clocks) | run flow-3, a941e4d |
| hold at SS and FF | 0 | +17.2 ps at placement, ideal clocks; not yet measured on a tree | flow-3 |
| data transition | at most 70 ps | 19 pins over, worst 94.3 ps (placement) | flow-3 |
| clock transition | at most 45 ps | not measured | |
| SLVT share | at most 28% | 8.7% of placed cells | flow-3 |
| starting utilization | 56% | 56.4% | flow-3 |
| placed cells | about 50,000 | 60,216 placed, 64,062 after the clock tree (planned size corrected to about 60,000) | flow-3, backend-1, `runs/sizing.rst` |
| static IR drop | at most 3% per rail | not measured | |
| clock-trunk wire on M5 to M7 | at least 95% | not measured | |
| line and branch coverage | at least 90% | 99.1% and 98.3% | sign-off coverage check, 8897abd |
| mutants caught | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 | sign-off mutants check, fe0c278 |
| sign-off | `SIGNOFF PASS` | SIGNOFF FAIL on the first full pass | `runs/backend-1.rst` |

Every figure that rests on the SRAM macros is an estimate, because their
views are abstract and typical-only.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | the design: node format, loop, memories, clocks, resets, scan, grade, floorplan, budgets |
| `doc/interface.rst` | ports, registers, the match record, reset rules and the outcome where requests meet |
| `doc/design_review.rst` | findings of the design review, each with its fix and covering test or run |
| `doc/integration.rst` | notes for the chip team |
| `runs/` | the run table, a record of each deciding run, report excerpts and layout pictures |

## Building and testing

Tools this project needs, as installed on the ASAP7 machine image: `signoff`
(the project's sign-off command), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3. `make model` also
needs the Debian package `rumur`.

The test command, which `.ci/run` calls after installing what it uses:

    make ci

It runs the reference model's tests, the case check, the grade check, our own
checks on their bad cases, `signoff run signoff/dfa_engine.toml --only
lock,design,bench,mutants`, the flow through global placement, `signoff run
--early` on the placed database, and the floorplan check. It ends with a line
`ci: N passed, M failed`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve testbench runs on the RTL with Verilator |
| `make model` | the two Murphi models of the miss protocol (outside CI) |
| `make cases`, `make check-cases` | regenerate and compare the bench cases in `tests/cases/` |
| `make synth floorplan pdn place_global place` | the flow stage by stage; each stage is redone only when its inputs' content changes |
| `make check-grade` | holds the SDC to the grade and sees a bad SDC fail |
| `make check-own` | our own checks: clock-trunk layers, SLVT share and cell count, scan shift, four-state reset |
| `make signoff` | every stage to GDS, then `signoff run` and our own checks |

Build products go to `build/`, which is never committed.

## Sign-off

The installed `signoff` command is the sign-off. Only its `SIGNOFF PASS` on a
full run, with our own checks passing, signs the block off. Open items stand
in `signoff/pending` with their figures. The block is flat, so the sign-off
timing is the flat timing.
