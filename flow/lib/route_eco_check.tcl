# Routed repair check at one corner

source $::env(FLOW_DIR)/lib/common.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)
set corner $::env(CHECK_CORNER)

# Load the repaired block with this corner's libraries alone
# With both corners loaded, the control clock's latency up to its gate took the fast
# delays at SS (clk input 18.8 ps on the launch side, 39.6 ps on the capture side of
# one path), which read as a 31.7 ps hold miss. Sign-off times one corner at a time.
set ::clock_tree_built 1
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners $corner
foreach lib [concat [corner_libs [dict get {slow SS fast FF} $corner]] $macro_libs] {
    read_liberty -corner $corner $lib
}
read_db $build/route_eco_unchecked.odb
read_constraints
source $block_dir/clock.tcl
source $block_dir/route.tcl
set_propagated_clock [all_clocks]
read_spef $build/route_eco.spef

# Judge setup, slew and load at SS, hold at both corners
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "flow: route_eco at %s: setup %.1f ps, hold %.1f ps, %d slew and %d load misses" \
    $corner $setup $hold $slews $loads]
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/route_eco_$corner.hold.txt
report_checks -path_delay max -group_path_count 3 -digits 1 > $reports/route_eco_$corner.setup.txt
set misses {}
if {$hold < 0} { lappend misses "hold" }
if {$corner eq "slow"} {
    if {$setup < 0} { lappend misses "setup" }
    if {$slews} { lappend misses "$slews slew" }
    if {$loads} { lappend misses "$loads load" }
}
if {[llength $misses]} {
    error "flow: route_eco not clean at $corner ([join $misses {, }]), kept as route_eco_unchecked.odb"
}
puts "flow: route_eco clean at $corner"
