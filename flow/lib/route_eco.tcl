# Routed timing repair

source $::env(FLOW_DIR)/lib/common.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)

# Load the routed block and time it on the wires extracted after routing
# The platform has one set of extraction rules, so both corners read the same SPEF.
set ::clock_tree_built 1
load_stage route
apply_dont_use
source $block_dir/clock.tcl
source $block_dir/route.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/route.spef
}
report_stage route_extracted

# Keep the routed database as it is when it already meets timing
# A repair round reruns the detailed router over the whole block (35 minutes here).
set clean [expr {[sta::worst_slack_cmd max] >= 0
    && [sta::worst_slack_scene [sta::find_scene slow] min] >= 0
    && [sta::worst_slack_scene [sta::find_scene fast] min] >= 0
    && [sta::max_slew_violation_count] == 0
    && [sta::max_capacitance_violation_count] == 0}]
if {$clean} {
    puts "flow: route_eco the routed block meets timing, nothing to repair"
    save_stage route_eco
    file copy -force $build/route.spef $build/route_eco.spef
    exit
}

# Note every cell and its master before the repair
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, setup at SS and hold at FF
# The scan enable is freed from its case analysis for the slew repair, as in the
# earlier stages. Gate cloning stays off, so the register sink counts hold.
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
set hold_margin 10
repair_timing -setup -setup_margin 5 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin

# Legalize only the new and resized cells
# Every other cell is locked, so that routed wires stay on their pins.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed]} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } else {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts "flow: route_eco [llength $changed] cells new or resized"

# Drop the wires of every net on a changed cell, then route them again
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "flow: route_eco [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_route_eco.rpt
detailed_route -output_drc $reports/route_eco_drc.rpt -verbose 1

# Check and save
check_placement -verbose
check_supplies
save_stage route_eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/route_eco.spef
}
report_stage route_eco
report_check_types -max_slew -max_capacitance -violators
