Memories
~~~~~~~~

========================= ====================== ============ ===================================
Instance                  Macro                  Organisation Content
========================= ====================== ============ ===================================
``u_rro_memory.u_rro``    ``fakeram7_2048x39``   2048 x 39    read and write RRO, 7 check bits
``u_tap_memory.u_tap0``,  ``fakeram_256x64``     256 x 128    taps for 10 heads x 16 zones,
``u_tap_memory.u_tap1``                                       ``u_tap0`` holds bits 63:0
``u_log_memory.u_log0``,  ``fakeram_256x64``     512 x 64     PES and amplitudes, ``u_log0``
``u_log_memory.u_log1``                                       holds wedges 0 to 255
========================= ====================== ============ ===================================

Each wrapper has a datapath port (``dp_``) and a bridge port (``bridge_``), and
registers the address, write enable, write data and chip enable at the macro
pins. A request presented in cycle c (the core cycle that starts at edge c) is
registered at the pins at edge c+1 and performed by the macro at edge c+2. A
datapath read returns in ``dp_rdata`` with ``dp_rvalid`` high in cycle c+3, and
``dp_rdata`` then holds until the next datapath read. A bridge read returns the
macro output itself in ``bridge_rdata`` with ``bridge_rvalid`` high in cycle c+2,
and the bridge captures it at edge c+3. The chip enable is the registered request
ANDed with ``~scan_en``. A macro's read data is only used in the cycle after its
access, because the macro model drives unknown data after a cycle without chip
enable.

A datapath request always wins. ``bridge_grant`` is ``bridge_req`` in a cycle
without a datapath request on the same macro, and the bridge holds its request
until it is granted. The tap and RRO wrappers count any datapath request as a
conflict. The log wrapper arbitrates each macro alone (``u_log1`` holds wedges 256
to 511), because the datapath only writes the log and the bridge only reads it.
The wrappers have no reset, and their registers follow their inputs.

========== ======================== ========================= =======================
Wrapper    Datapath port            Bridge port               Read data
========== ======================== ========================= =======================
rro        ``dp_req``, ``dp_addr``  ``bridge_req``,           ``dp_rdata`` 39 bits,
           (read only)              ``bridge_we``,            ``bridge_rdata``
                                    ``bridge_addr``,
                                    ``bridge_wdata`` 39 bits
tap        ``dp_req``, ``dp_we``,   ``bridge_req``,           ``dp_rdata`` 128 bits,
           ``dp_addr``,             ``bridge_we``,            ``bridge_rdata``
           ``dp_wdata`` 128 bits    ``bridge_addr``,
                                    ``bridge_wdata`` 128 bits
log        ``dp_req``, ``dp_addr``  ``bridge_req``,           ``bridge_rdata``
           9 bits, ``dp_wdata``     ``bridge_addr`` 9 bits    64 bits
           64 bits (write only)     (read only)
========== ======================== ========================= =======================

Unit connections
~~~~~~~~~~~~~~~~

These signals join units owned by different files. Names are the port names on
both sides; all are on ``core_clk`` unless noted.

======================== ===== ======================= ======================= =========================================
Signal                   Width From                    To                      Meaning
======================== ===== ======================= ======================= =========================================
``gate_rise``            1     ``adc_capture``         sequencer               the gate-rise cycle
``gate_fall``            1     ``adc_capture``         sequencer               gate_q 0 and gate_d 1
``wedge_start``          1     ``wedge_sequencer``     front end, packer,      a gate rise that starts a wedge
                                                       detector, correlators
``wedge_gate``           1     ``wedge_sequencer``     ``interpolator``,       state ``GATE`` and no ``gate_fall``
                                                       ``timing_loop``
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
``cfg_wedge_next``       9     ``register_file``       ``wedge_sequencer``     number of the last ``WEDGE_NEXT`` write
``cfg_wedge_pending``    1     ``register_file``       ``wedge_sequencer``     a written number waits for a gate,
                                                                               cleared by ``rst_sync_n``
``wedge_next_taken``     1     ``wedge_sequencer``     ``register_file``       high in the cycle after the take
``cfg_probe_arm``        1     ``register_file``       ``adc_capture``         one-cycle pulse per ``LOOP_PROBE`` write
``cfg_*_clear``          1     ``register_file``       ``wedge_sequencer``     one-cycle pulse per counter write, high
                                                                               through the control reset
``dsp_active``,          1     ``wedge_sequencer``     ``clock_control``       unit clock gate enables
``post_active``
``rst_sync_n``           1     ``clock_control``       core units              registered ``rst_n``
``cfg_*``                      ``register_file``       units                   register fields, named as in
                                                                               :doc:`interface` (``cfg_gain``,
                                                                               ``cfg_kp``, ...)
======================== ===== ======================= ======================= =========================================


Control units
~~~~~~~~~~~~~

The control side runs on ``ctrl_clk`` and serves one AXI transaction at a time.
``axi_lite_slave`` owns the handshakes and the address map, ``register_file``
holds the registers of :doc:`interface`, and ``memory_bridge`` serves the memory
windows through the wrappers. The slave raises a ready output only after it has
seen the matching valid, so every ready is a one-cycle register pulse except
``s_axi_wready``, which is raised with ``s_axi_awready`` and held until the data
beat arrives. H is the control edge of the address handshake of a read or of the
data handshake of a write. Times are counted in core edges from H, so the later
control edges are H+2, H+4 and so on.

Slave states
^^^^^^^^^^^^

================ ==============================================================
State            At the next control edge
================ ==============================================================
``IDLE``         With ``s_axi_arvalid`` high and the read allowed, raise
                 ``s_axi_arready`` and capture ``s_axi_araddr``. Otherwise, with
                 ``s_axi_awvalid`` high and the write allowed, raise
                 ``s_axi_awready`` and ``s_axi_wready`` and capture
                 ``s_axi_awaddr``.
``READ_ADDR``    Address handshake. Answer at once, or go to ``READ_WAIT``
                 when the read needs the SRAM.
``READ_WAIT``    Answer when the bridge reports done.
``READ_RESP``    Drop ``s_axi_rvalid`` when ``s_axi_rready`` is high.
``WRITE_DATA``   Drop ``s_axi_awready``. On the data handshake, capture
                 ``s_axi_wdata`` and ``s_axi_wstrb`` and drop ``s_axi_wready``.
``WRITE_EXEC``   Write the register or the staging word, or start the SRAM
                 write and go to ``WRITE_WAIT``. Otherwise answer.
``WRITE_WAIT``   Answer when the bridge reports done.
``WRITE_RESP``   Drop ``s_axi_bvalid`` when ``s_axi_bready`` is high.
================ ==============================================================

A read is allowed whenever its address is outside the memory windows (0x1000 to
0x4FFF), and a write likewise. A window address is allowed only while the bridge
reports ``window_ready``, which needs the core reset unseen and the core side of
the bridge idle. A read that is not allowed does not hold back a write. After a
response handshake the slave is idle at the next edge, so a master that holds its
valid high sees one transaction every three edges at best.

Cycle timing
^^^^^^^^^^^^

The table holds for a macro that the datapath leaves free.

================================ ======== ======== ======== ===================
Access                           Request  SRAM     Done     Response valid
                                 cycle    edge     edge     from edge
================================ ======== ======== ======== ===================
Register or error read                                      H
Tap parts 1 to 3, log part 1                                H
RRO read, tap or log part 0      H+1      H+3      H+4      H+6
Register or error write                                     H+2
Tap parts 0 to 2                                            H+2
RRO write, tap part 3            H+3      H+5      H+4      H+6
================================ ======== ======== ======== ===================

The request cycle is the core cycle in which the bridge first presents its
request to the wrapper. For each core cycle in which the datapath requests the
same macro, starting with that one, the grant, the SRAM edge and the done edge
move one core cycle later. The response follows at the first control edge after
the done edge. A datapath request presented in the same core cycle as the bridge
request wins, so the datapath access reaches the SRAM first. This is how the
"same cycle" rows of the ordering table in :doc:`interface` come about.


