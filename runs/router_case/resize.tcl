# One buffer resized in place

source $::env(FLOW_DIR)/lib/common.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)

# Load the fix stage's database with the recovery stage's settings
load_stage $::env(CASE_FROM)
source $block_dir/route.tcl
set block [ord::get_db_block]

# Resize the buffer in place
# wire5188 is the first cell of run 35's resize list, BUFx12f to BUFx4f. The output
# pin of BUFx4f covers x 0.199 to 0.414 um of the cell, that of BUFx12f 0.31 to 0.954 um.
set name wire5188
set size BUFx4f_ASAP7_75t_R
set inst [$block findInst $name]
set location [$inst getLocation]
set was [[$inst getMaster] getName]
replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
if {[$inst getLocation] ne $location} {
    error "flow: router_case $name moved"
}
puts "flow: router_case $name $was to [[$inst getMaster] getName] at $location"

# List its nets and their wires
set nets {}
foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend nets $net
    puts "flow: router_case net [$net getName] pin [[$iterm getMTerm] getName], wire [expr {[$net getWire] ne "NULL"}]"
}

# Write the resized database with the old wires
if {$::env(CASE_STEP) eq "keep"} {
    save_stage $::env(CASE_TO)
    puts "flow: router_case done"
    exit
}

# Route its nets again as the recovery stage did
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
pin_access
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $reports/congestion_$::env(CASE_TO).rpt
detailed_route -output_drc $reports/$::env(CASE_TO)_drc.rpt -verbose 1
foreach net $nets {
    puts "flow: router_case net [$net getName] wire [expr {[$net getWire] ne "NULL"}]"
}

# Write before and after extraction
save_stage $::env(CASE_TO)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
save_stage $::env(CASE_TO)_extracted
puts "flow: router_case done"
