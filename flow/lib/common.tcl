# Common flow steps

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
suppress_message PPL 70
suppress_message PDN 195

# Read technology, cells and macros at the slow and fast corners
proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    define_corners slow fast
    foreach corner {slow fast} tag {SS FF} {
        foreach lib [concat [corner_libs $tag] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc apply_dont_use {} {
    global placement_dont_use
    foreach pattern $placement_dont_use {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# Load a stage and its constraints
proc load_stage {stage} {
    global build
    read_libraries
    read_db $build/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    global build
    puts "flow: writing $build/$stage.odb"
    write_db $build/$stage.odb
}

# Read the functional constraints and stop on any pattern that matches nothing
proc read_constraints {} {
    set ::unmatched 0
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id msg} {
        if {[string match "*not found*" $msg] || [string match "*matches nothing*" $msg]} {
            incr ::unmatched
        }
        ::sta::sta_warn_plain $id $msg
    }
    read_sdc $::env(SDC_FUNC)
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$::unmatched} {
        error "flow: $::unmatched constraint patterns match nothing in $::env(SDC_FUNC)"
    }
    source $::platform_dir/setRC.tcl
}

# Fail on an endpoint that no clock or budget reaches
proc check_constraints {stage} {
    global reports
    set file $reports/$stage.check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $file
    set handle [open $file]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts $text
        error "flow: check_setup reports problems, see $file"
    }
    puts "flow: constraints clean"
}

# Fail on a supply pin left off the grid
proc check_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
            }
        }
    }
    if {$open} {
        error "flow: $open supply pins unconnected"
    }
    puts "flow: every supply pin connected"
}

# Fail on a macro outside the core, off the grid, overlapping or in an orientation its LEF forbids
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set master [$inst getMaster]
        set orient [$inst getOrient]
        if {![$inst isFixed]} {
            error "flow: macro $name is not fixed"
        }
        set allowed {R0}
        if {[$master getSymmetryX]} { lappend allowed MX }
        if {[$master getSymmetryY]} { lappend allowed MY }
        if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
        if {[$master getSymmetryR90]} {
            lappend allowed R90
            if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R270 MXR90 MYR90 }
        }
        if {$orient ni $allowed} {
            error "flow: macro $name in $orient, LEF allows $allowed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "flow: macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "flow: macro $name is off the manufacturing grid"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {$first eq $second} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                error "flow: macros [$first getName] and [$second getName] overlap"
            }
        }
    }
    puts "flow: [llength $macros] macros legal"
}

# Find instances by master name
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Report timing, area and cell counts of a stage
proc report_stage {stage} {
    global reports
    set file $reports/$stage.timing.txt
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout capacitance slew} -digits 1 > $file
    report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $file
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set hold_slow [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}]
    set hold_fast [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
    puts [format "flow: %s WNS %.1f ps, TNS %.1f ps, hold %.1f ps at SS and %.1f ps at FF" \
        $stage $setup $tns $hold_slow $hold_fast]
    report_design_area
    report_cell_usage
    report_cell_mix $stage
    report_hold_buffers $stage
}

# Count hold buffers, and those that only delay scan links
proc report_hold_buffers {stage} {
    set block [ord::get_db_block]
    set hold 0
    set scan 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        incr hold
        if {[feeds_scan_only $inst]} { incr scan }
    }
    set latches [llength [instances_of DLL*]]
    puts "flow: $stage hold buffers $hold, $scan of them on scan links alone, $latches lockup latches"
}

# Tell whether a buffer's loads, through further hold buffers, are all scan inputs
proc feeds_scan_only {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} { return 0 }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] ne "SI"} {
                return 0
            }
        }
    }
    return 1
}

# Report the threshold mix and the utilization of standard cells and macros
proc report_cell_mix {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create L 0 R 0 SL 0]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts [format "flow: %s cells %d (LVT %d, RVT %d, SLVT %d, SLVT share %.1f%%)" $stage $total \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
    puts [format "flow: %s cell area %.0f um2, macros %.0f um2, utilization %.1f%%" $stage $cell_area $macro_area \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# Take the router lock for detailed routing alone
# A detailed route of the whole block takes up to 24 GB, so releases built side by
# side route one at a time. The lock is held by a flock child that ends when this
# session closes its pipe or dies, and the rest of each stage runs unlocked.
proc router_lock {} {
    set start [clock seconds]
    puts "flow: waiting for the router lock $::env(ROUTE_LOCK)"
    set ::router_lock_pipe [open "|flock $::env(ROUTE_LOCK) sh -c {echo locked; exec cat}" r+]
    if {[gets $::router_lock_pipe line] < 0 || $line ne "locked"} {
        error "flow: router lock $::env(ROUTE_LOCK) not taken"
    }
    puts "flow: router lock taken after [expr {[clock seconds] - $start}] s"
}

proc router_unlock {} {
    close $::router_lock_pipe
    puts "flow: router lock released"
}

if {[info exists ::env(ROUTE_LOCK)] && [info commands detailed_route_unlocked] eq ""} {
    rename detailed_route detailed_route_unlocked
    proc detailed_route {args} {
        router_lock
        set code [catch {detailed_route_unlocked {*}$args} result options]
        router_unlock
        return -options $options $result
    }
}
