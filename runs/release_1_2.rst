Release 1.2: area and power recovery
====================================

Release 1.1 (run 32) filled 52.4% of the core against the 52% target and drew
51.16 mW on the sign-off workload, against the plan's 50 mW. Release 1.2 is the
same RTL, model and testbench built again from synthesis, with the scan-enable
distribution and the clock-tree leaves sized for what they drive. Its ports,
pins, pin order and outline are those of release 1.0, so that the SoC can take
it in place of 1.0 unchanged.

Where the area and power went
-----------------------------

Run 37 is a set of sessions on run 32's final databases of releases 1.0 and 1.1.
``scripts/area_power_classes.py`` sorts every cell into one class, by what drives
or names it, and sums the per-cell power of sign-off's workload run
(``power/instances.tsv`` of each release's sign-off in run 32). Taps count in the
utilization and are shown for that reason. The SRAM figure is the Liberty part
alone; sign-off adds the specification's 18 mW to it.

.. code-block:: text

   openroad -python scripts/area_power_classes.py build/eco/final.odb \
       --synth build/eco/src/build/flow/synth.v build/flow/synth.v --prefix eco11_ \
       --power build/signoff/eco/power/instances.tsv

========================== ====== ============ ============ =========== ===========
Class                      Cells  1.0 (um2)    1.1 (um2)    1.0 (mW)    1.1 (mW)
========================== ====== ============ ============ =========== ===========
Logic from synthesis       48,498 6,566.1      6,657.0      12.264      12.242
Register clones            722    151.2        169.8        0.654       0.689
Clock tree                 394    103.4        103.4        3.806       3.834
Clock-tree dummy loads     311    40.5         40.5         0.283       0.284
Scan-enable distribution   418    124.1        124.4        0.000       0.000
Hold buffers               1,476  104.8        107.6        0.045       0.051
Other repeaters            2,131  184.7        187.9        1.544       1.544
Port buffers               510    37.2         37.2         0.388       0.386
Scan lockup latches        37     8.1          8.1          0.028       0.028
Taps                       2,219  64.7         64.7         0.000       0.000
All cells                  56,716 7,384.9      7,500.6      19.012      19.059
SRAM (Liberty part)                                         14.098      14.098
========================== ====== ============ ============ =========== ===========

Cell counts are release 1.1's. Leakage is 0.095 mW of the cells' 19.06 mW, so
threshold-voltage choices hardly move the power, and the 11.7% SLVT share costs
none of the area. Sign-off groups the same 1.1 power as 4.12 mW of clock network,
6.84 mW of registers, 8.10 mW of combinational logic and 32.10 mW of SRAM, with
0.74 mW of leakage in all.

To meet 52% the cells (taps apart) may take 7,337.7 um2, 98.2 um2 below 1.1. The
plan's 50 mW needs 1.16 mW less. The classes that a recovery can reduce are these:

- The scan-enable distribution, 124.4 um2 of ``BUFx16f`` (308), ``BUFx12f`` (82) and
  ``BUFx6f`` (28) for a net that is constant in functional mode. It draws no
  workload power. A tree of ``BUFx2`` and ``BUFx3`` needs about a quarter of the
  area, so about 90 um2 can go.
- The clock-tree leaves, 334 ``BUFx12f`` that drive 4 to 25 fF each. ``BUFx6f``
  leaves give back 39 um2 and part of the 3.83 mW of the tree, whose buffers
  switch at the full clock rate.
- The dummy loads (40.5 um2, 0.28 mW) balance the leaves and stay, because
  release 1.1's register skew leaves 7.8 ps of the 50 ps window at SS and 11.5 ps
  at FF (``eco_1_1.rst``).
- Hold buffers are already the smallest size the flow allows (``BUFx2``, since the
  ``HB*xp*`` cells are kept out of placement). Their number follows the hold
  repair, whose 10 ps margin the 1.0 hold target of +4.2 ps needs.
- Port buffers, register clones and lockup latches are required by sign-off, by the
  32-sink limit and by the chains.

Scan enable
-----------

``flow/lib/place.tcl`` lifts the case analysis on ``scan_en`` and runs
``repair_design`` once more, because the resizer leaves a constant net alone.
Free to choose, the resizer took ``BUFx16f`` for most of the 5,471 scan-enable
loads and ``BUFx12f`` for most of the rest. The routing stage and the routed repair
lift the case analysis in the same way and kept the sizes. The loads and edges
that the repair sized the tree for, read at SS on each release's final database by
``scripts/report_scan_enable.tcl``:

=========== ============ ============= ============= ===================
Release     Buffers      Load          Median load   Worst edge at loads
=========== ============ ============= ============= ===================
1.1         308 BUFx16f  16.1-64.2 fF  19.1 fF       241.3 ps
1.1         82 BUFx12f   10.5-51.1 fF  15.5 fF       278.8 ps
1.1         28 BUFx6f    10.5-59.1 fF  12.7 fF       272.0 ps
1.2         390 BUFx3    2.0-40.5 fF   18.8 fF       231.7 ps
=========== ============ ============= ============= ===================

A ``BUFx3`` drives the same loads with the same edges, which the wires to the SE
pins set rather than the driver, so the larger sizes bought nothing. In shift
``scan_en`` is 1 and in functional mode 0, so no path from it is timed in either
mode, and a 100 MHz test needs only the 320 ps slew limit at the SE pins, with 8 ns
of the 10 ns cycle to settle when the tester changes it.

Timed with the case analysis lifted and the budget of every other shift input (0
to 2 ns from the mean register clock arrival), ``scripts/report_scan_enable.tcl``
finds the released tree too fast rather than too slow. On run 32's databases a
``BUFx16f`` next to the port reaches SE pins before the clock reaches their flops,
and 10 endpoints miss hold in each release, setup holding with over 6 ns to spare:

=========== ========== ============ ============ ==============
Release     Corner     Endpoints    Worst setup  Worst hold
=========== ========== ============ ============ ==============
1.0         SS         5,471        +6,074.6 ps  -18.1 ps
1.0         FF         5,471        +6,842.8 ps  -11.0 ps
1.1         SS         5,521        +6,076.8 ps  -17.3 ps
1.1         FF         5,521        +6,851.7 ps  -10.2 ps
=========== ========== ============ ============ ==============

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_viterbi_detector.survivor[48]$_DFFE_PP_
      4.7  148.4 v scan_en (in)
     15.5  163.9 v wire5166/Y (BUFx16f_ASAP7_75t_R)
      6.6  170.5 v u_viterbi_detector.survivor[48]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
            -11.0   slack (VIOLATED)

These stand as a listed miss of releases 1.0 and 1.1, which stay as released. The
check was not run on earlier passes.

Clock-tree leaves
-----------------

``scripts/clock_sizing.tcl`` reads run 32's release 1.0 final database with its
SPEF at one corner, sorts the tree buffers by level above the registers, and
resizes one level in place to read the edges and the register arrivals again. The
wires stay those routed for ``BUFx12f``, so the figures are estimates for a tree
that would be built with the smaller leaves.

===================== ======== ============= ================= ==================
Case                  Corner   Leaf loads    Worst leaf edge   Register spread
===================== ======== ============= ================= ==================
As built, ``BUFx12f`` TT       3.9-24.8 fF   35.5 ps           36.1 ps
Leaves ``BUFx6f``     TT                     47.1 ps           32.7 ps
Leaves ``BUFx4f``     TT                     60.8 ps           --
As built              SS       3.8-24.1 fF   43.3 ps           35.5 ps
Leaves ``BUFx6f``     SS                     62.6 ps           31.3 ps
Leaves ``BUFx4f``     SS                     84.7 ps           35.4 ps
As built              FF       4.2-25.9 fF   32.1 ps           37.7 ps
Leaves ``BUFx6f``     FF                     39.7 ps           33.9 ps
Level 2 ``BUFx8``     TT       2.6-76.5 fF   105.3 ps (leaf    35.6 ps
                                             inputs)
===================== ======== ============= ================= ==================

The clock-pin limit is 60 ps at TT, so the leaves take ``BUFx6f``, which keeps
13 ps, and ``BUFx4f`` would break it on the heaviest leaf. The 30 level-2 buffers
drive up to 76 fF and keep ``BUFx12f``. Above them only 25 buffers remain, whose
resizing would save 2 um2.

Router fault of runs 34 and 36
------------------------------

Run 38 settled why a new router session read the recovered database as open
(``router_case.rst``). The database was not open: sign-off's ``routing`` check
finds 0 opens and 0 shorts on it, but 21,501 rule markers. The recovery stage
wrote it after ``extract_parasitics``, which rewrites every wire and drops the
router's patches, while every other routed stage writes first. A copy of run 32's
fix stage database with one buffer resized and its nets routed again passes the
check with no marker when written before extraction, and a new router session
reads it clean. Written after extraction, the same case gives 21,419 markers, and
a new router session lists 9,487 unreached pins and stops with signal 11, as run
36 did. Resized cells whose pins no longer meet their wires do open nets, 1,198 of
them with all of run 35's sizes, but only while the nets are not routed again.

Method
------

The third attempt rebuilds the patched RTL from synthesis rather than recovering
area on the routed 1.1 database, for four reasons:

- Most of what can go is in two classes that placement and the tree stage build:
  the scan-enable distribution (124 um2) and the clock-tree leaves (39 um2 to
  win). Sizing them where they are built costs no routing, while both failed
  attempts had to size routed cells and route their nets again among laid wires.
- A routed recovery must keep every wire of a released database, which is what
  made runs 33 to 36 leave slew misses behind.
- Release 1.0 took about 70 minutes from synthesis to its final database in run
  32, so a whole build fits beside the other releases' builds.
- The netlist is that of the ECO's copy, the patched RTL synthesized, which
  ``equiv`` already compares release 1.1 with.

The 1.2 flow (``flow/release_1_2/``, ``flow/release_1_2.mk``) runs release 1.0's
synthesis, floorplan, pins, grid and finishing scripts unchanged, so that the
outline, pins and pin order equal 1.0's, and its own copies of the placement, tree
and routing scripts with these changes:

- Placement, global routing and the routed repair keep ``BUFx4`` and larger
  buffers and inverters out of the scan-enable repair (``repair_scan_enable`` in
  ``settings.tcl``), and repair every other net first with the case analysis in
  place.
- The tree stage builds the same ``BUFx12f`` tree and then takes every leaf whose
  loads are register clock pins and dummy loads alone to ``BUFx6f``. The first
  version of this step also took the drivers of the clock gates, which the review
  found (C2 in ``doc/design_review.rst``) and which was fixed before the tree of
  run 40 was built.
- After the routed repair, hold is repaired once more in a session that loads FF
  alone, as sign-off times it, and the nets of the new buffers are routed again
  (``route_hold.tcl``). This stage was added during run 40, below.

Hold repair and the threshold-voltage mix stay as in release 1.0. Hold buffers
are already ``BUFx2``, and leakage is 0.5% of the cells' power, so neither offers a
saving worth its risk to the hold and setup margins that 1.2 must keep.

Build
-----

Run 39 took the 1.2 flow of ``4d7d87b`` and ``e840a38`` from the ECO copy's
netlist to detailed routing in a build clone, to judge the changes at placement
and global routing before the release build. Its figures at each stage equal run
40's below, and its detailed route was stopped in its first pass, when it and a router
session of run 38 had left 2 GB of the machine's memory free.

Run 40 is one ``make -j3 -k signoff SIGNOFF_FLAGS=--record`` of releases 1.0, 1.1
and 1.2 on a clean clone of ``119d91f`` with an empty build folder. After the
placement of both builds it was stopped, the clone was pulled to ``353587e``,
which makes every stage that runs the detailed router take one lock, and the make
was started again. It kept the finished stages, whose inputs had not changed. The
1.2 routed repair then failed its one-corner check at FF (hold -0.8 ps), which led
to the hold stage at FF alone (``4a53d15``). The clone was pulled to that commit,
the repair stage's database and SPEF were renamed ``route_repair.odb`` and
``route_repair.spef``, which the split rule now writes, and a second make in the
same clone, ``make -o build/r12/route_repair.odb -k signoff-1.2
SIGNOFF_FLAGS=--record``, finished release 1.2 while the first went on with 1.0
and 1.1. The views of 1.2 were committed (``00a35e2``) and pulled into the clone
three seconds after its sign-off began.

======================= ================================ ================================
Stage                   1.0 (run 40, as run 32)          1.2 (run 40)
======================= ================================ ================================
Placement               7,191 um2, +21.7 ps              7,082 um2, +7.1 ps
Clock tree              7,265 um2, +10.8 ps,             7,124 um2, +11.2 ps,
                        hold -94.1 / -81.1 ps            hold -45.6 / -89.4 ps
Global route            7,379 um2, +5.8 ps,              7,211 um2, +5.2 ps,
                        1,363 hold buffers               1,024 hold buffers
Detailed route          +0.1 ps, 0 markers               +13.7 ps, 0 markers
Routed repair, checked  +16.1 ps SS, +4.2 ps FF,         +20.5 ps SS, -0.8 ps FF
one corner at a time    1,438 hold buffers               (failed), 1,088 hold buffers
Hold at FF alone        --                               22 cells, 44 nets routed again,
                                                         +20.6 ps SS, +8.1 ps FF
Final                   55,522 cells, 7,385 um2, 51.9%,  55,093 cells, 7,218 um2, 51.3%,
                        SLVT 10.7%                       SLVT 13.3%
======================= ================================ ================================

Areas include the 64.7 um2 of taps, slacks are setup at SS, and hold is given at
SS and FF. The routed repair of 1.0 read -34.9 and -3.2 ps of hold in its
two-corner session and passed at each corner alone. That of 1.2 read +16.9 and
+8.3 ps in its session and failed at FF alone, on input ports:

.. code-block:: text

   flow: route_eco WNS 20.5 ps, TNS 0.0 ps, hold 16.9 ps at SS and 8.3 ps at FF
   flow: route_eco at fast: setup 243.7 ps, hold -0.8 ps, 0 slew and 0 load misses
   Error: route_eco_check.tcl, 45 flow: route_eco not clean at fast (hold), kept as route_eco_unchecked.odb

   Startpoint: scan_in[15] (input port clocked by core_clk)
   Endpoint: u_tap_memory.wd_q[103]$_DFFE_PP_
    134.7  134.7   clock network delay (propagated)
     -0.8   slack (VIOLATED)

The port budgets count from a register that the constraints choose at the mean
clock arrival of the corners loaded, so a session with both corners times the
input ports against another reference than sign-off, which loads one. The hold
stage repairs at FF alone with 8 ps of margin:

.. code-block:: text

   flow: route_hold at FF before: setup 243.7 ps, hold -0.8 ps
   flow: route_hold 22 cells new or resized
   flow: route_hold at FF after: setup 243.8 ps, hold 8.1 ps
   flow: route_eco at slow: setup 20.6 ps, hold 20.3 ps, 0 slew and 0 load misses
   flow: route_eco at fast: setup 243.8 ps, hold 8.1 ps, 0 slew and 0 load misses

Sign-off and own checks
-----------------------

Release 1.2's sign-off in run 40 began three seconds before its views were pulled
into the clone, and ``rebuilt`` found no committed abstract. It ran again on the
same build once they were, with ``--record`` (``build/signoff/r12_record``), and
once more with ``--release``. The first pair of those runs failed the bench on 6
of 15 runs (``tap_store`` could not be read) and was stopped: ``make signoff-1.2``
had gone on to the ``rtl`` stand-in, whose make copied the project into
``build/eco/src`` again, since the tracked files had changed with the pull of the
pending row, and the copy then held the unpatched model's vectors. ``eco-src`` now
writes the patched vectors whenever it copies (``f9d8a54``), ``make eco-cases``
wrote them again in the clone, and both runs were started again. The first run's
lines:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 174 s
   PASS  slack        36 of 36 items passed, 452 s
   PASS  clocks       16 of 16 items passed, 757 s
   PASS  power        3 of 3 items passed, 674 s
   PASS  equiv        6 of 6 items passed, 734 s
   FAIL  rtl          4 of 6 items passed, 2319 s
           fail outputs: 1 of 426 outputs differ from the RTL: s_axi_bresp[1]
           fail registers: 4253 of 5346 registers' next states differ from the RTL: ...
   PASS  goals        6 of 6 items passed, 0 s
   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/1.2/sdm_lane.lef
   SIGNOFF FAIL sdm_lane_1_2 (not signed off): 27 passed; failed: rtl, rebuilt; ...

``rtl`` fails on 1.2's register clones as it does on 1.0's and 1.1's, and its
'tool:' row was extended to 1.2 with these figures (``4733cf7``) before the run
with ``--record``. The stand-in, ``rtl`` on 1.2's floorplan database, passed in
``make signoff-1.2`` (7 of 7 items). The run with ``--record`` on the committed
views gave the recorded verdict and wrote release 1.2's 15 figures into
``signoff.csv``:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  bench        15 of 15 items passed, 866 s
   OPEN  rtl          4 of 6 items passed, 2247 s
           fail outputs: 1 of 426 outputs differ from the RTL: s_axi_bresp[1] [open: tool: ...]
           fail registers: 4253 of 5346 registers' next states differ from the RTL: ...
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN sdm_lane_1_2 (not signed off): 28 passed; open: rtl; not applicable: lock, antenna, levels, faults, record

``signoff run --release`` on the same build, where no pending row counts, failed on
``rtl`` alone:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 2623 s
   SIGNOFF FAIL sdm_lane_1_2 (not signed off): 29 passed; failed: rtl; not applicable: lock, antenna, levels, faults

The own checks on 1.2's final database and views, all from ``make signoff-1.2``:

========================================= ==========================================
Check                                     Result
========================================= ==========================================
Utilization                               51.3%, allowed 40% to 52%
SLVT share                                13.3%, at most 32%
Register sinks                            32 at most, 0 over
``core_clk`` skew, SS and FF              32.8 ps and 23.1 ps, window 50 ps
``core_clk`` port registers, SS and FF    16.8 ps and 11.2 ps from the mean
``ctrl_clk`` skew, SS and FF              30.9 ps and 27.3 ps
Four-state reset run                      RTL and netlist pass
Scan shift                                16 chains shift, 5,485 flops, 32 latches
View arcs                                 every signal pin has its arcs, 4 models
Control-port hold at FF                   +9.8 ps
Read-back of two lanes                    ran at SS and FF
Supply hookup of two abutted lanes        76 pins joined, no short
LEF pins against release 1.0              840 pins, 0 differences
Scan-enable timing, SS and FF             hold -31.5 ps and -18.0 ps on 10 SE pins
========================================= ==========================================

The scan-enable check fails on 1.2 as on 1.0 and 1.1, and worse. The 10 SE pins
that miss hold sit on the port net itself, ahead of the tree, so ``scan_en``
reaches them 28.6 ps after the mean register clock arrival at SS, while their
flops are clocked 40 ps later than the reference register:

.. code-block:: text

   Endpoint: u_viterbi_detector.survivor[247]$_DFFE_PP_
     28.6  260.6 v scan_en (in)
      0.0  260.6 v u_viterbi_detector.survivor[247]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
      2.7  272.1 ^ u_viterbi_detector.survivor[247]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -31.5   slack (VIOLATED)

No repair reaches these paths, because every stage holds ``scan_en`` by case
analysis while it repairs hold. The fix is to lift the case analysis for the hold
repair at FF alone, as for the slew repair, which puts hold buffers between the
port and those pins. It was not built in this release, because it reroutes the
block's repair and needs a new build, views and sign-off. The miss stands for
releases 1.0, 1.1 and 1.2 in ``signoff/pending``.

Before and after
----------------

Areas of the final databases, taps included. Power is that of each release's
sign-off workload, the SRAM line being the Liberty part, to which sign-off adds the
specification's 18 mW.

========================== ======= ========== ========== ========= ========= =========
Class                      Cells   1.1 (um2)  1.2 (um2)  Change    1.1 (mW)  1.2 (mW)
                           in 1.2
========================== ======= ========== ========== ========= ========= =========
Logic from synthesis       47,326  6,657.0    6,542.6    -114.4    12.242    12.273
Register clones            693     169.8      159.4      -10.4     0.689     0.665
Clock tree                 412     103.4      69.2       -34.2     3.834     3.047
Clock-tree dummy loads     305     40.5       40.1       -0.4      0.284     0.234
Scan-enable distribution   390     124.4      34.1       -90.3     0.000     0.001
Hold buffers               1,110   107.6      80.9       -26.7     0.051     0.037
Other repeaters            2,096   187.9      183.1      -4.8      1.544     1.508
Port buffers               510     37.2       37.2       0         0.386     0.387
Scan lockup latches        32      8.1        7.0        -1.1      0.028     0.027
Taps                       2,219   64.7       64.7       0         0         0
All cells                  55,093  7,500.6    7,218.3    -282.3    19.059    18.178
SRAM (Liberty part)                                                14.098    14.098
========================== ======= ========== ========== ========= ========= =========

The savings by cause:

- Scan-enable distribution, 90.3 um2: ``BUFx3`` instead of ``BUFx16f`` and
  ``BUFx12f``. It drew no workload power before or after.
- Clock-tree leaves, 34.2 um2 and 0.79 mW: 334 leaves of ``BUFx6f``. The tree is
  the largest power saving, since its buffers switch every cycle.
- Logic from synthesis, 114.4 um2: the new next-state cones of the tap registers
  are synthesized with the rest of the RTL, where release 1.1 placed the cones
  synthesized alone into the 1.0 layout and repaired them there. The ECO's logic
  was 90.9 um2 over release 1.0's, 1.2's is 23.5 um2 under it.
- Hold buffers, 26.7 um2: 1,110 against 1,476.

``core_clk`` skew came down from 42.2 ps (1.1) to 32.8 ps at SS. Sign-off:

==================== ============ ============ ============
Figure               1.0          1.1          1.2
==================== ============ ============ ============
Setup, SS            +16.1 ps     +16.3 ps     +20.6 ps
Hold, FF             +4.2 ps      +9.0 ps      +8.3 ps
Cell area            7,320.2 um2  7,435.9 um2  7,153.6 um2
Utilization          51.9%        52.4%        51.3%
Power                51.11 mW     51.16 mW     50.28 mW
Clock network power  4.09 mW      4.12 mW      3.29 mW
Clock-pin slew, TT   35.5 ps      35.8 ps      45.0 ps
==================== ============ ============ ============

1.0 and 1.1 are run 32's sign-off figures, 1.2 run 40's. Run 42 rebuilt all three
with the same figures (``rebuilds.rst``), and the worst func setup path at SS
(+20.6 ps, Viterbi path metric to decision) and hold path at FF (+8.3 ps, the RRO
address register to the RRO SRAM) of its 1.2 sign-off are in
``release_1_2/worst_setup_ss.txt`` and ``release_1_2/worst_hold_ff.txt``; run 40's
reports gave the same two paths line for line. The plan's 50 mW is not
reached, with 0.28 mW left. The SRAMs take 32.1 mW of the 50.28, and of the cells'
18.18 mW the registers and logic from synthesis take 12.27 mW. What is left to win
lies in the tree above the leaves and in its dummy loads (0.23 mW), whose removal
would cost skew margin, and was not tried.

Not checked
-----------

- The clock-sizing sessions of run 37 resize cells on wires routed for other
  sizes; the 1.2 tree was judged on its own routed block only.
- ``rtl`` on the final netlist fails for 1.2 as for the other releases.
- The scan-enable hold repair was not built here (above); release 1.3 builds it
  (``release_1_3.rst``).
- ``cells_moved`` has no goal in the 1.2 configuration, because a rebuild places
  every cell anew; ``frozen`` holds the ports, pins, pin order and outline instead.
- Run 40's release 1.1 half stopped in its repair stage, killed for memory
  (``rebuilds.rst``), so run 40 holds no rebuild of release 1.1.
