# Routing stage, release 1.2

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/release_1_2/settings.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)
set step $::env(ROUTE_STEP)

# Load the previous stage with the tree built
# Port budgets read from the mean clock arrival only when the tree is marked built.
set ::clock_tree_built 1
load_stage [expr {$step eq "global" ? "cts" : "global_route"}]
apply_dont_use
source $block_dir/clock.tcl
source $block_dir/route.tcl
set_propagated_clock [all_clocks]

if {$step eq "global"} {
    # Add the RRO SRAM's pin via
    # It is read only now, because pdngen would take it for the grid's M4 to M5 vias.
    read_lef $pin_via_lef

    # Route globally
    # The router's own access points steer the guides. Without them the guides reached
    # into the log SRAMs and detailed routing stopped there (DRT-0255).
    pin_access
    global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage global_route_first

    # Repair slew and load on the routed wires
    # The scan enable is repaired on its own, as in placement, with small buffers.
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    repair_scan_enable -slew_margin $slew_margin -cap_margin $slew_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
    estimate_parasitics -global_routing

    # Repair setup at SS, then hold at FF
    set hold_margin 10
    repair_timing -setup -setup_margin 5 -skip_gate_cloning
    source $::env(FLOW_DIR)/lib/repeaters.tcl
    shrink_repeaters global_route
    repair_timing -hold -hold_margin $hold_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

    # Check and save
    estimate_parasitics -global_routing
    check_placement -verbose
    check_supplies
    save_stage global_route
    report_stage global_route
    report_check_types -max_slew -max_capacitance -violators
} else {
    # Route in detail
    detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/maze.log \
        -drc_report_iter_step 5 -verbose 1

    save_stage route

    # Count what the router left
    set markers 0
    if {[file exists $reports/route_drc.rpt]} {
        set handle [open $reports/route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    puts "flow: route $markers router markers left"

    # Extract after saving, because extraction drops the router's patches
    # The SPEF is read back at both corners, since the extracted values in the session
    # reached only one of them (WNS +133 ps against +20 ps from the SPEF).
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/route.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/route.spef
    }
    report_stage route
}
