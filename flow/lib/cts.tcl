# Clock tree stage

source $::env(FLOW_DIR)/lib/common.tcl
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

# Hang each SRAM on the leaf net of its nearest register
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
    $pin connect $leaf
    puts [format "flow: [$inst getName]/clk on [$leaf getName], %.1f um from its nearest register" \
        [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# Legalize the tree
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

# Repair setup at SS, then hold at FF
# The hold margin covers the few picoseconds that flat timing with the second lane
# takes from hold inside the block.
set hold_margin 15
repair_timing -setup -setup_margin 10 -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin

# Legalize and check
detailed_placement
check_placement -verbose
estimate_parasitics -placement
check_supplies
save_stage cts
report_stage cts
