First synthesis of the full lane
================================

The first synthesis of ``rtl/sdm_lane.v`` with all 28 files of ``design.json``
elaborated without a warning from ``read_slang`` and finished in 4 min 50 s, of
which ABC took 206 s. The RTL was still moving, so four netlists were made in two
hours. The last one carries the equalizer at 12 taps and took 4 min 12 s.

=================================== ========= ========= ========= =========
Figure                              First     Second    Third     Fourth
=================================== ========= ========= ========= =========
Cells (macros and clock gates in)   49,377    48,456    46,820    49,862
Flip-flops                          4,845     --        4,889     5,025
Chip area, macros in (um2)          12,264    12,164    12,024    12,389
SLVT share of the standard cells    19.5%     18.1%     19.0%     22.5%
=================================== ========= ========= ========= =========

Excerpt of ``build/flow/synth_stat.txt`` for the fourth netlist:

.. code-block:: text

       49862 1.24E+04 cells
        5025  1465.29   DFFHQNx1_ASAP7_75t_L
           3    0.831   ICGx2_ASAP7_75t_L
           1 3.35E+03   fakeram7_2048x39
           4 2.75E+03   fakeram_256x64
      Chip area for module '\sdm_lane': 12388.525440
        of which used for sequential elements: 1465.290000 (11.83%)

Every flop maps to ``DFFHQNx1``, since ``DFFHQx4`` is excluded, and each is swapped
for ``SDFHx1`` at the floorplan. No ``FAx1`` cell is used. ``check -mapped`` found
no problem.

The fourth count sits within 0.3% of the planned 50,000 cells. Moving the
equalizer from 10 to 12 taps between the third and fourth netlists added 3,042
cells, about 1,500 a tap, but other RTL changes came in the same step, so that
figure is only a rough guide.
At that rate 11 taps would give about 48,300 cells, so 12 is the tap count
nearest 50,000, as the sizing rule asks, and the planned size stands. Eleven
taps were not synthesized.
