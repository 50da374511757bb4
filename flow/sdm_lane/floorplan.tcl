# Servo lane floorplan

# Measure cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Lay out the fixed outline
# The core is inset from the die, so the outer supply rails keep their vias.
set height [expr {$outline_rows * $row_height}]
set die_height [expr {$height + 2 * $core_margin}]
set die_width [expr {$outline_sites * $site_width}]
set width [expr {$die_width - 2 * $core_margin}]
set expected [expr {($cell_area * $cell_growth + $macro_area) / ($width * $height)}]
puts [format "flow: routed utilization expected at %.1f%%" [expr {100 * $expected}]]

# Find the macros
proc macro_size {inst orient} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set w [expr {double([$master getWidth]) / $dbu}]
    set h [expr {double([$master getHeight]) / $dbu}]
    if {$orient in {R90 R270 MXR90 MYR90}} {
        return [list $h $w]
    }
    return [list $w $h]
}

proc snap {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# Move a placed macro until its signal pins meet the tracks of a layer
# The SRAM pins are 24 nm M4 squares, and the router reaches them only where a track
# of the routing layer runs through them (at the pin centre) or ends on them (at the
# pin's low edge). The move goes the way given by direction, 1 or -1.
proc align_to_track {inst layer axis edge direction} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set pin NULL
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set pin $iterm; break }
    }
    set box [$pin getBBox]
    if {$axis eq "x"} {
        set low [$box xMin]
        set high [$box xMax]
    } else {
        set low [$box yMin]
        set high [$box yMax]
    }
    set at [expr {$edge eq "low" ? $low : ($low + $high) / 2}]
    set shift ""
    foreach track $tracks {
        set step [expr {$track - $at}]
        if {$step * $direction >= 0 && ($shift eq "" || abs($step) < abs($shift))} {
            set shift $step
        }
    }
    lassign [$inst getLocation] x y
    if {$axis eq "x"} { incr x $shift } else { incr y $shift }
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
}

set rro [instances_of $rro_master]
if {[llength $rro] != 1} {
    error "flow: expected one $rro_master, found [llength $rro]"
}
set taps {}
set logs {}
foreach inst [instances_of fakeram_256x64] {
    set name [$inst getName]
    if {$name in $tap_instances} { lappend taps $inst }
    if {$name in $log_instances} { lappend logs $inst }
}
if {[llength $taps] != 2 || [llength $logs] != 2} {
    error "flow: expected two tap and two log SRAMs, found [llength $taps] and [llength $logs]"
}
set taps [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps]
set logs [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $logs]

# Turn the macros before the outline is made
# The floorplan checks every macro against the core as it stands, and the RRO SRAM
# only fits once turned.
$rro setOrient $rro_orient
foreach inst $taps { $inst setOrient $tap_orient }
foreach inst $logs { $inst setOrient $log_orient }
puts [format "flow: cells %.0f um2, macros %.0f um2, outline %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]
set left $core_margin
set bottom $core_margin
set right [expr {$core_margin + $width}]
set top [expr {$core_margin + $height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "$left $bottom $right $top" -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place the RRO SRAM along the north edge
# It is flush with the north-west corner, so the rows east of it stay longer than the tap distance.
lassign [macro_size $rro $rro_orient] rro_width rro_height
set rro_y [expr {$bottom + [snap [expr {$height - $rro_height}] $row_height]}]
set east_rows [expr {$width - $rro_width - $macro_halo}]
if {$east_rows > 0 && $east_rows < $tap_distance} {
    error "flow: rows east of the RRO SRAM would be $east_rows um long"
}
place_macro -macro_name [$rro getName] -location "$left $rro_y" -orientation $rro_orient -exact

# Put the RRO pins on the M5 tracks and their south edges on an M4 track
# The pin via then lands with its cut on that M4 track, just south of the macro.
align_to_track $rro M5 x center 1
align_to_track $rro M4 y low -1
set rro_y [expr {double([lindex [$rro getLocation] 1]) / $dbu}]

# Stack the tap SRAMs at the west end below the RRO channel
# The channel under the RRO SRAM carries its south-facing pins clear of the tap SRAMs.
lassign [macro_size [lindex $taps 0] $tap_orient] tap_width tap_height
set stack_top [expr {$rro_y - $macro_channel}]
foreach inst [lreverse $taps] {
    set y [expr {$bottom + [snap [expr {$stack_top - $tap_height - $bottom}] $row_height]}]
    place_macro -macro_name [$inst getName] -location "$left $y" -orientation $tap_orient -exact
    align_to_track $inst M4 y center -1
    set y [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
    set stack_top [expr {$y - 2 * $macro_halo}]
}

# Stack the log SRAMs at the east end from the south edge
lassign [macro_size [lindex $logs 0] $log_orient] log_width log_height
set log_x [expr {$right - $log_width}]
set stack_bottom $bottom
foreach inst $logs {
    place_macro -macro_name [$inst getName] -location "$log_x $stack_bottom" -orientation $log_orient -exact
    align_to_track $inst M4 y center 1
    set stack_bottom [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
    set stack_bottom [expr {$bottom + ceil(($stack_bottom - $bottom + $log_height + 2 * $macro_halo) / $row_height) * $row_height}]
}
foreach inst [concat $rro $taps $logs] {
    $inst setPlacementStatus FIRM
}

# Cut rows around the macros and insert taps
# Rows shorter than the tap distance are dropped, since a cell there could lie too far from a tap.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $tap_distance
