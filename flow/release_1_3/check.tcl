# Release 1.3 repair check at one corner in one mode

# CHECK_CORNER is slow, typical or fast, CHECK_MODE func or shift. The repaired block is
# loaded with that corner's libraries alone and that mode's constraints, as sign-off
# times it. Setup, slew and load are judged at SS, hold at every corner, and in shift
# the worst hold from scan_en is reported on its own.
source $::env(FLOW_DIR)/lib/common.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT_1_3)] $mode]

set ::clock_tree_built 1
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners $corner
foreach lib [concat [corner_libs [dict get {slow SS typical TT fast FF} $corner]] $macro_libs] {
    read_liberty -corner $corner $lib
}
read_db $build/se_fast.odb
read_spef $build/se_fast.spef
read_sdc $sdc
source $platform_dir/setRC.tcl
source $block_dir/clock.tcl
source $block_dir/route.tcl
set_propagated_clock [all_clocks]

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts [format "flow: check %s at %s: setup %.1f ps, hold %.1f ps, %d slew and %d load misses" \
    $mode $corner $setup $hold $slews $loads]
set stem $reports/check_${mode}_$corner
report_checks -path_delay min -group_path_count 3 -digits 1 > $stem.hold.txt
report_checks -path_delay max -group_path_count 3 -digits 1 > $stem.setup.txt
set misses {}
if {$mode eq "shift"} {
    set paths [find_timing_paths -path_delay min -from [get_ports $scan_enable_port] \
        -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} { error "flow: no hold path from $scan_enable_port in shift" }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {list [$path slack] [get_full_name [$path pin]]}]] 0]
    puts [format "flow: check shift at %s: hold from %s on %d endpoints, worst %.1f ps at %s" \
        $corner $scan_enable_port [llength $paths] [expr {[lindex $worst 0] * 1e12}] [lindex $worst 1]]
    report_checks -path_delay min -from [get_ports $scan_enable_port] -format full_clock_expanded \
        -digits 1 > $stem.scan_en_hold.txt
    if {[lindex $worst 0] < 0} { lappend misses "hold from $scan_enable_port" }
}
if {$hold < 0} { lappend misses "hold" }
if {$corner eq "slow"} {
    if {$setup < 0} { lappend misses "setup" }
    if {$slews} { lappend misses "$slews slew" }
    if {$loads} { lappend misses "$loads load" }
}
if {[llength $misses]} {
    error "flow: release 1.3 not clean in $mode at $corner ([join $misses {, }])"
}
puts "flow: release 1.3 clean in $mode at $corner"
