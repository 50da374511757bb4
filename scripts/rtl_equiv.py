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


def fsm_codes(log):
    """One-hot bit to RTL state value, for each state machine that synthesis re-encoded."""
    # The log prints each old code MSB first.
    text = open(require(log), errors="replace").read()
    codes = {}
    pattern = r"Recoding FSM `\$fsm\$\\(\S+)\$\d+' .*\n.*one-hot.*\n((?:  [01]+ -> [-1]+\n)+)"
    for name, table in re.findall(pattern, text):
        codes[name] = {}
        for value, hot in re.findall(r"([01]+) -> ([-1]+)", table):
            codes[name][len(hot) - 1 - hot.index("1")] = int(value, 2)
    return codes


def bit_names(module, visible=True):
    names = {}
    for name, net in module["netnames"].items():
        if visible and net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append((name, index))
    return names


def flops(module):
    return {name: cell for name, cell in module["cells"].items() if cell["type"] == "$_DFF_P_"}


def pair_registers(reference, netlist, codes):
    """Pair each netlist flop with the RTL flop that it is named after."""
    ref_names = bit_names(reference)
    rtl = {}
    fsm_bits = {name: {} for name in codes}
    for cell_name, cell in flops(reference).items():
        for name, index in ref_names.get(cell["connections"]["Q"][0], []):
            rtl[(name, index)] = cell_name
            if name in codes:
                fsm_bits[name][index] = cell_name
    machine_cells = {cell for bits in fsm_bits.values() for cell in bits.values()}
    net_names = bit_names(netlist, False)
    groups = {}
    onehot = {name: {} for name in codes}
    unpaired = []
    for cell_name, cell in flops(netlist).items():
        instance = next(name for name, _ in net_names[cell["connections"]["Q"][0]]
                        if name.endswith(".Q") and "$_" in name)[:-2]
        found = re.match(r"(.*?)(?:\[(\d+)\])?\$_\w+_$", instance)
        base, index = found.group(1), int(found.group(2) or 0)
        if base in codes:
            onehot[base][index] = cell_name
        elif (base, index) in rtl and rtl[(base, index)] not in machine_cells:
            groups.setdefault(rtl[(base, index)], []).append(cell_name)
        else:
            unpaired.append(cell_name)
    return groups, fsm_bits, onehot, unpaired


class Builder:
    """Adds ports and gates to one side of the step circuit."""

    def __init__(self, module):
        self.module = module
        self.next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
        for cell in module["cells"].values():
            for bits in cell["connections"].values():
                self.next_bit = max([self.next_bit] + [bit + 1 for bit in bits if isinstance(bit, int)])
        self.count = 0

    def bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def gate(self, kind, inputs, output=None):
        output = output if output is not None else self.bit()
        connections = dict(inputs, Y=[output])
        self.count += 1
        self.module["cells"][f"$equiv_step${self.count}"] = {
            "hide_name": 1, "type": kind, "parameters": {}, "attributes": {},
            "port_directions": {port: "output" if port == "Y" else "input" for port in connections},
            "connections": connections}
        return output

    def decode(self, bits, value, output=None):
        literals = [bit if value >> index & 1 else self.gate("$_NOT_", {"A": [bit]}) for index, bit in enumerate(bits)]
        result = literals[0]
        for index, literal in enumerate(literals[1:]):
            last = index == len(literals) - 2
            result = self.gate("$_AND_", {"A": [result], "B": [literal]}, output if last else None)
        if len(literals) == 1 and output is not None:
            self.gate("$_BUF_", {"A": [result]}, output)
        return result

    def port(self, name, direction, bits):
        self.module["ports"][name] = {"direction": direction, "bits": bits}


def step_circuits(reference, netlist, codes):
    """Cut every flop pair into a shared state input and a compared next-state output."""
    groups, fsm_bits, onehot, unpaired = pair_registers(reference, netlist, codes)
    ref, net = Builder(reference), Builder(netlist)
    ref_flops, net_flops = flops(reference), flops(netlist)

    # Paired registers
    for number, (ref_cell, net_cells) in enumerate(sorted(groups.items())):
        pins = ref_flops[ref_cell]["connections"]
        ref.port(f"state{number}", "input", pins["Q"])
        shared = net.bit()
        net.port(f"state{number}", "input", [shared])
        for copy, net_cell in enumerate(net_cells):
            net_pins = net_flops[net_cell]["connections"]
            net.gate("$_BUF_", {"A": [shared]}, net_pins["Q"][0])
            ref.port(f"next{number}_{copy}", "output", pins["D"])
            net.port(f"next{number}_{copy}", "output", net_pins["D"])

    # Re-encoded state machines, netlist one-hot bits decoded from the RTL state
    for name, bits in sorted(fsm_bits.items()):
        width = max(bits) + 1
        if sorted(bits) != list(range(width)) or not set(onehot[name]) <= set(codes[name]):
            raise CheckError(f"state machine {name} does not match its recoding in the synthesis log")
        state = [ref_flops[bits[index]]["connections"]["Q"][0] for index in range(width)]
        following = [ref_flops[bits[index]]["connections"]["D"][0] for index in range(width)]
        ref.port(f"fsm_{name}", "input", state)
        shared = [net.bit() for _ in range(width)]
        net.port(f"fsm_{name}", "input", shared)
        for hot, net_cell in sorted(onehot[name].items()):
            value = codes[name][hot]
            net_pins = net_flops[net_cell]["connections"]
            net.decode(shared, value, net_pins["Q"][0])
            ref.port(f"fsm_next_{name}_{hot}", "output", [ref.decode(following, value)])
            net.port(f"fsm_next_{name}_{hot}", "output", net_pins["D"])

    # Unpaired flops stay free on their own side
    paired = set(groups) | {cell for bits in fsm_bits.values() for cell in bits.values()}
    free = {"reference": [cell for cell in ref_flops if cell not in paired], "netlist": unpaired}
    for side, cells in free.items():
        own, other = (ref, net) if side == "reference" else (net, ref)
        source = ref_flops if side == "reference" else net_flops
        for number, cell in enumerate(cells):
            own.port(f"free_{side}{number}", "input", source[cell]["connections"]["Q"])
            other.port(f"free_{side}{number}", "input", [other.bit()])

    for module in (reference, netlist):
        for cell in list(flops(module)):
            del module["cells"][cell]
    return {"pairs": sum(len(cells) for cells in groups.values()), "groups": len(groups),
            "fsm": {name: len(bits) for name, bits in onehot.items()},
            "free_reference": len(free["reference"]), "free_netlist": len(free["netlist"])}, groups, fsm_bits, onehot


def reset_state(source, work, label):
    """Simulate the reset sequence on one side alone and return the value of every flop."""
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][label]
    held = {"ctrl_phase": 1}
    constants = {}
    for port, item in list(module["ports"].items()):
        if item["direction"] == "input" and port != "clk":
            for bit in item["bits"]:
                constants[bit] = str(held.get(port, 0))
            del module["ports"][port]
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [constants.get(bit, bit) for bit in bits]
    path = os.path.join(work, f"{label}_reset")
    with open(f"{path}.json", "w") as handle:
        json.dump(design, handle)
    with open(f"{path}.ys", "w") as handle:
        handle.write(f"read_json {path}.json\nsim -clock clk -n {RESET_CYCLES} -w -q\nwrite_json {path}_done.json\n")
    run(["yosys", "-q", "-l", f"{path}.log", f"{path}.ys"], f"{path}.out", 1800)
    with open(f"{path}_done.json") as handle:
        module = json.load(handle)["modules"][label]
    values = {}
    for net in module["netnames"].values():
        init = net.get("attributes", {}).get("init")
        if init is None:
            continue
        init = init if isinstance(init, str) else format(init, f"0{len(net['bits'])}b")
        for index, bit in enumerate(net["bits"]):
            value = init[len(init) - 1 - index] if index < len(init) else "x"
            if value in "01":
                if values.get(bit, int(value)) != int(value):
                    raise CheckError(f"{label}: two names of one net disagree after the reset sequence")
                values[bit] = int(value)
    state = {}
    for cell_name, cell in flops(module).items():
        bit = cell["connections"]["Q"][0]
        if bit not in values:
            raise CheckError(f"{label}: flop {cell_name} has no defined value after the reset sequence")
        state[cell_name] = values[bit]
    return state


def step_script(work):
    lines = [
        f"read_json {work}/reference_step.json",
        f"read_json {work}/netlist_step.json",
        "miter -equiv -flatten reference netlist step",
        "hierarchy -top step",
        "techmap",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -map {work}/step.map {work}/step.aig",
    ]
    return "\n".join(lines) + "\n"


def harness(inputs):
    """Top level around the miter. Each remapped input still takes any value in any cycle."""
    # The reset and scan inputs are each driven from four free bits, and the servo gate
    # toggles when three free bits are set, so that every value stays reachable in every
    # cycle but random stimulus keeps the lane busy.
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
    parser.add_argument("--frames", type=int, default=25, help="cycles of the bounded search, 0 to skip it")
    parser.add_argument("--bmc-timeout", type=int, default=300, help="seconds for the bounded search")
    parser.add_argument("--conflicts", type=int, default=1000, help="SAT conflict limit per node")
    parser.add_argument("--synth-log", help="synthesis log with the state machine recoding, next to the netlist unless given")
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
        searched = "bounded search skipped"
        if args.frames == 0:
            say("skip the bounded search")
        else:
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
            searched = f"no difference within {depth} cycles"
            say(f"  {searched}")

        # Simulate the reset sequence on each side alone
        say(f"simulate the {RESET_CYCLES}-cycle reset sequence on each side")
        reset = {label: reset_state(os.path.join(work, f"{label}_cut.json"), work, label)
                 for label in ("reference", "netlist")}

        # Pair the registers by name
        say("pair every netlist flop with its RTL register")
        codes = fsm_codes(args.synth_log or os.path.join(os.path.dirname(netlist), "synth.log"))
        designs = {}
        for label in ("reference", "netlist"):
            with open(os.path.join(work, f"{label}_cut.json")) as handle:
                designs[label] = json.load(handle)
        modules = {label: designs[label]["modules"][label] for label in designs}
        pairing, groups, fsm_bits, onehot = step_circuits(modules["reference"], modules["netlist"], codes)
        machines = ", ".join(f"{name} {count} one-hot flops" for name, count in sorted(pairing["fsm"].items()))
        say(f"  {pairing['pairs']} netlist flops paired with {pairing['groups']} RTL flops, {machines}, "
            f"{pairing['free_reference']} RTL and {pairing['free_netlist']} netlist flops left free")

        # Check the pairing in the state after reset
        differ = [f"{ref_cell} / {net_cell}" for ref_cell, net_cells in sorted(groups.items()) for net_cell in net_cells
                  if reset["reference"][ref_cell] != reset["netlist"][net_cell]]
        for name, bits in sorted(fsm_bits.items()):
            value = sum(reset["reference"][cell] << index for index, cell in bits.items())
            differ += [f"{name} one-hot bit {hot}" for hot, cell in sorted(onehot[name].items())
                       if reset["netlist"][cell] != int(codes[name][hot] == value)]
        if differ:
            raise CheckError(f"{len(differ)} register pairs differ after reset, first {differ[0]}")
        say("  every pair agrees after reset")

        # Build the induction step: paired state in, outputs and next state compared
        say("build the induction step over the paired registers")
        for label in designs:
            for net in modules[label]["netnames"].values():
                net.get("attributes", {}).pop("init", None)
            with open(os.path.join(work, f"{label}_step.json"), "w") as handle:
                json.dump(designs[label], handle)
        path = os.path.join(work, "step.ys")
        with open(path, "w") as handle:
            handle.write(step_script(work))
        run(["yosys", "-q", "-l", os.path.join(work, "step.log"), path], os.path.join(work, "step.out"), 1800)

        # Prove the step combinationally
        say("prove the induction step")
        commands = f"&r {work}/step.aig; &ps; &cec -m -v -C {args.conflicts}"
        try:
            text = run(["yosys-abc", "-c", commands], os.path.join(work, "cec.log"), args.timeout)
        except CheckError as error:
            raise CheckError(f"undecided, {searched}, induction step {error}")
        elapsed = time.time() - start
        verdicts = re.findall(r"Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)", text)
        verdict = verdicts[-1] if verdicts else "missing"
        if verdict == "equivalent":
            paired = pairing["pairs"] + sum(pairing["fsm"].values())
            print(f"PASS rtl-equiv: netlist equals the RTL after reset, {paired} netlist flops paired, "
                  f"{pairing['free_netlist']} free, induction proved ({elapsed:.0f} s)")
            return 0
        if verdict == "NOT EQUIVALENT":
            print(f"FAIL rtl-equiv: the induction step fails, {searched}, an output or register pair "
                  f"differs from some paired state, see {work}/cec.log ({elapsed:.0f} s)")
            return 1
        print(f"FAIL rtl-equiv: undecided, {searched}, induction step {verdict.lower()}, "
              f"see {work}/cec.log ({elapsed:.0f} s)")
        return 1
    except CheckError as error:
        print(f"FAIL rtl-equiv: {error} ({time.time() - start:.0f} s)")
        return 1
    except Exception as error:
        print(f"FAIL rtl-equiv: {type(error).__name__}: {error} ({time.time() - start:.0f} s)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
