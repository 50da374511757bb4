Integration notes
=================

The SoC carries two servo lanes, one per actuator. Both are the same hardened
``sdm_lane`` block, placed twice from one GDS, LEF and pair of Liberty models.
This page tells you what the SoC top must provide around each copy.

Placement
---------

The outline is a rectangle about 1.6 times as wide as tall with the RRO macro along
its north edge. The formatter-side bus pins are on the west edge and the DRAM-side
pins on the east edge, both on M6, and bit i of each bus sits at the same height
on both edges. The bus therefore runs straight through one lane, or through two
lanes that abut east to west. The ADC pins are on the north edge, and the wedge
result, AXI4-Lite, clock, reset and scan pins are on the south edge. The pin
positions are in the LEF abstract.

Keep SoC signal routing off M8 and M9 over the block. Those layers carry the
block's power straps and supply pins.

Clocks and resets
-----------------

Drive ``clk`` from the SoC core clock tree at 1.0 GHz. Drive ``ctrl_phase`` high in
the first core cycle of each cycle of the SoC control clock, so that the lane's
control clock rises with the SoC's. The AXI4-Lite port is then timed on that
control clock at 500 MHz.

Both resets are synchronous and registered at the port. ``rst_n`` is timed on the
core clock and ``ctrl_rst_n`` on the control clock. Hold each asserted for at least
two cycles of its clock.

Port timing in the Liberty models counts from the ``clk`` pin, so the block's clock
insertion delay is already in every arc. Balance the SoC tree to the models, not to
a guess of the internal latency.

Power
-----

The block's supply pins are its M9 straps. The specification allows 3% static drop
per rail, shared between levels because the drops add. The block takes 1% (7 mV
at 0.70 V), measured from its M9 pins, and the SoC grid must keep its own drop to
the block's pins within 2%. The five SRAMs are taken at the specification's power
of 6 mW for the 2048x39 macro and 3 mW for each 256x64 macro.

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

In shift mode ``scan_en`` is 1, ``clk`` carries the 100 MHz scan clock, every clock
gate is open and every SRAM chip enable is low. The 16 chains run from
``scan_in[i]`` to ``scan_out[i]``. The scan flops have an inverting output, so the
data seen at ``scan_out`` is inverted once for each flop boundary that it crosses;
the ATPG tool must take the chain definitions from the scan insertion report.

Hand-off views
--------------

The views are written from the final routed database by ``make views`` and land
in ``build/flow/views/``. The physical and extraction sessions read the database
with the functional constraints (``constraints/sdm_lane.func.sdc``), and the
Liberty sessions with the model constraints (``constraints/sdm_lane.views.sdc``).

========================== ====== ========================================================
File                       Corner Content and origin
========================== ====== ========================================================
``sdm_lane.gds``           all    copy of the stream written by the finishing stage, with
                                  the cell layouts merged and the SRAM cells empty
``sdm_lane.lef``           all    abstract from ``write_abstract_lef -bloat_occupied_layers``:
                                  signal pins on M5 to M7, ``VDD`` and ``VSS`` on the M9
                                  straps, and an obstruction over the whole outline on
                                  every layer that the block uses
``sdm_lane.v``             all    ``write_verilog`` netlist without fill and tap cells and
                                  without supply pins
``sdm_lane.sdc``           all    functional mode as read, from ``write_sdc``, with the
                                  port budgets resolved to their reference registers
``sdm_lane.ss.spef``       SS     OpenRCX with the platform's ``rcx_patterns.rules``
``sdm_lane.ff.spef``       FF     the same extraction as SS, because ASAP7 has one set of
                                  extraction rules
``sdm_lane.ss.lib``        SS     functional model, SS 0.63 V 100 C cells, SS SPEF
``sdm_lane.ff.lib``        FF     functional model, FF cells, FF SPEF
``sdm_lane.shift.ss.lib``  SS     scan shift model, SS cells, SS SPEF
``sdm_lane.shift.ff.lib``  FF     scan shift model, FF cells, FF SPEF
========================== ====== ========================================================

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
testbench drives ``ctrl_phase`` in this way, but it does not yet check that the
gate passes only the control edges, so the exceptions rest on the RTL of the
clock control until it does.

In shift mode every clock gate is open and ``ctrl_clk`` follows every ``clk``
edge, so the control ports need no exception there.

Scan ports and the shift models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model constraints leave ``scan_en`` free in both modes, because a port held
constant gets no arc. Its arcs end at the scan flip-flops, the clock gates and the
SRAM chip enables, and you use them to time the SoC's scan-enable net. Hold
``scan_en`` at its constant with your own case analysis in each mode.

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

Estimates
~~~~~~~~~

The SRAM macros have only a typical Liberty view, which both corners use, so any
arc that passes through an SRAM is an estimate. The session log names each port
with such an arc, and the model's library comment repeats the list. Only
``scan_en`` has one, through the SRAM chip enables, because every other port
reaches the SRAMs through registers.
The models carry no on-chip variation derate, because ``write_timing_model`` sets
the derates aside. Apply your own derate to the ``sdm_lane`` cell at the top.

Checking the models
~~~~~~~~~~~~~~~~~~~

``make check-views`` reads the LEF abstract and every model and fails when a
signal pin of the abstract lacks its arcs, which are a setup and a hold arc to
``clk`` for an input and a clock-to-output arc for an output. ``clk`` is checked on
its own entry, as a clock pin that other arcs refer to. Supplies are left out, and so are the
ports above, which ``signoff/sdm_lane.toml`` allows as unread inputs and
constant outputs. ``make check-views-selftest`` shows the check failing on copies
of the SS model with one arc removed.
