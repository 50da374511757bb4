# Servo lane, scan shift mode, release 1.3

# From release 1.3 scan_en is not held by case analysis in shift. It is an input with
# the budget of every other shift input, so that its paths to the SE pins, the clock-gate
# test enables and the SRAM chip-enable gates are timed and repaired. Releases 1.0 to
# 1.2 keep sdm_lane.shift.sdc, which holds scan_en at 1.

# Scan clock
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Control clock
# scan_en holds the control-clock gate open while it is 1, so ctrl_clk follows the scan
# clock edge for edge in shift. In a capture cycle the gate follows ctrl_phase and may
# drop edges; a clock on every edge is timed here, which holds the same same-edge hold
# checks and sets up over the shortest gap that any pattern of ctrl_phase can give.
# The master is taken at the clk port rather than at the gate's CLK pin, because with the
# pin every resizer edit repeated the search for the master and repair stalled.
create_generated_clock -name ctrl_clk -source [get_ports clk] \
    -divide_by 1 [get_pins {u_clock_control.u_ctrl_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 30 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctrl_clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]

# Scan enable
# The tester changes scan_en between the last shift edge and capture, and back, within
# the shift budget. It reaches both clocks' registers; ctrl_clk follows core_clk edge
# for edge here, so one reference serves.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Scan chains
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# Port registers still capture in shift, so every other data port keeps the scan budget
# and no register is left unconstrained.
set core_inputs [get_ports {adc_* fmt_in_data[*] dram_in_data[*] wedge_ready rst_n ctrl_phase}]
set core_outputs [get_ports {fmt_out_data[*] dram_out_data[*] wedge_data[*] wedge_valid}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set axi_inputs [get_ports {s_axi_*addr[*] s_axi_wdata[*] s_axi_wstrb[*] s_axi_*valid s_axi_*ready ctrl_rst_n} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$ctrl_outside -max 2000 $axi_inputs
set_input_delay {*}$ctrl_outside -min 0 $axi_inputs
set_output_delay {*}$ctrl_outside -max 2000 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0 $axi_outputs
