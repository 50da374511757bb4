Router case: the recovered database read back
=============================================

The area recovery of runs 33 to 36 (``flow/lib/eco_recover.tcl`` at ``5441453``)
resized 1,745 buffers and inverters of release 1.1 in place, routed their nets
again and wrote ``recovered_resized.odb``. Every new router session on that
database stopped: run 36's take-back and the diagnostic after it listed thousands
of nets with pins not reached, ``clknet_leaf_111_clk_regs`` and
``fmt_out_data[69]`` among them, although the stage never touched them. A new
session on the fix stage's database (``fixed.odb``, the recovery's input) read it
clean. This record finds the cause on copies of those databases.

The database is not open. Its wires reach every pin, but it was written after
``extract_parasitics``, which rewrites the wires of every net and drops the
router's patches. The router's checker finds about 21,500 rule markers on each
database written that way, and a new detailed route on the small case written
after extraction ran into them, listed the same unreached pins and stopped with
signal 11. A resized cell whose pins no longer meet its wires does cause opens,
but only while its nets are not routed again, and the stage did route them again.

Cases
-----

Each case starts from a copy of run 32's ``fixed.odb``, except the last, which is a
copy of run 35's ``recovered_resized.odb``. The sessions ran from a clone of
``ecfaf82`` with the scripts in ``runs/router_case/``, at 4 threads, one detailed
route at a time. ``run_case.sh SCRIPT FROM [TO [STEP]]`` sets the flow's
environment with ``FLOW_BUILD=build/case`` and runs one script:

.. code-block:: text

   run_case.sh write_copies.tcl fixed                          fixed_plain, fixed_extracted
   run_case.sh resize.tcl fixed resized_kept keep              resized_kept
   run_case.sh resize.tcl fixed resized_routed route           resized_routed, resized_routed_extracted
   run_case.sh resize_all.tcl fixed resized_all                resized_all
   run_case.sh read_back.tcl resized_routed_extracted          new router session
   run_case.sh read_back.tcl resized_routed                    new router session
   run_case.sh read_back.tcl fixed_extracted                   new router session

The resized cell is ``wire5188``, the first line of run 35's list, taken from
BUFx12f to BUFx4f (RVT) with ``replace_cell`` at (86.346, 52.110) um. Its nets
``_02444_`` (A) and ``net5188`` (Y) were routed again as the stage does: their
wires destroyed, then ``pin_access``, a whole ``global_route`` with the stage's
options and ``detailed_route``. The router took 28 min 41 s from 17 markers after
its first pass to 0. ``resized_all`` applies all 1,745 sizes of run 35's list to
the fix stage's wires with ``swapMaster`` and routes nothing. ``read_back.tcl``
loads a database in a new process and runs ``pin_access``, ``global_route`` and
``detailed_route -droute_end_iter 1``, which stops after two passes, as the
diagnostic after run 36 did with no net or cell changed.

The routing check of sign-off ran on each database with a copy of
``signoff/sdm_lane_1_1.toml`` whose ``odb`` is ``build/case/$case.odb``
(``sdm_lane_case.toml``, through ``signoff_cases.sh``):

.. code-block:: text

   signoff run runs/router_case/sdm_lane_case.toml -D case=CASE --only routing \
       --out /var/cache/sdm_lane/router_case/signoff_routing_N

Results
-------

===================================== ============================================== ========= ====== ============ ======================================
Case (check N)                        Database                                       Opens     Shorts Rule markers New router session
===================================== ============================================== ========= ====== ============ ======================================
``fixed`` (4)                         run 32's fix stage, as written                 0         0      0            12 markers after one pass (diagnostic)
``fixed_plain``                       read and written again                         --        --     --           equal to ``fixed.odb`` (``cmp``)
``fixed_extracted`` (3)               read, extracted, written                       0         0      21,417       stopped in first pass
``resized_kept`` (5)                  ``wire5188`` resized, wires kept               0         0      0            not run
``resized_all`` (6)                   1,745 sizes of run 35, wires kept              1,198     0      3,166 on M1  not run
``resized_routed`` (7)                ``wire5188`` resized, routed, written          0         0      0            11 markers after one pass
``resized_routed_extracted`` (8)      the same session, written after extraction     0         0      21,419       signal 11 after one pass
``recovered_resized`` (2)             run 35's database                              0         0      21,501       signal 11 (run 36)
===================================== ============================================== ========= ====== ============ ======================================

Extraction is the only step between ``fixed`` and ``fixed_extracted``, and between
``resized_routed`` and ``resized_routed_extracted``. It leaves the wire length and
via count as they were (385,246.3 um and 592,375 vias in both of the latter), but
it rewrites every wire. In DEF from ``fixed.odb`` the nets hold 98,809 ``RECT``
patches and 1,159,471 ``NEW`` segments, after extraction 8 and 150,134. The
database grows from 104.1 to 134.7 MB, since it now holds the parasitics too. On
run 35's database the sign-off check finds the same marker classes in nearly the
same numbers, on the very nets that run 36 named:

.. code-block:: text

   FAIL  routing      5 of 17 items passed, 348 s
           fail rules/Min_Area/M2: 13658 in .../signoff_routing_2/routing/violations.txt: _00006_ at 101.493 27.891 um, ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

   Min Area/M2: clknet_leaf_111_clk_regs at 31.221 11.025 um
   Min Area/M4: fmt_out_data[69] at 20.373 57.756 um

The items ``opens`` (0 of 54,877 signal nets open) and ``shorts`` (0 shorts) pass
on run 35's database. The markers of ``fixed_extracted`` by class are 15,779 of
minimum area (13,713 on M2) and 5,634 of corner spacing, with 4 more on one net
(``_15774_``) on M2.

The new router session on ``resized_routed_extracted`` repeated run 36. Its first
pass ended with 1,771,154 violations, then the router printed 87 zero-length
segments, 9,487 pins not visited on 9,173 nets (``net5188`` and
``clknet_leaf_111_clk_regs`` among them), 1,958 connectivity breaks, and stopped
with status 139:

.. code-block:: text

   Completing 100% with 1771154 violations.
   Error2: bp.y() >= ep.y()( 186057 34605 ) ( 186057 34605 )
   Error: clknet_leaf_111_clk_regs 2 pin not visited #guides = 86
   Error: fmt_out_data[69] 2 pin not visited #guides = 42
   Error: checkConnectivity break, net fmt_out_data[47]
   Segmentation fault

A new router session on ``fixed_extracted``, with nothing resized or routed, went
the same way as far as it ran, with 701,667 violations at 30% of its first pass
against 701,590 on ``resized_routed_extracted``. The process and its shell ended
there without an exit line, stopped by nothing in this work, and the session was
not started again because another detailed route then held the machine.

The same session on ``resized_routed``, written before extraction, ended its first
pass with 11 markers (metal spacing, 10 on M2 and 1 on M1) and 385,246 um of wire,
printed no unreached pin, break or zero-length segment, and began its second
pass. It was stopped there (status 143) to free the machine for the next case.

Without routing, resized pins do lose their wires. With the 1,745 sizes on the
fix stage's wires, 1,198 nets are open, every named one at a resized cell
(``wire722/A on M1 at 138.429 72.765 um does not reach port dram_in_data[100]``).
The checker adds 3,166 markers on M1 (1,468 of minimum area, 1,332 of spacing and
366 shorts, each against a resized cell), where the old wires end on or cross the
smaller cells. ``wire5188`` alone keeps its connection. Its Y via at x = 86.697 um
lies in the output pin of both sizes (86.656 to 87.300 um for BUFx12f, 86.545 to
86.760 um for BUFx4f), so ``resized_kept`` passes. Run 35's
database has none of these opens, because the stage routed every net of a resized
cell again.

Cause and fix
-------------

The stage's ``reroute`` procedure calls ``extract_parasitics`` and writes the
database afterwards (``save_stage recovered_resized`` after ``report_stage``).
Every other routed stage writes first, because extraction drops the router's
patches (``route.tcl``, ``eco_edit.tcl``, ``route_eco.tcl``, ``eco_repair.tcl``,
``eco_fix.tcl`` and ``finish.tcl``), and sign-off's layout help says the same.
Extraction and timing read the rewritten wires without a complaint, which is why
the threshold-voltage round of run 33 raised no error on them. The detailed router
does not. Run 34 fits the same cause, since its session extracted between its two
routings and the second ``detailed_route`` read the rewritten wires in memory.
With the database written before extraction, one resize and its routing read back
clean in a new session and pass the routing check with no marker.

To bring the stage back, write the database (and any DEF) in ``reroute`` before
``extract_parasitics``, and keep the SPEF as it is. The take-back of run 36 can
then start from a database that the router reads. The stage stays out of the
release chain (``d9df5fd``) until it is run again.

Not checked
-----------

- The router session on ``fixed_extracted`` was stopped at 30% of its first pass,
  at 701,667 violations against 701,590 for ``resized_routed_extracted`` at the
  same point, because it and release 1.2's detailed route together left 2 GB of the
  machine's memory. So whether a database that was only extracted gives the same unreached pins rests
  on that partial count, on sign-off's checker and on ``resized_routed_extracted``,
  whose session routed two nets before extraction.
- The fix stage's database was not read back again. The figure of 12 markers is
  the diagnostic's after run 36, and ``fixed_plain`` equals that database.
- No read-back ran the router to its end. The session on ``resized_routed`` was
  stopped in its second pass, and the one on ``resized_routed_extracted`` ended
  itself after its first. Run 34 was not repeated.
- Which step of the rewrite gives the router its zero-length segments and unreached
  pins was not traced in the router. The DEF shows the rewrite, not the router's
  reading of it.
- The first routing check on run 35's database (``signoff_routing_1``) did not run,
  because the configuration's ``design`` file was missing in the clone. It ran as
  check 2 after ``build/eco/design.json`` and ``build/eco/src`` of run 35's build
  were copied in.
- The stage itself, with the write moved before extraction, was not run.
