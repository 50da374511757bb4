Detector chain
--------------

The detector chain turns the equalized symbols into decided NRZ bits, finds the
sync mark and decodes the track ID. It contains three units on ``core_clk``
behind ``u_dsp_gate``: ``symbol_packer``, ``viterbi_detector`` (with eight
``viterbi_acs`` instances) and ``servo_field_decoder``. Every register loads only
in a cycle in which its stage has a valid input, so the clock gate changes no
function.

Each unit takes ``rst_sync_n`` and ``wedge_start``, which the sequencer raises in
a gate-rise cycle that starts a wedge. A gate rise in this section is such a
start. ``rst_sync_n`` low acts at the next edge and wins over ``wedge_start``. The
gate rise clears the chain at the edge that ends the gate-rise cycle and latches
the configuration that the unit uses.
Registers that are not listed as reset or cleared have no reset, and their value
is never used before a valid input has loaded them.

Packer
~~~~~~

``symbol_packer`` takes ``eq_out0``, ``eq_out1``, ``eq_valid0`` and ``eq_valid1``
from the equalizer (lane 0 is the earlier symbol, and either lane can be invalid
alone) and emits pairs of consecutive symbols. The symbols of a cycle are ordered
as the held symbol, then lane 0, then lane 1, counting only the valid ones. When
there are two or more, the first two leave as a pair at the next edge. An odd
symbol left over is held, so at most one symbol is held between cycles and no
symbol is lost or reordered.

================ ===== ==================================================================
Register         Width Content
================ ===== ==================================================================
``pair_y0``      8     earlier symbol of the pair (output)
``pair_y1``      8     later symbol (output)
``pair_valid``   1     a pair loaded at the last edge (output)
``pair_index``   12    symbol number of ``pair_y0``, always even (output)
``hold_y``       8     held symbol
``hold_valid``   1     a symbol is held
``next_index``   12    number of the next pair's first symbol, wraps at 4096
================ ===== ==================================================================

The pair register loads one edge after the equalizer output, at edge 8 of the loop
numbering. ``pair_y0``, ``pair_y1`` and ``pair_index`` keep their values in cycles
without a pair. ``rst_sync_n`` clears every register but ``hold_y``. The gate rise
clears ``pair_valid``, ``hold_valid`` and ``next_index``, so the first pair of a
wedge holds symbols 0 and 1.

Detector
~~~~~~~~

``viterbi_detector`` runs an 8-state noise-predictive Viterbi detector on the
pairs, two trellis steps (radix 4) for every valid pair, and holds in cycles
without one.

Trellis
^^^^^^^

Write ``b[n]`` for the NRZ bit of symbol n (1 for +1) and ``a[n] = 2 b[n] - 1``.
The state after symbol n is ``s = 4 b[n] + 2 b[n-1] + b[n-2]``. A pair (symbols n
and n+1) moves state ``p = 4 b[n-1] + 2 b[n-2] + b[n-3]`` to
``s = 4 b[n+1] + 2 b[n] + b[n-1]``, so state s has the four predecessors
``p = 4 s[0] + j`` for j = 0 to 3 (``j = 2 b[n-2] + b[n-3]``). Predecessor j is
the j-th input of the state's ``viterbi_acs``.

The equalizer targets PR4 with 32 per NRZ step, so the ideal symbol is
``64 c[n]`` with ``c[n] = b[n] - b[n-2]`` (-1, 0 or +1). The one-tap predictor
``np = np_coef / 16`` whitens the noise, so the detector compares the whitened
sample ``y[n] - np y[n-1]`` with ``64 (c[n] - np c[n-1])``. All of this is
scaled by 16 to stay in integers.

Arithmetic
^^^^^^^^^^

``np_coef`` is ``EQ_CONFIG.np_coef`` (4-bit signed, -8 to 7), latched at the gate
rise. For a pair (y0, y1) and the previous pair's later symbol ``prev_y``:

- whitened samples, 13-bit signed: ``white0 = 16 y0 - np_coef prev_y`` and
  ``white1 = 16 y1 - np_coef y0``.
- branch metric of slot ``3 (c + 1) + (c' + 1)`` for levels c and c' (-1, 0,
  +1): ``min(|white - 1024 c + 64 np_coef c'| >>> 3, 255)``, 8 bits unsigned, in
  units of half an equalizer LSB. ``branch0`` holds the nine metrics of
  ``white0`` and ``branch1`` those of ``white1``, slot k in bits 8k+7 to 8k.
- two-step sum of the branch from predecessor j to state s, 9 bits unsigned:
  ``branch_sum[4 s + j] = branch0[slot(c[n], c[n-1])] + branch1[slot(c[n+1], c[n])]``
  with the bits of s and j as defined above.
- path metrics are 12 bits and wrap modulo 2^12. Candidate j of state s is
  ``path_metric[4 s[0] + j] + branch_sum[4 s + j]`` modulo 2^12, and candidate k
  is smaller than candidate j when bit 11 of their difference (k minus j,
  modulo 2^12) is 1.

The wrap is safe because every state can be reached from every other in two
radix-4 steps, so the path metrics spread over at most 4 x 255 = 1020, and the
candidates of one state over at most 1020 + 510 = 1530, both below 2^11.

Add-compare-select
^^^^^^^^^^^^^^^^^^

Each ``viterbi_acs`` selects the smallest of its four candidates, and on a tie the
lowest predecessor index wins. It loads the chosen candidate into ``path_metric``
and the index j into ``decision``. The six comparisons run in parallel on the
metrics and branch sums in carry-save form, so the loop holds one two-row
carry-save step, one carry chain for the sign, the selection and the 4:1
multiplexer. The add that forms the new metric runs beside the comparisons.

Survivors and output
^^^^^^^^^^^^^^^^^^^^

Survivors are 32 symbols long and kept by register exchange. One edge after the
ACS, ``survivor[s]`` becomes the survivor of its chosen predecessor shifted left
by two with ``b[n]`` in bit 1 and ``b[n+1]`` in bit 0 (both are bits of s). Bits
31 and 30 then hold symbols n-30 and n-29.

At the same edge, ``half_state`` and ``half_metric`` take the smallest path metric
among states 0 to 3 and among states 4 to 7 (lowest index on a tie). At the next
edge ``best_state`` takes the upper half only if its metric is strictly smaller,
and ``tail_bits`` copies bits 31 and 30 of every survivor. The decided pair is the
tail of the best state: ``dec_bit[0]`` is symbol ``dec_index`` and ``dec_bit[1]``
the symbol after it. A pair whose index is below 30 decides no symbols, so
``dec_valid`` is first asserted for symbols 0 and 1. The last 30 symbols before
the gate falls are never decided, which only affects the bursts.

Output from the best state is needed because PR4 gives no signal for a run of
alternating bits or of equal bits. A track ID with equal Gray bits produces such a
run of up to 40 symbols, longer than the survivors, and only the best state's
survivor follows the true path through it.

Pipeline
^^^^^^^^

Count from edge P at which the packer loads pair n (symbols n and n+1). Every
stage register loads when the stage before it is valid, and each stage has its own
valid bit and copy of the pair index (``white_valid``, ``white_index`` and so on).

===== ========================================================================
Edge  Registers
===== ========================================================================
P+1   ``white0``, ``white1``, ``prev_y`` (the pair's ``y1``)
P+2   ``branch0``, ``branch1``
P+3   ``branch_sum``
P+4   ``path_metric`` and ``decision`` of every ``viterbi_acs``
P+5   ``survivor``, ``half_state``, ``half_metric``
P+6   ``best_state``, ``tail_bits``
P+7   ``dec_bit``, ``dec_valid``, ``dec_index = n - 30``
===== ========================================================================

The decision of symbols n-30 and n-29 leaves 7 cycles after pair n. With one pair
in every cycle a symbol is decided 22 cycles after the pair that carried it.

Start and reset
^^^^^^^^^^^^^^^

The gate rise latches ``np_coef``, sets every ``path_metric`` and ``prev_y`` to 0
and clears every valid bit. All eight states therefore start equal, and the first
decisions follow the lowest-index tie rule until the preamble settles them.
``rst_sync_n`` does the same, sets ``np_coef`` to 0 and also clears ``dec_bit``
and ``dec_index``.

Field decoder
~~~~~~~~~~~~~

``servo_field_decoder`` searches the decided bits for the sync mark and decodes
the track ID after it. ``sync_pattern`` and ``sync_tolerance`` are latched from
``SYNC_CONFIG`` at the gate rise. Bit 15 of the pattern is the first symbol of the
mark.

Sync search
^^^^^^^^^^^

A window of 16 symbols ending at symbol e matches when it differs from the pattern
in at most ``sync_tolerance`` bits. Windows are tested for e from 143 to 447, so
the whole mark lies within symbols 128 to 447. Two windows are tested for each
decided pair, and the window that ends earlier wins. The first match sets
``sync_found`` and sets ``sync_index = e + 1``, the first symbol after the mark.

If no window up to e = 447 matches, ``id_done`` is asserted at the edge that
acts on the pair ending at symbol 447 (D+3 in the table below), with
``sync_found``, ``id_valid`` and ``track_id`` all 0.

Track ID
^^^^^^^^

The 40 symbols from ``sync_index`` on are 20 Manchester pairs, MSB first. A pair
``10`` is a Gray bit 1 and ``01`` a Gray bit 0. A pair ``00`` or ``11`` makes the
ID invalid. The Gray code g is converted to binary with ``t[19] = g[19]`` and
``t[i] = t[i+1] xor g[i]``. ``id_done`` is asserted for one cycle, from the edge
after the one that collects the 40th ID bit. ``id_valid`` is 1 when every pair was
valid, and ``track_id`` holds the binary ID, or 0 when the ID is invalid.
``id_valid`` and ``track_id`` then hold until the next gate rise. When the gate
falls before the 40th ID bit is decided, ``id_done`` is never asserted.

Registers and pipeline
^^^^^^^^^^^^^^^^^^^^^^

Count from edge D at which the detector loads a decided pair whose later symbol is
m.

===== ================== ===== ==================================================
Edge  Register           Width Content
===== ================== ===== ==================================================
D+1   ``bit_history``    17    last 17 decided bits, symbol m in bit 0
D+1   ``history_index``  12    m
D+2   ``match_late``     1     window ending at m matches and e = m is open
D+2   ``match_early``    1     window ending at m-1 matches and e = m-1 is open
D+2   ``match_bits``     2     symbol m-1 in bit 1, symbol m in bit 0
D+2   ``match_index``    12    m
D+3   ``decode_state``   2     0 idle, 1 search, 2 collect, 3 done
D+3   ``id_bits``        40    ID bits, the first in bit 39 once full
D+3   ``id_count``       6     number of ID bits collected, 0 to 40
D+3   ``id_full``        1     the 40th bit was collected at this edge
D+3   ``sync_found``     1     mark found (output)
D+3   ``sync_index``     12    first symbol after the mark (output)
D+4   ``id_done``        1     one-cycle pulse (output), D+3 for the timeout
D+4   ``id_valid``       1     every Manchester pair valid (output)
D+4   ``track_id``       20    binary track ID (output)
===== ================== ===== ==================================================

Each stage has a valid bit (``history_valid``, ``match_valid``). When the early
window matches, symbol m is the first ID bit and is collected at once. The gate
rise clears the valid bits, ``id_count``, ``id_full`` and every output, and sets
``decode_state`` to search. ``rst_sync_n`` clears the same registers and the
latched pattern and tolerance, and sets ``decode_state`` to idle, so nothing is
searched until the next gate rise.

Ports
~~~~~

Every output comes from a register.

======================= ===== ===== ================================================
Port                    Dir   Width Unit
======================= ===== ===== ================================================
``clk``                 in    1     all
``rst_sync_n``          in    1     all, registered synchronous reset, active low
``wedge_start``         in    1     all
``eq_out0/1``           in    8     ``symbol_packer``
``eq_valid0/1``         in    1     ``symbol_packer``
``pair_y0/1``           out   8     ``symbol_packer``, in to ``viterbi_detector``
``pair_valid``          out   1     ``symbol_packer``, in to ``viterbi_detector``
``pair_index``          out   12    ``symbol_packer``, in to ``viterbi_detector``
``cfg_np_coef``         in    4     ``viterbi_detector``
``dec_bit``             out   2     ``viterbi_detector``, in to the field decoder
``dec_valid``           out   1     ``viterbi_detector``, in to the field decoder
``dec_index``           out   12    ``viterbi_detector``, in to the field decoder
``cfg_sync_pattern``    in    16    ``servo_field_decoder``
``cfg_sync_tolerance``  in    2     ``servo_field_decoder``
``sync_found``          out   1     ``servo_field_decoder``
``sync_index``          out   12    ``servo_field_decoder``
``id_done``             out   1     ``servo_field_decoder``
``id_valid``            out   1     ``servo_field_decoder``
``track_id``            out   20    ``servo_field_decoder``
======================= ===== ===== ================================================

Verification
~~~~~~~~~~~~

The model classes ``SymbolPacker``, ``ViterbiDetector`` and
``ServoFieldDecoder`` in ``model/sdm_model/detector.py`` carry the register names
above. ``make -C tests/unit/detector`` drives the three units in a chain with
nine wedges and compares every output with the model in every cycle. The wedges
cover lane-0 gaps and empty cycles, predictor values 0, 2, 6 and -5, a missing
mark, a broken Manchester pair, a reset during the ID and a gate rise with pairs
in flight.

``tests/unit/detector/ber.py`` runs the model on PR4 wedges with the 0x4D3A mark,
a tolerance of 1 and Gaussian noise of standard deviation sigma in equalizer LSB
(white, or first-order autoregressive with coefficient 0.5 and sigma the driving
noise). Bit errors are counted over the preamble, mark, ID and pad of 40 wedges
per point (14,900 bits):

============================== ====== ========== ========= =========
Noise and predictor            sigma  Bit errors Mark      Track ID
============================== ====== ========== ========= =========
white, ``np_coef`` 0           6      0          40 of 40  40 of 40
white, ``np_coef`` 0           10     0          40 of 40  40 of 40
white, ``np_coef`` 0           14     20         39 of 40  38 of 40
white, ``np_coef`` 0           18     95         39 of 40  25 of 40
AR 0.5, ``np_coef`` 0          10     0          40 of 40  40 of 40
AR 0.5, ``np_coef`` 0          14     29         37 of 40  35 of 40
AR 0.5, ``np_coef`` 7          10     0          40 of 40  40 of 40
AR 0.5, ``np_coef`` 7          14     10         40 of 40  40 of 40
============================== ====== ========== ========= =========

``tests/unit/detector/timing.py`` synthesizes each unit alone with Yosys on the
ASAP7 LVT libraries at SS, then places the detector alone with OpenROAD, repairs
it against 750 ps (the 1.0 ns period less 250 ps for uncertainty, OCV, scan flops
and wires) and lists the worst stage delay of every register. It fails when any
stage needs more than 750 ps.

The last run of the script gave these figures. They come from the unit placed
alone, with estimated wires and LVT cells only, so they are estimates for the
full block:

======================= ====== ===========
Module                  Cells  Flip-flops
======================= ====== ===========
``symbol_packer``       236    48
``viterbi_acs`` (one)   796    14
``viterbi_detector``    10,257 780
``servo_field_decoder`` 781    149
======================= ====== ===========

The worst stage is the ACS recursion (``path_metric``) at 749.8 ps, and the
branch sums and survivors follow at 749.6 and 747.1 ps. The repair stops once
750 ps is met, so these figures sit at the target. Repaired against 680 ps
instead, the recursion reaches 698 ps, which leaves about 50 ps in hand.
