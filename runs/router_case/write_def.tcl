# Database written out as DEF

read_db $::env(FLOW_BUILD)/$::env(CASE_FROM).odb
puts "flow: router_case writing $::env(CASE_FROM).def"
write_def $::env(FLOW_BUILD)/$::env(CASE_FROM).def
puts "flow: router_case done"
