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
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { put_box $out pin $box }
    }
}
close $out
