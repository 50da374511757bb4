The budgets below are derived from the synthesized and placed netlist of the flow
in ``flow/`` and from the figures that the specification fixes. Figures marked as
estimates rest on the typical-only SRAM models or on a hand calculation, and are
replaced by the sign-off measurement once the block is routed.

Cells and area
~~~~~~~~~~~~~~

====================================== ============ ====================================
Item                                   Value        Basis
====================================== ============ ====================================
Cells at synthesis                     49,862       Yosys ``stat``, five macros and three
                                                    clock gates included
Flip-flops                             5,025        all swapped for ``SDFHx*`` scan flops
                                                    before placement
Standard-cell area at synthesis        6,192 um2    Liberty area
Standard-cell area with scan flops     6,649 um2    cell outlines, after the swap
Allowance for tree, repair and hold    15%          sizes the outline
Macro area                             6,196 um2    3,387 + 4 x 702
Core area                              26,151 um2   205.200 x 127.440 um, 472 rows
                                                    of 0.27 um by 3,840 sites of
                                                    0.054 um less two 1.08 um margins
Cells after placement                  50,803       taps, repair buffers and clones
                                                    included
Standard-cell area after placement     6,898 um2    cell outlines
====================================== ============ ====================================

The specification plans about 50,000 cells, and the sign-off ceiling is 100,000.
Yosys maps the multipliers with Booth encoding and the adder trees as carry-save
trees, and no adder is mapped to a chain of ``FAx1`` cells.

Utilization
~~~~~~~~~~~

Utilization is standard-cell area plus macro area over core area. The outline is
sized so that the routed block lands at the 52% target once the clock tree, repair
and hold buffers have added their 15%.

=============================== ============
Stage                           Utilization
=============================== ============
Floorplan (scan flops, taps)    48.2%
Placement (after repair, clone) 48.8%
Routed, budget                  52%
Routed, fifth pass              51.9%
=============================== ============

The floorplan check fails a placed design outside 40% to 52%.

Power
~~~~~

============================ ============ ===========================================
Item                         Power (mW)   Basis
============================ ============ ===========================================
RRO SRAM                     6            specification
Tap and log SRAMs            12           specification, 3 each
Logic and clock tree         about 32     estimate, at 1.0 GHz and typical activity
Total                        about 50     estimate
============================ ============ ===========================================

At 0.70 V this is about 71 mA per rail, or 1.9 W/mm2 over the 0.027 mm2 die. The
sign-off power check replaces the logic figure with the workload's activity on the
routed netlist.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% of static drop per rail, shared between the block and
the SoC grid. The block takes 1% (7 mV at 0.70 V), measured from its M9 pins, and
the SoC grid keeps 2%. The hand estimate below assumes 71 mA spread evenly over the
26,151 um2 core (J = 2.72 uA/um2) and sums the worst drop of each level of the
grid. Each stripe carries the current of a strip as wide as its own pitch and is
fed from both ends by the level above, so its drop is J x strip x R x span^2 / 8.
R is the resistance per um of one stripe at its width, from the sheet resistance
of the platform's RC table, or of the flow's own figure for M8 (0.336 ohm per
square). The M1 and M2 rails count in parallel.

============================= ======== ======================= =========== =========
Level                         Strip    Span fed from both ends R (ohm/um)  Drop (mV)
============================= ======== ======================= =========== =========
M1 and M2 rails, 0.018 um     0.54 um  5.4 um between M5       27.9        0.15
M5 mesh, 0.12 um              5.4 um   5.4 um between M6       3.86        0.21
M6 mesh, 0.288 um             5.4 um   5.4 um between M7       1.32        0.07
M7 straps, 0.544 um           5.4 um   10.8 um between M8      0.737       0.16
M8 straps, 1.6 um             10.8 um  10.8 um between M9      0.210       0.09
Total                                                                      about 0.7
============================= ======== ======================= =========== =========

The estimate leaves out the vias and any uneven spread of the current. The
sign-off ``ir`` check includes both at the workload's power and measures 0.64%
(4.5 mV) on the routed block in runs 32, 40 and 42, within the block's 1%.

Threshold voltage share
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps with LVT, RVT and SLVT cells at SS and lets ABC choose by delay.
Flops and tie cells are LVT. Placement removes many of the buffers that ABC
inserted, most of them SLVT, and its repair adds LVT and RVT buffers, so the share
falls. The specification allows at most 32% of the cells in SLVT, taps included in
the count.

=========================== ================
Stage                       SLVT share
=========================== ================
Synthesis                   22.5%
Placement                   15.9%
=========================== ================
