# Routed timing repair, release 1.2

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/release_1_2/settings.tcl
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

# Note every cell and its master before the repair
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and load with a margin, setup at SS and hold at FF
# Sign-off extracts its own parasitics and read up to 4% more slew than this SPEF, so
# slew and load are repaired to 10% inside their limits. The scan enable is freed
# from its case analysis for that repair, as in the earlier stages. Gate cloning
# stays off, so the register sink counts hold.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_scan_enable -slew_margin $slew_margin -cap_margin $slew_margin
set hold_margin 10

# Repair setup to 15 ps
# Rerouting the repaired nets cost the Viterbi ACS loop about 9 ps in the third pass,
# which ended at -3.9 ps after a repair to 5 ps.
repair_timing -setup -setup_margin 15 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin

# Keep the routed database as it is when the repair changed nothing
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
if {![llength $changed]} {
    puts "flow: route_eco the routed block needs no repair"
    global_route -end_incremental
    write_db $build/route_eco_unchecked.odb
    file copy -force $build/route.spef $build/route_eco.spef
    exit
}

# Legalize only the new and resized cells
# Every other cell is locked, so that routed wires stay on their pins.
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

# Check the repaired block on extracted wires
# Extraction drops the router's patches, so the database is written first, under a
# name that the finishing stage does not read until the result is clean.
check_placement -verbose
check_supplies
write_db $build/route_eco_unchecked.odb
set markers 0
if {[file exists $reports/route_eco_drc.rpt]} {
    set handle [open $reports/route_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/route_eco.spef
}
report_stage route_eco
report_check_types -max_slew -max_capacitance -violators
if {$markers} {
    error "flow: route_eco left $markers router markers, kept as route_eco_unchecked.odb"
}
puts "flow: route_eco written as route_eco_unchecked.odb, to be judged one corner at a time"
