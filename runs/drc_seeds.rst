DRC draws on the third pass
===========================

Sign-off's ``drc`` check runs the platform's KLayout deck on 55 of the die's 273
windows (21 columns by 13 rows of about 9.9 um), drawn at random with a bias
toward windows that hold more wires, and cut with a 0.6 um margin. The default
draw missed the RRO pin row in the first two passes. On the final database of the
third pass, ``signoff run signoff/sdm_lane.toml --only drc --seed N`` ran with its
own ``--out build/signoff/drc_seedN`` for seeds 0 (the default), 1 and 2.

``make drc-coverage`` (``scripts/drc_coverage.py``) reads which window each cut
of a run holds, from the routed vias in it, and compares the union with the
target windows: each window that holds one of the 92 used RRO pins, and each
window along an edge of the five SRAMs, 72 in all. It fails until every target
has been drawn, and it failed on the three draws below.

==== ================= ============= ======================================= ===========
Seed Targets drawn     RRO pin row   Verdict of ``drc``                      Time, cores
==== ================= ============= ======================================= ===========
0    1 (1,11)          none          pass                                    1,047 s, 6
1    1 (5,10)          (5,10)        fail ``rule/M4.W.5``, 12 markers        2,192 s, 3
2    3 (0,1 0,5 1,1)   none          pass                                    2,130 s, 3 
==== ================= ============= ======================================= ===========

Window numbers are (column, row) from the south-west corner. The windows of
each draw, as ``make drc-coverage`` prints them:

.. code-block:: text

   drc_seed0: 1,7 1,11 2,5 2,7 3,3 3,5 3,8 4,4 4,5 5,1 5,6 5,8 6,1 6,6 6,8 7,1 7,2
              7,3 7,5 7,6 8,1 8,2 8,5 8,7 9,0 9,2 9,3 9,4 9,8 10,5 10,6 10,9 11,3
              11,9 12,3 12,4 12,6 12,7 12,8 12,9 13,1 13,7 14,1 14,5 15,4 15,5 16,1
              16,3 16,5 17,3 17,5 17,7 18,3 18,4 18,7
   drc_seed1: 2,4 2,5 3,4 3,8 4,0 4,4 4,5 4,6 4,7 5,3 5,5 5,6 5,8 5,9 5,10 6,3 6,4
              6,5 6,7 7,1 7,2 7,4 7,6 8,1 8,2 8,5 8,7 9,2 9,4 9,5 10,2 10,6 10,9
              11,0 11,1 12,1 12,2 12,5 12,6 12,9 13,0 13,3 13,6 13,7 13,8 13,9 14,1
              14,9 15,0 16,1 16,4 16,5 17,5 17,6 18,4
   drc_seed2: 0,1 0,5 1,1 2,3 2,6 3,1 3,6 3,7 3,9 4,0 4,2 4,6 4,8 4,9 5,1 5,2 5,3
              5,4 5,5 5,6 5,8 6,1 6,2 6,8 7,1 7,5 8,4 8,6 8,7 9,0 9,1 9,5 9,7 9,8
              10,0 10,1 10,6 10,8 11,0 11,4 11,9 12,3 12,5 12,8 13,1 13,9 14,1 14,5
              15,1 16,1 16,4 17,5 17,6 18,4 18,6

Seed 1 reached the pin row and found the known class:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2192 s
           fail rule/M4.W.5: 12 of 'Min. horizontal width of M4 : 44nm' at (54.72, 107.95)
           in sdm_lane, (54.74, 107.95) in sdm_lane, (56.50, 107.95) in sdm_lane and 9 more;
           stock blocks have none

These are the two markers of each used pin via in that window, six vias
(``runs/rro_pin_attempts.rst``). No draw found any other class beyond the
deck's stock list.

The per-window reports of seed 0 also hold 24 ``M4.W.5`` markers in the core, in
8 cuts, at 40 by 24 nm M4 pads of ``VIA34`` (the technology LEF's M4 enclosure
of that via). Each lies in the 0.6 um margin of its cut, outside the window, so
the check did not count them, but they are in the GDS and a draw of their own
windows would. At the points read in the final DEF, an M3 wire meets a
``VIA34`` where an M4 wire ends or where no M4 wire leaves the via. Why the deck
reads the pad apart from the wire at some of them was not worked out.

Not done: the other 67 target windows, which are mostly SRAM edges with few
wires and so rarely drawn, and a full-die run of the deck. The M4.W.5 miss stands
as an own row of ``signoff/pending``, because a sign-off row under which the
default draw finds nothing fails the run.

Fourth pass
-----------

The fourth pass's layout differs from the third's from the tree stage on, so its
draws are counted on their own. ``make drc-coverage`` over the default draw of its
whole sign-off run and draws of seeds 3 and 4 (``--only drc --seed N -j 4``, each
with its own ``--out``):

.. code-block:: text

   build/signoff/full: 55 windows, 1 of them targets, 0 on the RRO pin row, 0 M4.W.5 markers
   build/signoff/drc_seed3: 55 windows, 1 of them targets, 1 on the RRO pin row, 12 M4.W.5 markers
   build/signoff/drc_seed4: 55 windows, 4 of them targets, 2 on the RRO pin row, 20 M4.W.5 markers
   FAIL coverage: 5 of 72 target squares drawn in 3 runs

The default draw passes. Seeds 3 and 4 reached the pin row and found the same
class, the two markers of each pin via in the drawn windows (6 vias in seed 3's
window, 10 in seed 4's two), and no other class beyond the deck's stock list.
Seed 3's lines:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1536 s
           fail rule/M4.W.5: 12 of 'Min. horizontal width of M4 : 44nm' at (110.78, 107.95)
           in sdm_lane, (110.81, 107.95) in sdm_lane, (112.56, 107.95) in sdm_lane and 9 more;
           stock blocks have none

In the six draws of the two passes, no window in columns 19 and 20 (the log
SRAMs on the east edge) was drawn, one in row 12 (over the RRO SRAM) and four in
column 0, so more seeds alone may not reach the 72 targets.

Fifth pass
----------

The fifth pass's layout differs from the fourth's from the tree stage on. ``make
drc-coverage`` over the default draw of its whole sign-off run and draws of seeds
5 and 6 (``--only drc --seed N``, with ``-j 3`` and ``-j 4``, each with its own
``--out``):

.. code-block:: text

   build/signoff/full: 55 windows, 1 of them targets, 0 on the RRO pin row, 0 M4.W.5 markers, 0 cuts not placed
   build/signoff/drc_seed5: 55 windows, 1 of them targets, 0 on the RRO pin row, 0 M4.W.5 markers, 0 cuts not placed
   build/signoff/drc_seed6: 55 windows, 0 of them targets, 0 on the RRO pin row, 0 M4.W.5 markers, 0 cuts not placed
   FAIL coverage: 2 of 72 target squares drawn in 3 runs

All three draws pass (2,638 s for seed 5 and 1,399 s for seed 6), and none reached
the RRO pin row, so they say nothing new about ``M4.W.5`` there. The default draw
took the same windows as the third pass's seed 0. The windows of seeds 5 and 6:

.. code-block:: text

   drc_seed5: 1,9 2,3 2,6 2,8 3,3 4,1 4,4 4,5 4,8 5,1 5,3 5,5 5,6 6,4 6,8 7,0 7,1 7,2
              7,5 7,6 7,8 8,1 8,2 8,3 8,7 8,8 8,9 9,0 9,3 9,5 9,7 9,9 10,2 10,3 10,7
              11,2 11,3 11,5 11,6 11,8 12,0 12,6 12,7 12,9 13,3 13,6 13,9 14,1 14,6
              15,4 16,4 16,5 16,6 17,3 18,4
   drc_seed6: 2,4 2,5 2,6 2,7 2,8 3,2 4,2 4,3 4,7 4,8 5,2 5,4 5,9 6,0 6,1 6,3 6,5 6,6
              6,7 6,8 7,3 7,4 7,5 7,9 8,2 9,3 9,4 9,5 9,6 9,8 10,0 10,1 10,4 10,6 10,9
              11,3 11,5 11,8 11,9 12,3 12,4 12,5 12,6 12,9 13,0 13,6 13,7 13,8 14,1
              14,4 14,6 15,1 18,3 18,5 18,7

In the nine draws of the last three passes no window in columns 19 and 20 (the log
SRAMs on the east edge) was drawn. The draw favours windows with many wires, and
the SRAM edges and the RRO pin row hold few, so further seeds are unlikely to reach
the 72 targets. That coverage stays open.

Release 1.4's whole die, read by the same deck in pieces, is in
``drc_whole_die.rst``.
