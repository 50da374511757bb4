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
                               control)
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

The testbench reads the vectors described in ``tests/cases/README.rst``.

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
              wedges with the noise predictor on (``np_coef`` 6 and -5)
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

Own checks
----------

Four targets are checked by the project's own scripts, because the sign-off
command does not measure them. Each was seen to fail on a broken copy of its input
(``make own-checks-selftest``).

======================= =================================================== ==================
Check                   What it holds                                       Target
======================= =================================================== ==================
``check-utilization``   cells, taps and macros over the core                52% or below
``check-slvt``          SLVT cells over all standard cells                  32% or below
``check-sinks``         sink pins of each register, through repeaters       32 or fewer
``check-clocks``        insertion and skew at each corner, port registers   see the clock plan
``xprop``               four-state run: no control output or unit state
                        unknown after both resets, servo gate low           none unknown
``scan-shift``          a shift through every chain in simulation           16 chains flush
======================= =================================================== ==================

The four-state run (``tb/xprop_tb.sv``) runs on Icarus Verilog with every register
starting unknown. It holds both resets for 32 cycles with the servo gate low and
checks the ports and 27 internal state signals for 64 cycles after release, on
the RTL and on the synthesized netlist (ports only there). It releases both
resets together, so each reset alone is left to the bench runs.
