# sdm_lane: servo wedge demodulator lane

`sdm_lane` is the servo wedge demodulator lane of a dual-actuator shingled-recording
disk SoC. It takes two 6-bit ADC samples in every core cycle, recovers the symbol
timing with an interpolating loop of fixed latency, detects the sync mark and the
Gray-coded track ID with an 8-state noise-predictive Viterbi detector, measures four
position bursts, corrects the PES with Hsiao-protected runout tables and sends one
96-bit result per wedge. Two 144-bit buffer-DRAM buses cross it with two register
stages each. It is one flat ASAP7 block for 1.0 GHz at SS 0.63 V 100 C, with about
50,000 cells and five SRAM macros, placed twice in the SoC.

![Placed block](runs/place.png)

The specification is [doc/plan.rst](doc/plan.rst) with the port and register view in
[doc/interface.rst](doc/interface.rst). The review findings and their tests are in
[doc/design_review.rst](doc/design_review.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the test plan in
[doc/verification.rst](doc/verification.rst).

## Status

The block is **not signed off**. The RTL, model, testbench, mutants and coverage
pass, and the block is placed at SS within its period with its scan chains
stitched. A first pass through the clock tree and global routing met timing, but
detailed routing is blocked by the SRAM pins, and gate simulation of the
synthesized netlist fails. Those are the next work.

Every figure below comes from one run of `.ci/run` on a clean clone of commit
`127f207`, with the flow at 4 threads, unless the row names another record. The
placement figures equal those of an earlier run on `e833abe`, whose flow inputs
were the same.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Core clock setup at SS 0.63 V 100 C | WNS at least 0 at sign-off; at least -50 ps at placement | +23.7 ps, TNS 0, after placement with ideal clocks | `build/flow/place.log`, runs table row 8 |
| Hold | at least 0 at SS and FF | -1.3 ps at SS and -9.0 ps at FF before the clock tree | same |
| Timing-loop latency | one value, at most 15 cycles | 12 in model, RTL and bench | bench run `latency` |
| Sustained samples per cycle | 2.0 | 2.0 (12 of 12 wedges match the model) | bench run `workload` |
| Cells | about 50,000 | 49,862 at synthesis, 50,787 placed | `runs/synth_first.rst` |
| `EQ_TAPS` | 8 to 12, nearest 50,000 cells | 12 (46,820 cells at 10) | `runs/synth_first.rst` |
| Utilization | 52% on the routed design | 48.8% placed | `doc/floorplan.rst` |
| Outline | about 1.6 times as wide as tall | 209.952 x 131.220 um, 1.600 | floorplan check |
| SLVT share | at most 32% of cells | 15.9% placed | `build/flow/place.log` |
| Register sinks | at most 32 after placement | 32 | clone step |
| Scan | 16 chains | 16 chains of 334 or 335 flops, all shift | scan shift check |
| Signals on M1 to M7 | no signal above M7 | first route only, see `runs/route_first.rst` | |
| Static IR drop | 1% of the supply in the block | not measured | |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.5% and 97.7% | sign-off `coverage` |

## Closed and open

Closed:

- Specification, interface, review table with both reviews, integration notes and
  test plan in `doc/`.
- Bit-exact, cycle-exact Python model with its vector generator and regeneration
  check, and the starting-phase sweep (64 of 64 wedges keep sync and track ID).
- Full RTL at `EQ_TAPS` = 12, hand-written, one module per file, with unit tests of
  every unit against the model.
- Testbench of twelve runs, written from the specification, passing through
  sign-off with `samples_per_cycle` 2.0 and `loop_latency_cycles` 12; mutants and
  coverage pass.
- Constraints for `func` and `shift`, and the flow through placement with scan
  flops, 16 stitched chains and register cloning, at +23.7 ps WNS at SS; early
  sign-off and the floorplan and scan checks pass.

Open (the sign-off misses stand in `signoff/pending`):

- The turned RRO SRAM's M4 pins have no access point for the detailed router
  (DRT-0073). M4 may only run along its tracks, and the pins face south, so no
  wire can leave them the right way and a via's M4 enclosure overlaps the macro's
  obstruction. Design review R1's trial route therefore fails, and the floorplan
  needs a decision on how the RRO SRAM is reached.
- The four 256x64 SRAMs sit with their pins between M4 tracks; their lower edges
  must move onto a multiple of 0.048 um.
- Gate simulation of the synthesized netlist fails every bench run from the first
  control-clock edges (AXI outputs change at a core edge and register reads
  differ), while the RTL passes. The cause has not been found.
- The clone step names clones and their output nets alike, so the final netlist
  that sign-off writes does not read. Placement renames the nets before the scan
  check, but the routing pass started from a database without that rename.
- Clock tree, global route (no overflow, WNS +5.4 ps, hold +11.9 ps at FF) and a
  stopped detailed route are a first pass only (`runs/route_first.rst`). No routed
  database, GDS, hand-off view or whole sign-off exists yet, and nothing is signed
  off.
- Hold at FF before the tree is -9.0 ps on the SRAM write-data pins, to be repaired
  after the tree.
- Sign-sign LMS still drifts stored taps over long runs of wedges on one head and
  zone; firmware should reload a known tap word every 16 wedges
  (`doc/units/defaults.rst`).
- Two control mutants survive that no port can show (`tb/README.rst`).
- CI takes about 45 minutes, over the 20-minute aim; synthesis and placement take
  about 25 of them.

## Running it

The test command is `make ci` (CI runs `.ci/run`, which installs what is missing and
calls it). It runs, in order: `signoff lock`, the vector regeneration check, the
model's phase sweep, the unit tests against the model, the testbench, mutants and
coverage through sign-off, synthesis, floorplan and placement, early sign-off on
the placed database, and the floorplan and scan shift checks with their
self-tests. It ends with a line `ci: N passed, M failed`, after about 45 minutes
on 4 threads.

| Target | What it does |
|---|---|
| `make cases`, `make cases-check` | write the test vectors from the model, or check the committed ones |
| `make unit` | unit tests of every RTL unit against its model |
| `make sim` | the testbench on Verilator with the project's own macro models |
| `make bench`, `make mutants` | the testbench and mutants through sign-off |
| `make phase-sweep` | the model's sweep of the starting phase at both ends of the offset range |
| `make synth`, `make floorplan`, `make place` | the flow, each stage saving a database in `build/flow` |
| `make early`, `make check-floorplan`, `make scan-shift` | early sign-off, the floorplan check and the scan shift simulation on the placed block |
| `make cts`, `make global_route`, `make route`, `make final` | clock tree, routing and the final database, DEF and GDS (first pass, see `runs/route_first.rst`) |

`build/` is expected to be a link to a cache folder. Set `NUM_CORES` (default 4) to
pin the thread count of the flow.

## Tools

The project needs these installed tools: the sign-off command `signoff` (the
project's sign-off: only its `SIGNOFF PASS` signs the block off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3
with NumPy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7` (cells, SRAM views and layer maps, read where they lie).
