# Scan-enable timing in shift

# Usage: SE_ODB=... SE_SPEF=... SE_CORNER=SS|FF SE_REPORT=... openroad -exit -no_init scripts/report_scan_enable.tcl
# Both modes hold scan_en constant, so sign-off times no path from it. Here the shift
# constraints are read with the case analysis lifted, and scan_en gets the budget of
# every other shift input (SE_MIN_PS and SE_MAX_PS from the mean register clock arrival).
set ::env(FLOW_DIR) [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set ::env(DESIGN) [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "sdm_lane"}]
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set corner $::env(SE_CORNER)
set min_ps [expr {[info exists ::env(SE_MIN_PS)] ? $::env(SE_MIN_PS) : 0}]
set max_ps [expr {[info exists ::env(SE_MAX_PS)] ? $::env(SE_MAX_PS) : 2000}]

# Read one corner and the routed block
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $::env(SE_ODB)
set ::clock_tree_built 1
read_sdc constraints/sdm_lane.shift.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SE_SPEF)

# Free scan_en and give it the shift budget
unset_case_analysis [get_ports $scan_enable_port]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $max_ps [get_ports $scan_enable_port]
set_input_delay {*}$outside -min $min_ps [get_ports $scan_enable_port]

# Summarize the tree by buffer size: count, load and worst slew at its loads
set block [ord::get_db_block]
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
set sizes [dict create]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)[^_]*} $master size]} continue
        set output [get_pins [$inst getName]/Y]
        set out_net [get_nets -of_objects $output]
        set load [expr {[$out_net capacitance [sta::cmd_scene] max] * 1e15}]
        set slew 0
        foreach sink [get_pins -of_objects $out_net -filter "direction == input"] {
            set slew [expr {max($slew, [get_property $sink slew_max])}]
        }
        dict lappend sizes $size [list $load $slew]
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend pending [$other getNet] }
        }
    }
}
dict for {size entries} $sizes {
    set loads [lsort -real [lmap entry $entries {lindex $entry 0}]]
    set slews [lmap entry $entries {lindex $entry 1}]
    puts [format "scan_enable: tree %s x %d, load %.1f to %.1f fF (median %.1f), worst slew at its loads %.1f ps" \
        $size [llength $entries] [lindex $loads 0] [lindex $loads end] \
        [lindex $loads [expr {[llength $loads] / 2}]] [tcl::mathfunc::max {*}$slews]]
}

# Report the worst paths each way
set report $::env(SE_REPORT)
file delete $report
foreach {kind label} {max setup min hold} {
    set handle [open $report a]
    puts $handle "==== scan_en, worst $label path at $corner, budget $min_ps to $max_ps ps"
    close $handle
    report_checks -path_delay $kind -from [get_ports $scan_enable_port] -format full_clock_expanded \
        -digits 1 >> $report
}

# Judge setup and hold on every endpoint of scan_en
set failed 0
foreach {kind label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $kind -from [get_ports $scan_enable_port] \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "scan_enable: no $label path from $scan_enable_port at $corner"
    }
    set worst inf
    set missed 0
    foreach path $paths {
        set slack [$path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} { incr missed }
    }
    puts [format "scan_enable: %s at %s, %d endpoints, worst slack %.1f ps, %d missed" \
        $label $corner [llength $paths] [expr {$worst * 1e12}] $missed]
    if {$missed} { set failed 1 }
}
puts "scan_enable: wrote $report"
if {$failed} {
    error "scan_enable: timing from $scan_enable_port missed at $corner"
}
