# Recovery sizes on the fix stage's wires

read_db $::env(FLOW_BUILD)/$::env(CASE_FROM).odb
set block [ord::get_db_block]
set db [ord::get_db]

# Apply every size of run 35's list, nets left as routed
# Names are taken as the database spells them, one cell a line, because a Tcl list
# drops their backslashes.
set handle [open $::env(FLOW_BUILD)/eco_recover_resized.txt]
set count 0
foreach line [split [string trim [read $handle]] "\n"] {
    if {[string match "#*" $line]} continue
    lassign [split $line " "] name was size
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "flow: router_case no cell $name" }
    if {[[$inst getMaster] getName] ne $was} { error "flow: router_case $name is [[$inst getMaster] getName], not $was" }
    if {![$inst swapMaster [$db findMaster $size]]} { error "flow: router_case $name did not take $size" }
    incr count
}
close $handle
puts "flow: router_case $count cells resized in place"

# Write the database
puts "flow: router_case writing $::env(CASE_TO).odb"
write_db $::env(FLOW_BUILD)/$::env(CASE_TO).odb
puts "flow: router_case done"
