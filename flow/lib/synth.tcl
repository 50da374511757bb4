# Flat synthesis

yosys -import
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set out $::env(FLOW_BUILD)
set libs [concat [corner_libs $synth_corner] $macro_libs]

# Read cells and macros as black boxes
foreach lib $libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate
set blackboxes {}
foreach name [concat $macro_masters ICGx2_ASAP7_75t_L] {
    lappend blackboxes --blackboxed-module $name
}
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Map operators
synth -flatten -top $design -booth -arith_tree -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine:check -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Name flops after their registers
# Each flop bit gets a wire of its own, and the flop takes that wire's name, so that the
# netlist's registers match the RTL's by name. The Tcl builtin rename shadows the
# Yosys command, hence the explicit call.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flops
set dont_use {}
foreach pattern $synth_dont_use {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_${synth_corner}_nldm_220123.lib {*}$dont_use
opt
setundef -zero

# Map logic for delay
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth_driver"
puts $handle "set_load $synth_load_ff"
close $handle
set liberty_args {}
foreach lib [corner_libs $synth_corner] {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
    -constr $constraints -D $synth_period_ps

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y
opt_clean -purge

# Report and write
tee -o $out/synth_check.txt check -mapped
set stat_args {}
foreach lib $libs {
    lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
