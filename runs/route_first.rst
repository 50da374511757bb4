First routing pass
==================

This pass took the placed 12-tap lane (50,799 cells, WNS +25.2 ps at SS with ideal
clocks) through the clock tree, post-tree repair, global and detailed routing, fill
and the GDS stream, and then ran sign-off on what came out. It was run on 8 threads
in ``build/route`` from a copy of the placed database:

.. code-block:: text

   make -f flow/route.mk cts global_route FLOW_BUILD=build/route NUM_CORES=8 -o build/route/place.odb
   ROUTE_STEP=detail openroad -exit -no_init -threads 8 -log build/route/route.log flow/lib/route.tcl
   make -f flow/route.mk final FLOW_BUILD=build/route NUM_CORES=8 FINISH_FROM=global_route -o build/route/place.odb
   signoff run build/route/sdm_lane.toml -j 8 --out build/route/signoff

The sign-off configuration is ``signoff/sdm_lane.toml`` with ``synth`` set to the
12-tap netlist and ``odb`` and ``gds`` set to ``build/route/final.*``. Timing below is
the flow's own, with the functional SDC read again after the tree, propagated clocks,
both corners loaded and wires estimated from placement or from the global route.

Stages
------

=================================== ======= ========== ========= ========= ========= ======== ============= ==========
Stage                               Time    WNS (ps)   TNS (ps)  Hold SS   Hold FF   Overflow Router DRC    Cell area
=================================== ======= ========== ========= ========= ========= ======== ============= ==========
Placement (start, ideal clocks)     --      +25.2      0.0       +8.4      -11.2     --       --            6,897 um2
Tree built, first try               --      -85.3      -13,958.5 -244.3    -352.5    --       --            --
Tree built, before repair           2 min   -10.3      -39.3     -49.3     -79.6     --       --            7,039 um2
Tree stage, after repair            6 min   +5.1       0.0       +15.0     +14.4     --       --            7,249 um2
Global route, before repair         6 min   -28.7      -425.5    +5.2      +2.5      0        --            7,249 um2
Global route, after repair          9 min   +5.4       0.0       +16.2     +11.9     0        --            7,265 um2
Detailed route, stopped             49 min  --         --        --        --        --       1,392         --
=================================== ======= ========== ========= ========= ========= ======== ============= ==========

The detailed step was started by hand with the stage's environment, because the
change to the SRAM pins below came after the global route, and make would have run
the global route again. The global route database therefore has only the RRO pins
parked, as the stage table shows. Detailed routing took 4 min for pin access, and
its passes ran as follows:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12411.
   [INFO DRT-0267] cpu time = 02:19:30, elapsed time = 00:19:50, memory = 16204.20 (MB), peak = 17705.43 (MB)
   [INFO DRT-0199]   Number of violations = 1392.
   [INFO DRT-0267] cpu time = 02:39:18, elapsed time = 00:21:13, memory = 16630.30 (MB), peak = 19081.43 (MB)

It was stopped at the start of the third pass, after 49 minutes, because it could
not finish, be streamed and go through sign-off within the time box. No routed
database was written, and the router's count by rule was not reported.

The tree stage left 54,382 cells and the global route 54,540, at 50.2% utilization
with the macros. The tree stage inserted 2,886 hold buffers. The worst hold paths before repair were
RRO SRAM inputs, whose model asks for 50 ps of hold. The global route before repair had the
RRO SRAM's pins taken off their nets (see below), so its hold figures leave those
pins out. Global routing used 16.1% of the M2 to M7 capacity with no overflow on
any layer (M2 38.8%, M3 23.4%, M4 26.2%, M5 2.6%, M6 12.6%, M7 0.2%).

Control clock during the tree
-----------------------------

The first tree gave 615 ps of insertion to the AXI registers against about 260 ps
for the core registers, and setup and hold failed across the two clocks:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock core_clk
   [WARNING CTS-0179] No paths found for pin u_axi_lite_slave.s_axi_rdata\[15\]$_SDFFE_PN0P_/CLK.
   [INFO CTS-0036]  inserted 29 delay buffers
   flow: cts_built WNS -85.3 ps, TNS -13958.5 ps, hold -244.3 ps at SS and -352.5 ps at FF

The tree builder cannot trace ``core_clk`` through the generated clock on the
control-clock gate, so it takes the ``ctrl_clk`` sinks as unclocked and balanced
the gate with a chain of 20 delay buffers ahead of it. ``flow/lib/cts.tcl`` now
deletes ``ctrl_clk`` before ``clock_tree_synthesis``, so the gate is an ordinary
clock gate of ``core_clk``, and the SDC, read again after the tree, brings it
back. The balancer then inserted 10 delay buffers and the tree reached WNS
-10.3 ps and hold -79.6 ps at FF before repair.

The five SRAM clock pins are taken off the tree before it is built and hung on the
leaf net of the nearest register that shares their clock. The RRO SRAM's nearest
register is 42.1 um from its clock pin, so that pin is clocked about 120 ps after
the registers around it, and it sets the worst hold paths before repair.

SRAM pins in the router
-----------------------

Detailed routing could not be started on this floorplan. The first stop was pin
access on the turned RRO SRAM:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_rro_memory.u_rro/rd_out[0] (fakeram7_2048x39).

Taking that pin off its net only moved the error to ``rd_out[1]``, so no pin of the
turned macro can be reached. With the RRO pins parked the router reached its first
iteration and stopped at every log SRAM pin column:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_log_memory.rd_out0\[0\] in worker of routeBox ( 191520 0 ) ( 195510 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_80_clk_regs in worker of routeBox ( 191520 39900 ) ( 195510 43890 ).

The SRAM pins are 24 nm M4 squares, and the technology LEF allows M4 wires only
in the right direction on its tracks (``RIGHTWAYONGRIDONLY``, 48 nm pitch, offset
12 nm). A pin is reached by an M4 wire along its track or by a V4 via, and the V4
enclosure on M4 reaches into the macro's M4 obstruction. The four 256x64 SRAMs
are placed with their lower edges at y = 1.080, 47.250, 13.230 and 59.400 um, which
puts every pin between two M4 tracks (``u_log0/rd_out[0]`` spans y 1.128 to
1.152 um, the tracks lie at 1.116 and 1.164 um). The turned RRO SRAM has its pins
on the south face, from which M4 cannot leave the right way.

To get a routed database for the rest of the block, ``flow/lib/route.tcl`` parks
every SRAM pin that no M4 track crosses, and every pin of a turned SRAM, while the
router runs, and hangs them back afterwards. For the detailed router it also parks
a driver whose only load was such a pin, because a net with a single pin and no
guide stops it (``DRT-0222``, 59 hold buffers on the RRO inputs). The run parked
648 SRAM pins and 427 such drivers, so those nets stay open at the SRAM.

The fix belongs to the floorplan. A 256x64 SRAM in R0 or MY has its first pin
0.060 um above its lower edge, so its lower edge must lie on a multiple of 0.048 um
(for example 1.104 um in place of 1.080 um) to put every pin on an M4 track. The
turned RRO SRAM needs a decision on how its pins are reached, because no
orientation that lays it along the north edge lets M4 leave its pins the right way.

GDS stream
----------

The platform's ``.lyt`` names only the technology LEF, so KLayout read the DEF with
an empty placeholder for every cell and placed each flipped cell one row (0.27 um)
off. The first sign-off found every cell misplaced (``gds/cells``: 487,012 cells
not at their place), and the drc markers in the cell layers came from the
overlaps. ``flow/lib/finish.tcl`` now loads the platform's ``.lyt`` by path and
adds the cell and SRAM LEFs to the reader's list in memory. A ``BUFx5`` placed FS
at y 84.51 um in the DEF was streamed at 84.51 um before the fix and at 84.78 um
after it, which is its DEF origin plus the row height.

Sign-off on the global-route database
-------------------------------------

While detailed routing was still blocked by the SRAM pins, the whole sign-off ran
on a final database finished from the global route (fill, DEF and GDS, with no
detailed wires). It took 17 minutes, and its verdict was ``SIGNOFF FAIL`` with 10
checks passed. The GDS fix above came after this run and was checked only on the
streamed cell positions, not by a second sign-off.

============ ======= ==============================================================================
Check        Result  First failure or note
============ ======= ==============================================================================
lock         PASS
design       PASS
bench        PASS    ``bench_samples_per_cycle`` 2, ``bench_loop_latency_cycles`` 12
coverage     PASS
mutants      PASS    survivors: ``u_clock_control.rst_sync_n`` stuck at 1 in the detector's clear,
                     ``u_pes_unit.busy`` after ``pes_start``
size         PASS    45,237 of 100,000 cells
placement    PASS
macros       PASS
grid         PASS
goals        PASS
gatesim      FAIL    every run on the synthesized netlist: "AXI outputs changed at a core edge that
                     is not a control edge", and the final netlist does not read
equiv        ERROR   the final netlist does not read (see below)
rtl          ERROR   as equiv
structure    ERROR   as equiv
crossings    ERROR   as equiv
power        ERROR   as equiv
ir           ERROR   as equiv
routing      FAIL    52,658 of 52,679 signal nets open, no routed net
drc          FAIL    ``gds/cells``: 487,012 cells misplaced, cell-layer rules broken by the overlaps
lvs          FAIL    ``gds/cells`` as drc, connections not traced
parasitics   ERROR   extraction found no routed net
slack        ERROR   as parasitics, and likewise clocks, electrical, sdc, constrained,
                     corners and exceptions
record       ERROR   ``runs/signoff.csv`` has no row for ``sdm_lane``
============ ======= ==============================================================================

The final netlist that sign-off writes from the database does not read in Yosys:

.. code-block:: text

   final.v:208610: ERROR: Cannot add cell `\u_adc_capture.sample_d1[0]$_DFF_P__clone1' because a
   signal with the same name was already created at final.v:12006.7-12006.49!

The register clone step names each clone and its output net alike, and Verilog
has one name space for both, so every check that reads the final netlist fails
until the clone step gives its nets names of their own.

Open items
----------

- Six ``SE`` pins of the reset synchronizer clones break the 320 ps slew limit
  after global routing (worst ``u_clock_control.rst_sync_n$_DFF_P__clone1/SE``,
  356 ps). They hang on ``scan_en``, which the resizer leaves alone under case
  analysis, and the routing stage does not yet lift it as placement does.
- The SRAM nets stay open until the floorplan puts the SRAM pins on M4 tracks.
- Detailed routing did not finish, so timing with extracted wires, power, IR
  drop, DRC, LVS and the router's own DRC count were not measured in this pass.
  The next pass needs the SRAMs on the M4 grid, and about an hour for detailed
  routing at this size.
