# Layout picture, shape dump

source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(IMAGE_SHAPES) w]

proc put_box {out kind box} {
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write the die, cells, macros, stripes and pins
put_box $out die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
        put_box $out macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [$iterm getAvgXY] ok x y
            if {$ok} { puts $out "macro_pin $x $y $x $y" }
        }
    } elseif {[$master findMTerm SI] ne "NULL"} {
        put_box $out flop [$inst getBBox]
    } else {
        put_box $out cell [$inst getBBox]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {M5 M6 M7 M9}} { put_box $out $layer $box }
        }
    }
}
# Mark the clock tree and the scan-enable distribution when asked
# Each net is drawn as lines from its driver to the buffers, clock gates and macros
# that it feeds, and the buffers as marks. Register pins are left out.
proc put_net_lines {out kind net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {![llength $bterms]} return
        set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
        set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        lassign [$driver getAvgXY] ok x y
        set from [list $x $y]
    }
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![regexp {^(BUF|INV|ICG)} [$master getName]]} continue
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { puts $out "$kind [lindex $from 0] [lindex $from 1] $x $y" }
    }
}
if {[info exists ::env(IMAGE_CLASSES)]} {
    set repeater {^(BUF|INV)}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        put_net_lines $out clock_line $net
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [regexp $repeater [[[$driver getInst] getMaster] getName]]} {
            put_box $out clock_cell [[$driver getInst] getBBox]
        }
    }
    set pending [list [[$block findBTerm $scan_enable_port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        put_net_lines $out enable_line $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp $repeater [[$inst getMaster] getName]]} continue
            put_box $out enable_cell [$inst getBBox]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { put_box $out pin $box }
    }
}
close $out
