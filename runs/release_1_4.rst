Release 1.4: gate accept, WEDGE_NEXT over rst_n, tap load
=========================================================

Release 1.4 is release 1.1's RTL with ``eco/release_1_4.patch`` on top, built
again from synthesis by ``make r14`` (``flow/release_1_4.mk``): release 1.2's
stages to the routed and repaired block, then release 1.3's scan-enable stage on
it. It repairs three faults that the ports of releases 1.1 to 1.3 show.

Faults and causes
-----------------

A gate that rises in the drain. ``sdm_lane.v`` gave the capture's raw
``gate_rise`` to the gain stage, equalizer, timing loop, packer, detector, field
decoder and the four correlators, and only the sequencer qualified it. The DSP
clock gate stays open until F+65, so a rise from F+1 to F+64 cleared
``sync_found`` and the burst sums before the CORDIC read them and loaded the
front end's start values. The sequencer now drives ``wedge_start``, its accepted
start, to every unit that clears, latches or loads at a gate rise. That alone
left the next wedge changed: the interpolator's valid bits and phase accumulator
and the loop's hold followed the raw gate level in the drain and took in samples
until the clock gate closed. They now follow ``wedge_gate``, the gate of the
accepted wedge (state GATE, no gate fall yet).

A ``WEDGE_NEXT`` write pending at ``rst_n``. ``register_file.v`` cleared
``cfg_wedge_pending`` on the control reset and at the take only. The flag and the
core copy of the number live on ``core_clk``, so ``rst_sync_n`` now clears them as
a synchronous reset in their own domain. The register keeps the written number,
so it reads 0x00000064 after a write of 100 and a reset.

Stored taps that walk. With the gate 40 symbols into the preamble the LMS window
holds only the sync mark and the track ID, and three patterns of the stored word
get no pull back within a wedge: the phase at the preamble frequency, the sum of
the even taps and the differences between taps four apart. Release 1.1 held the
first by stepping odd taps in pairs, but its one-LSB leak of the even taps did
not hold the second, and nothing held the third (``model/tap_drift.py --trace``
showed the main tap at 140 to 160, tap 4 at up to 35, and taps 1 and 5 moving
apart). Leaks of a quarter and an eighth of each side tap at every load were run
in the model as well as a half: all three kept the taps within 33 LSB, and the
half came closest to the reload's losses on the late-gate and 1.002 conditions,
so 1.4 halves every side tap below 64 at each load and leaves the main tap alone.

Those leak trials ran in a scratch copy of the model that is not kept, over four
revolutions of each of three conditions, with 1.1's step rule throughout. The half
trial rounded the halved magnitude up, where the built rule rounds it down, and
the gate sweep was not run for it:

=============== ============== ============== ============== ==============
Load            Late gate      Gate sweep     Rate 1.002     Largest move
=============== ============== ============== ============== ==============
1.1 (one LSB)   52 lost        31 lost        20 lost        53 LSB
An eighth       15 lost        6 lost         9 lost         33 LSB
A quarter       9 lost         2 lost         14 lost        28 LSB
A half          5 lost         not run        7 lost         26 LSB
Reload          3 lost         0 lost         3 lost         --
=============== ============== ============== ============== ==============

The committed revolution run (``make r14-model-run``) then measured the rule as
built, against 1.1's load on the same wedges; its table is in
:doc:`../doc/units/front_end`, section "Tap update of releases 1.1 and 1.4". Its
first pass wrote ``TRACK_BASE``'s value to ``FREQ_INIT`` (0x010 instead of
0x024), which the review of the ``tap_walk`` run found. The figures in the
documents are those of the corrected run, which lost 3, 1, 7 and 3 wedges with the
store against 3, 0, 5 and 2 with the reload.

Tests
-----

Each repair has a test that fails on the RTL of release 1.3 and passes on 1.4's:

=============================== ===================================================
Test                            On release 1.3's RTL
=============================== ===================================================
``tests/unit/lane`` (Icarus)    gate rises at F+1, F+2 and F+33 give ``048e...``
                                (no sync); F+64 gives PES 32767; every wedge after
                                a reset takes number 100 with its RRO correction
Bench ``gate_drain``            10 mismatches: the wedge in hand and the next one
                                differ from the run without the second rise
Bench ``wedge_reset``           stops at 25 mismatches: ``WEDGE_NEXT`` reads
                                0x00010064 after ``rst_n``, the wedge takes 100
Bench ``tap_walk``              with 1.1's tap load: 15 of 256 wedges lost, 10 of
                                32 words outside the bounds (side tap 25 LSB)
``make r14-model-run``          with 1.1's load: fails on 15 revolutions of 16,
                                taps moved up to 47 LSB, 52 wedges lost at the
                                late gate against 3 with the reload
=============================== ===================================================

The mutant draw of CI on the first 1.4 bench caught 29 of 30 and 19 of 20 control
mutants. The new survivor, bit 12 of the latched sync pattern stuck at 0, was
invisible because no vector set wrote a pattern with that bit set; the predictor
case now plays two wedges with pattern 0xD728 at tolerance 0 and fails on the
mutant. The control survivor is the known ``acs_clear`` reset
(``tb/README.rst``).

Build
-----

Run 43 built release 1.4 stage by stage in the working checkout's build folder,
from ``e4dc825``'s patch, whose RTL the later patches keep byte for byte, so the
synthesized netlist and every stage's inputs are those of the commit that the
sign-off names. Two CI runs on clean clones shared the machine during routing.

========================= ============================ ================ ========
Stage                     Result                       Wall time        Peak
========================= ============================ ================ ========
Synthesis                 52,405 cells, 12,625 um2     about 6 min      --
Placement                 7,066 um2, +17.0 ps          1,225 s          1.4 GB
Clock tree                7,107 um2, +11.0 ps, hold    516 s            1.7 GB
                          -47.9 / -112.9 ps
Global route              7,201 um2, +5.6 ps, 1,091    708 s            2.5 GB
                          hold buffers
Detailed route            +7.1 ps, 0 markers           2,845 s          21.0 GB
Routed repair             +22.1 ps, 84 cells, 172      2,236 s          23.3 GB
                          nets routed again
Hold at FF alone          nothing to repair (+9.3 ps), 2,254 s          22.8 GB
                          checked +22.1 ps SS, +9.7 ps
                          FF one corner at a time
Finish                    55,297 cells, 7,208 um2,     198 s            2.9 GB
                          51.3%
``scan_en`` at SS         port buffer and hold buffer  2,374 s          22.6 GB
                          ``hold6677``: -24.5 to
                          +17.6 ps, 3 nets routed
``scan_en`` at FF         hold buffer ``hold6678``:    2,171 s          23.0 GB
                          +6.8 to +17.8 ps, 2 nets
Checks and finish         +22.1 ps SS, +10.0 ps FF;    5 x 78 to 96 s,  2.9 GB
                          shift hold from ``scan_en``  finish 275 s
                          +44.7, +25.4, +17.1 ps at
                          SS, TT, FF; 55,300 cells,
                          7,208 um2, 51.3%
Views                     six sessions                 82 to 159 s each 1.9 GB
========================= ============================ ================ ========

Areas include the taps; slacks are setup at SS, hold at SS and FF. Release 1.2's
build from the same scripts had +13.7 ps after detailed routing and +20.6 ps SS,
+8.1 ps FF after its hold step (``release_1_2.rst``).

Checks
------

The own checks on run 43's final database and views, and ``rtl`` alone on two of
its databases:

=============================== ===================================================
Check                           Result
=============================== ===================================================
Utilization, SLVT               51.3%, 12.2%: pass
Register sinks                  32 at most once lockup latch inputs are left out
                                (33 on ``u_equalizer.tap[16]`` before, below)
Clocks                          ``core_clk`` skew 29.7 ps at SS and 19.2 ps at FF,
                                port registers within 18.3 ps of the mean: pass
Four-state run                  RTL and netlist: pass
Scan shift and capture          16 chains shift; capture passes 38 checks
``scan_en`` in shift            hold +44.7 ps at SS and +17.1 ps at FF on 5,469
                                endpoints (``make scan-enable-timing``)
View arcs, read-back, port hold every pin has its arcs in the four models; bus hop
                                setup +756.4 ps, hold +111.1 ps
Supply hookup, LEF pins         pass; 840 pins equal release 1.0's
Model revolutions               ``make r14-model-run``: pass
``rtl``, before the scan-enable fail: 4,161 of 5,289 registers and
stage                           ``s_axi_bresp[1]``, ``s_axi_rresp[1]``, 2,272 s
``rtl``, floorplan database     fail: 390 of 5,199 registers unmatched or
                                undecided, no output, 1,386 s
=============================== ===================================================

The floorplan database holds the synthesized netlist with its scan flops and no
clone, and for releases 1.0 to 1.3 ``rtl`` passed on it. For 1.4 it leaves the
burst correlators' sums and terms, the interpolator's products, the field
decoder's track ID and the Viterbi path metrics unmatched or undecided, with 217
RTL registers and 11 netlist registers without a partner. No output differs. The
cause was not traced in this release. The floorplan netlist of 1.4 merges the
same correlator registers as 1.0's (33 ``window_offset`` bits over the four
instances in both), so that merge alone does not explain it. The check's list of
points holds 389 unmatched registers, 165 undecided ones and one that differs,
the term of ``u_burst_correlator1``, whose nine bits stand on both sides without
a partner.

An own sequential proof was written in its place (``make rtl-equiv``,
``doc/verification.rst``, section "RTL against the synthesized netlist"). Its
first form, ABC signal correspondence, left 8,845 of 10,196 miter flops unmatched
and timed out. The second pairs registers by name, merged correlator registers
and the one-hot state machines included, and proves the pairs by induction. In
run 44, at ``d303769`` with a 900 s limit on each step, it passed on 1.4 and on
1.0 (681 s each, 5,100 netlist flops paired, none free), and its self-test failed
the netlist with one gate changed both by the bounded search and by the induction
step alone. It stands in for ``rtl`` on 1.4 with ``equiv``.

Run 45 rebuilt release 1.4 with ``make r14`` from a clean clone of ``f7bbf83``
(own build folder, default thread counts). The synthesized netlist and every stage
database through the final one, and the final DEF, are byte-equal to run 43's,
the stage reports agree line for line. The GDS has the same size and differs in
1,242 bytes, the first of them in the header's time stamp; the others were not
read. The clone's stage times add up to 15,007 s. Views and
sign-off were not run in the clone.

The sink count was read on every stage database of run 43. It is 32 at most on the
placed database and 33 on ``u_equalizer.tap[16]`` from the clock tree on. The
extra pin is the D input of ``scan_lockup4_3``. The tree stage stitches the
chains again by clock branch, and where chain 4 leaves the register for another
branch it put this latch in place of the SI pin of ``u_equalizer.tap[14]``, which
the register fed at placement. ``check_sinks.py`` left scan inputs out as test
paths but counted the latch input as a datapath sink, so it now leaves both out.
The final database then reads 32 at most (33 lockup latch inputs left out), and
the self-test still fails on 40 added sinks:

.. code-block:: text

   check_sinks: 5494 registers, 5445 scan inputs, 33 lockup latch inputs, 16 scan outputs and 0 clock pins left out of the counts
   PASS sinks: at most 32 sinks on one register (u_viterbi_detector.sum_valid$_SDFF_PP0__clone4), 0 registers over 32
   selftest:   FAIL sinks: at most 67 sinks on one register (u_rro_memory.dp_access_q$_DFF_P__clone2), 1 registers over 32

Sign-off
--------

Run 43 ended with a sign-off with ``--record`` at ``8e85dc4`` that passed 30
checks and was still in ``rtl`` after 74 minutes when the session ended, so it
wrote no verdict. Run 44 repeated it on the same build at ``d66fa47``, whose
sign-off inputs are those of ``8e85dc4``, with ``make signoff-1.4
SIGNOFF_FLAGS=--record NUM_CORES=8`` and nothing else on the machine but a
``--release`` run started 40 minutes later. Every stage of ``make`` was found up
to date. The record (``release_1_4/signoff_record.txt``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 213 s
   PASS  equiv        6 of 6 items passed, 948 s
   PASS  gatesim      24 of 24 items passed, 1168 s
   PASS  mutants      2 of 2 items passed, 1368 s
   OPEN  rtl          4 of 6 items passed, 2970 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN sdm_lane_1_4 (not signed off): 29 passed; open: rtl; not applicable: antenna, levels, faults, record

``rtl`` on the final netlist took 50 minutes and found what it found on the
database before the scan-enable stage: 4,161 of 5,289 registers and the outputs
``s_axi_bresp[1]`` and ``s_axi_rresp[1]``, under the tool row. The run wrote 19
figures to ``signoff.csv``. The ``--release`` run on the same build ended SIGNOFF
FAIL on ``rtl`` alone, with 30 checks passing, ``record`` among them with 21 of 21
figures equal to the record (``release_1_4/signoff_release.txt``).

=============================== ======================== ==========================
Figure                          Run 44                   Limit or goal
=============================== ======================== ==========================
Setup at SS, func               +22.1 ps                 0
Hold, worst corner              +10.0 ps                 0
Power, workload at TT           50.17 mW                 51.15 mW (goal)
Static IR drop                  0.61% VDD, 0.64% VSS     1%
Cell area (sign-off)            7,143.1 um2              7,337.7 um2 (goal)
Coverage, lines and branches    99.1%, 97.9%             90%
Mutants, all and control        30 of 30, 19 of 20       85%, 70%
Clock-pin slew at TT            53.4 ps                  60 ps
``core_clk`` port skew, SS      17.8 ps                  50 ps
=============================== ======================== ==========================

The same make then ran the own checks, all passing, with the sink count above
(``check_sinks.py`` as committed in ``3488bdf``, uncommitted in the work tree at
the time), and
``rtl`` on the floorplan database, which failed as in run 43 with the same 390
registers (``release_1_4/rtl_floorplan.txt``). The model's revolutions ran again
in it and printed the committed table line for line.

Not done
--------

- 1.4 was not rebuilt by one whole ``make signoff`` from a clean checkout; run 45
  ran ``make r14`` only.
- The stored-tap bounds were run at ``lms_shift`` 0 only.
- The check sessions of the scan-enable stage are release 1.3's script and print
  "release 1.3 clean" for 1.4's database.
- The side-tap bound of ``tap_walk`` is one LSB below the first failing word of
  the 1.1 rule, and the bench's F+216 check compares numbers, sync, ID and track
  only, since a taken zero-input wedge changes the next wedge's start.
