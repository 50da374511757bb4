# sdm_lane: servo wedge demodulator lane

`sdm_lane` is the servo wedge demodulator lane of a dual-actuator shingled-recording
disk SoC. It takes two 6-bit ADC samples in every core cycle, recovers the symbol
timing with an interpolating loop of fixed latency, detects the sync mark and the
Gray-coded track ID with an 8-state noise-predictive Viterbi detector, measures four
position bursts, corrects the PES with Hsiao-protected runout tables and sends one
96-bit result per wedge. Two 144-bit buffer-DRAM buses cross it with two register
stages each. It is one flat ASAP7 block for 1.0 GHz at SS 0.63 V 100 C, with about
55,000 cells and five SRAM macros, placed twice in the SoC.

![Release 1.4 routed: SRAMs (grey), flops (green), clock tree (blue), scan-enable distribution (magenta)](runs/release_1_4.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the release notes in
[doc/release_notes.rst](doc/release_notes.rst) and the test plan in
[doc/verification.rst](doc/verification.rst). Every run is listed in
[runs/README.rst](runs/README.rst), and the rebuilds from clean checkouts in
[runs/rebuilds.rst](runs/rebuilds.rst).

## Releases

| Release | What it is | Figures from | SoC |
|---|---|---|---|
| 1.0 | the fifth full pass (`runs/route_fifth.rst`) | run 32, `make signoff` on a clean clone of `c494329` pulled to `a3f8c4c`; runs 40 and 42 repeated it | replaced by 1.2 |
| 1.1 | functional ECO on 1.0: a tap update that runs a revolution without reload (`runs/eco_1_1.rst`) | run 32, the same make; run 42 repeated it | replaced by 1.2 |
| 1.2 | 1.1's RTL built again from synthesis, with the scan-enable tree and the clock leaves sized for their loads (`runs/release_1_2.rst`) | run 40, `make signoff` on a clean clone of `119d91f` pulled to `4a53d15`; run 42 repeated it | replaced by 1.3 |
| 1.3 | ECO on 1.2: `scan_en` timed in shift, with a port buffer and its hold repaired (`runs/release_1_3.rst`) | run 42, `make signoff` of all four releases on a clean clone of `2ef6995`, then sign-off at `9242fe0` on the same build | replaced by 1.4 |
| 1.4 | 1.1's RTL with a second patch (an ignored gate rise in the drain, `WEDGE_NEXT` over `rst_n`, a tap load that holds a revolution), built again from synthesis with the stages of 1.2 and 1.3 (`runs/release_1_4.rst`) | run 43, stage by stage in the working checkout; its recorded sign-off is run 44's, at `d66fa47` on the same build; whole-die DRC from run 46, a rebuild by `make r14` from `f8583cf` with run 43's figures | take this one |

No release is signed off. Each recorded sign-off ends SIGNOFF OPEN, with `rtl` open
under a 'tool:' row of `signoff/pending`: the check gives opposite verdicts on
netlists that differ only in register clones (`runs/rtl_check.rst`), and `signoff
run --release` fails on it alone (1.4: 29 checks passing, and 30 with `--release`,
run 44). Standing in for 1.0 to 1.3, `rtl` on each floorplan database passes, and
for every release `equiv` proves the final netlist equal to its synthesized RTL. Releases 1.0 to 1.2 also miss hold on
`scan_en` in shift, which their sign-off does not time; 1.3 and 1.4 repair it.
Releases 1.1 to 1.3 carry the three functional faults that 1.4 repairs
(`doc/release_notes.rst`).

Release 1.4's recorded sign-off (run 44, `make signoff-1.4 SIGNOFF_FLAGS=--record`
at `d66fa47` on run 43's build) passed 29 checks, `rebuilt`, `frozen`, `slack`,
`equiv`, `gatesim`, `bench`, `mutants`, `coverage`, `power`, `ir`, `drc` and
`goals` among them, with `rtl` open. `rtl` on the floorplan database, which stood
in for the earlier releases, fails on 1.4 (below). Sign-off's `drc` reads 55 of the
die's 273 windows, and its default draw misses the classes that the same deck finds
on the whole die (`make r14-drc`, run 46, `runs/drc_whole_die.rst`), so 1.4's DRC is
open.

| Target | Specification | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 |
|---|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C | slack at least 0; later releases keep 1.0's | +16.1 ps | +16.3 ps | +20.6 ps | +20.6 ps | +22.1 ps |
| Hold, SS, TT and FF | slack at least 0; later releases keep 1.0's | +4.2 ps at FF | +9.0 ps at FF | +8.3 ps at FF | +8.3 ps at FF | +10.0 ps at FF |
| `scan_en` hold in shift, SS and FF | slack at least 0 (1.3's shift constraints) | -18.1, -11.0 ps (miss) | -17.3, -10.2 ps (miss) | -31.5, -18.0 ps (miss) | +37.2, +15.0 ps | +44.7, +17.1 ps |
| Timing-loop latency | one value, at most 15 cycles | 12 | 12 | 12 | 12 | 12 |
| Sustained samples per cycle | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| Cells | about 50,000 | 55,522 | 56,716 | 55,093 | 55,096 | 55,300 |
| Utilization | 52% | 51.9% | 52.4% (miss) | 51.3% | 51.3% | 51.3% |
| SLVT share | at most 32% | 10.7% | 11.7% | 13.3% | 13.3% | 12.2% |
| Register sinks | at most 32 | 32 | 32 | 32 | 32 | 32 |
| `core_clk` skew, SS and FF | 50 ps window, port registers within theirs | 35.5, 33.8 ps | 42.2, 38.5 ps | 32.8, 23.1 ps | 32.8, 23.2 ps | 29.7, 19.2 ps |
| Clock-pin slew at TT | 60 ps | 35.5 ps | 35.8 ps | 45.0 ps | 45.0 ps | 53.4 ps |
| Slew at SS | 320 ps | within | within | within | within | within |
| Static IR drop | 1% of the supply | 0.64% | 0.64% | 0.64% | 0.64% | 0.64% |
| Scan | 16 chains that shift | 16, 37 latches | 16, 37 latches | 16, 32 latches | 16, 32 latches; capture passes | 16, 33 latches; capture passes |
| DRC | no class beyond a stock block's | default draw clean; `M4.W.5` at the RRO pins (open) | as 1.0 | as 1.0 | as 1.0 | default draw clean; whole die: `M4.W.5` 184 at the RRO pin vias, `M4.W.3` 3,472 at its supply vias, 144,678 at supply via arrays, 1,347 on routed wires and 389 at pin vias, beyond the stock block's classes (open) |
| Short-edge spacing, M1 to M3 | as DRC | not run | not run | not run | not run | 1,729 M3 pairs at 21 nm against 25 nm, a stock block's class; none beyond |
| Routing, LVS, antennas | no open, short or marker | pass | pass | pass | pass | pass |
| Power, workload | about 50 mW | 51.11 mW | 51.16 mW | 50.28 mW | 50.28 mW | 50.17 mW |
| Mutants, all and control | 85% and 70% | 30 of 30, 18 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Coverage, lines and branches | 90% | 99.5%, 97.7% | 99.1%, 97.7% | 99.1%, 97.7% | 99.1%, 97.7% | 99.1%, 97.9% |

Setup, hold, slew, IR drop, power, routing, mutants and coverage are sign-off's
figures, the rest the own checks' (`make own-checks`, `scripts/scan_shift.py`,
`scripts/scan_capture.py`), all on the build that the release's row names. DRC is
sign-off's default draw, and for 1.4 also the own whole-die run and short-edge
measure of run 46 (`make r14-drc`), judged against the platform's stock `gcd` block. The
`scan_en` hold of 1.0 and 1.1 is that of run 32's databases and 1.2's that of run
40's and 42's, by `make scan-enable-timing`; 1.3's is sign-off's own `slack` in
mode `shift`, which the same check matches; 1.4's comes from the check sessions of
the 1.3 stage (`runs/release_1_4/`), and `make scan-enable-timing` reads the same
+44.7 and +17.1 ps.

## Closed and open

Closed:

- Specification, interface, review table with three reviews, integration notes,
  release notes and test plan in `doc/`, with eleven statements of the interface,
  plan, budgets, bursts section and integration notes corrected against the RTL
  and flow as built; outline fixed at 472 rows and 3,840 sites.
- Model, RTL, unit tests and a testbench written from the specification; bench,
  mutants, coverage and gate simulation pass on every release.
- Release 1.4: an ignored gate rise in the drain now reaches no unit, `rst_n`
  clears a pending `WEDGE_NEXT` write, and the side taps are halved at each load,
  so a revolution with the tap store keeps every tap within 25 LSB and loses at
  most 8 wedges more than a reload before each wedge (`doc/units/front_end.rst`,
  section "Tap update of releases 1.1 and 1.4", and `runs/release_1_4.rst`). Each
  repair has a unit or bench test that fails on 1.3's RTL, and the model's sixteen
  revolutions pass (`make r14-model-run`). A mutant that survived the first 1.4 draw is now caught.
- Release 1.4 sign-off recorded (run 44): SIGNOFF OPEN with 29 checks passing and
  `rtl` under its tool row, `--release` failing on `rtl` alone, 50.17 mW and IR
  drop 0.64%. Register sinks are 32 at most once the check leaves lockup latch
  inputs out, as it already left scan inputs out (`runs/release_1_4.rst`).
- `make rtl-equiv`: the synthesized netlists of 1.4 and 1.0 proved equal to their
  RTL after reset (run 44), standing in for `rtl`; its self-test fails two broken
  netlists.
- Own DRC over release 1.4's whole die and the short-edge spacing of M1 to M3
  (`make r14-drc`), judged against the platform's stock `gcd` block built by the
  platform's own flow (`make stock-drc`). Their self-tests fail on drawn bad
  layouts and run in CI.
- CI checks the release that the SoC takes: its copy's unit tests, bench, mutants,
  coverage and four-state run, beside release 1.0's.
- Releases 1.0 to 1.3 rebuilt by one `make signoff` from a clean checkout in run 42,
  with every committed view and recorded figure unchanged (`runs/rebuilds.rst`).
- Release 1.3: `scan_en` timed in shift and its hold repaired; 1.4 keeps the
  repair (`runs/scan_enable_cause.rst`, `runs/release_1_3.rst`).
- The router fault of runs 34 and 36 (`runs/router_case.rst`), and make's rebuild
  of a stage for a `-o` on another (`runs/make_rebuild.rst`).

Open (the sign-off misses stand in `signoff/pending` with their figures):

- `rtl` on every final netlist, under its 'tool:' rows (`runs/rtl_check.rst`). On
  release 1.4 the stand-in, `rtl` on the floorplan database, fails too (390 of
  5,199 registers unmatched or undecided, no output differing, cause not found).
  In its place the project's own sequential proof (`make rtl-equiv`) shows the
  synthesized netlist of 1.4 and of 1.0 equal to its RTL after reset, by
  induction over name-paired registers (`doc/verification.rst`), and `equiv`
  holds the final netlist to the synthesized one.
- Release 1.4 was rebuilt by `make r14` from a clean clone of `f7bbf83` (run 45):
  final DEF and every stage database through the final one byte-equal to run 43's,
  the GDS the same size with 1,242 bytes differing (time stamps among them, the
  rest not read). Its views and sign-off were not run in the
  clone, so one whole `make signoff` from a clean checkout is still not done.
- DRC of release 1.4 on the whole die (run 46, `runs/drc_whole_die.rst`), in
  classes that the stock `gcd` block does not have: `M4.W.5` at the 92 RRO pin
  vias (184 markers), `M4.W.3` at the 1,736 supply via arrays of the RRO SRAM
  (3,472), the supply grid's via arrays under the M7 and M8 straps (144,678), tip
  and parallel-run classes of routed M4 to M6 (1,347) and the M1 pads of pin vias
  (389).
  None of these was fixed, since each needs another supply grid or router rules
  and a build from the floorplan. Releases 1.0 to 1.3 share the grid and the pin
  vias, and their whole die was not run.
- Sign-off's `drc` cannot serve the block alone (two 'tool:' rows of
  `signoff/pending`). It reads 55 of the 273 windows, and the deck's M1 to M3
  spacing rules S.1 to S.5 drop their own markers, so a drawn layout with six short
  gaps gives none. `make r14-drc` stands in with the deck on the whole die and a
  short-edge measure of those classes. On 1.4 the measure finds 1,729 M3 pairs
  at 21 nm against 25 nm beside the pads of supply via stacks, a class that the
  stock block has too, and none beyond it.
- Power against the plan's 50 mW: 50.17 mW in 1.4, 0.17 mW over, though inside
  the sign-off goal of 51.15 mW.
- The stored-tap bounds hold for `lms_shift` 0 only; other step sizes were not
  run with the 1.4 load.
- Releases 1.0 to 1.2 miss `scan_en` hold in shift, 1.1 misses utilization
  (52.4%), and 1.1 to 1.3 carry the three faults that 1.4 repairs; they stay as
  released.
- One control mutant that no port can show (`tb/README.rst`), and `crossings`
  searched in functional mode only.
- CI against its 20-minute aim: 15 and 16 minutes for 26 checks on `f470598` and
  `2b1375e`, beside the routing stages and whole-die DRC runs of run 46, but 23 to
  33 minutes in the runs before them. The release mutants and the scan capture self-test are the
  longest checks.

CI (`.ci/run` on a clean clone with an empty home folder) passed 26 of 26 checks on
`f470598`. The commits after it add documents and the run's records, and no file
that CI reads.

## Running it

The test command is `make ci` (CI runs `.ci/run`, which installs what is missing and
calls it). It runs three groups side by side. The first checks release 1.0's RTL,
which every release patch applies to: vectors, phase sweep, unit tests, bench,
mutants and coverage. The second makes release 1.4's copy, the source that the SoC
takes, and runs its unit tests, bench, mutants and coverage through sign-off with
the 1.4 configuration and the four-state run on its synthesis. The third
synthesizes release 1.0 and places it with the chains stitched, then runs early
sign-off, the floorplan, scan shift and scan capture checks with their self-tests
and the four-state run on that database, since 1.4 shares those flow scripts. It
ends with a line `ci: N passed, M failed`.

| Target | What it does |
|---|---|
| `make cases`, `make cases-check` | write the test vectors from the model, or check the committed ones |
| `make unit`, `make unit-faults` | unit tests of every RTL unit against its model, and the control unit test on a faulty gate |
| `make sim` | the testbench on Verilator with the project's own macro models |
| `make bench`, `make mutants`, `make coverage` | the testbench, mutants and coverage of release 1.0's RTL through sign-off |
| `make phase-sweep` | the model's sweep of the starting phase at both ends of the offset range |
| `make synth`, `make floorplan`, `make global_place`, `make place` | the flow, each stage saving a database in `build/flow` |
| `make cts`, `make global_route`, `make route`, `make route_eco`, `make final` | clock tree, routing, repair on the routed database, and the final database, DEF and GDS |
| `make views`, `make handoff` | the hand-off views in `build/flow/views`, and their copy to `views/` |
| `make check-views`, `make readback`, `make port-hold` | the view arc check, the read-back of two lanes, and the control-port hold report at FF |
| `make early`, `make check-floorplan`, `make scan-shift` | early sign-off, the floorplan check and the scan shift simulation on the placed block |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final database, and their self-tests |
| `make drc-coverage` | which sign-off DRC windows a set of seeded draws covered |
| `make r14-drc`, `make stock-drc` | the kit's deck on release 1.4's whole die in 32 pieces and the short-edge spacing of M1 to M3, both judged against the stock block that `make stock-drc` builds from the platform's `gcd` design |
| `make rtl-floorplan` | sign-off's `rtl` on the floorplan database, the stand-in for its `rtl` on the final netlist |
| `make rtl-equiv`, `make rtl-equiv-selftest` | the own sequential comparison of RTL and synthesized netlist (release 1.4's by default), and its self-test on a broken netlist |
| `make supply-hookup`, `make supply-hookup-selftest` | the supply hookup of two abutted lanes under an SoC grid, read from the abstract, and the check's self-test |
| `make r14-src`, `make r14-cases`, `make r14-synth` | release 1.4's copy of the project in `build/r14/src` with `eco/tap_rule.patch` and `eco/release_1_4.patch` applied and its vectors written, the design description that sign-off reads from it, and its synthesis |
| `make r14`, `make r14-views`, `make r14-handoff`, `make r14-image` | release 1.4 from synthesis to the final database in `build/r14` (the 1.2 stages in `build/r14/base`, then the 1.3 scan-enable stage), its views, their copy to `views/1.4/`, and the layout picture |
| `make r14-checks`, `make r14-model-run`, `make r14-scan-enable-loads` | the own checks on release 1.4, the model's sixteen revolutions with the store beside their reload runs, and every load of `scan_en` with its slack at SS and FF |
| `make release-bench`, `make release-mutants`, `make release-coverage`, `make release-xprop` | bench, mutants and coverage of release 1.4 through sign-off on its copy, and the four-state run on the copy's synthesis |
| `make scan-enable-timing` | `scan_en` timed in shift with its case analysis lifted, at SS and FF |
| `make scan-capture`, `make scan-capture-selftest` | the capture simulation of the netlist with its chains loaded and unloaded, and its self-test on broken netlists |
| `make signoff` | release 1.4 from a clean checkout: the copy from synthesis to GDS and views, release 1.0's floorplan (which holds the pins that 1.4 keeps), then the sign-off command and the own checks (`signoff-1.4`); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and `KEEP` names databases that the recipe's own makes take as they stand (give `-o` as well) |

Releases 1.0 to 1.3 are built, signed off and checked by `make signoff` at
`11d205b`, the last commit whose Makefile includes their flow (run 42 rebuilt all
four at `2ef6995`, whose flow is the same). Their makefiles (`flow/eco.mk`,
`flow/release_1_2.mk`, `flow/release_1_3.mk`), the ECO scripts of release 1.1
(`flow/lib/eco_*`, `scripts/eco_frozen.py`) and their sign-off configurations stay
in the tree, outside the build and CI. Release 1.0's own flow stages stay in the
Makefile, because CI places its netlist and its floorplan holds the pins that 1.4
keeps.

`build/` is expected to be a link to a cache folder. `NUM_CORES` (default 4) pins
the thread count of synthesis and placement, and `ROUTE_CORES` (default 8) that of
the tree, routing and finishing stages. On this machine (15 cores, 47 GB) release
1.4 took about 4 h 35 min from synthesis to views in run 43, stage by stage beside
two CI runs: the five stages that run the detailed router took 36 to 47 minutes
each and up to 23 GB, even when only three nets changed. Its sign-off took 50 minutes
in run 44, set by `rtl` on the final netlist, and the own checks and `rtl` on the
floorplan database another hour (`runs/release_1_4.rst`). Every
OpenROAD stage and sign-off run appends its wall time and peak memory to `build/stage_times.tsv`.

## Tools

The project needs these installed tools: the sign-off command `signoff` (the
project's sign-off: only its `SIGNOFF PASS` signs the block off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7` (cells, SRAM views, extraction rules, layer maps and
the KLayout DRC deck, read where they lie). `make stock-drc` also runs the flow of
OpenROAD-flow-scripts itself on its `gcd` design, with the work folder in
`build/stock`.
