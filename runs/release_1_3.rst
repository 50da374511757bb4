Release 1.3: scan-enable hold repair
====================================

Release 1.3 is release 1.2 with ``scan_en`` timed in shift and its hold repaired.
It is an ECO on 1.2's routed block (``flow/release_1_3.mk``). The cause of the
miss that it repairs is in ``runs/scan_enable_cause.rst``.

Constraints
-----------

``constraints/sdm_lane_1_3.shift.sdc`` is the shift file of 1.0 to 1.2 without
the case analysis on ``scan_en``, which gets the shift budget of every other input
instead (0 to 2 ns from the mean arrival at the ``core_clk`` registers). Sign-off's
mode ``shift`` then times all 5,493 endpoints that ``scan_en`` reaches, at SS, TT
and FF. The plan's section "Scan enable" gives the reason and what else the change
times, and the review of the change is in :doc:`design_review`, section "Review of
release 1.3".

Builds
------

Run 41 built release 1.3 on a copy of run 40's build folder, from release 1.2's
final database. Run 42, one ``make -j3 -k signoff SIGNOFF_FLAGS=--record`` of all
four releases on a clean clone of ``2ef6995`` with an empty build folder
(``rebuilds.rst``), built release 1.2 from synthesis and release 1.3 on it again.
Both builds gave the same cells, nets and figures below to the tenth of a
picosecond, and run 42's LEF and Liberty views equal run 41's byte for byte. The
figures here are run 42's.

ECO
---

``flow/release_1_3/scan_enable.tcl`` runs twice on the routed 1.2 block, SS first,
each time with that corner's libraries alone, the 1.3 shift constraints and the
extracted wires of its start. The wires are read ahead of the constraints, as
sign-off reads them, because the port budgets take their reference register from
the clock arrivals at that moment. With the wires read after the constraints, the
first trial of the SS step read -33.5 ps where ``make scan-enable-timing`` reads
-31.5 ps.

The SS step removes the fill and puts a ``BUFx2`` on the port net, between the pin
and all of its loads, because sign-off asks for a buffer at every input that
switches and because the 10 pins that miss hang on the port net. Each step then
repairs hold with an 8 ps margin on the paths from ``scan_en`` alone: session
exceptions remove the hold checks that start anywhere else, since every one of them
is timed in func at the same corner and a hold buffer there would cost func setup
that the session does not see. The new cells are legalized with every released
cell locked, the nets that touch them are routed again on the released wires,
and the database is written before extraction.

====== ============================== ========================================= ======================
Step   Before                         Change                                    After, extracted
====== ============================== ========================================= ======================
SS     -31.5 ps at ``survivor[247]``  port buffer ``scan_en_port_buffer``       +13.0 ps at SS
                                      (``BUFx2`` LVT), hold buffer ``hold6490``
                                      (``BUFx2`` RVT) ahead of the 10 SE pins,
                                      3 nets routed again
FF     +3.4 ps at ``survivor[181]``   hold buffer ``hold6491`` (``BUFx2`` RVT)   +14.5 ps at FF
                                      between the pin and the port buffer,
                                      2 nets routed again
====== ============================== ========================================= ======================

With the port buffer alone the SS step estimated -11.7 ps, so the port buffer gave
about 20 ps and the hold buffer the rest. The FF step's buffer sits on the port net,
so it delays every load of ``scan_en`` by one more ``BUFx2``. No released cell moved
(each step fails if one does), and the router left no marker in either step, after
26 metal-spacing markers on M2 that its third pass cleared.

Each step counts the hold endpoints within the margin by where their paths start,
before it sets the exceptions, and fails unless the exceptions leave exactly those
of ``scan_en``. In run 41 the count asked the timer for slack in seconds where it
takes picoseconds, so it counted only endpoints that missed outright; the repair
itself took the margin as it should. Run 42 ran the corrected count: 10 endpoints
from ``scan_en`` and none from elsewhere within 8 ps at SS, and the same 10 at FF.
The log line ends with "(worst inf ps)", the worst slack of the endpoints from
elsewhere, of which there were none.

Check
-----

``flow/release_1_3/check.tcl`` then times the result in func at SS and FF and in
shift at SS, TT and FF, one session each.

=========== =========== ========= ========= =====================================
Mode        Corner      Setup     Hold      Hold from ``scan_en`` (5,493 endpoints)
=========== =========== ========= ========= =====================================
func        SS          +20.6 ps  +22.2 ps
func        FF          +238.8 ps +8.3 ps
shift       SS          +4,737.7  +22.2 ps  +37.2 ps, ``survivor[181]``
shift       TT          +4,811.7  +17.2 ps  +22.4 ps, ``survivor[181]``
shift       FF          +4,844.2  +8.3 ps   +15.0 ps, ``survivor[181]``
=========== =========== ========= ========= =====================================

Func setup and hold are those of 1.2 to the tenth of a picosecond, and the worst
hold in shift is now a functional path, as in func. Sign-off's own ``slack`` in mode
``shift`` read the same worst ``scan_en`` hold at each corner (37.2, 22.4 and 15.0 ps
at ``survivor[181]``); its timing table names ``scan_en`` as the start of the worst
hold path at 5,488 endpoints, since at 5 of the 5,493 another path is worse.

Excerpts of the worst paths are under ``release_1_3/``: func setup at SS and hold
at FF from sign-off's reports, and the worst hold from ``scan_en`` in shift at SS
and FF from the check sessions' reports. Release 1.2's worst func paths, the same
two, are under ``release_1_2/``.

Views
-----

The abstract equals 1.2's, and so 1.0's, pin for pin. In the Liberty models
``scan_en`` now drives 0.62 fF instead of 15.6 fF at SS, and its hold arc to
``clk`` in the shift models is 110.1 and 127.5 ps (rise and fall) at SS instead of
173.6 and 199.9 ps, and 81.4 and 86.8 ps at FF instead of 114.3 and 120.9 ps. Its
setup arcs grow by 66 to 74 ps at SS. Every other arc moves by less than 1 ps.

Stage figures
-------------

Wall time and peak resident size of each session in run 42, from
``build/stage_times.tsv``, with the wait for the router lock from the stage's log
(the router sessions of the four releases take turns):

==================== ========== ============ =========
Stage                Wall time  Lock wait    Peak
==================== ========== ============ =========
SS step              2,619 s    1,578 s      21.0 GB
FF step              2,472 s    1,312 s      21.0 GB
Five checks          26 to 38 s              1.2 GB
Finish               88 s                    2.8 GB
Views, six sessions  29 to 45 s each         1.9 GB
Sign-off             2,143 s                 10.0 GB
==================== ========== ============ =========

Run 41's steps, alone on the machine, took 965 and 993 s.

Sign-off
--------

Run 42's make ran sign-off on 1.3 with ``--record`` (``signoff-1.3``): SIGNOFF FAIL,
27 checks passing, ``rtl`` open under its 'tool:' row and ``rebuilt`` failed with
"there is no file views/1.3/sdm_lane.lef". The clone's commit, ``2ef6995``, did not
hold the views, which were to be committed from this build. They were committed
from it (``9242fe0``, equal to run 41's byte for byte), the clone was pulled to that
commit, and once the make had ended sign-off ran on the same build twice, side by
side:

- ``--record`` (``build/signoff/r13_record``): SIGNOFF OPEN, 28 checks passing, ``rebuilt`` 5 of 5, and ``rtl``
  open under its 'tool:' row; the 15 figures it wrote equal those that
  ``signoff.csv`` holds.
- ``--release`` (``build/signoff/r13_release``): SIGNOFF FAIL on ``rtl`` alone, 29 checks passing.

Passing in each: ``slack`` 36 of 36 (func and shift at SS, TT and FF), ``frozen``
7 of 7 against 1.2's final database (3 cells added, none removed, resized or
moved, 28 nets routed again, counting the fill's), the goals 7 of 7
(``cells_moved`` 0, cell area 7,153.8 um2 against at most 7,337.7, power 50.276 mW
against at most 50.28), ``equiv`` against the patched RTL synthesized, the bench,
mutants (30 of 30, control 19 of 20), coverage, gate simulation, DRC on the default
draw, LVS, IR drop, clocks and electrical. ``rtl`` fails as on 1.2: 4,253 of 5,346
registers and ``s_axi_bresp[1]``. Standing in, ``rtl`` on the 1.2 floorplan
database under 1.3's configuration passed in the make (``make signoff-1.3``).

The own checks in the make (``make r13-checks``) passed: utilization 51.3%, SLVT
13.3%, at most 32 sinks, ``core_clk`` skew 32.8 ps at SS and 23.2 ps at FF with the
port registers 16.8 and 11.2 ps from the mean, the four-state run, 16 chains that
shift, scan capture 38 checks, the view arcs, the read-back of two lanes, the
control-port hold at FF (+10.2 ps), the supply hookup, ``make scan-enable-timing`` (+37.2 ps
at SS, +15.0 ps at FF), every load of ``scan_en`` (``make r13-scan-enable-loads``)
and the LEF pins, 840 with no difference from 1.0's.

Not done here
-------------

- Run 41's SS step ran by hand once before it ran under make, and that first trial
  was cut short (its script was edited while the session read it), so only the
  make's steps count.
- Releases 1.0 to 1.2 keep their ``scan_en`` hold misses (``signoff/pending``); no
  ECO was made on them.
