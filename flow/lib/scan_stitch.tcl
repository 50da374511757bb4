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
    global scan_enable_port primary_vt
    set block [ord::get_db_block]
    set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_vt]
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set enable [[$block findBTerm $scan_enable_port] getNet]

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
        set order [snake_band $band $width [$core xMin]]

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

        # Drive the scan output through a port buffer of its own
        # The buffer that held the port low goes with its tie cell, and sign-off wants a
        # buffer between every switching port and the logic.
        release_scan_output $out_port
        set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer$chain"]
        set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        [$port_buffer findITerm A] connect $previous
        [$port_buffer findITerm Y] connect $port_net
        $out_port connect $port_net
        set pin_box [[lindex [$out_port getBPins] 0] getBBox]
        set buffer_x [expr {max([$core xMin], min([$core xMax] - $dbu, [$pin_box xMin]))}]
        set buffer_y [expr {max([$core yMin], min([$core yMax] - $dbu, [$pin_box yMin]))}]
        $port_buffer setLocation $buffer_x $buffer_y
        $port_buffer setPlacementStatus PLACED

        lassign [[lindex $order 0] getLocation] start_x start_y
        lassign [[lindex $order end] getLocation] end_x end_y
        puts [format "flow: chain %2d, %d flops, from (%.1f, %.1f) to (%.1f, %.1f) um" $chain $length \
            [expr {double($start_x) / $dbu}] [expr {double($start_y) / $dbu}] \
            [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu}]]
    }
    puts "flow: $total scan flops stitched into $chains chains"
}
