Burst correlators
~~~~~~~~~~~~~~~~~

Each of the four ``burst_correlator`` instances measures one burst, A to D (k = 0
to 3), from the packer's pairs. With ``s = sync_index``, burst k occupies symbols
``s + 104 + 128 k`` to ``s + 231 + 128 k``, and its correlator integrates the 112
symbols from ``start = s + 112 + 128 k``. For symbol n in the window and
``m = n - start``:

- ``burst_i`` adds y when ``m mod 4 = 0`` and subtracts y when ``m mod 4 = 2``,
- ``burst_q`` adds y when ``m mod 4 = 1`` and subtracts y when ``m mod 4 = 3``.

The accumulators are 24 bits signed and cleared at the gate rise. Without a sync
mark no window opens and both stay 0.

CORDIC
~~~~~~

``cordic`` converts one burst at a time, one iteration per cycle, with 16-bit
angles in which 2^16 is a full turn. Start with ``x = I``, ``y = Q``, ``z = 0``
(27 bits for x and y). If I is negative, negate both and set ``z = 2^15``. Then for
i = 0 to 15, using the values before the step: if ``y >= 0`` then
``x += y >>> i``, ``y -= x >>> i``, ``z += atan_i``, otherwise ``x -= y >>> i``,
``y += x >>> i``, ``z -= atan_i``, where
``atan_i = round(2^16 * atan(2^-i) / (2 pi))``. The amplitude is
``min(4095, x >>> 2)`` (12 bits unsigned; the CORDIC gain of about 1.647 is
kept), and the phase is ``z[15:4]`` (12 bits).

PES
~~~

``pes_unit`` divides with a sequential restoring divider, one quotient bit per
cycle. With amplitudes A and B, ``pes = (A - B) * 2^15 / (A + B)`` truncated
toward zero, clamped to 16 bits signed, and 0 when ``A + B = 0``. A clamp sets
``pes_saturated``. Bursts C and D go to the log only.

Wedge sequencer
~~~~~~~~~~~~~~~

``wedge_sequencer`` runs one wedge at a time:

#. At the gate-rise cycle it latches ``CONTROL``, ``HEAD_ZONE``, ``TRACK_BASE``
   and the wedge number, clears the packer, detector, field decoder and
   correlators, and reads the tap word at ``HEAD_ZONE``, which loads the taps.
#. ``lms_enable`` is set at the edge after the packer emits a pair whose
   ``pair_index`` is 224 or more, and cleared at the edge after ``id_done``.
   Adaptation therefore covers the sync mark and the track ID, which carry every
   pattern, and never the bursts.
#. At ``id_done`` the RRO word at ``{track_id - TRACK_BASE, wedge[8:0]}`` is read,
   when ``CONTROL.rro_enable`` is set, the ID is valid, ``track_id - TRACK_BASE`` is
   0 to 3 and the wedge number is known. Otherwise no RRO word is read and the
   correction is zero.
#. ``loop_hold`` is set at the edge after the packer emits a pair whose
   ``pair_index`` is ``sync_index + 96`` or more, so the timing loop keeps its
   frequency and holds its proportional path through the bursts.
#. When the gate falls, the sequencer waits 64 cycles for the pipeline to drain,
   runs the CORDIC on A, B, C and D, divides, applies the RRO correction and pushes
   the result.
#. It then writes the log word at the wedge number when the wedge number is known
   and ``CONTROL.log_enable`` is set, and stores the taps at ``HEAD_ZONE`` when
   ``CONTROL.tap_store_enable`` is set, the sync mark was found and the ID is
   valid.

The RRO word holds the read correction in bits 15:0 and the write correction in
bits 31:16, both signed. A single error is corrected and counted, a double error is
counted, flagged, and the wedge uses no correction. ``pes_read = sat_16(pes +
read_rro)`` and ``pes_write = sat_16(pes + write_rro)``, and a clamp in either sets
the RRO add saturated status bit.

The exact cycle of each memory access, counted from the gate-rise cycle or the
gate-fall cycle, is given here by the sequencer's owner, because the ordering
rules of :doc:`interface` depend on it.
