# Loads of scan_en by kind, and the hold and setup of each in shift

# Usage: SE_ODB=... SE_SPEF=... SE_CORNER=SS|FF SE_REPORT=... [SE_SDC=...] \
#            openroad -exit -no_init scripts/scan_enable_loads.tcl
# Reads one corner as make scan-enable-timing does: the shift constraints with the case
# analysis on scan_en lifted and the budget of every other shift input, unless SE_SDC
# names constraints that already time scan_en. Every pin that the scan_en port net or
# its buffer tree reaches is listed with its kind, the number of buffers between it and
# the port, its distance from the port pin, and the worst setup and hold slack of the
# timing checks that scan_en reaches through it. A report, not a check: it never fails
# on a slack.
set ::env(FLOW_DIR) [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set ::env(DESIGN) [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "sdm_lane"}]
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $platform_dir/liberty_suppressions.tcl
set corner $::env(SE_CORNER)
set own_sdc [info exists ::env(SE_SDC)]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $::env(SE_ODB)
set ::clock_tree_built 1

# Read the wires ahead of the constraints, as sign-off does, because the port budgets
# take their reference register from the clock arrivals at that moment
read_spef $::env(SE_SPEF)
if {$own_sdc} {
    read_sdc $::env(SE_SDC)
} else {
    read_sdc constraints/sdm_lane.shift.sdc
}
set_propagated_clock [all_clocks]
if {!$own_sdc} {
    unset_case_analysis [get_ports $scan_enable_port]
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max 2000 [get_ports $scan_enable_port]
    set_input_delay {*}$outside -min 0 [get_ports $scan_enable_port]
}

# Walk the port net and its buffers
set block [ord::get_db_block]
set bterm [$block findBTerm $scan_enable_port]
set port_box [[lindex [$bterm getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set dbu [$block getDbUnitsPerMicron]
set port_masters [dict create]
foreach iterm [[$bterm getNet] getITerms] {
    dict incr port_masters "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
}
puts "scan_enable_loads: on the port net: [join [lmap {key count} $port_masters {string cat $count { } $key}] {, }]"
set pending [list [list [$bterm getNet] 0]]
set loads {}
while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            continue
        }
        lappend loads [list $iterm $net $depth]
    }
}

# Kind of a load pin
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]
    if {[regexp {^SDF} $master] && $pin eq "SE"} { return "scan flop SE" }
    if {[regexp {^ICG} $master]} {
        if {[string match *u_ctrl_gate* $name]} { return "control-clock gate $pin" }
        return "clock gate $pin"
    }
    if {[regexp {^fakeram} $master]} { return "SRAM $pin" }
    # A gate that scan_en closes: name the SRAM pin that it drives, through buffers
    set nets {}
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach sink [$net getITerms] {
                if {[$sink isOutputSignal]} continue
                set sink_master [[$sink getInst] getMaster]
                if {[$sink_master isBlock]} {
                    return "SRAM [[$sink getMTerm] getName] gate"
                }
                if {[regexp {^(BUF|INV)} [$sink_master getName]]} {
                    lappend next [[[$sink getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return "logic $master/$pin"
}

# Worst slack of each kind at every endpoint of scan_en, found once
set worst_at [dict create max [dict create] min [dict create]]
foreach kind {max min} {
    foreach path [find_timing_paths -path_delay $kind -from [get_ports $scan_enable_port] \
            -group_path_count 1000000 -endpoint_path_count 1] {
        dict set worst_at $kind [get_full_name [$path pin]] [$path slack]
    }
}

# Worst slack through a load pin: the pin's own check where it is an endpoint, else
# the worst path through it (the gates ahead of the SRAM chip enables)
proc worst_through {pin_name kind} {
    global worst_at scan_enable_port
    if {[dict exists $worst_at $kind $pin_name]} {
        return [list [dict get $worst_at $kind $pin_name] $pin_name]
    }
    set paths [find_timing_paths -path_delay $kind -from [get_ports $scan_enable_port] \
        -through [get_pins $pin_name] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return [list "" "-"] }
    set path [lindex $paths 0]
    return [list [$path slack] [get_full_name [$path pin]]]
}

set report $::env(SE_REPORT)
set handle [open $report w]
puts $handle "# scan_en loads at $corner on $::env(SE_ODB)"
puts $handle [format "# port pin at (%.2f, %.2f) um" [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]]
puts $handle "# pin, kind, buffers from the port, distance from the port pin (um, Manhattan), worst setup (ps), worst hold (ps), endpoint of the worst hold"
set summary [dict create]
foreach entry $loads {
    lassign $entry iterm net depth
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set kind [load_kind $iterm]
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - $port_x) + abs($y - $port_y)) / $dbu}]
    set pin_name [get_full_name [get_pins $name]]
    lassign [worst_through $pin_name max] setup -
    lassign [worst_through $pin_name min] hold endpoint
    set setup_ps [expr {$setup eq "" ? "untimed" : [format %.1f [expr {$setup * 1e12}]]}]
    set hold_ps [expr {$hold eq "" ? "untimed" : [format %.1f [expr {$hold * 1e12}]]}]
    puts $handle [format "%s, %s, %d, %.1f, %s, %s, %s" $name $kind $depth $distance $setup_ps $hold_ps $endpoint]
    set group "$kind at depth [expr {$depth == 0 ? {0 (port net)} : {1 or more}}]"
    if {![dict exists $summary $group]} {
        dict set summary $group [dict create count 0 untimed 0 worst_setup inf worst_hold inf missed 0]
    }
    dict with summary $group {
        incr count
        if {$setup_ps eq "untimed" || $hold_ps eq "untimed"} { incr untimed }
        if {$setup_ps ne "untimed"} { set worst_setup [expr {min($worst_setup, $setup_ps)}] }
        if {$hold_ps ne "untimed"} {
            set worst_hold [expr {min($worst_hold, $hold_ps)}]
            if {$hold_ps < 0} { incr missed }
        }
    }
}
close $handle
dict for {group figures} $summary {
    dict with figures {
        puts [format "scan_enable_loads: %s at %s: %d pins, %d untimed, worst setup %s ps, worst hold %s ps, %d miss hold" \
            $group $corner $count $untimed $worst_setup $worst_hold $missed]
    }
}
puts "scan_enable_loads: [llength $loads] load pins, wrote $report"
