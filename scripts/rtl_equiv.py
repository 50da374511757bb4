#!/usr/bin/env python3
"""Sequential equivalence of the RTL and the synthesized netlist."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
ARITH_MAP = os.path.join(FLOW_HOME, "platforms", "common", "lcu_kogge_stone.v")
TOP = "sdm_lane"
ICG = "ICGx2_ASAP7_75t_L"
FLOP = "DFFHQNx1_ASAP7_75t_L"
MACROS = ["fakeram7_2048x39", "fakeram_256x64"]
RESET_CYCLES = 16

# Cell models that Liberty cannot give
CELL_MODELS = f"""
module {FLOP} (input CLK, input D, output QN);
    reg Q;
    always @(posedge CLK) Q <= D;
    assign QN = ~Q;
endmodule

(* blackbox *)
module {ICG} (input CLK, input ENA, input SE, output GCLK);
endmodule
"""


class CheckError(Exception):
    pass


def say(text):
    print(f"rtl-equiv: {text}", flush=True)


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"cannot start {command[0]}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    with open(log, errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-5:])
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}\n{tail}")
    say(f"  done in {time.time() - start:.0f} s")
    return text


def require(path):
    if not os.path.exists(path):
        raise CheckError(f"missing {path}")
    return path


def cell_libs():
    files = []
    for vt in ("L", "R", "SL"):
        for group, stamp in (("AO_", "211120"), ("INVBUF_", "220122"), ("OA_", "211120"), ("SIMPLE_", "211120")):
            files.append(require(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}{vt}VT_SS_nldm_{stamp}.lib.gz")))
    return files


def check_flop_liberty():
    # The model above stores Q, while the Liberty ff stores IQN = !D.
    text = open(require(os.path.join(LIB_DIR, "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"))).read()
    body = text[text.index(f"cell ({FLOP})"):]
    body = body[:body.index("\n  cell (")]
    for pattern in (r'function : "IQN"', r"ff \(IQN,IQNN\)", r'clocked_on : "CLK"', r'next_state : "!D"'):
        if not re.search(pattern, body):
            raise CheckError(f"{FLOP} in Liberty no longer matches its model ({pattern})")


def macro_libs():
    return [require(os.path.join(LIB_DIR, f"{name}.lib")) for name in MACROS]


def reference_script(rtl_dir, work):
    sources = sorted(glob.glob(os.path.join(rtl_dir, "*.v")))
    if not any(os.path.basename(path) == f"{TOP}.v" for path in sources):
        raise CheckError(f"no {TOP}.v in {rtl_dir}")
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACROS + [ICG])
    lines = [f"read_liberty -lib {path}" for path in macro_libs()]
    lines += [
        f"read_verilog -lib {work}/cells.v",
        f"read_slang -D SYNTHESIS --ignore-assertions --top {TOP} {blackboxes} {' '.join(sources)}",
        "setattr -unset init",
        f"hierarchy -check -top {TOP}",
        # Keep the RTL state encoding. Booth and the adder map are repeated because
        # a SAT proof across two multiplier architectures does not finish.
        f"synth -flatten -top {TOP} -booth -arith_tree -nofsm -run :fine -extra-map {ARITH_MAP}",
        f"synth -top {TOP} -run fine:check -noabc -extra-map {ARITH_MAP}",
        "chformal -remove",
        "delete t:$print",
        "dffunmap",
        # Undefined RTL values are don't-care, so any fixed choice is a legal refinement.
        "setundef -zero",
        "check -assert",
        f"write_json {work}/reference.json",
    ]
    return "\n".join(lines) + "\n"


def netlist_script(netlist, work):
    lines = [f"read_liberty {path}" for path in cell_libs()]
    lines += [f"read_liberty -lib {path}" for path in macro_libs()]
    lines += [
        f"read_verilog {work}/cells.v",
        f"read_verilog {netlist}",
        f"hierarchy -check -top {TOP}",
        "flatten -noscopeinfo",
        "proc",
        "simplemap",
        "dffunmap",
        "opt_clean",
        "check -assert",
        f"write_json {work}/netlist.json",
    ]
    return "\n".join(lines) + "\n"


def prepare(source, target, name):
    """Turn clock gates into enables, macros into cut points, and set every flop to 0."""
    with open(source) as handle:
        design = json.load(handle)
    if TOP not in design["modules"]:
        raise CheckError(f"{source} has no module {TOP}")
    module = design["modules"][TOP]
    cells = module["cells"]
    ports = module["ports"]
    netnames = module["netnames"]
    next_bit = [1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))]

    def new_bit():
        next_bit[0] += 1
        return next_bit[0] - 1

    def add_cell(cell_name, kind, connections):
        directions = {port: "output" if port == "Y" else "input" for port in connections}
        cells[cell_name] = {"hide_name": 1, "type": kind, "parameters": {}, "attributes": {},
                            "port_directions": directions, "connections": connections}

    # Replace each clock gate by the enable it samples at the rising edge
    gates = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] != ICG:
            continue
        pins = cell["connections"]
        enable = new_bit()
        add_cell(f"$equiv_enable${cell_name}", "$_OR_", {"A": pins["ENA"], "B": pins["SE"], "Y": [enable]})
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable, cell_name)
        del cells[cell_name]

    gated = {cell_name: 0 for _, _, cell_name in gates.values()}
    clocks = set()
    for cell_name, cell in list(cells.items()):
        kind = cell["type"]
        if kind == "$_DFF_P_":
            pins = cell["connections"]
            gate = gates.get(pins["C"][0])
            if gate:
                hold = new_bit()
                add_cell(f"$equiv_hold${cell_name}", "$_MUX_",
                         {"A": pins["Q"], "B": pins["D"], "S": [gate[1]], "Y": [hold]})
                pins["D"] = [hold]
                pins["C"] = [gate[0]]
                gated[gate[2]] += 1
            clocks.add(pins["C"][0])
            netnames[f"$equiv_init${cell_name}"] = {"hide_name": 1, "bits": pins["Q"], "attributes": {"init": "0"}}
        elif kind.startswith("$") and re.search(r"DFF|DLATCH|SR|\$ff$|\$mem|\$dff", kind):
            raise CheckError(f"{name}: unsupported storage cell {kind} {cell_name}")

    # Every flop must end on the clock port
    clock_port = ports.get("clk", {}).get("bits", [None])[0]
    if clocks - {clock_port}:
        raise CheckError(f"{name}: flops on a clock other than clk after clock-gate removal")
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if any(bit in gates for bit in bits) and not (cell["type"] == "$_DFF_P_" and port == "C"):
                raise CheckError(f"{name}: gated clock used as data by {cell_name}")
    if any(bit in gates for port in ports.values() for bit in port["bits"]):
        raise CheckError(f"{name}: gated clock drives a port")

    # Cut the macros: their outputs become shared inputs, their inputs compared outputs
    cuts = []
    for cell_name, cell in list(cells.items()):
        if cell["type"].startswith("$"):
            continue
        if cell["type"] not in MACROS:
            raise CheckError(f"{name}: unexpected instance {cell_name} of {cell['type']}")
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"][port]
            ports[f"{cell_name}.{port}"] = {"direction": "output" if direction == "input" else "input", "bits": bits}
        cuts.append(f"{cell_name} ({cell['type']})")
        del cells[cell_name]

    design["modules"] = {name: module}
    with open(target, "w") as handle:
        json.dump(design, handle)
    flops = sum(1 for cell in cells.values() if cell["type"] == "$_DFF_P_")
    return {"gates": gated, "cuts": sorted(cuts), "flops": flops,
            "inputs": {port: len(item["bits"]) for port, item in ports.items() if item["direction"] == "input"},
            "outputs": sorted(port for port, item in ports.items() if item["direction"] == "output")}


def harness(inputs):
    """Top level around the miter. Each remapped input still takes any value in any cycle."""
    # Random simulation inside ABC drives the resets half of the time, which keeps the lane
    # idle and its candidate classes too coarse to prove. The reset and scan inputs are each
    # driven from four free bits, and the servo gate toggles when three free bits are set,
    # so that every value stays reachable in every cycle but the lane gets busy.
    ports = ["input clk"]
    connections = [".in_clk(clk)"]
    driven = []
    for port, width in sorted(inputs.items()):
        if port == "clk":
            continue
        if port in ("rst_n", "ctrl_rst_n"):
            ports.append(f"input [3:0] {port}_any")
            connections.append(f".in_{port}(|{port}_any)")
            driven.append((f"{port}_any", 4))
        elif port == "scan_en":
            ports.append("input [3:0] scan_en_all")
            connections.append(".in_scan_en(&scan_en_all)")
            driven.append(("scan_en_all", 4))
        elif port == "adc_servo_gate":
            ports.append("input [2:0] adc_servo_gate_toggle")
            connections.append(".in_adc_servo_gate(servo_gate)")
            driven.append(("adc_servo_gate_toggle", 3))
        else:
            local = re.sub(r"\W", "_", port)
            ports.append(f"input [{width - 1}:0] {local}")
            connections.append(f".\\in_{port} ({local})")
            driven.append((local, width))
    ports.append("output trigger")
    connections.append(".trigger(trigger)")
    return driven, "\n".join([
        "module equiv_top (",
        "    " + ",\n    ".join(ports),
        ");",
        "    reg servo_gate_q = 1'b0;",
        "    wire servo_gate = servo_gate_q ^ (&adc_servo_gate_toggle);",
        "    always @(posedge clk) servo_gate_q <= servo_gate;",
        "    miter u_miter (",
        "        " + ",\n        ".join(connections),
        "    );",
        "endmodule",
        "",
    ])


def miter_script(work, harness_inputs):
    # Reset values of the harness inputs: both resets low, the control phase high
    held = {"rst_n_any": 0, "ctrl_rst_n_any": 0, "ctrl_phase": 1}
    lines = [
        f"read_json {work}/reference_cut.json",
        f"read_json {work}/netlist_cut.json",
        "miter -equiv -flatten reference netlist miter",
        f"read_verilog {work}/harness.v",
        "hierarchy -top equiv_top",
        "proc",
        "flatten",
        "opt_clean",
    ]
    for port, width in harness_inputs:
        lines += [f"delete -port equiv_top/{port}", "cd equiv_top",
                  f"connect -nomap -set {port} {width}'d{held.get(port, 0)}", "cd .."]
    lines.append(f"sim -clock clk -n {RESET_CYCLES} -w -q")
    for port, _ in harness_inputs:
        lines += ["cd equiv_top", f"connect -nomap -unset {port}", "cd ..", f"expose -input equiv_top/{port}"]
    lines += [
        f"select -assert-count {len(harness_inputs) + 1} equiv_top/i:*",
        "techmap",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -map {work}/miter.map {work}/miter.aig",
    ]
    return "\n".join(lines) + "\n"


def check_aiger(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig" or int(header[4]) != 1:
            raise CheckError(f"unexpected AIGER header {header}")
        latches = int(header[3])
        undefined = 0
        for index in range(latches):
            fields = handle.readline().split()
            if len(fields) > 1 and fields[1] not in (b"0", b"1"):
                undefined += 1
    if undefined:
        raise CheckError(f"{undefined} flops have no defined start value after the reset sequence")
    return int(header[2]), latches, int(header[5])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", help="folder with the RTL sources")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "rtl_equiv"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the proof")
    parser.add_argument("--frames", type=int, default=25, help="cycles of the bounded search")
    parser.add_argument("--bmc-timeout", type=int, default=300, help="seconds for the bounded search")
    parser.add_argument("--conflicts", type=int, default=1000, help="SAT conflict limit per node")
    args = parser.parse_args()
    start = time.time()

    try:
        rtl_dir = os.path.abspath(require(args.rtl))
        netlist = os.path.abspath(require(args.netlist))
        require(ARITH_MAP)
        check_flop_liberty()
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        with open(os.path.join(work, "cells.v"), "w") as handle:
            handle.write(CELL_MODELS)

        # Map both sides to gates
        for label, script in (("reference", reference_script(rtl_dir, work)), ("netlist", netlist_script(netlist, work))):
            say(f"read the {label} ({rtl_dir if label == 'reference' else netlist})")
            path = os.path.join(work, f"{label}.ys")
            with open(path, "w") as handle:
                handle.write(script)
            run(["yosys", "-q", "-l", os.path.join(work, f"{label}.log"), path], os.path.join(work, f"{label}.out"), 1800)

        # Remove clock gates and cut macros
        say("turn clock gates into enables and cut the macros")
        summary = {}
        for label in ("reference", "netlist"):
            summary[label] = prepare(os.path.join(work, f"{label}.json"), os.path.join(work, f"{label}_cut.json"), label)
            gates = ", ".join(f"{gate} {count}" for gate, count in sorted(summary[label]["gates"].items()))
            say(f"  {label}: {summary[label]['flops']} flops, gated flops by gate: {gates}")
        for key in ("cuts", "inputs", "outputs"):
            if summary["reference"][key] != summary["netlist"][key]:
                raise CheckError(f"the two sides differ in their {key}")
        if sorted(summary["reference"]["gates"]) != sorted(summary["netlist"]["gates"]):
            raise CheckError("the two sides have different clock gates")
        say(f"  cut points: {', '.join(summary['reference']['cuts'])}")

        # Build the miter and run the reset sequence
        say(f"build the miter and hold both resets for {RESET_CYCLES} cycles")
        driven, harness_text = harness(summary["reference"]["inputs"])
        with open(os.path.join(work, "harness.v"), "w") as handle:
            handle.write(harness_text)
        path = os.path.join(work, "miter.ys")
        with open(path, "w") as handle:
            handle.write(miter_script(work, driven))
        run(["yosys", "-q", "-l", os.path.join(work, "miter.log"), path], os.path.join(work, "miter.out"), 1800)
        inputs, latches, ands = check_aiger(os.path.join(work, "miter.aig"))
        say(f"  miter: {inputs} inputs, {latches} flops, {ands} AND nodes")

        # Search for a difference first, since a bounded run answers that fastest
        say(f"search for a difference within {args.frames} cycles after reset")
        commands = f"read_aiger {work}/miter.aig; strash; bmc3 -F {args.frames} -T {args.bmc_timeout} -v"
        text = run(["yosys-abc", "-c", commands], os.path.join(work, "bmc.log"), args.bmc_timeout + 600)
        found = re.search(r"Output \d+ of miter .* was asserted in frame (\d+)", text)
        if found:
            print(f"FAIL rtl-equiv: outputs differ {found.group(1)} cycles after reset, see {work}/bmc.log "
                  f"({time.time() - start:.0f} s)")
            return 1
        depth = re.search(r"No output asserted in (\d+) frames", text)
        depth = int(depth.group(1)) if depth else 0
        say(f"  no difference within {depth} cycles")

        # Prove by signal correspondence, then by the full engine on what is left
        say("prove with signal correspondence and induction")
        commands = (f"&r {work}/miter.aig; &ps; &scorr -v -C {args.conflicts}; &ps; &w {work}/reduced.aig; "
                    f"&put; dprove -v")
        try:
            text = run(["yosys-abc", "-c", commands], os.path.join(work, "abc.log"), args.timeout)
        except CheckError as error:
            partial = open(os.path.join(work, "abc.log"), errors="replace").read()
            reduced = re.findall(r"REnd = *(\d+)", partial)
            left = f", {reduced[-1]} of {latches} flops left unmatched by correspondence" if reduced else ""
            raise CheckError(f"undecided, no difference within {depth} cycles{left}, {error}")
        for line in text.splitlines():
            if "RBeg" in line:
                say("  " + line.strip())
        elapsed = time.time() - start
        # A miter that correspondence empties of flops goes to a combinational check
        differ = re.search(r"Networks are not equivalent|NOT EQUIVALENT|was asserted in frame|^SATISFIABLE", text, re.I | re.M)
        proved = re.search(r"Networks are equivalent|^UNSATISFIABLE", text, re.M)
        if differ:
            print(f"FAIL rtl-equiv: outputs differ after reset, see {work}/abc.log ({elapsed:.0f} s)")
            return 1
        if proved:
            print(f"PASS rtl-equiv: netlist equals the RTL after reset, {latches} flops in the miter ({elapsed:.0f} s)")
            return 0
        reduced = re.findall(r"REnd = *(\d+)", text)
        left = f", {reduced[-1]} of {latches} flops left unmatched by correspondence" if reduced else ""
        print(f"FAIL rtl-equiv: undecided, no difference within {depth} cycles{left}, "
              f"see {work}/abc.log ({elapsed:.0f} s)")
        return 1
    except CheckError as error:
        print(f"FAIL rtl-equiv: {error} ({time.time() - start:.0f} s)")
        return 1
    except Exception as error:
        print(f"FAIL rtl-equiv: {type(error).__name__}: {error} ({time.time() - start:.0f} s)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
