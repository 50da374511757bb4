Control clock master and the stalled repair
===========================================

The first placement trials never left timing-driven global placement. A stack
taken from the running tool showed the time going to the generated-clock search
inside the resizer:

.. code-block:: text

   sta::Genclks::ensureMaster(sta::Clock*, sta::Sdc const*)
   sta::Sta::updateGeneratedClks()
   rsz::RepairDesign::repairDesign(...)
   rsz::Resizer::findResizeSlacks(bool)
   gpl::TimingBase::executeTimingDriven(bool)

``ctrl_clk`` was then created with ``-source`` on the CLK pin of the control-clock
gate. Every buffer that repair inserted invalidated the generated clock, and the
search for its master walked back through the gate again. Timing
``repair_design`` alone on the same development netlist in ``build/`` settled it:

============================================= ==================================
Constraints                                   ``repair_design``
============================================= ==================================
core clock only                               10 s
``ctrl_clk`` with ``-source`` on the gate pin did not finish in 150 s
``ctrl_clk`` with ``-source`` on port ``clk`` 11 s
case analysis on ``scan_en`` only             11 s
============================================= ==================================

Both SDC files now take the master at the ``clk`` port, which gives the same
waveform because nothing lies between the port and the gate before the tree is
built. Global placement of the lane then took about 13 minutes, and the whole placement
stage 14 to 18 minutes.
Whether the master pin changes the propagated latency after clock tree synthesis
was not checked, since the tree is not built yet.
