Servo lane implementation plan
==============================

The servo lane ``sdm_lane`` demodulates the servo wedges read by one actuator of
the dual-actuator shingled-recording SoC. It takes two 6-bit ADC samples in every
core cycle, recovers the symbol timing with an interpolating timing loop, detects
the sync mark and the Gray-coded track ID, measures four position bursts, corrects
the position error signal (PES) with repeatable-runout (RRO) tables and sends one
96-bit result per wedge. Two 144-bit buffer-DRAM buses cross the lane with two
register stages each. The lane is one flat ASAP7 block closed at 1.0 GHz at SS
0.63 V 100 C, and the SoC places it twice.

The ports, registers, memory windows, result format and reset behaviour that you
see from outside are given in :doc:`interface`. This document covers what happens
inside, the timing loop, the clocks, the floorplan and the budgets.

Two methods come from reference documents. The gain stage requantizes with the
round-shift-saturate sequence of "Configurable encryption and decryption hardware
design based on adversarial networks", section 2.1 (saturate to 16 bits, multiply
by an unsigned 16-bit factor, round and shift right by 15 plus a shift factor,
saturate to 8 bits). The RRO memory is protected by the Hsiao (39,32) SEC-DED code
that "Safe-NEureka" names in section 3.1. The column table of the code is given
below, because that document does not print one.

Servo wedge format
------------------

A wedge is read while ``adc_servo_gate`` is high. The servo pattern is written at a
symbol rate slightly below the sample rate, so you get between 1.000 and 1.004
samples per symbol (a frequency offset of 0 to 0.4%, with 0.2% nominal and 0.2% of
spindle and clock tolerance either way). The fields, in symbols, are:

============== ======== ===========================================================
Field          Symbols  Content
============== ======== ===========================================================
Preamble       256      2T pattern (NRZ ``++--`` repeated), timing acquisition
Sync mark      16       ``SYNC_CONFIG.pattern``, first bit first
Track ID       40       20 Gray-coded bits, MSB first, each as a Manchester pair
                        (``1`` is written ``+-``, ``0`` is written ``-+``)
Pad            64       2T pattern
Burst A to D   4 x 128  2T pattern at the burst's amplitude
============== ======== ===========================================================

The gate must stay high until at least 8 symbols after burst D and must be low for
at least 256 cycles between wedges. A gate that rises while the lane is still
finishing the previous wedge is ignored until it falls again.

Symbols are numbered from 0 at the first valid symbol after the gate rise, in the
order in which they leave the equalizer.

Data path
---------

Every unit handles two samples per cycle, and no unit stalls the ADC stream. The
loop front end (interpolator to timing loop) produces two symbols in most cycles
and one symbol in the cycle after the phase wraps. Each symbol carries a valid bit
from the interpolator onwards. A packer after the equalizer turns this stream into
pairs, so the detector, the field decoder and the correlators see either two
symbols or none in a cycle.

========================= ======================= ================================
Unit                      Module                  Function
========================= ======================= ================================
ADC capture               ``adc_capture``         port registers, sample delay line,
                                                  gate edge detection
Interpolator              ``interpolator``        32-phase 6-tap polyphase filter
Gain                      ``gain_stage``          round-shift-saturate to 8 bits
Equalizer                 ``equalizer``           ``EQ_TAPS`` taps of 10 bits,
                                                  sign-sign LMS
Timing loop               ``timing_loop``         slicer, Mueller-Muller detector,
                                                  PI filter, phase accumulator,
                                                  coefficient select
Packer                    ``symbol_packer``       one-or-two symbols to pairs
Detector                  ``viterbi_detector``    8-state noise-predictive Viterbi,
                                                  radix-4
Field decoder             ``servo_field_decoder`` sync search, Manchester and Gray
                                                  decoding
Bursts                    ``burst_correlator``    single-bin DFT, 24-bit I and Q
                          (4 instances)
CORDIC                    ``cordic``              vectoring, amplitude and phase
PES                       ``pes_unit``            sequential divider
Sequencer                 ``wedge_sequencer``     wedge control, taps, RRO, results,
                                                  log
Result FIFO               ``result_fifo``         two entries of 96 bits
Hsiao code                ``hsiao_encoder``,      (39,32) SEC-DED
                          ``hsiao_decoder``
Bus crossing              ``bus_crossing``        two 144-bit buses, two stages
AXI slave                 ``axi_lite_slave``      AXI4-Lite on ``ctrl_clk``
Register file             ``register_file``       configuration and status
Memory bridge             ``memory_bridge``       AXI memory windows, four-phase
                                                  handshake to the core side
Clocking                  ``clock_control``,      control-clock gate, unit clock
                          ``clock_gate``          gates, reset registers
Memories                  ``rro_memory``,         SRAM wrappers
                          ``tap_memory``,
                          ``log_memory``
========================= ======================= ================================

.. include:: units/front_end.rst
.. include:: units/detector.rst
.. include:: units/bursts.rst
.. include:: units/control.rst
.. include:: units/defaults.rst

Timing loop latency
-------------------

The loop latency L is counted in core cycles from the edge that captures a sample
pair in the ADC port register (edge 0) to the edge that loads the coefficient and
window select registers with a phase that depends on that pair. Each stage holds at
most one multiply or one sum tree.

==== ======================================================================
Edge Register stage
==== ======================================================================
0    ADC port register ``adc_capture.sample_q``
1    interpolator products, with coefficients already selected
2    interpolator sums (16 bits, the range holds every input)
3    gain products in carry-save form, rounding constant as one more row
4    gain carry-propagate add, shift right by 15 + shift, saturate to 8 bits, loaded
     straight into the equalizer's sample windows
5    equalizer products
6    equalizer sums in carry-save form
7    equalizer sum completed and requantized to 8 bits, slicer decision
8    Mueller-Muller error of the cycle (both symbols)
9    PI products
10   PI sum and integrator
11   phase accumulator and wrap flag
12   coefficient registers (the six selected coefficients) and window select
==== ======================================================================

**L is 12 cycles.** It is the same in the model, the RTL and the netlist, and the
testbench measures it through the loop probe (``LOOP_PROBE``). A change of L is an
architecture change.

The sample window is fixed at the newest samples, so L does not move with the
phase. An earlier plan moved a 6-tap window along a delay line that was K samples
longer at each end. That made the path from the port register to the multipliers
depend on the window position, and L varied between 12 and 12 + K over a field.
The lane now lets the phase wrap instead. When the phase accumulator passes a whole
sample, the earlier interpolator lane of the next cycle is marked invalid and one
symbol is produced in that cycle. Because the symbol period is never shorter than
the sample period, the phase only wraps forward. If the loop drives the phase below
zero, it stays at zero, which costs at most one step of timing error.

Over a 1,000-sample field at the largest offset of 0.4%, the phase wraps at most
5 times. Each wrap is invisible downstream because the packer closes the gap.

Clocks
------

============ ==================================== ======== ===============================
Clock        Source                               Period   Use
============ ==================================== ======== ===============================
``core_clk`` port ``clk``                         1.0 ns   everything but the control port
``ctrl_clk`` output of ``u_ctrl_gate``,           2.0 ns   AXI slave, register file,
             ``-edges {1 2 5}`` of ``core_clk``            control side of the bridge
============ ==================================== ======== ===============================

The port ``ctrl_phase`` is high in the first core cycle of each SoC control cycle.
It is registered, and the register drives the enable of the control-clock gate, so
``ctrl_clk`` rises on the core edges that follow those cycles by one more edge.
Paths between the two clocks are ordinary synchronous paths. The gate keeps
``ctrl_clk`` high for the first half core cycle of its two-cycle period.

Unit clock gates sit on ``core_clk``:

================ ================================================ ===============================
Gate             Registers                                        Enable
================ ================================================ ===============================
``u_dsp_gate``   interpolator, gain, equalizer, timing loop,      accepted gate rise, ``GATE`` or
                 packer, detector, field decoder, correlators     ``DRAIN`` (edges G+1 to F+65),
                                                                  or reset
``u_post_gate``  CORDIC, PES unit                                 post-processing or reset
``u_ctrl_gate``  control clock                                    registered ``ctrl_phase``
================ ================================================ ===============================

Every gate takes ``scan_en`` on its test-enable pin, and every unit gate is forced
open while ``rst_n`` is asserted, because every flip-flop has a synchronous reset
or none. The control-clock gate needs no such term, because it passes every
other core edge whatever the reset does. The gates change no function: a register behind a closed gate would
not have changed anyway.

Clock tree
~~~~~~~~~~

One tree is built from ``clk`` with ``BUFx12f`` LVT buffers, estimated on M5 wires
and routed on M4 to M7. The three clock gates sit on it, and the control-clock
gate's branch is balanced with the rest: ``ctrl_clk`` is taken off while the tree
is built, because the builder cannot trace ``core_clk`` through it, and the
constraints bring it back afterwards. The SRAM clock pins are taken off before the
tree is built and each is hung on the leaf net of its nearest register that shares
its clock, so that no SRAM sits on a macro tree of its own. Each lowest branch
buffer is then moved from its H-tree point to the median of its loads, because
branches whose registers lie to one side otherwise feed their far leaf buffers
through a long wire and clock them up to 45 ps late. The scripts are
``flow/lib/cts.tcl`` and ``flow/sdm_lane/clock.tcl``.

From release 1.2 each leaf buffer, the one that drives register clock pins, is
then taken to ``BUFx6f`` (``flow/release_1_2/cts.tcl``). A leaf drives 4 to 25 fF
of clock pins and wire, 14 fF at the median, which a ``BUFx12f`` drives with edges
of 36 ps at TT. Resized on release 1.0's routed wires, ``BUFx6f`` leaves keep every
register clock edge within 47 ps at TT, against the 60 ps limit, which is read at
TT, while ``BUFx4f`` leaves reach 61 ps. At SS the ``BUFx6f`` edges reach 62.6 ps,
where the limit is the 320 ps of every pin. The upper levels and the SRAM clock buffers stay ``BUFx12f``,
because a level-2 buffer drives up to 76 fF and a ``BUFx8`` there puts 105 ps edges
on the leaf inputs at TT. These figures come from run 37 (``runs/release_1_2.rst``), which reads every
register clock pin of each clock, one corner at a time, on release 1.0's wires, so
they are estimates for the 1.2 tree.

=========== ============================ ============================
Corner      Register arrival spread,     Register arrival spread,
            ``BUFx12f`` leaves           ``BUFx6f`` leaves
=========== ============================ ============================
SS          35.5 ps                      31.3 ps
TT          36.1 ps                      32.7 ps
FF          37.7 ps                      33.9 ps
=========== ============================ ============================

The register skew is judged again on the routed block of release 1.2 itself,
because the tree builder places its clusters and dummy loads afresh.

Every register on a port path must be clocked within 5% of the period (50 ps for
``core_clk``) of the mean arrival at the port registers of its clock, at every
corner, and ``make check-clocks`` holds the tree to that. The skew over all
registers of one clock is held to the same window.

=========== ======= ======= ===================== ============ ===================
Release     Clock   Corner  Insertion min to max  Skew         Port registers
=========== ======= ======= ===================== ============ ===================
1.0         core    SS      265.3 to 300.8 ps     35.5 ps      within 20.0 ps
1.0         core    FF      146.6 to 180.4 ps     33.8 ps      within 21.0 ps
1.0         ctrl    SS      269.0 to 299.2 ps     30.2 ps      within 19.9 ps
1.0         ctrl    FF      152.1 to 184.3 ps     32.2 ps      within 21.0 ps
1.2         core    SS      257.6 to 290.5 ps     32.8 ps      within 16.8 ps
1.2         core    FF      149.4 to 172.5 ps     23.1 ps      within 11.2 ps
1.2         ctrl    SS      255.9 to 286.8 ps     30.9 ps      within 18.9 ps
1.2         ctrl    FF      145.5 to 172.8 ps     27.3 ps      within 15.0 ps
=========== ======= ======= ===================== ============ ===================

These are the figures of ``make check-clocks`` on the final databases of the fifth
pass (``runs/route_fifth.rst``) and of release 1.2 in run 40
(``runs/release_1_2.rst``), each timed with its extracted wires. ``core`` stands
for ``core_clk`` and ``ctrl`` for ``ctrl_clk``.

Modes
-----

``func`` is the normal mode. In ``shift`` the scan clock enters on ``clk`` at
100 MHz. While ``scan_en`` is 1 the chains shift, every clock gate is open (so
``ctrl_clk`` equals ``core_clk``) and every SRAM chip enable is held low; for a
capture cycle the tester lowers ``scan_en`` between two scan clock edges and raises
it again after the capture edge. There are 16 balanced chains,
each a band of flops by location. Within a band the flops of each clock branch
(``core_clk`` ungated, ``ctrl_clk`` and the two unit gates) form one segment, and a
lockup latch on the launching branch joins two segments, so a chain never passes
between branches flop to flop. Once the tree is built, each segment is reordered
by leaf clock net, so that most links join flops that the tree clocks together
and need no hold buffer. The ASAP7 scan flip-flop has only an inverted output, so
chains invert between cells.

Scan enable
~~~~~~~~~~~

``scan_en`` enters at its south pin and fans out to the SE pin of every scan flop,
the test-enable pin of the three clock gates and the gates that hold the SRAM chip
enables low. In ``func`` the constraints hold it at 0. The tester changes it only
between shift and capture, within the budget of every other shift input, 0 to 2 ns
after the mean register clock arrival. It then has the rest of the 10 ns cycle to
settle, and it must not reach a flop, clock gate or SRAM before that load's clock
edge has passed. Beyond that the distribution must meet the slew limit (320 ps at
SS). Like every other input that switches, it passes a buffer at its pin.

Releases 1.0 to 1.2 hold ``scan_en`` at 1 in ``shift`` as well
(``constraints/sdm_lane.shift.sdc``), so sign-off times no path from it and no
stage repairs its hold. ``make scan-enable-timing`` times those paths on their
databases with the case analysis lifted, at SS and FF, and fails on all three: 10
SE pins that hang on the port net itself, ahead of the buffer tree, miss hold by up
to 18.1 ps (1.0), 17.3 ps (1.1) and 31.5 ps (1.2) at SS. These releases have no
port buffer on ``scan_en`` either: the placement stage buffers the ports under the
functional constraints, and the resizer skips an input that case analysis holds
constant. The cause is recorded in ``runs/scan_enable_cause.rst``; each release
keeps the miss as a listed row.

From release 1.3 the shift constraints (``constraints/sdm_lane_1_3.shift.sdc``)
do not hold ``scan_en``. It is an input with the shift budget, referred to the mean
arrival at the ``core_clk`` registers, so sign-off's ``shift`` mode times every
load of it at SS and FF, and the stage that builds release 1.3 repairs its hold.
What lifting the case analysis adds is the timing checks of the loads of
``scan_en`` (the SE pins, the test-enable pins of the clock gates and the SRAM chip
enables through their gates) and the paths from the chip-enable registers to the
SRAMs, whose gates the constant used to close. The D, SI and clock-gate enable
inputs were timed in ``shift`` before as well, because the scan flop and clock
gate models keep checks on them that do not depend on SE. The cases that the
new checks cover:

- Shift exit. ``scan_en`` falls after the last shift edge. It must not reach a
  flop before that edge has clocked it (hold), and must settle before the capture
  edge 10 ns later (setup).
- Shift entry. ``scan_en`` rises after the capture edge, under the same two checks
  against the capture edge and the first shift edge after it.
- Clock gates. A gate's latch is closed while its clock is high, so a change of
  ``scan_en`` in the first half cycle cannot glitch the gated clock. In a capture
  cycle each gate follows its own enable. The control-clock gate follows the
  registered ``ctrl_phase`` and may drop the capture edge, and ``ctrl_clk`` is still
  defined on every scan clock edge, which gives the same same-edge hold checks and
  the shortest setup gap that any ``ctrl_phase`` pattern can give.
- SRAM chip enables. At shift exit the enable of an SRAM whose chip-enable register
  is set rises after the last shift edge, and at shift entry it falls after the
  capture edge. Both are timed at the SRAM's ``ce_in`` pin against the SRAM clock.

The lockup latches sit on the SI paths alone and are timed as before. A reset in
mid-shift changes no chain bit, because every reset is synchronous and reaches a
flop through D, which SE deselects; ``rst_n`` and ``ctrl_rst_n`` keep the shift
budget of every other input.

Hsiao code
----------

The check bits ``c[6:0]`` of a 32-bit word ``d[31:0]`` are ``c[r] = XOR of d[i]``
over the data bits whose column contains row ``r``. Data bit i has the weight-3
column given by row triple i in this list, which is every 3-of-7 triple in
lexicographic order with (0,1,2), (0,3,6) and (3,4,5) removed, so each row has 13
or 14 ones:

.. code-block:: text

   0:(0,1,3)  1:(0,1,4)  2:(0,1,5)  3:(0,1,6)  4:(0,2,3)  5:(0,2,4)  6:(0,2,5)  7:(0,2,6)
   8:(0,3,4)  9:(0,3,5) 10:(0,4,5) 11:(0,4,6) 12:(0,5,6) 13:(1,2,3) 14:(1,2,4) 15:(1,2,5)
  16:(1,2,6) 17:(1,3,4) 18:(1,3,5) 19:(1,3,6) 20:(1,4,5) 21:(1,4,6) 22:(1,5,6) 23:(2,3,4)
  24:(2,3,5) 25:(2,3,6) 26:(2,4,5) 27:(2,4,6) 28:(2,5,6) 29:(3,4,6) 30:(3,5,6) 31:(4,5,6)

A stored word is ``{c[6:0], d[31:0]}`` (check bits in 38:32). The syndrome is the
stored check bits XOR the check bits recomputed from the stored data. A zero
syndrome is clean. A syndrome equal to a data column flips that data bit, and a
syndrome of weight 1 is an error in a check bit, which leaves the data as read.
Both count as corrected. Any other syndrome (even weight, or a weight-3 pattern
that is not a column) is uncorrectable.

Floorplan
---------

.. include:: floorplan.rst

Budgets
-------

.. include:: budgets.rst

RTL freeze
----------

The RTL is frozen at commit ``3c95d0f``, the last change to ``rtl/``. The outline
was fixed with it (see the floorplan above). From here on, a change to ``rtl/``
needs a reason from a sign-off report, a review finding or a failing test, named
in its commit, and the outline stays as it is unless such a change moves the cell
area by more than the rounding to whole rows allows.
