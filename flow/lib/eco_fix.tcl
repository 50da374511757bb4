# Routed fix of the functional ECO

source $::env(FLOW_DIR)/lib/common.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)

# Load the repaired block, or the last fix round's, on its extracted wires
set fix_from [expr {[info exists ::env(FIX_FROM)] ? $::env(FIX_FROM) : "repaired"}]
set ::clock_tree_built 1
load_stage $fix_from
apply_dont_use
source $block_dir/clock.tcl
source $block_dir/route.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build/$fix_from.spef
}
report_stage $fix_from

# Note every cell, its master and its place
set db [ord::get_db]
set block [ord::get_db_block]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}

# A cell that only changed its threshold voltage keeps its place and its wires: the
# platform's VT flavours of a cell differ in the implant layer alone, with the same
# outline and pins. Routed again among laid wires, the nets of the cells that the
# fix stage of run 27 sized came out two to three times as long.
proc vt_only {inst} {
    global masters
    set name [$inst getName]
    if {![dict exists $masters $name]} { return 0 }
    set pattern {_ASAP7_75t_[A-Z]+$}
    expr {[regsub $pattern [dict get $masters $name] {}] eq [regsub $pattern [[$inst getMaster] getName] {}]}
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set handle [open $build/released.txt]
set released [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set released $name 1
}
close $handle

# The last round changes threshold voltages alone
# A second full round on the first round's database (-10.1 ps at SS, no slew miss)
# sized 10 cells, routed 23 nets again and read -15.5 ps and 2 slew misses, since
# nets routed again among laid wires come out longer. A cell that only changes its
# threshold voltage keeps its outline, pins and wires, so its parasitics stay those
# of the extracted wires read here and the timing after the round is the timing that
# the round saw. Each pass takes the cells of every path within the margin that are
# not yet in the fastest flavour, none of the clock tree, to the SLVT flavour of the
# same cell, until no such path or cell is left.
# The margin is release 1.0's setup slack at sign-off (+16.1 ps), which the ECO is
# to keep. Run 31 took paths within 5 ps, stopped at +8.1 ps with 101 cells swapped
# and the SLVT share at 11.6%, against at most 32%. A faster cell also shortens the
# hold paths through it, so a cell with less than 25 ps of hold slack on any of its
# pins stays as it is, and a pass that leaves the worst hold slack below the round's
# start is undone and ends the round.
proc hold_slack_of {cell} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}
if {[info exists ::env(FIX_MODE)] && $::env(FIX_MODE) eq "vt"} {
    set vt_margin 16.1
    set hold_floor 25.0
    set hold_start [expr {[sta::worst_slack_cmd min] * 1e12}]
    set swapped 0
    set held_for_hold [dict create]
    for {set pass 1} {$pass <= 30} {incr pass} {
        set candidates [dict create]
        foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $vt_margin] {
            foreach point [get_property $path points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell eq ""} continue
                set inst [sta::sta_to_db_inst $cell]
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
                set clock_cell 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                        set clock_cell 1
                    }
                }
                if {$clock_cell || [string match ICG* $master]} continue
                if {[$db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} continue
                if {[dict exists $held_for_hold [$inst getName]]} continue
                dict set candidates [$inst getName] [list $cell ${base}_ASAP7_75t_SL $master]
            }
        }
        # Hold slack only once the paths are read: a hold query updates the timing
        # and frees the paths that find_timing_paths returned (signal 11 in
        # PathExpanded on the next path, seen on the 1.0 final database).
        dict for {name entry} $candidates {
            if {[hold_slack_of [lindex $entry 0]] < $hold_floor} {
                dict set held_for_hold $name 1
                dict unset candidates $name
            }
        }
        if {![dict size $candidates]} break
        dict for {name entry} $candidates {
            replace_cell [lindex $entry 0] [lindex [get_lib_cells */[lindex $entry 1]] 0]
        }
        set hold_now [expr {[sta::worst_slack_cmd min] * 1e12}]
        if {$hold_now < $hold_start} {
            dict for {name entry} $candidates {
                replace_cell [lindex $entry 0] [lindex [get_lib_cells */[lindex $entry 2]] 0]
            }
            puts [format "flow: eco_fix pass %d: %d cells to SLVT took hold to %.1f ps, below %.1f ps at the start; undone" \
                $pass [dict size $candidates] $hold_now $hold_start]
            break
        }
        incr swapped [dict size $candidates]
        puts [format "flow: eco_fix pass %d: %d cells to SLVT, setup %.1f ps, hold %.1f ps" $pass [dict size $candidates] \
            [expr {[sta::worst_slack_cmd max] * 1e12}] $hold_now]
    }
    puts "flow: eco_fix [dict size $held_for_hold] cells of paths within $vt_margin ps kept for hold slack under $hold_floor ps"
    # Then the driver of every net with a slew miss, in the same way
    # In run 29 the first round routed eco11__25129_ again with 24.8 fF of wire, over
    # 20 um between its pins, and its AND3x1 in RVT gave 427 ps of slew at SS against
    # the limit of 320 ps; the same cell in SLVT gave no slew miss and the same setup.
    for {set pass 1} {$pass <= 5} {incr pass} {
        with_output_to_variable report { report_check_types -max_slew -violators -digits 1 }
        set drivers [dict create]
        foreach line [split $report "\n"] {
            if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
            if {$net eq ""} {
                error "flow: eco_fix slew miss at $pin_name, whose net is not found"
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set cell [get_cells -of_objects $driver]
                set inst [sta::sta_to_db_inst $cell]
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
                if {[$db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} continue
                dict set drivers [$inst getName] [list $cell ${base}_ASAP7_75t_SL]
            }
        }
        if {![dict size $drivers]} break
        dict for {name entry} $drivers {
            replace_cell [lindex $entry 0] [lindex [get_lib_cells */[lindex $entry 1]] 0]
        }
        incr swapped [dict size $drivers]
        puts [format "flow: eco_fix slew pass %d: %d drivers to SLVT, %d slew misses left, setup %.1f ps" $pass \
            [dict size $drivers] [sta::max_slew_violation_count] [expr {[sta::worst_slack_cmd max] * 1e12}]]
    }
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "flow: eco_fix %d cells to SLVT in place, every wire kept: setup %.1f ps, hold %.1f ps" $swapped $setup $hold]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && ![vt_only $inst]} {
            error "flow: eco_fix $name changed more than its threshold voltage"
        }
    }
    write_db $build/route_eco_unchecked.odb
    file copy -force $build/$fix_from.spef $build/route_eco.spef
    report_stage route_eco
    report_check_types -max_slew -max_capacitance -violators
    puts "flow: eco_fix written as route_eco_unchecked.odb with the wires and SPEF of $fix_from, to be judged one corner at a time"
    exit
}

# Repair slew and load, setup at SS and hold at FF, as in the repair stage
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin 15 -skip_gate_cloning

# Keep every released cell where it stands
# A released cell that the repair sized wider keeps its new size only if the wider
# outline is free at its place. Otherwise it takes its released size back, in the
# threshold voltage that the repair chose.
set bin 5000
set bins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
        for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
            dict lappend bins $bx,$by $inst
        }
    }
}
set core_x0 [[$block getCoreArea] xMin]
set core_x1 [[$block getCoreArea] xMax]
proc room_at_place {inst} {
    global bins bin core_x0 core_x1
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < $core_x0 || $x1 > $core_x1} { return 0 }
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach other [dict get $bins $bx,$by] {
                if {$other eq $inst} continue
                set near [$other getBBox]
                if {[$near xMax] > $x0 && [$near xMin] < $x1 && [$near yMax] > $y0 && [$near yMin] < $y1} { return 0 }
            }
        }
    }
    return 1
}
proc revert_wide {} {
    global block db released masters
    set reverted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $released $name]} continue
        set was [$db findMaster [dict get $masters $name]]
        set now [$inst getMaster]
        if {[$now getWidth] == [$was getWidth]} continue
        if {[room_at_place $inst]} {
            puts "flow: eco_fix   $name sized to [$now getName] in place"
            continue
        }
        set back $was
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$now getName] -> vt]} {
            set same_vt [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} [$was getName] _ASAP7_75t_$vt]]
            if {$same_vt ne "NULL"} { set back $same_vt }
        }
        $inst swapMaster $back
        lappend reverted [list $name [$now getName] [$back getName]]
    }
    return $reverted
}
# Hold each released cell that had no room at its released size, and repair setup
# again around it, up to three times
set held {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set reverted [revert_wide]
    puts "flow: eco_fix pass $pass: [llength $reverted] released cells sized wider without room, taken back to their width"
    foreach line $reverted { puts "flow: eco_fix   [join $line]" }
    if {![llength $reverted]} break
    foreach line $reverted {
        set inst [$block findInst [lindex $line 0]]
        $inst setDoNotTouch 1
        lappend held $inst
    }
    repair_timing -setup -setup_margin 15 -skip_gate_cloning
}
foreach inst $held { $inst setDoNotTouch 0 }
repair_timing -hold -hold_margin 10
set reverted [revert_wide]
puts "flow: eco_fix [llength $reverted] released cells sized wider by the hold repair, taken back"
foreach line $reverted { puts "flow: eco_fix   [join $line]" }

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
if {![llength $changed]} {
    puts "flow: eco_fix the routed block needs no fix"
    write_db $build/route_eco_unchecked.odb
    file copy -force $build/$fix_from.spef $build/route_eco.spef
    exit
}

# Legalize the new cells and the resized ECO cells, every other cell locked
foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    if {[lsearch -exact $changed $inst] >= 0 && ![dict exists $released [$inst getName]] && ![vt_only $inst]} continue
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
set moved {}
set sized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} continue
    if {[dict get $places $name] ne [$inst getLocation]} { lappend moved $name }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} { incr sized }
}
puts "flow: eco_fix [llength $changed] cells new or resized, $sized released cells sized, [llength $moved] released cells moved"
if {[llength $moved]} {
    error "flow: eco_fix moved [llength $moved] released cells [lrange $moved 0 9]"
}

# Route the nets of the changed cells and every net whose pins changed again
# Clock nets keep their wires unless a flop on them changed size. The edit and
# repair stages routed the nets of every cell within a micron of a changed one
# again, clock nets among them, and left tree
# branches up to 84 ps later than in 1.0 (clkbuf_leaf_26_clk_regs). A first fix run
# that did the same for signal nets alone stopped with DRT-1231 on the D pin of such
# a neighbour (u_tap_memory.dp_rdata[64]), so neighbours keep their wires too, as
# in the 1.0 repair stage. Nets that lost or gained a pin without a changed cell on
# them, where the repair took a buffer out, are routed again as well.
set touched [dict create]
set kept_wires 0
foreach inst $changed {
    if {[vt_only $inst]} {
        incr kept_wires
        continue
    }
    # The clock net of a flop that changed size is routed again too: the repair of
    # run 28 sized the new clone u_equalizer.lms_shift[1]$_SDFFE_PN0P__clone1 from
    # SDFHx1 to SDFHx2, its leaf net kept its wires, and sign-off found the net open
    # at the clone's clock pin.
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
set repinned 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
        incr repinned
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "flow: eco_fix [dict size $touched] nets rerouted, $repinned of them with changed pins and no changed cell; $kept_wires cells changed only their threshold voltage"
pin_access
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/congestion_eco_fix.rpt
detailed_route -output_drc $reports/eco_fix_drc.rpt -verbose 1

# Check and extract
check_placement -verbose
check_supplies
write_db $build/route_eco_unchecked.odb
set markers 0
if {[file exists $reports/eco_fix_drc.rpt]} {
    set handle [open $reports/eco_fix_drc.rpt]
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
    error "flow: eco_fix left $markers router markers, kept as route_eco_unchecked.odb"
}
puts "flow: eco_fix written as route_eco_unchecked.odb, to be judged one corner at a time"
