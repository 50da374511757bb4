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

The routed repair stage (``flow/lib/eco_repair.tcl``) is the 1.0 stage with the
released cells held as they are. Its first run, with every released cell held,
stopped at once in ``repair_design``:

.. code-block:: text

   flow: route_extracted WNS -276.4 ps, TNS -23000.1 ps, hold -31.6 ps at SS and -19.7 ps at FF
   flow: route_eco 54388 released cells held
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_equalizer.tap\[30\]$_SDFFE_PN0P__clone1/D' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco11__05363_

A second run left the tap registers and their clones free and stopped the same way
on a net of the repair's own (``net5034``). The stage now holds no released cell
as dont_touch: the repair may size released cells, the legalization keeps every
released cell that it did not size where it stands, and the stage reports the
released cells that it sized and moved. Its third run repaired on the routed
database's SPEF and was rerouting when this record was written:

.. code-block:: text

   repair_timing -setup: final WNS +15.1 ps, 98 instances resized (19 up, 79 Vt)
   repair_timing -hold: 272 hold buffers, final WNS +10.0 ps
   flow: route_eco 370 cells new or resized
   flow: route_eco 17 released cells sized, 2 released cells moved {u_equalizer.lms_shift\[0\]$_SDFFE_PN0P_} {u_equalizer.lms_shift\[1\]$_SDFFE_PN0P_}
   flow: route_eco 7678 nets rerouted, 4793 cells beside the changed ones

Those slacks are the repair's estimates before the new wires. The two
``lms_shift`` registers, which now drive the new cones, were sized up and moved,
which breaks the goal of the 1.1 configuration (``cells_moved`` at most 0) and its
frozen placement. The route of that run, its extracted timing, the finishing
stage, the views and the sign-off run of release 1.1 are not in this record, and
none of them had finished when it was written.

Not checked
-----------

- The 1.1 sign-off configuration has not run on an ECO database, so nothing of
  ``frozen``, ``equiv``, ``rtl``, timing, DRC or the goals is known for it. Its
  groups that need only the patched copy passed (``signoff run
  signoff/sdm_lane_1_1.toml --only lock,design,bench,mutants,coverage``): the
  bench 15 of 15 items with ``tap_store`` played after ``latency`` in one run,
  mutants 30 of 30 and 18 of 20 in control, and coverage 99.1% of lines and 97.7%
  of branches. With ``tap_store`` as a thirteenth run, ``design`` failed, because
  sign-off takes twelve runs at most.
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
