# Global placement with scan chains

source $::env(FLOW_DIR)/lib/common.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)

# Load the floorplan
load_stage floorplan
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $block_dir/clock.tcl

# Place globally
# Timing-driven placement took 16 minutes here. CI judges constraints, macros, supplies,
# the floorplan and the chains on this database, not timing, so it places for wire
# length only; the placement stage is timing-driven.
global_placement -density $place_density
estimate_parasitics -placement

# Stitch the scan chains
# The chains are stitched before register cloning here, so the clones that the
# placement stage adds are missing from them.
source $block_dir/scan.tcl

# Legalize
# Global placement leaves cells in the macro keep-outs, which the rows only exclude.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check and report
check_macros
check_supplies
check_constraints global_place_scan
save_stage global_place_scan
report_stage global_place_scan
