# sdm_lane: servo wedge demodulator lane

`sdm_lane` is the servo wedge demodulator lane of a dual-actuator shingled-recording
disk SoC. It takes two 6-bit ADC samples in every core cycle, recovers the symbol
timing with an interpolating loop of fixed latency, detects the sync mark and the
Gray-coded track ID with an 8-state noise-predictive Viterbi detector, measures four
position bursts, corrects the PES with Hsiao-protected runout tables and sends one
96-bit result per wedge. Two 144-bit buffer-DRAM buses cross it with two register
stages each. It is one flat ASAP7 block for 1.0 GHz at SS 0.63 V 100 C, with about
50,000 cells and five SRAM macros, placed twice in the SoC.

![Routed block, third pass](runs/route_third.png)

The specification is [doc/plan.rst](doc/plan.rst) with the port and register view in
[doc/interface.rst](doc/interface.rst). The review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the release notes in
[doc/release_notes.rst](doc/release_notes.rst) and the test plan in
[doc/verification.rst](doc/verification.rst). The RTL is frozen at commit `3c95d0f`
with one later fix of the Viterbi detector's slot arithmetic (`runs/rtl_check.rst`).

## Status

The block is **not signed off**. The third full pass took it from synthesis to GDS
and through the whole sign-off with `make signoff SIGNOFF_FLAGS=--record` in a
clean clone of commit `2e5c30f` (`runs/route_third.rst`). Its verdict is
SIGNOFF FAIL: 27 checks pass, and `rtl` and `clocks` fail. Timing is met at every corner in both modes, but with thin margins
(setup +2.8 ps, hold +1.3 ps), and slack, electrical rules, static IR drop, routing,
LVS, the sampled DRC windows, gate simulation, equivalence, crossings, mutants,
coverage and the hand-off views held to the build pass. The comparison of the final
netlist with the RTL fails again as in the first pass, two lockup-latch clock pins
miss the clock slew limit at TT, the deck's `M4.W.5` stands at the RRO pin vias,
and the own checks of utilization (52.4% against 52%), register skew and the scan
shift of one chain fail. `runs/signoff.csv` holds
this run's figures.

Figures below are the third pass's at commit `2e5c30f`. The stages up to
placement ran at `f1029b3` and the tree and routing at `ecd5bdf` and `725cd3d` in the
same clone, whose inputs to those stages are the same as at `2e5c30f`; make rebuilds
a stage only when the content of its inputs changes. The last `.ci/run` on a clean
clone, of `cedb351`, passed 15 of 15 checks in about 14 minutes; the commits after
it change records, documents and `signoff/pending` only.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C | slack at least 0 at sign-off | +2.8 ps, every mode and corner (second pass +19.3) | sign-off `slack` |
| Hold, SS, TT and FF | slack at least 0 | +1.3 ps worst (second pass +5.4) | same |
| Timing-loop latency | one value, at most 15 cycles | 12 in model, RTL and bench | bench run `latency` |
| Sustained samples per cycle | 2.0 | 2.0 (12 of 12 wedges match the model) | bench run `workload` |
| Cells | about 50,000 | 52,397 at synthesis, 56,036 routed | `runs/route_third.rst` |
| `EQ_TAPS` | 8 to 12, nearest 50,000 cells | 12 (46,820 cells at 10, before the detector fix) | `runs/synth_first.rst` |
| Utilization | 52% on the routed design | 52.4% (open) | own check `check-utilization` |
| Outline | about 1.6 times as wide as tall | 207.360 x 129.600 um, 1.600, die 26,874 um2 | `doc/floorplan.rst` |
| SLVT share | at most 32% of cells | 10.4% | flow report, own check `check-slvt` |
| Scan | 16 chains | 16 chains of 341 or 342 flops, 37 lockup latches | `make views-scan`, own check `scan-shift` |
| Signals on M1 to M7 | no signal above M7 | router clean, sign-off `routing` passes | sign-off `routing` |
| Static IR drop | 1% of the supply in the block | 0.75% VDD (5.26 mV), 0.64% VSS | sign-off `ir` |
| Clock-pin slew at TT | 60 ps | 110.7 ps on 2 lockup-latch pins (open) | sign-off `clocks` |
| Slew at SS | 320 ps | within the limit on every pin | sign-off `electrical` |
| Power | about 50 mW (estimate) | 51.8 mW in the workload, SRAMs from their stated power | sign-off `power` |
| DRC | no marker beyond the deck's stock rules | default draw clean; `M4.W.5` at the RRO pin vias in the draw of seed 1 (open) | sign-off `drc`, `runs/drc_seeds.rst` |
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
- Hold buffers on scan links: 209 of 1,854 at global route, against 4,119 of 5,294
  in the second pass (`runs/route_third.rst`).
- Hand-off views by `make views`: GDS, LEF abstract, netlist, SPEF, SDC, the
  functional and shift Liberty models at SS and FF with arcs on every port, and the
  scan chain definitions. The abstract and the four models are kept in `views/`
  and held to each new build by sign-off. `make check-views` and `make readback`
  read them as the SoC top will.
- Own checks with self-tests: utilization, SLVT share, register sinks, clock
  insertion and skew, the four-state reset run, the scan shift and the view arcs.
  The port hold report and the DRC window coverage have no self-test; the coverage
  check is seen failing on the three draws of this pass.
- CI stops the flow at global placement and takes about 15 minutes.

Open (the sign-off misses stand in `signoff/pending` with their figures):

- Clock slew at TT: 110.7 ps against 60 ps on `scan_lockup4_3/CLK` and one more
  lockup latch. Reordering the chains after the tree hangs each latch on the leaf
  net of its launching flop but leaves it where it stood, up to 135 um from that
  leaf's buffer. The next pass must place each latch beside its leaf buffer.
- DRC is not clean at the RRO pins: the deck's `M4.W.5` (minimum horizontal M4
  width 44 nm) is broken twice at each of the 92 used pin vias, whose M4 is as wide
  as the 24 nm pin. Eight via and placement attempts found none that both the
  router and the deck accept (`runs/rro_pin_attempts.rst`). The default draw of the
  `drc` check misses that row, so the miss is an own row of `signoff/pending`. The
  per-window reports also show 40 x 24 nm `VIA34` pads in the core that break the
  same rule outside the drawn windows (`runs/drc_seeds.rst`).
- Own checks on the final database: `core_clk` register skew 83.7 ps at SS against
  the 50 ps window (port registers inside theirs), and scan chain 8 does not shift
  through; causes not yet read (`runs/route_third.rst`).
- DRC coverage: three draws reached 5 of the 72 windows at the RRO pins and the SRAM
  edges; `make drc-coverage` fails until all are drawn.
- Utilization 52.4% against the 52% that fixed the outline, after the detector fix
  added about 300 um2 to a locked outline. A power-recovery trial at global route
  did not finish in 50 minutes.
- Setup and hold margins are below the second pass's (+2.8 ps and +1.3 ps against
  +19.3 ps and +5.4 ps): the fixed detector builds the Viterbi ACS loop in full, and
  the tap SRAM's write-data hold sets the FF figure (`runs/route_third.rst`).
- The sign-off `rtl` comparison fails on the final netlist: 2 of 426 outputs
  (`s_axi_bresp[1]`, `s_axi_rresp[1]`) and 4,235 of 5,261 registers differ in its
  random runs, as in the first pass, although the same synthesized netlist passed
  on its floorplan database after the flop names were kept and the detector fixed
  (`runs/rtl_check.rst`), and `equiv` and gate simulation pass on the final
  netlist. The cause is not found; the lockup latches, clones and hold buffers
  added after the floorplan are the first suspects.
- Release 1.0 is not made: it needs a `signoff run --release` with nothing open.
  The hand-off views in `views/` are those of the third pass.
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
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off command and the own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |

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
