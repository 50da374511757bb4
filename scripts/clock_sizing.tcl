# Clock-tree buffer sizes on a routed lane

source $::env(FLOW_DIR)/lib/common.tcl

# Read one corner with the extracted wires
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set corner $::env(SIZING_CORNER)
foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }
read_db $::env(SIZING_ODB)
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SIZING_SPEF)
set block [ord::get_db_block]

# Find the tree buffers and their level above the registers
# Level 1 drives register clock pins, level 2 drives level 1, and so on.
set level [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getInst] ne $inst} {
            dict set level [$inst getName] 1
            break
        }
    }
}
set changed 1
while {$changed} {
    set changed 0
    foreach name [dict keys $level] {
        set inst [$block findInst $name]
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "NULL"} continue
        set driver [$input getFirstOutput]
        if {$driver eq "NULL"} continue
        set upper [$driver getInst]
        if {![regexp {^BUF} [[$upper getMaster] getName]]} continue
        set up [expr {[dict get $level $name] + 1}]
        if {![dict exists $level [$upper getName]] || [dict get $level [$upper getName]] < $up} {
            dict set level [$upper getName] $up
            set changed 1
        }
    }
}

# Report the loads and edges of each level
proc level_figures {level number} {
    set loads {}
    set slews {}
    set masters {}
    foreach name [dict keys $level] {
        if {[dict get $level $name] != $number} continue
        set pin [get_pins $name/Y]
        set net [get_nets -of_objects $pin]
        lappend loads [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
        foreach sink [get_pins -of_objects $net -filter "direction == input"] {
            lappend slews [get_property $sink slew_max]
        }
        dict incr masters [get_property [get_cells $name] ref_name]
    }
    set loads [lsort -real $loads]
    return [list [llength $loads] $masters [lindex $loads 0] [lindex $loads end] \
        [lindex $loads [expr {[llength $loads] / 2}]] [tcl::mathfunc::max {*}$slews]]
}
proc report_levels {label level} {
    set top [tcl::mathfunc::max {*}[dict values $level]]
    for {set number 1} {$number <= $top} {incr number} {
        lassign [level_figures $level $number] count masters low high middle slew
        puts [format "clock_sizing %s: level %d, %d buffers %s, load %.1f to %.1f fF (median %.1f), worst slew at its loads %.1f ps" \
            $label $number $count $masters $low $high $middle $slew]
    }
    set worst 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    puts [format "clock_sizing %s: worst register clock-pin slew %.1f ps" $label $worst]
    foreach clock {core_clk ctrl_clk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        puts [format "clock_sizing %s: %s register clock arrival %.1f to %.1f ps, spread %.1f ps over %d pins" \
            $label $clock [lindex $arrivals 0] [lindex $arrivals end] \
            [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals]]
    }
}

# Resize every buffer of a level in place
proc resize_level {level number size} {
    foreach name [dict keys $level] {
        if {[dict get $level $name] != $number} continue
        set master [get_property [get_cells $name] ref_name]
        regsub {^BUFx[0-9]+f?} $master $size target
        replace_cell $name $target
    }
}

# Time the tree as built, then each sizing case
report_levels "$corner as built" $level
foreach case $::env(SIZING_CASES) {
    lassign [split $case :] number size
    resize_level $level $number $size
    report_levels "$corner after level $number to $size" $level
}
