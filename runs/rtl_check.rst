Sign-off rtl: anonymous flops, then a front-end fault
=====================================================

The sign-off ``rtl`` check compares the final netlist with the RTL register by
register. On the first full pass it failed with 2 of 426 outputs and 4,164 of
5,283 registers different in its random runs, while ``equiv`` (synthesized
against final netlist) and gate simulation of the bench passed on both netlists.

Flop names
----------

The synthesis script meant to name every flop after its register with
``renames -wire``. Yosys has no such command, and in a Tcl script the Yosys
command ``rename`` is shadowed by the Tcl builtin, so the line did nothing and the
flops left synthesis as ``_12345_``. The check could then pair only the flops
whose output net kept a name. The script now runs ``splitnets`` and
``yosys rename -wire t:*DFF*`` before ``dfflibmap``, and every flop carries its
register's name, for example ``u_viterbi_detector.branch0[55]$_SDFFCE_PP1P_``.

``signoff run --only rtl`` on the floorplan database of that netlist (a copy of
the configuration whose ``odb`` points at it) took 15 minutes:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 926 s
         fail registers: 469 of 5133 registers' next states differ from the RTL:
         u_viterbi_detector.branch0[55], u_viterbi_detector.branch1[55],
         u_burst_correlator2.term_q, u_adc_capture.probe_done, ...

The outputs now matched. ``points.txt`` listed 3 registers that differ, 466 that
have no partner, 292 RTL registers missing from the netlist (24 bits each of
``branch0`` and ``branch1``, burst correlator windows) and 153 undecided.

The first differing register
----------------------------

``branch0`` holds nine 8-bit branch metrics of the Viterbi detector. The netlist
had 48 of its 72 bits: synthesis had merged slots 0, 3 and 6 with slots 2, 5 and
8 (``Adding EN signal ... D = { metric0_next[55:48] metric0_next[63:48] ... }``
in the synthesis log). Those slots differ only in the sign of the noise-predictor
level, ``LEVEL_PREVIOUS = slot % 3 - 1``, so they are equal only when
``np_coef`` is 0. Elaborated alone, ``read_slang`` gave slot 6 a predictor level
of +192 for ``np_coef`` 3, and ``read_verilog`` gave -192. The smallest case:

.. code-block:: verilog

   localparam integer B = 2 % 3 - 3;
   assign g = (B > 0) ? 8'd1 : 8'd0;   // read_slang: 1, read_verilog: 0

``read_slang`` takes the result of ``%`` as unsigned, so ``-1 > 0`` holds. The flow
synthesizes with ``read_slang``, so the netlist ignored the sign of the predictor
in three of the nine slots. RTL simulation is not affected.

No bench case set ``np_coef``, so gate simulation could not see it. A new case,
``predictor`` (three wedges at ``np_coef`` 6 and -5 with coloured noise, played
in the ``phase_limit`` run), fails at gate level on a netlist synthesized from the
old line, from all four start states:

.. code-block:: text

   1315: MISMATCH result 0: 0251765ed65ed65ec0000000, expected 0651765ed65ed65ec7878600
   BENCH FAIL phase_limit: 3 mismatches

and passes on the RTL and on the netlist of the fixed line.

Fix and result
--------------

The localparam is written without ``%``, as ``slot - 3 * (slot / 3) - 1``, which
both front ends evaluate to -1, 0 and 1. The detector unit test passes on the new
RTL. Synthesis grew from 50,667 to 52,397 cells, because the three slots are real
again. ``rtl`` on the floorplan database of the new netlist:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 595 s
         fail pending/*: nothing fails under the pending row sdm_lane:rtl: remove the row
         note: not a full proof: 47 of 16483 compare points rest on 20000 random
         cycles (u_interpolator.product[118], ...)

The pending row was removed. The check on the final netlist runs with the whole
sign-off of the third pass (``runs/route_third.rst``).

Not checked: the other constant expressions of the RTL under both front ends one
by one. The two remaining uses of ``%`` (``rtl/equalizer.v``) give non-negative
values, and ``rtl`` passes with them.

Third pass: the final netlist
-----------------------------

On the third pass's final netlist ``rtl`` failed again (4,219 s): 2 of 426 outputs
(``s_axi_bresp[1]``, ``s_axi_rresp[1]``) and 4,235 of 5,261 registers differ, 420
netlist registers and 270 RTL registers have no partner. ``points.txt`` named
the 363 register clones, the 37 lockup latches and 20 more among the registers
without partner. ``equiv`` (synthesized against final netlist) and gate simulation
passed on the same netlist.

Each run below is ``signoff run --only rtl`` with its own ``--out`` on a copy of
the configuration whose ``odb`` points at a diagnostic copy of a third-pass
database. The copies fold some or all register clones back into their register
(the clone's loads go to the register's output, its scan input to the next flop)
or take the lockup latches out of the chains. None of these copies is a design:
they differ from the database only in register duplication or in scan paths.

=============================================== ======= ========= ============================
Database and change                             Verdict Seconds   Registers that differ
=============================================== ======= ========= ============================
floorplan (no clone, no latch)                  PASS    542       --
final, as routed                                FAIL    4,219     4,235, and 2 outputs
final, lockup latches taken out                 FAIL    2,475     4,177, and 2 outputs
final, all 363 clones folded                    FAIL    1,432     371
final, clones folded and latches taken out      FAIL    985       389
placed, as placed                               FAIL    2,777     4,258, and 2 outputs
placed, all 363 clones folded                   FAIL    1,006     389
placed, all folded but the 14 bus-slave clones  PASS    566       --
placed, all folded but the 38 reset clones      PASS    1,671     --
placed, the 38 reset clones folded              FAIL    1,544     3,645
=============================================== ======= ========= ============================

The lockup latches change nothing. The clones make the bulk of the failure, but
no group of them does alone: with only the bus-slave clones or only the reset
clones left in, the placed netlist passes; with the 325 other clones left in it
fails on 3,645 registers (its outputs match); and with every clone folded it fails
on 389 registers. There ``points.txt`` shows the nine ``term_q`` registers of one
burst correlator without partner (correlator 1 or 2, from run to run), and the
accumulators that read them differ in the random runs. The netlists of the last
three rows compute the same function, register for register; the check passes two
of them and fails the one that is closest to the RTL.

Small cases do not show it. A 41-register design, and one of 51 registers with a
reset register, a counter and sink registers, each with its flops turned into
scan flops and split by the flow's own clone step at limits of 8 and 16, pass
``rtl`` in 10 to 20 s; so do a 74-register multiplier case with 49 clones, chains
stitched through the clones, a buffered scan enable, a buffer on a clone's data
input or clock, and a clock gate whose enable reads a clone of the reset register.

The row in ``signoff/pending`` for ``rtl`` starts with 'tool:'. The comparison of
the final netlist with the RTL stands on two runs instead: ``rtl`` on the
floorplan database, whose netlist is the synthesized one with scan flops (PASS,
47 of 16,483 points on random cycles), and ``equiv`` on the final netlist against
the synthesized one, in which an undecided point fails. ``make rtl-floorplan`` runs
the first with ``make signoff``.

Release 1.0: flops named after top-level nets
---------------------------------------------

A clean-checkout run of ``rtl`` on the 1.0 final database failed with the figures
of the fifth pass's release run: 4,218 of 5,247 registers and 2 outputs
(``s_axi_bresp[1]``, ``s_axi_rresp[1]``) differ. Its ``points.txt`` showed two things:

- The register clones are listed as only in the final netlist
  (``u_equalizer.tap[0]$_SDFFE_PN0P__clone1``,
  ``u_adc_capture.sample_d1[5]$_DFF_P__clone1``), although their data, clock and
  enable nets are those of the register that they copy.
- 289 RTL registers without partner go by the net that they drive at the top
  (``cfg_probe_threshold``, ``rro_diag``, ``track_id``, ``cfg_np_coef``,
  ``s_axi_bresp``, ``s_axi_rresp``), while their flops are named after the
  register inside the unit (``u_register_file.probe_threshold_q``,
  ``u_register_file.rro_diag_lo_q``). On the floorplan database they pair, and
  the two outputs that differ on the final netlist are driven by two of them.

To see whether the names keep these registers apart, their flops were renamed on
a copy of the final database and ``rtl`` was run once on that copy.

Renaming
~~~~~~~~

The mapping comes from the RTL as the check reads it (the check's own
``read_slang`` script, run on the 1.0 RTL) and from the synthesized netlist. In
the flattened RTL every alias of a register's output is kept, and the check names
the register by the first of them, which is a top-level net for 1,645 registers.
For all but 20 of the 5,100 synthesized flops, the instance name without its cell
suffix is one of those aliases. Every flop whose RTL register goes by a top-level
net took that net's name, with its own suffix kept:

===================================================== =======================================
Flop in the final database                            Renamed to
===================================================== =======================================
``u_register_file.probe_threshold_q[3]$_SDFFE_PN0P_`` ``cfg_probe_threshold[3]$_SDFFE_PN0P_``
``u_register_file.rro_diag_lo_q[0]$_SDFFE_PP0P_``     ``rro_diag[0]$_SDFFE_PP0P_``
``u_register_file.eq_config_q[4]$_SDFFE_PN0P_``       ``cfg_np_coef[0]$_SDFFE_PN0P_``
``u_servo_field_decoder.track_id[0]$_SDFFE_PP0P_``    ``track_id[0]$_SDFFE_PP0P_``
``u_axi_lite_slave.s_axi_bresp[1]$_SDFFE_PN0P_``      ``s_axi_bresp[1]$_SDFFE_PN0P_``
``u_equalizer.tap[0]$_SDFFE_PN0P__clone1``            ``dp_tap_wdata[0]$_SDFFE_PN0P__clone1``
===================================================== =======================================

That is 1,617 flops, more than the 289 without partner, because the rule takes every
register named at the top. The other 28 such registers have no flop of their own (24
bits of ``coef``, one bit each of ``dec_index`` and ``pair_index``, and bit 0 of
each response, which is constant). The check strips the cell suffix from a flop's
name but lists a clone by its whole name, so a clone's name cannot pair it with its
register. The 120 clones of these flops and the 110 inverters on their outputs were
still renamed with the same stem and their ``_clone`` suffix kept, so that every
copy of a register reads alike.

The copy was taken from ``build/flow/final.odb`` of a 1.0 rebuild (55,522 cells, as
in the fifth pass), renamed with ``dbInst rename`` in OpenROAD and written back. It
holds the same 460,056 instances. Its configuration is ``signoff/sdm_lane.toml``
with ``odb`` pointing at the copy, as ``make rtl-floorplan`` builds its own.

Result
~~~~~~

.. code-block:: text

   signoff run build/rtl_names/sdm_lane_names.toml --only rtl -j 4 --out build/signoff/rtl_names

   FAIL  rtl          4 of 6 items passed, 1064 s
         fail outputs: 2 of 426 outputs differ from the RTL: s_axi_bresp[1], s_axi_rresp[1]
         fail registers: 4227 of 5256 registers' next states differ from the RTL: u_memory_bridge.done_q,
         u_memory_bridge.request_q, u_memory_bridge.wait_q, u_rro_memory.ce_q, u_rro_memory.wd_q[0] and 4222 more
         note: 280 registers of the RTL have no partner: cfg_shift[1], cfg_shift[0], cfg_np_coef[2], ...
         note: 441 registers of the final netlist have no partner: access_addr[2]$_SDFFE_PN0P__clone1, ...
   SIGNOFF FAIL sdm_lane_names (not signed off): 0 passed; failed: rtl

The names did not pair them. The check fails as before:

============================================ ======= =============================== ==================
Database and change                          Verdict Registers that differ           RTL registers
                                                                                     without partner
============================================ ======= =============================== ==================
final, as routed (clean-checkout run)        FAIL    4,218 of 5,247, and 2 outputs   289
final, 1,617 flops and their clones renamed  FAIL    4,227 of 5,256, and 2 outputs   280
============================================ ======= =============================== ==================

``points.txt`` lists 44 registers that differ (``u_memory_bridge.done_q``,
``request_q`` and ``wait_q``, and ``u_rro_memory.ce_q``, ``we_q`` and the 39 bits
of ``wd_q``), 4,183 registers and the 2 outputs left unmatched, 280 registers only
in the RTL and 441 only in the final netlist. Of the 441, 328 are clones, 117 of
them with a renamed stem, and 36 are lockup latches.

The telling entries are the 71 names that stand on both sides, once as only in the
RTL and once as only in the final netlist. Forty of them are renamed flops
(``track_id`` 20, ``dp_log_addr`` 9, ``cfg_np_coef`` 4, ``cfg_shift`` 3,
``cfg_lms_shift`` 2, ``s_axi_bresp[1]`` and ``s_axi_rresp[1]``). The other 31 were
never renamed, because their RTL names are already those of the flops
(``u_register_file.wedge_next_q`` 9, ``u_adc_capture.probe_threshold`` 6,
``u_axi_lite_slave.state`` 3, ``u_wedge_sequencer.state`` 3 and others). A
register with the same name in both designs is thus left without partner, so the
top-level names are how the check prints these registers, not why they lose their
partner. Of the other RTL registers without partner, 10 go by a top-level net and
have no flop of their own (8 bits of ``coef``, bit 0 of each response), and 199 go
by unit names that no flop carries (Viterbi branch metrics and survivor bits, burst
correlator windows).

The 'tool:' row for ``rtl`` stands, and the renamed copy is no design. Not run:
``rtl`` on the unrenamed final database of the same rebuild, so the before row is
the clean-checkout run, whose register total differs by nine.

Sign-off 1.6d
-------------

The sign-off command installed for the rebuild of run 22 is version 1.6d. Its
whole run on that rebuild's final database ran ``rtl`` again and failed as before,
with 4,235 of 5,261 registers and the same 2 outputs, so the 'tool:' row stands
for that version too. On the diagnostic database of release 1.1 (run 26 of
``runs/README.rst``) it failed the same way against the patched RTL, with 4,246 of
5,280 registers and the same two outputs, in 1,299 s.

Retry of 2026-12-22
-------------------

The 'tool:' rows were tried once more with the same command, version 1.6d, as
``signoff run signoff/sdm_lane.toml --only rtl`` with its own output folder, on
the final database of release 1.0 rebuilt in the clean clone (the rebuild of
run 22). It gave the same verdict and figures as that rebuild's whole run: OPEN,
4 of 6 items passed in 1,138 s, 4,235 of 5,261 registers and the two outputs
``s_axi_bresp[1]`` and ``s_axi_rresp[1]`` differing, 270 RTL registers and 420
final-netlist registers without partner. Both 'tool:' rows stand.
