Memories
~~~~~~~~

====================== ======================= ============ ===================================
Instance               Macro                   Organisation Content
====================== ======================= ============ ===================================
``u_rro_memory.u_rro`` ``fakeram7_2048x39``    2048 x 39    read and write RRO, 7 check bits
``u_tap_memory.u_tap0``,  ``fakeram_256x64``   256 x 128    taps for 10 heads x 16 zones,
``u_tap_memory.u_tap1``                                     ``u_tap0`` holds bits 63:0
``u_log_memory.u_log0``,  ``fakeram_256x64``   512 x 64     PES and amplitudes, ``u_log0``
``u_log_memory.u_log1``                                     holds wedges 0 to 255
====================== ======================= ============ ===================================

Each wrapper has a datapath port and a bridge port, and registers the address,
write enable, write data and chip enable at the macro pins and the read data
beside them. A request presented in cycle c is registered at the pins at edge
c+1, performed by the macro at edge c+2, and its read data is in the wrapper's
output register from edge c+3. A datapath request always wins; a bridge request
that meets one waits and is granted in a later cycle. The chip enable is the
registered request ANDed with ``~scan_en``. A macro's read data is only used in
the cycle after its access, because the macro model drives unknown data after a
cycle without chip enable.

Unit connections
~~~~~~~~~~~~~~~~

These signals join units owned by different files. Names are the port names on
both sides; all are on ``core_clk`` unless noted.

======================== ===== ======================= ======================= =========================================
Signal                   Width From                    To                      Meaning
======================== ===== ======================= ======================= =========================================
``gate_rise``            1     ``adc_capture``         front end, sequencer,   the gate-rise cycle
                                                       packer, detector
``gate_fall``            1     ``adc_capture``         sequencer               gate_q 0 and gate_d 1
``eq_out0/1``            8     ``equalizer``           ``timing_loop``,        equalized symbols at edge 7
                                                       ``symbol_packer``
``eq_valid0/1``          1     ``equalizer``           same                    their valid bits
``taps_flat``            120   ``equalizer``           ``wedge_sequencer``     tap t in bits 10t+9:10t, zero above
                                                                               ``EQ_TAPS``
``tap_load``             1     ``wedge_sequencer``     ``equalizer``           load ``tap_word`` at the next edge
``tap_word``             128   ``wedge_sequencer``     ``equalizer``           word read from the tap memory
``lms_enable``           1     ``wedge_sequencer``     ``equalizer``           adapt the taps
``loop_hold``            1     ``wedge_sequencer``     ``timing_loop``         zero the Mueller-Muller error
``pair_y0/1``            8     ``symbol_packer``       detector, correlators   pair of symbols
``pair_valid``           1     ``symbol_packer``       same                    pair present
``pair_index``           12    ``symbol_packer``       same, sequencer         symbol number of ``pair_y0``
``sync_found``           1     field decoder           sequencer, correlators  level, cleared at the gate rise
``sync_index``           12    field decoder           same                    first symbol after the mark
``id_done``              1     field decoder           sequencer               one-cycle pulse
``id_valid``             1     field decoder           sequencer               level
``track_id``             20    field decoder           sequencer               binary track ID
``burst_i/q``            24    correlators             sequencer               per burst
``cfg_*``                      ``register_file``       units                   register fields, named as in
                                                                               :doc:`interface` (``cfg_gain``,
                                                                               ``cfg_kp``, ...)
======================== ===== ======================= ======================= =========================================

Control units
~~~~~~~~~~~~~

The AXI slave, the register file, the memory bridge and the clock control are
described here by their owner: the AXI handshake timing, the four-phase handshake
of the bridge, the cycles from an AXI handshake to the SRAM cycle, and the reset
and clock-gate structure.
