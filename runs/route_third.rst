Third full pass
===============

This pass carries every fix that the second one called for, from synthesis on:
flop names kept through synthesis and the predictor slots that ``read_slang`` got
wrong (``rtl_check.rst``), scan chains cut into one segment per clock branch with
lockup latches and reordered by leaf clock net after the tree, a 10% slew and
load margin in the routed repair stage, which now runs in every pass, the scan
output buffers placed at the chain ends, and hold repaired at global route only.

A first attempt ran ``make signoff`` on a clean clone of commit ``5d62137``, with
hold repaired at the tree stage as well. It was stopped once at global routing by
an operator error (a ``pkill`` pattern that matched its routing session too) and
resumed with the same command, and the machine was then replaced during its
detailed route, which lost its build folder. Its figures up to global routing are
kept below as the reference for the hold change.

The pass itself ran in a clean clone of commit ``ecd5bdf`` with an empty
``build/``: ``make place NUM_CORES=4`` (started at ``f1029b3``, whose synthesis,
floorplan and placement inputs are the same), then ``make global_route`` and
``make route`` with ``ROUTE_CORES=7``. The placed database came out identical to
the first attempt's (53,262 cells, WNS +21.7 ps), and global routing at 7 threads
gave the same figures as a 4-thread trial of the same scripts.

=================================== ========== ========= ========= ========= ======== ============ ====== ==========
Stage                               WNS (ps)   TNS (ps)  Hold SS   Hold FF   Overflow Router DRC   Cells  Cell area
=================================== ========== ========= ========= ========= ======== ============ ====== ==========
Placement (ideal clocks)            +21.7      0.0       -1.5      -8.9      --       --           53,262 7,191 um2
Tree built, before repair           -45.9      -511.5    -107.2    -120.3    --       --           53,967 7,335 um2
Tree stage, setup repaired          +10.1      0.0       -107.2    -120.3    --       --           53,967 7,335 um2
Global route, before repair         -30.2      -802.4    -74.8     -65.5     0        --           53,967 7,335 um2
Global route, after repair          +5.1       0.0       +9.2      +9.4      0        --           55,932 7,491 um2
Detailed route, extracted           -10.2      -15.0     +14.2     -6.6      --       0            55,932 7,491 um2
Routed repair to 5 ps (failed)      -3.9       -3.9      +28.9     +1.3      --       0            56,035 7,499 um2
Routed repair to 15 ps              +2.8       0.0       +29.2     +1.3      --       0            56,036 7,499 um2
=================================== ========== ========= ========= ========= ======== ============ ====== ==========

Up to detailed routing, the hold figures come from one session with both corners
loaded, as the flow repairs. The repair rows give hold at each corner from a
session with that corner alone (below). The detailed route took 66 minutes at 7
threads, with 13,669, 1,604, 857, 14 and 0 violations after its iterations, and
the global route's wire length was 434,579 um.

The fixed RTL adds 1,730 cells at synthesis (52,397 against 50,667 with the
faulty slots), about 300 um2 of cell area before the tree. The outline was fixed
for 52% from the netlist of the second pass, so this pass sits above it from
global routing on.

Scan links and hold buffers
---------------------------

Each band of a chain holds up to four segments (ungated ``core_clk``,
``ctrl_clk``, and the DSP and post-processing gates), 37 lockup latches in all.
After the tree, reordering by leaf clock net cut the links that join two leaf
nets from 1,693 to 635.

=============================== =============== =============== ===============
Figure                          Second pass     First attempt   Third pass
=============================== =============== =============== ===============
Hold repaired at                tree, route     tree, route     route
Hold buffers, global route      5,294           3,524           1,854
of them on scan links           4,119 (78%)     354 (10%)       209 (11%)
Lockup latches                  0               37              37
Cells, global route             --              57,604          55,932
Utilization, global route       --              52.8%           52.3%
Cells, routed                   55,517          --              56,036
Utilization, routed             51.8%           --              52.4%
Power (sign-off)                51.175 mW       --              51.829 mW
=============================== =============== =============== ===============

The second pass counted a hold buffer as on a scan link when its path ended at a
scan input. The third counts one only when every load behind it, through further
hold buffers, is a scan input (``report_hold_buffers`` in ``flow/lib/common.tcl``),
which is the stricter measure.

Most of the remaining hold buffers pad functional paths inside the ungated
register tree. In the first attempt, the tree stage's worst hold paths at FF had
100 to 280 ps of skew between registers of the same branch before repair. On the
worst one, the estimated wire from ``clkbuf_3_5_0_clk_regs`` to
``clkbuf_leaf_89_clk_regs`` (19 loads, 68 fF) took 121.6 ps with a slew of 365 ps
at the leaf buffer, where its neighbours took about 30 ps. These are placement
estimates of the clock wires, and the routed tree of the second pass had 30 ps of
clock slew at TT, so the tree stage repaired hold against skew that routing does
not keep. A trial on the first attempt's placed database, with hold repaired only
after global routing, gave:

=============================== =================== ===================
At global route                 Hold at tree stage  Hold at global route
=============================== =================== ===================
Hold before repair, SS / FF     --                  -74.8 / -65.5 ps
WNS                             +5.2 ps             +5.1 ps
Hold, SS / FF                   +10.4 / +10.1 ps    +9.2 / +9.4 ps
Hold buffers (on scan links)    3,524 (354)         1,854 (209)
Cells                           57,604              55,932
Utilization                     52.8%               52.3%
=============================== =================== ===================

The pass took that change (``flow/lib/cts.tcl``, commit ``0bf9384``).

Power recovery trial
--------------------

A second trial on the same placed database added ``repair_timing
-recover_power 100`` at global route, after setup repair and before hold repair,
with the clock network drivers held by ``set_dont_touch``, to win back the 0.3
points of utilization by downsizing cells on paths with slack. After 50 minutes
at 8 threads it was still inside ``rsz::RecoverPower::recoverPower`` (read from
the stack with ``gdb``), updating required times after each swap, and it was
stopped without a result. The pass went on without it, and the utilization miss
stands (``signoff/pending``).

Routed repair
-------------

The detailed route lost 15 ps of setup against global routing, on the
path-metric loop of the Viterbi ACS units, which the fixed RTL now builds in full:

.. code-block:: text

   Startpoint: u_viterbi_detector.acs[2].u_acs.path_metric[0]$_SDFFE_PP0P_
   Endpoint: u_viterbi_detector.acs[2].u_acs.path_metric[0]$_SDFFE_PP0P__clone1
                                -10.2   slack (VIOLATED)

The first routed repair, with a setup margin of 5 ps, changed 115 cells and
rerouted 253 nets, and its own check then stopped the make:

.. code-block:: text

   flow: route_eco WNS -3.9 ps, TNS -3.9 ps, hold -31.7 ps at SS and 1.3 ps at FF
   Error: route_eco.tcl, 115 flow: route_eco result not clean (setup, hold at slow)

Two causes were read from the database. The repair met its margin before the
reroute, and rerouting the changed nets cost the ACS loop about 9 ps. The hold
miss at SS was the flow's own: with both corners loaded, the launch side of a
``ctrl_clk`` to ``core_clk`` path took the fast delays up to the control-clock
gate (``clk`` input 18.8 ps, ``clkbuf_0_clk`` 14.5 ps) while its capture side
took the slow ones (39.6 ps and 32.1 ps). A session with the SS libraries alone
read the same database at +28.9 ps of hold and -3.9 ps of setup.

The repair now goes to 15 ps of setup, and the make judges its result in two
further sessions, one for each corner, and keeps it only when setup, slew and
load are clean at SS and hold at both (``flow/lib/route_eco_check.tcl``, commit
``725cd3d``). The failed result above is the bad input on which that check was
seen to fail. The second repair changed 165 cells, rerouted 394 nets in 33
minutes (725, 53, 43 and 0 violations) and passed:

.. code-block:: text

   flow: route_eco at slow: setup 2.8 ps, hold 29.2 ps, 0 slew and 0 load misses
   flow: route_eco at fast: setup 218.2 ps, hold 1.3 ps, 0 slew and 0 load misses

Setup at SS is +2.8 ps against +19.3 ps in the second pass, and hold at FF +1.3 ps
against +5.4 ps. The setup margin went to the ACS loop, which the second pass's
netlist had partly folded away through the faulty slots. The hold margin at FF is
set by the tap SRAM's write data (``u_tap_memory.wd_q[65]`` to ``u_tap1/wd_in[1]``,
50 ps of hold in the typical-only SRAM view), which the hold repair's 10 ps
margin did not keep through the reroute. Both pass sign-off, but neither margin
is that of the second pass.

Sign-off
--------

Before the whole run, ``--only electrical,slack`` on the final database showed that
the slew row of ``signoff/pending`` no longer failed, and ``--only drc`` (seed 0)
that the default draw holds no ``M4.W.5`` marker (``drc_seeds.rst``), so a
sign-off row for that rule would itself fail. Both rows were changed to suit. A
first whole run was stopped after six minutes for that reason.

The whole run was ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in the clone,
pulled to commit ``2e5c30f``. Make rebuilt nothing, since every stage's inputs were
unchanged, and ran the sign-off command and the own checks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1174 s
           fail slew/func/TT: 110.73 ps (at most 60), scan_lockup4_3/CLK; 2 of 5500 pins over
           fail slew/shift/TT: 110.73 ps (at most 60), scan_lockup4_3/CLK; 2 of 5500 pins over
   PASS  drc          3 of 3 items passed, 1830 s
   FAIL  rtl          4 of 6 items passed, 4220 s
           fail outputs: 2 of 426 outputs differ from the RTL: s_axi_bresp[1], s_axi_rresp[1]
           fail registers: 4235 of 5261 registers' next states differ from the RTL: ...
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7434.1 wire_length_um=3.4907e+05 power_mw=51.829 period_ns=1
            setup_slack_ns=0.002815 hold_slack_ns=0.001272 ...
   SIGNOFF FAIL sdm_lane (not signed off): 27 passed; failed: rtl, clocks; not applicable:
            frozen, antenna, levels, faults, record

Every other check passed, among them slack, electrical, ir (0.75% VDD, 0.64%
VSS), routing, lvs, crossings (functional mode; the check reports that shift mode
only shifts scan chains and was not searched), equiv, gatesim, bench, mutants,
coverage and rebuilt, which holds the views in ``views/`` to this build.

The clock slew miss sits on lockup latches. After the tree, the reorder hangs each
latch on the leaf net of its launching flop, but the latch stays where the stitch
put it. ``scan_lockup4_3`` is 134.9 um from the buffer of
``clknet_leaf_117_dsp_clk``, and 5 of the 37 latches are over 20 um from theirs.
Placing each latch beside its leaf buffer after the reorder is the fix for the next
pass, not yet made.

The ``rtl`` comparison shows the first pass's pattern again, on a netlist whose
flops keep their names and whose floorplan database passed the same check
(``rtl_check.rst``). What the final netlist adds since then is the scan stitch
with 37 lockup latches, the clones and the tree and hold buffers. The cause was not
looked into in this pass, and the miss is a row of ``signoff/pending``.

The own checks on the final database: utilization 52.4% against 52% (fail, an own
row of ``signoff/pending``), SLVT 10.4%, at most 32 sinks on a register.
Register skew of ``core_clk`` is 83.7 ps at SS and 68.9 ps at FF against the
50 ps window (fail, insertion 279.9 to 363.6 ps at SS), while every port register
stays inside its window (27.6 ps at SS, 29.2 ps at FF, farthest from the mean) and
``ctrl_clk`` skew is 17.9 ps. The four-state run passes on the RTL and the netlist.
The scan shift fails on chain 8 (341 flops, pattern not seen at ``scan_out[8]``),
and the other 15 chains pass. ``make check-views`` passes on the four models (837
signal pins each). The causes of the skew and of the chain 8 miss were not read in
this pass, and both stand as own rows of ``signoff/pending``.

``make port-hold`` (``third_pass/port_hold_ff.txt``) gives the worst control-port
hold at FF: +5.0 ps on the AXI4-Lite inputs (``s_axi_wstrb[3]``), +12.3 ps on
``ctrl_rst_n`` and +11.0 ps on ``adc_data``. The launch of each starts at the
``clk`` input and passes the control-clock gate, so it is referred to the ``clk``
port edge and not to the gated clock. The worst setup path at SS and hold path at
FF of the routed repair's check sessions are in ``third_pass/``.

``make readback`` placed two lanes from the views at SS and FF: clock tree path of
``clk`` 188.5 to 269.5 ps at SS and 116.1 to 181.3 ps at FF, and the bus hop
between abutted lanes at +724.7 ps setup and +118.0 ps hold at FF.
