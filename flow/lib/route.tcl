# Routing stage

source $::env(FLOW_DIR)/lib/common.tcl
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

# Take unreachable SRAM pins off their nets
# The SRAM pins are 24 nm M4 squares, and M4 takes wires only the right way on its
# tracks. A pin that no M4 track crosses gets no access in the router: the turned RRO
# SRAM's pins stop pin access (DRT-0073), and the tap and log SRAMs, placed off the
# 48 nm M4 grid, stop the detailed router (DRT-0255). Such pins are parked while the
# router works and hung back afterwards, which leaves those nets open at the SRAM.
# For the detailed router a driver whose only load was such a pin is parked too,
# because a net with one pin and no guide stops it (DRT-0222).
proc park_unreachable_sram_pins {with_drivers} {
    set block [ord::get_db_block]
    set tracks [dict create]
    foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
        dict set tracks $y 1
    }
    set parked {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            set box [$iterm getBBox]
            set on_track 0
            for {set y [$box yMin]} {$y <= [$box yMax]} {incr y} {
                if {[dict exists $tracks $y]} { set on_track 1; break }
            }
            if {$on_track && [$inst getOrient] ni {R90 R270 MXR90 MYR90}} continue
            lappend parked [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
    set pins [llength $parked]
    if {!$with_drivers} { set checked {} } else { set checked $parked }
    foreach entry $checked {
        set net [lindex $entry 1]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        foreach iterm [$net getITerms] {
            lappend parked [list $iterm $net]
            $iterm disconnect
        }
    }
    puts "flow: parked $pins SRAM pins and [expr {[llength $parked] - $pins}] lone drivers"
    return $parked
}

proc restore_pins {parked} {
    foreach entry $parked {
        lassign $entry iterm net
        $iterm connect $net
    }
    puts "flow: [llength $parked] parked pins back on their nets"
}

if {$step eq "global"} {
    # Route globally
    # The router's own access points steer the guides. Without them the guides reached
    # into the log SRAMs and detailed routing stopped there (DRT-0255).
    set parked [park_unreachable_sram_pins 0]
    pin_access
    global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_stage global_route_first

    # Repair slew and load on the routed wires
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
    estimate_parasitics -global_routing

    # Repair setup at SS, then hold at FF
    set hold_margin 15
    repair_timing -setup -setup_margin 5 -skip_gate_cloning
    repair_timing -hold -hold_margin $hold_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

    # Check and save
    restore_pins $parked
    estimate_parasitics -global_routing
    check_placement -verbose
    check_supplies
    save_stage global_route
    report_stage global_route
    report_check_types -max_slew -max_capacitance -violators
} else {
    # Route in detail
    set parked [park_unreachable_sram_pins 1]
    detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/maze.log \
        -drc_report_iter_step 5 -verbose 1

    restore_pins $parked
    save_stage route

    # Count what the router left
    set markers 0
    if {[file exists $reports/route_drc.rpt]} {
        set handle [open $reports/route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    puts "flow: route $markers router markers left"
    estimate_parasitics -global_routing
    report_stage route
}
