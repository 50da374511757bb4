# Hold repair at FF alone on the routed block, release 1.2

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/release_1_2/settings.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)

# Load the repaired block with the fast libraries alone
# The port budgets count from a register that the constraints choose at the mean
# clock arrival of the corners loaded, and sign-off times one corner at a time. The
# first release 1.2 build read +8.3 ps of hold at FF in the two-corner repair session
# and -0.8 ps on the same database timed at FF alone (scan_in[15] to
# u_tap_memory.wd_q[103], adc_data[2] to u_adc_capture.sample_q[2]).
set ::clock_tree_built 1
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners fast
foreach lib [concat [corner_libs FF] $macro_libs] {
    read_liberty -corner fast $lib
}
read_db $build/route_repair.odb
read_constraints
apply_dont_use
source $block_dir/clock.tcl
source $block_dir/route.tcl
set_propagated_clock [all_clocks]
read_spef $build/route_repair.spef
puts [format "flow: route_hold at FF before: setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Note every cell and its master
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair hold with 8 ps of margin, above release 1.0's +4.2 ps at sign-off
global_route -start_incremental
repair_timing -hold -hold_margin 8
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "flow: route_hold [llength $changed] cells new or resized"

# Legalize only the new and resized cells
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [lsearch -exact $changed $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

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
puts "flow: route_hold [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $reports/congestion_route_hold.rpt
detailed_route -output_drc $reports/route_hold_drc.rpt -verbose 1

# Write before extraction, which drops the router's patches, then extract
check_placement -verbose
check_supplies
write_db $build/route_eco_unchecked.odb
set markers 0
if {[file exists $reports/route_hold_drc.rpt]} {
    set handle [open $reports/route_hold_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route_eco.spef
read_spef $build/route_eco.spef
puts [format "flow: route_hold at FF after: setup %.1f ps, hold %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
if {$markers} {
    error "flow: route_hold left $markers router markers, kept as route_eco_unchecked.odb"
}
puts "flow: route_hold written as route_eco_unchecked.odb, to be judged one corner at a time"
