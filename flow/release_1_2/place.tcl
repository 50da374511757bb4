# Placement stage, release 1.2

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/release_1_2/settings.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)

# Load the floorplan
load_stage floorplan
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $block_dir/clock.tcl

# Place globally
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
save_stage global_place
report_stage global_place

# Buffer ports and repair slew and load
buffer_ports
repair_design

# Buffer the scan enable tree with small buffers
# The resizer leaves a net under case analysis alone, so the hold on scan_en is lifted
# while it buffers the scan enable's fanout. Free to choose, it built the tree of
# release 1.1 from 308 BUFx16f and 82 BUFx12f (124 um2) for a net that never switches
# in functional mode.
repair_scan_enable
estimate_parasitics -placement

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage detail_place

# Clone registers with many sinks
source $block_dir/eco.tcl
detailed_placement
estimate_parasitics -placement

# Repair the slew that legalization moved
repair_design

# Stitch the scan chains
# Stitching waits for cloning, because cloning copies flops and loops each copy's SI
# back to its own QN. It also follows the last repair_design, which crashed in
# dbNetwork::net on the stitched netlist within the same session.
source $block_dir/scan.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check and report
# A net named like an instance makes the written netlist unreadable, since Verilog
# keeps both in one scope.
set block [ord::get_db_block]
set clashes [lmap net [$block getNets] {
    expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}
}]
if {[llength $clashes]} {
    error "flow: [llength $clashes] nets share a name with an instance, first [lindex $clashes 0]"
}
check_macros
check_supplies
check_constraints place
save_stage place
report_stage place
report_check_types -max_slew -max_capacitance -violators
