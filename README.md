# sdm_lane: servo wedge demodulator lane

`sdm_lane` is the servo wedge demodulator lane of a dual-actuator shingled-recording
disk SoC. It takes two 6-bit ADC samples in every core cycle, recovers the symbol
timing with an interpolating loop of fixed latency, detects the sync mark and the
Gray-coded track ID with an 8-state noise-predictive Viterbi detector, measures four
position bursts, corrects the PES with Hsiao-protected runout tables and sends one
96-bit result per wedge. Two 144-bit buffer-DRAM buses cross it with two register
stages each. It is one flat ASAP7 block for 1.0 GHz at SS 0.63 V 100 C, with about
50,000 cells and five SRAM macros, placed twice in the SoC.

![Routed block](runs/route_second.png)

The specification is [doc/plan.rst](doc/plan.rst) with the port and register view in
[doc/interface.rst](doc/interface.rst). The review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the test plan in
[doc/verification.rst](doc/verification.rst). The RTL is frozen at commit `3c95d0f`.

## Status

The block is **not signed off**. Two full passes took it from synthesis to GDS and
through sign-off. In the second, timing is met at every corner in both modes, and
slack, clocks, static IR drop, routing, LVS, the sampled DRC windows, gate
simulation, equivalence and the own checks pass. Seven pins miss the slew limit by
13 ps, and the sign-off comparison of the final netlist with the RTL does not pass.

The first full pass ran at flow commit `4f1abc8` (`make final`, then the whole
`signoff run`), and a `make signoff` on a clean clone of that commit gave the same
figures. The second ran at `dbb5a63` with the fixes that the first called for,
was finished from its routed database without the repair stage, and went through
every sign-off check but `rtl`, `mutants`, `coverage` and `size`, which depend only
on the RTL and the unchanged synthesized netlist, and `crossings`, which was left
out by mistake and passed only in the first pass. Figures below are the second pass's
unless marked. The last `.ci/run` on a clean clone, of `a317076`, passed 17 of 17
checks in 33 minutes.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C | slack at least 0 at sign-off | +19.3 ps, every mode and corner | sign-off `slack` |
| Hold, SS, TT and FF | slack at least 0 | +5.4 ps worst | same |
| Timing-loop latency | one value, at most 15 cycles | 12 in model, RTL and bench | bench run `latency` |
| Sustained samples per cycle | 2.0 | 2.0 (12 of 12 wedges match the model) | bench run `workload` |
| Cells | about 50,000 | 49,857 at synthesis, 55,517 routed | sign-off `size` (first pass), `runs/route_second.rst` |
| `EQ_TAPS` | 8 to 12, nearest 50,000 cells | 12 (46,820 cells at 10) | `runs/synth_first.rst` |
| Utilization | 52% on the routed design | 51.8% | own check `check-utilization` |
| Outline | about 1.6 times as wide as tall | 207.360 x 129.600 um, 1.600, die 26,874 um2 | `doc/floorplan.rst` |
| SLVT share | at most 32% of cells | 14.8% | own check `check-slvt` |
| Register sinks | at most 32 after placement | 32 | own check `check-sinks` |
| Scan | 16 chains | 16 chains of 334 or 335 flops, all shift on the routed block | own check `scan-shift` |
| Signals on M1 to M7 | no signal above M7 | M2 to M7, router clean | sign-off `routing` |
| Static IR drop | 1% of the supply in the block | 0.64% (4.45 mV), fed at the 19 M9 pins of each net | sign-off `ir` |
| Clock-pin slew at TT | 60 ps | 29.9 ps; skew 31.9 ps, insertion 244 ps | sign-off `clocks` |
| Slew at SS | 320 ps | 333 ps on 7 pins (open) | sign-off `electrical` |
| Power | about 50 mW (estimate) | 51.2 mW in the workload, SRAMs from their stated power | sign-off `power` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 (first pass) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.5% and 97.7% (coverage passed again in the first pass) | sign-off `coverage` |

## Closed and open

Closed:

- Specification, interface, review table with both reviews, integration notes and
  test plan in `doc/`. RTL frozen, outline fixed at 472 rows and 3,840 sites.
- Bit-exact, cycle-exact Python model with its vector generator and regeneration
  check, and the starting-phase sweep (64 of 64 wedges keep sync and track ID).
- Full RTL at `EQ_TAPS` = 12, hand-written, one module per file, with unit tests of
  every unit against the model.
- Testbench of twelve runs, written from the specification; bench, mutants,
  coverage and gate simulation of the synthesized and the final netlist pass. The
  gate-simulation failures of the earlier pass were two faults of the testbench
  (`doc/verification.rst`).
- Constraints for `func` and `shift`, and the flow from synthesis to GDS: scan with
  16 stitched chains, register cloning, one clock tree from `clk`, routing on M2 to
  M7 with the turned RRO SRAM reached through a via of the flow's own
  (`runs/route_full.rst`), a scripted repair stage on the routed database, fill and
  the GDS stream. `make signoff` rebuilds it all and runs the sign-off command and
  the own checks.
- Hand-off views by `make views`: GDS, LEF abstract, netlist, SPEF, SDC and one
  Liberty model each at SS and FF, each corner in a session of its own.
- Own checks with self-tests: utilization, SLVT share, register sinks, clock
  insertion and skew, the four-state reset run, and the scan shift.

Open (the sign-off misses stand in `signoff/pending` with their figures):

- Seven pins are 13 ps over the 320 ps slew limit at SS, on the output net of
  `u_wedge_sequencer.pes_raw[6]` and two buffers behind it. The repair stage did
  not run in the second pass, and its test for keeping a routed database needs a
  slew margin.
- The sign-off `rtl` comparison found 2 outputs and 4,164 registers that differ
  from the RTL in its random runs (first pass), although equivalence with the
  synthesized netlist and gate simulation pass. The cause is not found; the next
  step is to keep flop names through synthesis, as the sign-off notes advise.
- `runs/signoff.csv` has no row yet, because no whole run has passed.
- The KLayout deck's `M4.W.5` (minimum horizontal M4 width 44 nm) is broken at each
  RRO pin via, because the via is as wide as the 24 nm pin. The sign-off DRC sample
  of 55 of 273 windows missed the RRO pin row in both passes; a deck run on that
  row found it.
- The Liberty models have no arcs for the AXI4-Lite ports and `ctrl_rst_n`, because
  `ctrl_clk` is generated inside the block (`doc/integration.rst`).
- Most hold buffers sit on scan links between clock branches.
- Sign-sign LMS still drifts stored taps over long runs of wedges on one head and
  zone; firmware should reload a known tap word every 16 wedges
  (`doc/units/defaults.rst`).
- Two control mutants survive that no port can show (`tb/README.rst`).
- CI takes about 30 minutes, over the 20-minute aim; placement alone takes about 25.

## Running it

The test command is `make ci` (CI runs `.ci/run`, which installs what is missing and
calls it). It runs the model, unit, bench, mutant and coverage checks beside
synthesis and placement, and then, side by side on the placed database, early
sign-off, the floorplan and scan shift checks, the sink and SLVT checks, the
four-state run and the self-tests of the own checks. It ends with a line
`ci: N passed, M failed`.

| Target | What it does |
|---|---|
| `make cases`, `make cases-check` | write the test vectors from the model, or check the committed ones |
| `make unit` | unit tests of every RTL unit against its model |
| `make sim` | the testbench on Verilator with the project's own macro models |
| `make bench`, `make mutants`, `make coverage` | the testbench, mutants and coverage through sign-off |
| `make phase-sweep` | the model's sweep of the starting phase at both ends of the offset range |
| `make synth`, `make floorplan`, `make place` | the flow, each stage saving a database in `build/flow` |
| `make cts`, `make global_route`, `make route`, `make route_eco`, `make final` | clock tree, routing, repair on the routed database, and the final database, DEF and GDS |
| `make views` | the hand-off views in `build/flow/views` |
| `make early`, `make check-floorplan`, `make scan-shift` | early sign-off, the floorplan check and the scan shift simulation on the placed block |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final database, and their self-tests |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off command and the own checks |

`build/` is expected to be a link to a cache folder. `NUM_CORES` (default 4) pins
the thread count of synthesis and placement, and `ROUTE_CORES` (default 8) that of
the tree, routing and finishing stages. A `make signoff` takes about three hours.

## Tools

The project needs these installed tools: the sign-off command `signoff` (the
project's sign-off: only its `SIGNOFF PASS` signs the block off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7` (cells, SRAM views, extraction rules and layer maps,
read where they lie).
