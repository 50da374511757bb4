#!/usr/bin/env python3
"""Detector chain synthesis and stage timing"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "u_detect", "timing")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
NLDM = os.path.join(PLATFORM, "lib", "NLDM")
LIBRARIES = {
    "SIMPLE": "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "AO": "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "OA": "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "INVBUF": "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "SEQ": "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
}
MODULES = {
    "symbol_packer": ["rtl/symbol_packer.v"],
    "viterbi_acs": ["rtl/viterbi_acs.v"],
    "viterbi_detector": ["rtl/viterbi_acs.v", "rtl/viterbi_detector.v"],
    "servo_field_decoder": ["rtl/servo_field_decoder.v"],
}
PERIOD_PS = 1000


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"timing: {command[0]} failed, see {log}")
        sys.exit(1)


def unpack_libraries():
    paths = {}
    for name, file_name in LIBRARIES.items():
        source = os.path.join(NLDM, file_name)
        target = os.path.join(BUILD, f"{name}_LVT_SS.lib")
        if not os.path.exists(target):
            if file_name.endswith(".gz"):
                subprocess.run(f"zcat {source} > {target}", shell=True, check=True)
            else:
                subprocess.run(["cp", source, target], check=True)
        paths[name] = target
    return paths


def synthesize(module, libraries):
    liberty = " ".join(f"-liberty {path}" for path in libraries.values())
    netlist = os.path.join(BUILD, f"{module}.v")
    script = os.path.join(BUILD, f"{module}.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang {' '.join(MODULES[module])}\n")
        handle.write(f"synth -top {module} -flatten\n")
        handle.write(f"dfflibmap -liberty {libraries['SEQ']}\n")
        handle.write(f"abc -D {PERIOD_PS} {liberty}\n")
        handle.write("opt_clean\n")
        handle.write(f"stat {liberty}\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    log = os.path.join(BUILD, f"{module}.synth.log")
    run(["yosys", "-q", "-l", log, script], os.path.join(BUILD, f"{module}.yosys.out"))
    with open(log) as handle:
        text = handle.read()
    counts = re.findall(r"^\s+(\d+)\s+[\d.E+]+\s+cells$", text, re.M)
    flops = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+[\d.]+\s+DFF\w+$", text, re.M))
    return int(counts[-1]), flops, netlist


def stage_timing(netlist, libraries, margin):
    constraints = os.path.join(BUILD, "viterbi_detector.sdc")
    with open(constraints, "w") as handle:
        handle.write(f"create_clock -name core_clk -period {PERIOD_PS} [get_ports clk]\n")
        handle.write(f"set_clock_uncertainty -setup {margin} [get_clocks core_clk]\n")
        handle.write("set_input_delay 50 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]\n")
        handle.write("set_output_delay 0 -clock core_clk [all_outputs]\n")

    script = os.path.join(BUILD, "viterbi_detector.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_lef {PLATFORM}/lef/asap7_tech_1x_201209.lef\n")
        handle.write(f"read_lef {PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef\n")
        for path in libraries.values():
            handle.write(f"read_liberty {path}\n")
        handle.write(f"read_verilog {netlist}\n")
        handle.write("link_design viterbi_detector\n")
        handle.write(f"read_sdc {constraints}\n")
        handle.write("initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 1 -site asap7sc7p5t\n")
        handle.write(f"source {PLATFORM}/setRC.tcl\n")
        handle.write("global_placement -skip_io -density 0.6\n")
        handle.write("estimate_parasitics -placement\n")
        handle.write("repair_design\n")
        handle.write("estimate_parasitics -placement\n")
        handle.write("repair_timing -setup -setup_margin 0\n")
        handle.write("estimate_parasitics -placement\n")
        handle.write("foreach flop [all_registers -cells] {\n")
        handle.write("    set net [get_name [get_nets -of_objects [get_pins [get_name $flop]/Q*]]]\n")
        handle.write("    set slack [get_property [get_pins [get_name $flop]/D] slack_max]\n")
        handle.write("    puts \"ENDPOINT $net $slack\"\n")
        handle.write("}\n")
        handle.write("report_checks -path_delay max -format full -digits 1\n")
    log = os.path.join(BUILD, "viterbi_detector.openroad.log")
    run(["openroad", "-no_init", "-exit", "-threads", "4", script], log)

    # worst slack per register, the bit index dropped
    worst = {}
    with open(log) as handle:
        for line in handle:
            if line.startswith("ENDPOINT "):
                _, net, slack = line.split()
                name = re.sub(r"\s*\[\d+\]$", "", net)
                worst[name] = min(worst.get(name, float("inf")), float(slack))
    return worst, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--margin", type=float, default=250.0,
                        help="ps of the period kept for uncertainty, OCV, scan flops and wires")
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    libraries = unpack_libraries()

    # synthesize each module alone
    netlists = {}
    for module in MODULES:
        cells, flops, netlists[module] = synthesize(module, libraries)
        print(f"timing: {module:20s} {cells:6d} cells, {flops:5d} flip-flops")

    # place the detector and time every stage
    print(f"timing: placing viterbi_detector, period {PERIOD_PS} ps, margin {args.margin:.0f} ps")
    worst, log = stage_timing(netlists["viterbi_detector"], libraries, args.margin)
    if not worst:
        print(f"timing: no endpoints read from {log}")
        return 1
    for name, slack in sorted(worst.items(), key=lambda item: item[1]):
        delay = PERIOD_PS - args.margin - slack
        print(f"timing: {name:40s} stage {delay:6.1f} ps  slack {slack:6.1f} ps")
    failing = [name for name, slack in worst.items() if slack < 0]
    if failing:
        print(f"timing: FAIL, {len(failing)} registers miss {PERIOD_PS - args.margin:.0f} ps")
        return 1
    print(f"timing: PASS, every stage within {PERIOD_PS - args.margin:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
