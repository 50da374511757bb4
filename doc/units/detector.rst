Packer
~~~~~~

``symbol_packer`` takes ``eq_out``, ``valid`` of both lanes at edge 7 and emits
pairs of consecutive symbols (``pair_y0`` earlier, ``pair_y1``, ``pair_valid``,
and ``pair_index``, the symbol number of ``pair_y0``). It holds at most one symbol
between cycles. A pair leaves in the cycle in which two symbols are available, so
a cycle with one input symbol may give a pair or none. The packer is cleared at the
gate rise.

Detector
~~~~~~~~

``viterbi_detector`` runs an 8-state noise-predictive Viterbi detector on the
pairs, two trellis steps (radix 4) in each cycle with a valid pair, and holds in
cycles without one. The state is the last three NRZ bits. The equalizer targets
PR4, and a one-tap noise predictor with coefficient ``np = EQ_CONFIG.np_coef / 16``
(4-bit signed, latched at the gate rise) whitens the noise, so the trellis target
is ``(1 - np D)(1 - D^2)`` with 32 per NRZ step. Branch metrics are absolute
errors, path metrics are modulo 2^12 and compared through their difference, and
survivors are kept by register exchange. The decided bit of symbol n leaves as
``dec_bit`` with ``dec_index = n`` (two bits per cycle, ``dec_valid``); bit value
1 stands for NRZ +1.

The exact pipeline, metric widths, tie rules, survivor depth and start state are
given here by the detector's owner.

Field decoder
~~~~~~~~~~~~~

``servo_field_decoder`` searches the decided bits for ``SYNC_CONFIG.pattern``
(16 bits, latched at the gate rise), accepting up to ``SYNC_CONFIG.tolerance``
mismatching bits, between symbols 128 and 447. The first match sets
``sync_found`` and ``sync_index``, the number of the first symbol after the mark.
The next 40 bits are decoded as 20 Manchester pairs into Gray bits, MSB first. A
pair ``10`` is a 1, ``01`` is a 0, and ``00`` or ``11`` clears ``id_valid``. The
Gray code is converted to the binary ``track_id``, and ``id_done`` pulses once the
40th bit is in. Without a match by symbol 447, ``sync_found`` stays 0 and
``id_done`` pulses there with ``id_valid`` 0 and ``track_id`` 0.
