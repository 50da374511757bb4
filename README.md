# sdm_lane: servo wedge demodulator lane

`sdm_lane` is the servo wedge demodulator lane of a dual-actuator shingled-recording
disk SoC. It takes two 6-bit ADC samples in every core cycle, recovers the symbol
timing with an interpolating loop of fixed latency, detects the sync mark and the
Gray-coded track ID with an 8-state noise-predictive Viterbi detector, measures four
position bursts, corrects the PES with Hsiao-protected runout tables and sends one
96-bit result per wedge. Two 144-bit buffer-DRAM buses cross it with two register
stages each. It is one flat ASAP7 block for 1.0 GHz at SS 0.63 V 100 C, with about
55,000 cells and five SRAM macros, placed twice in the SoC.

![Release 1.3 routed: SRAMs (grey), flops (green), clock tree (blue), scan-enable distribution (magenta)](runs/release_1_3.png)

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
| 1.3 | ECO on 1.2: `scan_en` timed in shift, with a port buffer and its hold repaired (`runs/release_1_3.rst`) | run 42, `make signoff` of all four releases on a clean clone of `2ef6995`, then sign-off at `9242fe0` on the same build | take this one |

No release is signed off. Each recorded sign-off ends SIGNOFF OPEN, with `rtl` open
under a 'tool:' row of `signoff/pending`: the check gives opposite verdicts on
netlists that differ only in register clones (`runs/rtl_check.rst`), and `signoff
run --release` fails on it alone (1.3: 28 checks passing, and 29 with `--release`, run 42). Standing in, `rtl` on
each floorplan database passes and `equiv` proves each final netlist equal to its
synthesized RTL. Releases 1.0 to 1.2 also miss hold on `scan_en` in shift, which
their sign-off does not time; 1.3 repairs it.

| Target | Specification | 1.0 | 1.1 | 1.2 | 1.3 |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C | slack at least 0; later releases keep 1.0's | +16.1 ps | +16.3 ps | +20.6 ps | +20.6 ps |
| Hold, SS, TT and FF | slack at least 0; later releases keep 1.0's | +4.2 ps at FF | +9.0 ps at FF | +8.3 ps at FF | +8.3 ps at FF |
| `scan_en` hold in shift, SS and FF | slack at least 0 (1.3's shift constraints) | -18.1, -11.0 ps (miss) | -17.3, -10.2 ps (miss) | -31.5, -18.0 ps (miss) | +37.2, +15.0 ps |
| Timing-loop latency | one value, at most 15 cycles | 12 | 12 | 12 | 12 |
| Sustained samples per cycle | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| Cells | about 50,000 | 55,522 | 56,716 | 55,093 | 55,096 |
| Utilization | 52% | 51.9% | 52.4% (miss) | 51.3% | 51.3% |
| SLVT share | at most 32% | 10.7% | 11.7% | 13.3% | 13.3% |
| Register sinks | at most 32 | 32 | 32 | 32 | 32 |
| `core_clk` skew, SS and FF | 50 ps window, port registers within theirs | 35.5, 33.8 ps | 42.2, 38.5 ps | 32.8, 23.1 ps | 32.8, 23.2 ps |
| Clock-pin slew at TT | 60 ps | 35.5 ps | 35.8 ps | 45.0 ps | 45.0 ps |
| Slew at SS | 320 ps | within | within | within | within |
| Static IR drop | 1% of the supply | 0.64% | 0.64% | 0.64% | 0.64% |
| Scan | 16 chains that shift | 16, 37 latches | 16, 37 latches | 16, 32 latches | 16, 32 latches; capture passes |
| DRC | no class beyond a stock block's | default draw clean; `M4.W.5` at the RRO pins (open) | as 1.0 | as 1.0 | as 1.0 |
| Routing, LVS, antennas | no open, short or marker | pass | pass | pass | pass |
| Power, workload | about 50 mW | 51.11 mW | 51.16 mW | 50.28 mW | 50.28 mW |
| Mutants, all and control | 85% and 70% | 30 of 30, 18 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Coverage, lines and branches | 90% | 99.5%, 97.7% | 99.1%, 97.7% | 99.1%, 97.7% | 99.1%, 97.7% |

Setup, hold, slew, IR drop, power, DRC, routing, mutants and coverage are sign-off's
figures, the rest the own checks' (`make own-checks`, `scripts/scan_shift.py`,
`scripts/scan_capture.py`), all on the build that the release's row names. The
`scan_en` hold of 1.0 and 1.1 is that of run 32's databases and 1.2's that of run
40's and 42's, by `make scan-enable-timing`; 1.3's is sign-off's own `slack` in
mode `shift`, which the same check matches.

## Closed and open

Closed:

- Specification, interface, review table with three reviews, integration notes,
  release notes and test plan in `doc/`; RTL frozen, outline fixed at 472 rows and
  3,840 sites.
- Model, RTL, unit tests and a testbench of twelve runs written from the
  specification; bench, mutants, coverage and gate simulation pass on all three
  releases.
- Flow from synthesis to GDS, views and own checks for each release, rebuilt by
  one `make signoff` of all four releases from a clean checkout in run 42 (4 h 50
  min at `-j3`), with every committed view rebuilt unchanged and every recorded
  figure of `runs/signoff.csv` written again unchanged (`runs/rebuilds.rst`).
- Release 1.3: `scan_en` timed in shift by its own constraints, its port buffered
  and its hold repaired by an ECO on 1.2 that moved no released cell; every load of
  `scan_en` meets hold with at least +15.0 ps at FF, and func timing equals 1.2's
  (`runs/scan_enable_cause.rst`, `runs/release_1_3.rst`).
- Release 1.2 meets utilization (51.3%), draws 0.88 mW less than 1.1 and keeps 1.0's
  pins and outline (`frozen`, LEF pins equal to 1.0's) (`runs/release_1_2.rst`).
- The router fault of runs 34 and 36: the recovered database was written after
  extraction (`runs/router_case.rst`).
- Make no longer rebuilds a stage for a `-o` on another (`runs/make_rebuild.rst`).

Open (the sign-off misses stand in `signoff/pending` with their figures):

- `rtl` on every final netlist, under its 'tool:' rows (`runs/rtl_check.rst`).
- `scan_en` hold in shift in releases 1.0 to 1.2, which stay as released
  (`signoff/pending`, `runs/scan_enable_cause.rst`).
- Release 1.1's utilization, 52.4%; release 1.2 replaces it.
- DRC `M4.W.5` at the RRO pin vias and the DRC window coverage
  (`runs/rro_pin_attempts.rst`, `runs/drc_seeds.rst`).
- Power 50.28 mW against the plan's 50 mW.
- Release 1.0's hold margin of +4.2 ps at FF, below the second pass's +5.4 ps.
- The model's single lost wedges in `make eco-model-run` and the revolution at
  `lms_shift` 1 (`runs/eco_1_1.rst`).
- Two control mutants that no port can show (`tb/README.rst`), and `crossings`
  searched in functional mode only.
- `make signoff` ends with an error, since the own checks of 1.1 and 1.2 fail on
  their listed misses (utilization and lost wedges; `scan_en` hold).
- In run 42's make, release 1.3's sign-off failed `rebuilt` because its views were
  committed from that build afterwards; the sign-off runs on the same build at
  `9242fe0` pass it (`runs/release_1_3.rst`).

CI (`.ci/run` on a clean clone with an empty home folder) passed 18 of 18 checks on
`7cbe613` in about 12 minutes, beside two sign-off runs; the commits after it change
documents alone.

## Running it

The test command is `make ci` (CI runs `.ci/run`, which installs what is missing and
calls it). It runs the model, unit, bench, mutant and coverage checks beside
synthesis and global placement with the chains stitched, and then, side by side on
that database, early sign-off, the floorplan, scan shift and scan capture checks with
their self-tests and the four-state run. It ends with a line `ci: N passed, M failed`.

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
| `make r12`, `make r12-views`, `make r12-handoff`, `make r12-checks`, `make r12-image` | release 1.2: the patched RTL from synthesis to the final database in `build/r12`, its views, their copy to `views/1.2/`, the own checks on it, and the layout picture with the clock tree and the scan-enable distribution |
| `make r13`, `make r13-views`, `make r13-handoff`, `make r13-checks`, `make r13-image`, `make r13-scan-enable-loads` | release 1.3: the `scan_en` ECO on 1.2's final database in `build/r13`, its views, their copy to `views/1.3/`, the own checks on it, the layout picture, and every load of `scan_en` with its slack at SS and FF |
| `make scan-enable-timing` | `scan_en` timed in shift with its case analysis lifted, at SS and FF |
| `make scan-capture`, `make scan-capture-selftest` | the capture simulation of the netlist with its chains loaded and unloaded, and its self-test on broken netlists |
| `make signoff` | everything from a clean checkout: 1.0 to GDS and views, the 1.1 ECO, 1.2 from synthesis, the 1.3 ECO on 1.2, each with its views, then the sign-off command and the own checks on each release (`signoff-1.0` to `signoff-1.3`; `make -j3 -k signoff` runs them side by side, the detailed routes take turns and so do the sign-off runs); `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, and `KEEP` names databases that the recipe's own makes take as they stand (give `-o` as well) |

`build/` is expected to be a link to a cache folder. `NUM_CORES` (default 4) pins
the thread count of synthesis and placement, and `ROUTE_CORES` (default 8) that of
the tree, routing and finishing stages. In run 42 on this machine (15 cores, 47 GB)
the whole `make -j3 -k signoff` took 4 h 50 min, peaking at 40.2 GB in use: a
stage that routes takes up to 23 GB, and a sign-off run 30 to 37 minutes, about
40% of it in `rtl` (`runs/rebuilds.rst`). Every OpenROAD stage and sign-off run
appends its wall time and peak memory to `build/stage_times.tsv`.

## Tools

The project needs these installed tools: the sign-off command `signoff` (the
project's sign-off: only its `SIGNOFF PASS` signs the block off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7` (cells, SRAM views, extraction rules and layer maps,
read where they lie).
