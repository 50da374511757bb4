#!/usr/bin/env python3
"""Fan-in cones of changed registers in a synthesized netlist"""

import argparse
import fnmatch
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF|fakeram)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[{}(),.;]")


def pin_directions(lef_files):
    """Direction of every pin of every master, from the LEF views."""
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def database_name(name):
    """Instance name as OpenROAD keeps it, with the brackets of an escaped name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def new_name(prefix, name):
    return prefix + re.sub(r"[^A-Za-z0-9_]", "_", name)


def parse_netlist(path):
    """Instances of the flat netlist as (master, name, {pin: [nets]}), nets MSB first."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    instances = []
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout"):
            continue
        if statement.startswith("assign"):
            raise ValueError("eco_cones: assign statements are not handled: " + statement[:80])
        tokens = TOKEN.findall(statement)
        master, name = tokens[0], net_name(tokens[1])
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            nets = []
            while tokens[position] != ")":
                token = tokens[position]
                if token not in "{},":
                    nets.append(net_name(token))
                position += 1
            pins[pin] = nets
        instances.append((master, name, pins))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="instance name patterns")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = pin_directions(arguments.lef)
    instances = parse_netlist(arguments.netlist)
    print("eco_cones: %d instances in %s" % (len(instances), arguments.netlist))

    # drivers of every net bit
    driver = {}
    for master, name, pins in instances:
        if master not in directions:
            raise SystemExit("eco_cones: no LEF for master %s of %s" % (master, name))
        for pin, nets in pins.items():
            direction = directions[master].get(pin if len(nets) == 1 else pin.split("[")[0])
            if direction is None and len(nets) > 1:
                direction = directions[master].get("%s[%d]" % (pin, len(nets) - 1))
            if direction is None:
                raise SystemExit("eco_cones: no direction for %s/%s" % (master, pin))
            if direction != "OUTPUT":
                continue
            for index, net in enumerate(nets):
                bit = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - index)
                driver[net] = (master, name, bit)
    by_name = {name: (master, pins) for master, name, pins in instances}

    # registers whose next state changed
    registers = sorted(name for master, name, _ in instances
                       if SEQUENTIAL.match(master) and not master.startswith("fakeram")
                       and any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.registers))
    if not registers:
        raise SystemExit("eco_cones: no register matches %s" % " ".join(arguments.registers))

    # walk each D input back to registers, macros and ports
    cone = set()
    sources = {}
    pending = []
    ends = {}
    for name in registers:
        master, pins = by_name[name]
        ends[name] = pins["D"][0]
        pending.append(pins["D"][0])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            raise SystemExit("eco_cones: constant %s in a cone is not handled" % net)
        if net not in driver:
            sources[net] = {"port": net}
            continue
        master, name, pin = driver[net]
        if SEQUENTIAL.match(master):
            sources[net] = {"inst": database_name(name), "pin": pin}
            continue
        cone.add(name)
        for input_pin, nets in by_name[name][1].items():
            if directions[master].get(input_pin) == "INPUT":
                pending.extend(nets)

    # the cone as new cells on new nets, named apart from the database's
    cells = []
    for name in sorted(cone):
        master, pins = by_name[name]
        connections = {}
        for pin, nets in pins.items():
            net = nets[0]
            connections[pin] = {"source": sources[net]} if net in sources else {"net": new_name(arguments.prefix, net)}
        cells.append({"name": new_name(arguments.prefix, name), "master": master, "pins": connections})
    if len(set(cell["name"] for cell in cells)) != len(cells):
        raise SystemExit("eco_cones: new cell names collide")
    result = {
        "registers": {database_name(name): ({"source": sources[net]} if net in sources
                                            else {"net": new_name(arguments.prefix, net)})
                      for name, net in ends.items()},
        "cells": cells,
        "sources": sorted(set(json.dumps(value, sort_keys=True) for value in sources.values())),
    }
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print("eco_cones: %d registers, %d cells in their cones, %d source nets"
          % (len(registers), len(cells), len(sources)))
    print("eco_cones: wrote %s" % arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
