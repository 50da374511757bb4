Scan chains stitched at placement
=================================

The placement stage now stitches the 16 scan chains. The floorplan had already
swapped every flop for an ``SDFHx*`` scan flop, with SE on ``scan_en`` and SI
looped back to the flop's own QN, so ``check_floorplan.py`` failed its chain rule.

The stitch runs after the clone step and its last ``repair_design``, just before
the final legalization. Cloning copies flops and loops each copy's SI back to its
QN, so an earlier stitch would have lost the 330 clones from the chains. All 5,355
scan flops (5,025 from synthesis and 330 clones) are sorted from the south edge and
cut into 16 bands by count, which gives chains of 334 and 335 flops. Each band is
walked west to east in columns 4 um wide, up one column and down the next. The
scan inputs sit on the south edge near x = 35 um and the scan outputs near
x = 184 um, so every chain starts at its band's west end and finishes at its east
end. The port buffer on each ``scan_out`` bit and the tie cell behind all 16 are
removed, and the last QN drives the port directly. No port buffer was added,
because the chain rule traces a port straight to an SI pin and a QN straight to a
port. The clock domains are mixed along each chain, which is safe because
``ctrl_clk`` follows ``core_clk`` edge for edge while ``scan_en`` is high.

.. code-block:: text

   flow: chain  0, 335 flops, from (22.9, 10.3) to (164.6, 10.0) um
   flow: chain 15, 334 flops, from (31.9, 88.6) to (186.0, 87.8) um
   flow: 5355 scan flops stitched into 16 chains
   PASS scan chains: 16 of 16 chains traced from scan_in to scan_out, lengths 334 to 335
   chain  0: 335 flops, inverted, seen at scan_out[0] after 335 cycles inverted: PASS
   chain 11: 334 flops, true, seen at scan_out[11] after 334 cycles: PASS
   scan_shift: PASS, 16 chains shift

Problems met
------------

The first netlist written for the shift simulation was refused by Icarus
(``'...burst_select[1]$_SDFFE_PN0P__clone1' has already been declared in this
scope``). The clone step names a clone and its output net alike, which Verilog
does not allow. The placement stage now renames the 766 nets that share an
instance's name, appending ``_net``.

Stitching ahead of the last ``repair_design`` was tried twice in a scratch session
from ``detail_place.odb``. Both times ``repair_design`` stopped with signal 11 in
``sta::dbNetwork::net`` called from ``RepairDesign::repairDriver``, once with the
scan output port moved onto the last flop's net and once with that flop's pins
moved onto the port net instead. The stitch therefore stays after the repair. The
extra SI load and the hop to the next flop leave 60 pins on two nets just over the
slew limit (323.2 ps against 320 ps). A ``repair_design`` in a fresh session on
the placed database cleared them with 4 buffers, and one SI that landed behind a
buffer had to be hung back on its flop's QN. The clock tree stage repairs slew
again, and it must keep every SI on its flop's QN in the same way.

Results
-------

Unstitched figures are from the placement before this change, with the same
netlist and floorplan. Timing is at placement with ideal clocks.

=============================== ================ ================
Figure                          Unstitched       Stitched
=============================== ================ ================
Setup WNS at SS (func)          +25.2 ps         +23.7 ps
Setup TNS at SS (func)          0.0 ps           0.0 ps
Hold WNS at SS (func)           +8.4 ps          -1.3 ps
Hold WNS at FF (func)           -11.2 ps         -9.0 ps
Hold WNS at FF (shift)          not run          -9.0 ps
Hold through SI at FF (shift)   not run          +3.2 ps
Cells                           50,799           50,787
Slew violations                 0                60 pins, 2 nets
Chains traced                   0 of 16          16 of 16
=============================== ================ ================

The new hold miss at SS in func mode is ``scan_in[0]`` to the first flop's SI
(9.6 ps of wire against 10.8 ps of hold time and uncertainty). STA still times the
SI check when ``scan_en`` is held at 0. It is left to the hold repair after the
clock tree, together with the SRAM ``wd_in`` paths that set the FF figure in both
columns.

The placement run took 18 min 34 s with 4 threads, the shift simulation 1 min
37 s (Icarus, 704 cycles at 10 ns), its self-test 4 min 31 s, the floorplan check
4 s and the early sign-off 1 min 54 s.

Open items
----------

The early sign-off fails in ``sdc`` on the scan ports in func mode, because with
the chains stitched they are judged there and no ``[[timing.port]]`` entry gives
their budget, driver or load (the func SDC gives them 0 to 0.5 ns).

.. code-block:: text

   FAIL  sdc          16 of 20 items passed, 105 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns

A copy of the
sign-off configuration with a func-mode entry for ``scan_*`` (0 to 0.5 ns,
``BUFx2_ASAP7_75t_L``, 5 fF) passed all 20 ``sdc`` items. The configuration was not
changed here.

Shift-mode hold after the clock tree was not checked. The gated branches are not
balanced against the free ones, and hold buffers on the chain links will put SI
behind a buffer.
