Release notes
=============

Release 1.4
-----------

Release 1.4 of ``sdm_lane`` repairs three functional faults of releases 1.1 to
1.3: a gate that rises while the lane drains the previous wedge, a ``WEDGE_NEXT``
write that survives ``rst_n``, and stored taps that walk over a revolution. It is
release 1.1's RTL with a second patch, built again from synthesis with the stages
of releases 1.2 and 1.3, and it keeps release 1.0's ports, pins, pin order and
outline, so the SoC can take it in place of 1.3 with no change to its floorplan.
It is the release the SoC should take. It is not signed off: its recorded sign-off
ends SIGNOFF OPEN with 29 checks passing and ``rtl`` open, and the release run
fails on ``rtl`` alone. The misses below stand.

What changed
~~~~~~~~~~~~

- A gate that rises before F+216 is ignored by every unit, not only by the
  sequencer. The sequencer gives the DSP units its accepted start
  (``wedge_start``) and the gate of the accepted wedge (``wedge_gate``) in place
  of the capture's raw gate, so a rise from F+1 to F+64 no longer clears the sync
  flag and the burst sums or loads the loop start values. In 1.3 such a rise lost
  the wedge in hand and changed the next one.
- ``rst_n`` clears a pending ``WEDGE_NEXT`` write. After a write of 100 and a
  datapath reset the register reads 0x00000064, and the next wedge has no
  number, no RRO correction and no log word until firmware writes ``WEDGE_NEXT``
  again. In 1.3 the wedge after the reset took the written number and applied
  that wedge's runout.
- While ``lms_allowed`` is set, every side tap of the loaded word, one below 64
  in magnitude, loads at half its magnitude, and taps of 64 or more load as
  stored. Release 1.1 loaded the even taps one LSB nearer zero and the odd taps
  as written, which let the even sum and the differences between odd taps walk.
  :doc:`units/front_end`, section "Tap update of releases 1.1 and 1.4", gives the
  rule and the model's revolutions.

Nothing changes at the pins: sign-off's ``frozen`` holds ports, pins, pin order
and outline to release 1.0's floorplan. Inside, the netlist is synthesized again,
so the Liberty models change with the clock tree and the logic behind the ports.
Time the SoC's port paths again with the 1.4 models. ``scan_en`` is timed in
shift and repaired as in 1.3.

Firmware
~~~~~~~~

There is no new register or field. Write tap words with odd sums of 0 and the
main tap at an even index and at 64 or more, as :doc:`interface`, section
"Stored taps", asks. After a datapath reset, write ``WEDGE_NEXT`` again before
the wedge whose number you need, even if you wrote it just before the reset.

Figures
~~~~~~~

From run 43, the build in ``runs/release_1_4.rst``, and run 44, its recorded
sign-off:

=============================== ============================== =====================
Figure                          Release 1.4                    Release 1.3
=============================== ============================== =====================
Setup at SS, func               +22.1 ps                       +20.6 ps
Hold at FF, func                +10.0 ps                       +8.3 ps
``scan_en`` hold in shift,      +44.7, +25.4, +17.1 ps         +37.2, +22.4, +15.0 ps
SS, TT and FF
Cells, standard                 55,300                         55,096
Cell area (flow)                7,208 um2                      7,219 um2
Utilization                     51.3%                          51.3%
Power, workload at TT           50.17 mW                       50.28 mW
Static IR drop                  0.64%                          0.64%
Register sinks                  32                             32
Scan                            16 chains shift, capture       16 chains shift,
                                passes 38 checks               capture passes
Stored taps, model revolutions  within 25 LSB, at most 2       up to 47 LSB, up to
                                wedges over the reload         19 over the reload
=============================== ============================== =====================

Known misses
~~~~~~~~~~~~

=============================== ===================================================
Miss                            Figure and cause
=============================== ===================================================
``rtl`` on the final netlist    4,161 of 5,289 registers and the outputs
                                ``s_axi_bresp[1]`` and ``s_axi_rresp[1]`` differ,
                                the check's fault on
                                register clones (``runs/rtl_check.rst``); ``rtl``
                                on the floorplan database, the stand-in of earlier
                                releases, fails as well (390 of 5,199 registers
                                unmatched or undecided, not diagnosed); the own
                                proof ``make rtl-equiv`` (RTL against synthesized
                                netlist) and ``equiv`` stand in
Power against the plan          50.17 mW against about 50 mW, inside the goal of
                                51.15 mW that holds it below release 1.1
DRC on the whole die            classes that the stock ``gcd`` block does not
                                have, where sign-off's default draw passed:
                                ``M4.W.5`` 184 at the RRO pin vias,
                                ``M4.W.3`` 3,472 at the RRO SRAM's supply vias,
                                144,678 at the supply grid's via arrays under the
                                M7 and M8 straps, 1,347 on routed M4 to M6 and
                                389 at the M1 pads of pin vias
                                (``runs/drc_whole_die.rst``)
=============================== ===================================================

Sign-off's ``drc`` reads 55 of the die's 273 windows, and its deck drops the M1 to
M3 spacing classes of short edges. ``make r14-drc`` runs the deck on the whole die
and measures those classes. Its short-edge measure finds 1,729 M3 pairs
at 21 nm against 25 nm beside the pads of supply via stacks, the class that the
stock ``gcd`` block has too.

Contents
~~~~~~~~

============================== ================================================
Item                           Where
============================== ================================================
RTL, model, tests and vectors  release 1.1's with ``eco/release_1_4.patch``
                               applied after ``eco/tap_rule.patch``, by
                               ``make r14-src``
Flow of release 1.4            ``flow/release_1_4.mk``, with the stages of
                               ``flow/release_1_2/`` and ``flow/release_1_3/``
Constraints                    ``constraints/sdm_lane.func.sdc`` in func,
                               ``constraints/sdm_lane_1_3.shift.sdc`` in shift
Sign-off configuration         ``signoff/sdm_lane_1_4.toml``
LEF abstract and Liberty       ``views/1.4/``, held to their build by the
models                         configuration's ``[[rebuilt]]``
GDS, netlist, SPEF, SDC,       built by ``make r14-views`` in
scan chains                    ``build/r14/views/``, not kept in the repository
============================== ================================================

Release 1.3
-----------

Release 1.3 of ``sdm_lane`` is release 1.2 with the hold of ``scan_en`` repaired
in scan shift. It keeps release 1.2's ports, pins, pin order, outline, placement,
clock tree and logic, and adds three buffers on ``scan_en``, so the SoC can take
it in place of 1.0 or 1.2 with no change to its floorplan or netlist. Release 1.4
replaces it. It is not signed off: its recorded sign-off on run
42's build gave SIGNOFF OPEN with 28 checks passing and ``rtl`` open under the same 'tool:'
row as the earlier releases, and ``signoff run --release`` gave SIGNOFF FAIL on
``rtl`` alone with 29 passing. The misses below stand.

What changed
~~~~~~~~~~~~

Releases 1.0 to 1.2 held ``scan_en`` constant in both modes, so no path from it was
timed, and 10 scan flops next to its pin could load D instead of SI at the last
shift edge when the tester changed ``scan_en`` at the start of its budget
(``runs/scan_enable_cause.rst``). Release 1.3's shift constraints time ``scan_en``
with the budget of every other shift input, 0 to 2 ns after the mean register
clock arrival, and an ECO on the routed 1.2 block added a port buffer and two hold
buffers (``runs/release_1_3.rst``). Every load of ``scan_en`` now meets hold at
SS, TT and FF with at least 15.0 ps to spare.

The abstract is unchanged. In the Liberty models, ``scan_en`` drives 0.62 fF
instead of 15.6 fF, and its hold time to ``clk`` in the shift models falls from
199.9 to 127.5 ps at SS and from 120.9 to 86.8 ps at FF (the larger of rise and
fall). Its setup time grows by up to 74 ps, to 2.37 ns at SS. Every other arc moves
by less than 1 ps. Time your scan-enable net against the 1.3 shift models, in
shift mode rather than by case analysis (:doc:`integration`, section "Scan ports
and the shift models").

Firmware
~~~~~~~~

Firmware is that of release 1.1, with no new register or field.

Contents
~~~~~~~~

============================== ================================================
Item                           Where
============================== ================================================
RTL, model, tests and vectors  those of release 1.1, by ``make eco-src``
Flow of release 1.3            ``flow/release_1_3.mk``, ``flow/release_1_3/``,
                               on release 1.2's final database
Constraints                    ``constraints/sdm_lane_1_3.shift.sdc`` in shift,
                               ``constraints/sdm_lane.func.sdc`` in func
Sign-off configuration         ``signoff/sdm_lane_1_3.toml``
LEF abstract and Liberty       ``views/1.3/``, held to their build by the
models                         configuration's ``[[rebuilt]]``
GDS, netlist, SPEF, SDC,       built by ``make r13-views`` in
scan chains                    ``build/r13/views/``, not kept in the repository
============================== ================================================

Figures
~~~~~~~

All from run 42, on a clean clone (``runs/release_1_3.rst``, ``runs/rebuilds.rst``):

=============================== ============================== =====================
Figure                          Release 1.3                    Release 1.2
=============================== ============================== =====================
Setup at SS, func               +20.6 ps                       +20.6 ps
Hold at FF, func                +8.3 ps                        +8.3 ps
``scan_en`` hold in shift,      +37.2, +22.4, +15.0 ps         -31.5 ps at SS,
SS, TT and FF                                                  -18.0 ps at FF
Cells, standard                 55,096                         55,093
Cell area (sign-off)            7,153.8 um2                    7,153.8 um2
Utilization                     51.3%                          51.3%
Power, workload at TT           50.28 mW                       50.28 mW
Cells moved from 1.2            0                              --
Scan                            16 chains shift, capture       16 chains shift
                                passes 38 checks
=============================== ============================== =====================

Known misses
~~~~~~~~~~~~

=============================== ===================================================
Miss                            Figure and cause
=============================== ===================================================
``rtl`` on the final netlist    4,253 of 5,346 registers and ``s_axi_bresp[1]``
                                differ, the check's fault on register clones
                                (``runs/rtl_check.rst``); standing in, ``rtl`` on
                                the floorplan database and ``equiv`` pass
Power against the plan          50.28 mW against about 50 mW, the SRAMs taking
                                32.1 mW of it
=============================== ===================================================

Release 1.0's DRC misses at the RRO pin vias, the DRC coverage and the model's
single lost wedges stand for 1.3 as for 1.2.

Release 1.2
-----------

Release 1.2 of ``sdm_lane`` has the function of release 1.1, with the same RTL,
model and testbench, built again from synthesis. It keeps release 1.0's ports,
pins, pin order and outline, so the SoC can take it in place of 1.0 or 1.1 with no
change to its floorplan or netlist. Release 1.3 replaces it: take 1.3, which
repairs the scan-enable hold below. It meets the utilization target that 1.1
missed, draws less power and has more setup margin than both earlier releases. It is not signed off. Its recorded sign-off on
run 40's build gave SIGNOFF OPEN, 28 checks passing and ``rtl`` open under the same
'tool:' row as 1.0 and 1.1, and ``signoff run --release`` gave SIGNOFF FAIL on
``rtl`` alone, 29 checks passing. The misses below stand.

What changed
~~~~~~~~~~~~

Nothing changes at the pins. The abstract's 840 pins equal release 1.0's shape for
shape, and sign-off's ``frozen`` holds ports, pins, pin order and outline to the 1.0
final database. Inside, three things were built differently from 1.1
(``runs/release_1_2.rst``):

- The scan-enable distribution is 390 ``BUFx3`` (34.1 um2) where 1.1 had 308
  ``BUFx16f``, 82 ``BUFx12f`` and 28 ``BUFx6f`` (124.4 um2).
- The 334 clock-tree leaves are ``BUFx6f`` instead of ``BUFx12f``, which saves
  34.2 um2 and 0.79 mW and narrows the register skew.
- The equalizer's new tap update is synthesized with the rest of the RTL instead
  of being placed as an ECO into the 1.0 layout.

The Liberty models change, because the clock tree and the logic behind the ports
were built again: clock insertion is 8 to 10 ps shorter at SS than in 1.0
(:doc:`plan`, section "Clock tree"), and a lane draws 50.3 mW on the sign-off
workload against 51.2 mW for 1.1. Time the SoC's port paths again with the 1.2
models.

Firmware
~~~~~~~~

Firmware is that of release 1.1 (below), with no new register or field.

Contents
~~~~~~~~

============================== ================================================
Item                           Where
============================== ================================================
RTL, model, tests and vectors  those of release 1.1, by ``make eco-src``
Flow of release 1.2            ``flow/release_1_2.mk``, ``flow/release_1_2/``,
                               and release 1.0's synthesis, floorplan and
                               finishing scripts
Sign-off configuration         ``signoff/sdm_lane_1_2.toml``
LEF abstract and Liberty       ``views/1.2/``, held to their build by the
models                         configuration's ``[[rebuilt]]``
GDS, netlist, SPEF, SDC,       built by ``make r12-views`` in
scan chains                    ``build/r12/views/``, not kept in the repository
============================== ================================================

Figures
~~~~~~~

Run 40 built release 1.2 by ``make signoff`` from a clean clone (``runs/README.rst``).
Its sign-off reads setup +20.6 ps at SS and hold +8.3 ps at FF over every mode and
corner, 55,093 cells, 7,153.6 um2 of cell area, 51.3% utilization, 13.3% SLVT cells,
50.28 mW, 0.64% IR drop and a clock-pin slew of 45.0 ps at TT. It passes ``equiv``
against the patched RTL synthesized, ``frozen``, the bench, DRC, LVS, routing and
the goals for cell area (at most 7,337.7 um2, which gives 52%) and power (below
1.1's 51.16 mW). ``core_clk`` skew is 32.8 ps at SS and 23.1 ps at FF, all 16 scan
chains shift, and the view arcs, the control-port hold at FF (+9.8 ps), the
read-back of two lanes and the supply hookup of two abutted lanes pass on the 1.2
views.

Known misses
~~~~~~~~~~~~

=============================== ===================================================
Miss                            Figure and cause
=============================== ===================================================
``rtl`` on the final netlist    open under its 'tool:' row, 4,253 of 5,346
                                registers and 1 output, as for 1.0 and 1.1
Scan-enable hold                10 SE pins on the ``scan_en`` port net miss hold
                                by up to 31.5 ps at SS in shift when the tester
                                changes ``scan_en`` at the start of its budget;
                                1.0 and 1.1 miss by up to 18.1 ps
Power against the plan          50.28 mW against about 50 mW, the SRAMs taking
                                32.1 mW of it
=============================== ===================================================

Release 1.0's DRC misses at the RRO pin vias, the DRC coverage and the model's
single lost wedges stand for 1.2 as for 1.1.

Release 1.1
-----------

Release 1.1 of ``sdm_lane`` is a functional ECO on the routed block of release 1.0.
It changes the equalizer's tap update so that a lane runs a whole revolution of 512
wedges on one head and zone with the LMS and the tap store on, without a reload of
the tap word. Ports, registers, memories, the loop latency of 12 cycles, the 2.0
samples per cycle and the timing of every other unit are those of 1.0. It is not
signed off. Its database was built with release 1.0 by one ``make signoff`` on a
clean clone (run 32 in ``runs/``). Its recorded sign-off run gave SIGNOFF OPEN: 28
checks pass, and ``rtl`` is open under the same 'tool:' row as 1.0. ``signoff run
--release`` on the same build gave SIGNOFF FAIL on ``rtl`` alone. The misses below
stand.

What changed
~~~~~~~~~~~~

The odd taps step in pairs four taps apart, one up and one down, so the sums
``c1 + c5 + c9`` and ``c3 + c7 + c11`` of every stored word keep the values of the
word that the run started from. Those sums set the equalizer's phase at the
preamble frequency, which the timing loop shares, and in 1.0 that phase walked from
wedge to wedge. Each nonzero even tap is loaded one LSB nearer zero while
``lms_allowed`` is set, which pulls back the gain at DC and at half the symbol rate.
:doc:`units/front_end`, section "Tap update of release 1.1", gives the rule and its
bounds, and ``runs/eco_1_1.rst`` the cause, the rules that were tried and the ECO.

In the layout, the next-state cones of the 120 tap registers and their clones were
replaced by those of the patched RTL synthesized alone. 2,278 cells came in with
the edit, 1,139 went out, and 50 register clones keep the sinks of the registers
that the new cones read within 32; the repair and fix stages added and sized more.
No released cell moved. Each new clone hangs on the nearest leaf clock net of its
register's branch and sits in a scan chain, and the chains hold 344 or 345 flops.
The clock tree keeps its wires, except the leaf net of a flop that the repair or
fix stage sized, which is routed again. The last fix round only changed threshold
voltages: 140 cells went to their SLVT flavour, one of them for slew, until no
path lay within release 1.0's setup margin, and cells with under 25 ps of hold
slack kept theirs. ``runs/eco_1_1.rst`` gives the figures.

Firmware
~~~~~~~~

Firmware written for 1.0 runs unchanged, with no new register or field. The rule
to reload a tap word every 16 wedges falls away when ``EQ_CONFIG.lms_shift`` is 0
(its reset value) and the main tap of the word is at an even index. The word must
carry the right odd sums, because the LMS no longer corrects them. At
``lms_shift`` 1 or more, or with an odd main tap, keep the 1.0 rule. To load a new
word into the head and zone in use, clear ``tap_store_enable``, wait until no wedge
is active, write the word and set ``tap_store_enable`` again, since a wedge in
progress stores over a word written after its tap read (:doc:`interface`, section
"Stored taps").

Contents
~~~~~~~~

============================== ================================================
Item                           Where
============================== ================================================
Patch of RTL, model, tests     ``eco/tap_rule.patch``, applied by ``make eco-src``
and vectors                    to a copy of the project in ``build/eco/src``
ECO scripts                    ``flow/eco.mk``, ``flow/lib/eco_cones.py``,
                               ``flow/lib/eco_edit.tcl``, ``flow/lib/eco_repair.tcl``,
                               ``flow/lib/eco_fix.tcl``
Sign-off configuration         ``signoff/sdm_lane_1_1.toml`` with the frozen table
                               in ``signoff/sdm_lane_1_1.frozen.toml``
LEF abstract and Liberty       ``views/1.1/``, held to their build by the
models                         configuration's ``[[rebuilt]]``
GDS, netlist, SPEF, SDC        built by ``make eco-views`` in
                               ``build/eco/views/``, not kept in the repository
============================== ================================================

Figures
~~~~~~~

The ECO database of run 32, built with release 1.0 by one ``make signoff`` from a
clean clone of ``c494329`` pulled to ``a3f8c4c``, has 56,716 cells, 7,501 um2 of
cell area, 52.4% utilization and 11.7% SLVT cells, and no router marker. Its
recorded sign-off run reads setup +16.3 ps and hold +9.0 ps over every mode and
corner, against release 1.0's +16.1 and +4.2 ps, 51.2 mW, and passes ``equiv``
against the patched RTL synthesized alone, the bench, ``frozen`` with no moved
cell, ``rebuilt`` on the committed views, DRC, LVS and IR drop. Register skew of
``core_clk`` is 42.2 ps at SS and 38.5 ps at FF, and the scan shift passes on all
16 chains. The view arcs, the read-back of two lanes, the control-port hold at FF
(+10.5 ps) and the supply hookup of two abutted lanes pass on the 1.1 views. The
model and the tests of the change are in ``runs/eco_1_1.rst`` and
:doc:`verification`.

Known misses
~~~~~~~~~~~~

=============================== ===================================================
Miss                            Figure and cause
=============================== ===================================================
Utilization                     52.4%, against 52%: the new cones and their repair
                                take the flow's cell area from 7,385 to 7,500 um2;
                                an area recovery trial reached 51.9% but left slew
                                misses that it could not route away, and is not in
                                the ECO (runs 33 to 36)
``rtl`` on the final netlist    open under its 'tool:' row, 4,240 of 5,274
                                registers and 2 outputs, as for 1.0
``signoff run --release``       SIGNOFF FAIL on ``rtl`` alone, 29 checks passing
Every wedge of 512 stored       the model loses single wedges to track ID errors,
                                also with a reload at every wedge
                                (``make eco-model-run``)
Revolution at ``lms_shift`` 1   356 of 512 lost at 1.000 samples per symbol, 28
                                with a reload at every wedge
=============================== ===================================================

Release 1.0's misses stand for 1.1 as well, ``rtl`` on the final netlist among
them.

Release 1.0
-----------

Release 1.0 of ``sdm_lane`` is the routed block of the fifth full pass, built at
commit ``a0b89cb`` (``runs/route_fifth.rst``). It is not signed off. The
``make signoff`` run of that commit on a clean checkout gave SIGNOFF OPEN, with 28
checks passing and ``rtl`` open under its 'tool:' row, and ``signoff run
signoff/sdm_lane.toml --release`` on the same build gave SIGNOFF FAIL on ``rtl``
alone, since the release bars take no pending row. The block is released with the
known misses below, each of which stands in ``signoff/pending`` or in the README
with its figure.

Contents
~~~~~~~~

============================== ================================================
Item                           Where
============================== ================================================
RTL, frozen                    ``rtl/``, listed in ``design.json``
Constraints, both modes        ``constraints/sdm_lane.func.sdc``,
                               ``constraints/sdm_lane.shift.sdc``
Model constraints for the      ``constraints/sdm_lane.views.sdc``
Liberty views
LEF abstract                   ``views/sdm_lane.lef``
Liberty models, functional     ``views/sdm_lane.ss.lib``, ``views/sdm_lane.ff.lib``
Liberty models, scan shift     ``views/sdm_lane.shift.ss.lib``,
                               ``views/sdm_lane.shift.ff.lib``
GDS, netlist, SPEF at SS and   built by ``make views`` in ``build/flow/views/``,
FF, SDC, scan chains           not kept in the repository
Integration notes              :doc:`integration`
============================== ================================================

The abstract and the four models are copies of the views that ``make views``
wrote from the final database, made by ``make handoff``. The sign-off command
holds them equal to the views of each new build (``[[rebuilt]]`` in
``signoff/sdm_lane.toml``), so a change to the block that moves them shows as a
failed check until they are copied again.

Figures
~~~~~~~

The README's table gives the release run's figures, each with the check that gave
it. Setup slack at SS is +16.1 ps, on the Viterbi ACS loop. Hold slack is +4.2 ps
at FF, from a control-clock configuration register into the decoder. The block
fills 51.9% of its core, and ``core_clk`` skew over all registers is 35.5 ps at SS
and 33.8 ps at FF on the extracted wires.

Known misses
~~~~~~~~~~~~

=============================== ===================================================
Miss                            Figure and cause
=============================== ===================================================
``rtl`` on the final netlist    the sign-off comparison fails on the register
                                clones and gives opposite verdicts on netlists that
                                differ only in register duplication; ``rtl`` on
                                the floorplan database and ``equiv`` on the final
                                netlist pass in its place
DRC ``M4.W.5`` at the RRO pins  two markers at each of the 92 used pin vias, whose
                                M4 is as wide as the 24 nm pin; no via that both
                                the router and the deck accept was found
DRC window coverage             the sign-off draws of this layout reached 2 of
                                the 72 windows at the RRO pins and SRAM edges;
                                windows that no draw reached are not checked
Hold margin at FF               +4.2 ps, below the second pass's +5.4 ps
=============================== ===================================================

``signoff/pending`` holds the first two with their figures and the attempts made.

Limits of use
~~~~~~~~~~~~~

The sign-sign LMS of the equalizer drifts the stored taps of one head and zone
over long runs of wedges. Firmware must reload a known tap word for each head and
zone in use at least every 16 wedges, or clear ``tap_store_enable``
(:doc:`units/defaults`, section "Known limits"). Release 1.1 lifts this rule at
``lms_shift`` 0.

The SRAM macros have typical-corner Liberty views only. Every timing figure of a
path through an SRAM, at SS and at FF, rests on those views and is an estimate,
and so is the arc of ``scan_en`` in the models, which passes the SRAM chip
enables. The SRAM power in the power figure is the specification's stated figure,
not a measurement.

ASAP7 has one set of extraction rules, so the FF SPEF and the wire part of every
FF arc carry the SS resistance and capacitance.

The abstract obstructs M1 to M9 over the whole outline. At release its supply pins
on M9 had not been read back against an SoC grid. ``make supply-hookup`` has since
done so for two abutted lanes: straps laid on the pins and carried out of the lane
on M9 cross the obstruction, and the grid that passes reaches the pins from Pad
through V9 (:doc:`integration`, section "Power").
