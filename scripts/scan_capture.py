#!/usr/bin/env python3
"""Scan capture simulation of a placed or routed database."""

import argparse
import json
import os
import random
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402
from scan_shift import CHAINS, PERIOD_NS, CheckError  # noqa: E402

ROOT = scan_shift.ROOT
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATES = {"ctrl": "u_ctrl_gate", "dsp": "u_dsp_gate", "post": "u_post_gate"}
SRAMS = ("fakeram7_2048x39", "fakeram_256x64")
CTRL_PHASE = "u_clock_control.ctrl_phase_q"

# Registers loaded with a fixed value for each capture
# Capture 1 opens every gate: ctrl_phase_q is set and the core reset term holds the unit
# gates open. Capture 2 closes every gate: ctrl_phase_q is clear, the reset is released,
# the wedge sequencer idles and no servo gate rise is seen, so dsp_active and post_active
# are 0. The SRAM chip-enable registers take opposite values in the two captures.
CAPTURES = [
    {"load": {CTRL_PHASE: 1, "u_clock_control.rst_sync_n": 0,
              "u_rro_memory.ce_q": 1, "u_tap_memory.ce_q": 0,
              "u_log_memory.ce0_q": 1, "u_log_memory.ce1_q": 0},
     "open": {"ctrl": True, "dsp": True, "post": True}},
    {"load": {CTRL_PHASE: 0, "u_clock_control.rst_sync_n": 1,
              "u_wedge_sequencer.state[0]": 0, "u_wedge_sequencer.state[1]": 0,
              "u_wedge_sequencer.state[2]": 0, "u_adc_capture.gate_q": 0,
              "u_rro_memory.ce_q": 0, "u_tap_memory.ce_q": 1,
              "u_log_memory.ce0_q": 0, "u_log_memory.ce1_q": 1},
     "open": {"ctrl": False, "dsp": False, "post": False}},
]


def say(text):
    print(f"scan_capture: {text}", flush=True)


# Netlist reading

class Netlist:
    def __init__(self, path, masters):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        self.spans = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            name = match.group(2).strip()
            master = match.group(1)
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = (master, pins)
            self.spans[name] = (match.start(), match.end())
            directions = dict(masters.get(master, {}).get("pins", []))
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif directions.get(pin) == "INPUT":
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)

    def is_flop(self, name):
        return "SI" in self.cells[name][1]

    def source(self, net, limit=200):
        # Follow a net back through buffers and inverters to what drives it
        parity = 0
        for _ in range(limit):
            if net in ("1'b0", "1'b1"):
                return ("tie", int(net[-1]) ^ parity, 0)
            if net not in self.driver:
                return ("port", net, parity)
            name, pin = self.driver[net]
            master = self.master(name)
            if BUFFER.match(master) and pin == "Y":
                net = self.pin(name, "A")
            elif INVERTER.match(master) and pin == "Y":
                net = self.pin(name, "A")
                parity ^= 1
            elif master.startswith("TIEHI"):
                return ("tie", 1 ^ parity, 0)
            elif master.startswith("TIELO"):
                return ("tie", parity, 0)
            elif self.is_flop(name) and pin == "QN":
                return ("flop", name, parity)
            elif master.startswith("ICG") and pin == "GCLK":
                return ("gate", name, parity)
            else:
                return ("logic", name, parity)
        return ("logic", net, parity)

    def next_scan_input(self, net):
        # Hold buffers and lockup latches keep the chain's polarity
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if pin == "SI":
                    return name
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if BUFFER.match(master) and pin == "A":
                    nets.append(self.pin(name, "Y"))
                elif master.startswith("DLL") and pin == "D":
                    nets.append(self.pin(name, "Q"))
        return None

    def chain(self, index):
        flops = []
        net = f"scan_in[{index}]"
        while True:
            flop = self.next_scan_input(net)
            if flop is None:
                return flops
            if flop in flops:
                raise CheckError(f"chain {index} loops back to {flop}")
            flops.append(flop)
            net = self.pin(flop, "QN")


def register(name):
    base = name.lstrip("\\").split("$")[0]
    return re.sub(r"_clone\d+$", "", base)


def find_gate(netlist, label):
    found = [name for name, (master, _) in netlist.cells.items()
             if GATES[label] in name and master.startswith("ICG")]
    if len(found) != 1:
        raise CheckError(f"{len(found)} clock gates named {GATES[label]}")
    return found[0]


def chip_enable_gate(netlist, sram):
    # Find the gate ahead of ce_in, its chip-enable register and its scan_en input
    kind, gate, _ = netlist.source(netlist.pin(sram, "ce_in"))
    if kind != "logic":
        raise CheckError(f"{sram} ce_in is driven by a {kind}, not a gate")
    inputs = {pin: netlist.source(net) for pin, net in netlist.cells[gate][1].items() if pin != "Y"}
    flops = [source[1] for source in inputs.values() if source[0] == "flop"]
    if len(flops) != 1:
        raise CheckError(f"{sram} ce_in gate {gate} has {len(flops)} register inputs")
    enable = [pin for pin, source in inputs.items() if source[:2] == ("port", "scan_en")]
    return gate, flops[0], enable[0] if len(enable) == 1 else None, inputs


# Design facts

def analyse(netlist, facts):
    design = {"structure": []}

    # Walk the chains
    chains = []
    for index in range(CHAINS):
        chains.append(netlist.chain(index))
    dumped = {int(re.search(r"\d+", chain["in"]).group()): chain["length"] for chain in facts["chains"]}
    for index, flops in enumerate(chains):
        if dumped.get(index) != len(flops):
            raise CheckError(f"chain {index}: {len(flops)} flops in the netlist, "
                             f"{dumped.get(index)} in the database")
    design["chains"] = chains
    flops = [flop for chain in chains for flop in chain]
    if len(set(flops)) != len(flops) or len(flops) != facts["scan_flops"]:
        raise CheckError(f"{len(set(flops))} flops on chains, {facts['scan_flops']} scan flops")
    say(f"{len(flops)} scan flops on {CHAINS} chains, "
        f"{min(map(len, chains))} to {max(map(len, chains))} long")

    # Find the clock gates and the control phase register
    gates = {label: find_gate(netlist, label) for label in GATES}
    design["gates"] = gates
    for label, gate in gates.items():
        clock = netlist.source(netlist.pin(gate, "CLK"))
        if clock != ("port", "clk", 0):
            raise CheckError(f"{gate} CLK comes from {clock}, not clk")
    phase = [flop for flop in flops if register(flop) == CTRL_PHASE]
    if len(phase) != 1:
        raise CheckError(f"{len(phase)} flops hold {CTRL_PHASE}")
    enable = netlist.source(netlist.pin(gates["ctrl"], "ENA"))
    design["structure"].append(("ctrl gate enable", enable == ("flop", phase[0], 1),
                                f"ENA traced to {enable[0]} {enable[1]}"))
    design["phase"] = phase[0]
    say(f"ctrl_clk gate {gates['ctrl']}, enable register {phase[0]}")

    # Sort the flops by clock branch
    branch = {}
    for flop in flops:
        kind, name, parity = netlist.source(netlist.pin(flop, "CLK"))
        if parity:
            raise CheckError(f"{flop} is clocked on the falling edge")
        if (kind, name) == ("port", "clk"):
            branch[flop] = "core"
        elif kind == "gate" and name in gates.values():
            branch[flop] = next(label for label, gate in gates.items() if gate == name)
        else:
            raise CheckError(f"{flop} is clocked by {kind} {name}")
    design["branch"] = branch
    counts = {label: list(branch.values()).count(label) for label in ("core", *GATES)}
    say("flops per clock branch: " + ", ".join(f"{label} {count}" for label, count in counts.items()))

    # Trace each D input
    design["inputs"] = {name for name, direction in facts["ports"] if direction == "INPUT"} - {"clk"}
    design["inputs"] -= {f"scan_in[{index}]" for index in range(CHAINS)}
    design["d"] = {flop: netlist.source(netlist.pin(flop, "D")) for flop in flops}
    simple = sum(1 for source in design["d"].values() if source[0] in ("flop", "port", "tie"))
    say(f"D of {simple} flops comes from a flop, port or tie through buffers and inverters; "
        f"the other {len(flops) - simple} are not predicted when clocked")

    # Find the SRAMs and their chip-enable registers
    srams = {}
    for name, (master, _) in sorted(netlist.cells.items()):
        if master in SRAMS:
            clock = netlist.source(netlist.pin(name, "clk"))
            if clock != ("port", "clk", 0):
                raise CheckError(f"{name} clk comes from {clock}, not clk")
            gate, flop, enable, _ = chip_enable_gate(netlist, name)
            srams[name] = {"register": flop, "gate": gate}
            say(f"SRAM {name}: ce_in from {gate} ({netlist.master(gate)}), "
                f"chip-enable register {flop}")
            design["structure"].append((f"{name} ce_in gate", enable is not None,
                                        f"{gate} {'has' if enable else 'lacks'} a scan_en input"))
    if len(srams) != 5:
        raise CheckError(f"{len(srams)} SRAMs found, 5 expected")
    design["srams"] = srams
    return design


# Patterns

def plan_loads(design, seed):
    generator = random.Random(seed)
    flops = [flop for chain in design["chains"] for flop in chain]
    registers = {}
    for flop in flops:
        registers.setdefault(register(flop), []).append(flop)
    loads = []
    for number, capture in enumerate(CAPTURES, 1):
        values = {flop: generator.randint(0, 1) for flop in flops}
        for name, value in capture["load"].items():
            if not registers.get(name):
                raise CheckError(f"no flop holds {name}")
            for flop in registers[name]:
                values[flop] = value
            say(f"capture {number}: {name} loaded {value} ({len(registers[name])} flops)")
        for sram, entry in design["srams"].items():
            if register(entry["register"]) not in capture["load"]:
                raise CheckError(f"{entry['register']} of {sram} is not a chip-enable register")
        loads.append(values)
    return loads


def schedule(design, loads):
    # Load each pattern so that its last shift edge comes just before the capture edge
    longest = max(map(len, design["chains"]))
    captures = [longest + 2]
    captures.append(captures[0] + longest + 2)
    cycles = captures[-1] + longest + 2
    vectors = [[1] + [0] * CHAINS for _ in range(cycles)]
    for capture, values in zip(captures, loads):
        vectors[capture][0] = 0
        for index, chain in enumerate(design["chains"]):
            for position, flop in enumerate(chain):
                vectors[capture - 1 - position][1 + index] = values[flop] ^ (position & 1)
    return captures, cycles, vectors


def predict(design, values, capture):
    # Expected state after the capture edge, None where not predicted
    expected = {}
    how = {}
    ports = {"scan_en": 0}
    for flop, branch in design["branch"].items():
        if branch != "core" and not capture["open"][branch]:
            expected[flop] = values[flop]
            how[flop] = "held"
            continue
        kind, name, parity = design["d"][flop]
        if kind == "flop":
            expected[flop] = values[name] ^ 1 ^ parity
        elif kind == "tie":
            expected[flop] = name
        elif kind == "port" and name in design["inputs"]:
            expected[flop] = ports.get(name, 0) ^ parity
        else:
            expected[flop] = None
            how[flop] = "excluded"
            continue
        how[flop] = "traced"
    return expected, how


# Testbench

def escaped(name):
    return f"{name} " if name.startswith("\\") else name


def write_bench(path, facts, design, cycles, files):
    buses = scan_shift.port_buses(facts["ports"])
    half = PERIOD_NS / 2
    flops = [flop for chain in design["chains"] for flop in chain]
    lines = ["`timescale 1ns/1ps", "module scan_capture_bench;",
             "    reg clk = 1'b0;", "    reg scan_en = 1'b1;", "    reg counting = 1'b0;",
             f"    reg [{CHAINS - 1}:0] scan_in = {CHAINS}'d0;",
             f"    wire [{CHAINS - 1}:0] scan_out;",
             f"    reg [{CHAINS}:0] vector [0:{cycles - 1}];",
             "    integer cycle;", "    integer current = 0;",
             "    integer samples;", "    integer states;", "    integer events;", ""]

    # Tie every functional input low
    connections = []
    for base, entry in sorted(buses.items()):
        if base in ("clk", "scan_en", "scan_in", "scan_out"):
            continue
        if entry["direction"] == "INPUT":
            connections.append(f"        .{base}({entry['width']}'d0)")
        else:
            connections.append(f"        .{base}()")
    connections += ["        .clk(clk)", "        .scan_en(scan_en)", "        .scan_in(scan_in)",
                    "        .scan_out(scan_out)"]
    lines += ["    sdm_lane dut (", ",\n".join(connections), "    );", "",
              f"    always #{half} clk = ~clk;", ""]

    # Record gated clock pulses and SRAM chip enables at every edge
    for label, gate in design["gates"].items():
        lines += [f"    always @(posedge dut.{escaped(gate)}.GCLK)",
                  f"        if (counting) $fdisplay(events, \"pulse {label} %0d %b\", current, scan_en);"]
    for index, sram in enumerate(design["srams"]):
        lines += [f"    always @(posedge dut.{escaped(sram)}.clk)",
                  f"        if (counting) $fdisplay(events, \"ce {index} %0d %b %b\", current, scan_en, "
                  f"dut.{escaped(sram)}.ce_in);"]
    lines += ["    always @(posedge clk)",
              "        if (counting) $fdisplay(events, \"edge %0d %b\", current, scan_en);", ""]

    # Dump every flop in chain order
    lines.append("    task dump_state;")
    lines.append("        begin")
    lines += [f"            $fwrite(states, \"%b\", dut.{escaped(flop)}.QN);" for flop in flops]
    lines += ["            $fwrite(states, \"\\n\");", "        end", "    endtask", ""]

    lines += ["    initial begin",
              f"        $readmemb(\"{files['vectors']}\", vector);",
              f"        samples = $fopen(\"{files['samples']}\", \"w\");",
              f"        states = $fopen(\"{files['states']}\", \"w\");",
              f"        events = $fopen(\"{files['events']}\", \"w\");",
              f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "            @(negedge clk);",
              "            current = cycle;",
              "            $fdisplay(samples, \"%b\", scan_out);",
              f"            if (cycle > 0 && !vector[cycle - 1][{CHAINS}]) begin",
              "                $fwrite(states, \"captured %0d \", cycle - 1);",
              "                dump_state;",
              "            end",
              f"            scan_en = vector[cycle][{CHAINS}];",
              f"            scan_in = vector[cycle][{CHAINS - 1}:0];",
              "            counting = 1'b1;",
              "            if (!scan_en) begin",
              "                $fwrite(states, \"loaded %0d \", cycle);",
              "                dump_state;",
              "                $display(\"scan_capture_bench: capture edge at cycle %0d\", cycle);",
              "            end",
              "            if (cycle % 100 == 0) $display(\"scan_capture_bench: cycle %0d\", cycle);",
              "        end",
              "        $fclose(samples);",
              "        $fclose(states);",
              "        $fclose(events);",
              "        $finish;",
              "    end", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def simulate(facts, design, netlist_path, work, cycles, vectors):
    files = {key: os.path.join(work, f"{key}.txt") for key in ("vectors", "samples", "states", "events")}
    for key in ("samples", "states", "events"):
        if os.path.exists(files[key]):
            os.remove(files[key])
    with open(files["vectors"], "w") as handle:
        for vector in vectors:
            handle.write(str(vector[0]) + "".join(str(vector[1 + index])
                                                  for index in reversed(range(CHAINS))) + "\n")
    models = scan_shift.write_cell_models(facts["masters"], os.path.join(work, "cells.v"))
    bench = os.path.join(work, "bench.v")
    write_bench(bench, facts, design, cycles, files)
    say(f"{cycles} cycles at {PERIOD_NS:g} ns, compiling")
    image = os.path.join(work, "bench.vvp")
    scan_shift.run(["iverilog", "-g2012", "-o", image, "-s", "scan_capture_bench",
                    os.path.join(work, "cells.v"), *models, netlist_path, bench],
                   os.path.join(work, "iverilog.log"), 1800)
    say("simulating")
    scan_shift.run(["vvp", "-n", image], os.path.join(work, "vvp.log"), 1800)

    # Read the results back
    with open(files["samples"]) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        raise CheckError(f"{len(samples)} of {cycles} samples written")
    states = {}
    with open(files["states"]) as handle:
        for line in handle:
            match = re.fullmatch(r"(loaded|captured) (\d+) ([01xz]+)", line.strip())
            if not match:
                raise CheckError(f"cannot parse state line {line[:60]!r}")
            states[(match.group(1), int(match.group(2)))] = match.group(3)
    events = []
    with open(files["events"]) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] not in ("pulse", "ce", "edge"):
                raise CheckError(f"cannot parse event line {line[:60]!r}")
            events.append(fields)
    return samples, states, events


# Checks

def state_values(text):
    # Turn dumped QN levels into register values
    return [{"0": 1, "1": 0}.get(bit) for bit in text]


def check(facts, netlist_path, work, seed):
    netlist = Netlist(netlist_path, facts["masters"])
    say(f"{len(netlist.cells)} instances in {netlist_path}")
    design = analyse(netlist, facts)
    loads = plan_loads(design, seed)
    captures, cycles, vectors = schedule(design, loads)
    say(f"capture edges at cycles {captures[0]} and {captures[1]}")
    samples, states, events = simulate(facts, design, netlist_path, work, cycles, vectors)

    flops = [flop for chain in design["chains"] for flop in chain]
    results = []

    def report(name, passed, detail):
        results.append(passed)
        print(f"check {name}: {detail}: {'PASS' if passed else 'FAIL'}", flush=True)

    for name, passed, detail in design["structure"]:
        report(name, passed, detail)

    # Sort the events by cycle
    edges = {int(fields[1]): int(fields[2]) for fields in events if fields[0] == "edge"}
    pulses = {label: {} for label in GATES}
    for fields in events:
        if fields[0] == "pulse":
            pulses[fields[1]][int(fields[2])] = pulses[fields[1]].get(int(fields[2]), 0) + 1
    enables = {sram: {} for sram in design["srams"]}
    for fields in events:
        if fields[0] == "ce":
            sram = list(design["srams"])[int(fields[1])]
            enables[sram][int(fields[2])] = (int(fields[3]), fields[4])
    shifts = [cycle for cycle, scan_en in edges.items() if scan_en]
    if sorted(cycle for cycle, scan_en in edges.items() if not scan_en) != captures:
        raise CheckError("the bench did not lower scan_en at the planned edges")

    # Check the gated clocks while shifting
    for label, gate in design["gates"].items():
        missed = [cycle for cycle in shifts if pulses[label].get(cycle) != 1]
        report(f"{label} clock in shift", not missed,
               f"{gate} GCLK pulses once on {len(shifts) - len(missed)} of {len(shifts)} shift edges")

    # Check the SRAM chip enables while shifting
    for sram in design["srams"]:
        levels = [enables[sram].get(cycle, (1, "none"))[1] for cycle in shifts]
        high = [cycle for cycle, level in zip(shifts, levels) if level == "1"]
        report(f"{sram} ce_in in shift", levels.count("0") == len(shifts),
               f"ce_in 0 on {levels.count('0')} of {len(shifts)} shift edges, 1 on {len(high)}"
               + (f" (first at cycle {high[0]})" if high else ""))

    for number, (capture, values, plan) in enumerate(zip(captures, loads, CAPTURES), 1):
        say(f"capture {number} at cycle {capture}")

        # Check the load against the plan
        loaded = state_values(states.get(("loaded", capture), ""))
        wrong = [flop for flop, value in zip(flops, loaded) if value != values[flop]]
        report(f"load {number}", len(loaded) == len(flops) and not wrong,
               f"{len(flops) - len(wrong)} of {len(flops)} flops hold the loaded pattern"
               + (f", first wrong {wrong[0]}" if wrong else ""))

        # Check ctrl_clk against the loaded ctrl_phase_q
        phase = values[design["phase"]]
        count = pulses["ctrl"].get(capture, 0)
        report(f"ctrl_clk {number}", count == phase,
               f"{count} pulse(s) at the capture edge, {register(design['phase'])} loaded {phase}")

        # Check the unit gates
        for label in ("dsp", "post"):
            count = pulses[label].get(capture, 0)
            wanted = 1 if plan["open"][label] else 0
            report(f"{label}_clk {number}", count == wanted,
                   f"{count} pulse(s) at the capture edge, gate expected {'open' if wanted else 'closed'}")

        # Check each SRAM chip enable against its register
        for sram, entry in design["srams"].items():
            wanted = values[entry["register"]]
            seen = enables[sram].get(capture)
            report(f"{sram} ce_in {number}", seen is not None and seen[1] == str(wanted),
                   f"ce_in {seen[1] if seen else 'not sampled'} at the capture edge, "
                   f"{register(entry['register'])} loaded {wanted}")

        # Unload every chain and compare it with the captured state
        captured = state_values(states.get(("captured", capture), ""))
        unloaded = {}
        for index, chain in enumerate(design["chains"]):
            length = len(chain)
            for position, flop in enumerate(chain):
                step = length - 1 - position
                bit = samples[capture + 1 + step][CHAINS - 1 - index]
                unloaded[flop] = {"0": 0, "1": 1}.get(bit)
                if unloaded[flop] is not None and not step & 1:
                    unloaded[flop] ^= 1
        different = [flop for flop, value in zip(flops, captured) if unloaded[flop] != value]
        report(f"unload {number}", len(captured) == len(flops) and not different,
               f"{len(flops) - len(different)} of {len(flops)} unloaded bits equal the captured state"
               + (f", first different {different[0]}" if different else ""))

        # Compare the unloaded bits with the prediction
        expected, how = predict(design, values, plan)
        held = [flop for flop in flops if how[flop] == "held"]
        traced = [flop for flop in flops if how[flop] == "traced"]
        excluded = [flop for flop in flops if how[flop] == "excluded"]
        wrong_held = [flop for flop in held if unloaded[flop] != expected[flop]]
        wrong_traced = [flop for flop in traced if unloaded[flop] != expected[flop]]
        report(f"held {number}", not wrong_held,
               f"{len(held) - len(wrong_held)} of {len(held)} flops behind closed gates keep their load"
               + (f", first wrong {wrong_held[0]}" if wrong_held else ""))
        report(f"traced {number}", not wrong_traced,
               f"{len(traced) - len(wrong_traced)} of {len(traced)} clocked flops with a traced D "
               "capture it" + (f", first wrong {wrong_traced[0]}" if wrong_traced else ""))
        unknown = sum(1 for flop in excluded if unloaded[flop] is None)
        say(f"capture {number}: {len(excluded)} clocked flops not predicted "
            f"({unknown} of them unloaded as x)")
        with open(os.path.join(work, f"capture_{number}.txt"), "w") as handle:
            for flop in flops:
                handle.write(f"{flop} {design['branch'][flop]} {how[flop]} load {values[flop]} "
                             f"expected {expected[flop]} unloaded {unloaded[flop]}\n")

    say("not asserted: the capture of clocked flops whose D comes through logic, "
        "SRAM contents and read data, timing of any kind (zero-delay simulation)")
    failed = results.count(False)
    if failed:
        say(f"FAIL, {failed} of {len(results)} checks failed")
        return 1
    say(f"PASS, {len(results)} checks over two capture cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "scan_capture"))
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from the database")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    say(f"reading {args.odb}")
    try:
        for tool in ("openroad", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        if not os.path.exists(args.odb):
            raise CheckError(f"no database {args.odb}")
        netlist = os.path.abspath(args.netlist) if args.netlist else os.path.join(work, "netlist.v")
        facts = scan_shift.dump_database(os.path.abspath(args.odb), work, "" if args.netlist else netlist)
        return check(facts, netlist, work, args.seed)
    except (CheckError, OSError, json.JSONDecodeError, KeyError, ValueError) as error:
        say(f"FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
