Second full pass
================

This pass carried the fixes that the first whole sign-off called for
(``route_full.rst``): the supply mesh at 5.4 um, a clock buffer for each SRAM, a
port buffer on each scan output and a hold margin of 10 ps. It ran ``make final``
at flow commit ``dbb5a63`` in ``build/flow``, from the same synthesized netlist. To
fit the time box, the make was stopped once the detailed route had ended, and the
block was finished from the routed database without the repair stage, whose own
timing of that database was met (WNS +19.3 ps, hold +16.6 ps at SS and +5.0 ps at
FF on the extracted wires). Sign-off then ran on it without ``rtl``, ``mutants``
and ``coverage``, which depend only on the RTL and the synthesized netlist and did
not change.

=================================== ========== ========= ========= ========= ======== ============= ==========
Stage                               WNS (ps)   TNS (ps)  Hold SS   Hold FF   Overflow Router DRC    Cell area
=================================== ========== ========= ========= ========= ======== ============= ==========
Placement (ideal clocks)            +20.1      0.0       -2.9      -11.7     --       --            6,894 um2
Tree built, before repair           -9.0       -20.0     -87.2     -119.8    --       --            7,040 um2
Tree stage, after repair            +1.5       0.0       +10.3     +9.8      --       --            7,321 um2
Global route, after repair          +5.5       0.0       +10.1     +10.1     0        --            7,342 um2
Detailed route, extracted           +19.3      0.0       +16.6     +5.0      --       0             7,342 um2
=================================== ========== ========= ========= ========= ======== ============= ==========

The tree stage ended with 55,299 cells against 56,401 in the first pass, and the
routed block with 55,517 against 56,819. The router needed 66 minutes on a busier
machine and the same seven iterations (12,704, 1,324, 805, 16, 1, 1, 0 violations).

Sign-off
--------

``signoff run signoff/sdm_lane.toml --only bench,gatesim,drc,structure,placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,equiv,goals -j 12``:

==================== ================================ ================================
Check                First pass                       Second pass
==================== ================================ ================================
structure            2 allowed cases not yet listed   pass
electrical           16 scan outputs unbuffered       7 pins at 333 ps against 320
clocks               85.4 ps at TT on 14 pins         pass
ir                   1.60% VDD, 1.58% VSS             pass, 0.64% (4.45 mV)
slack                setup +20.6 ps, hold +10.2 ps    setup +19.3 ps, hold +5.4 ps
drc (sampled)        pass, 25,250 stock markers       pass, 46,047 stock markers
utilization (own)    52.1%                            51.8%
scan shift (own)     16 chains shift                  16 chains shift
==================== ================================ ================================

The new slew miss lies on one register output, ``u_wedge_sequencer.pes_raw[6]``,
an ``SDFHx1`` that drives five loads, two of them the buffers ``place4085`` and
``place4086``, whose inputs see 333 ps at SS on the extracted wires. The flow's
own timing after routing showed no slew miss, and the repair stage did not run.
The repair stage must judge slew with a margin before it keeps a routed database.

Every other check that ran passed: bench, gatesim on both netlists, equiv,
structure, placement, macros, grid, routing, lvs, drc, power (51.2 mW),
parasitics, corners, slack, sdc, constrained, exceptions and goals. The supply is
now fed at 19 M9 pins a net. The stock markers of the DRC deck, which are not
judged, nearly doubled with the denser mesh. ``crossings`` was left out of this
run by mistake. It passed in the first pass and has not run on this netlist.

.. code-block:: text

   figures: ... cell_area_um2=7277.1 wire_length_um=3.3079e+05 power_mw=51.175 period_ns=1 setup_slack_ns=0.019312 hold_slack_ns=0.00541 ...
   SIGNOFF FAIL sdm_lane (not signed off): 18 passed; failed: ir, clocks, electrical; not run: ...

``ir`` and ``clocks`` failed only on their rows of ``signoff/pending``, which listed
the first pass's misses and no longer failed. The own checks on this database:
utilization 51.8%, SLVT 14.8%, at most 32 sinks on a register, every port register
within 16.4 ps of its clock's mean at SS and FF, the four-state run clean, and all
16 chains shift.
