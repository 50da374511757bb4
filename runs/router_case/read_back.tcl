# Router session on a written database

source $::env(FLOW_DIR)/lib/common.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)

# Load the database in a new process, nothing changed
load_stage $::env(CASE_FROM)
source $block_dir/route.tcl
puts "flow: router_case read back $::env(CASE_FROM)"

# Route as run 36's session began, two passes at most
# The router lists unreached pins as its first pass ends, so the second pass can be stopped.
pin_access
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $reports/congestion_$::env(CASE_FROM)_read.rpt
detailed_route -output_drc $reports/$::env(CASE_FROM)_read_drc.rpt -verbose 1 -droute_end_iter 1
puts "flow: router_case done"
