Release 1.1: stored taps that hold over a revolution
====================================================

Release 1.1 is a functional ECO on the routed 1.0 block. It changes the
equalizer's tap update so that a lane runs a whole revolution of 512 wedges on one
head and zone with the LMS and the tap store on and no reload. Release 1.0 lost its
first track ID within 6 to 38 wedges in such a run, and firmware had to reload a
tap word every 16 wedges.

Cause
-----

``model/tap_drift.py --trace`` prints every stored word of a run of wedges on
head 0, zone 0, with its gain at DC and at half the symbol rate and its response at
the preamble frequency. Every run below is 512 wedges at seed 5000 and the wedge
writer's default noise, unless a second seed is named. On the 1.0 model two
patterns walk:

- The phase at the preamble frequency. The timing loop locks on the preamble
  through the equalizer, so the two share that phase. Each wedge's LMS turns it a
  little to take up the loop's remaining phase error, and the loop locks around the
  turned taps in the next wedge. The turns add up: within 40 wedges the phase was
  +45 degrees at 1.000, +61 at 1.002 and -30 at 1.004 samples per symbol, and the
  first post-cursor reached -75. The direction follows the rate.
- The gain at half the symbol rate, one of the two nulls of the PR4 target, went
  from 128 to between 250 and 466, and the gain at DC moved less. The wedge's data
  give the LMS almost nothing to hold either.

A diagnostic edit between wedges (``--pin``, which sets the named mode of each
stored word back to the firmware word's and is no rule of the lane) shows which of
the two decides. Setting the phase back cut the lost wedges at 1.000 and 1.002 and
not at 1.004, where the even taps then walked; setting the Nyquist gain back alone
made every rate worse.

=============================== ============ ============ ============
Run (wedges lost of 512)        1.000        1.002        1.004
=============================== ============ ============ ============
1.0, tap store on               195          453          445
1.0, phase set back             16           58           372
1.0, Nyquist gain set back      430          454          485
1.0, both set back              302          6            6
1.0, firmware word every wedge  0            2            1
=============================== ============ ============ ============

Change
------

Rules tried, each as ``--trial`` of ``model/tap_drift.py`` on the 1.0 model:

=================== ============================================== ===== ===== =====
Trial               Rule                                           1.000 1.002 1.004
=================== ============================================== ===== ===== =====
``1.0``             one step a tap by the sign of its pull         195   453   445
``leak-all``        1.0 step, loaded taps one LSB toward zero      395   446   445
``pairs``           odd taps in pairs four apart                   87    3     4
``all-pairs``       odd taps in pairs four apart, even taps in     66    12    4
                    pairs two apart
``pairs-leak-even`` odd pairs, even taps one LSB toward zero at    2     1     0
                    load (release 1.1)
``pairs-leak-all``  odd pairs, every tap one LSB toward zero at    0     1     0
                    load
=================== ============================================== ===== ===== =====

The odd pairs remove the first cause outright: each pair takes a step from one tap
of ``c1 + c5 + c9`` or ``c3 + c7 + c11`` and gives it to another of the same sum,
so the quadrature part of the preamble response never moves. Pairs alone still
lost 87 wedges at 1.000, where the even taps walked with no pull back. Pairing the
even taps as well holds the DC and Nyquist gains but also the overall gain that
the LMS must adapt, and lost 66. A leak alone does nothing against the phase. The
leak of the even taps at load gives them the pull back that the data cannot. A leak
of every tap did as well in these runs, but it moves the odd sums, and with them
the phase, so the bound would no longer be exact. Release 1.1 takes
``pairs-leak-even``: the RTL adds the pairs and an increment at the load, and
nothing else in the block changes.

On the 1.1 model (``make eco-model-run``, which runs ``model/tap_drift.py`` in
the patched copy), no two lost wedges are in a row, the class sums stay exactly as
written, and the largest move of any stored tap from the firmware's word is 31 LSB.
The same wedges read with the firmware's word loaded at every wedge lose a similar
number, so the lane is at the model's floor of single track ID errors:

================================ ============ ============ ============
Run (wedges lost of 512)         1.000        1.002        1.004
================================ ============ ============ ============
1.1, tap store on, seed 5000     2            1            0
firmware word every wedge        0            2            1
1.1, tap store on, seed 7000     5            2            1
firmware word every wedge        4            2            2
1.0, tap store on, seed 7000     477          468          456
================================ ============ ============ ============

``make eco-model-run`` passes only if every wedge keeps its sync mark and track ID.
The model does not do that even with a reload at every wedge, so the run fails on
those single wedges and stands as a listed miss. A lost wedge there has
its sync mark and an invalid ID, and the same wedge without noise reads correctly.

The ECO
-------

The ECO starts from a rebuild of release 1.0 from synthesis on the build machine
(run 22 of ``runs/README.rst``). Its cell counts at every stage equal the fifth
pass's, its abstract and four Liberty models equal the committed views byte for
byte, and its sign-off run gave SIGNOFF OPEN with 29 checks passing (setup
+16.1 ps, hold +4.2 ps at FF, 51.1 mW), ``rebuilt`` 5 of 5, ``record`` 17 of 17,
and ``rtl`` open under its 'tool:' row with 4,235 of 5,261 registers and the same
two outputs.

``make eco`` works on a copy of the project in ``build/eco/src`` with
``eco/tap_rule.patch`` applied. The copy synthesizes the patched RTL with the 1.0
script (52,425 cells against 52,397), and ``flow/lib/eco_cones.py`` walks the D
input of each of the 120 tap registers back to registers, macros and ports in that
netlist. The walk stops at the same 264 source nets as in the 1.0 netlist, and the
new cones hold 2,391 cells. ``flow/lib/eco_edit.tcl`` then works on the 1.0 final
database:

- It removes the fill, builds the new cones on new nets, and moves the D pins of
  the 120 registers and their 23 clones onto them.
- It removes the 1,139 cells of the old cones that then drive nothing, and keeps
  181 that also feed other logic. ``build/eco/reports/eco_cells.txt`` lists every
  added and removed cell.
- Each new cell starts at the mean place of the cells it connects to and is
  legalized with every released cell locked, so no released cell moves.
- The new cones read their sources as the synthesized netlist does, from the
  register alone. The release had split registers with many sinks over clones, so
  the sinks of each read register go to the copy with room that stands nearest,
  and 50 new clones take the rest. Without that, 35 registers drove more than 32
  sinks (``u_clock_control.rst_sync_n`` 151) in a trial on the tree stage's
  database.
- The changed nets, and every net of the 4,866 released cells within a micron of a
  new cell, 8,207 in all, are routed again.

The first try of the route used the global router's incremental mode, as the
1.0 repair stage does. It stopped with signal 11 in ``updateDirtyRoutes`` after 15
minutes, once the edit had destroyed nets. The guides now come from a whole global
route after the edit; the detailed router keeps the wires of every net that still
has them. The second try rerouted only the changed nets and stopped in its third
pass with DRT-1231 on the D pin of a released flop beside new cells
(``u_tap_memory.dp_rdata[33]``), on a net that it had not touched, as the
closing notes of the sign-off manual warn for ECOs. The third try, with the nets of
the neighbouring cells, routed clean in 25 passes of the detailed router, 1 hour 50
minutes at 8 threads, and 0 markers:

.. code-block:: text

   flow: eco 2391 cells added, 1139 cells removed, 181 old cone cells kept
   flow: eco 50 new register clones
   flow: eco 4866 released cells beside new cells
   flow: eco 8207 nets routed again
   flow: eco route 0 router markers left
   flow: eco_route WNS -276.4 ps, TNS -23000.1 ps, hold -31.6 ps at SS and -27.7 ps at FF
   flow: eco_route cells 56650 (LVT 12151, RVT 38136, SLVT 6363, SLVT share 11.2%)
   flow: eco_route cell area 7492 um2, macros 6196 um2, utilization 52.3%

Setup misses by 276 ps on the new cones, from the LMS settings and pulls into the
tap registers (``reports/eco_route.timing.txt``). The worst path starts at
``u_equalizer.lms_shift[0]``, whose SDFHx1 now drives 32 sinks directly (34 fF,
433 ps of slew, 233 ps of clock to output), and runs through 16 cells of the new
cone as synthesis mapped them, none sized for their wires. The sink balancing took
out the synthesized buffers in front of those sinks, and nothing has been repaired
on the new cells yet. In 1.0 the same cones went through the repairs of placement,
the tree stage and global route.

================================== ============ ============ ================
Figure                             1.0 final    ECO, routed  Target
================================== ============ ============ ================
Cells                              55,522       56,650       about 50,000
Cell area (um2)                    7,385        7,492
Utilization                        51.9%        52.3%        52%
SLVT share                         10.7%        11.2%        at most 32%
Setup at SS (flow, ps)             +16.1        -276.4       0 or more
Hold at FF (flow, ps)              +4.2         -27.7        0 or more
Router markers                     0            0            0
================================== ============ ============ ================

Repair stage
------------

The routed repair stage (``flow/lib/eco_repair.tcl``) is the 1.0 stage with the
released cells held where they are. Its first run, with every released cell held
as dont_touch, stopped at once in ``repair_design``:

.. code-block:: text

   flow: route_extracted WNS -276.4 ps, TNS -23000.1 ps, hold -31.6 ps at SS and -19.7 ps at FF
   flow: route_eco 54388 released cells held
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_equalizer.tap\[30\]$_SDFFE_PN0P__clone1/D' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco11__05363_

A second run left the tap registers and their clones free and stopped the same way
on a net of the repair's own (``net5034``). The third run held no released cell as
dont_touch, and the repair sized up both ``lms_shift`` registers, which moved them
in legalization, against the goal of the 1.1 configuration (``cells_moved`` at
most 0). The edit hangs the new cones straight on the registers that they read,
and ``lms_shift[0]`` and ``[1]`` drove 30 new pins each from an SDFHx1.

The stage now puts a buffer (``eco11_loadbuf0`` to ``3``) in front of the new pins
of each released register that has 12 or more of them. A released cell that the
repair sizes wider takes back its released width, in the threshold voltage that
the repair chose, setup is repaired once more with the released cells held and no
buffer added, and every released cell is locked in legalization. A moved released
cell stops the stage. The fourth run did that, but the global router's incremental
mode was still maze routing the 7,611 rerouted nets after 50 minutes and the run
was stopped. The fifth run takes its guides from a whole global route, as the edit
stage does, and routed clean in 22 passes of the detailed router (about an hour
at 8 threads):

.. code-block:: text

   flow: route_eco eco11_loadbuf0 takes 30 new loads of u_equalizer.lms_shift\[0\]$_SDFFE_PN0P_
   flow: route_eco 6 released cells sized wider, taken back to their width
   flow: route_eco   u_equalizer.lms_shift\[0\]$_SDFFE_PN0P_ SDFHx2_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
   [INFO RSZ-0032] Inserted 272 hold buffers.
   flow: route_eco 16 released cells sized, 0 released cells moved
   flow: route_eco 7611 nets rerouted, 4748 cells beside the changed ones
   flow: route_eco WNS -52.8 ps, TNS -224.5 ps, hold -22.1 ps at SS and -39.6 ps at FF
   flow: route_eco at slow: setup -52.8 ps, hold -33.1 ps, 13 slew and 0 load misses

The three setup misses run from ``u_equalizer.error_sign`` through 17 cells of
the new cones to ``tap[55]``, its clone and ``tap[109]``, which the repair had put
at +15 ps on estimated wires. The slew misses are on the scan enable's nets. The
hold misses are on the input registers of the DRAM bus crossing
(``u_bus_crossing.bus_b_stage1``), and their cause is in the clock tree.

Clock tree
----------

The edit and repair stages route the nets of every cell within a micron of a
changed cell again, to avoid DRT-1231, and clock nets were among them. Rerouted
in a routed block, the leaf nets took longer and slower paths. The clock of
``u_bus_crossing.bus_b_stage1[34]`` at SS, from the three databases:

================================= ========= ============== ================
Stage of the clock path (ps)      1.0 final After the edit After the repair
================================= ========= ============== ================
``clkbuf_3_3_0_clk_regs`` load    60.6 fF   72.1 fF        73.6 fF
``clkbuf_3_3_0_clk_regs`` delay   52.9      62.4           75.9
``clkbuf_leaf_26_clk_regs`` delay 50.4      85.6           110.1
Clock arrival at the register     284.4     326.7          368.6
Hold slack, ``dram_in_data[34]``  +58.0     +22.9          -33.1
================================= ========= ============== ================

So release 1.1 as built here does not keep the released clock tree's timing,
although it keeps its cells, places and sinks, which is all that ``[frozen]``
compares. The fix is to keep the wires of every clock net that gained no sink, in
the edit and the repair stages alike.

Fix stage
---------

``flow/lib/eco_fix.tcl`` repairs the repaired database again on its own extracted
wires and leaves every clock wire as it is. It sizes a released cell wider only
where the wider outline is free at its place, and otherwise holds that cell and
repairs setup around it. Its repair needed two setup passes and 354 hold buffers:

.. code-block:: text

   flow: repaired WNS -52.8 ps, TNS -224.5 ps, hold -22.1 ps at SS and -39.6 ps at FF
   flow: eco_fix pass 1: 3 released cells sized wider without room, taken back to their width
   flow: eco_fix   u_equalizer.data_sign\[5\]$_DFF_P_ SDFHx2_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
   flow: eco_fix pass 2: 0 released cells sized wider without room, taken back to their width
   [INFO RSZ-0032] Inserted 354 hold buffers.
   flow: eco_fix 384 cells new or resized, 3 released cells sized, 0 released cells moved

Its first routed run also rerouted the signal nets of the 4,379 cells beside the
changed ones (7,163 nets), and the detailed router stopped with DRT-1231 on the D
pin of one of them (``u_tap_memory.dp_rdata[64]``), a flop whose clock wire the
stage had kept. Which shape took the pin's access was not read. A second run
rerouted only the 724 nets of the changed cells and stopped with DRT-0206 (a pin
not reached) on ``eco11__24852_``, a net without a changed cell. The repair swaps
the pins of a cell without changing its master, which leaves such a net with a
wire to its old pins, and the stage now also reroutes every net whose pins
changed. Whether ``eco11__24852_`` was one of them was not read.

The third run rerouted 728 nets (4 of them for swapped pins) and routed clean in 13
passes of the detailed router, about 35 minutes at 8 threads. Its check at SS
failed on setup and slew:

.. code-block:: text

   flow: eco_fix 728 nets rerouted, 4 of them with changed pins and no changed cell
   flow: route_eco WNS -7.7 ps, TNS -18.1 ps, hold 11.2 ps at SS and 5.4 ps at FF
   flow: route_eco cells 57295 (LVT 12158, RVT 38692, SLVT 6445, SLVT share 11.2%)
   flow: route_eco cell area 7541 um2, macros 6196 um2, utilization 52.5%
   flow: route_eco at slow: setup -7.7 ps, hold 4.2 ps, 21 slew and 0 load misses

The setup misses start at ``u_equalizer.tap[44]`` and end in the equalizer's
products (``eq_product[303]``, ``[304]`` and ``[88]``). The register is a released
SDFHx1 that now also drives the new cones, and its output net reads 350 ps of slew
on the new wires. The other slew misses are on nets whose driver the stage held at
its released size (``_58395_``, the scan enable, 329 ps), on
``u_register_file.head_zone_q[5]`` (370 ps) and on the scan input of
``u_memory_bridge.staging_q[0]`` (420 ps). The repair judged all of them on the
wires before its own reroute. The hold misses of the clock tree are repaired.

================================== ========== =========== =========== ===========
Figure                             1.0 final  ECO, routed Repaired    Fix stage
================================== ========== =========== =========== ===========
Cells                              55,522     56,650      56,937      57,295
Cell area (um2)                    7,385      7,492       7,514       7,541
Utilization                        51.9%      52.3%       52.4%       52.5%
SLVT share                         10.7%      11.2%       11.3%       11.2%
Hold buffers                       1,438      1,436       1,708       2,062
Setup at SS (flow, ps)             +16.1      -276.4      -52.8       -7.7
Hold at SS, one corner (ps)                               -33.1       +4.2
Hold at FF (flow, ps)              +4.2       -27.7       -39.6       +5.4
Slew misses at SS                  0                      13          21
Router markers                     0          0           0           0
================================== ========== =========== =========== ===========

The fix stage's database is not the release. ``make eco`` stops at its check, as
it must, and the finishing stage, the views and the sign-off of release 1.1 have
not run on a database that passed it.

Diagnostic sign-off
-------------------

To see every check before the next build, run 25's database was finished by hand
(``flow/lib/finish.tcl`` in a scratch folder) and the 1.1 configuration was run on
it with its database paths pointed there (``signoff run`` with ``-j 12``). It is a
diagnostic run, not a release, and the views were not written from it. Its
picture, with flops in green, is ``eco_1_1_fix.png``. Its groups:

=============== ======= =====================================================================
Check           Verdict Items that failed
=============== ======= =====================================================================
``equiv``       PASS    The ECO's netlist equals the patched RTL synthesized alone
``frozen``      FAIL    The ``FILLER_*`` entry of ``except`` matches no change, since the fill
                        is laid again under the same names. Placement and clock tree pass
                        with the 1,139 removed cells and 50 clones excepted
``slack``       FAIL    Setup at SS -7.7 ps (``tap[44]`` to ``eq_product[303]``, 3 endpoints),
                        hold at FF -1.5 ps (``dram_in_data[98]``, 2 endpoints)
``electrical``  FAIL    21 pins over the 320 ps slew limit at SS, worst 420 ps
``clocks``      FAIL    Port skew of ``core_clk`` 68.7 ps at SS (62 of 844 port registers
                        over 50 ps), clock slew at TT 148 ps on the clock pin of
                        ``u_clock_control.rst_sync_n`` clone 28 (4 pins over 60 ps)
bench, design,  PASS    Bench 15 of 15, mutants, coverage, gate simulation 24 of 24
mutants,
coverage,
gatesim
drc, lvs,       PASS
routing, grid,
ir, power,
macros,
placement,
structure,
parasitics,
corners, sdc,
constrained,
exceptions,
crossings,
size, lock
``rtl``         FAIL    4,246 of 5,280 registers and the outputs ``s_axi_bresp[1]`` and
                        ``s_axi_rresp[1]``, as on the 1.0 final netlist (its 'tool:' row)
``goals``       PASS    ``cells_moved`` 0, ``cells_added`` 2,912
``rebuilt``     FAIL    No 1.1 views are committed or built
``record``      ERROR   ``runs/signoff.csv`` has no row for the diagnostic name
=============== ======= =====================================================================

.. code-block:: text

   figures: synth_cells=52420 cell_area_um2=7476.2 wire_length_um=3.8586e+05 power_mw=51.399
            setup_slack_ns=-0.007711 hold_slack_ns=-0.001507 timed_endpoints=23675
   SIGNOFF FAIL sdm_lane_1_1_diag (not signed off): 24 passed; failed: rtl, frozen, slack, clocks, electrical, rebuilt, record; not applicable: antenna, levels, faults

The own checks on the same database:

.. code-block:: text

   FAIL utilization: 52.5%, allowed 40% to 52%
   PASS slvt: 11.2% of the standard cells, at most 32% allowed
   PASS sinks: at most 32 sinks on one register, 0 registers over 32
   FAIL skew core_clk SS: 102.2 ps over all registers, window 50.0 ps
   FAIL skew core_clk FF: 99.5 ps over all registers, window 50.0 ps
   scan_shift: 5513 scan flops, 16 scan inputs, 5463 flops on chains
   scan_shift: FAIL (flops off the chains)

Register skew of ``core_clk`` was 35.5 ps at SS in 1.0, so the rerouted clock
nets account for the clock misses. The 50 flops off the chains are the edit's new
register clones, whose scan input is tied to their own output, so the chains do
not test them.

Scripts for the next build
--------------------------

The scripts now differ from those that built runs 23 to 25, and the next ``make
eco`` runs every ECO stage again:

- The edit stage keeps the wires of every clock net that gains no clone, keeps a
  free site on both sides of each new cell in legalization, so that no released
  cell gets a new neighbour, and stitches each new clone into a scan chain
  (first behind the register that it copies; since commit ``3f970e1`` on a short
  chain of its clock branch, below).
- The repair stage, like the fix stage, routes again only the nets of changed
  cells and the nets whose pins changed, and keeps every clock wire.
- ``scripts/eco_frozen.py`` no longer writes the fill into ``except``.

A trial of the new edit stage in a scratch folder reached its routing. On its
database before routing, ``scripts/scan_shift.py`` found all 5,513 scan flops on
the 16 chains and every chain shifting, and failed on the chains' balance, since
the clones lengthen the chains of their registers (341 to 352 flops, against 341
and 342 in 1.0):

.. code-block:: text

   flow: eco 50 new clones stitched into the scan chains
   flow: eco 5057 released cells beside new cells
   flow: eco 8319 nets routed again
   scan_shift: 5513 scan flops, 16 scan inputs, 5513 flops on chains
   chain  8: 352 flops, true, seen at scan_out[8] after 352 cycles: PASS
   scan_shift: FAIL (balance)

The chains were then cut from the clones' registers. The edit stage now walks
the 16 chains from their scan inputs and puts each clone behind a released flop of
its own clock branch on a chain that is still short, nearest pair first, until
every chain holds 344 or 345 flops. Since the chains were cut into one segment per
branch, no new link crosses branches or needs a lockup latch. It also hangs each
clone on the leaf clock net of its branch whose buffer is nearest, instead of its
register's leaf, which for a clone of ``u_clock_control.rst_sync_n`` ended 86 um
from the clone. A second trial, stopped before routing (commit ``3f970e1``):

.. code-block:: text

   flow: eco 50 new register clones
   flow: eco 42 new clones moved to the nearest leaf clock net of their branch
   flow: eco chains of 341 342 flops, 5513 flops with the clones
   flow: eco 50 new clones stitched into the scan chains, now of 344 345 flops, host at most 59.3 um away
   scan_shift: 5513 scan flops, 16 scan inputs, 5513 flops on chains
   chain  0: 344 flops, true, seen at scan_out[0] after 344 cycles: PASS
   chain  5: 345 flops, inverted, seen at scan_out[5] after 345 cycles inverted: PASS
   scan_shift: PASS, 16 chains shift

The first trial's detailed router passed its first three passes (10,108, 1,558 and
916 markers, against 10,812, 2,147 and 1,349 in run 23) with no DRT-1231 and was
stopped unfinished. Whether the edit routes clean, and the clock tree that it
leaves, are known only from the next full build.

Build of commit 3f970e1 (run 27)
--------------------------------

``make signoff`` on the clean clone of release 1.0, pulled to ``3f970e1``, ran
every ECO stage with the scripts above and stopped at the fix stage's check. The
edit routed clean in ten passes of the detailed router, with no DRT-1231:

.. code-block:: text

   flow: eco 42 new clones moved to the nearest leaf clock net of their branch
   flow: eco 50 new clones stitched into the scan chains, now of 344 345 flops, host at most 59.3 um away
   flow: eco 5057 released cells beside new cells
   flow: eco 8319 nets routed again
   flow: eco route 0 router markers left
   flow: eco_route WNS -360.7 ps, TNS -32579.2 ps, hold -34.4 ps at SS and -2.6 ps at FF
   flow: route_eco eco11_loadbuf0 takes 30 new loads of u_equalizer.lms_shift\[0\]$_SDFFE_PN0P_
   flow: route_eco 9 released cells sized wider, taken back to their width
   flow: route_eco 505 nets rerouted, 0 of them with changed pins and no changed cell
   flow: route_eco WNS -135.6 ps, TNS -5673.3 ps, hold 14.1 ps at SS and 9.2 ps at FF
   flow: eco_fix 98 cells new or resized, 12 released cells sized, 0 released cells moved
   flow: eco_fix 298 nets rerouted, 5 of them with changed pins and no changed cell
   flow: route_eco WNS -64.2 ps, TNS -997.3 ps, hold 14.2 ps at SS and 10.0 ps at FF
   flow: route_eco at slow: setup -64.2 ps, hold 22.5 ps, 0 slew and 0 load misses
   Error: route_eco_check.tcl, 45 flow: route_eco not clean at slow (setup), kept as route_eco_unchecked.odb

The clock tree held. ``scripts/check_clocks.py`` on the fix stage's database and
SPEF:

.. code-block:: text

   PASS port registers core_clk SS: 844 registers, farthest 21.4 ps from the mean (u_bus_crossing.dram_out_data[131]$_DFF_P_/CLK at 266.0 ps), window 50.0 ps, 0 outside
   PASS skew core_clk SS: 40.1 ps over all registers, window 50.0 ps
   PASS skew core_clk FF: 36.9 ps over all registers, window 50.0 ps

Register skew of ``core_clk`` is 40.1 ps at SS, against 35.5 ps in 1.0 and 102.2
ps in run 26, and hold is positive at both corners. ``scripts/scan_shift.py`` on
the same database found all 5,513 scan flops on chains of 344 and 345 flops and
passed (``scan_shift: PASS, 16 chains shift``). The slew misses of run 25 are
gone. Setup is not: each routed stage estimated its repair well and read it much
worse after extraction. The repair stage ended its second setup pass at -40.2 ps
and read -135.6 ps; the fix stage ended at +15.5 ps and read -64.2 ps.

The worst path after the fix runs from ``u_equalizer.error_sign[1]`` through 19
new cells to ``u_equalizer.tap[58]``. Read at SS on the fix stage's input and
output, each with its own SPEF, its slack went from -29.3 to -64.2 ps, and the
path now passes cells that the fix sized up. Their output nets were routed again
and came out far longer, with the same pins:

=================== ================================= ============ ============
Net                 Driver (before, after)            Wire before  Wire after
=================== ================================= ============ ============
``eco11__24136_``   ``AO32x2_ASAP7_75t_SL``           7.2 fF       22.3 fF
``eco11__24420_``   ``AO32x1``, ``AO32x2`` (SL)        12.6 fF      19.7 fF
``eco11__46882_``   ``AOI21x1_ASAP7_75t_R``           4.1 fF       5.7 fF
=================== ================================= ============ ============

A repair sizes a cell on the wires that it has, and the stage then routes the
cell's nets again among the wires of every other net, so each routed repair of the
long new paths costs more than it gains. The edit stage had hung the new cones
straight on the registers that they read (``lms_shift[1]`` drove 32 pins with 470
ps of slew), so all of their repair fell to the routed stages.

Build of commits f95b400 to 682d311 (run 28)
--------------------------------------------

The next build, again on the clean clone, changed three things, each from a
reading of run 27:

- The edit stage repairs slew, load and setup before it routes, on placement
  estimates, with pin swaps and buffer removal off so that no released net changes
  its pins unless a new buffer takes some of its loads (``f95b400``). A released
  cell that this repair sizes wider takes back its width.
- The repair and fix stages keep the place and the wires of every cell that
  changed only its threshold voltage (``998095a``). The platform's VT flavours of a
  cell differ in the implant layer alone, with the same outline and pins, so only
  cells that change size are routed again.
- The fix stage runs in two rounds, the second on the first's extracted database,
  and only the second is judged (``682d311``).

The edit's repair ended at +27.0 ps on its estimates, with 11 new buffers, and the
route read far less. The repair stage then rerouted 243 nets instead of 505 and
kept the wires of 104 cells that changed only their threshold voltage; the first
fix round rerouted 54 nets and kept 34:

.. code-block:: text

   flow: eco pre-route repair: 11 cells added, 5 released cells in another threshold voltage
   flow: eco route 0 router markers left
   flow: eco_route WNS -281.6 ps, TNS -18262.1 ps, hold -34.7 ps at SS and -2.8 ps at FF
   flow: route_eco 243 nets rerouted, 2 of them with changed pins and no changed cell; 104 cells changed only their threshold voltage
   flow: route_eco WNS -84.2 ps, TNS -1402.7 ps, hold 14.0 ps at SS and 10.0 ps at FF
   flow: eco_fix 51 cells new or resized, 4 released cells sized, 0 released cells moved
   flow: eco_fix 54 nets rerouted, 7 of them with changed pins and no changed cell; 34 cells changed only their threshold voltage
   flow: route_eco WNS -10.1 ps, TNS -39.1 ps, hold 14.2 ps at SS and 9.4 ps at FF
   flow: route_eco at slow: setup -10.1 ps, hold 28.2 ps, 0 slew and 0 load misses

The first fix round estimated +15.5 ps and read -10.1 ps, a gap of 26 ps against
80 ps in run 27. Its three failing endpoints are tap registers read from
``u_equalizer.lms_valid[0]`` through 18 new cells, launched on a leaf clock 41 ps
later than the capture leaf (290.3 against 249.0 ps).

The gap at the edit is wider. On the platform's placement estimate the new nets
carry less wire capacitance than the route gives them: over the 2,217 new nets of
this edit, 4.85 pF estimated against 6.81 pF extracted, 1.40 times. A trial of the
edit with the signal wire capacitance scaled by 1.40 read -321.7 ps before its
repair (the unrepaired edit of run 27 routed to -360.7 ps), but it also read 784
endpoints short on released paths, mostly in the Viterbi detector, which met timing
in 1.0 on their routed wires, and a repair held to the new cells ended with those at
-82.2 ps. An estimate on a global route stopped at once (``RSZ-0074`` on a released
net that keeps its detailed wires). The scaled estimate was not taken into the flow
(commit ``8dda59b``, reverted in ``71674cf``): the database was built by the edit of
``f95b400``.

A second full round on that database made it worse. It sized 10 cells and routed
23 nets again, and two of those nets came out over the slew limit:

.. code-block:: text

   flow: eco_fix 10 cells new or resized, 0 released cells sized, 0 released cells moved
   flow: eco_fix 23 nets rerouted, 8 of them with changed pins and no changed cell; 3 cells changed only their threshold voltage
   flow: route_eco WNS -15.5 ps, TNS -62.7 ps, hold 14.1 ps at SS and 10.1 ps at FF
   flow: route_eco at slow: setup -15.5 ps, hold 27.5 ps, 2 slew and 0 load misses

So every round that routes nets again among laid wires loses part of what it
gains, and the last round must not route. The second round now only takes cells
of the paths within 5 ps of failing, none of the clock tree, to the SLVT flavour of
the same cell, pass by pass, and keeps the first round's wires and SPEF, so the
timing that it reads is the timing that it leaves (``c406095``). Its trial on the
first round's database:

.. code-block:: text

   flow: eco_fix pass 1: 32 cells to SLVT, setup 14.9 ps
   flow: eco_fix 32 cells to SLVT in place, every wire kept: setup 14.9 ps, hold 9.4 ps

How the stages ran. The ``make -j2 -k signoff`` that started this build hashed
each stage's inputs when it began, and scripts pulled into the clone during the run
were those that ran at each later stage: the edit of ``f95b400``, the repair and
first fix round of ``998095a``. Its fix check failed, after which the fix rule was
split into two rounds. The hashes were taken again from the scripts as they ran,
and the first round's database was renamed ``fixed.odb`` by hand. The next ``make
-k signoff-1.1`` began the first round again all the same; it was stopped after two
minutes and started again as ``make -o build/eco/fixed.odb -k signoff-1.1
KEEP=build/eco/fixed.odb``, which takes that database as it stands and goes on to
the second round. The first round's script differs from the one that ran in the
``FIX_FROM`` setting alone, whose default gives the same run.

Run 28's database, views and sign-off
-------------------------------------

The threshold-voltage round on the first round's database, run by ``make`` as the
trial had run it, passed the flow's check at both corners, and the finishing stage
wrote the database, DEF and GDS:

.. code-block:: text

   flow: route_eco at slow: setup 14.9 ps, hold 28.2 ps, 0 slew and 0 load misses
   flow: route_eco at fast: setup 199.1 ps, hold 9.4 ps, 0 slew and 0 load misses
   flow: final WNS 14.9 ps, TNS 0.0 ps, hold 14.2 ps at SS and 9.4 ps at FF
   flow: final cells 56713 (LVT 12148, RVT 38030, SLVT 6535, SLVT share 11.5%)
   flow: final cell area 7500 um2, macros 6196 um2, utilization 52.4%

The own checks on it, run as their scripts: utilization FAIL (52.4%, allowed 40%
to 52%), SLVT 11.5% PASS, register sinks PASS (32 at most), clocks PASS (``core_clk``
skew 40.0 ps at SS and 36.7 ps at FF, all port registers within their windows),
the four-state run PASS, and the scan shift PASS on chains of 344 and 345 flops.

The views were made by ``make eco-views`` and are committed in ``views/1.1/``.
Their view arcs (837 signal pins, 0 faults in each of the four models), the
read-back of two lanes (820 bit pins, 0 abstract pins missing), the control-port
hold at FF (+10.5 ps) and the supply hookup of two abutted lanes under the SoC grid
(``PASS: every supply pin of both lanes joined to its SoC net, no short, no SoC
metal on an obstruction off the pins``) pass. ``rtl`` on the patched copy's
floorplan database passed (7 of 7 items, 268 s). ``make eco-model-run`` printed
``tap_drift: FAIL 1.000: 2 wedges lost; 1.002: 1 wedges lost`` and returned 0,
since the pipe into ``tee`` dropped the status; the target now sets ``pipefail``.

The recorded sign-off, ``signoff run signoff/sdm_lane_1_1.toml -j 8 --record --out
build/signoff/eco`` on the clone at ``534f1cc``:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 106 s
         fail SS: 1 of 54869 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_10_dsp_clk
   FAIL  lvs          6 of 7 items passed, 288 s
         fail opens: 1 of 54876 nets open: clknet_leaf_10_dsp_clk (u_equalizer.lms_shift[1]$_SDFFE_PN0P__clone1/CLK on M1 at 45.009 51.989 um does not reach u_equalizer.data_sign[4]$_DFF_P_/CLK)
   FAIL  routing      5 of 6 items passed, 434 s
   PASS  frozen       7 of 7 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 436 s
   PASS  drc          3 of 3 items passed, 638 s
   OPEN  rtl          4 of 6 items passed, 1440 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL sdm_lane_1_1 (not signed off): 25 passed; failed: routing, lvs, parasitics; open: rtl; not applicable: lock, antenna, levels, faults, record

Setup is +14.9 ps and hold +9.4 ps over every mode and corner, power 51.2 mW, and
``rtl`` fails under its 'tool:' row on 4,201 of 5,235 registers and the same 2
outputs as 1.0. The open net is the leaf clock net of a new clone that the repair
stage sized from SDFHx1 to SDFHx2 in place: the stage kept the wires of every
clock net, so the net's wire no longer reaches the wider cell's clock pin. The
flow's own checks read timing only and did not see it. The repair and fix stages
now route again the clock net of a flop that changes size (``fda11aa``), and the
next build runs from the repair stage. The misses stand in ``signoff/pending``.

Run 29: the clock net of a resized flop routed again
----------------------------------------------------

Run 29 ran the 1.1 stages again from the repair stage, with the scripts of
``e9f2154``, on run 28's clone: run 28's 1.0 database and edit database stood, and
the repair, both fix rounds and the finishing stage ran again. What changed against run 28:

- ``fda11aa``: the repair and fix stages route again the clock net of every flop
  that they size, so that its wire reaches the new clock pin.
- ``e9f2154``: the threshold-voltage round ends with up to five slew passes. Each
  reads the slew violators from the timer and takes the driver of each failing
  net to its SLVT flavour in place; wires are kept.
- ``4a9e790``: the 1.1 views, the picture and the 1.1 own checks have rules of
  their own in ``flow/eco.mk``. The fault of run 28, where ``make eco-views``
  began the 1.0 chain in ``build/eco``, came from running the view rules as a
  sub-make with ``FLOW_BUILD=build/eco``: the edit stage's input list names
  ``$(FINAL_ODB)``, which then became ``build/eco/final.odb``, and the input hash
  of every 1.0 stage found nothing to hash, so make took the whole chain as out
  of date (``make --trace`` showed it).

The repair stage ran twice. GNU make 4.4 rebuilt the dependents of a database
given with ``-o`` as out of date "for unknown reasons" after the first fix round
was kept by hand, so the stage ran again from the same inputs with the same
result; every ECO database to be kept is now given with ``-o`` at once.

The figures, as they were read off the flow's log during the run (the log itself
was lost with the machine, below):

======================================= ===================================================
Stage                                   Figures
======================================= ===================================================
repair                                  setup -79.3 ps; hold +14.1 ps at SS, +9.0 ps at FF;
                                        244 nets routed again
first fix round                         setup -73.3 ps; 43 cells changed, 3 released cells
                                        sized; 54 nets routed again
threshold-voltage round                 101 cells to SLVT; slew pass 1 took 1 driver to
                                        SLVT, 0 slew misses after it
route_eco check, slow                   setup +8.1 ps, hold +22.8 ps, clean
route_eco check, fast                   hold +4.4 ps, clean
final                                   WNS +8.1 ps, TNS 0, hold +14.2 ps at SS and +4.4 ps
                                        at FF; 56,716 cells, SLVT share 11.6%; 1,476 hold
                                        buffers; cell area 7,501 um2, utilization 52.4%
======================================= ===================================================

The worst path of the first round ran from ``error_sign[1]`` to a clone of
``tap[57]`` through long rerouted nets of the new cones, among them an XOR2x2 on
25.6 fF. One of the three released cells sized was a clone of ``lms_valid[0]``,
which went to SDFHx2 in place with its clock net routed again. The first try of the
threshold-voltage round, before ``e9f2154``, left two slew misses and its check
failed: the worse was net ``eco11__25129_``, driven by an AND3x1_R of the new cone
into 24.8 fF of wire at 427 ps against 320 ps. With the slew pass, the one driver
swapped cleared both.

Against run 28, setup fell from +14.9 ps to +8.1 ps and hold at FF from +9.4 ps
to +4.4 ps. Both stay above 0 ps, but setup is now below release 1.0's +16.1 ps,
which the ECO targets take as the margin to hold. The paths that lost margin are
those of the new cones through the nets that the repair and fix stages routed
again, and the clock wire of each flop sized in place, which the tree did not
balance. Utilization stayed at 52.4%.

Run 29's build machine was replaced while its views were being written. Its
database, logs and reports went with it; the lines above are those read off the
log during the run. Its views, its own checks and its sign-off were not run.

Run 31: ``make signoff`` from a clean checkout
---------------------------------------------

Run 31 is ``make -j2 -k signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``e9f2154`` on a new build machine with an empty build folder: release 1.0 from
synthesis to GDS, its views and sign-off, then the 1.1 ECO from the edit stage to
GDS, its views, the 1.1 sign-off and ``make eco-checks``, in one make. Release 1.0
took about 70 minutes from synthesis to its final database on this machine. Its
figures equal the fifth pass's (setup +16.1 ps, hold +4.2 ps at FF, 55,522 cells,
51.9%), and its sign-off gave SIGNOFF OPEN with 27 checks passing and ``rtl`` open.

The ECO stages printed the same figures as run 29 (its table above): the fix
round's lines, from the log of this run,

.. code-block:: text

   flow: eco_fix 43 cells new or resized, 3 released cells sized, 0 released cells moved
   flow: eco_fix pass 4: 2 cells to SLVT, setup 8.1 ps
   flow: eco_fix slew pass 1: 1 drivers to SLVT, 0 slew misses left, setup 8.1 ps
   flow: eco_fix 101 cells to SLVT in place, every wire kept: setup 8.1 ps, hold 4.4 ps
   flow: final WNS 8.1 ps, TNS 0.0 ps, hold 14.2 ps at SS and 4.4 ps at FF
   flow: final cells 56716 (LVT 12127, RVT 37992, SLVT 6597, SLVT share 11.6%)
   flow: final cell area 7501 um2, macros 6196 um2, utilization 52.4%

The recorded 1.1 sign-off in that make (``--out build/signoff/eco``, 4 cores):

.. code-block:: text

   FAIL  rebuilt      1 of 5 items passed, 1 s
   FAIL  lvs          7 of 8 items passed, 213 s
         fail pending/opens: nothing fails under the pending row sdm_lane_1_1:lvs:opens: remove the row
   FAIL  parasitics   3 of 4 items passed, 282 s
         fail pending/*: nothing fails under the pending row sdm_lane_1_1:parasitics:*: remove the row
   FAIL  routing      6 of 7 items passed, 714 s
         fail pending/opens: nothing fails under the pending row sdm_lane_1_1:routing:opens: remove the row
   OPEN  rtl          4 of 6 items passed, 2141 s
   SIGNOFF FAIL sdm_lane_1_1 (not signed off): 24 passed; failed: routing, lvs, parasitics, rebuilt; open: rtl; not applicable: lock, antenna, levels, faults, record

So the open clock net of run 28 is gone: ``routing``, ``lvs`` and ``parasitics``
fail only on their pending rows, which nothing fails under any more, and those rows
are removed. ``rebuilt`` fails because ``views/1.1/`` then held run 28's models (673
to 721 entries differ; the abstract is unchanged). ``slack`` passes at +8.1 ps setup
and +4.4 ps hold, ``frozen``, ``equiv``, ``drc``, ``ir``, ``bench``, ``mutants`` and
``goals`` pass, and ``rtl`` is open under its 'tool:' row on 4,240 of 5,274
registers and the same 2 outputs. Power is 51.2 mW.

``make eco-checks`` in the same make: utilization FAIL (52.4%), SLVT 11.6%, sinks,
clocks (``core_clk`` skew 42.2 ps at SS and 38.5 ps at FF, port registers within
their windows), the four-state run, the scan shift of all 16 chains (344 and 345
flops), the view arcs, the read-back of two lanes, the control-port hold at FF
(+10.5 ps), the supply hookup of two lanes and ``rtl`` on the patched floorplan
database (7 of 7) pass; ``make eco-model-run`` fails as listed (2, 1 and 0 of 512
wedges lost).

The views of run 31 are committed in ``views/1.1/`` (``f94e6d3``) with the three
rows dropped. The 1.1 sign-off with ``--record`` and ``signoff run --release`` on
the 1.1 configuration were started on the clone at that commit, each with its own
folder; the session ended before they finished, so neither has a verdict here.

Not checked
-----------

- ``signoff run --release`` on the 1.1 configuration was not run, and no single
  ``make signoff`` built release 1.1 from the clean clone to its sign-off: the
  stages ran in the makes above, and the 1.1 sign-off and the parts of ``make
  eco-checks`` ran as their commands, because ``make eco-views`` in that folder
  began the 1.0 chain from synthesis in ``build/eco`` (run 28). The cause was
  found and fixed in ``4a9e790`` (run 29 above), and run 31 built 1.1 by one
  ``make signoff``; its ``--release`` run has not finished.
- The threshold-voltage round's guard against a cell that changed more than its
  threshold voltage, and the stage guards against moved released cells, were not
  seen to fail.
- A trial of the edit stage with the neighbours' clock nets kept was started four
  times beside other runs. Three starts were stopped when memory ran short and one
  to free the machine for the fix stage, so it is not known whether the detailed
  router then meets DRT-1231 in the edit.
- The repair and fix stages' outputs were renamed by hand once, when the fix stage
  was added behind the repair stage, so that the repair's fifth run stands as
  ``repaired.odb``. The repair stage's script did not change after that run.
- The edit stage's script was changed while its third try ran, so that a marker
  left at its end would go to the repair stage instead of stopping the stage. The
  running session read the changed file at its last line and stopped after it had
  written the database and the SPEF, and make deleted the database as the stage's
  failed target. The database kept in a second link is the one used here; the
  stage was not run again.
- The bench run that fails on the 1.0 RTL: ``tap_store`` against the 1.1 vectors
  stops at its error limit from result 0, and against vectors of the 1.0 model
  the 1.0 RTL matches every result and fails on 16 lost wedges, the first at
  wedge 9, and on all four stored words:

  .. code-block:: text

     30932: MISMATCH wedge 9 of the run lost its sync mark or track ID: result 023ac068c068c068c0000000
     30932: MISMATCH wedge 16 of the run lost its sync mark or track ID: result 008e00000000000000000000
     30932: tap_store: 32 of 32 results matched, 16 of 32 wedges with sync mark and track ID
     30932: MISMATCH gap read 0 of the tap word 00017fa00fff00bee023fe04c86fb012: sums of taps 1, 5, 9 and 3, 7, 11 are -9 and 26, written 0 and 0
     31007: MISMATCH final tap word 00023fefcffe00bfafe40807093f8010: sums of taps 1, 5, 9 and 3, 7, 11 are -52 and 38, written 0 and 0
     BENCH FAIL tap_store: 20 mismatches
