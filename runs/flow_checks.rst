Flow checks seen failing
========================

Each stop of the flow was seen to fire once on a bad input. The first four were
forced on a copy of the floorplan database in ``build/flow/checks/``, and the last
came up by itself on an early trial of the floorplan script.

=============================== ============================================= =====================================================
Check                           Bad input                                     What the flow printed
=============================== ============================================= =====================================================
constraint matching nothing     SDC naming ``adc_sample*``                    ``flow: 1 constraint patterns match nothing``
unconstrained endpoint          SDC with only the core clock and one input    ``check_setup reports problems`` (5,575 endpoints)
illegal macro                   RRO SRAM turned back to R0                    ``macro u_rro_memory.u_rro lies outside the core``
unconnected supply pin          global connection rules cleared               ``1 supply pins unconnected``
supply grid                     core flush with the die (early trial)         ``[ERROR PSM-0069] Check connectivity failed on VSS``
=============================== ============================================= =====================================================

The last case decided the 1.08 um core inset. With the core flush with the die,
pdngen dropped the vias of the outermost rail (``PDN-0195``) and the VSS rail at
the south edge was left floating.

The LEF of both SRAMs allows all eight orientations, so the orientation test runs
on every macro but cannot fail for these two masters. A macro turned out of the
core is caught by the bound check beside it.

``make check-floorplan-selftest`` does the same for the floorplan check on the
placed database.
