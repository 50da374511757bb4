# Area recovery of the functional ECO on the routed block
#
# The new cones of release 1.1 add about 115 um2 of cells to the 1.0 block, whose
# outline is fixed, and take utilization from 51.9% to 52.4% against the 52% target
# (runs 28 to 32). The repeaters and inverters that placement, the tree stage and
# global route inserted were sized on estimated wires; on the extracted wires of
# the routed block most of them have hundreds of picoseconds of setup slack. This
# stage takes each such buffer or inverter in place to the smallest size of the same
# cell and threshold voltage that keeps its timing, slew and hold within the bounds
# below, and routes the nets of every resized cell again. No cell moves, and clock
# nets and sequential cells are left alone. The threshold-voltage round that follows
# reads the extracted wires written here.

source $::env(FLOW_DIR)/lib/common.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)

# Two sessions: resize cells and route their nets (RECOVER_STEP=resize, from the
# fix stage's database to recovered_resized), then take back what the routed wires
# do not bear (RECOVER_STEP=takeback, to recovered). A second detailed_route in the
# session of the first stopped with signal 11 in run 34, after its passes had
# ended clean and its connectivity check had listed nets with unvisited pins.
set step $::env(RECOVER_STEP)
set from [dict get {resize fixed takeback recovered_resized} $step]
set ::clock_tree_built 1
load_stage $from
apply_dont_use
source $block_dir/clock.tcl
source $block_dir/route.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/$from.spef
}
report_stage $from

# Bounds on a resized cell, read at SS for setup and slew and at FF for hold
# - Setup slack on each pin at least 40 ps. A net routed again among laid wires may
#   come out longer than it was (run 27's fix stage), and the threshold-voltage round
#   after this stage takes paths within 16.1 ps back to release 1.0's margin.
# - Slew on each pin of the driven net at most 240 ps, three quarters of the
#   specification's 320 ps at SS, for the same reason.
# - Hold slack on each pin no lower than before, or at least 25 ps, as in the
#   threshold-voltage round.
# Cells whose pins are not timed (constant in the functional mode, as the scan
# enable tree, or unconstrained) keep their size, since nothing here can judge them.
set setup_floor 40.0
set slew_ceiling 240.0
set hold_floor 25.0
set families {BUF INV}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# Sizes of each family in each threshold voltage, smallest first, without the
# placement's dont-use cells
proc pin_names {master} {
    lsort [lmap mterm [$master getMTerms] {$mterm getName}]
}
proc allowed {name} {
    global placement_dont_use
    foreach pattern $placement_dont_use {
        if {[string match $pattern $name]} { return 0 }
    }
    return 1
}
set sizes [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![regexp {^([A-Z]+)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $name -> family vt]} continue
        if {[lsearch -exact $families $family] < 0 || ![allowed $name]} continue
        if {[get_lib_cells -quiet */$name] eq ""} continue
        dict lappend sizes $family,$vt [list [$master getWidth] $name]
    }
}
dict for {key list} $sizes {
    dict set sizes $key [lsort -integer -index 0 $list]
}

proc worst_pin {cell property} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects $cell] {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && $value < $worst} { set worst $value }
    }
    return $worst
}
proc worst_load_slew {cell} {
    set worst 0.0
    foreach out [get_pins -quiet -of_objects $cell -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $out]
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net] {
            set value [get_property $pin slew_max]
            if {[string is double -strict $value] && $value > $worst} { set worst $value }
        }
    }
    return $worst
}
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Candidates, the largest first. A cell is timed if one of its pins has a setup
# slack; the others are judged in a second pass below.
proc candidates {timed} {
    global sizes setup_floor
    set found {}
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        set name [$master getName]
        if {![regexp {^([A-Z]+)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $name -> family vt]} continue
        if {![dict exists $sizes $family,$vt]} continue
        if {[on_clock_net $inst]} continue
        set smaller 0
        foreach entry [dict get $sizes $family,$vt] {
            if {[lindex $entry 0] < [$master getWidth]} { set smaller 1 }
        }
        if {!$smaller} continue
        set setup [worst_pin $cell slack_max]
        if {$timed} {
            if {$setup > 1e20 || $setup < $setup_floor} continue
        } elseif {$setup <= 1e20} {
            continue
        }
        lappend found [list [$master getWidth] $inst $cell $family,$vt]
    }
    return [lsort -integer -decreasing -index 0 $found]
}

# Take each candidate to the smallest size that passes the test, or leave it
proc downsize {candidates test} {
    global db sizes resized saved
    foreach entry $candidates {
        lassign $entry width inst cell key
        set was [[$inst getMaster] getName]
        set hold_before [worst_pin $cell slack_min]
        set pins [pin_names [$inst getMaster]]
        set taken ""
        foreach size [dict get $sizes $key] {
            lassign $size size_width size_name
            if {$size_width >= $width} break
            if {[pin_names [$db findMaster $size_name]] ne $pins} continue
            replace_cell $cell [lindex [get_lib_cells */$size_name] 0]
            if {[$test $cell $hold_before]} {
                set taken $size_name
                break
            }
        }
        if {$taken eq ""} {
            replace_cell $cell [lindex [get_lib_cells */$was] 0]
            continue
        }
        set saved [expr {$saved + double($width - [[$db findMaster $taken] getWidth]) * [[$inst getMaster] getHeight]}]
        lappend resized [list [$inst getName] $was $taken]
        dict set ::cell_of [$inst getName] $cell
    }
}
proc timed_test {cell hold_before} {
    global setup_floor slew_ceiling hold_floor
    expr {[worst_pin $cell slack_max] >= $setup_floor && [worst_load_slew $cell] <= $slew_ceiling \
        && [worst_pin $cell slack_min] >= min($hold_before, $hold_floor)}
}
proc slew_test {cell hold_before} {
    global slew_ceiling
    expr {[worst_load_slew $cell] > 0.0 && [worst_load_slew $cell] <= $slew_ceiling}
}

# Route the nets of the given cells again; a smaller size has its pins elsewhere
proc reroute {names round stage} {
    global block reports build platform_dir
    set touched [dict create]
    foreach name $names {
        set inst [$block findInst $name]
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
    puts "flow: eco_recover round $round: [dict size $touched] nets rerouted"
    pin_access
    global_route -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $reports/congestion_eco_recover_$round.rpt
    detailed_route -output_drc $reports/eco_recover_drc_$round.rpt -verbose 1
    check_placement -verbose
    check_supplies
    set markers 0
    if {[file exists $reports/eco_recover_drc_$round.rpt]} {
        set handle [open $reports/eco_recover_drc_$round.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    if {$markers} {
        write_db $build/${stage}_markers.odb
        error "flow: eco_recover left $markers router markers in round $round, kept as ${stage}_markers.odb"
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/$stage.spef
    }
}
if {$step eq "resize"} {
    set setup_start [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold_start [expr {[sta::worst_slack_cmd min] * 1e12}]
    set resized {}
    set cell_of [dict create]
    set saved 0
    set timed [candidates 1]
    set untimed [candidates 0]
    puts "flow: eco_recover [llength $timed] buffers and inverters with at least $setup_floor ps of setup slack, [llength $untimed] not timed in the functional mode"
    downsize $timed timed_test
    puts [format "flow: eco_recover timed cells: %d resized, %.1f um2 saved" [llength $resized] [expr {$saved / $dbu / $dbu}]]

    # The cells not timed here are the scan enable tree (all 418 in run 33), constant in the
    # functional mode and timed in scan shift at 100 MHz, where a few hundred picoseconds
    # more delay leave the shift paths far from their bounds (sign-off slack reads both
    # modes). Placement sized them for the slew of 190 ps. With the case analysis lifted,
    # the tree carries the scan enable's slews, and each of its cells takes the smallest
    # size that keeps the slew on its net within the ceiling.
    unset_case_analysis [get_ports $scan_enable_port]
    set before [llength $resized]
    downsize $untimed slew_test
    set_case_analysis 0 [get_ports $scan_enable_port]
    puts [format "flow: eco_recover cells not timed in the functional mode: %d resized, %.1f um2 saved in all" \
        [expr {[llength $resized] - $before}] [expr {$saved / $dbu / $dbu}]]

    # A resized driver with a capacitance or slew miss takes its size back
    proc miss_pins {} {
        with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators -digits 1 }
        set pins {}
        foreach line [split $report "\n"] {
            if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
                lappend pins $pin_name
            }
        }
        return $pins
    }
    # Read with the scan enable's case analysis lifted, so that its tree is judged too
    set taken_back 0
    unset_case_analysis [get_ports $scan_enable_port]
    set misses [miss_pins]
    set_case_analysis 0 [get_ports $scan_enable_port]
    foreach pin_name $misses {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
        if {$net eq ""} {
            error "flow: eco_recover miss at $pin_name, whose net is not found"
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            set name [$inst getName]
            set index [lsearch -exact -index 0 $resized $name]
            if {$index < 0} continue
            set was [lindex $resized $index 1]
            set now [[$inst getMaster] getName]
            replace_cell [get_cells -of_objects $driver] [lindex [get_lib_cells */$was] 0]
            set saved [expr {$saved - double([[$db findMaster $was] getWidth] - [[$db findMaster $now] getWidth]) \
                * [[$inst getMaster] getHeight]}]
            set resized [lreplace $resized $index $index]
            incr taken_back
        }
    }
    set setup_now [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold_now [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "flow: eco_recover %d cells resized in place, %.1f um2 saved, %d taken back for slew or load; setup %.1f ps (%.1f before), hold %.1f ps (%.1f before), on the wires before routing" \
        [llength $resized] [expr {$saved / $dbu / $dbu}] $taken_back $setup_now $setup_start $hold_now $hold_start]
    set handle [open $reports/eco_recover_resized.txt w]
    puts $handle "# Cells resized in place by the first session of the ECO's area recovery: instance, size before, size after"
    foreach line $resized { puts $handle [join $line] }
    close $handle

    # No cell may move
    foreach inst [$block getInsts] {
        if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
            error "flow: eco_recover moved [$inst getName]"
        }
    }
    if {![llength $resized]} {
        error "flow: eco_recover resized no cell"
    }

    reroute [lmap line $resized {lindex $line 0}] 1 recovered_resized
    report_stage recovered_resized
    save_stage recovered_resized
    exit
}

# Take back what the new wires do not bear
# Routed again among laid wires, some nets come out longer than the wires that the
# sizes were chosen on. After the first run of this stage (run 33) and the
# threshold-voltage round, 11 nets had slew misses at SS, the worst 363 ps at the D
# input of u_bus_crossing.bus_b_stage1[61], and the scan enable reached 322 ps at a
# scan flop in shift mode. Each resized cell whose driven net now has more than
# 280 ps of slew at SS, the scan enable's case analysis lifted, takes back the size
# that it had before this stage, and its nets are routed again in this session.
set slew_back 280.0
set resized {}
set handle [open $reports/eco_recover_resized.txt]
# One cell a line, its name as the database spells it: a name may hold a backslash
# (u_equalizer.window\[77\]$_SDFFE_PN0P__clone1_inv1), so the line is split on
# spaces, not read as a list
foreach line [split [string trim [read $handle]] "\n"] {
    if {[string match "#*" $line]} continue
    lappend resized [split $line " "]
}
close $handle
set cell_of [dict create]
foreach line $resized { dict set cell_of [lindex $line 0] 1 }
foreach cell [get_cells *] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $cell_of $name]} { dict set cell_of $name $cell }
}
proc slew_over {} {
    global resized cell_of slew_back scan_enable_port
    unset_case_analysis [get_ports $scan_enable_port]
    set over {}
    foreach line $resized {
        set cell [dict get $cell_of [lindex $line 0]]
        if {[worst_load_slew $cell] > $slew_back} { lappend over [lindex $line 0] }
    }
    set_case_analysis 0 [get_ports $scan_enable_port]
    return $over
}
set back [slew_over]
set saved 0
foreach line $resized {
    lassign $line name was now
    set height [[[$block findInst $name] getMaster] getHeight]
    if {[lsearch -exact $back $name] >= 0} {
        replace_cell [dict get $cell_of $name] [lindex [get_lib_cells */$was] 0]
        continue
    }
    set saved [expr {$saved + double([[$db findMaster $was] getWidth] - [[$db findMaster $now] getWidth]) * $height}]
}
set kept {}
foreach line $resized {
    if {[lsearch -exact $back [lindex $line 0]] < 0} { lappend kept $line }
}
set resized $kept
puts [format "flow: eco_recover %d cells taken back to their size for slew over %.0f ps on the routed wires, %d resized, %.1f um2 saved" \
    [llength $back] $slew_back [llength $resized] [expr {$saved / $dbu / $dbu}]]
if {[llength $back]} {
    reroute $back 2 recovered
} else {
    file copy -force $build/recovered_resized.spef $build/recovered.spef
}
puts "flow: eco_recover [llength [slew_over]] resized cells still drive more than $slew_back ps after the second routing"
set handle [open $reports/eco_recover_cells.txt w]
puts $handle "# Cells resized in place by the ECO's area recovery: instance, size before, size after"
foreach line $resized { puts $handle [join $line] }
close $handle
unset_case_analysis [get_ports $scan_enable_port]
set slews [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports $scan_enable_port]
puts "flow: eco_recover $slews slew misses at SS on the routed wires, the scan enable tree included"
report_stage recovered
report_check_types -max_slew -max_capacitance -violators
save_stage recovered
