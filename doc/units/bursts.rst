Burst correlators
~~~~~~~~~~~~~~~~~

Each of the four ``burst_correlator`` instances measures one burst, A to D (k = 0
to 3, the parameter ``BURST``), from the packer's pairs. With ``s = sync_index``,
burst k occupies symbols ``s + 104 + 128 k`` to ``s + 231 + 128 k``, and its
correlator integrates the 112 symbols from ``start = s + 112 + 128 k``. For symbol
n in the window and ``m = n - start``:

- ``burst_i`` adds y when ``m mod 4 = 0`` and subtracts y when ``m mod 4 = 2``,
- ``burst_q`` adds y when ``m mod 4 = 1`` and subtracts y when ``m mod 4 = 3``.

The accumulators are 24 bits signed and cleared at the start of a wedge
(``wedge_start``). Without a sync mark no window opens and both stay 0.

Each symbol of a pair is tested against the window on its own, because
``sync_index`` can be odd and a pair can then straddle either end. A pair takes
three edges to reach the accumulators:

====== ================================= ==============================================
Edge   Registers                         Content
====== ================================= ==============================================
c+1    ``window_valid``,                 ``pair_valid & sync_found``, and
       ``window_offset``,                ``pair_index - sync_index - (112 + 128 k)``
       ``window_y0``, ``window_y1``      (14 bits signed) with the two symbols, loaded
                                         only when the valid bit is set
c+2    ``term_valid``, ``term_i``,       the signed contributions of both symbols
       ``term_q``                        (9 bits), loaded only when ``window_valid``
c+3    ``burst_i``, ``burst_q``          accumulated when ``term_valid``
====== ================================= ==============================================

Here c is the cycle in which the packer emits the pair. ``wedge_start`` and
``rst_sync_n`` clear every register. The accumulators wrap at 24 bits, which a
window of 112 symbols of at most 128 never reaches.

CORDIC
~~~~~~

``cordic`` converts one burst at a time with 16-bit angles in which 2^16 is a full
turn. Start with ``x = I``, ``y = Q``, ``z = 0`` (27 bits for x and y). If I is
negative, negate both and set ``z = 2^15``. Then for i = 0 to 15, using the values
before the step: if ``y >= 0`` then ``x += y >>> i``, ``y -= x >>> i``,
``z += atan_i``, otherwise ``x -= y >>> i``, ``y += x >>> i``, ``z -= atan_i``,
where ``atan_i = round(2^16 * atan(2^-i) / (2 pi))``. The amplitude is
``min(4095, x >>> 2)`` (12 bits unsigned; the CORDIC gain of about 1.647 is kept),
and the phase is ``z[15:4]`` (12 bits).

Each iteration takes two cycles. The first registers ``x >>> i`` and ``y >>> i`` in
``x_shift`` and ``y_shift``, and the second adds them. The barrel shift and the
27-bit add in one cycle need about 930 ps at SS, against the 750 ps that a stage may
use.

========================= ======================================================
Cycle                     Event
========================= ======================================================
S                         ``cordic_start`` high with ``cordic_in_i`` and
                          ``cordic_in_q``
edge S+1                  x, y and z loaded, ``step`` = 0, ``busy`` set
edge S+2+2i, S+3+2i       shift and add of iteration i
S+33                      ``cordic_done`` high, amplitude and phase valid
edge S+34                 ``busy`` cleared, unless a new start came in S+33
========================= ======================================================

A start while ``busy`` is set abandons the conversion in hand. The outputs
``cordic_amplitude`` and ``cordic_phase`` are decoded from x and z in every cycle,
and they are only meaningful while ``cordic_done`` is high. Against floating point,
the amplitude is within 3.2 LSB and the phase within 3.4 LSB for vectors of
magnitude 1000 or more, because no guard bits are kept below the integer I and Q.

PES
~~~

``pes_unit`` divides with a sequential restoring divider, one quotient bit per
cycle. With amplitudes A and B, ``pes = (A - B) * 2^15 / (A + B)`` truncated
toward zero, clamped to 16 bits signed, and 0 when ``A + B = 0``. A clamp sets
``pes_saturated``. Bursts C and D go to the log only.

The divider works on the magnitude ``|A - B|``. It loads ``remainder`` with
``|A - B| >>> 1`` and ``low_bit`` with its last bit, because the quotient of a
dividend of ``|A - B| * 2^15`` by ``A + B`` fits 16 bits, so 16 steps suffice.
Step i shifts ``low_bit`` (step 0) or 0 into the remainder and subtracts
``divisor`` when it fits, which sets quotient bit 15 - i. The only clamp is
``A > 0, B = 0``, which gives 32767. ``A = 0, B > 0`` gives -32768 without a
clamp.

========================= ======================================================
Cycle                     Event
========================= ======================================================
P                         ``pes_start`` high with ``pes_amp_a`` and ``pes_amp_b``
edge P+1                  ``divisor``, ``remainder``, ``low_bit``, ``negative``
                          loaded, ``step`` = 0, ``busy`` set
edge P+2+i                step i
P+17                      ``pes_done`` high, ``pes_value`` and ``pes_saturated``
                          valid
edge P+18                 ``busy`` cleared
========================= ======================================================

Hsiao encoder and decoder
~~~~~~~~~~~~~~~~~~~~~~~~~

Both are combinational, and they use the column table of the Hsiao code in
:doc:`plan`. The memory bridge encodes RRO words written through the window. The
sequencer decodes the word that the RRO read returns, in the cycle in which it
arrives.

================= ================= ===== ===========================================
Module            Port              Width Meaning
================= ================= ===== ===========================================
``hsiao_encoder`` ``data``          32    in, data bits
\                 ``check``         7     out, check bits ``c[6:0]``
``hsiao_decoder`` ``word``          39    in, stored word ``{c[6:0], d[31:0]}``
\                 ``data``          32    out, corrected data bits
\                 ``corrected``     1     out, single error in a data or check bit
\                 ``uncorrectable`` 1     out, any other nonzero syndrome
================= ================= ===== ===========================================

Wedge sequencer
~~~~~~~~~~~~~~~

``wedge_sequencer`` runs one wedge at a time:

#. It starts a wedge in a gate-rise cycle in which ``CONTROL.lane_enable`` is set,
   ``rst_sync_n`` is high and the sequencer is idle. In that cycle it presents the
   tap read at ``HEAD_ZONE``, and at the next edge it latches ``CONTROL``,
   ``HEAD_ZONE``, ``TRACK_BASE`` and the wedge number. The packer, detector, field
   decoder and correlators clear themselves at the same edge, and the front end
   loads its settings and start values. They all take this start from the
   sequencer (``wedge_start``), and the interpolator and the timing loop run on
   ``wedge_gate``, which is high in ``GATE`` until the gate-fall cycle. A gate that
   the sequencer does not accept therefore reaches none of them. ``tap_load`` is high
   with the tap word in the cycle in which the read returns.
#. ``lms_enable`` is set at the edge after the packer emits a pair whose
   ``pair_index`` is 224 or more, when ``CONTROL.lms_allowed`` was set at the gate
   rise and no ``id_done`` has come yet. It is cleared at the edge after ``id_done``
   and at the edge after the gate fall. Adaptation therefore covers the sync mark
   and the track ID, which carry every pattern, and never the bursts.
#. The first ``id_done`` of the wedge, while the gate is high or during the drain,
   latches ``id_valid`` and ``track_id``. At the next edge the sequencer requests
   the RRO word at ``{track_id - TRACK_BASE, wedge[8:0]}``, when
   ``CONTROL.rro_enable`` is set, ``id_valid`` is high, ``track_id - TRACK_BASE``
   (modulo 2^20) is 0 to 3 and the wedge number is known. Otherwise no RRO word is
   read and the correction is zero.
#. ``loop_hold`` is set at the edge after the packer emits a pair whose
   ``pair_index`` is ``sync_index + 96`` or more while ``sync_found`` is high, so the
   timing loop keeps its frequency and holds its proportional path through the
   bursts. It is cleared at the edge after the gate fall.
#. When the gate falls, the sequencer waits 64 cycles for the pipeline to drain,
   runs the CORDIC on A, B, C and D, divides, applies the RRO correction and pushes
   the result.
#. In the cycle of the push it writes the log word at the wedge number when the
   wedge number is known and ``CONTROL.log_enable`` is set, and it stores the taps
   at ``HEAD_ZONE`` when ``CONTROL.tap_store_enable`` is set, ``sync_found`` is high
   and the ID is valid.

The RRO word holds the read correction in bits 15:0 and the write correction in
bits 31:16, both signed. A single error is corrected and counted, a double error is
counted, flagged, and the wedge uses no correction. ``pes_read = sat_16(pes +
read_rro)`` and ``pes_write = sat_16(pes + write_rro)``, and a clamp in either sets
the RRO add saturated status bit.

Cycle table
^^^^^^^^^^^

Every step has a fixed cycle count, so the testbench can place AXI accesses
around the datapath's memory accesses. A cycle named here is the cycle in which the
request is presented to the memory wrapper. The wrapper registers it at the next
edge and the macro performs it one edge later.

============================================ ===========================================
Event                                        Cycle
============================================ ===========================================
Tap read presented (``dp_tap_read``)         gate-rise cycle G
``tap_rvalid`` and ``tap_load``              G+3, the equalizer loads the taps at edge
                                             G+4
RRO read presented (``dp_rro_read``)         D+1, where D is the ``id_done`` cycle
``rro_rvalid``, word checked                 D+4, corrections and counters updated at
                                             edge D+5
Drain                                        F+1 to F+64, where F is the gate-fall
                                             cycle
CORDIC starts on A, B, C, D                  F+64, F+97, F+130, F+163
Divider start                                F+196
``pes_done``                                 F+213
RRO add                                      F+214
Result push, log write and tap store         F+215
presented
``wedge_valid`` high (FIFO was empty)        F+216
Sequencer idle, a new gate rise accepted     F+216
============================================ ===========================================

The whole post-processing takes 216 cycles, which is within the 256 cycles of low
gate that the wedge format guarantees. A gate rise before F+216 is ignored, and
its gate fall too. ``wedge_active`` is high from G+1 to F+215.

States
^^^^^^

========== ============================================================================
State      Leaves when
========== ============================================================================
``IDLE``   a wedge starts (to ``GATE``)
``GATE``   ``gate_fall`` (to ``DRAIN``)
``DRAIN``  ``drain_count`` reaches 63, after 64 cycles (to ``BURSTS``)
``BURSTS`` ``cordic_done`` for burst D (to ``DIVIDE``); ``burst_select`` counts the
           bursts, and each ``cordic_done`` starts the next burst in the same cycle
``DIVIDE`` ``pes_done`` (to ``ADD``)
``ADD``    always (to ``PUSH``)
``PUSH``   always (to ``IDLE``)
========== ============================================================================

Registers
^^^^^^^^^

=============================== ==================================================
Register                        Content
=============================== ==================================================
``state``, ``drain_count``,     wedge state machine
``burst_select``
``rro_enable_q``,               ``CONTROL`` bits, ``HEAD_ZONE`` and
``log_enable_q``,               ``TRACK_BASE`` latched at the start
``tap_store_enable_q``,
``lms_allowed_q``,
``head_zone_q``,
``track_base_q``
``wedge_number``,               wedge number and its known mark
``wedge_known``
``wedge_next_taken``            high in the cycle after a start that took a
                                pending ``WEDGE_NEXT``
``tap_wait``                    set at the start, cleared by ``tap_rvalid``
``lms_enable``, ``loop_hold``   the levels described above
``id_seen``, ``id_valid_q``,    the latched ID, cleared at the start
``track_id_q``
``rro_read``, ``rro_addr``,     RRO request (``dp_rro_read``, ``dp_rro_addr``)
``rro_wait``                    and its wait for ``rro_rvalid``
``rro_corrected``,              decoder flags and the corrections in use,
``rro_uncorrectable``,          cleared at the start
``rro_read_correction``,
``rro_write_correction``
``amp_a`` to ``amp_d``,         CORDIC results
``phase_a``
``pes_raw``, ``pes_clamped``    divider result
``pes_read``, ``pes_write``,    sums of the RRO add
``rro_add_saturated``
``dropped_pending``             a result was dropped since the last one entered
``rro_corrected_count``,        saturating event counters
``rro_uncorrectable_count``,
``result_dropped_count``
=============================== ==================================================

The result word is assembled in the push cycle from these registers and from
``sync_found``. The wedge number field is 0 while the number is unknown, and the
track ID field is 0 unless the ID was valid. The log word is
``{amp_d, amp_c, amp_b, amp_a, pes_raw}``, and the stored tap word is
``taps_flat`` with 8 zero bits above it.

Result FIFO
^^^^^^^^^^^

``result_fifo`` holds two entries in ``head_data``, ``head_valid``,
``tail_data`` and ``tail_valid``, and drives ``wedge_data`` and ``wedge_valid``
from the head. ``wedge_ready`` only enters the next-state logic. A result leaves
at the edge at which ``wedge_valid`` and ``wedge_ready`` are both high, and the
tail then moves to the head.

A push that finds both entries full is dropped, even when the head leaves at the
same edge, so the drop rule depends only on registers. The drop increments
``result_dropped_count`` and sets ``dropped_pending``, and the next result that
enters the FIFO carries bit 95 and clears it. ``fifo_level`` is the number of
entries.

Counters and resets
^^^^^^^^^^^^^^^^^^^

The three counters saturate at 0xFFFF. Each is cleared by its clear input
(``count_clear_corrected``, ``count_clear_uncorrectable``,
``count_clear_dropped``), which wins over an increment in the same cycle. The
register file holds the clears high through the control reset. ``rst_sync_n`` does
not clear the counters, because registers keep their values through ``rst_n``.

``rst_sync_n`` clears every other register of the sequencer, the FIFO, the
correlators, the CORDIC and the divider. The sequencer is then idle, the result in
flight is lost and the wedge number is unknown. No wedge starts in a cycle with
``rst_sync_n`` low.

Clock-gate enables
^^^^^^^^^^^^^^^^^^

``dsp_active`` is high in the cycle of an accepted gate rise and in the states
``GATE`` and ``DRAIN``, so the DSP units see every edge from G+1 to F+65.
``post_active`` is high in the last drain cycle and in the states ``BURSTS`` and
``DIVIDE``, so the CORDIC and the divider see every edge from F+65 to F+214.
Every register behind these gates changes only on a start, a valid bit or a busy
bit, so the gates change no function.
