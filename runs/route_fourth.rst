Fourth pass: tree stage fixes
=============================

The third pass left two clock-tree faults of the flow's own and two own checks
that failed on it (``route_third.rst``). This pass fixes the tree stage and runs
again from it; synthesis, floorplan and placement are the third pass's.

Causes read from the third pass
-------------------------------

Lockup latches. ``reorder_scan_chains`` moves each lockup latch to its segment's
new last flop, but the latch kept the leaf clock net that the tree had given it at
its old place, so its clock wire ran back to that leaf's buffer: up to 134.9 um
(``scan_lockup4_3``), 5 of 37 latches over 20 um, and 110.7 ps of clock slew at TT
on two of them. The reorder now also moves the latch's clock pin to the leaf net
of the segment's last flop, which launches into it.

Register skew. The own clock check put ``core_clk`` skew at 83.7 ps at SS. The two
latest clock pins were those two latches (339.7 and 363.6 ps); without them the
registers spread over 279.9 to 335.1 ps. The latest group (329 registers of the bus
crossing and the memory bridge) hung under ``clkbuf_3_2_0_clk_regs``:

.. code-block:: text

    25   90.2  111.2   45.5  238.5 ^ clkbuf_3_2_0_clk_regs/Y (BUFx12f_ASAP7_75t_L)
    24   14.3   26.2   95.5  334.0 ^ clkbuf_leaf_29_clk_regs/Y (BUFx12f_ASAP7_75t_L)

That buffer drove 22 leaf buffers and three of the SRAM clock buffers that the
flow adds after the tree. Each SRAM buffer stood at its SRAM's clock pin, so the
wire to it, up to 41 um, hung on the level-3 net. The SRAM buffers now stand
beside the leaf buffer whose input they share, and the long wire hangs on their
own output.

Scan chain 8. The shift simulation of the third pass's final database shows chain
8 shifting its pattern through in 341 cycles, inverted, as its length asks. The
check's tracer followed one buffer from the chain's last flop to the scan output,
and chain 8 ran through a slew buffer of the repair stage ahead of the port buffer,
so the tracer found no port and failed the chain. It now walks every buffer on
the way. On the third pass's final database the check passes all 16 chains, and its
self-test on the placed database still fails the chains that it breaks (SI looped
back to QN on chain 5, SE held low on chain 9): 3 of 3 cases pass.

The clock check read placement estimates of the wires on a routed database too.
It now reads the SPEF when given one, and ``make signoff`` gives it the final
database's. On the third pass's final database it then reads 70.4 ps at SS and
61.9 ps at FF.

Tree stage trial
----------------

On the third pass's placed database, the new tree stage (4 threads, then the pass
itself at 8 with the same figures) gave, with placement estimates of the wires:

=============================== ================= =================
At the tree stage               Third pass        This pass
=============================== ================= =================
``core_clk`` skew, SS           83.7 ps           51.4 ps
``core_clk`` skew, FF           68.9 ps           50.3 ps
Latches over 20 um from leaf    5 of 37           1 of 37
Farthest latch                  134.9 um          22.0 um
WNS after setup repair          +10.1 ps          +10.1 ps
Cells                           53,967            53,967
=============================== ================= =================

Moving the SRAM buffers took 5 ps off the latest group, not the 30 ps expected:
``clkbuf_3_2_0_clk_regs`` still drives 82.4 fF with 102 ps of slew, most of it the
22 leaf buffers and their wires. Sizing that buffer and its neighbour under
``clkbuf_3_5_0`` up to ``BUFx16f`` or ``BUFx24`` in a scratch session gave 47.4 to
47.6 ps; within the branches the leaves still spread by up to 39 ps (heavily
loaded leaves behind a slow edge). That sizing is not in the flow.

Routing
-------

The pass ran in a clean clone of commit ``022241b`` with the third pass's
synthesis, floorplan and placed databases copied in, and ``make -o
build/flow/place.odb final views`` at the default 8 routing threads. The placed
database is taken as it stands (``-o``) because its inputs differ from the third
pass's only in ``flow/lib/scan_stitch.tcl``, where the changed procedure runs at
the tree stage.

=================================== ========== ========= ========= ========= ======== ============ ====== ==========
Stage                               WNS (ps)   TNS (ps)  Hold SS   Hold FF   Overflow Router DRC   Cells  Cell area
=================================== ========== ========= ========= ========= ======== ============ ====== ==========
Tree built, before repair           -45.9      -516.2    -95.7     -120.6    --       --           53,967 7,335 um2
Tree stage, setup repaired          +10.1      0.0       -95.7     -120.6    --       --           53,967 7,335 um2
Global route, before repair         -28.9      -769.8    -65.0     -69.8     0        --           53,967 7,335 um2
Global route, after repair          +5.1       0.0       +10.5     +8.9      0        --           55,997 7,495 um2
Detailed route, extracted           +1.6       0.0       +14.2     -1.9      --       0            55,997 7,495 um2
Routed repair to 15 ps              +4.1       0.0       +26.7     +9.4      --       0            56,096 7,503 um2
=================================== ========== ========= ========= ========= ======== ============ ====== ==========

Hold buffers at global route: 1,917, 202 of them on scan links alone (third pass
1,854 and 209). The detailed route took 61 minutes at 8 threads, with 13,208,
1,479, 866, 8, 1, 1 and 0 violations after its iterations; the third pass's lost
15 ps of setup there, this one 3.5 ps.

Up to detailed routing, the hold figures come from one session with both corners
loaded, as the flow repairs; the repair row gives each corner from a session with
that corner alone. The routed repair changed 133 cells and rerouted 312 nets in 42
minutes (429, 50, 46, 2 and 0 violations), and its own check passed at both
corners:

.. code-block:: text

   flow: route_eco at slow: setup 4.1 ps, hold 26.7 ps, 0 slew and 0 load misses
   flow: route_eco at fast: setup 201.3 ps, hold 9.4 ps, 0 slew and 0 load misses

The session with both corners loaded read the same database at -32.4 ps of hold
at SS, the generated-clock latency mix that ``route_third.rst`` describes.
Hold buffers after the repair: 2,014, 220 of them on scan links alone.

Against the third pass, setup at SS is +4.1 ps (+2.8) and hold at FF +9.4 ps
(+1.3); the second pass's +19.3 ps of setup is not reached, for the reason that
``route_third.rst`` gives (the Viterbi ACS loop built in full). Hold at FF is above
the second pass's +5.4 ps.

Sign-off
--------

Before the whole run, ``--only clocks`` on the final database, with the third
pass's pending rows still in place, failed only because its clock slew row no
longer had a miss under it:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 630 s
           fail pending/slew/*: nothing fails under the pending row sdm_lane:clocks:slew/*: remove the row

The row was removed (with the own row of the scan shift, commit ``65b1785``), the
views of this build were copied to ``views/`` by ``make handoff`` (commit
``3e574e4``), and the clone was pulled to that commit. The whole run was ``make -o
build/flow/place.odb signoff SIGNOFF_FLAGS=--record NUM_CORES=8``. Make rebuilt no
stage and ran the sign-off command and the own checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 242 s
   PASS  clocks       16 of 16 items passed, 771 s
   PASS  ir           2 of 2 items passed, 1415 s
   PASS  drc          3 of 3 items passed, 1562 s
   OPEN  rtl          4 of 6 items passed, 3672 s
           fail outputs: 2 of 426 outputs differ from the RTL: s_axi_bresp[1], s_axi_rresp[1] [open: tool: ...]
           fail registers: 4235 of 5261 registers' next states differ from the RTL: ... [open: tool: ...]
   figures: ... cell_area_um2=7438.1 wire_length_um=3.4748e+05 power_mw=51.781 period_ns=1
            setup_slack_ns=0.007514 hold_slack_ns=0.009373 ...
   SIGNOFF OPEN sdm_lane (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna,
            levels, faults, record

Every other check passed, among them electrical, routing, lvs, crossings
(functional mode; the check reports that shift mode only shifts scan chains and
was not searched), equiv, gatesim, bench, mutants, coverage and rebuilt. Static
drop is 0.57% on VDD (4.02 mV) and 0.64% on VSS (4.47 mV).

Sign-off's worst setup path at SS (+7.5 ps) starts at the ``wedge_ready`` port and
runs through two hold buffers, the port buffer and a buffered net of 68 loads into
the result FIFO's ``head_data[16]`` (``fourth_pass/worst_setup_ss.txt``). The two hold buffers, which
the port's hold budget at FF asked for, cost it 56 ps at SS. The worst hold path at
FF (+9.4 ps) runs from an ADC sample register into the interpolator's product
register (``fourth_pass/worst_hold_ff.txt``).

Own checks on the final database:

.. code-block:: text

   FAIL utilization: 52.4%, allowed 40% to 52%
   PASS slvt: 10.4% of the standard cells, at most 32% allowed
   PASS sinks: at most 32 sinks on one register (u_wedge_sequencer.burst_select\[0\]$_SDFFE_PN0P__clone4), 0 registers over 32
   FAIL skew core_clk SS: 61.0 ps over all registers, window 50.0 ps
   FAIL skew core_clk FF: 61.2 ps over all registers, window 50.0 ps
   PASS xprop rtl
   PASS xprop netlist
   scan_shift: PASS, 16 chains shift

The own checks of utilization and skew fail as listed in ``signoff/pending``.
Skew on the extracted final database is 61.0 ps at SS and 61.2 ps at FF (the
third pass's final database read 70.4 and 61.9 ps the same way); port registers
stay within their windows (farthest 29.8 ps from the mean at SS).

The recipe's own make for the view check, the port hold report and the read-back
did not get make's ``-o``, which make does not pass down, so it found the placed
database older than its changed inputs and began to place the block again. It was
stopped by hand in initial placement, before it wrote any database, and the three
targets were run again with ``make -o build/flow/place.odb check-views port-hold
readback``. The recipe now passes ``KEEP`` on to its own makes as ``-o``.

.. code-block:: text

   check_view_arcs: PASS: every signal pin has its arcs, models 4
   port_hold: worst control-port hold slack at FF 12.5 ps

The port hold report (``fourth_pass/port_hold_ff.txt``) gives +12.5 ps on the
AXI4-Lite inputs (``s_axi_awaddr[15]``), +19.4 ps on ``ctrl_rst_n`` and +10.1 ps
on ``adc_data``, each launched from the ``clk`` input. The read-back of two lanes
gives a ``clk`` tree path of 185.1 to 270.4 ps at SS and 114.3 to 189.7 ps at FF,
and the bus hop between abutted lanes +536.9 ps of setup at SS and +111.9 ps of
hold at FF.

DRC draws of this layout beyond the default one are in ``drc_seeds.rst``: seeds 3
and 4 show the known ``M4.W.5`` markers at the RRO pin row and nothing else, and
the three draws reach 5 of the 72 target windows.

The stand-in for ``rtl``, ``make rtl-floorplan``, ran last in the recipe:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 403 s
           note: not a full proof: 47 of 16483 compare points rest on 20000 random cycles
           (u_interpolator.product[118], u_interpolator.product[119], u_interpolator.product[120] and 44 more)

The make ended with an error, as it must while own checks fail (utilization and
skew) and with the stopped sub-make.

What this pass did not do: the tree's leaf imbalance (the sizing trial above is
not in the flow), the utilization miss, the ``M4.W.5`` class at the RRO pins, and
the ``rtl`` check's handling of clones, which stays a 'tool:' row.
