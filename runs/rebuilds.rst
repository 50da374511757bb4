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
