# Scan chain stitching

# Order the scan flops of one band in columns, south to north and back
proc snake_band {band column_width origin} {
    set keyed {}
    foreach flop $band {
        lassign $flop inst x y
        set column [expr {int(($x - $origin) / $column_width)}]
        set rise [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $inst $column $rise $x]
    }
    set keyed [lsort -integer -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    return [lmap item $keyed {lindex $item 0}]
}

# Put a lockup latch between two segments of a chain
# The latch opens while the launching branch's clock is low, so the next segment's first
# flop sees new data half a shift cycle after the launch, whatever the skew between
# the two branches.
proc insert_lockup_latch {block previous clock name anchor} {
    global lockup_master
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock
    [$latch findITerm Q] connect $out
    lassign [$anchor getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $out
}

# Link the scan inputs of an ordered list of flops, starting from one net
proc link_scan_flops {block order previous} {
    global scan_enable_port
    set enable [[$block findBTerm $scan_enable_port] getNet]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set se [$inst findITerm SE]
        if {[$se getNet] eq "NULL"} {
            $se connect $enable
        }
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# Remove the port buffer and tie cell that hold a scan output low
proc release_scan_output {bterm} {
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|HB|TIE)} $master]} {
            error "flow: [$bterm getName] is driven by [$driver getName] ($master)"
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Stitch every scan flop into chains of balanced length by location
# Chain i takes the i-th band of flops from the south edge, counted by flops rather
# than by height, and runs west to east through it. Every SI is moved, so the flops that
# were left looping on their own QN, clones included, all land on a chain.
proc stitch_scan_chains {chains column_width} {
    global primary_vt
    set block [ord::get_db_block]
    set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set latches 0

    # Collect scan flops
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set total [llength $flops]
    if {$total < $chains} {
        error "flow: $total scan flops for $chains chains"
    }

    # Cut into bands
    set flops [lsort -integer -index 2 $flops]
    set short [expr {$total / $chains}]
    set long_chains [expr {$total % $chains}]
    set first 0
    set width [expr {round($column_width * $dbu)}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {$short + ($chain < $long_chains)}]
        set band [lrange $flops $first [expr {$first + $length - 1}]]
        incr first $length

        # Link scan_in, SI to QN, and scan_out
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            error "flow: no scan ports for chain $chain"
        }
        set previous [$in_port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $in_port connect $previous
        }

        # Give each clock branch of the band a segment of its own
        # Segments run west to east and back in turn, so no link crosses the band twice.
        set branches [dict create]
        foreach flop $band {
            dict lappend branches [[[[lindex $flop 0] findITerm CLK] getNet] getName] $flop
        }
        set segment 0
        set order {}
        foreach clock [lsort [dict keys $branches]] {
            set segment_order [snake_band [dict get $branches $clock] $width [$core xMin]]
            if {$segment % 2} {
                set segment_order [lreverse $segment_order]
            }
            if {$segment > 0} {
                set last [lindex $order end]
                set previous [insert_lockup_latch $block $previous [[$last findITerm CLK] getNet] \
                    "scan_lockup${chain}_$segment" $last]
                incr latches
            }
            set previous [link_scan_flops $block $segment_order $previous]
            lappend order {*}$segment_order
            incr segment
        }

        # Drive the scan output through a port buffer of its own
        # The buffer that held the port low goes with its tie cell, and sign-off wants a
        # buffer between every switching port and the logic. The buffer sits at the last
        # flop and drives the long wire to the port, so that the flop, which may be on a
        # critical path, sees only a short link.
        release_scan_output $out_port
        set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer$chain"]
        set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        [$port_buffer findITerm A] connect $previous
        [$port_buffer findITerm Y] connect $port_net
        $out_port connect $port_net
        $port_buffer setLocation {*}[[lindex $order end] getLocation]
        $port_buffer setPlacementStatus PLACED

        lassign [[lindex $order 0] getLocation] start_x start_y
        lassign [[lindex $order end] getLocation] end_x end_y
        puts [format "flow: chain %2d, %d flops in %d segments, from (%.1f, %.1f) to (%.1f, %.1f) um" $chain $length \
            $segment [expr {double($start_x) / $dbu}] [expr {double($start_y) / $dbu}] \
            [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu}]]
    }
    puts "flow: $total scan flops stitched into $chains chains with $latches lockup latches"
}

# Walk a chain from its scan input to its port buffer
# Returns the flops, lockup latches and port buffer in shift order.
proc scan_chain_elements {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"
                || ($pin eq "D" && [string match scan_lockup* [$inst getName]])
                || ($pin eq "A" && [string match scan_out_buffer* [$inst getName]])} {
                set next $inst
                break
            }
        }
        if {$next eq "NULL"} {
            error "flow: chain $chain stops at net [$net getName]"
        }
        lappend elements $next
        if {[string match scan_out_buffer* [$next getName]]} {
            return $elements
        }
        set out [expr {[$next findITerm SI] ne "NULL" ? "QN" : "Q"}]
        set net [[$next findITerm $out] getNet]
        if {[llength $elements] > [llength [$block getInsts]]} {
            error "flow: chain $chain loops"
        }
    }
}

# Order flops by leaf clock net, nearest first
# Each leaf's flops are taken together, so that most links join flops that the tree
# clocks at the same moment and need no hold buffer.
proc order_by_leaf {flops x y} {
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order {}
    while {[dict size $leaves]} {
        set best inf
        dict for {leaf members} $leaves {
            foreach flop $members {
                lassign [$flop getLocation] flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $leaf
                }
            }
        }
        set members [dict get $leaves $nearest]
        dict unset leaves $nearest
        while {[llength $members]} {
            set best inf
            set index 0
            foreach flop $members {
                lassign [$flop getLocation] flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set pick $index
                }
                incr index
            }
            set flop [lindex $members $pick]
            set members [lreplace $members $pick $pick]
            lappend order $flop
            lassign [$flop getLocation] x y
        }
    }
    return $order
}

# Reorder every chain by leaf clock net once the tree is built
# Segments, their lockup latches and the chain lengths stay; only the order inside a
# segment changes, and each lockup latch and port buffer moves to its segment's new
# last flop.
proc reorder_scan_chains {chains} {
    set block [ord::get_db_block]
    set before 0
    set after 0
    set moved_latches 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        set previous [$port getNet]
        set box [[lindex [$port getBPins] 0] getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set segment {}
        foreach element [scan_chain_elements $block $chain] {
            if {[$element findITerm SI] ne "NULL"} {
                lappend segment $element
                continue
            }
            incr before [leaf_changes $segment]
            set order [order_by_leaf $segment $x $y]
            incr after [leaf_changes $order]
            set previous [link_scan_flops $block $order $previous]
            set input [expr {[string match scan_lockup* [$element getName]] ? "D" : "A"}]
            [$element findITerm $input] disconnect
            [$element findITerm $input] connect $previous
            set last [lindex $order end]
            lassign [$last getLocation] x y
            $element setLocation $x $y
            $element setPlacementStatus PLACED
            if {$input eq "D"} {
                # The latch moves to the segment's new last flop and takes that flop's leaf
                # clock net. On the leaf that the tree gave it where it stood before, it
                # hung up to 135 um from its buffer, with 110.7 ps of clock slew at TT.
                set clock_pin [$element findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect [[$last findITerm CLK] getNet]
                incr moved_latches
                set previous [[$element findITerm Q] getNet]
            }
            set segment {}
        }
    }
    puts "flow: scan links between leaf clock nets $before before reordering, $after after"
    puts "flow: $moved_latches lockup latches moved to the leaf clock net of their launching flop"
}

# Count the links of an ordered segment that join two leaf clock nets
proc leaf_changes {order} {
    set changes 0
    set last ""
    foreach flop $order {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$last ne "" && $leaf ne $last} { incr changes }
        set last $leaf
    }
    return $changes
}
