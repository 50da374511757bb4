# Servo lane block settings

set design sdm_lane
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Libraries
set vt_tags {L R SL}
set primary_vt L
set macro_masters {fakeram7_2048x39 fakeram_256x64}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set pin_via_lef [file join [file dirname [file normalize [info script]]] rro_pin_via.lef]
set cell_lefs {}
foreach vt $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# Map one corner tag (SS, FF, TT) to the Liberty files of every flavour
proc corner_libs {corner} {
    global lib_dir vt_tags
    set files {}
    foreach vt $vt_tags {
        foreach group {AO_ INVBUF_ OA_ SIMPLE_} stamp {211120 220122 211120 211120} {
            lappend files $lib_dir/asap7sc7p5t_${group}${vt}VT_${corner}_nldm_${stamp}.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

# Synthesis
set synth_corner SS
set synth_period_ps 1000
# DFFHQx4 has no scan twin, and FAx1 chains were slow at this clock.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* FAx1_*}
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.9

# Scan
set plain_flop_pattern {DFFHQNx([0-9])_ASAP7_75t_(.*)}
set scan_flop_format {SDFHx%s_ASAP7_75t_%s}
set scan_enable_port scan_en
set scan_chains 16

# Floorplan
# The outline is fixed with the RTL: 472 rows and 3,840 sites of die width.
set outline_rows 472
set outline_sites 3840
# Standard-cell growth from the scan netlist to the routed block, as measured
set cell_growth 1.093
set target_utilization 0.52
set aspect_limits {1.55 1.65}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 1.08
set macro_halo 2.0
set macro_channel 8.0
set tap_master TAPCELL_ASAP7_75t_$primary_vt
set tap_distance 25
set rro_master fakeram7_2048x39
set rro_orient R90
set tap_instances {u_tap_memory.u_tap0 u_tap_memory.u_tap1}
set tap_orient MY
set log_instances {u_log_memory.u_log0 u_log_memory.u_log1}
set log_orient R0

# Pins
set side_pin_layer M6
set end_pin_layers {M5 M7}
set bus_pin_pitch 0.128
set end_pin_pitch 0.576

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set supply_pin_layer M9

# Placement
set place_density 0.60
set clone_fanout_limit 32
set placement_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* FAx1_*}
