# Port hold report at FF

# Usage: PORT_HOLD_ODB=... PORT_HOLD_SPEF=... PORT_HOLD_REPORT=... openroad -exit -no_init scripts/report_port_hold.tcl
# One corner is loaded, as sign-off does, so that the fast report carries no slow latency.
set ::env(FLOW_DIR) [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set ::env(DESIGN) [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "sdm_lane"}]
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $platform_dir/liberty_suppressions.tcl

# Read the fast corner and the routed block
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libs FF] $macro_libs] {
    read_liberty $lib
}
read_db $::env(PORT_HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_HOLD_SPEF)

# Report the worst hold paths from the control ports and from a core port
set report $::env(PORT_HOLD_REPORT)
file delete $report
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
foreach {label ports} [list "AXI4-Lite inputs" $axi_inputs "ctrl_rst_n" [get_ports ctrl_rst_n] \
        "adc_data, core clock" [get_ports {adc_data[*]}]] {
    set handle [open $report a]
    puts $handle "==== $label, worst hold path at FF"
    close $handle
    report_checks -path_delay min -from $ports -format full_clock_expanded -digits 1 >> $report
    puts "port_hold: $label reported"
}
set handle [open $report a]
puts $handle "==== ten worst control-port hold endpoints at FF"
close $handle
report_checks -path_delay min -from [concat $axi_inputs [get_ports ctrl_rst_n]] -format end -digits 1 \
    -group_path_count 10 >> $report
puts "port_hold: wrote $report"

# Fail on a hold miss from a control port
set worst inf
foreach path [find_timing_paths -path_delay min -from [concat $axi_inputs [get_ports ctrl_rst_n]] -group_path_count 1] {
    set worst [expr {min($worst, [$path slack])}]
}
if {$worst eq "inf"} {
    error "port_hold: no hold path from the control ports"
}
puts [format "port_hold: worst control-port hold slack at FF %.1f ps" [expr {$worst * 1e12}]]
if {$worst < 0} {
    error "port_hold: control-port hold missed at FF"
}
