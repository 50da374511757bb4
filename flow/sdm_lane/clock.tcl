# Servo lane clock network

# Find the clock gates
set gate_master ICGx2_ASAP7_75t_L
set gates {}
foreach gate {u_ctrl_gate u_dsp_gate u_post_gate} {
    set found {}
    foreach inst [instances_of $gate_master] {
        if {[string match "*$gate*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "flow: expected one $gate_master for $gate, found [llength $found]"
    }
    lappend gates [lindex $found 0]
}
puts "flow: clock gates [lmap gate $gates {$gate getName}]"

# Check that ctrl_clk starts at the control-clock gate
set ctrl_source [sta::get_full_name [lindex [[sta::find_clock ctrl_clk] sources] 0]]
if {$ctrl_source ne "[[lindex $gates 0] getName]/GCLK"} {
    error "flow: ctrl_clk is defined on $ctrl_source"
}

# Estimate clock wires on M5
# The platform's clock estimate assumes 51 ohm/um, far above the M5 and M6 that the tree will use.
set_wire_rc -clock -layer M5
