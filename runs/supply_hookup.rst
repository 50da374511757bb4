Supply hookup of two abutted lanes
==================================

The SoC hookup of the supply pins was tried on the abstract in ``views/``, which
the fifth pass handed off unchanged. ``scripts/supply_hookup.py`` places two lanes
side by side (both R0, lane 1 abutted at x + 207.36 um) on a 454.72 x 169.6 um
test die, lays an SoC grid over them, writes the top as DEF and checks it in
KLayout 0.30.12 and OpenROAD 26Q2. The runs used ``make -f Makefile -f
flow/hookup.mk supply-hookup`` and ``supply-hookup-selftest`` on 4 threads. The
check took 12 s and the self-test 68 s.

Cause
-----

The integration notes planned SoC M9 straps exactly on the pins, joined outside
the lanes. Built that way, with the straps carried out to M8 rails 3 um and 7 um
beyond the pair, every pin is joined and ``check_power_grid`` is satisfied, but
the abstract obstructs M9 over the whole outline. The pins stop 1.071 um short of
the south edge, and 1.071 um (``VSS``) or 0.32 um (``VDD``) short of the north
edge, so every strap crosses the obstruction on its way out:

.. code-block:: text

   supply_hookup:   u_lane0 M9: SoC metal over the obstruction 7879.680 um2, off the pins 107.403 um2 in 76 pieces
   supply_hookup: fault obstruction: u_lane0: 76 pieces of SoC M9 lie on its obstruction off the pins, 107.403 um2, first at (25.680 20.000 27.280 21.071)
   supply_hookup: FAIL: obstruction 2

M8 is obstructed as well, so no M8 can join the straps over the lane either.

Fix
---

The SoC reaches the pins from above. Its M9 straps are exactly the pin rectangles,
and 12 Pad straps (4.0 um wide at 10.8 um, ``VDD`` first at 5.4 um above the lane
edge) run across both lanes. Each crossing of a pin strap with a Pad strap of its
net carries 17 x 41 V9 cuts. The Pad straps end on 2.0 um M9 trunks west and east
of the pair, which hold the top's ``VDD`` and ``VSS`` pins. Nothing of the SoC on
M8 or M9 then lies inside a lane outline except on the pins:

.. code-block:: text

   supply_hookup:   u_lane0 VDD: 19 of 19 pins joined to the SoC VDD
   supply_hookup:   u_lane0 M9: SoC metal over the obstruction 7772.277 um2, off the pins 0.000 um2 in 0 pieces
   supply_hookup:     38 VDD  1.600 x  128.209   1.600 x  128.209            6     4182
   supply_hookup:     38 VSS  1.600 x  127.458   1.600 x  127.458            6     4182
   supply_hookup:   [INFO PSM-0040] All shapes on net VDD are connected.
   supply_hookup: PASS: every supply pin of both lanes joined to its SoC net, no short, no SoC metal on an obstruction off the pins

The block could also draw its M9 straps to the outline, or the abstract could leave
the strips open, which would allow the M9-only hookup. Either needs new views and
was not tried.

========================================== ======================= =========================
Figure                                     M9 straps to M8 rails   Pad straps and trunks
========================================== ======================= =========================
Supply pins joined to the SoC net          76 of 76                76 of 76
Shorts and spacing faults                  none                    none
SoC M9 off the pins on each obstruction    107.403 um2, 76 pieces  0
``VDD`` overlap of strap and pin (um)      1.6 x 128.209           1.6 x 128.209
``VSS`` overlap of strap and pin (um)      1.6 x 127.458           1.6 x 127.458
V9 cuts on each pin                        0                       4,182 (6 Pad straps)
``check_power_grid``, both nets            connected               connected
Verdict                                    FAIL: obstruction 2     PASS
========================================== ======================= =========================

Bad inputs
----------

Each bad input gave a non-zero exit with these verdict lines.

=============================================== =========================================================
Input                                           Verdict
=============================================== =========================================================
straps shifted east by half a pitch (5.4 um)    ``FAIL: joined 76, obstruction 2, openroad 13, spacing 2``
lane 1 mirrored (MX)                            ``FAIL: arrangement 1, obstruction 1``
lane 1 mirrored (MY)                            ``FAIL: arrangement 1, joined 19, obstruction 1, openroad 12``
lane 1 placed 1.08 um east of abutment          ``FAIL: arrangement 1, obstruction 1, spacing 1``
straps carried past the lanes to M8 rails       ``FAIL: obstruction 2``
one strap on the other net                      ``FAIL: short 2``
abstract missing                                ``FAIL: input 1``
abstract cut in half                            ``FAIL: input 1``
=============================================== =========================================================

A lane mirrored MX keeps its strap positions, so all its pins stay joined. The
check refuses it on the orientation and on the 0.751 um of each ``VDD`` strap that
then overhangs the pin. On the strap given the other net, ``check_power_grid``
reports both nets connected. OpenROAD treats the shapes of one lane terminal as
joined, so it sees neither the short nor the one unjoined ``VSS`` pin, and the
KLayout probe of each pin is the check that decides.

Not checked
-----------

DRC of the top was not run, so the V9 arrays, the Pad density rules and the trunk
widths are held only to the technology LEF and the deck's 2 um M9 width limit as
read. The kit's KLayout layer map has no entry for Pad, so a top streamed through
it would lose the Pad straps. The drop of the SoC grid, which must stay within 2%,
was not computed. The stacked arrangement was not built. The check rests on the
abstract's pins and obstructions, not on the block's GDS.
