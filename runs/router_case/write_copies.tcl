# Fix-stage database written before and after extraction

source $::env(FLOW_DIR)/lib/common.tcl

# Load the fix stage's database
load_stage $::env(CASE_FROM)
puts "flow: router_case loaded $::env(CASE_FROM)"

# Write it as read
save_stage $::env(CASE_FROM)_plain

# Extract, then write again as the recovery stage did
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
save_stage $::env(CASE_FROM)_extracted
puts "flow: router_case done"
