# Functional ECO on the routed block

source $::env(FLOW_DIR)/lib/common.tcl
package require json
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)

# Load the released block
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
apply_dont_use
source $block_dir/clock.tcl
source $block_dir/route.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# Note every cell of the release and where it stands
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set handle [open $::env(ECO_CONES)]
set cones [json::json2dict [read $handle]]
close $handle
puts "flow: eco [dict size $released] cells in the released block, [llength [dict get $cones cells]] cells in the new cones"

proc sequential {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeram)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Find the net of a cone source in the released block
proc source_net {source} {
    global block
    if {[dict exists $source port]} {
        set bterm [$block findBTerm [dict get $source port]]
        if {$bterm eq "NULL"} { error "flow: eco source port [dict get $source port] not found" }
        return [$bterm getNet]
    }
    set inst [$block findInst [dict get $source inst]]
    if {$inst eq "NULL"} { error "flow: eco source [dict get $source inst] not found" }
    set iterm [$inst findITerm [dict get $source pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "flow: eco source [dict get $source inst]/[dict get $source pin] has no net"
    }
    return [$iterm getNet]
}

# Remove the fill, which the new cells need room from, and note the routes as they stand
remove_fillers
global_route -start_incremental

# Find the old next-state cones of the changed registers
# Register clones share the D net of their register, so every flop on that net moves.
set old_cone [dict create]
set targets {}
foreach name [dict keys [dict get $cones registers]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "flow: eco register $name not found" }
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [sequential [$iterm getInst]]} {
            lappend targets [list $iterm $name]
        }
    }
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set driver [net_driver $current]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        if {[sequential $cell] || [dict exists $old_cone [$cell getName]]} continue
        dict set old_cone [$cell getName] $cell
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
}
puts "flow: eco [llength $targets] flop D pins to move, [dict size $old_cone] cells in the old cones"

# Build the new cones
set new_nets [dict create]
set added {}
foreach cell [dict get $cones cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "flow: eco master [dict get $cell master] not found" }
    set inst [odb::dbInst_create $block $master [dict get $cell name]]
    if {$inst eq "NULL"} { error "flow: eco cell [dict get $cell name] exists already" }
    lappend added $inst
    dict for {pin connection} [dict get $cell pins] {
        if {[dict exists $connection source]} {
            set net [source_net [dict get $connection source]]
        } else {
            set name [dict get $connection net]
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            set net [dict get $new_nets $name]
        }
        [$inst findITerm $pin] connect $net
    }
}

# Move the D pins of the changed registers to the new cones
foreach target $targets {
    lassign $target iterm register
    set connection [dict get $cones registers $register]
    if {[dict exists $connection source]} {
        set net [source_net [dict get $connection source]]
    } else {
        set net [dict get $new_nets [dict get $connection net]]
    }
    $iterm disconnect
    $iterm connect $net
}

# Remove the old cells that now drive nothing
# Old cells that still feed other logic stay.
set removed {}
set swept 1
while {$swept} {
    set swept 0
    foreach name [dict keys $old_cone] {
        set inst [dict get $old_cone $name]
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
        }
        lappend removed [list $name [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        dict unset old_cone $name
        foreach net $nets {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
        set swept 1
    }
}
puts "flow: eco [llength $added] cells added, [llength $removed] cells removed, [dict size $old_cone] old cone cells kept"

# Connect the new cells to the supplies
global_connect

# Place each new cell beside what it connects to
# A cell takes the mean place of its placed neighbours, and cells that have none yet
# take it from the new cells around them in later rounds.
set placed [dict create]
for {set round 0} {$round < 20} {incr round} {
    set progress 0
    foreach inst $added {
        set name [$inst getName]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set key [$neighbour getName]
                if {[dict exists $released $key]} {
                    lassign [$neighbour getLocation] x y
                } elseif {[dict exists $placed $key]} {
                    lassign [dict get $placed $key] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {![dict exists $placed $name]} { incr progress }
        dict set placed $name [list $x $y]
    }
    if {!$progress && [dict size $placed] == [llength $added]} break
}
if {[dict size $placed] != [llength $added]} {
    error "flow: eco placed [dict size $placed] of [llength $added] new cells"
}
foreach inst $added {
    $inst setLocation {*}[dict get $placed [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells with every released cell locked
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Record what changed
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} continue
    if {[lrange [dict get $released $name] 1 2] ne [$inst getLocation]} { incr moved }
}
if {$moved} { error "flow: eco moved $moved released cells" }
set handle [open $reports/eco_cells.txt w]
puts $handle "# added: name master x y"
foreach inst $added {
    puts $handle "added [$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]]"
}
puts $handle "# removed: in the old next-state cone of a changed register and driving nothing once the new cone took the D pins"
foreach entry $removed {
    puts $handle "removed [join $entry]"
}
close $handle
set handle [open $build/released.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} { puts $handle [$inst getName] }
}
close $handle
write_db $build/eco_edit.odb

# Route the changed nets again
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach target $targets {
    set net [[lindex $target 0] getNet]
    dict set touched [$net getName] $net
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "flow: eco [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
save_stage route

# Count the router's markers and extract
set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
    set handle [open $reports/eco_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "flow: eco route $markers router markers left"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/route.spef
}
report_stage eco_route
if {$markers} {
    error "flow: eco route left $markers router markers"
}
