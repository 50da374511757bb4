Unbuffered scan enable at the SRAM enables
==========================================

The first two placements of the lane failed on the same kind of path, from a
chip-enable register of an SRAM wrapper to the macro's ``ce_in``:

.. code-block:: text

   u_tap_memory.ce_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        61.6 ^
   _89490_/Y (NOR2x1_ASAP7_75t_R)        slew 14398.0       88.4 v
   place4095/Y (BUFx2_ASAP7_75t_L)                        1556.3 v
   u_tap_memory.u_tap1/ce_in (fakeram_256x64)              slack -786.8

The NOR gate is the wrapper's ``ce & ~scan_en``. Its other input is ``scan_en``,
which after the scan swap drives the SE pin of all 4,889 flops. The net had no
buffer, because ``buffer_ports`` and ``repair_design`` both leave a net alone
while it is held by case analysis, and the gate's output slew was taken from that
input. The next worst path, inside the Viterbi detector, had 43.9 ps to spare.

The placement stage now lifts the case analysis on ``scan_en`` for a second
``repair_design`` and sets it again afterwards, so the scan enable gets its buffer
tree like any other high-fanout net.

=================================== ============ ============
Figure                              Before       After
=================================== ============ ============
Loads on the ``scan_en`` port net   4,896        1
Buffers in the scan enable tree     0            392
Worst SRAM enable path (setup)      -588.3 ps    +704.1 ps
=================================== ============ ============

The figures after are from the final placement of the 49,862-cell netlist. The
lifted case analysis was first blocked by the ``dont_touch`` that the clock step
put on the clock gates (``RSZ-3006``, no buffer before ``u_icg/SE``). The gates
are kept by the ``ICG*`` entry in the don't-use list instead.
