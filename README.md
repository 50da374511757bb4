# sdm_lane: servo wedge demodulator lane

`sdm_lane` is the servo wedge demodulator lane of a dual-actuator shingled-recording
disk SoC. It takes two 6-bit ADC samples in every core cycle, recovers the symbol
timing with an interpolating loop of fixed latency, detects the sync mark and the
Gray-coded track ID with an 8-state noise-predictive Viterbi detector, measures four
position bursts, corrects the PES with Hsiao-protected runout tables and sends one
96-bit result per wedge. Two 144-bit buffer-DRAM buses cross it with two register
stages each. It is one flat ASAP7 block for 1.0 GHz at SS 0.63 V 100 C, with about
50,000 cells and five SRAM macros, placed twice in the SoC.

![Routed block, fourth pass](runs/route_fourth.png)

The specification is [doc/plan.rst](doc/plan.rst) with the port and register view in
[doc/interface.rst](doc/interface.rst). The review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the release notes in
[doc/release_notes.rst](doc/release_notes.rst) and the test plan in
[doc/verification.rst](doc/verification.rst). The RTL is frozen at commit `3c95d0f`
with one later fix of the Viterbi detector's slot arithmetic (`runs/rtl_check.rst`).

## Status

The block is **not signed off**. The fourth full pass took the third pass's
placed block through a fixed clock tree stage, routing and the whole sign-off with
`make -o build/flow/place.odb signoff SIGNOFF_FLAGS=--record NUM_CORES=8` in a clean
clone of commit `3e574e4` (`runs/route_fourth.rst`). Its verdict is
SIGNOFF OPEN: 28 checks pass, and the one open check, `rtl`, fails under its
'tool:' row of `signoff/pending`. The passing checks include slack, clocks, electrical
rules, static IR drop, routing, LVS, the sampled DRC windows, gate simulation,
equivalence, crossings, mutants, coverage and the hand-off views held to the build.
`rtl` fails on the register clones in a way that the check itself gets wrong
(below). Own checks still
fail on utilization (52.4% against 52%) and register skew (61 ps against a 50 ps
window), and the deck's `M4.W.5` stands at the RRO pin vias. `runs/signoff.csv`
holds this run's figures.

Figures below are the fourth pass's at commit `3e574e4`. Synthesis, floorplan and
placement are the third pass's (commit `2e5c30f`), taken with `make -o`: since
then their inputs changed only in `flow/lib/scan_stitch.tcl`, in a procedure that
runs at the tree stage. The tree and routing stages ran at `022241b`, whose inputs
to them are those of `3e574e4`. The last `.ci/run` on a clean clone, of `329095a`,
passed 15 of 15 checks in about 13 minutes; the commit after it changes this
README only.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C | slack at least 0 at sign-off | +7.5 ps, every mode and corner (second pass +19.3, third +2.8) | sign-off `slack` |
| Hold, SS, TT and FF | slack at least 0 | +9.4 ps worst, at FF (second pass +5.4, third +1.3) | same |
| Timing-loop latency | one value, at most 15 cycles | 12 in model, RTL and bench | bench run `latency` |
| Sustained samples per cycle | 2.0 | 2.0 (12 of 12 wedges match the model) | bench run `workload` |
| Cells | about 50,000 | 52,397 at synthesis, 56,096 routed | `runs/route_fourth.rst` |
| `EQ_TAPS` | 8 to 12, nearest 50,000 cells | 12 (46,820 cells at 10, before the detector fix) | `runs/synth_first.rst` |
| Utilization | 52% on the routed design | 52.4% (open) | own check `check-utilization` |
| Outline | about 1.6 times as wide as tall | 207.360 x 129.600 um, 1.600, die 26,874 um2 | `doc/floorplan.rst` |
| SLVT share | at most 32% of cells | 10.4% | flow report, own check `check-slvt` |
| Register sinks | at most 32 on a datapath register | 32 at most, 0 over | own check `check-sinks` |
| Scan | 16 chains | 16 chains of 341 or 342 flops, 37 lockup latches, all 16 shift | `make views-scan`, own check `scan-shift` |
| Signals on M1 to M7 | no signal above M7 | router clean, sign-off `routing` passes | sign-off `routing` |
| Static IR drop | 1% of the supply in the block | 0.57% VDD (4.02 mV), 0.64% VSS (4.47 mV) | sign-off `ir` |
| Clock-pin slew at TT | 60 ps | within the limit on every clock pin | sign-off `clocks` |
| Register skew, `core_clk` | own window of 50 ps | 61.0 ps at SS, 61.2 ps at FF (open); port registers within their windows | own check `check-clocks` |
| Slew at SS | 320 ps | within the limit on every pin | sign-off `electrical` |
| Power | about 50 mW (estimate) | 51.8 mW in the workload, SRAMs from their stated power | sign-off `power` |
| DRC | no marker beyond the deck's stock rules | default draw clean; `M4.W.5` at the RRO pin vias (open) | sign-off `drc`, `runs/drc_seeds.rst` |
| Mutants | 26 of 30, 14 of 20 in control | sign-off `mutants` passes | sign-off `mutants` |
| Coverage | 90% of lines and branches | sign-off `coverage` passes | sign-off `coverage` |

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
- Hold buffers on scan links: 202 of 1,917 at global route, against 4,119 of 5,294
  in the second pass.
- Hand-off views by `make views`: GDS, LEF abstract, netlist, SPEF, SDC, the
  functional and shift Liberty models at SS and FF with arcs on every port, and the
  scan chain definitions. The abstract and the four models are kept in `views/`
  (fourth pass) and held to each new build by sign-off. `make check-views` and
  `make readback` read them as the SoC top will.
- Own checks with self-tests: utilization, SLVT share, register sinks, clock
  insertion and skew, the four-state reset run, the scan shift and the view arcs.
  The clock check reads the final database's SPEF in `make signoff`. The port hold
  report and the DRC window coverage have no self-test; the coverage check is seen
  failing on the draws of the third pass.
- CI stops the flow at global placement and takes about 15 minutes.

Open (the sign-off misses stand in `signoff/pending` with their figures):

- `rtl` on the final netlist fails (2 of 426 outputs and 4,235 of 5,261 registers differ in its random runs). Nine runs of the check on copies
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
- Own check of register skew: `core_clk` 61.0 ps at SS and 61.2 ps at FF on the
  final database with extracted wires, against the 50 ps window (83.7 ps in the
  third pass). Port registers are within their windows. The rest is leaf imbalance
  under the heavily loaded level-3 buffers of the register tree
  (`runs/route_fourth.rst`).
- Utilization 52.4% against the 52% that fixed the outline, after the detector fix
  added about 300 um2 to a locked outline. The tree stage ends at 51.7%; hold repair
  and setup repair add the rest. A power-recovery trial at global route did not
  finish in 50 minutes.
- DRC coverage: the fourth pass's default draw and seeds 3 and 4 reached 5 of the 72
  target windows at the RRO pins and the SRAM edges, and none in the two east
  columns (`runs/drc_seeds.rst`); `make drc-coverage` fails until all are drawn.
- Setup margin +7.5 ps, below the second pass's +19.3 ps: the fixed detector builds
  the Viterbi ACS loop in full (`runs/route_third.rst`), and the worst path now runs
  from the `wedge_ready` port through two hold buffers into the result FIFO
  (`runs/fourth_pass/worst_setup_ss.txt`). Hold at FF is +9.4 ps, above the second
  pass's +5.4 ps.
- Release 1.0 is not made: it needs a `signoff run --release` with nothing open.
- The `crossings` check searched the functional mode only; it reports that shift
  mode only shifts scan chains and was not searched.
- The M9 strap hookup of two lanes has not been tried with the views
  (`doc/integration.rst`, section "Power").
- Sign-sign LMS still drifts stored taps over long runs of wedges on one head and
  zone; firmware should reload a known tap word every 16 wedges
  (`doc/units/defaults.rst`).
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
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off command and the own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and `KEEP` names databases that the recipe's own makes take as they stand (give `-o` as well) |

`build/` is expected to be a link to a cache folder. `NUM_CORES` (default 4) pins
the thread count of synthesis and placement, and `ROUTE_CORES` (default 8) that of
the tree, routing and finishing stages. A `make signoff` takes about four hours.

## Tools

The project needs these installed tools: the sign-off command `signoff` (the
project's sign-off: only its `SIGNOFF PASS` signs the block off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7` (cells, SRAM views, extraction rules and layer maps,
read where they lie).
