Servo lane interface
====================

This is what you see at the ports of ``sdm_lane``: the pins, the wedge result, the
AXI4-Lite registers and memory windows, what each reset does, and the outcome
wherever two requests can meet on one resource. Internal structure is in
:doc:`plan`.

Ports
-----

Every output comes from a register, and every data input is captured in a port
register. The ready and valid inputs of a handshake feed the next-state logic of
the registers they control, and a transfer happens at the edge where valid and
ready are both high. No combinational path runs from an input to an output.

=================== ===== ====== ============ =========== ===================================
Port                Dir   Width  Clock        Budget      Use
=================== ===== ====== ============ =========== ===================================
``clk``             in    1                               core clock, 1.0 GHz
``rst_n``           in    1      core_clk     400 ps in   core reset, active low
``ctrl_phase``      in    1      core_clk     400 ps in   high in the first core cycle of each
                                                          control cycle
``ctrl_rst_n``      in    1      ctrl_clk     900 ps in   control reset, active low
``adc_data``        in    12     core_clk     400 ps in   two samples, bits 5:0 earlier
``adc_servo_gate``  in    1      core_clk     400 ps in   servo gate
``fmt_in_data``     in    144    core_clk     500 ps      bus A from the formatter
``dram_out_data``   out   144    core_clk     500 ps      bus A to the DRAM controller
``dram_in_data``    in    144    core_clk     500 ps      bus B from the DRAM controller
``fmt_out_data``    out   144    core_clk     500 ps      bus B to the formatter
``wedge_data``      out   96     core_clk     450 ps      wedge result
``wedge_valid``     out   1      core_clk     450 ps      result valid
``wedge_ready``     in    1      core_clk     450 ps      result ready
``s_axi_*``         both         ctrl_clk     900 ps      AXI4-Lite slave, 16-bit address,
                                                          32-bit data
``scan_en``         in    1      core_clk     2 ns        scan shift enable (``shift`` mode)
``scan_in``         in    16     core_clk     2 ns        chain inputs (``shift`` mode),
                                                          500 ps in ``func``
``scan_out``        out   16     core_clk     2 ns        chain outputs (``shift`` mode),
                                                          500 ps in ``func``
=================== ===== ====== ============ =========== ===================================

The budget is the input or output delay at both the maximum and the minimum
(bus ports on both edges of the window), counted from the mean clock arrival at
the port registers. For the AXI ports that arrival includes the control-clock
gate, so launch and capture refer to the same point, and the block's Liberty model
carries the insertion delay to the SoC. Scan budgets apply at 100 MHz in
``shift`` mode.

The AXI4-Lite ports are ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[15:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid`` and
``s_axi_rready``. There is no AWPROT or ARPROT.

Bus crossing
------------

``dram_out_data`` is ``fmt_in_data`` two core cycles later and ``fmt_out_data`` is
``dram_in_data`` two core cycles later. The crossing has no reset and no clock
gate, and it keeps running through either reset. Bit i of each bus sits at the same
height on the west and the east edge.

Wedge result
------------

One result leaves for every wedge that the lane starts, on a valid/ready link with
a two-entry FIFO. A result that finds the FIFO full is dropped, counted in
``RESULT_DROPPED``, and the next result that enters the FIFO has bit 95 set.
``wedge_valid`` is low while ``rst_n`` is asserted.

======== ========================================================================
Bits     Field
======== ========================================================================
8:0      wedge number
28:9     track ID, binary (0 without a valid ID)
44:29    raw PES, signed
60:45    PES plus read RRO, signed, saturated
76:61    PES plus write RRO, signed, saturated
88:77    phase of burst A (4096 is a full turn)
89       sync mark found
90       track ID valid
91       RRO word corrected (single error)
92       RRO word uncorrectable (no correction applied)
93       PES saturated
94       RRO add saturated
95       a result was dropped before this one
======== ========================================================================

When the wedge number is not known (see ``WEDGE_NEXT``), bits 8:0 are 0, no RRO
correction is applied and no log word is written.

Registers
---------

Registers are on the control clock. Addresses are byte addresses, the low two bits
are ignored and register writes honour ``s_axi_wstrb``. A write to ``WEDGE_NEXT``
or ``LOOP_PROBE`` sets the pending flag or arms the probe whatever its strobe.
Bits outside the listed fields read 0, and writes to them are ignored. A write to
``ID`` or ``STATUS`` is answered OKAY and changes nothing. Every register returns
to its default when ``ctrl_rst_n`` is asserted and keeps its value through
``rst_n``.

Configuration that affects a wedge is latched at the gate rise, so a write never
changes a wedge in progress. Count core edges from H, the control edge of the
write's data handshake. The register changes at H+2, the edge that raises the
response. A wedge whose settings are latched at core edge H+3 or later (the edge
that ends its gate-rise cycle) takes the new setting, and at H+4 or later a new
``WEDGE_NEXT`` number. A ``LOOP_PROBE`` write arms the probe at H+4, and a counter
write clears the counter at H+4, winning over an increment at that edge.

======= ===================== ==== ============ ===============================================
Address Register              Type Default      Fields
======= ===================== ==== ============ ===============================================
0x000   ``ID``                RO   0x53444C01   block identifier
0x004   ``CONTROL``           RW   0x0000001F   0 lane_enable (a gate rise is ignored while 0),
                                                1 rro_enable, 2 log_enable, 3 tap_store_enable,
                                                4 lms_allowed
0x008   ``GAIN``              RW   see below    15:0 gain (unsigned), 18:16 shift
0x00C   ``LOOP_GAIN``         RW   see below    7:0 kp, 15:8 ki (signed)
0x010   ``FREQ_INIT``         RW   see below    23:0 integrator start, 2^-24 sample per cycle
0x014   ``EQ_CONFIG``         RW   see below    1:0 lms_shift, 7:4 np_coef (signed)
0x018   ``SYNC_CONFIG``       RW   see below    15:0 pattern, 17:16 tolerance
0x01C   ``HEAD_ZONE``         RW   0            3:0 zone, 7:4 head (tap word address)
0x020   ``WEDGE_NEXT``        RW   0            8:0 next wedge number; read: 8:0 last written,
                                                16 pending, 17 wedge number known
0x024   ``TRACK_BASE``        RW   0            19:0 first of the four tracks in the RRO table
0x028   ``RRO_DIAG_LO``       RW   0            RRO diagnostic mask, bits 31:0
0x02C   ``RRO_DIAG_HI``       RW   0            RRO diagnostic mask, bits 38:32 in 6:0
0x030   ``STATUS``            RO   0            0 wedge active, 1 wedge number known,
                                                3:2 result FIFO entries
0x034   ``RRO_CORRECTED``     RC   0            15:0 count, saturating; any write clears it
0x038   ``RRO_UNCORRECTABLE`` RC   0            15:0 count, saturating; any write clears it
0x03C   ``RESULT_DROPPED``    RC   0            15:0 count, saturating; any write clears it
0x040   ``LOOP_PROBE``        RW   0            write: 5:0 threshold, arms the probe and clears
                                                the count; read: 7:0 count, 31 done
======= ===================== ==== ============ ===============================================

``LOOP_PROBE`` reads the probe in the core domain. ``rst_n`` disarms and clears
it, so it reads 0 until it is armed again and sees a sample at its threshold.
``ctrl_rst_n`` does not touch it, so it reads the same count and done flag after
the control reset as before, and a probe that was armed stays armed with its
threshold.

The defaults of ``GAIN``, ``LOOP_GAIN``, ``FREQ_INIT``, ``EQ_CONFIG`` and
``SYNC_CONFIG`` lock a nominal wedge at 0.2% offset and are listed in
:ref:`defaults`.

Wedge number
~~~~~~~~~~~~

The lane cannot tell which wedge it reads, so firmware tells it. A write to
``WEDGE_NEXT`` sets a pending flag. At the next accepted gate rise the sequencer
takes the written number for that wedge, clears the flag and marks the number
known. At later accepted gate rises without a pending write the number counts up
modulo 512. A gate rise that the lane ignores (``lane_enable`` clear, or the
previous wedge not finished) does not count, so write ``WEDGE_NEXT`` again after
wedges pass with ``lane_enable`` clear. ``rst_n`` clears the known mark, so after a
datapath reset no RRO correction is applied and no log word is written until
firmware writes ``WEDGE_NEXT`` again. ``rst_n`` also clears a pending write. A write
whose data handshake comes before the last core edge that samples ``rst_n`` asserted
is never taken, and one at that edge or later is taken at the next accepted gate
rise. The register keeps the number, so after a write of 100 and a reset
``WEDGE_NEXT`` reads 0x00000064.

RRO diagnostic mask
~~~~~~~~~~~~~~~~~~~

The 39-bit mask in ``RRO_DIAG_HI`` and ``RRO_DIAG_LO`` is XORed into the next word
written through the RRO window (check bits included), after which both registers
read 0. Set one bit for a single error and two bits for a double error.

Memory windows
--------------

============= ====================== ====== ===========================================
Address       Window                 Access Word
============= ====================== ====== ===========================================
0x1000-0x1FFF taps, 256 words        RW     128 bits as four parts, part p at
                                            ``0x1000 + 16 word + 4 p``, tap t in bits
                                            10t+9 to 10t
0x2000-0x3FFF RRO, 2048 words        RW     32 data bits at ``0x2000 + 4 index``,
                                            ``index = {track offset[1:0], wedge[8:0]}``
0x4000-0x4FFF log, 512 words         RO     64 bits as two parts at
                                            ``0x4000 + 8 wedge + 4 p``: 15:0 PES,
                                            27:16 A, 39:28 B, 51:40 C, 63:52 D
============= ====================== ====== ===========================================

Every AXI memory access is one macro cycle, and the datapath has priority at every
macro. An AXI access waits for the first cycle in which the datapath does not use
that macro.

- A read of part 0 of a tap or log word always reads the SRAM and captures the
  whole word in the window's holding register. A read of any other part returns
  the holding register, whatever word it came from. Firmware must read part 0
  first.
- A tap write of parts 0 to 2 goes to a 128-bit staging register. A write of
  part 3 writes the staging register, with part 3 merged in, to both tap macros as
  one word at the addressed word. Tap-window writes honour ``s_axi_wstrb`` byte by
  byte, in the staging register and in part 3.
- An RRO write takes the 32 data bits, adds the Hsiao check bits and the
  diagnostic mask, and writes the 39-bit word. An RRO read returns the stored data
  bits without correction.
- A write with a strobe other than ``1111`` to the RRO window, any write to the log
  window and any access to an unlisted address are answered SLVERR and change
  nothing. A read answered SLVERR returns 0.

Stored taps
~~~~~~~~~~~

With ``CONTROL.tap_store_enable`` set, a wedge that found its sync mark and a
valid track ID writes its adapted taps back to the word of its head and zone, and
the next wedge there starts from them. With ``CONTROL.lms_allowed`` set, every side
tap, one below 64 in magnitude, is loaded at half its magnitude at every wedge, with
the tap store on or off, while the main tap and any other tap of 64 or more load as
stored. A word read back after some wedges therefore differs from the one written
in its side taps as well as by the adaptation. The LMS never changes
``c1 + c5 + c9`` or ``c3 + c7 + c11``. The load halves each tap on its own, so at
``EQ_TAPS`` 12 a sum of 0 can load as -1 or 1, and it stays within 1 LSB of 0.
Write a word whose odd sums are 0 (the word 128 at tap 2 and 0 elsewhere has
them). Put the main tap at an even index and at 64 or more, and keep
``EQ_CONFIG.lms_shift`` at 0.
A lane can then run a whole revolution of 512 wedges on one head and zone with the
LMS and the tap store on and no reload, with the gate anywhere in the first 40
symbols of the preamble, at 1.000 to 1.004 samples per symbol and with changing
track IDs. In the model's revolutions no side tap moved more than 21 LSB and the
main tap no more than 25 LSB from the written word. A revolution lost at most 8
wedges more than the same wedges with a reload before each, and about 2 more on
average at ``EQ_TAPS`` 12 with the gate late in the preamble at 1.002 samples per
symbol (:doc:`units/front_end`, section "Tap update of releases 1.1 and 1.4").

A wedge that is in progress stores its adapted taps over any word written to its
head and zone after its tap read (see the table below), in both releases. To load
a new word into the head and zone in use, clear ``tap_store_enable``, wait until
``STATUS`` shows no wedge active, write the word and set ``tap_store_enable``
again. The ``tap_store`` run of the testbench plays this order after wedge 20 of
its run and checks that the next wedge loads the new word (:doc:`verification`,
section "Reload of the word in use").

Requests that meet
~~~~~~~~~~~~~~~~~~

The outcome follows the order in which the accesses reach the SRAM:

================================ ===========================================================
Requests                         Outcome
================================ ===========================================================
AXI tap write and the tap load   If the write's SRAM cycle comes first, the wedge loads the
at the gate rise, same word      new word. If it comes in the same cycle or later, the wedge
                                 loads the old word.
AXI tap write and the tap store  If the write comes first, the store overwrites it with the
at the wedge end, same word      adapted taps. If later, the AXI word stays.
AXI log read (part 0) and the    If the read comes first, it returns the previous
log write, same word             revolution's word; in the same cycle or later, the new one.
AXI RRO write and the RRO read   If the write comes first, the wedge uses the new word; in
of the wedge, same word          the same cycle or later, the old one.
AXI read and write on the bus    One transaction at a time. When both addresses are valid
                                 in the same cycle of an idle slave, the read goes first.
================================ ===========================================================

The cycles of the datapath's accesses are listed in :doc:`plan` under the
sequencer, and the memory bridge's cycles under the control units.

Resets
------

Both resets are active low, synchronous to their own clock, and registered at the
port. Assert each for at least two cycles of its clock unless a test says
otherwise; a one-cycle pulse also acts.

=================== ============================================================================
Reset asserted      Effect
=================== ============================================================================
``rst_n`` alone     Datapath, sequencer and result FIFO go idle, and results in flight are lost.
                    Registers keep their values and AXI register accesses go on. A memory access
                    that the AXI port has already accepted completes with its own data, because
                    the core side of the memory bridge is not reset by ``rst_n``. AWREADY and
                    ARREADY are not raised for memory-window addresses at a control edge that
                    follows one that sampled the registered ``rst_n`` asserted, so the refusal
                    starts and ends one control cycle after the reset. The wedge number becomes
                    unknown, and a pending ``WEDGE_NEXT`` write is dropped at the edge given in
                    section "Wedge number".
``ctrl_rst_n``      The AXI slave and the register file return to their defaults, the tap
alone               staging register and both holding registers are cleared to 0, and every AXI
                    ready and valid output is low. The core side of the bridge finishes or
                    drops the access in hand and clears its done level, and memory-window
                    addresses are not accepted after the release until the core side reports
                    nothing pending, so a stale response never answers a later access. The wedge
                    in progress finishes with its latched configuration, and later gates use
                    the defaults.
either              The bus crossing keeps running.
=================== ============================================================================

An access in the first control cycle after either reset ends is served. After
``rst_n``, a memory-window address can wait one more control cycle, as above.
