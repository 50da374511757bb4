The floorplan follows the data flow. Samples arrive from the analog front end on the
north edge and pass over the turned RRO SRAM to the capture registers beneath it.
The loop front end fills the north half of the core, next to the tap SRAMs at the
west end, and the detector, the correlators and the back end fill the south half,
next to the log SRAMs at the east end. Results and the AXI4-Lite port leave on the
south edge. The two buffer-DRAM buses cross the middle of the block from west to
east. The scripts are ``flow/sdm_lane/floorplan.tcl``, ``pins.tcl`` and
``power.tcl``, and every macro and pin is found by query and placed by rule from
the die and macro sizes, so the floorplan follows the netlist when the cell area
changes.

Outline
~~~~~~~

The outline was fixed at RTL freeze, from the cell area that the first routing
pass measured. You take the standard-cell area after the scan flops are swapped
in, allow for the growth that the clock tree, repair and hold buffers bring, add
the macros and divide by the utilization target of 52%. The height is rounded up
to whole rows and the width is 1.6 times the die height, in whole sites. The core
is inset by four rows (1.08 um) on every side, so that the outermost supply rails
keep their vias.

================================== ==========================================
Quantity                           Value
================================== ==========================================
Standard cells after scan swap     6,649 um2 (49,862 cells at synthesis)
Growth to the routed block         9.3%, to 7,267 um2 with taps (first pass)
Macros                             6,196 um2 (3,387 + 4 x 702)
Core area needed at 52%            25,890 um2
Core                               205.200 x 127.440 um, 472 rows of 0.27 um
Die                                207.360 x 129.600 um, aspect ratio 1.600
Die area                           26,874 um2
================================== ==========================================

The growth figure comes from the first routing pass, in which the standard cells
grew from 6,649 um2 to 7,267 um2 (taps included) on an outline of 26,818 um2 of
core, at 50.2% utilization. The fixed core of 26,151 um2 gives 51.5% for the same
block, within the rounding to whole rows and sites. ``flow/sdm_lane/setup.tcl``
holds the outline as 472 rows and 3,840 sites, and the floorplan script prints the
utilization that it expects from the netlist at hand.

The outline is larger than the 196 x 123 um of the first estimate, because the
scan netlist carries about 6,600 um2 before any growth, where the estimate
included the growth in that figure.

Macros
~~~~~~

================== ==================== ====== ====================== ===========
Instance           Macro                Orient Lower left (um)        Pins face
================== ==================== ====== ====================== ===========
``u_rro``          ``fakeram7_2048x39`` R90    (1.088, 107.964)       south
``u_tap1``         ``fakeram_256x64``   MY     (1.080, 57.744)        east
``u_tap0``         ``fakeram_256x64``   MY     (1.080, 11.568)        east
``u_log0``         ``fakeram_256x64``   R0     (189.560, 1.104)       west
``u_log1``         ``fakeram_256x64``   R0     (189.560, 47.280)      west
================== ==================== ====== ====================== ===========

The RRO SRAM is 166.6 um long, so it only fits along a long edge once turned a
quarter (its LEF allows R90). It lies flush with the north-west corner, with its
top within one row of the core edge. The 36 um of core east of it is longer than
the tap distance, which a centred macro would not leave. Its M4 pins then sit on
the south face and are reached from M5.

Every SRAM pin is a 24 nm M4 square, and the router reaches it only from a track
that runs through it or ends on it. After each macro is placed by the rules here,
the script moves it by less than one track pitch (48 nm): a tap or log SRAM until
its pin centres lie on M4 tracks, and the RRO SRAM until its pin centres lie on M5
tracks and their south edges on an M4 track. The turned RRO SRAM cannot be reached
with the stock VIA45, whose M4 enclosure reaches sideways into the macro's M4
obstruction, and M4 cannot leave the pin southwards as a wire. The flow therefore
adds one via of its own, ``VIA45_RRO_PIN`` in ``flow/sdm_lane/rro_pin_via.lef``.
Its M4 is as wide as the pin, enters the pin by 12 nm from the south edge and
holds the cut 12 to 36 nm below the macro, so that nothing enters the obstruction.
Its M4 is 24 nm wide, below the 44 nm minimum horizontal M4 width of the KLayout
deck (``M4.W.5``), so each used RRO pin leaves two markers of that rule, one on
each long edge. No shape of the right width can reach a 24 nm pin on a horizontal
face without entering the obstruction or forming a T with the pin, which the
router refuses (``runs/rro_pin_attempts.rst``).

The tap SRAMs are stacked at the west edge below an 8 um channel under the RRO
SRAM. The channel carries the RRO pins that lie above the tap stack out to the
core. The log SRAMs are stacked at the east edge from the south corner, beside the
sequencer. Each stack leaves 4 um between its two macros, which the keep-outs fill,
so no row forms between them. All five macros are placed FIRM.

Rows, taps and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~

Every macro has a 2 um keep-out on all sides, in which the rows are cut. Tap cells
(``TAPCELL_ASAP7_75t_L``) are placed every 25 um along each row and at both ends,
and a row segment shorter than 25 um is removed. Each macro is flush with a core
edge, so no short row is left beside it. The floorplan has 1,275 tap cells and 944
end caps.

Pins
~~~~

=================== =========================================== ====== =================
Edge                Ports                                       Layers Position (um)
=================== =========================================== ====== =================
west                ``fmt_in_data``, ``fmt_out_data``           M6     y 44.9 to 84.5
east                ``dram_out_data``, ``dram_in_data``         M6     y 44.9 to 84.5
north               ``adc_data``, ``adc_servo_gate``            M5, M7 x 99.9 to 108.0
south, west part    ``wedge_*``, ``scan_in``                    M5, M7 x 30.0 to 101.9
south, centre       ``clk``, ``rst_n``, ``ctrl_phase``,         M5, M7 x 102.5 to 104.9
                    ``ctrl_rst_n``
south, east part    ``s_axi_*``, ``scan_en``, ``scan_out``      M5, M7 x 104.8 to 187.2
=================== =========================================== ====== =================

The bus pins are interleaved on every second M6 track that the supply stripes leave
free, in the order ``fmt_in_data[i]``, ``fmt_out_data[i]`` from the bottom, and
``dram_out_data[i]`` sits at exactly the height of ``fmt_in_data[i]`` (and
``dram_in_data[i]`` at that of ``fmt_out_data[i]``). A bus therefore runs straight
through one lane or two abutted lanes. East and west pins are on M6, because M4 is
blocked where an SRAM touches those edges. North and south pins alternate between
M5 and M7 at a pitch of 0.576 um and keep clear of the log SRAMs.

Power grid
~~~~~~~~~~

========= ========== ========== ========== ==========================================
Layer     Direction  Width (um) Pitch (um) Use
========= ========== ========== ========== ==========================================
M1, M2    horizontal 0.018      0.54       follow-pin rails
M5        vertical   0.12       5.4        mesh
M6        horizontal 0.288      5.4        mesh
M7        vertical   0.544      5.4        straps
M8        horizontal 1.6        10.8       straps
M9        vertical   1.6        10.8       straps and block supply pins
========= ========== ========== ========== ==========================================

The pitch of the M5 to M7 straps comes from the static drop. At 10.8 um the first
full pass dropped 1.6% from the M9 pins against the block's 1%, almost all of it in
the M5 and M6 mesh (``runs/route_full.rst``), and 5.4 um read 0.57% on the same
cells. The M6 straps then take about 12% of the M6 tracks, which leaves the buses
theirs. Over the turned RRO SRAM, whose M4 supply stripes run north to south, a
macro grid adds M6 stripes at a 5.4 um pitch and joins them to M4 through M5.
Over the tap and log SRAMs, whose stripes run east to west, M5 stripes at 5.4 um
join M4 and the M6 mesh. The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and
the M8 to M9 vias 0.114 um, because the default via arrays break the via spacing
rules there. The block is fed at its M9 pins, 19 straps a net.

Routing layers
~~~~~~~~~~~~~~

Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry only power. The
routing limit and the supply pin layer are the ones in the sign-off limits.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` reads a placed database and holds it to this
floorplan. Run it with ``make check-floorplan``. It fails on:

- a die aspect ratio outside 1.55 to 1.65,
- a placed utilization (cells, taps and macros over the core) outside 40% to 52%,
- an unplaced instance,
- a macro outside the core, not fixed, or in an orientation that its LEF does not
  allow,
- an RRO SRAM that is not turned, not on the north edge or not facing south, a tap
  SRAM that is not flush west facing east, or a log SRAM that is not flush east
  facing west,
- a cell inside the 2 um keep-out of a macro, or a row shorter than 25 um,
- a port on the wrong edge or layer, bus bits at different heights on the west and
  east edges, or a clock or reset pin away from the middle of the south edge,
- a flow routing limit or supply pin layer other than the sign-off limits, or a
  signal pin above M7,
- other than 16 scan inputs and outputs, a flop without a scan input, or other
  than 16 balanced chains traced from ``scan_in`` to ``scan_out``.

``make check-floorplan-selftest`` breaks a copy of the placed database in four
ways (RRO SRAM not turned, a bus pin moved north, a cell in a keep-out, a square
die) and passes only if the check fails on each of them.
