Gain stages at placement
========================

The gain multiply was split over two edges after the first review found that a
16x16 product with its carry-propagate add needs 1.05 to 1.14 ns at SS. Edge 3
holds the product in carry-save form with the rounding constant as one more row,
and edge 4 adds the two vectors, shifts, saturates and loads the equalizer's
sample windows. This record reads both stages on the placed 12-tap netlist
(run 7 of the runs table) with ``scripts/report_gain_paths.tcl``, at SS with
ideal clocks, 30 ps setup uncertainty, 5% OCV and placement parasitics.

=================================================== ========= =================
Stage                                               Registers Worst slack (ps)
=================================================== ========= =================
Edge 3, carry-save product (``gain_sum``,           124       +116.7
``gain_carry``)
Edge 4, add, shift, saturate into ``window``        266       +167.1
=================================================== ========= =================

The worst edge-3 path runs from the latched gain through 13 cells, most of them
XOR and majority cells of the compressor tree:

.. code-block:: text

   Startpoint: u_gain_stage.gain[3]$_SDFFE_PN0P_
   Endpoint: u_gain_stage.gain_sum[45]$_DFF_P_
    190.8  190.8 ^ u_gain_stage.gain[3]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     89.1  280.0 v _87204_/Y (NOR2x1_ASAP7_75t_R)
    ...
     33.9  825.3 ^ _88537_/Y (XOR2x2_ASAP7_75t_SL)
           942.0   data required time
          -825.4   data arrival time
           116.7   slack (MET)

Both stages keep more than 100 ps for the clock tree and routing. The split is
therefore enough, and the gain stages are not among the block's worst paths,
which are the Viterbi add-compare-select loop and the equalizer products
(``place_final.rst``). Timing after the clock tree and routing was not measured
here.
