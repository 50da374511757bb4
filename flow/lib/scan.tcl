# Scan flop replacement

# Replace each plain flop by its scan twin, keeping its name and nets.
# SE goes to the scan enable port and SI back to the flop's own QN until the chains
# are stitched, so QN carries the load of a chain link and no tie net is needed.
proc replace_scan_flops {} {
    global plain_flop_pattern scan_flop_format scan_enable_port
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $scan_enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp "^$plain_flop_pattern\$" $master -> drive vt]} continue
        set scan_master [$db findMaster [format $scan_flop_format $drive $vt]]
        if {$scan_master eq "NULL"} {
            error "flow: no scan flop for $master"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach pin {CLK D QN} {
            set net [dict get $nets $pin]
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable
        [$scan_inst findITerm SI] connect [dict get $nets QN]
        incr count
    }
    puts "flow: $count flops replaced by scan flops"
}

# Count flops that have no scan input
proc count_plain_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set sequential 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getName] in {CLK}} { set sequential 1 }
        }
        if {$sequential && [$master findMTerm SI] eq "NULL" && [$master findMTerm GCLK] eq "NULL"} {
            incr count
        }
    }
    return $count
}
