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
=================================== ========== ========= ========= ========= ======== ============ ====== ==========

Hold buffers at global route: 1,917, 202 of them on scan links alone (third pass
1,854 and 209). The detailed route took 61 minutes at 8 threads, with 13,208,
1,479, 866, 8, 1, 1 and 0 violations after its iterations; the third pass's lost
15 ps of setup there, this one 3.5 ps.
