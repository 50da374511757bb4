#!/bin/bash
# Front end synthesis and stage timing at SS
set -euo pipefail

# threshold voltage as the first argument (LVT or SLVT), units as the rest,
# tap count in EQ_TAPS
vt=${1:-LVT}
shift || true
units=${*:-adc_capture interpolator gain_stage equalizer timing_loop front_end_chain}
case $vt in
    LVT) tag=L ;;
    SLVT) tag=SL ;;
    *) echo "stage_timing: unknown threshold $vt" >&2; exit 1 ;;
esac

root=$(cd "$(dirname "$0")/../../.." && pwd)
taps=${EQ_TAPS:-10}
out=$root/build/u_front3/timing_${vt}_$taps
mkdir -p "$out/lib"
cd "$root"

# unpack the SS libraries once
platform=$FLOW_HOME/platforms/asap7/lib/NLDM
for group in AO INVBUF OA SIMPLE; do
    packed=$(ls $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)
    plain=$out/lib/$(basename "$packed" .gz)
    [ -s "$plain" ] || zcat "$packed" > "$plain"
done
sequential=$platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
libraries="$(ls $out/lib/*.lib) $sequential"
liberty_options=$(for lib in $libraries; do printf -- '-liberty %s ' "$lib"; done)

# driver and load of every port, as the flow sets them for abc
printf 'set_driving_cell BUFx2_ASAP7_75t_%s\nset_load 3.898\n' "$tag" > "$out/abc.constr"

front_end="rtl/adc_capture.v rtl/interpolator.v rtl/interp_coef_rom.v rtl/gain_multiplier.v rtl/gain_stage.v rtl/equalizer.v rtl/timing_loop.v"
chain=tests/unit/front_end/front_end_chain.v

for top in $units; do
    echo "stage_timing: synthesizing $top"

    # only the equalizer and the chain take the tap count
    parameters=""
    case $top in
        equalizer|front_end_chain) parameters="-G EQ_TAPS=$taps" ;;
    esac

    # synthesize alone and flattened, then map for speed as the flow does
    yosys -q -l "$out/$top.synth.log" -p "
        read_slang $front_end $chain --top $top $parameters
        synth -top $top -flatten -booth
        dfflibmap -liberty $sequential
        opt
        abc -script $FLOW_HOME/scripts/abc_speed.script -D 1000 -constr $out/abc.constr $liberty_options -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
        opt_clean -purge
        tee -o $out/$top.stat.txt stat $liberty_options
        write_verilog -noattr $out/$top.v
    "
    cells=$(awk '/cells$/ {print $1; exit}' "$out/$top.stat.txt")

    # time every path against a 1000 ps clock, ports at the clock edge
    cat > "$out/$top.sta.tcl" <<STA
foreach lib {$libraries} { read_liberty \$lib }
read_verilog $out/$top.v
link_design $top
create_clock -name core_clk -period 1000 [get_ports clk]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]
puts "worst register to register"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -fields {fanout net} -digits 1
puts "worst from an input port"
report_checks -from [all_inputs] -to [all_registers -data_pins] -path_delay max -fields {net} -digits 1

# group the flops by the register they hold and report each stage
set groups [dict create]
foreach cell [all_registers -cells] {
    set net [get_full_name [get_nets -of_objects [get_pins -of_objects \$cell -filter "direction == output"]]]
    regsub {\[.*\$} \$net {} base
    dict lappend groups \$base [get_full_name \$cell]/D
}
foreach base [lsort [dict keys \$groups]] {
    set ends [find_timing_paths -to [get_pins [dict get \$groups \$base]] -path_delay max]
    set slack [get_property [lindex \$ends 0] slack]
    puts [format "stage %-16s %5d flops %7.1f ps" \$base [llength [dict get \$groups \$base]] [expr {1000 - \$slack}]]
}
STA
    sta -no_splash -exit "$out/$top.sta.tcl" > "$out/$top.sta.txt" 2>&1
    register_slack=$(awk '/slack/ {print $1; exit}' "$out/$top.sta.txt")
    port_slack=$(awk '/slack/ {n++; if (n == 2) {print $1; exit}}' "$out/$top.sta.txt")
    echo "stage_timing: $top $vt cells $cells, worst register path slack $register_slack ps, from a port $port_slack ps"
    grep '^stage ' "$out/$top.sta.txt" | sed "s/^/stage_timing: $top /"
done
