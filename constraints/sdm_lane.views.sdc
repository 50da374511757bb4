# Servo lane, timing models

# Core clock
# The scan clock enters on clk at 100 MHz in shift mode.
if {$::env(VIEWS_MODE) eq "shift"} {
    create_clock -name core_clk -period 10000 [get_ports clk]
} else {
    create_clock -name core_clk -period 1000 [get_ports clk]
}

# Control clock
# ctrl_clk is left undefined, so the control registers take core_clk through the
# control-clock gate and their ports get arcs referred to clk. A Liberty arc holds no
# period, and the edge that ctrl_phase selects is stated in the integration notes.

# Scan enable
# scan_en is left free in both modes, because a port held constant gets no arc and
# the SoC needs the scan-enable arcs to time its own scan_en net.

# Port drive
# clk gets no driving cell, because write_timing_model would add its delay to every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
