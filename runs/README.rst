Flow runs
=========

Each row is one run of the flow on the full lane, in order. WNS and TNS are
setup at SS and hold is the worst at FF, all with ideal clocks up to run 8. Overflow
is the placement overflow at the end of global placement, and from run 9 the global
route's. Runs 10 to 12, 16, 19 and 21 give sign-off's worst setup and hold slack over every mode
and corner on the extracted layout, and the router's count at the end. Run 9 started from run 7's database without chains, took propagated
clocks after the tree, and its DRC figure is the router's count when it was
stopped.

=== =============== ============================================== ============== =============== ====== ======== ===== ============== ==========================
Run Netlist (cells) Stage reached                                  WNS (ps)       TNS (ps)        Hold   Overflow DRC   Area (um2)     Record
=== =============== ============================================== ============== =============== ====== ======== ===== ============== ==========================
1   49,377          synthesis                                      --             --              --     --       --    6,068          ``synth_first.rst``
2   48,456          global placement, stopped at a report command  -786.8         -786.8          -12.0  0.10     --    --             ``place_scan_enable.rst``
3   46,820          clone step, stopped by the sink check          -62.0 (global) -113.6 (global) -11.6  0.10     --    6,259 (global) ``place_clone_passes.rst``
4   46,820          repair, stopped by RSZ-3006 on the scan enable -62.0 (global) -113.6 (global) -11.6  0.10     --    6,259 (global) ``place_scan_enable.rst``
5   46,820          placement, sizing off                          -68.9          -566.0          -10.5  0.10     --    6,525          ``place_final.rst``
6   46,820          placement                                      +20.7          0.0             -10.5  0.10     --    6,526          ``place_final.rst``
7   49,862          placement                                      +25.2          0.0             -11.2  0.10     --    6,898          ``place_final.rst``
8   49,862          placement, 16 chains stitched, clean clone     +23.7          0.0             -9.0   0.10     --    6,897          ``scan_stitch.rst``
9   49,862          global route; detailed route stopped           +5.4           0.0             +11.9  0        1,392 7,265          ``route_first.rst``
10  49,862          GDS and whole sign-off (first full pass)       +20.6          0.0             +10.2  0        0     7,432          ``route_full.rst``
11  49,862          ``make signoff`` on a clean clone of run 10    +20.6          0.0             +10.2  0        0     7,432          ``route_full.rst``
12  49,862          GDS and sign-off, second full pass             +19.3          0.0             +5.4   0        0     7,342          ``route_second.rst``
13  52,397          third pass, first attempt: global route; lost  +5.2           0.0             +10.1  0        --    7,613          ``route_third.rst``
14  52,397          trial: hold repaired at global route only      +5.1           0.0             +9.4   0        --    7,491          ``route_third.rst``
15  52,397          trial: power recovery at global route, stopped --             --              --     --       --    --             ``route_third.rst``
16  52,397          GDS and whole sign-off, third pass             +2.8           0.0             +1.3   0        0     7,499          ``route_third.rst``
17  52,397          sign-off ``rtl`` on copies of run 16's layouts --             --              --     --       --    --             ``rtl_check.rst``
18  52,397          trial: new tree stage on run 16's placement    +10.1 (tree)   0.0             -120.6 --       --    7,335          ``route_fourth.rst``
19  52,397          GDS and whole sign-off, fourth pass            +4.1           0.0             +9.4   0        0     7,503          ``route_fourth.rst``
20  52,397          trial: skew and repeater sizes read on run 19  +4.1           0.0             +9.4   --       --    7,354          ``route_fifth.rst``
21  52,397          GDS and whole sign-off, fifth pass             +16.1          0.0             +4.2   0        0     7,385          ``route_fifth.rst``
22  52,397          1.0 rebuilt from synthesis, whole sign-off     +16.1          0.0             +4.2   0        0     7,385          ``eco_1_1.rst``
23  52,425          1.1: ECO on run 22's final database, routed    -276.4         -23,000.1       -27.7  --       0     7,492          ``eco_1_1.rst``
24  52,425          1.1: repair stage on run 23, routed            -52.8          -224.5          -39.6  --       0     7,514          ``eco_1_1.rst``
25  52,425          1.1: fix stage on run 24, routed; check fails  -7.7           -18.1           +5.4   --       0     7,541          ``eco_1_1.rst``
26  52,425          diagnostic sign-off of run 25 after finishing  -7.7           -18.1           -1.5   --       0     7,541          ``eco_1_1.rst``
27  52,425          1.1 build: edit, repair, fix; fix check fails  -64.2          -997.3          +10.0  --       0     7,499          ``eco_1_1.rst``
28  52,425          1.1 build to GDS, views and sign-off           +14.9          0.0             +9.4   --       0     7,500          ``eco_1_1.rst``
29  52,425          1.1 from repair to GDS; machine lost at views  +8.1           0.0             +4.4   --       0     7,501          ``eco_1_1.rst``
30  52,425          trial: shared cone nets, lost at the edit      --             --              --     --       --    --             ``README.rst``
31  52,425          ``make signoff`` of 1.0 and 1.1, clean clone   +8.1           0.0             +4.4   --       0     7,501          ``eco_1_1.rst``
32  52,425          ``make signoff``, 1.1 round to 1.0's margin    +16.3          0.0             +9.0   --       0     7,501          ``eco_1_1.rst``
33  52,425          1.1 area recovery on run 32's fix stage        +17.6          0.0             +5.5   --       0     7,371          ``eco_1_1.rst``
34  52,425          recovery with a second route; signal 11        --             --              --     --       --    --             ``eco_1_1.rst``
35  52,425          recovery in two sessions; take-back stopped    -74.6          -885.2          +5.5   --       0     7,371          ``eco_1_1.rst``
36  52,425          take-back on run 35; stopped in the router     --             --              --     --       --    --             ``eco_1_1.rst``
37  52,425          sessions on run 32: area, power, tree, SE      --             --              --     --       --    --             ``release_1_2.rst``
38  52,425          router case on copies of runs 32 and 35        --             --              --     --       --    --             ``router_case.rst``
39  52,425          1.2 to detailed route; stopped for memory      +5.2 (global)  0.0             +9.2   0        --    7,211 (global) ``release_1_2.rst``
40  52,425          ``make signoff`` of 1.0, 1.1, 1.2, clean clone +20.6          0.0             +8.3   0        0     7,218          ``release_1_2.rst``
41  52,425          1.3: ECO on a copy of run 40's 1.2 build       +20.6          0.0             +8.3   --       0     7,219          ``release_1_3.rst``
42  52,425          ``make signoff`` of 1.0 to 1.3, clean clone    +20.6          0.0             +8.3   --       0     7,219          ``rebuilds.rst``
43  52,405          1.4 from synthesis, working checkout           +22.1          0.0             +10.0  0        0     7,208          ``release_1_4.rst``
44  52,405          1.4 sign-off and own checks on run 43's build  +22.1          0.0             +10.0  --       0     7,208          ``release_1_4.rst``
45  52,405          1.4 by ``make r14``, clean clone               +22.1          0.0             +10.0  0        0     7,208          ``release_1_4.rst``
46  52,405          1.4 by ``make r14``; whole-die DRC             +22.1          0.0             +10.0  0        0     7,208          ``drc_whole_die.rst``
=== =============== ============================================== ============== =============== ====== ======== ===== ============== ==========================

Run 5 continued run 4's global placement in a scratch session with the clone
step as it then stood, to see the timing after cloning without waiting for a
full run. The checks that the flow makes at each stop were seen to fail once on
bad inputs (``flow_checks.rst``). The master of the control clock was settled
before these runs (``control_clock_master.rst``). Run 8 is the placement of
``.ci/run`` on a clean clone of commit ``e833abe``, repeated with the same
figures on ``127f207``, and its picture is ``place.png``.

Runs 13 to 16 carry the fixed detector RTL. Run 13 ran hold repair at the tree
stage and at global route and was lost with its machine during detailed routing.
Runs 14 and 15 were trials on its placed database: hold repaired at global route
only, which the third pass then took, and a power recovery that was stopped
without a result. Run 16 is the third full pass, whose routed repair failed its
own check once at 5 ps of setup margin and passed at 15 ps. Its DRC draws by seed
are in ``drc_seeds.rst``, and its picture is ``route_third.png``.

Run 17 is nine runs of the sign-off ``rtl`` check alone on diagnostic copies of
run 16's placed and final databases, with register clones folded back or lockup
latches taken out, which read the ``rtl`` failure down to the check's handling of
clones. Run 18 ran the fixed tree stage on run 16's placed database, and run 19,
the fourth pass, took it from there to GDS and through the whole sign-off; its
picture is ``route_fourth.png``.

Run 20 is a set of sessions on run 19's final database with its SPEF: the clock
arrivals of every register read by leaf and branch buffer, and the repeaters shrunk
where slack allowed (its area is that session's). Run 21, the fifth pass, took
run 16's placed database through the changed tree stage, routing and the whole
sign-off; its picture is ``route_fifth.png``.

Run 22 rebuilt release 1.0 at commit ``eaf07ce`` from synthesis on the build
machine of release 1.1, whose stage scripts are those of ``a0b89cb``. Its cell counts at
each stage, its views and its sign-off figures equal run 21's. Run 23 is the
functional ECO of release 1.1 on run 22's final database; the netlist column gives
the patched RTL's synthesis, from which the new cones were taken. Its picture was
``eco_1_1.png`` until run 28's took that name.

Run 24 is the fifth run of the 1.1 repair stage; the four before it stopped or were
stopped before routing, as ``eco_1_1.rst`` tells. Run 25 is the third run of the
fix stage on run 24's extracted wires, whose own check failed on setup and slew.
Run 26 finished run 25's database by hand in a scratch folder and ran the 1.1
sign-off configuration on it, with paths to that folder, to see every check
before the next build; it is no release. Its picture is ``eco_1_1_fix.png``.

Run 27 is ``make signoff`` on a clean clone of release 1.0 pulled to commit
``3f970e1``: the edit, repair and fix stages of the 1.1 ECO, with the clock wires
kept, the clones on balanced chains and near leaf clock nets. Its fix stage's own
check failed on setup; the figures are the fix stage's, on its extracted wires.

Run 28 is the next build on the same clone, through the edit of ``f95b400``, the
repair and first fix round of ``998095a`` and the threshold-voltage round of
``c406095``, to the final database, the views and the recorded 1.1 sign-off, which
failed on one open clock net; its WNS and hold are sign-off's over every mode and
corner. Its picture is ``eco_1_1.png``.

Run 29 ran the 1.1 repair, fix and finishing stages again on run 28's clone with
the clock net of each resized flop routed again; its machine was replaced while the
views were written, and its figures are those read off its log. Run 30 was a trial
on a branch that took nets of the new cones from released logic of the same
function, found by random simulation and proved by a SAT miter of the cones; its
estimate cut the added cell area from 101.6 to 70.1 um2, too little to reach 52%,
and it was lost with the same machine during its edit stage. Its scripts are not
in the project. Run 31 is one ``make signoff`` of release 1.0 and 1.1 on a clean
clone of ``e9f2154`` on the new machine, with the same ECO figures as run 29. Run 32
is the same make on a clean clone of ``c494329``, pulled to ``a3f8c4c`` during the
ECO's edit stage, on this session's machine: its threshold-voltage round takes
paths within release 1.0's setup margin and keeps cells with little hold slack,
and its WNS and hold are the recorded 1.1 sign-off's over every mode and corner.

Runs 33 to 36 try a 1.1 area recovery stage (``flow/lib/eco_recover.tcl`` at ``5441453``) between
the fix stage and the threshold-voltage round, in run 32's clone and build folder,
each run starting from the database of the stage before it. Run 33's figures are
those of its threshold-voltage round, whose check failed on 11 slew misses; its
area is the recovery's. Run 34 stopped with signal 11 in its second routing and
wrote nothing. Run 35's figures are those of its resize session, whose database
run 36 took on; its take-back session stopped on a name that it could not find.
Run 36's take-back session stopped with signal 11 in the detailed router and wrote
nothing. The stage is not in the release chain, and release 1.1 stays run 32's.

Run 37 is a set of sessions on run 32's final databases that sort the cell area
and workload power of releases 1.0 and 1.1 by class, size the clock-tree leaves in
place at each corner and time ``scan_en`` in shift. Run 38 is the router case on
copies of run 32's fix stage database and run 35's recovered database, which found
that the recovery wrote its database after extraction. Run 39 took the release 1.2
flow from the ECO copy's netlist to detailed routing in a build clone and was
stopped there for memory; its figures are those of global routing.

Run 40 is one ``make -j3 -k signoff SIGNOFF_FLAGS=--record`` of all three releases
on a clean clone of ``119d91f``, pulled to ``353587e`` after placement and to
``4a53d15`` when the 1.2 routed repair failed its check at FF, with a second make
for ``signoff-1.2`` in the same clone from then on (``release_1_2.rst``). Its
figures are release 1.2's sign-off. Release 1.0's half repeated run 32: SIGNOFF OPEN
with 27 checks passing, ``rebuilt`` 5 of 5, ``rtl`` open with 4,235 of 5,261
registers and the same 2 outputs, the own checks passing, and ``--record`` wrote the
same 15 figures as ``signoff.csv`` holds. Release 1.1's half was stopped in its
repair stage, whose router session the kernel killed for memory while two sign-off
runs of release 1.2 and a CI run went on beside it (``rebuilds.rst``).

Run 41 is the first build of release 1.3, the ``scan_en`` port buffer and hold
repair, on a copy of run 40's build folder from release 1.2's final database, with
its views, own checks and recorded sign-off (SIGNOFF FAIL on ``rtl`` alone, as the
tool row for 1.3 was not yet written). Its build folder was lost with its machine.
Run 42 is one ``make -j3 -k signoff SIGNOFF_FLAGS=--record`` of all four releases
on a clean clone of ``2ef6995``, then two sign-off runs of release 1.3 on the same
build at ``9242fe0``. It rebuilt release 1.3 with run 41's figures and views, and
the other releases with the figures that ``signoff.csv`` holds. Its figures in the
table are release 1.3's, and its picture is ``release_1_3.png``.

Run 43 is the first build of release 1.4, stage by stage in the working
checkout's build folder: the patched copy from synthesis through the 1.2 stages,
then the 1.3 scan-enable stage, views and own checks, and one sign-off with
``--record`` at ``8e85dc4`` on that build (``release_1_4.rst``). It also ran
``rtl`` alone on the database before the scan-enable stage and on the floorplan
database. Its picture is ``release_1_4.png``. The model runs that chose the 1.4
tap load, in a scratch copy of the model, are described in the same record.
Run 44 is release 1.4's recorded sign-off on run 43's build, ``make signoff-1.4
SIGNOFF_FLAGS=--record`` at ``d66fa47``, with its own checks, ``rtl`` on the
floorplan database and a ``--release`` run beside it. Its figures are those of
``signoff.csv`` for ``sdm_lane_1_4``.
Run 45 is ``make r14`` on a clean clone of ``f7bbf83``, which rebuilt release 1.4's
final database and DEF byte for byte (``release_1_4.rst``).
