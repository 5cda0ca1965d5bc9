# PYROPE-DFA walker engine (`dfa_engine`)

The engine walks up to 64 flows through compiled automata held in external
memory, one byte per lookup. Twelve flows are in flight at a time and share a
two-bank node cache through a five-stage loop. A miss parks its flow in a miss
table while the node line is fetched over an asynchronous memory port, and
the other flows go on. Matches leave on an AXI4-Stream port, and an AXI4-Lite
port carries configuration and counters. The block is one flat hardened
block on ASAP7 at 850 MHz in the SS corner (0.63 V, 100 C) under the
long-life grade's derates, with eight SRAM macros, on a 203.04 x 146.88 um die (eighteenth pass).

![Routed layout: macros, cell density, clock trunks and power straps](runs/routed.png)

Since the eighteenth pass the RTL has two more mends and the flow two
changes, not yet laid out at this commit: the core's reset passes three
more flip-flops after its synchronizer, and the AXI4-Lite slave decides on
the AND of the synchronizer's second stage and those three, so it reads no
first stage and no write is held over a reset; a spill guard in the miss
table takes an entry's previous guard, so a fill for a reallocated entry
waits only when the spill guard is taken (miss run 701 bytes per kcycle at
abcf8b4, 659 before); the hold ECO's setup repair goes on without
buffering after `RSZ-0074`; and the clock trim's macro step counts stages
by the largest measured stage delay. The locked die-area goal is now
29,900 um2. The figures below are the eighteenth pass's.

`make signoff` at commit 843fbbd, from an empty build folder, lays out
the head's RTL: the eighteenth pass (`runs/backend-18.rst`, figures in
`runs/signoff.csv`). Since version 1.6 the RTL carries three mends. The
AXI4-Lite slave takes no address after the core reset's assertion, a filled
line is guarded until the flows released with its entry have looked it up,
and a rotating flow hands its slot straight to the next one, so rotation
costs no lookups. The sign-off command gives **SIGNOFF FAIL**. It fails on five checks: setup misses by 29.3 ps at SS on 39 endpoints and hold by 1.2 ps at FF on 3, clock transition is 62.3 ps at 4 register pins at TT, 5 data pins reach 83 ps at SS, the die is 29,823 um2 against 29,100, and the crossings check finds the slave's new reset qualifier on the core reset synchronizer's first stage. The last hold round, which repairs on the hold route's own parasitics, stopped with `RSZ-0074` in its setup repair, so the final stage ran on the hold route's database (`HOLD_LAST=0`), and the hold ECO's clock trim left `clk` skew at 62.7 / 45.8 ps at SS / FF.
The clock-trunk check now counts every clock net above the last buffer
level, as the specification defines the trunk. Its share on M5 to M7 is
92.1% for `clk`, 93.9% for `cfg_clk` and 91.3% for `mem_clk`
against 95%, so **the block is not signed off**. Placed cells are 76,169, +29.1% against the plan, over the fifth that our cell check allows, and macro clock leads run from -11.9 to 70.7 ps at SS. Every failing
item stands in `signoff/pending` with its figure and cause; the other own checks (SLVT share, utilization, grade, floorplan, scan shift and four-state reset) pass, and the views read back.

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

All figures are from the eighteenth pass (`make signoff` at 843fbbd from
an empty build folder, `runs/backend-18.rst`, sign-off figures in
`runs/signoff.csv`) unless a row names another run.

| target | goal | measured | where |
|---|---|---|---|
| throughput, all hits (`bench_hit_bytes_per_kcycle`) | at least 2000 | 2000 | sign-off bench |
| throughput, all hits, 10, 16 and 64 contexts | at least 2000 | 2000, 2000 and 2000 | sign-off bench |
| throughput, random banks | reported | 1977 | sign-off bench |
| throughput, 5% fills, 200-cycle fills | 1.6 x 8 / 16 = 800 | 659 (fill rate 4.97%) | sign-off bench |
| issue spacing per lookup | at most 5 cycles | assertion on in all 12 runs, never fired | sign-off bench |
| die area | at most 29,100 um2 | 29,823 um2 (203.04 x 146.88 um), the core sized at 56% from the grown synthesis (fails; 29,071 um2 before the mends) | sign-off goals |
| starting utilization | 56% (within one grid step, 0.86 points) | 56.3% | `make check-own-cells`, `check-floorplan` |
| setup at SS with the grade | 0 | -29.3 ps at SS on 39 endpoints (func); +119.6 ps at TT, +147.6 ps at FF; shift met (+4.89 ns at SS) (fails) | sign-off slack |
| hold at SS, TT and FF | 0 | -1.2 ps at FF on 3 endpoints in both modes; +2.0 ps at TT, +8.2 ps at SS (fails) | sign-off slack |
| data transition | at most 70 ps | 5 pins over at SS, worst 83 ps; none at TT or FF (fails) | sign-off electrical |
| clock transition at register pins | at most 45 ps | 62.3 ps at 4 of 9,695 register pins at TT (fails) | sign-off clocks |
| `clk` skew at SS / FF | 60 / 40 ps (specification) | 62.7 / 45.8 ps at the flip-flops (fails; sixteenth pass 59.2 / 36.4) | `final_clocks.rpt` (our clock report) |
| macro clock lead | 50 to 70 ps at SS, at least 30 at FF (specification) | -11.9 to 70.7 ps at SS, 0.1 to 41.6 ps at FF: bank 0's way 1 (-11.9) and the context table (3.7) far under, bank 1's way 0 (70.7) over (open) | `final_clocks.rpt` |
| SLVT share | at most 28% | 6.2% | `make check-own-cells` |
| placed cells | corrected plan 59,000, within a fifth | 76,169, +29.1% (51,993 synthesis, 16,915 repair buffers, 1,484 clock tree, 5,698 hold, 79 ties) (fails) | `make check-own-cells` |
| static IR drop | at most 3% per rail | 2.22% on the worst rail (VSS, 15.5 mV; VDD 1.91%), 50 um bumps | sign-off ir |
| clock-trunk wire on M5 to M7, every clock net above the last buffer level | at least 95% for each clock | clk 92.1%, cfg_clk 93.9%, mem_clk 91.3%; 92.0% in all (fails) | `make check-own-trunk` |
| scan shift and four-state reset | pass | both pass on the final netlist | `make check-own-scan`, `check-own-four-state` |
| line and branch coverage | at least 90% | 99.5% and 98.2% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (survivors 95 and 96) | sign-off mutants |
| sign-off | `SIGNOFF PASS` | SIGNOFF FAIL (23 checks pass; crossings, slack, clocks, electrical and goals fail); our trunk and cell checks fail; grade, floorplan, SLVT, utilization, scan shift, four-state and views pass; run again with every failing item in `signoff/pending`: SIGNOFF OPEN (24 pass, the record included) | `make signoff` at 843fbbd (`HOLD_LAST=0` from the final stage on) |

Every figure that rests on the SRAM macros is an estimate, because their
views are abstract and typical-only.

## Closed

- AXI4-Lite slave and the core reset: the slave's idle decision also needs
  the core reset synchronizer's first stage, so no address is taken after
  the assertion, and a write whose handshake lands on the assertion edge
  itself waits for the release. The bench checks every handshake against
  the assertion and the release, with a write, a read and that boundary case
  (runs `test=axil_reset_write,...,axil`); all three failed on the RTL
  before the mend. The qualifier breaks the crossings rule (see Open).
- Flows on a set with more live lines than ways: a filled way is guarded
  until every context released with its entry has made a lookup, and a
  fill that would evict a guarded line waits (interface, section Memory
  port). The crowded-set scenarios (four and twelve live lines in a set)
  finish every stream; the first stopped after 28 of 656 records before the
  mend. The miss run's figure fell from 698 to 659 bytes per kcycle.
- Throughput with more contexts than slots: the loader picks and reads the
  next context while the rotating flow still walks, and the flow hands its
  slot over at L5 of a byte, so the slot issues without a gap. With 10, 16
  and 64 contexts the bench reads 2,000 bytes per kcycle (1,989 and 1,985
  with 16 and 64 before the mend).
- Bench within the sign-off command's twelve runs: a run takes a list of
  scenarios, each after a core reset and sweep.
The items below were closed on the sixteenth pass, with the RTL before the
mends. The eighteenth pass reopens sign-off, setup, hold, data and clock
transition, `clk` skew and the die area (see Open); the rest hold on it.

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
- Outline at 56% starting utilization: core 196.56 x 140.40 um (56.1%), die
  200.88 x 144.72 um (29,071 um2 against the 29,100 um2 goal), derived in the
  specification (section Area and floorplan).
- Static IR drop under 3% on both rails with 50 um bumps, after the M8 and M9
  straps went to a 6.25 um pitch.
- Equivalence, crossings, LVS, DRC, routing, structure, gate simulation and
  the die area goal pass.
- Hand-off views built by `make views` in the ninth, eleventh and
  sixteenth passes and read back by `make check-views` (49 checks, three
  bad views that must fail), and again on the eighteenth; the routed
  picture is the eighteenth pass's (`make final-image`).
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

- Eighteenth pass, the mended RTL (`runs/backend-18.rst`): setup misses by
  29.3 ps at SS on 39 endpoints (`slot_byte[63]` from a slot's state) and
  hold by 1.2 ps at FF on 3. The hold route made them, where the hold ECO's
  model had every endpoint inside its margins, and the last hold round,
  which repairs on the hold route's own parasitics, stopped with `RSZ-0074`
  (a net's tree not found in the global routes) in its setup repair. For the
  same reason 5 data pins at up to 83 ps at SS were not repaired. The hold ECO's clock
  trim read 27.1, 21.8 and 5.0 ps a stage on this tree, lengthened `clk`
  skew on its model from 79.8 to 101.6 ps and moved four macro feeds, which
  left `clk` skew at 62.7 / 45.8 ps, clock transition at 62.3 ps at 4 pins
  at TT, bank 0's way 1 11.9 ps behind the flip-flops and the context
  table only 3.7 ps ahead of them.
  Not yet tried: setup repair on the hold route without rebuffering along
  global routes, and a bound on the trim's macro step.
- Crossings: the AXI4-Lite slave's reset qualifier reads the core reset
  synchronizer's first stage, which must feed its second stage alone.
  With registered ready outputs, a decision that sees a fall of `rst_n` in
  the `clk` cycle before it needs that stage, so the mend that keeps both
  rules is not yet chosen (a write held to the release on the second stage
  alone, or a combinational ready, which the 1,200 ps output budget does
  not allow).
- Die area 29,823 um2 against 29,100 and 76,169 placed cells against at
  most 70,800: the mends added about 4,400 cells to synthesis (52,246 to
  56,611), and the floorplan sizes the core at 56% from the synthesized
  area. Hold cells rose to 5,698.
- Clock-trunk share on M5 to M7 (our own check, in `signoff/pending`),
  counted since the eighteenth pass over every clock net above the last
  buffer level: `clk` 92.1%, `cfg_clk` 93.9%, `mem_clk` 91.3%, 92.0% in all,
  against 95% per clock. The earlier check left gate output nets that drive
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
- Macro clock lead (in `signoff/pending`): -11.9 to 70.7 ps at SS against
  50 to 70, and 0.1 ps at FF against at least 30 (eighteenth pass, after
  the hold ECO's trim above; 42.0 to 63.8 ps and 21.2 ps on the ninth pass,
  42.5 to 63.7 and 21.2 ps on the sixteenth). On the ninth pass: The hold ECO's
  half stages put all four misses of the eighth pass inside the window on
  its model (50.5 to 58.2 ps); its route made the latest flip-flop 7.4 ps
  later than the model, which lowered every lead, and left bank 1's tag
  (42.0 ps) and way 1 (48.9 ps) under 50 ps. Setup and hold at the macros
  are met at every corner. Attempts: macros fed from other tree nets (ECO
  trials), the ECO trim's stages before early macros (`runs/backend-6.rst`),
  the hold ECO's feed one level up (`runs/backend-8.rst`) and its half
  stages (`runs/backend-9.rst`). Not yet read: where the latest branch
  gained its 7.4 ps in the route. Not yet tried: the macros' feeds chosen at
  the clock stage.
- Weakness of the ECO stage's clock trim, found on the fifteenth pass: its
  macro step counts stages by the last round's measured stage delay, which
  has a floor of 5 ps and no bound in stages; on that pass's tree the later
  rounds read 9.8 and 5.0 ps a stage, and the step put 4 to 8 stages before
  three macros (`runs/backend-15.rst`). In the eighteenth pass's hold ECO
  its rounds read 27.1, 21.8 and 5.0 ps a stage and its macro step put 4
  stages before one macro, and the macros ended far from their window
  (`runs/backend-18.rst`); not yet changed.
- About 4,900 hold and scan-hold cells, most of them on scan hops between
  leaf clusters; stitching again after the tree is not yet done.
- Miss throughput: 659 bytes per kcycle against 800 at `MISS_DEPTH` 8, from
  the entry life (231.6 against 200 cycles) and occupancy, as the
  specification's throughput section gives. The guard on filled lines adds
  about 12 cycles to the entry life, because the table is nearly always
  full and an entry's next fill can wait for the flows of its last use (698
  before the guard). A guard kept apart from the entry is not yet tried.
- The Liberty models carry no derates (`write_timing_model` leaves them
  out), so at the ports they read faster than the signed-off timing
  (`runs/views.rst`); the integration notes say what the chip team must
  apply.
- Two control mutants survive. Mutant 96 is redundant logic, and no input
  can catch it (`runs/backend-3.rst`). Mutant 95 drops the reset of the
  loader's held-word flag: a load it starts during a core reset lands in a
  slot that is held in reset, and the reset lasts at least three cycles, so
  no input within the interface's rules catches it (scenario
  `staged_reset` reaches that state and passes with the mutant).
- CI (`make ci`): in a fresh clone at commit b172ec3 all 9 steps passed
  with an empty HOME (also at 49bb2a6). Later commits change records and
  documents only.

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
full run, with our own checks passing, signs the block off. The block is not
signed off yet, because our trunk check fails. Open items stand
in `signoff/pending` with their figures. The block is flat, so the sign-off
timing is the flat timing.
