# Finishing stage

source $::env(FLOW_DIR)/lib/common.tcl
set block_dir $::env(FLOW_DIR)/$::env(DESIGN)

# Load the routed block
# FINISH_FROM names another stage when detailed routing is not available, so that
# sign-off can still judge the placed and globally routed block.
set ::clock_tree_built 1
set source_stage [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "route_eco"}]
load_stage $source_stage
puts "flow: finishing from $build/$source_stage.odb"
source $block_dir/route.tcl
set_propagated_clock [all_clocks]

# Fill every row
# The filler must match the threshold implant of its neighbours, so every flavour is given.
set fill_masters {}
foreach vt $vt_tags {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
check_placement -verbose
check_supplies

# Save the database and the DEF
# Both are written before extraction, which drops the router's patches.
save_stage final
set def $build/final.def
write_def $def
puts "flow: writing $def"

# Stream the GDS from the DEF
# The platform's .lyt names only its technology LEF, relative to the DEF's folder, so
# that folder gets a link to the platforms. Without the cell LEFs KLayout places every
# flipped cell one row off, so they are added to the reader's list in memory. The
# SRAM views have no layout and stay empty.
set platforms [file join [file dirname $def] platforms]
if {![file exists $platforms]} {
    file link -symbolic $platforms $::env(FLOW_HOME)/platforms
}
set gds $build/final.gds
set cell_gds [lmap vt $vt_tags {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set stream_script $build/stream.py
set handle [open $stream_script w]
puts $handle {import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = list(options.lefdef_config.lef_files) + lef_files.split()
layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design_name).copy_tree(layout.cell(design_name))
empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(empty))
stream.write(out_file)
print("stream: wrote", out_file)
}
close $handle
file delete $gds
exec klayout -zz -r $stream_script -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd in_def=$def -rd design_name=$design -rd lef_files=[join [concat $pin_via_lef $cell_lefs $macro_lefs]] \
    -rd gds_files=[join $cell_gds] -rd out_file=$gds >@ stdout 2>@ stderr
if {![file exists $gds]} {
    error "flow: KLayout wrote no $gds"
}
puts "flow: writing $gds"

# Extract and report
# A failed extraction leaves the written views in place and is reported as such.
if {[catch {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/final.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/final.spef
    }
    report_stage final
} message]} {
    puts "flow: final extraction failed: $message"
}
