Integration notes
=================

The SoC carries two servo lanes, one per actuator. Both are the same hardened
``sdm_lane`` block, placed twice from one GDS, LEF and pair of Liberty models.
This page tells you what the SoC top must provide around each copy.

Take release 1.4, whose abstract and Liberty models are in ``views/1.4/`` and whose
GDS, netlist, SPEF and SDC ``make r14-views`` builds in ``build/r14/views/``. Its
pins, pin order and outline are release 1.0's, so everything below holds for it
unchanged, and only the timing and power in its models differ
(:doc:`release_notes`).

Placement
---------

The outline is a rectangle about 1.6 times as wide as tall with the RRO macro along
its north edge. The formatter-side bus pins are on the west edge and the DRAM-side
pins on the east edge, both on M6, and bit i of each bus sits at the same height
on both edges. The ADC pins are on the north edge, and the wedge result,
AXI4-Lite, clock, reset and scan pins are on the south edge. The pin positions are
in the LEF abstract.

Keep SoC signal routing off M8 and M9 over the block. Those layers carry the
block's power straps and supply pins. The abstract obstructs every layer from M1 to
M9 over the whole outline, so the SoC meets the signal pins at the block edge.

Orientations
~~~~~~~~~~~~

The abstract carries no ``SYMMETRY`` statement, so a placer that honours it keeps
the block at R0. You place both lanes by hand, fixed, in one of the two
orientations below. Rotations are never used, because they would turn the gates
and the preferred direction of every metal layer.

=========== ================ ================== ========================= =========================
Orientation West edge        East edge          North edge                South edge
=========== ================ ================== ========================= =========================
R0          ``fmt_in_data``, ``dram_out_data``, ``adc_data``,             ``wedge_*``, ``s_axi_*``,
            ``fmt_out_data`` ``dram_in_data``   ``adc_servo_gate``        clock, resets, ``scan_*``
MX          ``fmt_in_data``, ``dram_out_data``, ``wedge_*``, ``s_axi_*``, ``adc_data``,
            ``fmt_out_data`` ``dram_in_data``   clock, resets, ``scan_*`` ``adc_servo_gate``
=========== ================ ================== ========================= =========================

MX mirrors the block about its horizontal centre line. The buses still enter on
the west and leave on the east, but their bit order is reversed from bottom to top,
so bit i of an MX lane no longer sits at the height of bit i of an R0 lane. The
M9 supply straps run north to south and keep their x positions under MX. MY and R180 put the formatter-side pins on the east edge, facing
the DRAM controller, and are not used.

Arrangement of two lanes
~~~~~~~~~~~~~~~~~~~~~~~~

============= ================ ================ ===================== ==============================
Arrangement   Lane 0           Lane 1           Spacing               Buses
============= ================ ================ ===================== ==============================
side by side  R0, west         R0, east         none, the lanes abut  straight through both lanes
stacked       MX, south        R0, north        a channel that the    through one lane only
                                                SoC sizes
============= ================ ================ ===================== ==============================

Side by side is the normal arrangement. The east pins of lane 0 touch the west pins
of lane 1, so ``dram_out_data`` of lane 0 drives ``fmt_in_data`` of lane 1 (and
``fmt_out_data`` of lane 1 drives ``dram_in_data`` of lane 0) by abutment, with no
SoC wire. The buses then pass four register stages between the formatter and the
DRAM controller instead of two, and the hop from one lane to the other is a full
core cycle between two port registers that you must time at the top. Note that the
die width of 207.36 um is not a whole number of M9 strap pitches (10.8 um), so the
straps of lane 1 are offset by 2.16 um against those of lane 0. If the SoC grid
needs one pitch over both lanes, leave a gap of 8.64 um, so that lane 1 starts
20 pitches after lane 0, and run the 288 bus bits across the gap as straight M6
wires at the pin heights.

Stacked, the lower lane is mirrored, so the south pins of both lanes face one
channel between them and one clock and AXI spine serves both ``clk`` pins from the
middle. The ADC pins face away from each other, north for lane 1 and south for
lane 0, toward the two analog front ends. The buses can cross only one of the
stacked lanes. Tie the bus inputs of the other lane low and leave its bus outputs
open. The channel must carry the 249 south pins of each lane, on M5 and M7 at a
pitch of 0.576 um.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make readback`` reads the views as the SoC top will. In one OpenROAD session for
each corner it reads the ASAP7 technology and cell LEFs, the abstract and that
corner's functional model, and it stops if a file is missing or unreadable or if a
pin of the abstract has no pin in the model. It writes a netlist with two lanes
chained on the buses (``build/flow/readback/sdm_lane_pair.v``), places both
arrangements above on one die and prints, for each lane, its orientation, its
outline and the number of pins of each port group on each edge. It also prints the
spacing, the number of bus bits joined by abutment and the heights of bus bits 0
and 143. It fails if the lanes overlap, leave the die, or abut without joining all
288 bus bits. ``READBACK_VIEWS`` selects another views folder.
``make readback-selftest`` shows the read-back failing without an abstract, with a
model cut in half and with the lanes overlapping.

Clocks and resets
-----------------

Drive ``clk`` of both lanes from the SoC core clock tree at 1.0 GHz. Drive
``ctrl_phase`` high in the first core cycle of each cycle of the SoC control clock,
so that the lane's control clock rises with the SoC's. The AXI4-Lite port is then
timed on that control clock at 500 MHz. Each lane has its own ``ctrl_phase`` pin.
Drive both from the same SoC signal when both AXI4-Lite ports sit on the same SoC
control clock, so that the two lanes take the same control edges.

Both resets are synchronous and registered at the port. ``rst_n`` is timed on the
core clock and ``ctrl_rst_n`` on the control clock. Hold each asserted for at least
two cycles of its clock. The resets of the two lanes are independent, and
:doc:`interface` gives what each one does. Neither reset stops the bus crossing, so
a lane in reset still passes the buffer-DRAM traffic to its neighbour.

Insertion delay and the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's clock tree runs from ``clk`` to every register. Every port register is
clocked within 5% of the period (50 ps for ``core_clk``) of the mean arrival at the
port registers of its clock, at every corner. The models carry the insertion
delay to the SoC as the minimum and maximum clock tree path of ``clk``.
``make readback`` prints both for SS and FF in
``build/flow/readback/readback_ss.log`` and ``readback_ff.log``, and
``make check-clocks CLOCKS_ODB=build/flow/final.odb CLOCKS_SPEF=build/flow/final.spef``
prints the insertion delay, the skew and the spread of the port registers for
each clock and corner, on the extracted wires.

Port timing in the Liberty models counts from the ``clk`` pin, so the block's clock
insertion delay is already in every arc. Balance the SoC tree to the ``clk`` pins of
both lanes, not to a guess of the internal latency, because any skew between the
two pins adds directly to the bus hop between abutted lanes. Time the top with a
propagated clock. With an ideal clock, OpenSTA takes the clock tree path of ``clk``
out of every arc of the model, as if the SoC tree were already balanced to it, and
the clock-to-output delays then read about one insertion delay short.

Power
-----

The block's supply pins are its M9 straps, 19 for ``VDD`` and 19 for ``VSS``,
1.6 um wide at a pitch of 10.8 um. The first ``VSS`` pin starts 5.68 um and the
first ``VDD`` pin 8.88 um from the west edge. Both nets start at y = 1.071 um. The
``VDD`` pins end at y = 129.28 um, 0.32 um short of the north edge, and the ``VSS``
pins at y = 128.529 um, 1.071 um short of it. The abstract obstructs M8 and M9 over
the whole outline, including the strips between the pin ends and the edges. An SoC
strap that carries a pin out of the lane on M9 therefore crosses the obstruction,
and so does any M8 that joins the straps over the lane. You reach the pins from
above instead, through V9 from Pad, which is the routing layer above M9 in the
ASAP7 technology LEF.

The grid below has been checked over two lanes side by side, both R0 and abutted.
Lane 1 starts 207.36 um east of lane 0, which is 19.2 strap pitches, so its straps
sit 2.16 um off the pitch of lane 0 and the SoC straps follow each lane.

============== ============ ========= =============================================
Layer          Width (um)   Pitch     Shapes
============== ============ ========= =============================================
M9             1.6          10.8 um   one strap on each supply pin, exactly the pin
                                      rectangle, 38 for each lane
V9             0.04 cuts    0.097 um  17 x 41 cuts at each crossing of a pin strap
                                      with a Pad strap of the same net
Pad            4.0          10.8 um   12 straps across both lanes, ``VDD`` first,
                                      centred 5.4 um above the south edge of the
                                      lanes
M9             2.0          none      one trunk for each net west of lane 0 and
                                      east of lane 1, joined to every Pad strap of
                                      its net by 21 x 41 cuts
============== ============ ========= =============================================

``make supply-hookup`` builds this top from the abstract, writes it to
``build/hookup/sdm_lane_pair_supply.def`` and checks it. It reads the top into
KLayout, extracts the supply nets from the SoC metal and the lane pins together,
and probes each pin on its own. It also checks that the lanes are R0 and abut,
that no SoC shape touches or comes closer than the layer's widest spacing rule to
the other net, and that no SoC metal lies on a lane obstruction except on that
lane's pins. OpenROAD then reads the same top and runs ``check_power_grid`` on
both nets. Note that OpenROAD treats all shapes of one lane terminal as joined, so
it cannot see a single unjoined pin, and the KLayout probe is the check that
counts. ``HOOKUP_LEF`` selects another abstract, and the overlap of every pin is
written to ``build/hookup/supply_hookup_pins.txt``. On the abstract in ``views/``
the check gives these figures.

============================================ =====================================
Result                                       Value
============================================ =====================================
Supply pins joined to the SoC net            76 of 76, 19 of each net in each lane
Shorts and spacing faults between the nets   none
SoC M9 over the obstruction of each lane     7,772.277 um2, all of it on the pins
``VDD`` strap on its pin                     1.6 x 128.209 um, the whole pin
``VSS`` strap on its pin                     1.6 x 127.458 um, the whole pin
Pad straps over each pin                     6, with 4,182 V9 cuts
``check_power_grid``                         all shapes connected on both nets
============================================ =====================================

``make supply-hookup-selftest`` shows the check failing on straps shifted by half
a pitch, on lane 1 mirrored (MX or MY) or placed 1.08 um from lane 0, on one strap
given the other net, on a missing abstract and on one cut in half. It also fails on
straps carried past the lanes to M8 rails, which leaves 107.403 um2 of SoC M9 on
the obstruction of each lane.

The kit's KLayout layer map has no entry for Pad, so add one when you stream out
the top. The kit's DRC deck reads Pad as layer 96/0. The check covers connectivity
and placement only. It does not run DRC on the top, it does not check the density
rules of Pad, and it does not compute the drop of the SoC grid. The stacked
arrangement has not been checked. Everything rests on the abstract's pins and
obstructions, not on the block's GDS.

The specification allows 3% static drop per rail, shared between levels because
the drops add. The block takes 1% (7 mV at 0.70 V), measured from its M9 pins, and
the SoC grid must keep its own drop to the pins of each lane within 2%.

The block's drop was computed with the specification's SRAM power, 6 mW for the
2048x39 macro and 3 mW for each of the four 256x64 macros, 18 mW a lane and 36 mW
for two. The SRAM models have no power view of their own at any corner, so size the
SoC grid with the same figures and revisit it if the SRAM vendor's figures are
higher.

Firmware
--------

Before the lane can correct runout, firmware must:

#. Load the RRO table for four tracks through the RRO window and write the first of
   those tracks to ``TRACK_BASE``.
#. Load the tap words for every head and zone in use through the tap window, each
   as four writes ending with part 3, and select one with ``HEAD_ZONE``.
#. Write ``WEDGE_NEXT`` from the spindle index before the wedge it names, and again
   after every ``rst_n``.

Read a log word as part 0 then part 1, because part 0 captures the whole word.

Scan
----

In shift mode ``clk`` carries the 100 MHz scan clock. While ``scan_en`` is 1 every
clock gate is open and every SRAM chip enable is low, and for a capture cycle you
lower ``scan_en`` between two scan clock edges and raise it again after the capture
edge. Each lane has 16 chains of balanced
length, from ``scan_in[i]`` to ``scan_out[i]``. A chain is cut into segments by
clock branch, and a lockup latch (``DLLx1``, named ``scan_lockup<chain>_<segment>``)
joins each segment to the next, so that a shift from one branch of the clock tree
to another cannot fail hold. The last flop of a chain reaches ``scan_out`` through a port
buffer (``scan_out_buffer<chain>``).

The scan flops (``SDFHx1``) have only an inverting output, so each flop inverts the
chain once and a chain of odd length shows the ``scan_in`` bit inverted at
``scan_out``. Lockup latches and buffers do not invert. ``make views-scan`` traces
the chains in the final database and writes their definitions for ATPG to
``build/flow/views/sdm_lane.scan_chains.txt``. It fails if a chain stops before a
scan output, passes a latch other than a lockup latch, or leaves a scan flop out.
``make views-scan-selftest`` shows it refusing a copy of the database with one
chain cut and one with a lockup latch renamed.

=============== =================================================================
Entry           Content
=============== =================================================================
``chain``       chain number, then its ``scan_in`` and ``scan_out`` port
``length``      number of scan flops in the chain
``lockups``     number of lockup latches
``inversions``  one for each flop, with the parity and what ``scan_out`` shows
``order``       every element in shift order: the ``scan_in`` port, each flop with
                its ``SI`` pin and the polarity of its state against ``scan_in``,
                each lockup latch with its ``D`` pin, each buffer with its ``A``
                pin, then the ``scan_out`` port
=============== =================================================================

Instance names are written as the database holds them, with the escapes of the
netlist. The two lanes have identical chains. If you join a chain of one lane to
a chain of the other at the top, the parities add, and the path from ``scan_out``
of one lane to ``scan_in`` of the next must meet hold with the clock skew between
the two ``clk`` pins, from the arcs that ``make readback`` prints.

Hand-off views
--------------

The views are written from the final routed database by ``make views`` and land
in ``build/flow/views/``. The physical and extraction sessions read the database
with the functional constraints (``constraints/sdm_lane.func.sdc``), and the
Liberty sessions with the model constraints (``constraints/sdm_lane.views.sdc``).

============================= ====== ============================================================
File                          Corner Content and origin
============================= ====== ============================================================
``sdm_lane.gds``              all    copy of the stream written by the finishing stage, with
                                     the cell layouts merged and the SRAM cells empty
``sdm_lane.lef``              all    abstract from ``write_abstract_lef -bloat_occupied_layers``:
                                     signal pins on M5 to M7, ``VDD`` and ``VSS`` on the M9
                                     straps, and an obstruction over the whole outline on
                                     every layer that the block uses
``sdm_lane.v``                all    ``write_verilog`` netlist without fill and tap cells and
                                     without supply pins
``sdm_lane.sdc``              all    functional mode as read, from ``write_sdc``, with the
                                     port budgets resolved to their reference registers
``sdm_lane.ss.spef``          SS     OpenRCX with the platform's ``rcx_patterns.rules``
``sdm_lane.ff.spef``          FF     the same extraction as SS, because ASAP7 has one set of
                                     extraction rules
``sdm_lane.ss.lib``           SS     functional model, SS 0.63 V 100 C cells, SS SPEF
``sdm_lane.ff.lib``           FF     functional model, FF cells, FF SPEF
``sdm_lane.shift.ss.lib``     SS     scan shift model, SS cells, SS SPEF
``sdm_lane.shift.ff.lib``     FF     scan shift model, FF cells, FF SPEF
``sdm_lane.scan_chains.txt``  all    chain order, length and parity for ATPG, traced from the
                                     final database by ``make views-scan``
============================= ====== ============================================================

Extraction needs detailed wires. On a database that has none, the SPEF step
stops with an error and writes no file. You can still write the other views
from such a database with ``make views-physical views-lib
VIEWS_PARASITICS=placement``, and the Liberty models then rest on placement
estimates of the wires. Use those models only to start the top, never for its
sign-off.

Timing models
-------------

Each Liberty model describes the block as one cell, ``sdm_lane``, and is written
by ``write_timing_model`` in an OpenROAD session that loads only its own corner.
With both corners loaded the fast model would carry the slow clock-to-output, and
a hold miss at the top would not show. Every arc refers to the rising edge of
``clk`` and includes the block's clock insertion delay. ``clk`` itself carries the
minimum and maximum clock tree path. Inputs have a setup and a hold arc, and
outputs a clock-to-output arc tabled over the load. No arc runs from an input to
an output, because no such path exists.

Data inputs are driven by ``BUFx2_ASAP7_75t_L`` as in sign-off, so that cell's
delay is part of their arcs. ``clk`` has no driving cell, because
``write_timing_model`` would add that delay to every arc. The session log
(``views_ss.log``, ``views_shift_ss.log`` and their FF twins) shows that the clock
port has no driving cell and gives one path each to ``wedge_valid`` and
``s_axi_rvalid``.

Control ports
~~~~~~~~~~~~~

The AXI4-Lite ports and ``ctrl_rst_n`` belong to ``ctrl_clk``, which is ``clk``
through the control-clock gate. ``write_timing_model`` makes arcs only for clocks
that are defined at a port, so the model constraints leave ``ctrl_clk`` out. The
control registers then take ``core_clk`` through the gate, and their port arcs
count from ``clk`` like those of the core ports, with the gate's delay included.

The gate passes the ``clk`` edge that follows a core cycle in which the
registered ``ctrl_phase`` is high. With ``ctrl_phase`` driven as described under
Clocks and resets, that is the edge at which the SoC control clock rises. A
Liberty arc holds no cycle, so in functional mode you must give the control ports
two core cycles at the top, with hold checked at the launching edge:

============================================ ================================ ================================
Paths                                        Setup                            Hold
============================================ ================================ ================================
to the AXI inputs and ``ctrl_rst_n``         ``set_multicycle_path 2 -setup   ``set_multicycle_path 1 -hold
                                             -end -to`` the input pins        -end -to`` the input pins
through the AXI outputs                      ``set_multicycle_path 2 -setup   ``set_multicycle_path 1 -hold
                                             -start -through`` the output     -start -through`` the output
                                             pins                             pins
============================================ ================================ ================================

The exceptions hold because the lane's control registers load only at the edges
that the gate passes. A value that the SoC launches at one control edge is
captured by the lane at the next, two core cycles later, and a lane output
launched at a control edge is captured by the SoC at the next. This is the
two-cycle window that the 900 ps AXI budgets of :doc:`interface` divide.
``ctrl_phase`` itself is an ordinary core-clock input with a single-cycle arc. The
control unit test drives ``ctrl_phase`` in this way and asserts that ``ctrl_clk``
rises at every ``clk`` edge after a core cycle with the registered phase high and
at no other, two core periods apart and together with the SoC control clock, and
at every ``clk`` edge while ``scan_en`` is high. ``make unit-faults`` shows this
check failing on a gate enabled by the unregistered ``ctrl_phase``.

While ``scan_en`` is 1 every clock gate is open and ``ctrl_clk`` follows every
``clk`` edge, so the control ports need no exception in shift mode. In a capture
cycle the control-clock gate follows the registered ``ctrl_phase`` and passes the
capture edge only if it was loaded with 1.

Scan ports and the shift models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model constraints leave ``scan_en`` free in both modes, because a port held
constant gets no arc. Its arcs end at the scan flip-flops, the clock gates and the
SRAM chip enables, and you use them to time the SoC's scan-enable net.

From release 1.3 on, the lane itself times ``scan_en`` in shift mode, with the budget
of every other shift input: it may change from 0 to 2 ns after the lane's mean
register clock arrival, and its hold repair rests on that minimum. Time your
scan-enable net in shift mode against the shift models' arcs rather than holding
it by case analysis, so that a driver next to the lane's pin that switches early
is seen. Hold ``scan_en`` at 0 in functional mode. Releases 1.0 to 1.2 miss that
hold by up to 31.5 ps at SS on 10 scan flops (``runs/scan_enable_cause.rst``). On
those releases, make ``scan_en`` reach the lane pin at least that much after the
lane's mean register clock arrival.

The shift models are written with the 100 MHz scan clock. Their arcs are the
same as those of the functional models, because an arc holds no period and the
two modes differ only in the clock period and the control-clock gate.

Ports without arcs
~~~~~~~~~~~~~~~~~~

Four address bits are never read and two response bits are tied low, so these
ports have no path and no arc. Your timer will report them as unconstrained.

============================================ ==========================================
Ports                                        Reason
============================================ ==========================================
``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]`` byte offset of a 32-bit register, not
                                             decoded
``s_axi_bresp[0]``, ``s_axi_rresp[0]``       the slave answers OKAY or SLVERR only
============================================ ==========================================

Arcs at the top
~~~~~~~~~~~~~~~

After the placements, each ``make readback`` session times the pair of lanes at
1.0 GHz with a propagated clock on ``clk``, the sign-off uncertainty (30 ps for
setup, 10 ps for hold), no external delay and the control-port exceptions above.
It prints the figures below for lane 0 in ``build/flow/readback/readback_ss.log``
and ``readback_ff.log``, and writes the full paths to ``arcs.ss.txt`` and
``arcs.ff.txt`` in the same folder. Take them from a run on the views of the final
database.

================================================ =============== ======================================
Ports                                            Kind            Printed
================================================ =============== ======================================
``clk``                                          clock           minimum and maximum clock tree path
``s_axi_awvalid``                                AXI input       setup and hold time to ``clk``
``ctrl_rst_n``                                   control reset   setup and hold time to ``clk``
``adc_data[0]``                                  core input      setup and hold time to ``clk``
``scan_in[0]``                                   scan input      setup and hold time to ``clk``
``s_axi_rvalid``                                 AXI output      clock-to-output delay, max and min
``wedge_valid``                                  core output     clock-to-output delay, max and min
``scan_out[0]``                                  scan output     clock-to-output delay, max and min
``dram_out_data`` of lane 0 to ``fmt_in_data``   bus hop         setup and hold slack
of lane 1
================================================ =============== ======================================

A negative setup time means that the port register captures after the ``clk``
edge at the pin, because the insertion delay is longer than the input path. The
clock-to-output delays are taken into an unloaded top port, so add the delay of
your own load from the model's table.

Estimates
~~~~~~~~~

The SRAM macros have only a typical Liberty view, which both corners use, so any
arc that passes through an SRAM is an estimate. The session log names each port
with such an arc, and the model's library comment repeats the list. Only
``scan_en`` has one, through the SRAM chip enables, because every other port
reaches the SRAMs through registers.
The models carry no on-chip variation derate, because ``write_timing_model`` sets
the derates aside. Apply your own derate to the ``sdm_lane`` cell at the top.

The FF SPEF holds the SS resistance and capacitance, because ASAP7 has one set of
extraction rules, so the wire part of every FF arc is the SS figure. Models written
with ``VIEWS_PARASITICS=placement`` rest on placement estimates of the wires, and
their library comment says so. Everything that ``make readback`` prints from such
models is an estimate as well. The SRAM power of the Power section is the
specification's figure, not a measurement.

Checking the models
~~~~~~~~~~~~~~~~~~~

``make check-views`` reads the LEF abstract and every model and fails when a
signal pin of the abstract lacks its arcs, which are a setup and a hold arc to
``clk`` for an input and a clock-to-output arc for an output. ``clk`` is checked on
its own entry, as a clock pin that other arcs refer to. Supplies are left out, and so are the
ports above, which ``signoff/sdm_lane.toml`` allows as unread inputs and
constant outputs. ``make check-views-selftest`` shows the check failing on copies
of the SS model with one arc removed.
