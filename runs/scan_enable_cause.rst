Scan-enable hold on release 1.2
===============================

``make scan-enable-timing`` fails on release 1.2 (run 40), as it does on 1.0 and
1.1: 10 SE pins miss hold when ``scan_en`` is timed in shift with its case analysis
lifted and the shift budget of every other input. This record gives the cause,
from ``scripts/scan_enable_loads.tcl`` run on run 40's release 1.2 final database
and its extracted wires, one corner per session. The script times exactly as the
check does and lists every pin that the port net or its buffer tree reaches, with
its kind, the buffers between it and the port, its distance from the port pin and
the worst setup and hold of the paths through it. Excerpts are in
``runs/scan_enable_cause/``.

Loads
-----

``scan_en`` reaches 5,492 pins, and every one of them is timed at both corners.

==================================== ====== ============ ============ ============
Load                                 Pins   Hold SS      Hold FF      Setup SS
==================================== ====== ============ ============ ============
Scan flop SE on the port net         10     -31.5 ps     -18.0 ps     7,825.9 ps
Scan flop SE behind the tree         5,475  +20.3 ps     +11.5 ps     5,403.7 ps
Unit clock gates, test enable        2      +509.4 ps    +291.8 ps    6,799.2 ps
Control-clock gate, test enable      1      +731.4 ps    +419.2 ps    6,934.0 ps
SRAM chip-enable gates               4      +503.3 ps    +265.4 ps    5,294.2 ps
==================================== ====== ============ ============ ============

Each figure is the worst of its group. The four chip-enable gates serve the five
SRAMs, since synthesis shares one gate between the two tap SRAMs, whose enables
are the same term. The clock gates and chip-enable gates sit 8 to 35 buffers down
the tree and pass by hundreds of picoseconds.

The 10 pins on the port net
---------------------------

The port net carries two ``BUFx3`` roots of the tree and the SE pins of 10
survivor flops of the Viterbi detector, which lie 26 to 34 um from the pin at
(181.16, 0.10) um. The delay that each needs is its miss, since the 10 ps hold
uncertainty is already in the check.

======================== ========== ============ ============
Flop (SE pin)            Distance   Needs at SS  Needs at FF
======================== ========== ============ ============
``survivor[247]``        26.4 um    31.5 ps      18.0 ps
``survivor[181]``        27.5 um    30.9 ps      17.1 ps
``survivor[245]``        27.3 um    30.9 ps      17.2 ps
``survivor[243]``        28.5 um    30.8 ps      17.1 ps
``survivor[179]``        29.4 um    30.7 ps      17.0 ps
``survivor[183]``        27.2 um    30.7 ps      17.0 ps
``survivor[209]``        33.8 um    28.0 ps      14.6 ps
``survivor[177]``        32.2 um    27.9 ps      14.5 ps
``survivor[246]``        31.6 um    27.9 ps      14.5 ps
``survivor[145]``        32.6 um    27.7 ps      14.3 ps
======================== ========== ============ ============

The worst path at SS is short. The budget counts from the mean register clock
arrival (232.0 ps, ``u_bus_crossing.fmt_out_data[2]``), the port net adds 28.6 ps,
and the new value reaches ``survivor[247]`` at 260.6 ps. That flop is clocked
behind the datapath clock gate at 272.1 ps, 40 ps after the mean, and the 10 ps
uncertainty and 10 ps library hold ask for 292.1 ps.

.. code-block:: text

   232.0 ^ u_bus_crossing.fmt_out_data[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0  232.0 v input external delay
    28.6  260.6 v scan_en (in)
     0.0  260.6 v u_viterbi_detector.survivor[247]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
    37.2  269.4 ^ clkbuf_leaf_123_dsp_clk/Y (BUFx6f_ASAP7_75t_L)
     2.7  272.1 ^ u_viterbi_detector.survivor[247]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         -31.5   slack (VIOLATED)

Every SE pin behind the tree is at least one ``BUFx3`` further on, 55 to 70 ps at
SS, so none of them misses.

Why they sit on the port net
----------------------------

The placement stage of release 1.2 (``flow/release_1_2/place.tcl``) buffers the
ports and then repairs the scan enable (``repair_scan_enable``). The port buffering
runs under the functional constraints, which hold ``scan_en`` at 0, and the
resizer's input buffering passes over an input that case analysis holds constant.
So ``scan_en`` is the one input without a buffer at its pin. The scan-enable repair
then lifts the case analysis and runs the resizer's slew and load repair with
``BUFx4`` and larger kept out. That repair splits the fanout from the driver
outwards and leaves on the driver's own net the loads that it can drive within the
limits. With no port buffer, the driver is the modelled ``BUFx2`` outside the
pin, and the loads that it keeps are the two roots and the 10 flops nearest the
pin. Releases 1.0 and 1.1 have no port buffer either, and their 10 pins that miss
hang one ``BUFx16f`` from the port, whose 15.5 ps is too little
(``runs/release_1_2.rst``).

Neither step is wrong in itself. No stage ever timed the result, because every
stage and both sign-off modes hold ``scan_en`` constant.

What follows
------------

The fix is release 1.3 (``runs/release_1_3.rst``). Its shift constraints time
``scan_en`` with the shift budget, and its ECO stage puts a port buffer on
``scan_en`` and repairs hold on the paths from it, one corner at a time.
