# Clock tree stage, release 1.2

source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/release_1_2/settings.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)

# Load the placed block
load_stage place
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $block_dir/clock.tcl
set block [ord::get_db_block]

# Take the SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, which clocks them well ahead of
# the registers around them. They are hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set registers {}
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[string match SDFH* [[$other getMaster] getName]]} { lappend registers $other }
    }
    lappend macro_clocks [list $inst $registers]
    $pin disconnect
    puts "flow: [$inst getName]/clk off [$net getName], [llength $registers] registers share it"
}

# Drop the control clock while the tree is built
# The tree builder cannot trace core_clk through the generated clock on the control-clock
# gate, so it balanced that branch with a chain of 20 delay buffers (615 ps of latency).
# Without it the gate is an ordinary clock gate of core_clk. The SDC brings it back below.
delete_generated_clock [get_clocks ctrl_clk]

# Build the tree
set tree_buffer BUFx12f_ASAP7_75t_$primary_vt
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable \
    -repair_clock_nets

# Give each SRAM a clock buffer of its own
# The buffer copies the leaf buffer of the SRAM's nearest register and shares its input,
# so the SRAM is clocked at that leaf's level. Hung on the leaf net itself, an SRAM up
# to 41 um away slowed that leaf's edges to 85 ps at TT, over the 60 ps limit.
foreach entry $macro_clocks {
    lassign $entry inst registers
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set best inf
    set leaf NULL
    foreach register $registers {
        lassign [$register getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set leaf [[$register findITerm CLK] getNet]
        }
    }
    if {$leaf eq "NULL"} {
        error "flow: no register shares the clock of [$inst getName]"
    }
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    if {![regexp {^(BUF|INV)} [[$leaf_buffer getMaster] getName]]} {
        error "flow: the leaf net of [$inst getName] is driven by [$leaf_buffer getName], not a tree buffer"
    }
    set leaf_input NULL
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} { set leaf_input [$iterm getNet] }
    }
    set name [$inst getName]_clock_buffer
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $leaf_input }
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    $pin connect $net
    # The buffer stands beside the leaf buffer, so that the long wire to the SRAM pin hangs
    # on its own output. Placed at the pin, it put that wire on the level above the leaves:
    # three SRAM buffers loaded one level-3 net of the register tree to 90 fF and made
    # its 22 leaves 30 ps late, most of the 55 ps of register skew in the third pass.
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "flow: [$inst getName]/clk on $name, beside [$leaf_buffer getName], %.1f um from its nearest register" \
        [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# Size the leaf buffers for their loads
# The tree is built of BUFx12f alone. A leaf drives 4 to 25 fF of register clock pins
# and wire (14 fF median in release 1.1), for which that size is far too strong. A
# leaf here drives register clock pins and dummy loads only. A buffer that also feeds
# a clock gate, a tree buffer or an SRAM keeps its size, because the branch below it
# was balanced with that delay.
set resized 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {[[$buffer getMaster] getName] ne $tree_buffer} continue
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match clkload* [$load getName]]} continue
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|DHL|DLL)} $master]} {
            incr registers
        } else {
            incr others
        }
    }
    if {$registers && !$others} {
        replace_cell [$buffer getName] $tree_leaf_buffer
        incr resized
    }
}
puts "flow: $resized leaf buffers to $tree_leaf_buffer"

# Place each branch buffer at the median of its loads
# The builder leaves the lowest branch buffers at the points of its H-tree. Where the
# registers of a branch lie to one side, the far leaf buffers hang on a long wire: in
# the fourth pass 20 leaves of one branch, fed through 1.3 kohm, came 45 ps after their
# neighbours and made most of the 61 ps of register skew. On that pass's routed block,
# with placement estimates, the move took the skew from 51 ps to 34 ps at SS and FF.
set leaf_buffers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            dict set leaf_buffers [[$driver getInst] getName] 1
            break
        }
    }
}
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set xs {}
    set ys {}
    set leaves 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        if {[dict exists $leaf_buffers [[$iterm getInst] getName]]} { incr leaves }
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    if {$leaves < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    lassign [$buffer getLocation] old_x old_y
    $buffer setLocation [lindex $xs $middle] [lindex $ys $middle]
    $buffer setPlacementStatus PLACED
    incr moved
    puts [format "flow: %s to the median of its %d loads, %.1f um away" [$buffer getName] [llength $xs] \
        [expr {(abs([lindex $xs $middle] - $old_x) + abs([lindex $ys $middle] - $old_y)) / double([$block getDbUnitsPerMicron])}]]
}
puts "flow: $moved branch buffers moved"

# Reorder the scan chains by leaf clock net
source $::env(FLOW_DIR)/lib/scan_stitch.tcl
reorder_scan_chains $scan_chains

# Legalize the tree, the moved lockup latches with it
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree in place
# The port budgets count from the mean register clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_built
report_clock_skew -setup
report_clock_skew -hold

# Repair setup at SS; hold waits for global routing
# Here the clock wires are placement estimates. On the third pass's placed block they
# gave 100 to 280 ps of skew inside the ungated tree (121.6 ps of wire and 365 ps of
# slew into one leaf buffer, where its neighbours took about 30 ps), which routing does
# not keep. Repaired here and again at global route, hold took 3,524 buffers; repaired
# only at global route, 1,854, with hold at +9.2 / +9.4 ps there.
repair_timing -setup -setup_margin 10 -skip_gate_cloning

# Shrink repeaters that have slack to spare
source $::env(FLOW_DIR)/lib/repeaters.tcl
shrink_repeaters cts

# Legalize and check
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_supplies
save_stage cts
report_stage cts
