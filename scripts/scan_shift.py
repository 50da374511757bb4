#!/usr/bin/env python3
"""Scan shift simulation of every chain in a placed database."""

import argparse
import glob
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
MODEL_DIR = os.path.join(ROOT, "sim", "models")
CHAINS = 16
PERIOD_NS = 10.0
MARGIN = 32

DUMP_TCL = r"""
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {$::env(SCAN_NETLIST) ne ""} {
    write_verilog $::env(SCAN_NETLIST)
}
proc quote {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
set out [open $::env(SCAN_JSON) w]
puts $out "\{"

# masters in use, with their signal pins
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set entries {}
dict for {name master} $masters {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend pins "\[[quote [$mterm getName]], [quote [$mterm getIoType]]\]"
    }
    lappend entries "[quote $name]: \{\"block\": [$master isBlock], \"pins\": \[[join $pins ,]\]\}"
}
puts $out "\"masters\": \{[join $entries ,\n]\},"

# ports
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports "\[[quote [$bterm getName]], [quote [$bterm getIoType]]\]"
}
puts $out "\"ports\": \[[join $ports ,\n]\],"

# scan flops
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr flops }
}
puts $out "\"scan_flops\": $flops,"

# Find the scan input that a net feeds, through hold buffers and lockup latches
# Buffers and latches keep the chain's polarity; an inverter on a chain is not followed.
proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            set out NULL
            if {[regexp {^(BUF|HB)} $master]} {
                set out [[$iterm getInst] findITerm Y]
            } elseif {[regexp {^DLL} $master] && [[$iterm getMTerm] getName] eq "D"} {
                set out [[$iterm getInst] findITerm Q]
            }
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
    }
    return NULL
}

# Follow a chain's last net through buffers to the scan output
# Repair may put a buffer of its own ahead of the port buffer (chain 8 of the third pass
# ran through a slew buffer), so every buffer or delay cell on the way is walked.
proc port_net {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        if {[llength [$current getBTerms]]} { return $current }
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set out [[$iterm getInst] findITerm Y]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $net
}

# chains, from each scan input through SI and QN
set chains {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= $flops} {
        set next NULL
        set si [next_scan_input $net]
        if {$si ne "NULL"} {
            set next [[[$si getInst] findITerm QN] getNet]
            incr length
        }
        if {$next eq "NULL"} { set net [port_net $net] }
        if {$next eq "NULL"} {
            foreach port [$net getBTerms] {
                if {[string match scan_out* [$port getName]]} { set end [$port getName] }
            }
            break
        }
        set net $next
    }
    lappend chains "\{\"in\": [quote [$bterm getName]], \"out\": [quote $end], \"length\": $length\}"
}
puts $out "\"chains\": \[[join $chains ,\n]\]"
puts $out "\}"
close $out
"""


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    print(f"scan_shift: {' '.join(command[:3])} ...", flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=os.path.dirname(log))
        except FileNotFoundError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-2000:]
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")


def dump_database(odb, work, netlist):
    script = os.path.join(work, "dump.tcl")
    facts = os.path.join(work, "facts.json")
    with open(script, "w") as handle:
        handle.write(DUMP_TCL)
    env = dict(os.environ, SCAN_ODB=odb, SCAN_JSON=facts, SCAN_NETLIST=netlist)
    run(["openroad", "-exit", "-no_init", "-no_splash", script],
        os.path.join(work, "dump.log"), 900, env)
    with open(facts) as handle:
        return json.load(handle)


# Liberty reading

def liberty_expression(text):
    verilog = text.replace("!", "~").replace("*", "&").replace("+", "|")
    verilog = re.sub(r"\b([01])\b", r"1'b\1", verilog)
    if not re.fullmatch(r"[\w\s~&|^()']*", verilog):
        raise CheckError(f"cannot translate Liberty function {text!r}")
    return verilog


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                cell = {"functions": {}, "ff": None} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and pin:
                cell["functions"][pin] = match.group(1)
                continue
            match = re.match(r"\s*(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
            if match:
                cell["ff"] = {"kind": match.group(1), "state": match.group(2), "inverse": match.group(3)}
                continue
            match = re.match(r"\s*(next_state|clocked_on|enable|data_in)\s*:\s*\"(.*)\"", line)
            if match and cell["ff"] is not None:
                cell["ff"][match.group(1)] = match.group(2)


def cell_model(name, pins, cell):
    inputs = [pin for pin, direction in pins if direction == "INPUT"]
    outputs = [pin for pin, direction in pins if direction == "OUTPUT"]
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"    input {pin};" for pin in inputs]
    lines += [f"    output {pin};" for pin in outputs]
    ff = cell["ff"]
    if ff and ff["kind"] == "latch":
        lines.append(f"    reg {ff['state']};")
        lines.append(f"    wire {ff['inverse']} = ~{ff['state']};")
        lines.append("    always @*")
        lines.append(f"        if ({liberty_expression(ff['enable'])}) "
                     f"{ff['state']} <= #0.02 {liberty_expression(ff['data_in'])};")
    elif ff:
        # Delay the flop output, so a flop behind a clock gate never samples the new value
        lines.append(f"    reg {ff['state']};")
        lines.append(f"    wire {ff['inverse']} = ~{ff['state']};")
        lines.append(f"    always @(posedge {ff['clocked_on']})")
        lines.append(f"        {ff['state']} <= #0.02 {liberty_expression(ff['next_state'])};")
    for pin in outputs:
        if pin not in cell["functions"]:
            raise CheckError(f"{name}/{pin} has no Liberty function")
        lines.append(f"    assign {pin} = {liberty_expression(cell['functions'][pin])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_cell_models(masters, path):
    project_models = {}
    for model in sorted(glob.glob(os.path.join(MODEL_DIR, "*.v"))):
        with open(model) as handle:
            for name in re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M):
                project_models[name] = model
    wanted = {name for name in masters if name not in project_models}
    cells = {}
    libraries = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_*VT_SS_nldm_2*.lib*")))
    if not libraries:
        raise CheckError(f"no ASAP7 Liberty files in {LIB_DIR}")
    for library in libraries:
        read_liberty(library, wanted, cells)
    used_models = set()
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(masters):
            pins = masters[name]["pins"]
            if name in project_models:
                used_models.add(project_models[name])
            elif not any(direction == "OUTPUT" for _, direction in pins):
                handle.write(f"module {name} ({', '.join(pin for pin, _ in pins)});\n")
                handle.writelines(f"    input {pin};\n" for pin, _ in pins)
                handle.write("endmodule\n")
            elif name in cells:
                handle.write(cell_model(name, pins, cells[name]))
            else:
                raise CheckError(f"no model for {name}")
    return sorted(used_models)


# Testbench

def port_buses(ports):
    buses = {}
    for name, direction in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": direction, "width": 0, "bus": index is not None})
        entry["width"] = max(entry["width"], (index or 0) + 1)
    return buses


def write_bench(path, ports, design, cycles, pattern_file, output_file):
    buses = port_buses(ports)
    half = PERIOD_NS / 2
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", "    reg clk = 1'b0;",
             f"    reg [{CHAINS - 1}:0] scan_in = {CHAINS}'d0;",
             f"    wire [{CHAINS - 1}:0] scan_out;",
             f"    reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
             "    integer cycle;", "    integer file;", ""]
    connections = []
    for base, entry in sorted(buses.items()):
        if base in ("clk", "scan_en", "scan_in", "scan_out"):
            continue
        if entry["direction"] == "INPUT":
            connections.append(f"        .{base}({entry['width']}'d0)")
        else:
            connections.append(f"        .{base}()")
    connections += ["        .clk(clk)", "        .scan_en(1'b1)", "        .scan_in(scan_in)",
                    "        .scan_out(scan_out)"]
    lines.append(f"    {design} dut (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines += ["", f"    always #{half} clk = ~clk;", "",
              "    initial begin",
              f"        $readmemb(\"{pattern_file}\", pattern);",
              f"        file = $fopen(\"{output_file}\", \"w\");",
              f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "            @(negedge clk);",
              "            $fdisplay(file, \"%b\", scan_out);",
              "            scan_in = pattern[cycle];",
              "            if (cycle % 100 == 0) $display(\"scan_shift_bench: cycle %0d\", cycle);",
              "        end",
              "        $fclose(file);",
              "        $finish;",
              "    end", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "scan_shift"))
    parser.add_argument("--netlist", help="simulate this netlist instead of one written from the database")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    print(f"scan_shift: reading {args.odb}", flush=True)
    try:
        for tool in ("openroad", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        if not os.path.exists(args.odb):
            raise CheckError(f"no database {args.odb}")
        netlist = os.path.abspath(args.netlist) if args.netlist else os.path.join(work, "netlist.v")
        facts = dump_database(os.path.abspath(args.odb), work, "" if args.netlist else netlist)
        return check(facts, netlist, work, args.seed)
    except (CheckError, OSError, json.JSONDecodeError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1


def check(facts, netlist, work, seed):
    failed = []

    # Check the chains found in the database
    chains = {int(re.search(r"\d+", chain["in"]).group()): chain for chain in facts["chains"]}
    lengths = [chain["length"] for chain in chains.values()]
    print(f"scan_shift: {facts['scan_flops']} scan flops, {len(chains)} scan inputs, "
          f"{sum(lengths)} flops on chains", flush=True)
    if sorted(chains) != list(range(CHAINS)):
        failed.append("scan ports")
    if sum(lengths) != facts["scan_flops"]:
        failed.append("flops off the chains")
    if not lengths or max(lengths) - min(lengths) > 1:
        failed.append("balance")

    # Build the simulation
    models = write_cell_models(facts["masters"], os.path.join(work, "cells.v"))
    longest = max(lengths + [1])
    shifted = longest + MARGIN
    cycles = shifted + longest + 2
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(shifted)]
    pattern += [[0] * CHAINS for _ in range(cycles - shifted)]
    pattern_file = os.path.join(work, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")
    output_file = os.path.join(work, "scan_out.txt")
    if os.path.exists(output_file):
        os.remove(output_file)
    bench = os.path.join(work, "bench.v")
    write_bench(bench, facts["ports"], "sdm_lane", cycles, pattern_file, output_file)
    print(f"scan_shift: {shifted} bits into every chain, {cycles} cycles at {PERIOD_NS:g} ns", flush=True)

    # Simulate
    image = os.path.join(work, "bench.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_bench",
         os.path.join(work, "cells.v"), *models, netlist, bench],
        os.path.join(work, "iverilog.log"), 1800)
    run(["vvp", "-n", image], os.path.join(work, "vvp.log"), 3600)
    with open(output_file) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        raise CheckError(f"{len(samples)} of {cycles} samples written")

    # Compare each chain with its pattern
    for index in range(CHAINS):
        chain = chains.get(index, {"length": 0, "out": ""})
        length = chain["length"]
        parity = length % 2
        received = [samples[cycle][CHAINS - 1 - index] for cycle in range(cycles)]
        sent = [pattern[cycle][index] for cycle in range(shifted)]

        def matches(delay, invert):
            return all(received[delay + cycle] == str(sent[cycle] ^ invert) for cycle in range(shifted))

        found = [(delay, invert) for delay in range(cycles - shifted + 1) for invert in (0, 1)
                 if matches(delay, invert)]
        passed = chain["out"] == f"scan_out[{index}]" and length > 0 and (length, parity) in found
        measured = ", ".join(f"{delay} cycles{' inverted' if invert else ''}" for delay, invert in found) or "no match"
        print(f"chain {index:2d}: {length} flops, {'inverted' if parity else 'true'}, "
              f"seen at scan_out[{index}] after {measured}: {'PASS' if passed else 'FAIL'}", flush=True)
        if not passed:
            failed.append(f"chain {index}")

    if failed:
        print(f"scan_shift: FAIL ({', '.join(failed)})")
        return 1
    print(f"scan_shift: PASS, {CHAINS} chains shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
