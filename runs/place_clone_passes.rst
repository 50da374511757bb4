Register cloning in passes
==========================

The clone step splits the sinks of every register that drives more than 32 sink
pins, counted through buffers and inverters, by recursive bisection of their
locations. On the first full run it split 199 registers into 323 clones, but its
own check after repair then stopped the flow:

.. code-block:: text

   flow: 199 registers split into 323 clones
   flow: at most 37 sinks on one register
   Error: place.tcl, 30 flow: 1 registers drive more than 32 sinks

The register was ``u_clock_control.ctrl_rst_sync_n``, split into eleven groups of
at most 31 sinks. One of its sinks was the D pin of
``u_memory_bridge.ctrl_reset_core_q``, which was itself split into eight copies
later in the same loop. Each copy put one more load on the D net, so that group
grew by seven to 37.

The step now repeats until a pass splits nothing, and picks free names for the
clones and their inverters, so a register split twice gets new names.

========================== ================ ================
Figure                     One pass         Passes
========================== ================ ================
Registers split            199              199 + 1
Clones                     323              323 + 1
Most sinks on a register   37               32
========================== ================ ================

The count was checked again after the repair that follows the step.
