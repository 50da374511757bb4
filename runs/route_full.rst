First full pass
===============

This pass took the lane from synthesis to GDS on the fixed outline, with the SRAMs
moved onto their routing tracks and the turned RRO SRAM reached through the
flow's own pin via. It ran ``make place`` on 4 threads and ``make global_route``
and ``make final`` on 8, in ``build/flow`` of the working checkout, at the flow
commit ``4f1abc8``. A second run of ``make signoff`` on a clean clone of the same
commit, with an empty build folder, repeated every stage figure below and every
sign-off figure (power 51.307 mW, setup slack 20.624 ps, hold slack 10.244 ps,
cell area 7,366.9 um2) in 3 hours 50 minutes, of which sign-off took 80. Its
``lock`` check read N/A, because the clone had no locked limits beside it to
compare with. That ``make signoff`` exited with an error, as it should have: the
sign-off verdict was FAIL (the pending rows of that commit no longer matched), the
utilization check failed at 52.1%, and the scan shift check read 16 empty chains
with the tracer of that commit (see the end of this record).

RRO SRAM pins
-------------

The first routing pass stopped at pin access on the turned RRO SRAM
(``runs/route_first.rst``). A trial block with the macro alone and four buffers
showed the cause and the fix before the full run. With the stock vias the router
stopped as before:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_rro/rd_out[0] (fakeram7_2048x39).

The pin is a 24 nm M4 square on the macro's south face, and the macro's M4
obstruction covers its whole area. The stock ``VIA45`` has a 46 nm wide M4
enclosure, which reaches 11 nm into the obstruction on each side of the pin. The
trial tried four via shapes of the project's own:

============================================ ================== ==========================
M4 of the via (um, relative to the via)      Macro's south edge Router
============================================ ================== ==========================
24 x 46, centred                             on an M4 track     access, 0 violations
24 x 48, centred                             24 nm off a track  no access point
24 x 72, cut below the macro                 24 nm off a track  no access point
24 x 72, origin on the pin's south edge      on an M4 track     access, 0 violations
============================================ ================== ==========================

The router takes a via only where its origin lies on the pin, at a track or at
the pin's edge. The last shape became ``VIA45_RRO_PIN``: its M4 is as wide as the
pin and reaches 12 nm into it, its cut lies 12 to 36 nm below the macro, and both
M4 edges fall on the 24 nm grid of the KLayout deck with a height that is an odd
multiple of the minimum width. The trial's GDS still broke one deck rule at the
via, ``M4.W.5`` (minimum horizontal M4 width 44 nm), because its M4 is 24 nm
wide. No M4 shape that reaches a 24 nm pin on a horizontal face can be wider
without entering the obstruction, so this rule stays broken at each RRO pin that
is used.

The via is read only in the routing stage. Read with the other LEFs in the
floorplan stage, pdngen took it for some M4 to M5 grid vias, and the top row of
rails east of the RRO SRAM was left unconnected (``PSM-0069``).

The floorplan now moves each SRAM by less than one track pitch after placing it:
the tap and log SRAMs until their pin centres lie on M4 tracks, and the RRO SRAM
until its pin centres lie on M5 tracks and their south edges on an M4 track. The
router then found access to every macro pin:

.. code-block:: text

   #macroGenAp            = 554
   #macroValidPlanarAp    = 278
   #macroValidViaAp       = 184
   #macroNoAp             = 0

Stages
------

=================================== ======= ========== ========= ========= ========= ======== ============= ==========
Stage                               Time    WNS (ps)   TNS (ps)  Hold SS   Hold FF   Overflow Router DRC    Cell area
=================================== ======= ========== ========= ========= ========= ======== ============= ==========
Synthesis (49,862 cells)            5 min   --         --        --        --        --       --            --
Global placement                    13 min  -29.3      -54.3     -9.9      -11.6     --       --            6,620 um2
Placement (ideal clocks)            5 min   +25.8      0.0       -3.1      -10.1     --       --            6,893 um2
Tree built, before repair           --      -18.4      -18.8     -83.5     -137.9    --       --            7,034 um2
Tree stage, after repair            6 min   +10.2      0.0       +15.1     +14.8     --       --            7,395 um2
Global route, before repair         --      -26.4      -580.4    -20.1     -3.4      0        --            7,395 um2
Global route, after repair          20 min  +5.4       0.0       +14.8     +15.0     0        --            7,430 um2
Detailed route, extracted           54 min  +20.2      0.0       +8.2      -0.8      --       0             7,430 um2
=================================== ======= ========== ========= ========= ========= ======== ============= ==========

Times are wall-clock. Timing is the flow's own, with the functional SDC read again
after the tree and propagated clocks. The detailed-route row is timed on the SPEF
that the routing stage writes, read at both corners by the repair stage. The
routing stage's own report after in-session extraction read WNS +133.0 ps and
hold -56.3 ps at SS, which matches neither this nor the global route, so that
report line is not used; the stage should read its SPEF back per corner as the
repair stage does.

The router converged in six iterations and 50 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12572.
   [INFO DRT-0199]   Number of violations = 1191.
   [INFO DRT-0199]   Number of violations = 708.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The tree stage inserted 4,957 hold buffers against 2,886 in the first pass, and
the globally routed block holds 5,294 of them among 8,065 repair buffers. Of the
5,294, 4,119 (78%) lie on paths that end at a scan input: a chain runs from
``QN`` straight into the next ``SI``, and the chains, stitched by location,
cross between ``core_clk`` and ``ctrl_clk`` registers and between gated
branches, so each such link needs delay to meet the 15 ps hold margin under the
5% derates. The worst hold paths before repair were of this kind, for example
``u_bus_crossing.bus_b_stage1[12]`` into the scan input of
``u_axi_lite_slave.access_addr[3]`` clone 3 at -137.9 ps at FF. Utilization rose to
52.1% from the 51.5% that the outline was sized for.

The repair stage read the routing stage's SPEF (WNS +20.2 ps, hold +8.2 ps at SS
and -0.8 ps at FF), repaired 19 cells and routed 38 nets again in 35 minutes, after
which the router reported no violation. The finishing stage filled the rows and
streamed the GDS.

Sign-off
--------

``signoff run signoff/sdm_lane.toml -j 8`` on this database took 62 minutes, most
of it in ``rtl``. Apart from rows of ``signoff/pending`` that no longer failed (the
file still listed the misses of the first routing pass), it found:

.. code-block:: text

   OPEN  structure    4 of 6 items passed, 86 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   OPEN  electrical   12 of 13 items passed, 256 s
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...
   OPEN  clocks       14 of 16 items passed, 796 s
           fail slew/func/TT: 85.433 ps (at most 60), u_tap_memory.dp_rdata[106]$_DFFE_PP_/CLK; 14 of 5355 pins over
   OPEN  ir           0 of 2 items passed, 1378 s
           fail drop/VDD: 1.597 % (at most 1), 11.2 mV at u_log_memory.bridge_select_q$_DFFE_PP__clone2 (186.759, 44.55)
           fail drop/VSS: 1.5756 % (at most 1), 11 mV at u_log_memory.u_log1 (197.92, 68.064)
   OPEN  rtl          4 of 6 items passed, 3698 s
           fail outputs: 2 of 426 outputs differ from the RTL: s_axi_bresp[1], s_axi_rresp[1]
           fail registers: 4164 of 5283 registers' next states differ from the RTL: ...
   figures: ... power_mw=51.307 period_ns=1 setup_slack_ns=0.020624 hold_slack_ns=0.010244 ...

Every other check passed: slack, parasitics, corners, sdc, constrained,
exceptions, crossings, routing, lvs, drc, grid, macros, placement, power, equiv,
gatesim on both netlists, bench, coverage, mutants, size and goals. The drc check
ran the deck on 55 of the die's 273 windows and reported no ``M4.W.5`` marker, so
no used RRO pin lay in its sample.

==================== ================================================ ===========================================
Miss                 Cause                                            Fix in the flow (not yet run)
==================== ================================================ ===========================================
structure            two response bits are constant and four byte     listed under ``[[allow]]`` with reasons;
                     offset bits unread, as the interface states      ``--only structure`` then passed
electrical           the stitch step removed the port buffers of the  a port buffer for every scan output
                     scan outputs with their tie cells
clocks               SRAM clock pins hung on register leaves, up to   a clock buffer for each SRAM beside the
                     41 um away, slowed those leaves' edges           leaf buffer of its nearest register
ir                   M5 and M6 straps 10.8 um apart                   M5 to M7 at 5.4 um, M9 at 10.8 um
rtl                  not found                                        --
utilization (own)    52.1%: 4,119 of 5,294 hold buffers on scan links hold margin 10 ps in place of 15
==================== ================================================ ===========================================

The mesh was chosen from a grid analysis of the tree-stage database of this pass,
with the cell powers of the sign-off workload and the same via and layer
resistances, fed at the M9 pins. The sign-off figure on the final database was
1.60%, and the same analysis read 1.55% on the tree stage with the old mesh:

=================================================== =========
Mesh change (tree-stage database)                   VDD drop
=================================================== =========
none                                                1.55%
SRAM M5 straps 0.216 um at 2.7 um                   1.53%
that, RRO M6 at 2.7 um, M9 at 10.8 um               1.49%
M8 at 7.2 um, M9 at 10.8 um                         1.44%
M7 at 5.4 um, M8 at 7.2 um, M9 at 10.8 um           1.33%
core M5 and M6 at 5.4 um                            0.77%
that, M9 at 10.8 um                                 0.74%
that, M7 at 5.4 um (chosen)                         0.57%
that, M8 at 7.2 um (VSS 0.58%)                      0.55%
=================================================== =========

The drop sits in the thin M5 and M6 mesh, not at the top layers or over the
SRAMs. A deck run on a strip of the GDS across the RRO pin row (x 100 to 168 um,
y 106.5 to 109 um) found ``M4.W.5`` at the pin via, as on the trial block. Its
other markers lay on via arrays cut by the strip's edge.

The own checks on the final database: SLVT 14.5%, at most 32 sinks on a register,
every port register within its window at SS and FF, the four-state run clean, and
utilization 52.1% against 52%. The scan shift check first read 16 empty chains,
because its tracer stopped at the hold buffers on the scan links; with the tracer
stepping through buffers, all 16 chains shifted on the routed block.
