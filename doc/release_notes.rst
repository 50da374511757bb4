Release notes
=============

Release 1.0
-----------

Release 1.0 of ``sdm_lane`` is not made yet. A release is the routed block of a
``make signoff`` on a clean checkout, followed by ``signoff run
signoff/sdm_lane.toml --release`` on its build, and the release bars allow no
open item. The block of the fourth full pass (commit ``3e574e4``,
``runs/route_fourth.rst``) still has the open items listed below, so no release
run was made. The hand-off views in ``views/`` come from that block, and the notes
below describe what 1.0 will contain once the misses are closed.

Contents
~~~~~~~~

============================== ================================================
Item                           Where
============================== ================================================
RTL, frozen                    ``rtl/``, listed in ``design.json``
Constraints, both modes        ``constraints/sdm_lane.func.sdc``,
                               ``constraints/sdm_lane.shift.sdc``
Model constraints for the      ``constraints/sdm_lane.views.sdc``
Liberty views
LEF abstract                   ``views/sdm_lane.lef``
Liberty models, functional     ``views/sdm_lane.ss.lib``, ``views/sdm_lane.ff.lib``
Liberty models, scan shift     ``views/sdm_lane.shift.ss.lib``,
                               ``views/sdm_lane.shift.ff.lib``
GDS, netlist, SPEF at SS and   built by ``make views`` in ``build/flow/views/``,
FF, SDC, scan chains           not kept in the repository
Integration notes              :doc:`integration`
============================== ================================================

The abstract and the four models are copies of the views that ``make views``
wrote from the final database, made by ``make handoff``. The sign-off command
holds them equal to the views of each new build (``[[rebuilt]]`` in
``signoff/sdm_lane.toml``), so a change to the block that moves them shows as a
failed check until they are copied again.

Figures
~~~~~~~

The figures of the fourth pass are in the README's table, each with the check
that gave it. Setup slack at SS is +7.5 ps, from the ``wedge_ready`` port through
two hold buffers into the result FIFO. Hold slack is +9.4 ps at FF, from an ADC sample
register into the interpolator's product register.

Known misses
~~~~~~~~~~~~

=============================== ===================================================
Miss                            Figure and cause
=============================== ===================================================
``rtl`` on the final netlist    the sign-off comparison fails on the register
                                clones and gives opposite verdicts on netlists that
                                differ only in register duplication; ``rtl`` on
                                the floorplan database and ``equiv`` on the final
                                netlist pass in its place
DRC ``M4.W.5`` at the RRO pins  two markers at each of the 92 used pin vias, whose
                                M4 is as wide as the 24 nm pin; no via that both
                                the router and the deck accept was found
Utilization                     52.4% against the 52% that fixed the outline
                                (own check)
Register skew                   61 ps on ``core_clk`` against the own 50 ps window;
                                port registers within theirs (own check)
=============================== ===================================================

``signoff/pending`` holds each with its figure and the attempts made.

Limits of use
~~~~~~~~~~~~~

The sign-sign LMS of the equalizer drifts the stored taps of one head and zone
over long runs of wedges. Firmware must reload a known tap word for each head and
zone in use at least every 16 wedges, or clear ``tap_store_enable``
(:doc:`units/defaults`, section "Known limits").

The SRAM macros have typical-corner Liberty views only. Every timing figure of a
path through an SRAM, at SS and at FF, rests on those views and is an estimate,
and so is the arc of ``scan_en`` in the models, which passes the SRAM chip
enables. The SRAM power in the power figure is the specification's stated figure,
not a measurement.

ASAP7 has one set of extraction rules, so the FF SPEF and the wire part of every
FF arc carry the SS resistance and capacitance.

The abstract obstructs M1 to M9 over the whole outline. Its supply pins on M9 have
not been read back against an SoC grid, so the strap hookup of two abutted lanes
(:doc:`integration`, section "Power") is a plan, not a checked result.
