# Servo lane pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# List the tracks of a layer that are clear of supply stripes at both ends
# Horizontal layers are checked at the west and east edges, vertical ones at the south and north edges.
proc free_tracks {layer_name} {
    global block tech die
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {$horizontal} {
                    lappend spans [list [$box yMin] [$box yMax]]
                } else {
                    lappend spans [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set free {}
    foreach track $tracks {
        set clear 1
        foreach span $spans {
            lassign $span low high
            if {$track + $clearance > $low && $track - $clearance < $high} {
                set clear 0
                break
            }
        }
        if {$clear} { lappend free $track }
    }
    return $free
}

proc pin_size {layer_name} {
    global tech dbu
    set layer [$tech findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set length [expr {max(4 * $width, 0.2)}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [list $length $width]
    }
    return [list $width $length]
}

# Place pins along the south or north edge from a start position, alternating layers
proc place_row {pins edge layers start pitch direction} {
    global die dbu free
    set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
    set cursor [expr {round($start * $dbu)}]
    set step [expr {round($pitch * $dbu)}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set candidates [dict get $free $layer]
        if {$direction > 0} {
            set at [lsearch -integer -sorted -bisect $candidates [expr {$cursor - 1}]]
            set chosen [lindex $candidates [expr {$at + 1}]]
        } else {
            set at [lsearch -integer -sorted -bisect $candidates $cursor]
            set chosen [lindex $candidates $at]
        }
        if {$chosen eq ""} {
            error "flow: no free $layer track for $pin"
        }
        place_pin -pin_name $pin -layer $layer -location [list [expr {double($chosen) / $dbu}] [expr {double($y) / $dbu}]] \
            -pin_size [pin_size $layer] -force_to_die_boundary
        set cursor [expr {$chosen + $direction * $step}]
        incr index
    }
}

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Find free tracks
set free {}
foreach layer [lsort -unique [concat $side_pin_layer $end_pin_layers]] {
    dict set free $layer [lsort -integer -unique [free_tracks $layer]]
}

# Place the buses on the west and east edges
# Bit i of a bus leaves at the height where it enters, so two lanes abut straight through.
set step [expr {round($bus_pin_pitch * $dbu)}]
set picks {}
foreach track [dict get $free $side_pin_layer] {
    if {![llength $picks] || $track >= [lindex $picks end] + $step} {
        lappend picks $track
    }
}
set centre [expr {([$die yMin] + [$die yMax]) / 2}]
set first [lsearch -integer -sorted -bisect $picks $centre]
set first [expr {max(0, $first - 144)}]
set slots [lrange $picks $first [expr {$first + 287}]]
if {[llength $slots] != 288} {
    error "flow: only [llength $slots] bus slots on $side_pin_layer"
}
set west_east {}
for {set i 0} {$i < 144} {incr i} {
    lappend west_east "fmt_in_data\[$i\]" "dram_out_data\[$i\]" "fmt_out_data\[$i\]" "dram_in_data\[$i\]"
}
set size [pin_size $side_pin_layer]
set index 0
foreach {west_a east_a west_b east_b} $west_east {
    foreach {west east} [list $west_a $east_a $west_b $east_b] {
        set y [expr {double([lindex $slots $index]) / $dbu}]
        place_pin -pin_name $west -layer $side_pin_layer -location [list [expr {[$die xMin] / $dbu}] $y] \
            -pin_size $size -force_to_die_boundary
        place_pin -pin_name $east -layer $side_pin_layer -location [list [expr {double([$die xMax]) / $dbu}] $y] \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Place the ADC pins at the middle of the north edge
set adc_pins [concat [bus_bits adc_data 12] adc_servo_gate]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set adc_start [expr {$width / 2 - [llength $adc_pins] * $end_pin_pitch / 2}]
place_row $adc_pins north $end_pin_layers $adc_start $end_pin_pitch 1

# Place clock and resets at the middle of the south edge, results west of them and control east
set centre_pins {clk rst_n ctrl_phase ctrl_rst_n}
set centre_start [expr {$width / 2 - [llength $centre_pins] * $end_pin_pitch / 2}]
place_row $centre_pins south $end_pin_layers $centre_start $end_pin_pitch 1
set result_pins [concat wedge_ready wedge_valid [lreverse [bus_bits wedge_data 96]] [lreverse [bus_bits scan_in 16]]]
place_row $result_pins south $end_pin_layers [expr {$centre_start - $end_pin_pitch}] $end_pin_pitch -1
set control_pins [concat [bus_bits s_axi_awaddr 16] s_axi_awvalid s_axi_awready [bus_bits s_axi_wdata 32] \
    [bus_bits s_axi_wstrb 4] s_axi_wvalid s_axi_wready [bus_bits s_axi_bresp 2] s_axi_bvalid s_axi_bready \
    [bus_bits s_axi_araddr 16] s_axi_arvalid s_axi_arready [bus_bits s_axi_rdata 32] [bus_bits s_axi_rresp 2] \
    s_axi_rvalid s_axi_rready scan_en [bus_bits scan_out 16]]
place_row $control_pins south $end_pin_layers [expr {$centre_start + [llength $centre_pins] * $end_pin_pitch}] $end_pin_pitch 1

# Every pin must be placed
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "flow: pin [$bterm getName] not placed"
        incr unplaced
    }
}
if {$unplaced} {
    error "flow: $unplaced pins not placed"
}
