# Release 1.3: scan-enable hold repair on the routed release 1.2 block, one corner

# SE_STEP=slow starts from release 1.2's final database and its extracted wires,
# removes the fill, puts a port buffer on scan_en and repairs hold on the paths from
# scan_en at SS. SE_STEP=fast starts from that result and repairs at FF. Each step
# loads its corner alone with release 1.3's shift constraints, as sign-off times them,
# routes what it changed on the released wires and writes the database before
# extraction. Released cells keep their places.

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/release_1_2/settings.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)
set step $::env(SE_STEP)
set tag [dict get {slow SS fast FF} $step]
set start_odb $::env(SE_START_ODB)
set start_spef $::env(SE_START_SPEF)
set shift_sdc $::env(SDC_SHIFT_1_3)

# Hold margin at each corner
# Sign-off extracts the wires afresh, and the new wires and vias of the repaired nets
# are only estimated here, so the repair aims above 0. Release 1.2's routed hold repair
# took 8 ps and gave +8.3 ps at FF in sign-off.
set hold_margin 8

# Port buffer
# Every other input passes a buffer at its pin. scan_en got none because the
# placement stage buffers ports under the functional constraints, where scan_en is held
# at 0, and the resizer skips a constant input. The smallest buffer is the one that the
# placement stage gives every other input before it sizes them.
set port_buffer_master BUFx2_ASAP7_75t_$primary_vt
set port_buffer_name scan_en_port_buffer
set port_buffer_net scan_en_buffered

# Load this corner alone, with the 1.3 shift constraints
# The wires are read ahead of the constraints, as sign-off reads them, because the
# port budgets take their reference register from the clock arrivals at that moment.
set ::clock_tree_built 1
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
define_corners $step
foreach lib [concat [corner_libs $tag] $macro_libs] {
    read_liberty -corner $step $lib
}
read_db $start_odb
read_spef $start_spef
read_sdc $shift_sdc
source $platform_dir/setRC.tcl
apply_dont_use
source $block_dir/clock.tcl
source $block_dir/route.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set port [get_ports $scan_enable_port]

# Worst hold from scan_en, and its endpoint
proc scan_enable_hold {} {
    set paths [find_timing_paths -path_delay min -from $::port -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { error "flow: no hold path from $::scan_enable_port" }
    set path [lindex $paths 0]
    return [list [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}
proc report_scan_enable {when} {
    lassign [scan_enable_hold] hold endpoint
    puts [format "flow: scan_enable %s at %s %s: hold from scan_en %.1f ps (%s), shift setup %.1f ps, shift hold %.1f ps" \
        $::step $::tag $when $hold $endpoint [expr {[sta::worst_slack_cmd max] * 1e12}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
report_scan_enable before

# Note every cell but the fill, its master and its place
set released [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Count the hold endpoints within the margin by where their worst path starts
proc near_hold {} {
    set counts [dict create scan_en 0 other 0]
    set worst_other inf
    set margin [sta::time_sta_ui [expr {$::hold_margin * 1e-12}]]
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
            -group_path_count 100000 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path startpoint]] eq $::scan_enable_port} {
            dict incr counts scan_en
        } else {
            dict incr counts other
            set worst_other [expr {min($worst_other, [$path slack] * 1e12)}]
        }
    }
    return [list [dict get $counts scan_en] [dict get $counts other] $worst_other]
}
lassign [near_hold] near_scan_enable near_other worst_other
puts "flow: scan_enable $step: within $hold_margin ps of a hold miss, $near_scan_enable endpoints from\
    $scan_enable_port and $near_other from elsewhere (worst $worst_other ps)"

# Repair only the paths from scan_en
# Every other hold path of shift is also timed in func at the same corner and clock
# tree, where sign-off passes it, and a hold buffer there would cost func setup that
# this session does not see. These exceptions live in this session alone, and must
# leave exactly the endpoints of scan_en within the margin.
set other_inputs [lmap input [all_inputs -no_clocks] {
    expr {[get_full_name $input] ne $scan_enable_port ? $input : [continue]}
}]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_clocks [get_pins [$inst getName]/clk] }
}
set_false_path -hold -from $other_inputs
set_false_path -hold -from [all_registers -clock_pins]
set_false_path -hold -from $macro_clocks
lassign [near_hold] left_scan_enable left_other
if {$left_other || $left_scan_enable != $near_scan_enable} {
    error "flow: the exceptions left $left_other other endpoints and $left_scan_enable of\
        $near_scan_enable from $scan_enable_port within the margin"
}

global_route -start_incremental
if {$step eq "slow"} {
    # Remove the fill, which the new cells need room from
    remove_fillers

    # Put the port buffer between the pin and every load of the port net
    set port_net [[$block findBTerm $scan_enable_port] getNet]
    set master [$db findMaster $port_buffer_master]
    set buffer [odb::dbInst_create $block $master $port_buffer_name]
    set buffered [odb::dbNet_create $block $port_buffer_net]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    set pin_box [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]
    $buffer setPlacementStatus PLACED
    # The two nets have no extracted wires until they are routed, so the delay to the
    # loads reads short here, which errs towards more hold repair
    report_scan_enable "with the port buffer"
}

repair_timing -hold -hold_margin $hold_margin

# New and resized cells
set new_cells {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        lappend new_cells $inst
    } elseif {[lindex [dict get $released $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
puts "flow: scan_enable $step: [llength $new_cells] new cells, [llength $resized] resized"
foreach inst $new_cells {
    puts "flow: scan_enable $step new [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
    puts "flow: scan_enable $step resized [$inst getName] to [[$inst getMaster] getName]"
}
if {![llength $new_cells] && ![llength $resized]} {
    # Nothing to route: the start database and its wires stand as this step's result
    global_route -end_incremental
    report_scan_enable after
    write_db $build/se_$step.odb
    file copy -force $start_spef $build/se_$step.spef
    puts "flow: scan_enable $step changed nothing, wrote se_$step.odb"
    exit
}

# Legalize the new cells alone, around released cells held in place
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [lsearch -exact $new_cells $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
set moved 0
dict for {name entry} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne [lindex $entry 1]} { incr moved }
}
if {$moved} {
    error "flow: scan_enable $step moved or removed $moved released cells"
}

# Drop the wires of every net on a new or resized cell, then route them again
set touched [dict create]
foreach inst [concat $new_cells $resized] {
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
puts "flow: scan_enable $step [dict size $touched] nets rerouted: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $reports/congestion_se_$step.rpt
detailed_route -output_drc $reports/se_${step}_drc.rpt -verbose 1

# Write before extraction, which drops the router's patches, then extract
check_placement -verbose
check_supplies
write_db $build/se_$step.odb
set markers 0
if {[file exists $reports/se_${step}_drc.rpt]} {
    set handle [open $reports/se_${step}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/se_$step.spef
read_spef $build/se_$step.spef
report_scan_enable after
if {$markers} {
    file rename -force $build/se_$step.odb $build/se_${step}_unrouted.odb
    error "flow: scan_enable $step left $markers router markers, kept as se_${step}_unrouted.odb"
}
puts "flow: scan_enable $step wrote se_$step.odb and se_$step.spef"
