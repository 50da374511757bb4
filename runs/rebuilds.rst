Rebuilds from a clean checkout
==============================

Each release is rebuilt by ``make signoff`` from a clean checkout with an empty
build folder, and the sign-off configuration of each release holds its committed
abstract and Liberty models to the rebuilt ones (``[[rebuilt]]``). These are the
rebuilds so far, oldest first.

Release 1.0
-----------

Release 1.0 is the routed block of the fifth full pass, built at ``a0b89cb``
(run 21, ``route_fifth.rst``). Its sign-off gave SIGNOFF OPEN, 28 checks passing
and ``rtl`` open under its 'tool:' row in ``signoff/pending``.

A ``make signoff`` of ``eaf07ce`` on a clean checkout on another machine, without
the third pass's placed database, rebuilt the block from synthesis in about 4.5
hours and matched the fifth pass: SIGNOFF OPEN with 28 checks passing, ``record``
17 of 17, ``rebuilt`` 5 of 5, setup +16.1 ps, hold +4.2 ps, 51.1 mW, the own checks,
the scan shift of all 16 chains and ``rtl`` on the floorplan database passing, and
``rtl`` open with 4,218 of 5,247 registers and the same 2 outputs.

Run 22, the rebuild that started release 1.1, ran the same stages on this
project's build machine. Its cell counts at each stage equal the fifth pass's, its
abstract and four Liberty models equal the committed ones byte for byte, and its
sign-off gave SIGNOFF OPEN with 29 checks passing (``rebuilt`` and ``record`` among
them) and ``rtl`` open with 4,235 of 5,261 registers and the same 2 outputs.

A third rebuild, from a clean clone of ``038a681`` by ``make final views`` alone,
gave an abstract and four Liberty models equal to the committed ones byte for
byte. The same clone, pulled to ``f95b400``, then ran ``make -j2 -k signoff
SIGNOFF_FLAGS=--record`` (run 31): release 1.0's half gave SIGNOFF OPEN with 27
checks passing and ``rtl`` open with 4,235 of 5,261 registers and the same 2
outputs, and wrote the same 15 figures into ``runs/signoff.csv`` as the committed
file held. The own checks, the scan shift of all 16 chains, the view arcs, the
read-back of two lanes, the control-port hold at FF (+10.5 ps) and ``rtl`` on the
floorplan database passed. ``lock`` did not apply in that clone, where the check
found no locked limits to compare with.

Run 32's ``make signoff`` on a clean clone rebuilt release 1.0 once more with the
same result: SIGNOFF OPEN with 27 checks passing, ``rtl`` open with 4,235 of 5,261
registers and the same 2 outputs, and the own checks, the scan shift, the view
arcs, the read-back, the control-port hold and ``rtl`` on the floorplan database
passing.

Release 1.1
-----------

Run 32 built releases 1.0 and 1.1 by one ``make -j2 -k signoff
SIGNOFF_FLAGS=--record`` on a clean clone of ``c494329`` with an empty build
folder. The clone was pulled to ``a3f8c4c`` while the ECO's edit stage ran, before
any stage that reads the one script that changed. The ECO database has setup
+16.3 ps at SS and hold +9.0 ps at FF in sign-off, no released cell moved, and 50
new clones on the 16 chains, which hold 344 or 345 flops and all shift. Its
sign-off in that make, and again with ``--record`` on its views once committed
(``5180acb``), gave SIGNOFF OPEN: 28 checks pass (``slack``, ``equiv`` against the
patched RTL synthesized, ``frozen``, ``rebuilt``, the bench, DRC, LVS, IR drop and
the goals among them), and ``rtl`` is open under its 'tool:' row with 4,240 of
5,274 registers and the same 2 outputs as 1.0. ``signoff run --release`` on the
same build ended SIGNOFF FAIL on ``rtl`` alone, 29 checks passing. ``.ci/run`` on a
clean clone of ``c1c9581`` passed 15 of 15 checks in about 7 minutes.

Runs 33 to 36 tried an area recovery stage on run 32's databases and left release
1.1 as it was (``eco_1_1.rst``).

Releases 1.0, 1.1 and 1.2 in run 40
-----------------------------------

Run 40 ran ``make -j3 -k signoff SIGNOFF_FLAGS=--record`` for all three releases
on a clean clone of ``119d91f`` with an empty build folder, pulled twice while it
ran and helped by a second make for release 1.2 (``release_1_2.rst``). The stages
that run the detailed router took turns, so that two builds never routed at once.

Release 1.0's half repeated run 32 stage for stage: SIGNOFF OPEN with 27 checks
passing, ``rebuilt`` 5 of 5 on the committed views, ``rtl`` open with 4,235 of
5,261 registers and the same 2 outputs, and ``--record`` wrote the same 15 figures
as ``runs/signoff.csv`` holds. Its own checks, scan shift, view arcs, read-back,
control-port hold and ``rtl`` on the floorplan database passed.

Release 1.2 was built from synthesis there for the first time. Its views were
committed from that build (``00a35e2``), and its sign-off with ``--record`` and
``--release`` ran on the same build once they were in the clone.

Counted from the first start at 03:36, with the 18 minutes before the restart
included, release 1.0's final database was written after 2 h 09 min (it waited for
the router lock behind 1.2's detailed route) and its sign-off, own checks and
``rtl`` stand-in ended after 3 h 00 min. Release 1.2's final database was written
after 2 h 27 min, and its first sign-off, own checks and ``rtl`` stand-in ended
after 3 h 23 min.

Release 1.1's half started its ECO stages once release 1.0's final database was
written, and its edit stage took 58 minutes. Its repair stage was killed by the kernel for memory during its detailed
route (``Out of memory: Killed process ... (openroad.bin) ... anon-rss:22274336kB``,
make error 137), while the two sign-off runs of release 1.2 and a CI run went on
beside it. The router lock covers the flow's own stages, not those runs. The make
ended there, so release 1.1 was not rebuilt in run 40, and run 32 stands as its
last rebuild.

Releases 1.0 to 1.3 in run 42
-----------------------------

Run 42 ran ``make -j3 -k signoff SIGNOFF_FLAGS=--record`` for all four releases on
a clean clone of ``2ef6995`` with an empty build folder, with no pull, ``-o`` or
``KEEP``, and with nothing else running on the machine (15 cores, 47 GB) but the
memory log (``scripts/memory_log.sh``, every 30 s). It started at 12:31 and ended
at 17:21, after 4 h 50 min.

Run 40's figures set ``-j`` and the order. A router session took up to 22 GB and
a sign-off run about 15 GB of machine memory at ``-j 4``, and run 40 lost release
1.1's repair stage to the kernel when its router ran beside two sign-off runs and
a CI run. In run 42 the router sessions take turns only inside the flow's
``detailed_route`` call (``flow/lib/common.tcl``), so the rest of a routing stage
runs beside another router, and the sign-off runs take turns as well
(``Makefile``). At most one router, one sign-off run and one other stage then run
together, which ``-j3`` allows. Nothing else is ordered: releases 1.0 and 1.2 start
side by side from synthesis, 1.1 follows 1.0's final database and 1.3 follows
1.2's. The detailed routes of the ten routing stages, about 3 h in sum, set the
length; 1.2's route took the lock first.

Wall time of each stage, the part of it spent waiting for the router lock (from
the stage's log), and the peak resident size of its largest process, from
``build/stage_times.tsv`` (synthesis, about 2 minutes for each release, and the own
checks are not timed there):

========================================= ========== ========= ========
Stage                                     Wall time  Lock wait Peak
========================================= ========== ========= ========
1.0 and 1.2 floorplan                     50, 46 s             1.6 GB
1.0 and 1.2 placement                     409, 423 s           1.3 GB
1.0 and 1.2 clock tree                    207, 198 s           1.6 GB
1.0 and 1.2 global route                  390, 335 s           2.4 GB
1.2 detailed route                        1,528 s    0 s       20.4 GB
1.0 detailed route                        2,800 s    1,422 s   19.8 GB
1.2 routed repair                         2,160 s    1,188 s   21.6 GB
1.0 routed repair                         1,712 s    733 s     21.8 GB
1.2 routed hold repair                    1,674 s    793 s     20.5 GB
1.1 edit                                  2,522 s    449 s     23.0 GB
1.3 SS step                               2,619 s    1,578 s   21.0 GB
1.1 repair                                2,408 s    612 s     22.6 GB
1.3 FF step                               2,472 s    1,312 s   21.0 GB
1.1 fix                                   2,674 s    743 s     22.4 GB
Checks of a routed stage, each            22 to 61 s           2.1 GB
Finish, each release                      76 to 88 s           2.9 GB
Views, six sessions a release             24 to 45 s each      1.9 GB
Sign-off 1.0, first of the four runs      1,805 s              10.0 GB, largest of the four
Sign-off 1.2, after 1.0                   2,111 s
Sign-off 1.3, after 1.2                   2,143 s
Sign-off 1.1, after 1.3                   2,217 s
========================================= ========== ========= ========

The final databases were written after 1 h 36 min (1.0), 1 h 49 min (1.2), 3 h
19 min (1.3) and 3 h 46 min (1.1), and the sign-off runs ended after 2 h 10 min,
2 h 54 min, 3 h 58 min and 4 h 35 min. The machine's memory in use peaked at
40.2 GB at 15:00, with 8.1 GB still available: the 1.3 SS step's router (19.6 GB),
release 1.1's repair stage ahead of its router (7.7 GB) and release 1.2's sign-off
run (6.2 GB in its largest process).

Results, each release's sign-off with ``--record`` and its own checks:

- Release 1.0: SIGNOFF OPEN, 27 checks passing, ``rebuilt`` 5 of 5, ``rtl`` open
  under its 'tool:' row with 4,235 of 5,261 registers and 2 outputs, as in runs 32
  and 40. The own checks, scan shift, view arcs, read-back, control-port hold and
  ``rtl`` on the floorplan database passed.
- Release 1.1: SIGNOFF OPEN, 28 checks passing, ``rebuilt`` 5 of 5, ``rtl`` open
  with 4,240 of 5,274 registers and 2 outputs, as in runs 31 and 32. Its own checks
  failed where they did in run 32: utilization 52.4% against 52%, and the model's
  run of ``make eco-model-run``, 2 wedges lost at rate 1.000 and 1 at 1.002 (both
  listed misses). So ``signoff-1.1`` ended with an error.
- Release 1.2: SIGNOFF OPEN, 28 checks passing, ``rebuilt`` 5 of 5, ``rtl`` open
  with 4,253 of 5,346 registers and 1 output, as in run 40. Its own checks failed
  on ``scan_en`` alone: ``make scan-enable-timing`` reads -31.5 ps at SS and -18.0 ps
  at FF on 10 SE pins, the listed miss that release 1.3 repairs. So ``signoff-1.2``
  ended with an error.
- Release 1.3: SIGNOFF FAIL, 27 checks passing, ``rtl`` open with 4,253 of 5,346
  registers and 1 output, and ``rebuilt`` failed: ``views/1.3/`` was not in
  ``2ef6995``, because the views were to be committed from this build. Its own
  checks, with ``make scan-capture`` and the ``scan_en`` checks, passed. So
  ``signoff-1.3`` ended with an error.

Every figure that the four sign-off runs wrote to ``runs/signoff.csv`` equals the
committed one, so the clone's file was unchanged. 1.3's rows had been written by
run 41's sign-off on the copied build. The views of 1.0, 1.1 and 1.2 equal the
committed ones (``rebuilt``), and 1.3's equal run 41's byte for byte. ``rtl`` gave
the same verdicts on all four with signoff 1.6d, so its 'tool:' rows stand.

The views of 1.3 were then committed from this build (``9242fe0``), the clone was
pulled to that commit, and sign-off ran on the same build twice, side by side once
the make had ended: with ``--record`` and with ``--release``
(``release_1_3.rst``).
The first gave SIGNOFF OPEN with 28 checks passing and ``rebuilt`` 5 of 5, and the
second SIGNOFF FAIL on ``rtl`` alone, 29 checks passing.
