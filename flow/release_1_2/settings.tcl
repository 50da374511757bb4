# Release 1.2 implementation settings

# Scan enable distribution
# scan_en is held at 0 in functional mode and has a 10 ns shift cycle to settle, so
# its tree only has to meet the slew limit. These sizes are kept out of it.
set scan_enable_dont_use {BUFx4* BUFx5* BUFx6* BUFx8* BUFx10* BUFx12* BUFx16* BUFx24* INVx4* INVx5* INVx6* INVx8* INVx11* INVx13*}

# Clock-tree leaf buffers
set tree_leaf_buffer BUFx6f_ASAP7_75t_$primary_vt

# Keep the scan enable tree small while the resizer repairs it
proc repair_scan_enable {args} {
    global scan_enable_dont_use scan_enable_port
    set small [get_lib_cells [lmap pattern $scan_enable_dont_use {string cat */ $pattern}]]
    set_dont_use $small
    unset_case_analysis [get_ports $scan_enable_port]
    repair_design {*}$args
    set_case_analysis 0 [get_ports $scan_enable_port]
    unset_dont_use $small
    apply_dont_use
}
