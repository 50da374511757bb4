# sdm_lane: servo wedge demodulator lane

`sdm_lane` is the servo wedge demodulator lane of a dual-actuator shingled-recording
disk SoC. It takes two 6-bit ADC samples in every core cycle, recovers the symbol
timing with an interpolating loop of fixed latency, detects the sync mark and the
Gray-coded track ID with an 8-state noise-predictive Viterbi detector, measures four
position bursts, corrects the PES with Hsiao-protected runout tables and sends one
96-bit result per wedge. Two 144-bit buffer-DRAM buses cross it with two register
stages each. It is one flat ASAP7 block for 1.0 GHz at SS 0.63 V 100 C, with about
50,000 cells and five SRAM macros, placed twice in the SoC.

![Routed block, fifth pass](runs/route_fifth.png)

The specification is [doc/plan.rst](doc/plan.rst) with the port and register view in
[doc/interface.rst](doc/interface.rst). The review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the release notes in
[doc/release_notes.rst](doc/release_notes.rst) and the test plan in
[doc/verification.rst](doc/verification.rst). The RTL is frozen at commit `3c95d0f`
with one later fix of the Viterbi detector's slot arithmetic (`runs/rtl_check.rst`).

## Status

The block is **not signed off**. There are two releases, neither signed off:

- Release 1.0 is the routed block of the fifth full pass, built at commit `a0b89cb`
  (`runs/route_fifth.rst`), with the misses listed under "Open". Its sign-off
  verdict is SIGNOFF OPEN: 28 checks pass, and the one open check, `rtl`, fails
  under its 'tool:' row of `signoff/pending` in a way that the check itself gets
  wrong (below). `signoff run --release` on the same build ends SIGNOFF FAIL on
  `rtl` alone, since the release bars take no pending row.
- Release 1.1 is a functional ECO on the 1.0 database that lets a lane run a whole
  revolution on one head and zone with the LMS and the tap store on and no reload
  (`runs/eco_1_1.rst`, `doc/release_notes.rst`). Run 32 built releases 1.0 and 1.1
  by one `make -j2 -k signoff SIGNOFF_FLAGS=--record` on a clean clone of
  `c494329` with an empty build folder; the clone was pulled to `a3f8c4c` while the
  ECO's edit stage ran, before any stage that reads the one script that changed.
  The ECO database has setup +16.3 ps at SS and hold +9.0 ps at FF in sign-off,
  against release 1.0's +16.1 ps and +4.2 ps, no released cell moved, and 50 new
  clones on the 16 chains, which hold 344 or 345 flops and all shift. Its sign-off
  in that make, and again with `--record` on its views once committed (`5180acb`),
  gave SIGNOFF OPEN: 28 checks pass (`slack`, `equiv` against the patched RTL
  synthesized, `frozen`, `rebuilt`, the bench, DRC, LVS, IR drop and the goals
  among them), and `rtl` is open under its 'tool:' row with 4,240 of 5,274
  registers and the same 2 outputs as 1.0. `signoff run --release` on the same
  build ends SIGNOFF FAIL on `rtl` alone, 29 checks passing. Utilization is 52.4%,
  over the 52% target, and stands as a miss in `signoff/pending`.

Release 1.0 is reproduced from a clean checkout by `make signoff` alone. A `make
signoff` of `eaf07ce` on a clean checkout on another machine, without the third
pass's placed database, rebuilt the block from synthesis in about 4.5 hours and
matched the figures below: SIGNOFF OPEN with 28 checks passing, `record` 17 of 17,
`rebuilt` 5 of 5, setup +16.1 ps, hold +4.2 ps, 51.1 mW, the own checks, the scan
shift of all 16 chains and `rtl` on the floorplan database passing, and `rtl` open
with 4,218 of 5,247 registers and the same 2 outputs. The rebuild that started
release 1.1 ran the same stages on this project's build machine: its cell counts
at each stage equal the fifth pass's, its abstract and four Liberty models equal
the committed ones byte for byte, and its sign-off run gave SIGNOFF OPEN with 29
checks passing (`rebuilt` and `record` among them) and `rtl` open with 4,235 of
5,261 registers and the same 2 outputs.

A third rebuild of release 1.0 from a clean clone of `038a681`, by `make final
views` alone, gave an abstract and four Liberty models equal to the committed ones
byte for byte. The same clone, pulled to `f95b400`, then ran `make -j2 -k signoff
SIGNOFF_FLAGS=--record`: release 1.0's half gave SIGNOFF OPEN with 27 checks
passing and `rtl` open with 4,235 of 5,261 registers and the same 2 outputs, and it
wrote the same 15 figures into `runs/signoff.csv` as the committed file holds; the
own checks, the scan shift of all 16 chains, the view arcs, the read-back of two
lanes, the control-port hold at FF (+10.5 ps) and `rtl` on the floorplan database
passed. `lock` did not apply in that clone, where the check found no locked limits
to compare with.

Run 32's `make signoff` on a clean clone rebuilt release 1.0 once more with the same
result: SIGNOFF OPEN with 27 checks passing, `rtl` open with 4,235 of 5,261
registers and the same 2 outputs, and the own checks, the scan shift, the view
arcs, the read-back, the control-port hold and `rtl` on the floorplan database
passing.

Figures of release 1.0 below are the fifth pass's at commit `a0b89cb`, which
the rebuilds repeated. Figures of release 1.1 are run 32's, `make signoff` on a
clean clone of `c494329` pulled to `a3f8c4c` (the views committed in `5180acb`),
and the model and bench on the patched copy. `.ci/run` on a clean clone of `c1c9581`,
with an empty home folder, passed 15 of 15 checks in about 7 minutes; the commits
that follow it change documents, run records and `signoff/pending` alone. Runs 33 to 36 tried an
area recovery stage on run 32's databases and left release 1.1 as it was; the flow
at `c1c9581` is run 32's for both releases. The picture
`runs/eco_1_1.png` is run 32's final ECO database.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C | slack at least 0 at sign-off | +16.1 ps, every mode and corner (second pass +19.3, fourth +7.5) | sign-off `slack` |
| Hold, SS, TT and FF | slack at least 0 | +4.2 ps worst, at FF (second pass +5.4, fourth +9.4) | same |
| Timing-loop latency | one value, at most 15 cycles | 12 in model, RTL and bench | bench run `latency` |
| Sustained samples per cycle | 2.0 | 2.0 (12 of 12 wedges match the model) | bench run `workload` |
| Cells | about 50,000 | 52,397 at synthesis, 55,522 routed | `runs/route_fifth.rst` |
| `EQ_TAPS` | 8 to 12, nearest 50,000 cells | 12 (46,820 cells at 10, before the detector fix) | `runs/synth_first.rst` |
| Utilization | 52% on the routed design | 51.9% | own check `check-utilization` |
| Outline | about 1.6 times as wide as tall | 207.360 x 129.600 um, 1.600, die 26,874 um2 | `doc/floorplan.rst` |
| SLVT share | at most 32% of cells | 10.7% | flow report, own check `check-slvt` |
| Register sinks | at most 32 on a datapath register | 32 at most, 0 over | own check `check-sinks` |
| Scan | 16 chains | 16 chains of 341 or 342 flops, 37 lockup latches, all 16 shift | `make views-scan`, own check `scan-shift` |
| Signals on M1 to M7 | no signal above M7 | router clean, sign-off `routing` passes | sign-off `routing` |
| Static IR drop | 1% of the supply in the block | 0.59% VDD (4.13 mV), 0.64% VSS (4.46 mV) | sign-off `ir` |
| Clock-pin slew at TT | 60 ps | within the limit on every clock pin | sign-off `clocks` |
| Register skew, `core_clk` | own window of 50 ps | 35.5 ps at SS, 33.8 ps at FF; port registers within their windows | own check `check-clocks` |
| Slew at SS | 320 ps | within the limit on every pin | sign-off `electrical` |
| Power | about 50 mW (estimate) | 51.1 mW in the workload, SRAMs from their stated power | sign-off `power` |
| DRC | no marker beyond the deck's stock rules | default draw clean; `M4.W.5` at the RRO pin vias (open) | sign-off `drc`, `runs/drc_seeds.rst` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 in control | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.5% of lines, 97.7% of branches | sign-off `coverage` |

Release 1.1, against the same targets (run 32: the flow's figures on the ECO
database, the own checks on it and the sign-off runs, from one `make signoff` on a
clean clone):

| Target | Specification | Measured | Where |
|---|---|---|---|
| Stored taps over a revolution | no reload on one head and zone | 512 wedges lose 2, 1 and 0 at 1.000, 1.002 and 1.004 samples per symbol (0, 2 and 1 with a reload at every wedge), class sums kept, largest tap move 31 LSB | `make eco-model-run`, `runs/eco_1_1.rst` |
| Core clock setup, SS | slack at least 0, 1.0's +16.1 ps kept | +16.3 ps, every mode and corner (run 31 +8.1) | sign-off `slack` |
| Hold, SS, TT and FF | slack at least 0, 1.0's +4.2 ps kept | +9.0 ps worst, at FF (run 31 +4.4) | same |
| Timing-loop latency | 12 cycles | 12 in model, RTL and bench of the patched copy | bench run `latency` |
| Sustained samples per cycle | 2.0 | 2.0 | bench run `workload` |
| Cells | about 50,000 | 52,425 at synthesis of the patched RTL, 56,716 routed | `runs/eco_1_1.rst` |
| Utilization | 52% | 52.4% (miss) | own check `check-utilization` |
| SLVT share | at most 32% | 11.7% | own check `check-slvt` |
| Register sinks | at most 32 | 32 at most, 0 over | own check `check-sinks` |
| Register skew, `core_clk` | own window of 50 ps | 42.2 ps at SS, 38.5 ps at FF; port registers within their windows | own check `check-clocks` |
| Clock-pin slew at TT | 60 ps | within the limit on every clock pin | sign-off `clocks` |
| Slew at SS | 320 ps | within the limit on every pin | sign-off `electrical` |
| Static IR drop | 1% | passes | sign-off `ir` |
| Scan | 16 chains | 16 chains of 344 or 345 flops, all shift | `scripts/scan_shift.py` |
| Routing and LVS | no open | no open | sign-off `routing`, `lvs`, `parasitics` |
| DRC | no class beyond 1.0's | default draw passes | sign-off `drc` |
| Power | about 50 mW (estimate) | 51.2 mW in the workload, SRAMs from their stated power | sign-off `power` |
| Released cells moved | none | none | ECO stages, sign-off `frozen` and goal `cells_moved` |
| Equivalence | ECO netlist equal to the patched RTL synthesized | passes | sign-off `equiv` |
| Views | read back as 1.0's | view arcs, read-back of two lanes, control-port hold at FF (+10.5 ps) and supply hookup of two lanes pass on `views/1.1/` | `runs/eco_1_1.rst` |

## Closed and open

Closed:

- Specification, interface, review table with both reviews, integration notes,
  release notes and test plan in `doc/`. RTL frozen, outline fixed at 472 rows and
  3,840 sites.
- Bit-exact, cycle-exact Python model with its vector generator and regeneration
  check, and the starting-phase sweep (64 of 64 wedges keep sync and track ID).
- Full RTL at `EQ_TAPS` = 12, hand-written, one module per file, with unit tests of
  every unit against the model. The control unit test asserts that the control
  clock rises only at the control edges, and `make unit-faults` shows it failing on
  a gate enabled by the unregistered `ctrl_phase`.
- Testbench of twelve runs, written from the specification; bench, mutants,
  coverage and gate simulation of the synthesized and the final netlist pass.
- Flop names kept through synthesis, and the front-end fault in the detector's slot
  arithmetic that the sign-off `rtl` comparison then showed, fixed in the RTL
  (`runs/rtl_check.rst`).
- Constraints for `func` and `shift`, and the flow from synthesis to GDS: scan with
  16 stitched chains cut into one segment per clock branch with 37 lockup latches
  and reordered by leaf clock net after the tree, register cloning, one clock tree
  from `clk`, hold repaired at global route, routing on M2 to M7 with the turned
  RRO SRAM reached through a via of the flow's own, a scripted repair stage on the
  routed database that is judged one corner at a time, fill and the GDS stream.
  `make signoff` rebuilds it all and runs the sign-off command and the own checks.
- Clock slew at the lockup latches: each latch now takes the leaf clock net of the
  flop that launches into it after the reorder (farthest 22 um from its leaf
  buffer, against 134.9 um), and sign-off `clocks` passes (`runs/route_fourth.rst`).
- Scan shift: all 16 chains shift on the final database. Chain 8 had shifted in
  the third pass too; the check's tracer stopped at a repair buffer ahead of the
  port buffer and now walks every buffer.
- Register skew: each lowest branch buffer of the tree stands at the median of its
  loads, and `core_clk` skew on the final database with extracted wires is
  35.5 ps at SS and 33.8 ps at FF (61.0 and 61.2 ps in the fourth pass, `runs/route_fifth.rst`).
- Utilization: the resizer's repeaters take the smallest size that keeps 40 ps of
  setup slack, at the tree stage and at global route, and the routed block fills
  51.9% of the core (52.4% in the fourth pass).
- Hold buffers: 1,438 on the routed block, 159 of them on scan links alone, against
  2,014 in the fourth pass and 5,294 (4,119 on scan links) in the second.
- Hand-off views by `make views`: GDS, LEF abstract, netlist, SPEF, SDC, the
  functional and shift Liberty models at SS and FF with arcs on every port, and the
  scan chain definitions. The abstract and the four models are kept in `views/`
  (fifth pass) and held to each new build by sign-off. `make check-views` and
  `make readback` read them as the SoC top will.
- Own checks with self-tests: utilization, SLVT share, register sinks, clock
  insertion and skew, the four-state reset run, the scan shift and the view arcs.
  The clock check reads the final database's SPEF in `make signoff`. The port hold
  report and the DRC window coverage have no self-test; the coverage check is seen
  failing on the draws of the third pass.
- CI stops the flow at global placement and takes about 15 minutes.
- Stored-tap drift (release 1.1): the odd taps step in pairs and the even taps are
  loaded one LSB nearer zero, so 512 stored wedges in a row on one head and zone
  lose 2, 1 and 0 wedges at 1.000, 1.002 and 1.004 samples per symbol in the model,
  against 195, 453 and 445 in 1.0 and 0, 2 and 1 with a reload at every wedge
  (`runs/eco_1_1.rst`). The change was reviewed once, and its eight findings are in
  `doc/design_review.rst`.
- Reload of the tap word in use (release 1.1): the `tap_store` bench run clears
  `tap_store_enable` after wedge 20, polls `STATUS` until no wedge is active,
  writes a new word, reads it back and sets the bit again, and wedge 21 loads
  exactly that word. The same reload with the order broken fails in the generator
  and in the bench (`doc/verification.rst`, section "Reload of the word in use").
- Supply hookup: `make supply-hookup` reads the abstract's M9 supply pins of two
  abutted lanes against an SoC grid and finds all 76 joined, with no short and no
  SoC metal on the obstruction off the pins. The planned hookup on M9 alone fails
  on the obstruction, so the grid reaches the pins from Pad through V9
  (`runs/supply_hookup.rst`, `doc/integration.rst`).
- Release 1.1's clock tree and scan: the ECO keeps every clock wire unless a flop
  on it changes size, hangs each new register clone on the nearest leaf clock net
  of its branch, and stitches the clones into the chains so that each holds 344 or
  345 flops. On run 32's database `core_clk` skew is 42.2 ps at SS, the port
  registers lie within their windows and all 16 chains shift.
- Release 1.1's views: `views/1.1/` holds the abstract and the four Liberty models
  of run 32, held to their build by the 1.1 configuration's `[[rebuilt]]`. The view
  arcs, the read-back of two lanes, the control-port hold at FF and the supply
  hookup of two abutted lanes under the SoC grid pass on them.
- Release 1.1's timing margins: the ECO's last round takes the cells of every path
  within release 1.0's setup margin to their SLVT flavour in place, keeps every
  wire and leaves alone cells with under 25 ps of hold slack. Sign-off reads setup
  +16.3 ps and hold +9.0 ps on run 32's database, against 1.0's +16.1 and +4.2 ps
  (run 31: +8.1 and +4.4 ps).

Open (the sign-off misses stand in `signoff/pending` with their figures):

- `rtl` on the final netlist fails (2 of 426 outputs and 4,202 of 5,231 registers
  differ in its random runs). Nine runs of the check on copies
  of the third pass's databases read it down to the register clones, and showed
  the check giving opposite verdicts on netlists that differ only in register
  duplication: the placed block with every clone folded back fails on 389
  registers, while copies that keep only the 14 bus-slave clones or only the 38
  reset clones pass. No small case with the flow's clone step fails
  (`runs/rtl_check.rst`). The row starts with 'tool:'. Standing in: `rtl` on the
  floorplan database passes (`make rtl-floorplan`, run by `make signoff`), and
  `equiv` proves the final netlist equal to the synthesized one.
- DRC is not clean at the RRO pins: the deck's `M4.W.5` (minimum horizontal M4
  width 44 nm) is broken twice at each of the 92 used pin vias, whose M4 is as wide
  as the 24 nm pin. Eight via and placement attempts found none that both the
  router and the deck accept (`runs/rro_pin_attempts.rst`). The default draw of the
  `drc` check misses that row, so the miss is an own row of `signoff/pending`. The
  per-window reports of the third pass also show 40 x 24 nm `VIA34` pads in the
  core that break the same rule outside the drawn windows (`runs/drc_seeds.rst`).
- DRC coverage: the fifth pass's default draw and seeds 5 and 6 reached 2
  of the 72 target windows at the RRO pins and the SRAM edges, and the six draws of
  the fourth and fifth passes none in the two east columns (`runs/drc_seeds.rst`);
  `make drc-coverage` fails until all are drawn.
- Hold margin +4.2 ps at FF, below the second pass's +5.4 ps, on a path from a
  control-clock configuration register into the sync pattern register of the
  decoder (`runs/fifth_pass/worst_hold_ff.txt`). Setup is +16.1 ps, against +19.3 ps
  in the second pass and +7.5 ps in the fourth: the fixed detector builds the Viterbi
  ACS loop in full (`runs/route_third.rst`), and it is again the worst setup path
  (`runs/fifth_pass/worst_setup_ss.txt`).
- Release 1.0 is this block, not signed off: its release run fails on `rtl` alone
  (`runs/route_fifth.rst`, `doc/release_notes.rst`).
- The `crossings` check searched the functional mode only; it reports that shift
  mode only shifts scan chains and was not searched.
- Release 1.0 still needs a tap word reload every 16 wedges on one head and zone
  (`doc/units/defaults.rst`). Release 1.1 lifts that rule at `lms_shift` 0 only: at
  1 the even taps still walk at 1.000 samples per symbol (356 of 512 lost, against
  28 with a reload), and a main tap at an odd index drifts as in 1.0.
- `make eco-model-run` asks every one of the 512 wedges to keep its sync mark and
  track ID, and fails on the single wedges that the model loses to track ID errors
  even with a reload at every wedge. It stays as a listed miss.
- Release 1.1 is not signed off (`runs/eco_1_1.rst`, run 32). Its sign-off gives
  SIGNOFF OPEN with 28 checks passing and `rtl` open under its 'tool:' row (4,240
  of 5,274 registers and the same 2 outputs as 1.0), and `signoff run --release`
  fails on `rtl` alone. Utilization is 52.4%, over the 52% target on the outline
  fixed for 1.0: the ECO's new cones add about 115 um2 of cells (own row in
  `signoff/pending`). Two attempts to win it back are recorded. Run 30 took cone
  nets from released logic and would have cut only 30 um2. Runs 33 to 36 tried an
  area recovery stage on the routed ECO: 1,745 buffers and inverters taken in place
  to smaller sizes, 93 of the 130 um2 in the scan enable tree, which placement had
  built of BUFx16f and BUFx12f. It reached 51.9% with 0 router markers, but 11
  rerouted nets then broke the 320 ps slew limit at SS, and a later session of the
  detailed router read that database as open on thousands of nets and stopped with
  signal 11. The stage is not in the ECO (`runs/eco_1_1.rst`, "Runs 33 to
  36").
- Two control mutants survive that no port can show (`tb/README.rst`).

## Running it

The test command is `make ci` (CI runs `.ci/run`, which installs what is missing and
calls it). It runs the model, unit, bench, mutant and coverage checks beside
synthesis and global placement with the chains stitched, and then, side by side on
that database, early sign-off, the floorplan and scan shift checks with their
self-tests and the four-state run. It ends with a line `ci: N passed, M failed`.

| Target | What it does |
|---|---|
| `make cases`, `make cases-check` | write the test vectors from the model, or check the committed ones |
| `make unit`, `make unit-faults` | unit tests of every RTL unit against its model, and the control unit test on a faulty gate |
| `make sim` | the testbench on Verilator with the project's own macro models |
| `make bench`, `make mutants`, `make coverage` | the testbench, mutants and coverage through sign-off |
| `make phase-sweep` | the model's sweep of the starting phase at both ends of the offset range |
| `make synth`, `make floorplan`, `make global_place`, `make place` | the flow, each stage saving a database in `build/flow` |
| `make cts`, `make global_route`, `make route`, `make route_eco`, `make final` | clock tree, routing, repair on the routed database, and the final database, DEF and GDS |
| `make views`, `make handoff` | the hand-off views in `build/flow/views`, and their copy to `views/` |
| `make check-views`, `make readback`, `make port-hold` | the view arc check, the read-back of two lanes, and the control-port hold report at FF |
| `make early`, `make check-floorplan`, `make scan-shift` | early sign-off, the floorplan check and the scan shift simulation on the placed block |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final database, and their self-tests |
| `make drc-coverage` | which sign-off DRC windows a set of seeded draws covered |
| `make rtl-floorplan` | sign-off's `rtl` on the floorplan database, the stand-in for its `rtl` on the final netlist |
| `make eco-src`, `make eco` | release 1.1: a copy of the project in `build/eco/src` with `eco/tap_rule.patch` applied and its vectors written, then the functional ECO on the 1.0 final database to the 1.1 database, DEF and GDS in `build/eco` |
| `make eco-views`, `make eco-handoff`, `make eco-frozen` | the 1.1 views in `build/eco/views`, their copy to `views/1.1/`, and the frozen table of the 1.1 sign-off written from the ECO's cell report |
| `make eco-checks`, `make eco-model-run` | the own checks on the 1.1 database and views, and the model's 512 stored wedges at each rate beside the reload run |
| `make supply-hookup`, `make supply-hookup-selftest` | the supply hookup of two abutted lanes under an SoC grid, read from the abstract, and the check's self-test |
| `make signoff` | everything from a clean checkout: 1.0 to GDS and views, the 1.1 ECO and its views, then the sign-off command and the own checks on each release (`signoff-1.0`, `signoff-1.1`; `make -j2 -k signoff` runs the two side by side); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and `KEEP` names databases that the recipe's own makes take as they stand (give `-o` as well) |

`build/` is expected to be a link to a cache folder. `NUM_CORES` (default 4) pins
the thread count of synthesis and placement, and `ROUTE_CORES` (default 8) that of
the tree, routing and finishing stages. A `make signoff` took about four and a half
hours for release 1.0 alone. In run 28 the ECO stages took about two and a half
hours more on this machine (edit 45 minutes, repair 25, first fix round 35, the
threshold-voltage round, finishing and the views 40), and the sign-off runs about
40 minutes for 1.0 at `NUM_CORES` 4 and 25 for 1.1 at 8.

## Tools

The project needs these installed tools: the sign-off command `signoff` (the
project's sign-off: only its `SIGNOFF PASS` signs the block off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7` (cells, SRAM views, extraction rules and layer maps,
read where they lie).
