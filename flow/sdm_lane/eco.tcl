# Servo lane register cloning

set block [ord::get_db_block]
set db [ord::get_db]
set inverter_master [$db findMaster INVx2_ASAP7_75t_$primary_vt]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match INV* [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Collect the sink pins behind a net, walking through buffers and inverters
# Each sink is {iterm parity}; ports come back as {bterm 0}. The repeaters walked are listed in tree.
proc collect_sinks {net parity driver} {
    upvar tree tree
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {$inst eq $driver && [[$iterm getMTerm] getName] eq "SI"} continue
        if {[is_repeater $inst]} {
            set out [output_iterm $inst]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue

            # Keep port buffers, which count as one sink
            if {[llength [[$out getNet] getBTerms]]} {
                lappend sinks [list $iterm $parity]
                continue
            }
            lappend tree $inst
            lappend sinks {*}[collect_sinks [$out getNet] [expr {$parity ^ [is_inverter $inst]}] $driver]
        } else {
            lappend sinks [list $iterm $parity]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks [list $bterm 0]
    }
    return $sinks
}

proc sink_location {sink} {
    set object [lindex $sink 0]
    if {[$object getObjectType] == $odb::dbBTermObj} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$object getInst] getLocation]
}

# Split sinks into count groups of near-equal size by recursive bisection along the longer side
proc split_sinks {sinks count} {
    if {$count <= 1} { return [list $sinks] }
    set xs {}
    set ys {}
    set located {}
    foreach sink $sinks {
        lassign [sink_location $sink] x y
        lappend xs $x
        lappend ys $y
        lappend located [list $x $y $sink]
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set located [lsort -integer -index $axis $located]
    set first_count [expr {$count / 2}]
    # Keep each side within the limit times its group count, so rounding never overfills a group
    global clone_fanout_limit
    set total [llength $sinks]
    set cut [expr {int(round(double($total) * $first_count / $count))}]
    set cut [expr {min($clone_fanout_limit * $first_count, max($total - $clone_fanout_limit * ($count - $first_count), $cut))}]
    set first [lmap item [lrange $located 0 [expr {$cut - 1}]] {lindex $item 2}]
    set second [lmap item [lrange $located $cut end] {lindex $item 2}]
    return [concat [split_sinks $first $first_count] [split_sinks $second [expr {$count - $first_count}]]]
}

proc centroid {sinks} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [sink_location $sink] x y
        incr sum_x $x
        incr sum_y $y
    }
    set n [llength $sinks]
    return [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
}

# Hang a group of sinks on a register output, with an inverter for the inverted ones
proc connect_group {group net name} {
    global block inverter_master
    set inverted {}
    foreach sink $group {
        lassign $sink object parity
        if {$parity} {
            lappend inverted $object
        } else {
            $object connect $net
        }
    }
    if {![llength $inverted]} return
    set inverter [odb::dbInst_create $block $inverter_master $name]
    $inverter setLocation {*}[centroid [lmap object $inverted {list $object 1}]]
    $inverter setPlacementStatus PLACED
    set inverted_net [odb::dbNet_create $block ${name}_y]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    foreach object $inverted {
        $object connect $inverted_net
    }
}

# Pick an instance name not yet in the block
# Nets take the name with a suffix (_qn, _y), because a Verilog netlist keeps nets and
# instances in one scope.
proc free_name {base} {
    global block
    set index 1
    while {[$block findInst $base$index] ne "NULL" || [$block findNet $base$index] ne "NULL"
           || [$block findNet ${base}${index}_qn] ne "NULL" || [$block findNet ${base}${index}_y] ne "NULL"} {
        incr index
    }
    return $base$index
}

# Split the sinks of one register over clones placed among them; return the clone count
proc split_register {inst} {
    global block clone_fanout_limit
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} { return 0 }
    # Hang SI back on QN first, since repair may have put it behind a buffer of the tree
    [$inst findITerm SI] connect $qn
    set tree {}
    set sinks [collect_sinks $qn 0 $inst]
    if {[llength $sinks] <= $clone_fanout_limit} { return 0 }

    # Remove the repeater tree
    set tree_nets [lmap repeater $tree {[output_iterm $repeater] getNet}]
    foreach repeater $tree {
        odb::dbInst_destroy $repeater
    }
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }
    foreach net $tree_nets {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }

    # Split the sinks by location, the group nearest the register staying on it
    set count [expr {int(ceil(double([llength $sinks]) / $clone_fanout_limit))}]
    set groups [split_sinks $sinks $count]
    set name [$inst getName]
    lassign [$inst getLocation] home_x home_y
    set nearest 0
    set best inf
    set index 0
    foreach group $groups {
        lassign [centroid $group] x y
        set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    set index 0
    foreach group $groups {
        if {$index == $nearest} {
            connect_group $group $qn [free_name ${name}_inv]
        } else {
            set clone_name [free_name ${name}_clone]
            set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
            set clone_net [odb::dbNet_create $block ${clone_name}_qn]
            foreach pin {CLK D SE} {
                [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$clone findITerm QN] connect $clone_net
            [$clone findITerm SI] connect $clone_net
            $clone setLocation {*}[centroid $group]
            $clone setPlacementStatus PLACED
            connect_group $group $clone_net [free_name ${clone_name}_inv]
        }
        incr index
    }
    return [expr {$count - 1}]
}

proc registers {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# Clone every register that drives more than the limit
# A clone loads the net at its D input once more, so a register that feeds cloned
# registers can pass the limit again. Passes repeat until none does.
for {set pass 1} {$pass <= 3} {incr pass} {
    set cloned 0
    set clones 0
    foreach inst [registers] {
        set added [split_register $inst]
        if {$added} {
            incr cloned
            incr clones $added
        }
    }
    puts "flow: pass $pass split $cloned registers into $clones clones"
    if {!$cloned} break
}

# Rebuild slew and load on the split nets
estimate_parasitics -placement
repair_design

# Size the drivers that the split left slow
# A clone starts as a copy of its register's SDFHx1 with up to 32 loads, and the gates
# behind it were sized for the unsplit net. Gate cloning stays off, so the sink count
# below is not disturbed.
repair_timing -setup -setup_margin 20 -skip_gate_cloning

# Check the sinks of every register after repair
set worst 0
set over 0
foreach inst [registers] {
    set tree {}
    set count [llength [collect_sinks [[$inst findITerm QN] getNet] 0 $inst]]
    set worst [expr {max($worst, $count)}]
    if {$count > $clone_fanout_limit} {
        incr over
        puts "flow: [$inst getName] drives $count sinks"
    }
}
puts "flow: at most $worst sinks on one register"
if {$over} {
    error "flow: $over registers drive more than $clone_fanout_limit sinks"
}
