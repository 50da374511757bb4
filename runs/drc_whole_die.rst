Whole-die DRC of release 1.4
============================

Sign-off's ``drc`` check runs the platform's KLayout deck on 55 of the die's 273
windows and passes on release 1.4's default draw. The check has two gaps. It never
reads the windows that no draw reaches, and the deck's M1 to M3 spacing rules S.1
to S.5 report almost nothing. ``make r14-drc`` covers both with two own checks
on the final GDS, and this record gives what they found on run 46's build.

Run 46 rebuilt release 1.4 by ``make r14`` in the working checkout with an empty
build folder, started at ``f8583cf``. The commits made while it ran changed no input
of a stage, so the flow is that of run 43. The checks ran at ``f470598``. The final
DEF has SHA-256 ``cae16786...c812cc``, and its stages gave the figures of run 43:
setup +22.1 ps at SS and hold +10.0 ps at FF in the check sessions, 55,300 cells,
7,208 um2 and 51.3%, and no router marker after any routing stage. ``make r14`` took
4 h 5 min, the five stages that run the detailed router 30 to 55 minutes each.

Whole die
---------

``scripts/drc_whole_die.py`` cuts the GDS into 32 pieces (8 by 4). Each piece is cut
1 um wider than its own area, as the deck's tile border is, and the deck runs
unchanged on each, ten at a time, which took 32 minutes on release 1.4 (51 minutes
with six at a time beside the routing stages). A marker counts once, in the piece
that holds its centre. The deck works hierarchically, so a marker inside a cell is
reported once in that cell. The script counts it at every placement of the cell. A
marker belongs to the block's drawing when it lies in one of the block's via cells,
or in the top cell on a shape of a layer that the rule names. Otherwise it lies
inside the kit's cells alone.

The yardstick is a stock block. ``make stock-drc`` builds the platform's own
``gcd`` design with the platform's own flow in ``build/stock`` and runs both checks
on its GDS. A class of marker that ``gcd`` has too is counted and not judged. These
are ``gcd``'s classes (the deck names M1.S.2 with a blank, and the script takes the
name from the rule's text):

============= ========================= ========================
Rule          On ``gcd``'s drawing      Inside kit cells alone
============= ========================= ========================
GATE.S.1      0                         22
LIG.S.4-5     0                         70
M1.S.2        9                         0
V1.S.4        1                         70
V2.M3.AUX.2   56                        0
V4.M5.AUX.2   112                       0
V5.M6.AUX.2   16                        0
============= ========================= ========================

On release 1.4 (``build/r14/final.gds``) the deck gives markers of 20 rules. The
block's drawing breaks eleven rules that ``gcd`` does not, with 150,070 markers:

============= ======== =========================================================
Rule          Markers  Where
============= ======== =========================================================
M4.W.5        184      two at each of the 92 used RRO pin vias, whose M4 is as
                       wide as the 24 nm pin (``runs/rro_pin_attempts.rst``);
                       no other place, so the ``VIA34`` pads of earlier draws'
                       cut margins break nothing on the whole die
M4.W.3        3,472    two at each of the 1,736 five-cut ``VIA45`` arrays that
                       join the turned RRO SRAM's M4 supply stripes to the M6
                       straps of its grid: their M4 is 96 by 288 nm, the
                       crossing of the 96 nm stripe with the 288 nm strap, and
                       288 nm is twelve times the minimum width, an even
                       multiple, which the rule forbids
V6.M7.AUX.2   10,614   via arrays of the supply grid under the M7 straps
V7.M8.AUX.2   134,064  via arrays of the supply grid under the M8 straps
M4.S.5        1,202    routed M4, parallel run under 44 nm on adjacent tracks
M4.S.3        43       routed M4, line ends on adjacent tracks under 40 nm
M4.S.4        35       the same, within one polygon
M5.S.5        64       routed M5, parallel run under 44 nm on adjacent tracks
M6.S.3        3        the M6 pins on the west edge, line ends on adjacent
                       tracks
M1.S.6        387      M1 pads of ``VIA12`` on cell pins against a neighbouring
                       pin's corner
M1.S.4-5      2        M1 pads of ``VIA12`` on cell pins
============= ======== =========================================================

The block's drawing also has 61,659 markers in ``gcd``'s classes (M1.S.2 710,
V1.S.4 1,109, V2.M3.AUX.2 13,172, V4.M5.AUX.2 37,664 and V5.M6.AUX.2 9,004), and
the kit's cells 22,070 inside themselves (among them LIG.S.4-5 10,900, M1.S.2
11,097, GATE.ACTIVE.S.4 42, LIG.LISD.S.7 8 and V0.S.1 7). The check therefore
fails.

The same run on the database before the scan-enable stage (``build/r14/base``)
gave the same counts but one, 9,005 markers of V5.M6.AUX.2. The marker at (2.976,
107.940) um is the first of the 184 ``M4.W.5`` markers. Sign-off's own draw of seed
4 on the same build (``signoff run signoff/sdm_lane_1_4.toml --only drc --seed 4
-j 2``, 1,867 s) reaches it and fails:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1867 s
           fail rule/M4.W.5: 8 of 'Min. horizontal width of M4 : 44nm' at (2.98, 107.95) in
           sdm_lane, (3.00, 107.95) in sdm_lane, (4.75, 107.95) in sdm_lane and 5 more; stock
           blocks have none
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
           note: 46681 markers lie in 16 rules that stock blocks break too, and are not judged

No sign-off row can hold this class open, because a row under which the default
draw finds nothing fails the run, so it stands as an own row of
``signoff/pending``.

``M4.W.3`` is a class that no draw of sign-off has reached, seed 4's included. Its
markers lie inside the SRAM's own 96 nm supply stripes, which the GDS does not
carry, but the deck reads the GDS as streamed, and so does sign-off. A fix needs
another strap width or via size on the RRO grid, and a build from the floorplan. It
was not made.

The via-array classes are the rule that ``gcd`` breaks on V2, V4 and V5, a cut as
wide as the metal across it, on via layers that ``gcd``'s grid does not have. The
wire classes come from rules that the technology LEF does not give the router.
``gcd``, a few hundred cells with short wires, breaks none of them. Sign-off's
draws, seed 4's on this build among them, judged no class other than ``M4.W.5``
(``runs/drc_seeds.rst``), so its own list of a stock block's classes is wider than
``gcd``'s. Here ``gcd`` is the yardstick, and these classes stand as misses.

Short edges
-----------

The deck's spacing rules of M1 to M3 depend on the lengths of the two facing edges.
Both edges over 36 nm need 18 nm (S.1), one edge over 36 nm needs 25 nm (S.2), both
from 24 to 36 nm need 27 nm (S.3) and both at 24 nm or less need 31 nm (S.4-5).
The deck measures each class with a plain space check and then drops every marker
that touches an edge outside the class. A marker always holds the two edges that it
measures, and at its corners it touches the edges next to them. So S.2 drops each of
its own markers, since one of its two edges is over 36 nm. S.4-5 drops a gap between
two line ends, because the marker's corners touch the long sides of both wires.

A drawn layout shows it. ``tests/flow/short_edge_selftest.py`` draws six pairs that
break S.1 to S.4-5 on M1, M2 and M3 by 2 to 4 nm. The deck, run unchanged on that
layout, reports no marker at all. The same deck flags an M2 wire of 10 nm (M2.W.1)
and an M4 stub of 24 nm (M4.W.5) added to it, so it read the file.

``scripts/short_edge_spacing.py`` measures the classes as the rule text gives them.
It takes every pair of facing edges closer than 31 nm (projection metric, whole
edges), classes each pair by the lengths of its two edges, and compares the gap
with the class's figure. The deck's text gives no figure for one edge under 24 nm
and one of 24 to 36 nm, and the script holds that pair to S.3's 27 nm. Gaps between
corners that face no edge are S.6's (20 nm), which the deck measures. On M1 only the
pairs that touch the block's own M1 count, since the kit's cells hold their own.
The self-test finds all six pairs on the short layout and none on the same layout
drawn at the limits.

On the stock ``gcd`` block it finds 8 pairs of class M3.S.2, each 21.0 nm against
25 nm. Each is the 34 nm edge of the M3 pad of a supply via stack (M2 to M5) beside a
signal wire on M3. On release 1.4:

.. code-block:: text

   M1: no facing pair closer than its class allows
   M2: no facing pair closer than its class allows
   M3.S.2: 1729 pairs, smallest gap 21.0 nm against 25 nm
     21.0 nm at (20.117, 43.992) um, edges 34 and 154 nm
   short-edge: M3.S.2 is a class of the stock block and is not judged
   short-edge: PASS, 0 pairs under their class beyond the stock block's classes, 1729 in its classes

All 1,729 pairs are 21.0 nm, each between a 34 nm edge of the M3 pad of a supply via
stack and a signal wire on M3, along 31 of the columns of M5 straps. It is ``gcd``'s
class, found there at the same via stacks, so the check passes. The pairs still
break the deck's own figure of 25 nm and stand in the README as open. They come from
the router, whose technology LEF asks 18 nm beside a pad of that size.

The reports are in ``drc_whole_die/``, copied as ``make r14-drc`` and ``make
stock-drc`` wrote them (``markers_1_4.txt``, ``short_edge_1_4.txt`` and the
``gcd`` pair), with the first lines of the seed 4 run.

Not run, and limits of the checks
---------------------------------

- A fix of any class above. Each needs another supply grid, other pin vias or
  router rules, and a build from the floorplan or from routing.
- The whole die of releases 1.0 to 1.3, which share the grid and the pin vias.
- The check of a marker's owner is by touch: a marker in the top cell counts as the
  block's when it touches a shape of the block's own on a layer that the rule
  names. A marker between two kit cells that also touches a rail counts as the
  block's, so the split can lean toward the block.
- The pieces are cut with a 1 um margin. A rule that reaches further than that
  across a cut, such as the 30 um latch-up rule, could mark a piece's own area
  wrongly. No such marker appeared.
- ``gcd`` is a small block with no macro and no M7 or M8 straps, so it is a narrow
  yardstick. No larger stock block of the platform was built.
