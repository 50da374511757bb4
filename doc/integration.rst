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
in ``build/flow/views/``. Each OpenROAD session reads the database with the
functional constraints (``constraints/sdm_lane.func.sdc``).

======================= ====== ===========================================================
File                    Corner Content and origin
======================= ====== ===========================================================
``sdm_lane.gds``        all    copy of the stream written by the finishing stage, with the
                               cell layouts merged and the SRAM cells empty
``sdm_lane.lef``        all    abstract from ``write_abstract_lef -bloat_occupied_layers``:
                               signal pins on M5 to M7, ``VDD`` and ``VSS`` on the M9
                               straps, and an obstruction over the whole outline on every
                               layer that the block uses
``sdm_lane.v``          all    ``write_verilog`` netlist without fill and tap cells and
                               without supply pins
``sdm_lane.sdc``        all    functional mode as read, from ``write_sdc``, with the port
                               budgets resolved to their reference registers
``sdm_lane.ss.spef``    SS     OpenRCX with the platform's ``rcx_patterns.rules``
``sdm_lane.ff.spef``    FF     the same extraction as SS, because ASAP7 has one set of
                               extraction rules
``sdm_lane.ss.lib``     SS     ``write_timing_model`` on the SS SPEF, SS 0.63 V 100 C cells
``sdm_lane.ff.lib``     FF     ``write_timing_model`` on the FF SPEF, FF cells
======================= ====== ===========================================================

Each Liberty model is written in a session that loads only its own corner. With
both corners loaded the fast model would carry the slow clock-to-output, and a
hold miss at the top would not show. The models are written without the driving
cell that the SDC puts on ``clk``, because ``write_timing_model`` adds that cell's
delay to every arc. The session log (``views_ss.log``, ``views_ff.log``) states
that the clock port has no driving cell and shows one path to ``wedge_valid``.

The models hold no arcs for the AXI4-Lite ports and ``ctrl_rst_n``, because
``write_timing_model`` makes arcs only for clocks that are defined at a port, and
``ctrl_clk`` is generated at the gate inside the block. Time those ports at the top
flat, from ``sdm_lane.v`` and the SPEF, or hold the SoC side to the budgets in
:doc:`interface`. The scan ports have no arcs either, because the functional mode
holds ``scan_en`` low.

The SRAM macros have only a typical Liberty view, which both corners use, so any
figure in the models that depends on an SRAM arc is an estimate.

Extraction needs detailed wires. On a database that has none, the SPEF step
stops with an error and writes no file. You can still write the other views
from such a database with ``make views-physical views-lib
VIEWS_PARASITICS=placement``, and the Liberty models then rest on placement
estimates of the wires. Use those models only to start the top, never for its
sign-off.
