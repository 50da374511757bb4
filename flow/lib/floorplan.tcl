# Floorplan stage

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)

# Read the netlist
read_libraries
read_verilog $build/synth.v
link_design $design

# Swap in scan flops
replace_scan_flops
set plain [count_plain_flops]
if {$plain} {
    error "flow: $plain flops without a scan input"
}

# Outline, macros and taps
source $block_dir/floorplan.tcl
check_macros

# Power grid
source $block_dir/power.tcl
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Pins
source $block_dir/pins.tcl

# Constraints must match the netlist
read_constraints
save_stage floorplan
