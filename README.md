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

**The head's RTL is not yet laid out.** Since the sixteenth pass the RTL
carries three mends: the AXI4-Lite slave takes no address after the core
reset's assertion, a filled line is guarded until the flows released with
its entry have looked it up, and a rotating flow hands its slot straight to
the next one. The clock-trunk check now counts every clock net above the
last buffer level. Under that scope the share is 91.5% for `clk`, 93.2% for
`cfg_clk` and 91.5% for `mem_clk` on a detailed route of c36ed6f's RTL (the
sixteenth pass's), made from an empty build folder on this machine
(`runs/backend-17.rst`), so the
trunk target is missed by more than the figures below say. The figures
below are the sixteenth pass's, of the RTL before the mends.

`make signoff` gives **SIGNOFF PASS** (28 checks pass) on the sixteenth
pass at commit c465505 (`runs/backend-16.rst`, figures in
`runs/signoff.csv`), whose flow is the head's: the ninth pass's flow with a
last hold round. That pass ran in the checkout and build folder of the
fifteenth pass, which began from an empty build folder at 732e58e; the
content stamps kept every stage up to the scan stitch, and every stage from
the clock stage on ran at c465505. Up to the hold route every figure equals
the ninth pass's. The last hold round repairs hold once more on the hold
route's own parasitics, and hold is now met by +7.9 ps at worst (+3.5 ps on
the ninth pass), over the 6 ps that the block keeps for flat timing at its
top. `clk` skew is 59.2 ps at SS and 36.4 ps at FF, inside the
specification's 60 and 40 ps. One of our own checks still fails: the
clock-trunk share on M5 to M7 is under 95% for each clock (`clk` 94.8%,
`cfg_clk` 90.7%, `mem_clk` 94.8%), so **the block is not signed off**. Two
of the nine macro clock pins lead the flip-flops by less than the
specification's 50 ps at SS, and four by less than 30 ps at FF. Both stand
in `signoff/pending` after the attempts listed under Open; the other own
checks pass.
The fourteenth and fifteenth passes tried a clock stage whose balance
stages stand one or two steps from their load (b318294): `clk` and
`cfg_clk` reached 95.6% and 96.0% at the first route, but `mem_clk` stayed
at 94.2%, and the ECO stage's trim then stopped on 767 failing endpoints
(`runs/backend-14.rst`, `runs/backend-15.rst`), so the head's clock stage
is again the ninth pass's.
**Version 1.6 is commit 139c24d**: its release run (`signoff run
signoff/dfa_engine.toml --release` on the sixteenth pass's build) gives
SIGNOFF PASS, 29 checks (`runs/release-1.6.rst`);
version 1.5 was commit 0fe8002 (the thirteenth pass, SIGNOFF PASS, 29
checks, `runs/release-1.5.rst`), version 1.4 commit 6add90c
(`runs/release-1.4.rst`), version 1.3 commit 9c502e2, version 1.2 commit
1f51b45, version 1.1 commit efb039c, and version 1.0 commit 674f372
(SIGNOFF FAIL on slack and electrical, `runs/release-1.0.rst`). Earlier
passes are recorded in `runs/backend-*.rst` and `runs/runs.csv`. The RTL is
frozen at commit 74efb87 (`runs/freeze.rst`). This README is current at the
commit that carries it.

## Targets and measured results

All figures are from the sixteenth pass (`make signoff` at c465505,
`runs/backend-16.rst`, sign-off figures in `runs/signoff.csv`) unless a row
names another run.

| target | goal | measured | where |
|---|---|---|---|
| throughput, all hits (`bench_hit_bytes_per_kcycle`) | at least 2000 | 2000 | sign-off bench |
| throughput, random banks | reported | 1977 | sign-off bench |
| throughput, 5% fills, 200-cycle fills | 1.6 x 8 / 16 = 800 | 698 (fill rate 4.97%) | sign-off bench |
| issue spacing per lookup | at most 5 cycles | assertion on in all 12 runs, never fired | sign-off bench |
| die area | at most 29,100 um2 | 29,071 um2 (200.88 x 144.72 um) | sign-off goals |
| starting utilization | 56% (within one grid step, 0.86 points) | 56.1% | `make check-own-cells`, `check-floorplan` |
| setup at SS with the grade | 0 | +9.1 ps (func SS); +118.3 ps at TT, +146.7 ps at FF; shift met (+4.94 ns at SS) | sign-off slack |
| hold at SS, TT and FF | 0 | met in both modes at every corner: +7.9 ps at FF (shift mode, `cfg_rst_n`), +9.9 ps at FF in functional mode, +16.2 ps at TT, +25.4 ps at SS (ninth pass: +3.5, +14.8 and +24.8 ps) | sign-off slack |
| data transition | at most 70 ps | no pin over at any corner | sign-off electrical |
| clock transition at register pins | at most 45 ps | met at every corner | sign-off clocks |
| `clk` skew at SS / FF | 60 / 40 ps (specification) | 59.2 / 36.4 ps at the flip-flops (ninth pass: 59.5 / 36.6) | `final_clocks.rpt` (our clock report) |
| macro clock lead | 50 to 70 ps at SS, at least 30 at FF (specification) | 42.5 to 63.7 ps at SS, 21.2 to 39.7 ps at FF: seven of nine pins inside at SS; bank 1's tag (42.5) and way 1 (49.0) under; four pins under 30 ps at FF; timing at the macros met (open) | `final_clocks.rpt` |
| SLVT share | at most 28% | 5.7% | `make check-own-cells` |
| placed cells | corrected plan 59,000, within a fifth | 69,411, +17.6% (48,075 synthesis, 14,994 repair buffers, 1,394 clock tree, 4,869 hold, 79 ties) | `make check-own-cells` |
| static IR drop | at most 3% per rail | 2.22% on the worst rail (VSS, 15.5 mV; VDD 1.91%), 50 um bumps | sign-off ir |
| clock-trunk wire on M5 to M7 | at least 95% for each clock | clk 94.8%, mem_clk 94.8%, cfg_clk 90.7%; 94.7% in all (fails) | `make check-own-trunk` |
| scan shift and four-state reset | pass | both pass on the final netlist | `make check-own-scan`, `check-own-four-state` |
| line and branch coverage | at least 90% | 99.1% and 98.3% | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| sign-off | `SIGNOFF PASS` | SIGNOFF PASS (28 checks pass); our trunk check fails; cells, SLVT, utilization, scan shift, four-state, grade, floorplan and views pass | `make signoff` at c465505 (stages to the scan stitch from an empty build folder at 732e58e); release run of version 1.6: SIGNOFF PASS (29) |

Every figure that rests on the SRAM macros is an estimate, because their
views are abstract and typical-only.

## Closed

- AXI4-Lite slave and the core reset: the slave's idle decision also needs
  the core reset synchronizer's first stage, so no address is taken after
  the assertion, and a write whose handshake lands on the assertion edge
  itself waits for the release. The bench checks every handshake against
  the assertion and the release, with a write, a read and that boundary case
  (runs `test=axil_reset_write,...,axil`); all three failed on the RTL
  before the mend.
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
  bad views that must fail); the routed picture is the sixteenth pass's
  (`make final-image`).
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

- Clock-trunk share on M5 to M7 (our own check, in `signoff/pending`):
  `clk` 94.8%, `mem_clk` 94.8%, `cfg_clk` 90.7%, 94.7% in all, against 95%
  per clock (sixteenth pass; ninth 94.7%, 94.1% and 92.4%; eighth 94.8%,
  94.5% and 93.2%). About 0.3 um of M2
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
- Macro clock lead (in `signoff/pending`): 42.0 to 63.8 ps at SS against 50
  to 70, and 21.2 ps at FF against at least 30 (ninth pass; 42.5 to 63.7
  and 21.2 ps on the sixteenth). The hold ECO's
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
  three macros (`runs/backend-15.rst`). It has not misfired on the head's
  clock stage, but nothing stops it from doing so; not yet changed.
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
- The mutant that survives (control mutant 96) is redundant logic, and no
  input can catch it (`runs/backend-3.rst`).
- CI (`make ci`): in a fresh clone at commit c4b08f2, whose flow is the
  head's (the last hold round included), all 9 steps passed with an empty
  HOME; also at 732e58e. Later commits change records and documents only.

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
