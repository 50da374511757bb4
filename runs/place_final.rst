Placement at 1.0 GHz
====================

The last placement ran ``make place`` on the 49,862-cell netlist of the 12-tap
equalizer. Synthesis took 4 min 12 s, the floorplan about 2 minutes and the
placement stage 17 min 48 s on 4 threads. Timing is at SS with the functional SDC,
ideal clocks, 30 ps of setup and 10 ps of hold uncertainty, 5% derates (10% on the
SRAMs) and wires estimated from placement with the platform's RC.

.. code-block:: text

   flow: global_place WNS -919.6 ps, TNS -919.6 ps, hold -9.9 ps at SS and -11.5 ps at FF
   flow: pass 1 split 200 registers into 328 clones
   flow: pass 2 split 2 registers into 2 clones
   flow: at most 32 sinks on one register
   flow: constraints clean
   flow: place WNS 25.2 ps, TNS 0.0 ps, hold 8.4 ps at SS and -11.2 ps at FF
   flow: place cells 50803 (LVT 11390, RVT 31327, SLVT 8086, SLVT share 15.9%)
   flow: place cell area 6898 um2, macros 6196 um2, utilization 48.8%

The figure after global placement is the single SRAM enable path behind the
unbuffered scan enable (see the scan enable record), before any repair.

After the clone step the equalizer products were short by up to 68.9 ps on the
previous netlist, because each clone starts as an ``SDFHx1`` with up to 32 loads
(``u_equalizer.window[67]`` clone: 29 loads, 279 ps slew, 178 ps clock to QN).
The clone step now ends with ``repair_timing -setup`` at a 20 ps margin, with gate
cloning off. On this netlist it repaired 24 endpoints by 21 threshold swaps and no
buffer.

======================================= ============= ==================
Figure                                  Before sizing After sizing
======================================= ============= ==================
WNS at SS, 46,820-cell netlist          -68.9 ps      0.0 ps (no margin)
TNS at SS, 46,820-cell netlist          -566.0 ps     0.0 ps
WNS at SS, 49,862-cell netlist          not recorded  +25.2 ps
======================================= ============= ==================

Worst setup paths
~~~~~~~~~~~~~~~~~

======= ========================================================== ======================================================= ======
Slack   Start                                                      End                                                     Stages
======= ========================================================== ======================================================= ======
25.2 ps ``u_viterbi_detector.acs[4].u_acs.path_metric[1]`` (clone) ``u_viterbi_detector.acs[7].u_acs.decision[0]``         20
29.4 ps ``u_equalizer.lms_valid[0]``                               ``u_equalizer.tap[96]``                                 20
31.4 ps ``u_equalizer.window[91]``                                 ``u_equalizer.eq_product[196]``                         20
33.4 ps ``u_viterbi_detector.acs[7].u_acs.path_metric[1]`` (clone) ``u_viterbi_detector.acs[5].u_acs.decision[0]`` (clone) 19
37.4 ps ``u_viterbi_detector.acs[0].u_acs.path_metric[1]`` (clone) ``u_viterbi_detector.acs[4].u_acs.decision[1]`` (clone) 19
61.0 ps ``u_memory_bridge.request_q`` (``ctrl_clk``)               ``u_axi_lite_slave.access_addr[2]`` (clone)             7
======= ========================================================== ======================================================= ======

The worst path is one radix-4 add-compare-select step of the Viterbi detector:
the path metric leaves its register, is added to a branch metric, compared with
three others and selects the decision bit, 885 ps of arrival at SS. The equalizer
products and the sign-sign LMS update follow within 10 ps. No path is long in the
RTL at this stage, but the ACS step and the equalizer product stage have the least
room left for the clock tree and routing.

The worst hold paths at FF are the SRAM inputs (``u_log_memory.u_log1/ce_in``,
-11.2 ps), which the SRAM model's 50 ps hold requirement sets against ideal clocks.
Hold is not repaired before the clock tree is built.

Checks on the placed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================== ===========================================
Check                                          Result
============================================== ===========================================
``scripts/check_floorplan.py``                 11 rules pass, scan chains fail (0 of 16)
``tests/flow/check_floorplan_selftest.py``     4 of 4 broken copies caught
``signoff run signoff/sdm_lane.toml --early``  SIGNOFF PARTIAL: lock, placement (taps),
                                               exceptions, constrained, sdc pass
Slew and capacitance (``report_check_types``)  no violation
============================================== ===========================================

The scan chain rule fails because the chains are not stitched yet, and it stays
failing until they are. Nothing was routed, so there is no overflow beyond
placement (0.0996 at the end of global placement) and no DRC count. The clock
tree, hold repair, the sign-off timing with propagated clocks and the IR drop
were not run.

.. image:: place.png
   :width: 640

Macros are grey with their pins in yellow, scan flops green and other cells
blue.
