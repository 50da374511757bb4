# Gain stage paths on a placed database
source $::env(FLOW_DIR)/lib/common.tcl
load_stage place
estimate_parasitics -placement
foreach {label pattern} {
  "edge 3, gain products in carry-save form" {u_gain_stage.gain_sum* u_gain_stage.gain_carry*}
  "edge 4, gain add, shift and saturation into the equalizer windows" {u_equalizer.window*DFF*}
} {
  set cells [get_cells $pattern]
  set pins [get_pins -of_objects $cells -filter "direction == input && name == D"]
  puts "=== $label: [llength $cells] registers"
  report_checks -path_delay max -to $pins -format full -digits 1 -corner slow -group_path_count 1
  report_checks -path_delay max -to $pins -format end -digits 1 -corner slow -group_path_count 5
}
