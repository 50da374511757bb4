Design review
=============

The plan was reviewed twice before design work, each time by reading it against
the requirements alone and working concrete cases through it. The findings and
what became of them are listed here. Every serious finding has a test or a run,
named in the last column. The results of those runs are in :doc:`../runs/README`
and in the testbench log of the commit that the README names.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - The first outline was tall, because the RRO macro's LEF was read as R0 and MX only. Its symmetry allows R90, so the wide outline holds the 166.6 um macro turned a quarter.
     - Outline 1.6 times as wide as tall. The RRO macro is turned R90 along the north edge, pins facing south, supply stripes joined through M5 and M6.
     - CI floorplan check (aspect 1.55 to 1.65, orientations legal by LEF): passes. Trial route of the RRO pins: the stock vias give no access point (DRT-0073). With the flow's own pin via and the macro on its tracks, a trial block and the full block route clean in the router and in the sign-off ``routing`` check (``runs/route_full.rst``). The KLayout deck flags ``M4.W.5`` twice at each used pin via, whose M4 is as wide as the 24 nm pin. Eight pin-via and placement attempts on a trial block (``runs/rro_pin_attempts.rst``) found none that the router accepts and the deck passes with the macro turned: a wider M4 either enters the obstruction or forms a T with the pin, which the router refuses. The third pass keeps the via, and its 184 markers (92 used pins) stand as an own row of ``signoff/pending``, because the default draw of sign-off's ``drc`` does not reach the pin row (``runs/drc_seeds.rst``). The deck on release 1.4's whole die (``make r14-drc``, run 46) finds exactly these 184 markers of the rule, and 3,472 ``M4.W.3`` markers at the supply vias of the same SRAM (``runs/drc_whole_die.rst``). Open for both rules.
   * - R2
     - serious
     - A 16x16 gain multiply with its carry-propagate add in one stage needs 1.05 to 1.14 ns at SS.
     - Carry-save product at edge 3 with the rounding constant as a row, carry-propagate add, shift and saturation at edge 4.
     - Placed timing of the gain stages at SS, worst paths in runs/.
   * - R3
     - serious
     - A ready input held only in a port register takes a beat twice when ready stays high, or loses it when ready falls before valid.
     - Handshake inputs feed the next-state logic of the registers they control.
     - Bench run ``axi_handshake``: ready held high, toggled, and raised after valid on the result link and AXI B and R.
   * - R4
     - serious
     - ``rst_n`` alone clears an accepted memory-window read and the port hangs; ``ctrl_rst_n`` alone lets an old response answer the next access.
     - Four-phase level handshake in the bridge, core side reset only by the control reset, memory window ready held low while ``rst_n`` is seen and after ``ctrl_rst_n`` until nothing pends.
     - Bench runs ``reset_core`` (1, 2 and 4 cycle pulses at both control phases around RRO reads and writes) and ``reset_ctrl``.
   * - R5
     - serious
     - The 64-bit macros have no write mask. A 32-bit tap write needs read-merge-write, and the tap store can land in between. Two halves of a log word can straddle the log write.
     - Staging register for tap writes, holding registers for reads, every AXI access one macro cycle, outcome of each order specified.
     - Bench run ``mem_order``: AXI tap write and log read swept over -4 to +4 cycles around the datapath access.
   * - R6
     - serious
     - The bench cannot plant an RRO error, so the correction flags and counters never move.
     - 39-bit diagnostic mask XORed into the next RRO word written.
     - Bench run ``rro_errors``: all 39 single and six double flips, flags, values, counters.
   * - R7
     - serious
     - A phase accumulator that saturates at half a sample cannot follow the frequency offset.
     - Replaced after the second review (case S1): the phase wraps and a symbol is dropped, so no range limit exists.
     - Model run ``model/phase_sweep.py``: start phase over one sample at both ends of the offset range. Bench run ``phase_limit``.
   * - R8
     - serious
     - The first plan gave the block the whole 3% static drop, but the SoC grid adds its own.
     - The block takes 1% (7 mV), fed at its M9 pins, and the integration notes leave 2% to the SoC.
     - Sign-off ``ir`` check at the locked 1%, fed at the M9 pins: 1.60% on VDD and 1.58% on VSS in the first full pass, worst at the log SRAMs. With M5 to M7 at 5.4 um and M9 at 10.8 um the second full pass passes (``runs/route_second.rst``).
   * - R9
     - minor
     - The latency definition allowed 11 or 12.
     - L counts from the port register capture to the coefficient register load, 12 cycles.
     - Bench run ``latency`` printing ``FIGURE loop_latency_cycles``.
   * - R10
     - minor
     - A unit clock gate that stays closed during its synchronous reset leaves its flops unreset.
     - Every unit gate is forced open while its domain's reset is asserted.
     - Four-state Icarus run (``make xprop``, RTL and synthesized netlist): no unknown control output or unit state after reset, and it fails with the DSP gate no longer forced open. Sign-off gate simulation from three random starts and all ones.
   * - R11
     - minor
     - ``EQ_TAPS`` moves the count by 600 to 900 cells a tap (measured here: about 1,500), so it cannot be tuned finely.
     - None. The tap count is the sizing parameter within 8 to 12.
     - First synthesis report in runs/.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - S1
     - serious
     - With a window that slides along the delay line, new samples wait K/2 cycles before the multipliers, so L was 12 + K/2 and moved with the window (12 to 18 at 0.2% over 3,000 samples).
     - The window stays at the newest samples. A phase wrap marks the earlier lane of the next cycle invalid, and the packer closes the gap. The symbol period is never shorter than the sample period, so the phase only wraps forward.
     - Bench runs ``latency`` and ``phase_limit``. Model run ``model/phase_sweep.py``.
   * - S2
     - serious
     - Nothing tells the lane which wedge it reads. A count of gates after ``rst_n`` or power-up puts every later wedge's RRO and log at the wrong address, with valid check bits.
     - ``WEDGE_NEXT`` register taken at the gate rise. After ``rst_n`` no RRO correction and no log word until firmware writes it again.
     - Bench runs ``reset_core`` and ``sequencer``: a synced wedge after ``rst_n`` has number 0, no correction and no log word until ``WEDGE_NEXT``.
   * - S3
     - serious
     - The taps adapt through the bursts, where a weak burst gives noise and the slicer drives the taps outwards, and the drifted taps are stored for the next wedge.
     - LMS only over the sync mark and track ID, on symbols with a nonzero decision, one step a cycle. The timing loop holds through the bursts. Taps are stored only when the sync mark was found and the ID is valid.
     - Bench run ``sequencer`` (wedges without a valid ID leave the tap word unchanged).
   * - S4
     - serious
     - AXI port delays referred to the gated clock add the gate's latency to the launch, hiding hold misses at FF.
     - None needed. Port delays count from the mean clock arrival at the port registers, which includes the gate at launch and capture alike.
     - Sign-off ``clocks`` and ``slack`` at FF after the clock tree. First full pass: every port register within its window of the mean at every corner and hold slack +10.2 ps at worst; the ``clocks`` check fails only on clock-pin slew at TT (see the status in the README). Third pass, ``make port-hold`` on the routed block: worst hold at FF +5.0 ps on the AXI4-Lite inputs and +12.3 ps on ``ctrl_rst_n``, each launch traced from the ``clk`` input through the control-clock gate, so referred to the ``clk`` port edge (``runs/third_pass/port_hold_ff.txt``). Fourth pass: sign-off ``clocks`` passes at every corner, and ``make port-hold`` gives +12.5 ps on the AXI4-Lite inputs (``s_axi_awaddr[15]``), +19.4 ps on ``ctrl_rst_n`` and +10.1 ps on ``adc_data``, launched from the ``clk`` input in the same way (``runs/fourth_pass/port_hold_ff.txt``). Fifth pass: sign-off ``clocks`` passes, and ``make port-hold`` gives +10.5 ps on the AXI4-Lite inputs (``s_axi_wdata[17]``), +14.9 ps on ``ctrl_rst_n`` and +10.1 ps on ``adc_data``, launched from the ``clk`` input (``runs/fifth_pass/port_hold_ff.txt``).
   * - S5
     - minor
     - The read holding register does not say when a read counts as first again, so a re-read can return the previous revolution's data.
     - A read of part 0 always reads the SRAM. Other parts come from the holding register. Firmware reads part 0 first.
     - Bench runs ``mem_order`` and ``sequencer``: a log word read before and after a new revolution, a tap word read, rewritten and read back.
   * - S6
     - serious
     - The RRO table is addressed by the two low track bits only, so track 104 uses track 100's runout, with good check bits.
     - ``TRACK_BASE`` register. RRO applies only when the ID is valid and within the four tracks from the base.
     - Bench run ``sequencer``: wedges outside the table and without a valid ID get no correction.

Review of release 1.1
---------------------

The change to the equalizer's tap update was reviewed once before the ECO, by
working concrete cases through the requirements, the specification with its 1.1
sections and the patch, on the 1.1 model and on the equalizer RTL against it. The
cases were a whole revolution on one head and zone, a head or zone switch in
mid-run, wedges without a sync mark or with a broken ID, a reset of each clock
domain in mid-run, the first wedge after a firmware reload, and the tap store with
``lms_allowed`` clear and changed between wedges. The model has no ``rst_n`` input,
so the resets were worked on an emulation of it, and the lane testbench was not run
for them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - E1
     - serious
     - 512 stored wedges with ``EQ_CONFIG.lms_shift`` at 1: the even taps walk, and 356 of 512 are lost at 1.000 samples per symbol against 28 with a reload at every wedge. At 2 the model loses most wedges even with the reload.
     - The revolution without reload is stated for ``lms_shift`` 0, the reset value, in :doc:`units/front_end` and :doc:`interface`. A leak of one LMS step instead of one LSB was tried in the model and lost 128, 29 and 132.
     - ``model/tap_drift.py --trial pairs-leak-even --lms-shift 1``. Open: the revolution at ``lms_shift`` 1 is a listed miss.
   * - E2
     - moderate
     - A word written to the head and zone in use between the wedge's tap read and its store is overwritten by the store, in 1.0 as in 1.1, so the wedges go on from the old word and its sums.
     - The order for a reload is given in :doc:`interface`, section "Stored taps": clear ``tap_store_enable``, wait until no wedge is active, write, set it again.
     - Bench run ``tap_store`` (``+test=latency +then=tap_store`` in sign-off): a reload after wedge 20 in that order, with ``STATUS`` polled from inside the wedge, reads back exactly and is loaded by wedge 21, and ``model/gen_cases.py`` checks the same on the model. The same reload with the order broken fails both (:doc:`verification`, section "Reload of the word in use"). Simulated on the 1.1 RTL only.
   * - E3
     - moderate
     - ``make eco-model-run`` asks every wedge to keep its sync mark and ID, and the model loses single wedges even with a reload at every wedge, so the run fails on every build.
     - The criterion stays and the run is a listed miss, with the reload run beside it for the floor (``runs/eco_1_1.rst``).
     - ``make eco-model-run``, run by ``make signoff`` up to release 1.3. Release 1.4's ``make r14-model-run`` holds each revolution to its own reload run on the same wedges instead, at most 4 wedges more, and passes.
   * - E4
     - minor
     - With ``CONTROL`` = 0x17 (LMS on, store off), every wedge starts from the written word with its nonzero even taps one LSB nearer zero, which 1.0 did not do.
     - Stated in both documents. Moving the leak to the stored word would keep 1.0's load, but changes the tap memory's write data as well, and was not tried.
     - Equalizer unit test, load rule with ``lms_allowed`` set.
   * - E5
     - minor
     - A main tap at an odd index: the pairs then hold the in-phase gain and the phase walks (unity at tap 3 lost 385, 462 and 400 of 512), as 1.0 does.
     - The documents ask for an even main tap and say that the drift stays otherwise.
     - Model runs of the review, not kept in the project.
   * - E6
     - minor
     - The LMS can no longer correct the odd sums of the written word. A word with 64 and -64 there lost 27, 56 and 55 of 64 wedges with the store.
     - The documents say that the written word must carry the right sums.
     - Equalizer unit test, sums kept over every LMS cycle.
   * - E7
     - minor
     - Below 12 taps, a written tap at index ``EQ_TAPS`` or above is dropped at the first store.
     - The sums are stated for T = 12, the block's tap count.
     - None; the block is built at 12 taps.
   * - E8
     - minor
     - The LMS text still gave the 1.0 step for every tap, the 1.0 reload rule stood in two documents, "other than 0" read as a tap index, the clamp condition was loose, and the tap stage had no timing.
     - Text corrected, the clamp condition stated per step, and the stage timing added (698.5 ps at 12 taps, 713.9 ps at 10).
     - ``EQ_TAPS=12`` and ``EQ_TAPS=10 bash tests/unit/front_end/stage_timing.sh LVT equalizer``.

The other cases passed in the model: a head or zone switch between wedges moves
the load and the store, one in mid-wedge leaves the store on the latched word,
wedges without a sync mark or with a broken ID store nothing, a reset in mid-wedge
stores nothing and the next wedge starts from the stored word, and ``lms_allowed``
clear loads and stores the word unchanged. The review also saw every wedge lost at
``lms_shift`` 3, in both releases.

Review of release 1.2
---------------------

The change of release 1.2 to the clock-tree leaves and the scan-enable
distribution was reviewed once, on the requirements and the plan with its 1.2
text, by working shift entry and exit, capture, the lockup latches, a reset in
mid-shift, the skew window and the clock-pin slew by hand from the Liberty tables
and the constraints. No tool was run for the review itself. Its finding C2 was
fixed before the release 1.2 tree was built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - C1
     - medium
     - Both modes hold ``scan_en`` by case analysis, so no path from it is timed. Dropped at the shift edge, within the budget of every other shift input, it can reach the SE pins near the root of its tree before the clock reaches those flops, and the last shift loads D instead of SI.
     - The plan gives ``scan_en`` the shift budget of every other input (0 to 2 ns from the mean register clock arrival) and lists the SRAM chip-enable gates among its loads. An own check times it in shift with the case analysis lifted.
     - ``make scan-enable-timing`` at SS and FF, run by ``make r12-checks`` on release 1.2. It fails on all three releases, on 10 SE pins each: 1.0 and 1.1 by up to 18.1 ps at SS behind a ``BUFx16f`` next to the port, 1.2 by up to 31.5 ps at SS on pins that hang on the port net itself. No stage repairs hold on ``scan_en``, and the fix (hold repair with its case analysis lifted) was not built. Open, with own rows in ``signoff/pending`` (``runs/release_1_2.rst``).
   * - C2
     - medium
     - The first leaf resize took every ``BUFx12f`` whose net held a pin named CLK, which the clock gates' clock inputs are too, so the driver of a gate on an upper-level net could be slowed by about 32 ps at SS.
     - Only buffers whose loads are register clock pins and dummy loads are resized (``e840a38``).
     - The release 1.2 tree stage resized 334 leaves; ``make check-clocks`` and sign-off ``clocks`` on the routed 1.2 block, per clock.
   * - C3
     - low
     - The plan gave the clock-pin slew at TT only. A ``BUFx6f`` leaf at 25 fF reaches about 63 ps at SS.
     - The plan says that the 60 ps limit is read at TT, as sign-off ``clocks`` reads it, and gives the SS figure (62.6 ps in run 37).
     - Sign-off ``clocks`` on release 1.2.
   * - C4
     - low
     - The insertion and skew table still described the fifth pass with ``BUFx12f`` leaves, and run 37's figures did not say which registers they cover.
     - The table gives release 1.2's figures from the routed block, and run 37's figures are marked as estimates on release 1.0's wires over all register clock pins of each clock.
     - ``make check-clocks`` on the routed 1.2 block.

The other cases held: ``scan_en`` settles in at most about 1.2 ns at SS against
the 8 ns that a shift cycle leaves, the clock gates' test enable changes while
their latches are closed, the lockup latches keep about 5 ns of hold margin, a
reset in mid-shift leaves the chains' contents alone because SE selects SI ahead
of the synchronous reset, and the slower leaf edges add hold margin between flops
of one leaf.

Review of release 1.3
---------------------

The change of release 1.3, which times ``scan_en`` in shift with the budget of
every other shift input instead of holding it at 1, was reviewed once, on the
requirements, the plan with its 1.3 text, the old and new shift constraints, the
clock-control and memory RTL and the scan insertion scripts. The review worked
shift entry and exit, capture, the clock-gate test enables and the control-clock
gate, the SRAM chip-enable gates, the lockup latches, a reset in mid-shift and the
functional paths at the shift period through by hand, and read release 1.2's
recorded sign-off timing (run 40) for the endpoints that shift already timed. No
tool was run for the review itself. It found no fault in the new constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - D9
     - low
     - The plan and the new constraints' header said that lifting the case analysis is what times the scan flops' D inputs at the shift period and the clock-gate enables in shift. Both were timed in shift before, because the scan flop and clock gate models keep checks on them that do not depend on SE (run 40's shift mode lists the same D, SI and enable endpoints as func). The SRAM case named the wrong reference and left out shift exit.
     - The plan says that 1.3 adds the checks of ``scan_en``'s loads and the paths from the chip-enable registers to the SRAMs, and gives the SRAM case for entry and exit.
     - Sign-off ``slack`` in mode ``shift`` on release 1.3 (runs 41 and 42).
   * - D10
     - medium
     - The integration notes still told the SoC to hold ``scan_en`` by case analysis in each mode. The lane's hold repair rests on ``scan_en`` arriving no earlier than the lane's mean register clock arrival, and an SoC that drives it from a flop next to the pin and never times it can load D at the last shift edge.
     - The integration notes tell the SoC to time its scan-enable net in shift against the shift models' arcs, hold it at 0 in func only, and give the 1.0 to 1.2 miss to allow for.
     - The shift models of release 1.3 carry the repaired arcs (``views/1.3``); ``make readback`` on them (runs 41 and 42).
   * - D11
     - low
     - The guard in the scan-enable repair searched for hold paths within the margin after the session's exceptions were set, so it could find only paths from ``scan_en``.
     - The repair counts the endpoints within the margin by startpoint before the exceptions and fails unless the exceptions leave exactly those of ``scan_en``.
     - ``flow/release_1_3/scan_enable.tcl`` at SS and FF (run 41, and in run 42 with the count in picoseconds: 10 endpoints from ``scan_en`` and none from elsewhere at each corner); ``check.tcl`` then judges every hold path of both modes.
   * - D12
     - low
     - No simulation covers shift exit, capture and shift entry: the netlist shift simulation holds ``scan_en`` at 1, and the control unit test checks ``ctrl_clk`` in shift only while ``scan_en`` is high.
     - A capture simulation of the netlist (``scripts/scan_capture.py``) loads the chains, lowers ``scan_en`` for one edge and unloads them, twice: once with every clock gate opened by its enable register and ``ctrl_phase`` loaded 1, once with every gate closed and ``ctrl_phase`` loaded 0. It asserts that ``ctrl_clk`` and the unit clocks pulse at capture exactly when their gates were loaded open, that flops behind a closed gate keep their load, that no SRAM chip enable is high at a shift edge and that each equals its register's load at capture, and that flops whose D comes from a flop, a port or a tie through buffers capture it. Most flops' captured values are not predicted (their D passes logic), and the simulation has no delays.
     - ``make scan-capture`` (38 checks pass on releases 1.2 and 1.3 in run 41 and on 1.3 in run 42, and in CI on the placed block); ``make scan-capture-selftest`` fails it on a control-clock gate with SE tied low, a gate enable tied high and an SRAM chip-enable gate with ``scan_en`` tied low.

The other cases held (D1 to D8). At shift entry and exit the 0 ns minimum gives a
hold check at the edge and the 2 ns maximum a setup check to the next, on every SE
pin, clock-gate test enable and SRAM chip enable. A change of ``scan_en`` in the
first half cycle reaches a closed clock-gate latch and cannot glitch a gated clock.
In capture, ``ctrl_clk`` defined on every scan edge gives the same same-edge holds
and the shortest setup gap of any ``ctrl_phase`` pattern. Hold in shift equals
func on the functional paths, and the lockup-latch links are 4.5 ns looser there.
The lockup latches sit on SI alone. A reset in mid-shift reaches the flops through
D, which SE deselects. ``scan_en`` now switches in shift, so sign-off requires a
buffer at its pin, and referring its budget to ``core_clk`` rather than
``ctrl_clk`` gives the control registers' SE pins 5 to 7 ps more margin than their
own clock's mean would, about 1 ps against the mean over all registers.
