Stages rebuilt with no input changed
====================================

Each stage of the flow depends on a file of input sums (``build/flow/<stage>.inputs``)
instead of its scripts and sources. The rule that writes it runs on every make,
through the phony ``FORCE``, and replaces the file only when a sum differs, so a
stage runs again when the content of an input changes and never for a new date
alone. You can take a database as it stands with ``make -o``, and ``KEEP`` passes
the same ``-o`` to the recipes' own makes.

Symptom
-------

Two makes in run 32's clone, during runs 35 and 36, started release 1.0 stages
whose inputs had not changed (``eco_1_1.rst``):

- The first make of run 35 began synthesis again. ``make -d`` read every
  prerequisite of ``build/flow/synth.v`` as older than the netlist and still
  remade it. A second start with ``-o`` on the final database began the same
  synthesis.
- During run 36, ``make signoff-1.0`` with ``-o`` on every release 1.0 database
  started the finishing stage through ``final.gds``, which had no ``-o``. When it
  was stopped, make deleted the final database, DEF and GDS.

Run 29's second run of the 1.1 repair stage, remade "for unknown reasons" after a
database was given with ``-o``, is the same fault. In the small case below, ``-o``
on the 1.1 fix stage's database started the stages after it.

Small case
----------

The case is a clone of ``ecfaf82`` in a scratch folder with a complete build
folder of empty stage outputs, each newer than its ``.inputs`` file, which holds
the real sums. ``yosys``, ``openroad`` and the 1.1 cone extraction were replaced
on the path by stand-ins that only print their arguments, so no stage ran. A
touched input, every file dated now (as after a fresh checkout), a ``git pull``
from ``ecfaf82`` to ``4d7d87b`` and ``-j4`` all left the build up to date. Only
``-o`` started stages.

The first cause is the ``.SECONDARY:`` without prerequisites in ``flow/flow.mk``.
Make 4.4.1 reads it as marking every file intermediate (``make -p`` prints "File
is an intermediate prerequisite" for each). Make drops the mark when it first
reads the time of a file that exists, but it never reads the time of a file given
with ``-o``. An
``.inputs`` file reached through such a file keeps the mark too, because make
looks up its pattern rule before it reads its time. For an intermediate
prerequisite, make does not compare the file's time. It walks the file's own
prerequisites instead, down to ``FORCE``, which never exists, so the target is
out of date although every prerequisite is older:

.. code-block:: text

   $ make -d -o build/flow/route_eco.odb final
             Prerequisite 'build/flow/synth.inputs' is older than target 'build/flow/synth.v'.
            Must remake target 'build/flow/synth.v'.
   flow/flow.mk:50: update target 'build/flow/synth.v' due to: unknown reasons

The second cause is the grouped rule of the finishing stage in ``flow/route.mk``.
Make 4.4.1 takes a group's time from its oldest member, and ``-o`` gives the
database the oldest time there is, so the GDS read its prerequisites as newer:

.. code-block:: text

   $ make --debug=b -o build/flow/final.odb views
      Prerequisite 'build/flow/route_eco.odb' is newer than target 'build/flow/final.gds'.
      Prerequisite 'build/flow/final.inputs' is newer than target 'build/flow/final.gds'.
     Must remake target 'build/flow/final.gds'.

When such a recipe is stopped, make deletes every member of the group whose time
differs from the one it read at the start. For the member given with ``-o`` that
is always the case, so the database is deleted even if the recipe never wrote it.
A three-file group in a scratch makefile, stopped after one second, lost exactly
its ``-o`` member.

Make 4.4.1 was the only version tried. Both causes are independent of dates, which
is why a touched input or a fresh checkout never showed them.

Fix
---

In ``flow/flow.mk``, ``.SECONDARY:`` is replaced by ``.NOTINTERMEDIATE:``, so no
file is intermediate and no ``.inputs`` file is deleted as one.

In ``flow/route.mk`` and ``flow/eco.mk``, the finishing rule builds the database
alone, and the DEF and GDS depend on it with a recipe that only checks that they
exist. ``-o`` on the database now takes all three. If the DEF or GDS is missing
beside a database, make stops and tells you to remove the database.

In ``flow/flow.mk`` and ``flow/eco.mk``, the lines of the ``.inputs`` rule start
with ``+``, so that ``make -n`` and ``make -q`` hash the inputs too and report only
the stages whose inputs changed. Before, a dry run listed every stage and ``make
-q`` always exited 1.

The input lists and the hashing command are unchanged. On the same tree the rule
before and after the fix wrote byte-identical sums for all ten 1.0 stages, so the
change rebuilds no release 1.0 stage. The table compares a clone of ``ecfaf82``
with a clone of ``4d7d87b`` that has the fix applied.

======================================================== ================================ =============
Command on a complete build folder (stand-in tools)      Stages run before the fix        After the fix
======================================================== ================================ =============
``make final views``                                     none                             none
``make -o build/flow/synth.v build/flow/floorplan.odb``  floorplan                        none
``make -o build/flow/route_eco.odb final``               synthesis                        none
``make -o build/flow/final.odb final views``              finishing                        none
``-o`` on the eight 1.0 databases, ``final views``       finishing, scan chains           none
``make -o build/eco/fixed.odb build/eco/final.gds``      1.1 threshold-voltage round,     none
                                                         its checks, finishing
``make -q final``                                        exit 1                           exit 0
======================================================== ================================ =============

Test
----

``make stage-rebuild-test`` ran ``tests/flow/stage_rebuild.sh``, in CI as well,
until tests of the build scripts were put out of the project's scope and the
target, the script and its CI step were taken out with release 1.3's flow.
The figures below are what it showed while it ran. It copied the tracked files
into a temporary folder, built the fake build folder there and asserted with ``make -q`` and ``make -n`` that a touched input, a fresh
checkout and ``-o`` on the netlist, the routed database or the final database
redo nothing, and that a changed input redoes its stage and the stages after it.
A dry run cannot show the stages that hash the database before them (the clock
tree and the views), so the test wrote new content into the placed and final
databases, as their stages would, and checked the rest. Failing stand-ins for the
tools were first on the path.

On a clone of ``ecfaf82``, before the fix, 16 of 20 checks failed:

.. code-block:: text

   $ bash tests/flow/stage_rebuild.sh <clone of ecfaf82>
   stage_rebuild: untouched build is up to date: FAIL (make -q exit 1, expected 0)
   stage_rebuild: touched inputs redo nothing: FAIL (redone: synth floorplan global_place place cts global_route route route_eco final views, expected: none)
   stage_rebuild: 20 checks, 16 failed

With only the ``+`` lines added, the four ``-o`` checks still failed as in runs
35 and 36:

.. code-block:: text

   stage_rebuild: -o on the routed database redoes nothing: FAIL (redone: synth floorplan global_place place cts global_route route final, expected: none)
   stage_rebuild: -o on the final database alone redoes nothing: FAIL (redone: place cts global_route route route_eco final, expected: none)
   stage_rebuild: 20 checks, 4 failed

With the content check broken on purpose (the sums always replaced), the touched
and fresh checkout checks failed with every stage listed. With the fix all 20
checks pass in about 10 s:

.. code-block:: text

   stage_rebuild: -o on the final database alone redoes nothing: PASS (redone: none)
   stage_rebuild: changed clock tree script redoes the clock tree and after: PASS (redone: cts global_route route route_eco final)
   stage_rebuild: 20 checks, 0 failed

Not checked
-----------

- The command line of run 35's first make is not recorded, so its exact path was
  not repeated. The rebuild of the netlist was repeated with ``-o`` on the routed
  database, and run 29's with ``-o`` on the 1.1 fix stage's database.
- No stage ran. The order in which the finishing session writes the database, DEF
  and GDS is taken from its log and from run 32's file times.
- The 1.1 chain is not in the test. It was checked by hand on the scratch clone.
- The release 1.2 rules in ``flow/release_1_2.mk`` were not tried. They still
  have a grouped finishing rule and an ``.inputs`` rule without ``+``, so ``-o``
  on the 1.2 final database would finish 1.2 again, and ``make -n`` would list
  every 1.2 stage. The ``.NOTINTERMEDIATE:`` fix applies to those rules too.
- The view rules are still grouped, so ``-o`` on one view file remakes its group.
- The scan chain view depends on ``scripts/write_scan_chains.py`` by date, so
  after a fresh checkout ``make views`` traces the chains again. The test leaves
  that view out.
- ``make -n`` now writes the sums of changed inputs, as a real make does first.
  If you then undo the edit, the stage runs once more.
- ``make -n`` still runs recipe lines that name ``$(MAKE)``. The recipe of
  ``eco-checks`` is one shell line, so a dry run of it runs its checks.
