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
Register sinks                  fail: ``u_equalizer.tap[16]`` drives 33 sinks, the
                                only register over 32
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
cause was not traced in this release, so the stand-in for ``rtl`` on 1.4 is
``equiv`` and the gate-level bench alone. The sink miss was not traced either: the
flow's clone step holds every register to 32 sinks at placement.

Sign-off
--------

``signoff run signoff/sdm_lane_1_4.toml --record`` on the final database, at
``8e85dc4`` with the views committed from this build, passed 30 checks in the
order below before the session ended with ``rtl`` still running after 74 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      5 of 5 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       4 of 4 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 498 s
   PASS  crossings    4 of 4 items passed, 1186 s
   PASS  slack        36 of 36 items passed, 1680 s
   PASS  routing      6 of 6 items passed, 2019 s
   PASS  bench        15 of 15 items passed, 2261 s
   PASS  equiv        6 of 6 items passed, 2363 s
   PASS  power        3 of 3 items passed, 2484 s
   PASS  coverage     3 of 3 items passed, 2739 s
   PASS  ir           2 of 2 items passed, 2899 s
   PASS  gatesim      24 of 24 items passed, 3160 s
   PASS  drc          3 of 3 items passed, 3581 s
   PASS  mutants      2 of 2 items passed, 3730 s

(size, structure, design, placement, grid, parasitics, electrical, corners,
macros, exceptions, constrained, clocks and sdc passed as well.) The worst func
paths are in ``release_1_4/``: setup +22.1 ps at SS and hold +10.0 ps at FF, with
the worst ``scan_en`` hold paths of the flow's check sessions, +44.7 ps at SS and
+17.1 ps at FF. The mutant draw caught 30 of 30 and 19 of 20 control mutants. As
the run did not end, it wrote no verdict and no figures to ``runs/signoff.csv``,
so power, IR drop, coverage and cell area by sign-off's count are not recorded.


Not done
--------

- ``signoff run --release`` was not run on 1.4, and 1.4 was not rebuilt by one
  ``make signoff`` from a clean checkout.
- The stored-tap bounds were run at ``lms_shift`` 0 only.
- The check sessions of the scan-enable stage are release 1.3's script and print
  "release 1.3 clean" for 1.4's database.
- The side-tap bound of ``tap_walk`` is one LSB below the first failing word of
  the 1.1 rule, and the bench's F+216 check compares numbers, sync, ID and track
  only, since a taken zero-input wedge changes the next wedge's start.
