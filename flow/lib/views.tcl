# Hand-off views

source $::env(FLOW_DIR)/lib/common.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)
set views $build/views
file mkdir $views
set step $::env(VIEWS_STEP)
set ::clock_tree_built 1

if {$step eq "physical"} {
    # Load the final block
    load_stage final
    source $block_dir/route.tcl
    set block [ord::get_db_block]

    # Write the abstract
    # Every layer that the block uses becomes one obstruction over the whole outline,
    # so the top routes nothing across the block below M8 and meets the pins at its edge.
    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set handle [open $lef]
    set pins [regexp -all -line {^\s*PIN\s} [read $handle]]
    close $handle
    set ports [llength [$block getBTerms]]
    puts "views: $lef has $pins pins for $ports block terminals"

    # Write the netlist without fill and taps
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
                lappend physical_only [$master getName]
            }
        }
    }
    set netlist $views/$design.v
    write_verilog -remove_cells $physical_only $netlist
    puts "views: wrote $netlist without [llength $physical_only] physical-only masters"

    # Write the functional constraints as read
    set sdc $views/$design.sdc
    write_sdc -no_timestamp $sdc
    puts "views: wrote $sdc"

} elseif {$step eq "extract"} {
    # Load the final block
    load_stage final
    source $block_dir/route.tcl
    set block [ord::get_db_block]

    # Count the routed signal nets
    # The extractor only warns when it finds no wire (RCX-0107), and write_spef then
    # writes no file with only a note (RCX-0134), so an unrouted database is stopped here.
    set routed 0
    set open {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] ne "NULL"} {
            incr routed
        } else {
            lappend open [$net getName]
        }
    }
    puts "views: $routed signal nets routed, [llength $open] with several pins and no wire"
    if {$routed == 0} {
        error "views: the database has no detailed wires, so there is nothing to extract"
    }
    foreach name [lrange $open 0 9] {
        puts "views: net $name has no wire and gets no parasitics"
    }

    # Extract
    # ASAP7 has one set of extraction rules, so the SS and FF files hold the same RC.
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner {ss ff} {
        set spef $views/$design.$corner.spef
        write_spef $spef
        if {![file exists $spef]} {
            error "views: write_spef wrote no $spef"
        }
        set handle [open $spef]
        set annotated [regexp -all -line {^\*D_NET\s} [read $handle]]
        close $handle
        puts "views: $spef has $annotated nets"
    }

} elseif {$step eq "timing"} {
    # Read one corner only
    # With several corners loaded, write_timing_model gives the fast view the slow
    # clock-to-output, which hides hold misses at the top.
    set corner $::env(VIEWS_CORNER)
    set mode $::env(VIEWS_MODE)
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat [corner_libs [string toupper $corner]] $macro_libs] {
        read_liberty $lib
    }
    read_db $build/final.odb
    source $block_dir/route.tcl

    # Annotate the wires
    # VIEWS_PARASITICS=placement is for a database without detailed wires. The
    # platform's wire RC is needed before the SDC, which sets it only at its end.
    source $platform_dir/setRC.tcl
    set parasitics $::env(VIEWS_PARASITICS)
    set spef $views/$design.$corner.spef
    if {$parasitics eq "spef"} {
        read_spef $spef
    } else {
        puts "views: $mode $corner parasitics estimated from placement, not extracted"
        estimate_parasitics -placement
    }

    # Read the model constraints
    # The sign-off SDC defines ctrl_clk at the gate inside the block, and
    # write_timing_model makes arcs only for clocks defined at a port. The model SDC
    # leaves ctrl_clk out, so the control registers take core_clk through the gate and
    # every control port is referred to clk. It goes through the functional SDC's guard
    # against patterns that match nothing.
    set ::env(SDC_FUNC) $::env(SDC_VIEWS)
    read_constraints
    set_propagated_clock [all_clocks]
    if {[llength [all_clocks]] != 1} {
        error "views: the model constraints define [llength [all_clocks]] clocks, expected core_clk alone"
    }

    # Annotate again after the SDC's loads
    if {$parasitics eq "spef"} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }

    # Show the clock port drivers as the timer holds them
    # write_timing_model adds the clock port's driving cell to every arc (about 25 ps),
    # so the model SDC drives every input but clk.
    proc clock_ports {} {
        set names {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                if {[get_ports -quiet [get_full_name $source]] ne ""} {
                    lappend names [get_full_name $source]
                }
            }
        }
        return $names
    }
    set held $build/views_$mode.$corner.sdc
    write_sdc -no_timestamp $held
    set handle [open $held]
    set text [read $handle]
    close $handle
    set lines [split $text \n]
    set driven [llength [lsearch -all $lines {set_driving_cell *}]]
    foreach port [clock_ports] {
        set drivers 0
        foreach line [lsearch -all -inline $lines {set_driving_cell *}] {
            if {[string first "get_ports {$port}\]" $line] >= 0} {
                incr drivers
            }
        }
        puts "views: clock port $port has $drivers driving cells, $driven ports have one"
        if {$drivers} {
            error "views: clock port $port still has a driving cell"
        }
    }

    # Show one core and one control output path
    # The model SDC sets no port delays, so the paths are unconstrained.
    foreach port {wedge_valid s_axi_rvalid} {
        report_checks -unconstrained -path_delay max -format full_clock_expanded -fields {slew} \
            -digits 1 -to [get_ports $port]
    }

    # Find the ports whose arcs pass through an SRAM
    # The SRAMs have a typical view only, so these arcs are estimates at both corners.
    set on_sram {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set inputs [get_pins -quiet $name/* -filter "direction == input"]
        set outputs [get_pins -quiet $name/* -filter "direction == output"]
        set reached {}
        if {[llength $inputs]} {
            set reached [concat $reached [get_fanin -to $inputs -startpoints_only -flat]]
        }
        if {[llength $outputs]} {
            set reached [concat $reached [get_fanout -from $outputs -endpoints_only -flat]]
        }
        foreach pin $reached {
            set port [get_full_name $pin]
            if {[get_ports -quiet $port] ne "" && $port ni [clock_ports] && $port ni $on_sram} {
                lappend on_sram $port
            }
        }
    }
    puts "views: [llength $on_sram] ports have arcs through an SRAM"
    foreach port [lsort -dictionary $on_sram] {
        puts "views: $port has an estimated arc through a typical-only SRAM model"
    }

    # Write the model
    set lib $views/$design.[expr {$mode eq "func" ? "" : "$mode."}]$corner.lib
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $lib

    # Mark the model as generated
    set note "Generated by make views-lib (flow/lib/views.tcl), $mode mode, [string toupper $corner] cells"
    append note ", parasitics from [expr {$parasitics eq "spef" ? "the extracted SPEF" : "placement estimates"}]."
    if {$mode eq "func"} {
        append note " Control port arcs refer to the clk edge at which ctrl_phase opens the control-clock gate, every second edge."
    } else {
        append note " The control-clock gate is open in shift, so control port arcs refer to every clk edge."
    }
    if {[llength $on_sram]} {
        append note " The arcs of [join [lsort -dictionary $on_sram] {, }] pass through typical-only SRAM models and are estimates."
    }
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
        error "views: $lib has no library comment to fill"
    }
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
    puts "views: wrote $lib"

} else {
    error "views: unknown step $step"
}
