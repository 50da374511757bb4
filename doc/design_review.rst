Design review
=============

The plan was reviewed twice before design work, each time by reading it against
the requirements alone and working concrete cases through it. The findings and
what became of them are listed here. Every serious finding has a test or a run,
named in the last column. The results of those runs are in :doc:`../runs/README`
and in the testbench log of the commit that the README names.

First review
------------

==== ======== ================================================ ================================================ ========================================
ID   Severity Failing case                                     Fix                                              Test or run
==== ======== ================================================ ================================================ ========================================
R1   serious  The first outline was tall, because the RRO      Outline 1.6 times as wide as tall. The RRO       CI floorplan check (aspect 1.55 to
              macro's LEF was read as R0 and MX only. Its       macro is turned R90 along the north edge, pins   1.65, orientations legal by LEF), and a
              symmetry allows R90, so the wide outline holds    facing south, supply stripes joined through M5   trial route of the RRO pins clean in
              the 166.6 um macro turned a quarter.              and M6.                                          the router's check.
R2   serious  A 16x16 gain multiply with its carry-propagate   Carry-save product at edge 3 with the rounding   Placed timing of the gain stages at SS,
              add in one stage needs 1.05 to 1.14 ns at SS.    constant as a row, carry-propagate add, shift    worst paths in runs/.
                                                               and saturation at edge 4.
R3   serious  A ready input held only in a port register      Handshake inputs feed the next-state logic of    Bench run ``axi_handshake``: ready held
              takes a beat twice when ready stays high, or     the registers they control.                      high, toggled, and raised after valid on
              loses it when ready falls before valid.                                                           the result link and AXI B and R.
R4   serious  ``rst_n`` alone clears an accepted memory-       Four-phase level handshake in the bridge, core   Bench runs ``reset_core`` (1, 2 and 4
              window read and the port hangs; ``ctrl_rst_n``   side reset only by the control reset, memory     cycle pulses at both control phases
              alone lets an old response answer the next       window ready held low while ``rst_n`` is seen    around RRO reads and writes) and
              access.                                          and after ``ctrl_rst_n`` until nothing pends.    ``reset_ctrl``.
R5   serious  The 64-bit macros have no write mask. A 32-bit   Staging register for tap writes, holding         Bench run ``mem_order``: AXI tap write
              tap write needs read-merge-write, and the tap    registers for reads, every AXI access one        and log read swept over -4 to +4
              store can land in between. Two halves of a log   macro cycle, outcome of each order specified.    cycles around the datapath access.
              word can straddle the log write.
R6   serious  The bench cannot plant an RRO error, so the      39-bit diagnostic mask XORed into the next RRO   Bench run ``rro_errors``: all 39 single
              correction flags and counters never move.        word written.                                    and six double flips, flags, values,
                                                                                                                counters.
R7   serious  A phase accumulator that saturates at half a     Replaced after the second review (case S1): the  Model run ``model/phase_sweep.py``:
              sample cannot follow the frequency offset.       phase wraps and a symbol is dropped, so no       start phase over one sample at both
                                                               range limit exists.                              ends of the offset range. Bench run
                                                                                                                ``phase_limit``.
R8   serious  The first plan gave the block the whole 3%       The block takes 1% (7 mV), fed at its M9 pins,   Sign-off ``ir`` check at the locked 1%.
              static drop, but the SoC grid adds its own.      and the integration notes leave 2% to the SoC.
R9   minor    The latency definition allowed 11 or 12.         L counts from the port register capture to the   Bench run ``latency`` printing
                                                               coefficient register load, 12 cycles.            ``FIGURE loop_latency_cycles``.
R10  minor    A unit clock gate that stays closed during its   Every unit gate is forced open while its         Four-state Icarus run and gate
              synchronous reset leaves its flops unreset.      domain's reset is asserted.                      simulation from random starts.
R11  minor    ``EQ_TAPS`` moves the count by 600 to 900 cells  None. The tap count is the sizing parameter      First synthesis report in runs/.
              a tap, so it cannot be tuned finely.             within 8 to 12.
==== ======== ================================================ ================================================ ========================================

Second review
-------------

==== ======== ================================================ ================================================ ========================================
ID   Severity Failing case                                     Fix                                              Test or run
==== ======== ================================================ ================================================ ========================================
S1   serious  With a window that slides along the delay line,  The window stays at the newest samples. A phase  Bench runs ``latency`` and
              new samples wait K/2 cycles before the            wrap marks the earlier lane of the next cycle    ``phase_limit``. Model run
              multipliers, so L was 12 + K/2 and moved with    invalid, and the packer closes the gap. The      ``model/phase_sweep.py``.
              the window (12 to 18 at 0.2% over 3,000          symbol period is never shorter than the sample
              samples).                                        period, so the phase only wraps forward.
S2   serious  Nothing tells the lane which wedge it reads. A   ``WEDGE_NEXT`` register taken at the gate rise.  Bench runs ``reset_core`` and
              count of gates after ``rst_n`` or power-up puts  After ``rst_n`` no RRO correction and no log     ``sequencer``: a synced wedge after
              every later wedge's RRO and log at the wrong     word until firmware writes it again.             ``rst_n`` has number 0, no correction
              address, with valid check bits.                                                                   and no log word until ``WEDGE_NEXT``.
S3   serious  The taps adapt through the bursts, where a       LMS only over the sync mark and track ID. The    Bench run ``sequencer`` (wedges without
              weak burst gives noise and the slicer drives     timing loop holds through the bursts. Taps are   a valid ID leave the tap word unchanged).
              the taps outwards, and the drifted taps are      stored only when the sync mark was found and
              stored for the next wedge.                       the ID is valid.
S4   serious  AXI port delays referred to the gated clock add  None needed. Port delays count from the mean     Sign-off ``clocks`` and ``slack`` at FF
              the gate's latency to the launch, hiding hold    clock arrival at the port registers, which       after the clock tree. Open until the
              misses at FF.                                    includes the gate at launch and capture alike.   first routed run.
S5   minor    The read holding register does not say when a    A read of part 0 always reads the SRAM. Other    Bench runs ``mem_order`` and
              read counts as first again, so a re-read can     parts come from the holding register. Firmware   ``sequencer``: a log word read before
              return the previous revolution's data.           reads part 0 first.                              and after a new revolution, a tap word
                                                                                                                read, rewritten and read back.
S6   serious  The RRO table is addressed by the two low track  ``TRACK_BASE`` register. RRO applies only when  Bench run ``sequencer``: wedges outside
              bits only, so track 104 uses track 100's         the ID is valid and within the four tracks from  the table and without a valid ID get no
              runout, with good check bits.                    the base.                                        correction.
==== ======== ================================================ ================================================ ========================================
