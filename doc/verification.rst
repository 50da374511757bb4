Verification plan
=================

The lane is verified against its Python model, which is bit-exact and
cycle-exact with the RTL register for register. The model is built from one
class per unit in ``model/sdm_model/``, and ``lane.py`` steps them cycle by
cycle with the unit clock gates, the SRAM wrappers' datapath timing and the
register file at transaction level. The model writes the test vectors, and the
self-checking testbench (``tb/sdm_lane_tb.sv``) replays them on the RTL and on
the netlists.

Model checks
------------

============================== ==================================================
Command                        What it covers
============================== ==================================================
``make unit``                  each unit's RTL against its model, every output in
                               every cycle (front end, detector, back end,
                               control), and the lane at its ports against the
                               model for gate rises in the drain and for
                               ``WEDGE_NEXT`` across ``rst_n``
``make unit-faults``           the control unit test on a control-clock gate
                               enabled by the unregistered ``ctrl_phase``, which
                               must fail on the control-clock check
``make cases-check``           the committed vectors in ``tests/cases/`` are what
                               the current model writes
``make phase-sweep``           the starting phase over one sample in 32 steps at
                               1.000 and 1.004 samples per symbol, a full wedge
                               each, every wedge must find its sync mark and
                               track ID
============================== ==================================================

The phase sweep is the model run that covers the phase range at the largest
offset of both signs. It exits non-zero when any wedge is lost, and it prints one
line for each starting phase so that you can see where the loop fails.

The waveforms come from ``wedge_writer.py``. It writes the NRZ wedge format of
:doc:`plan` through a transition response shaped so that symbol-spaced samples
follow PR4, samples it with a free-running ADC at the given samples per symbol
and starting phase, adds white or first-order coloured noise and quantizes to 6
bits. Burst amplitudes follow the head position as the overlap of a one-track
head with each burst. The same seed always gives the same samples.

Testbench runs
--------------

The testbench reads the vectors described in ``tests/cases/README.rst``. The
runs ``gate_drain``, ``wedge_reset`` and ``tap_walk`` belong to release 1.4's
testbench, which ``make r14-src`` writes into the release copy with the RTL that
they check.

============= ==============================================================
Run           What it covers
============= ==============================================================
workload      twelve wedges at 0 to 0.4% offset with bus traffic, RRO
              correction, logging and the wedge number counting through 511
              to 0, results compared in order, gives
              ``FIGURE samples_per_cycle`` and the activity for power
latency       the loop probe after a sample step, gives
              ``FIGURE loop_latency_cycles`` (12)
phase_limit   wedges at 1.004 and 1.000 samples per symbol with the starting
              phase at which the loop starts half a sample off, then three
              wedges with the noise predictor on (``np_coef`` 6 and -5) and
              two on the sync pattern 0xD728 at tolerance 0
rro_errors    planted single errors in a data bit and a check bit, and double
              errors, then every one of the 39 single flips and six double
              flips, with the result flags, corrected values, counters and
              the stored words read back
resets        ``rst_n`` and ``ctrl_rst_n`` each alone in mid-traffic, pulses of
              1, 2 and 4 cycles at both control phases, then an access in the
              first cycle after release
ordering      an AXI tap write, log read and RRO write swept from -4 to +4 core
              cycles around the datapath access to the same word
backpressure  ``wedge_ready``, ``s_axi_bready`` and ``s_axi_rready`` toggled,
              held high and raised only after valid, every beat exactly once
registers     every register's default, field mask, strobes and SLVERR cases
gain          fourteen ``GAIN`` settings written between wedges, shifts 0 to 7
              with odd and large gains, a ``LOOP_GAIN`` write inside a wedge,
              and two wedges whose bursts put the gain output on a rounding
              step
sequencer     the wedge number after ``rst_n`` and ``WEDGE_NEXT``, no RRO
              correction without a valid ID or outside the table, the tap
              store only after a good wedge, and tap and log words read again
              after a rewrite
gate_drain    a second gate rise from F+1 to F+215 after the gate fall F
              changes neither the wedge in hand nor the next one, and one at
              F+216 starts a wedge
wedge_reset   a ``WEDGE_NEXT`` write pending at ``rst_n``, with and without a
              gate inside the reset, is never taken, and a write after the
              reset is taken as usual
tap_walk      256 wedges on one head and zone with the tap store on, the gate
              40 symbols into the preamble and random track IDs: every side
              tap read back within 24 LSB of the written word, the main tap
              within 32 LSB, and at most 2 wedges lost
============= ==============================================================

A result that does not match, a missing result and a read that differs from
``reads.hex`` fail the run. The runs together must stay under 40 seconds on
Verilator, so the workload is about 11,000 core cycles and the other cases a few
thousand.

Open points
-----------

With ``EQ_TAPS`` at 12, the phase sweep finds every sync mark and track ID, both
with the LMS allowed and with it off. Every case runs with the LMS allowed. In
``workload`` only the planned faults are missed (two broken track IDs and one
missing sync mark), and every ``phase_limit`` and ``rro_errors`` wedge syncs with a
valid ID. Taps stored over many wedges on one head and zone still drift (see
:ref:`defaults`), and no vector covers more than six such wedges in a row. The
vectors must be regenerated when the front end changes, and
``make cases-check`` will show it.

Sign-off's gate simulation plays the same runs on the synthesized netlist from
three random starts and from all ones. It failed every run until two faults of
the testbench were found, both hidden by the zero start of the RTL runs.
Verilator dropped the reset assignments that ``reset_both`` makes ahead of its
first do-while wait, so a reset that started at 1 never fell, and the AXI output
monitor compared its first checked edge with a value it had never set. Both
resets now start asserted in their declarations, and the monitor follows the
outputs while checking is off. The netlist was correct, and the synthesized
netlist then passed all 48 runs in gate simulation.

Tap rule of release 1.1
-----------------------

The tap rule of release 1.1 (:doc:`units/front_end`, section "Tap update of
release 1.1") is checked at two levels. The tests are part of the release 1.1
patch, ``eco/tap_rule.patch``, which ``make eco-src`` applies to a copy of the
project in ``build/eco/src``. There ``make unit`` and ``bash tb/run.sh`` run them,
and the sign-off configuration of release 1.1 plays the bench from the copy. The front end unit test holds the
equalizer's own taps to the rule at every edge, and the ``tap_store`` run of the
testbench plays many wedges on one head and zone from one written tap word.

Unit test
~~~~~~~~~

When you type ``make unit``, the front end test runs the equalizer alone at
``EQ_TAPS`` 10 and 12 ahead of its chain cases
(``tests/unit/front_end/equalizer_tb.v``). The testbench records
``taps_flat`` and the LMS registers before every edge, and
``tests/unit/front_end/tap_rule.py`` checks each edge against the rule as the
specification states it, apart from the model:

- A load moves every nonzero even tap one LSB toward zero while ``lms_allowed``
  is set and loads the odd taps as written. With ``lms_allowed`` clear every tap
  loads as written. A load takes priority over an update.
- An update moves each even tap by one step against its pull, and each pair
  (t, t + 4) of odd taps one up and one down by the step, as the pulls of the
  two taps decide. Each tap is then clamped to the 10-bit range.
- While no odd tap is at a 10-bit limit before or after an update, the sums
  ``c1 + c5 + c9`` and ``c3 + c7 + c11`` do not change, and the odd moves split
  into pair moves of exactly one step.
- Without an update the taps hold, also while ``lms_enable`` is high with
  ``lms_allowed`` clear.

The stimulus starts with 18 single edges worked by hand: four window patterns at
each of the steps 1, 2, 4 and 8 (both lanes with positive errors, lanes opposed
with the middle odd taps held, lane 0 sliced to 0, both lanes with negative
errors), and two edges at step 8 that clamp odd and even taps at both limits.
Loads of limit values and of ±1 follow, then random samples at each step, from a
word near the limits and with random tap words. The RTL's ports are also compared
with the model in every cycle. The same edge checks run on the RTL's taps in the
chain cases (random traffic at 8, 10 and 12 taps and two wedges at 10 and 12).

A run fails when the stimulus did not show one of the events below.

================================================ ============ ============
Event                                            10 taps      12 taps
================================================ ============ ============
updates                                          2,961        2,967
odd moves with the sums held                     2,242        2,307
pair moves at step 1, 2, 4, 8                    607, 1,153,  803, 1,485,
                                                 1,375, 1,165 1,723, 1,612
middle odd tap moved two steps                   739          1,476
middle odd tap held between its pairs            112          216
odd taps clamped high, low                       4, 5         12, 6
even taps clamped high, low                      3, 2         3, 3
updates with an odd tap at a limit               19           60
loads with ``lms_allowed`` set, clear            31, 3        31, 3
even taps loaded toward zero                     85           99
updates held with ``lms_allowed`` clear          104          106
================================================ ============ ============

With the equalizer of release 1.0 in its place, every case of the test fails
except ``latency``. The equalizer alone fails 8,095 checks at 10 taps and 8,935
at 12: the odd sums, the pair moves, the exact update, the clamp, the even taps
at a load and the hand-worked edges, and a middle odd tap never moves two steps.
For example:

.. code-block:: text

   random EQ_TAPS 8: cycle 271: sum of taps [1, 5] moves from 0 to 2
   random EQ_TAPS 8: cycle 271: odd taps move by [1, 1, 1, 1], not by pairs four apart of step 1
   random EQ_TAPS 8: cycle 395: load with lms_allowed 1 gives tap 0 = -224 from -224, rule gives -223

The checks that 1.0 passes were each seen to fail on a changed copy of the 1.1
equalizer: taps that adapt with ``lms_allowed`` clear, LMS settings latched in
every cycle instead of at the gate rise, and a reset value of 127 for tap 0.

Testbench run
~~~~~~~~~~~~~

``test=tap_store`` plays the ``tap_store`` vectors (sign-off takes twelve runs at
most, so its bench plays them after ``latency`` in one run, with
``+test=latency +then=tap_store``), 32 wedges at 1.002 samples per
symbol on ``HEAD_ZONE`` 0 with ``CONTROL`` at 0x1F and the tap word (unity at
tap 2) written once. The results must equal the vectors. Every result must have
its sync mark and a valid track ID, counting up from the first, and the tap word
read after 8, 16 and 24 wedges and after the run must keep the odd sums of the
written word. ``model/gen_cases.py`` refuses to write the case unless the model
itself meets the same conditions.

=================================== =============== =================
Figure                              Release 1.1     Release 1.0
=================================== =============== =================
wedges with sync mark and own ID    32 of 32        16 of 32, first
                                                    lost wedge 9
odd sums of the stored words        0 and 0         (-9, 26) after 8
                                                    wedges, (-52, 38)
                                                    after 32
largest stored tap move             15 LSB          33 LSB
simulated cycles                    31,007
=================================== =============== =================

On the 1.0 RTL the run stops at the bench's error limit after result 16, because
every result differs from the vectors from the first wedge on. Played against
vectors written by the 1.0 model, whose 32 results the 1.0 RTL matches, it
fails on the same 16 lost wedges and on all four stored words.

Reload of the word in use
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``tap_store`` run also reloads the tap word in use after wedge 20, in the
order that :doc:`interface` gives in section "Stored taps". ``CONTROL`` is
written to 0x17 100 cycles after the gate of wedge 20 rises, and ``STATUS`` is
read every 64 cycles until it shows no wedge active (nine reads, five of them
while the gate is high). The new word, with the main tap at index 2 lowered from
128 to 120 and the odd sums kept at 0 and 0, is then written and read back, and
``CONTROL`` returns to 0x1F, all before the gate of wedge 21 rises.
``model/gen_cases.py`` plays the same accesses on the model, so the results of
wedges 21 to 31 follow from the new word. It refuses to write the case unless the
read-back equals the written word, wedge 21 loads exactly that word, and the
model's ``STATUS`` holds for 24 cycles after each poll, since the bench samples
it a few cycles after the vector's line. The testbench fails a reload written
with ``tap_store_enable`` set or before ``STATUS`` showed no wedge active, a
read-back that differs from the written word in any bit or comes after the next
gate rise, and a ``tap_store_enable`` set again after that rise. On the 1.1 RTL
every result matches:

.. code-block:: text

   tap word reloaded at line 20172 after 9 STATUS reads and read back: 00000000000000000000000007800000
   11 of 11 wedges after the reload with sync mark and track ID
   BENCH PASS

With the order broken in a scratch copy (the word written inside wedge 20, with
``tap_store_enable`` left set), the store of wedge 20 overwrites the word, and
both the generator and the testbench report it:

.. code-block:: text

   RuntimeError: tap_store: tap word written at line 19596 reads back as 00fe001ff3ff00bf9033fd0188efe002, written 00000000000000000000000007800000
   31862: MISMATCH tap word written at line 19596 with tap_store_enable set
   31862: MISMATCH tap word read back after the reload at line 19596: 00fe001ff3ff00bf9033fd0188efe002, written 00000000000000000000000007800000
   BENCH FAIL tap_store: 2 mismatches

Note that the wedges after the broken reload still keep their sync mark and track
ID, so only the read-back and the load show the fault. The bench's check that a
wedge follows the reload was not seen to fail. The reload was simulated on the
1.1 RTL, at one point of one wedge, and not on a netlist.

Timed three times in turn on the same machine, the 12 runs before took 0.81 to
0.95 seconds of wall time on Verilator and the 13 runs now take 1.01 to 1.14
seconds, of which ``tap_store`` takes 0.10 to 0.14 seconds. The reload adds 19
timed accesses and no stimulus cycles, and the twelve runs that sign-off plays
took 1.17 to 1.22 seconds with it, against 1.19 to 1.21 before it on a later
measurement. The budget is 40 seconds.

Open points
~~~~~~~~~~~

The predictor case's claim that a detector which flips the predictor's sign loses
all three track IDs was not checked again, although its vectors changed with the
tap load. The run covers 32 wedges, not a revolution. The revolution is the
model's ``make r14-model-run``, and 256 wedges of it are the bench's ``tap_walk``.

Own checks
----------

These targets are checked by the project's own scripts, because the sign-off
command does not measure them or, for DRC, does not reach the whole die. Each was seen to fail on a broken copy of its input
(``make own-checks-selftest``).

======================= =================================================== ==================
Check                   What it holds                                       Target
======================= =================================================== ==================
``check-utilization``   cells, taps and macros over the core                52% or below
``check-slvt``          SLVT cells over all standard cells                  32% or below
``check-sinks``         sink pins of each register, through repeaters,      32 or fewer
                        scan inputs and lockup latches left out
``check-clocks``        insertion and skew at each corner, port registers   see the clock plan
``xprop``               four-state run: no control output or unit state
                        unknown after both resets, servo gate low           none unknown
``scan-shift``          a shift through every chain in simulation           16 chains flush
``scan-enable-timing``  setup and hold from ``scan_en`` in shift, its case  no miss at SS or FF
                        analysis lifted, 0 to 2 ns from the mean arrival
``check_lef_pins.py``   every pin of an abstract against release 1.0's      no difference
``r14-drc``, whole die  the kit's deck on 32 pieces of release 1.4's GDS,   no class beyond the
                        markers on the block's drawing                      stock block's
``r14-drc``, short      spacing of M1 to M3 by the lengths of the two       no class beyond the
edges                   facing edges (rules S.1 to S.5)                     stock block's
======================= =================================================== ==================

Both DRC checks are judged against a stock block, the platform's ``gcd`` design
through the platform's own flow (``make stock-drc``): a class that it breaks too is
counted and not judged. Their self-tests (``tests/flow/drc_whole_die_selftest.py``
and ``tests/flow/short_edge_selftest.py``, run by CI) draw small layouts that
break rules in the block's own cells and in a kit-like cell, one of them cut across
a marker, and fail unless each check counts exactly the drawn breaks.

The scan-enable check has no self-test. It was seen to fail on the final databases
of all three releases (``runs/release_1_2.rst``). The LEF pin check fails on a moved,
a renamed and a dropped pin (``tests/flow/lef_pins_selftest.py``, run by CI).

The four-state run (``tb/xprop_tb.sv``) runs on Icarus Verilog with every register
starting unknown. It holds both resets for 32 cycles with the servo gate low and
checks the ports and 27 internal state signals for 64 cycles after release, on
the RTL and on the synthesized netlist (ports only there). It releases both
resets together, so each reset alone is left to the bench runs.

RTL against the synthesized netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``rtl`` check matches registers by name. Flat synthesis merges equal
registers across the four burst correlators and re-encodes two state machines to
one-hot, so about 390 registers of release 1.4 stay unmatched there, although no
output differs. ``make rtl-equiv`` replaces that comparison with a sequential
proof. It pairs registers by name too, but it also pairs the merged and
re-encoded ones, and it proves every pair by induction. Sign-off's ``equiv``
check already holds the layout netlist to the synthesized one, so this check
compares only the RTL and the synthesized netlist. Set ``RTL_EQUIV_RTL`` and
``RTL_EQUIV_NETLIST`` to check another release. The defaults are release 1.4's
``build/r14/src/rtl`` and ``build/r14/src/build/flow/synth.v``. The synthesis
log is read from the folder of the netlist (``--synth-log`` names another).

The script ``scripts/rtl_equiv.py`` builds both sides in Yosys:

- The RTL is read with ``read_slang`` and the options that synthesis uses. It is
  mapped to generic gates with synthesis's own Booth and Kogge-Stone maps, and
  its state encoding is kept.
- The netlist cells take their functions from the SS Liberty files. The
  ``DFFHQNx1`` flop is modelled by hand because its Liberty state is the inverted
  output. The script checks that the Liberty still says so.
- Each of the three clock gates is replaced by the enable that it samples at the
  rising edge of ``clk`` (``ENA`` or ``SE``), so that every flop runs on ``clk``.
- The five SRAM macros are cut. Their read data becomes inputs that both sides
  share, and their pins become outputs that are compared.

Every flop then starts at 0. Both resets are held low for 16 cycles with
``ctrl_phase`` high and every other input low, and the proof starts from the
state this leaves. A bounded search (ABC ``bmc3``) looks first for an output
difference, with reset and scan inputs each driven from several free bits and
the servo gate toggling on three free bits, so that every value stays possible in
every cycle.

The proof is an induction over register pairs:

- Each netlist flop is paired with the RTL register it is named after. Synthesis
  names a flop after its register and bit (``u_equalizer.tap[16]$_SDFFE_PN0P_``
  stands for bit 16 of ``u_equalizer.tap``).
- The two state machines that synthesis re-encoded to one-hot
  (``u_axi_lite_slave.state`` and ``u_servo_field_decoder.decode_state``) are
  paired through the recoding table in the synthesis log. Each one-hot flop is
  paired with the RTL term "state equals its code".
- The reset sequence is simulated on each side alone, and every pair must hold
  the same value after it.
- For the induction step every flop is cut. A pair shares one free input for its
  present state, and the next states of the pair are compared, as are all ports
  and macro pins. ABC ``&cec`` must prove this combinational miter.

If every pair agrees after reset and the step holds, the pairs agree in every
reachable state, so the outputs are equal. A pair that is not inductive fails the
step and the check, even when no output can differ. A flop without a partner
would be left free, which keeps the proof sound but may make the step fail.

The result line is ``PASS rtl-equiv`` only when the step is proved. A difference
found by the bounded search, a pair that differs after reset, a failed or
undecided step, a time-out or a missing file all end in ``FAIL rtl-equiv``.
The runs of run 44, with ``--timeout 900`` and the defaults otherwise, four
at a time:

=================================== ================================================ =======
Run                                 Result                                           Time
=================================== ================================================ =======
Release 1.4                         PASS, no difference within 10 cycles, 5,100 of     13 min
                                    5,100 netlist flops paired, step proved
Release 1.0 (``rtl/``)              PASS, no difference within 10 cycles, 5,100 of     13 min
                                    5,100 netlist flops paired, step proved
1.4 netlist with one AND2 in front  FAIL, outputs differ 3 cycles after reset           6 min
of an AXI slave state flop turned
into an OR2
The same, bounded search skipped    FAIL, the induction step fails                      8 min
=================================== ================================================ =======

``make rtl-equiv-selftest`` runs the three 1.4 cases side by side. The second
broken case skips the bounded search (``--frames 0``), so that the induction step
alone must reject the broken netlist.

Both releases pair every one of their 5,100 netlist flops, and no flop is left
free on either side. The 5,090 name pairs include the registers that synthesis
merged across the four burst correlators (``u_burst_correlator1.window_offset``
and the like). Yosys merges the same registers when it reads the RTL, so the
merged RTL flop carries both names and pairs with the one netlist flop. The
synthesis log maps each old code to one one-hot bit. The netlist has no flops
for the one-hot bits of ``IDLE`` and ``DONE`` in the servo field decoder, so that
machine keeps two one-hot flops.

The earlier proof by ABC signal correspondence (``&scorr``) matched only the
ungated flops and left 8,845 of 10,196 miter flops unmatched. Every register pair
of both releases, gated ones included, is inductive on its own, so the gated
flops were not unmatched because the two sides behave differently behind the
clock gates. Both sides model the gates the same way. The candidate classes and
the pairs dropped at the conflict limit were not traced further.

The check leaves out the following:

- Clock gates are modelled as ideal enables on one clock. The latch timing of
  the gate and the real waveform of ``ctrl_clk`` are left to static timing.
- Only states reachable after this reset sequence from all-zero flops are
  covered. Power-up states in which registers that synthesis merged hold
  different values are not.
- The pairing rests on the flop names and the recoding table in the synthesis
  log. A netlist from another flow that renames flops will leave them free, and
  the step will then fail.
- The SRAM macros themselves, and the Liberty functions of the cells, are taken
  as given.
- Booth recoding and the adder map are the same on both sides. A fault in those
  maps would not be seen.
- Undefined RTL values (four multiplexer inputs) are fixed at 0, which is one
  legal choice.
