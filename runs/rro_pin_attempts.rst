RRO pin via and M4.W.5
======================

The turned RRO SRAM (``u_rro``, ``fakeram7_2048x39`` at R90) is reached through
``VIA45_RRO_PIN``, whose M4 is as wide as the 24 nm pin. The router and sign-off's
routing and LVS checks pass with it, but the ASAP7 KLayout deck flags its M4 under
rule ``M4.W.5`` (minimum horizontal M4 width 44 nm). This record covers the
attempts to find a pin via that satisfies both the router and the deck. None was
found that fits the block, and the flow keeps ``VIA45_RRO_PIN`` unchanged.

What the deck sees
------------------

The finishing stage empties every cell of the DEF except the top and the via
cells, and the platform has no layout for the SRAMs. The GDS therefore holds no
pin and no obstruction of the RRO SRAM. On the trial GDS the
``fakeram7_2048x39`` cell had no shape on any layer, also when it was kept
rather than emptied, and the deck reads only the drawing layers (M4 is 40/0).
The via's M4 is thus checked on its own and is never merged with the pin.

Every via reports two ``M4.W.5`` markers, one on each long edge of its M4. A full
block with all 92 RRO pins used would show 184. The pin itself is a 24 nm M4
square, so it would also break ``M4.W.5`` in any GDS that carried the SRAM's own
layout.

What the router allows
----------------------

Two rules of the router fix the shape of the M4 at the pin. The macro's M4
obstruction covers its whole outline, so no M4 may lie inside the outline beside
the pin. M4 also carries ``LEF58_RECTONLY``, under which the router marks every
same-net M4 polygon that is not a rectangle, unless the pin covers the corner.
The M4 joined to the pin must therefore form one rectangle with it, and that
rectangle is exactly 24 nm wide where it meets the macro edge. Any M4 of 44 nm
or more either enters the obstruction or makes a T with the pin. The attempts
below confirm both cases.

Trial block
-----------

The trial block was a scripted OpenROAD run on 4 threads, outside the repository.
It read the platform's technology LEF, the three cell LEFs and the
``fakeram7_2048x39`` LEF that the block uses. The strip was 180 x 34.6 um (120
rows). The SRAM was placed R90 flush with the north-west corner of the core, then
moved onto the tracks by the block's own ``align_to_track`` rule (pin centres on
M5 tracks, south pin edges on an M4 track). One ``BUFx2_ASAP7_75t_L`` drove or
received each used pin, with a port beside it, and the unused pins carried no
load. Attempt 8 used a strip 172.3 um tall (630 rows). After ``tapcell``,
``place_pins``, global and detailed placement, the candidate via was read just
before ``pin_access``, as the routing stage does. ``global_route`` and
``detailed_route`` followed on M2 to M7. The DEF was streamed with the finishing
stage's KLayout script (same technology file, LEF list and cell GDS). The deck was
then run unchanged on a flattened copy of the GDS, and its markers were counted
within 0.3 um of each used pin.

Vias that failed pin access were probed with ``pin_access`` alone, one used pin
at a time. The via shapes were also drawn on their own in a small GDS, with a
1 um M5 tail, and checked with the deck. That shows what the deck would say if
the router accepted the via.

Results
-------

All via coordinates are in nm, relative to the via origin on the pin's south
edge. The pin spans x -12 to 12 and y 0 to 24. In every via the cut is 24 x 24,
and the M5 encloses it by 11 nm above and below. The deck column gives the
markers within 0.3 um of the used pins, and "shape alone" means the drawn via
without routing.

=== ================================== ========================================= ===========================================
No. Via M4 (x0 y0 x1 y1)                Router                                    Deck near the pins
=== ================================== ========================================= ===========================================
0   ``-12 -60 12 12`` (current)         access; 140, 5, 0 violations (12 pins);   ``M4.W.5`` 24 on 12 pins; 184 on 92 pins
                                        191, 0 (92 pins)
1   ``-24 -72 24 0``, abutting,         DRT-0073 on all 7 pins probed             shape alone: none
    cut y -48 to -24
2   ``-12 -72 12 0``, abutting, narrow  access; 188, 5, 0 violations              ``M4.W.5`` 24 on 12 pins
3   T: ``-12 -36 12 12`` and            DRT-0073; the same with the bar at -72    shape alone: ``M4.W.5`` 2, ``M4.AUX.3`` 2,
    ``-24 -108 24 -36``                 and at -156 also DRT-0073                 ``M4.W.3`` 2 (48 nm neck)
4   stem of the T alone,                access found                              shape alone: ``M4.W.5`` 2
    ``-12 -156 12 12``
5   ``-24 -60 24 12``, entering the     DRT-0073                                  shape alone: none
    pin
6   via in the pin: ``-12 -12 12 12``,  DRT-0073 on both pins probed              shape alone: ``M4.W.5`` 2
    cut on the pin, M5 ``-23`` to
    ``23``, pin centre on an M4 track
7   ``-24 -48 24 24`` with the SRAM's   access on 69 of 92 pins; route of 12      not streamed
    M4 obstruction cut back 96 nm       of them stopped with DRT-0255 on 4 nets
    from the pin face (trial LEF copy)
8   SRAM unturned (MY, pins on the      access; 65, 14, 1, 0 violations           no M4 marker; ``V5.M6.AUX.2`` 8 near 4
    east face), stock vias, no pin via                                            pins
=== ================================== ========================================= ===========================================

Attempts 1 and 2 differ only in width. The router takes a via that merely
touches the pin (attempt 2), so the wide landing of attempt 1 fails on its
shoulders. These lie against the obstruction at the macro edge, and with the pin
above them they form a T. Attempts 3 and 4 separate the two causes. The same
stem is accepted alone and refused once a 48 nm bar hangs from it, even 156 nm
below the macro, where no obstruction is near. The refusal therefore comes from
the T itself. The deck would flag the stem of a T anyway, and would also flag
its inner corners under ``M4.AUX.3`` (M4 may not bend). Attempt 5 is a plain
rectangle and passes the deck, but enters the obstruction beside the pin, as the
stock ``VIA45`` does. With its 24 nm M4 on a 24 nm pin, attempt 6 gives the cut
no M4 enclosure, and it leaves an M4 square of 24 nm anyway.

Attempt 7 shows what it would take from the SRAM side. When the obstruction was
cut back by 48 nm only, the 48 nm via still had no access. Cut back by 96 nm,
access was found on 69 pins. The other 23 (``rd_out[0]``, ``rd_out[3]``,
``wd_in[0]``, ``addr_in[0]`` and others at the same period) are exactly the pins
with a supply pin in line behind them. That supply pin starts 48 nm from the
face, 24 nm from the via's M4, and the router's spacing table asks 72 nm next to
M4 wider than 24 nm. The detailed route of 12 accessible pins then stopped:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net n0 in worker of routeBox ( 0 11970 ) ( 3990 15960 ).

Four of the 12 nets failed (``clk``, ``addr_in[10]``, ``addr_in[6]``,
``addr_in[1]``). The same cut-back LEF with ``VIA45_RRO_PIN`` routed to 0
violations, so it is the wide via that the router cannot use. Attempt 7 also
changes the SRAM's abstract, which only the SRAM's provider can vouch for. It is
not a candidate for the flow.

Attempt 8 is the only clean one. Unturned, the pins lie on a vertical face and
M4 leaves them as an ordinary horizontal wire, as at the tap and log SRAMs. Its
``V5.M6.AUX.2`` markers sit on the M5 to M6 vias of the routes, not at the pins.
Every trial shows the same rule away from the pins. The unturned SRAM is 166.6 um
tall, however, and does not fit the 127.44 um core. Moving the turned SRAM
instead (another offset from the M4 tracks, or R270 or MXR90) keeps the pins on
a horizontal face and changes nothing above, so it was not run.

Conclusion
----------

With this SRAM turned a quarter, no pin via satisfies both the router and
``M4.W.5``. ``VIA45_RRO_PIN`` stays as it is, and its two markers per used pin
are a known result of the SRAM's abstract (a 24 nm pin on a horizontal face
inside a full M4 obstruction). In the GDS they lie only in the
``VIA_VIA45_RRO_PIN`` cell, so a waiver can be bound to that cell. A clean
result needs an SRAM whose pins end on a vertical face when it is placed, or an
abstract with an M4-free band of at least 96 nm at the pin face and no supply pin
behind the signal pins, together with a via of 48 nm M4. The second option still
failed detailed routing here.

Not run: the full block with any new via, sign-off's LVS or routing check on a
trial, the deck on a trial with attempts 1, 3, 5 or 6 in place (the router
refused them, so they were only checked as drawn shapes), and a trial of attempt
7 through the deck.
