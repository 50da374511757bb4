"""Cell area and workload power of the servo lane by class of cell."""

import argparse
import csv
import re
import sys

from lane_db import CheckError, open_block, run

CLASSES = [
    "logic from synthesis",
    "register clones",
    "clock tree",
    "clock-tree dummy loads",
    "scan-enable distribution",
    "hold buffers",
    "other repeaters",
    "port buffers",
    "scan lockup latches",
    "taps",
]
REPEATER = re.compile(r"^(BUF|INV|HB)")
PORT_BUFFER = re.compile(r"^(input|output)[0-9]+$")


def synth_instances(paths):
    # Map each instance of the synthesized netlists to its master
    masters = {}
    cell = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*ASAP7_[A-Za-z0-9_]+|fakeram\S*)\s+(\S+|\\\S+)\s*\(")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = cell.match(line)
                if match:
                    name = match.group(2)
                    if name.startswith("\\"):
                        name = name[1:]
                    masters[name] = match.group(1)
    if not masters:
        raise CheckError(f"no cell instances read from {' '.join(paths)}")
    return masters


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def scan_enable_tree(block, port_name):
    # Walk from the port through buffers and inverters
    bterm = block.findBTerm(port_name)
    if bterm is None or bterm.getNet() is None:
        raise CheckError(f"no port {port_name}")
    tree = set()
    pending = [bterm.getNet()]
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if REPEATER.match(inst.getMaster().getName()) and inst.getName() not in tree:
                tree.add(inst.getName())
                out = output_net(inst)
                if out is not None:
                    pending.append(out)
    return tree


def classify(inst, synth, se_tree, prefixes):
    name = inst.getName()
    master = inst.getMaster()
    if master.getType() == "CORE_WELLTAP":
        return "taps"
    if name in se_tree:
        return "scan-enable distribution"
    if name.startswith("clkload"):
        return "clock-tree dummy loads"
    if REPEATER.match(master.getName()):
        out = output_net(inst)
        if out is not None and out.getSigType() == "CLOCK":
            return "clock tree"
    if "_clone" in name:
        return "register clones"
    if name.startswith("hold"):
        return "hold buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if name.startswith("scan_lockup"):
        return "scan lockup latches"
    base = name.replace("\\", "")
    for prefix in prefixes:
        if base.startswith(prefix):
            base = base[len(prefix):]
    if base in synth:
        return "logic from synthesis"
    if REPEATER.match(master.getName()):
        return "other repeaters"
    return "other cells"


def report():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--synth", nargs="+", required=True, help="synthesized netlists")
    parser.add_argument("--prefix", action="append", default=[], help="name prefix of ECO cells")
    parser.add_argument("--power", help="sign-off power/instances.tsv of this database")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", help="per-cell table")
    args = parser.parse_args()
    print(f"area_power_classes: reading {args.odb}", flush=True)
    synth = synth_instances(args.synth)
    block = open_block(args.odb)
    se_tree = scan_enable_tree(block, args.scan_enable)
    dbu = block.getDbUnitsPerMicron()

    # Read the power of each instance
    power = {}
    if args.power:
        with open(args.power) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                power[row["instance"]] = (float(row["total_w"]) * 1e3, float(row["leakage_w"]) * 1e3)

    # Sum area and power by class
    area = {name: 0.0 for name in CLASSES + ["other cells"]}
    count = {name: 0 for name in area}
    watts = {name: 0.0 for name in area}
    leak = {name: 0.0 for name in area}
    macro_mw = 0.0
    missing = 0
    rows = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        if master.isBlock():
            macro_mw += power.get(inst.getName().replace("\\", ""), (0.0, 0.0))[0]
            continue
        kind = classify(inst, synth, se_tree, args.prefix)
        cell_area = master.getWidth() * master.getHeight() / dbu / dbu
        area[kind] += cell_area
        count[kind] += 1
        if power:
            # Sign-off prints names without the database's escapes
            plain = inst.getName().replace("\\", "")
            if plain in power:
                total, leakage = power[plain]
                watts[kind] += total
                leak[kind] += leakage
            else:
                missing += 1
        rows.append((inst.getName(), master.getName(), kind, cell_area))
    if power and missing:
        raise CheckError(f"{missing} cells have no row in {args.power}")

    # Print the table
    label = f" {args.label}" if args.label else ""
    print(f"area_power_classes{label}: class, cells, area um2, power mW, leakage mW")
    for kind in area:
        if not count[kind]:
            continue
        print(f"  {kind:26s} {count[kind]:7d} {area[kind]:9.1f} {watts[kind]:8.3f} {leak[kind]:7.3f}")
    print(f"  {'all cells':26s} {sum(count.values()):7d} {sum(area.values()):9.1f} "
          f"{sum(watts.values()):8.3f} {sum(leak.values()):7.3f}")
    if power:
        print(f"  {'SRAM macros':26s} {'':7s} {'':9s} {macro_mw:8.3f}")

    # Break repeaters down by size
    sizes = {}
    for name, master, kind, cell_area in rows:
        if kind in ("clock tree", "scan-enable distribution", "other repeaters", "hold buffers", "port buffers"):
            size = re.sub(r"_ASAP7_75t_.*", "", master)
            key = (kind, size)
            sizes[key] = sizes.get(key, [0, 0.0])
            sizes[key][0] += 1
            sizes[key][1] += cell_area
    print(f"area_power_classes{label}: repeaters by class and size")
    for (kind, size), (number, total) in sorted(sizes.items()):
        print(f"  {kind:26s} {size:10s} {number:6d} {total:8.1f}")
    if args.out:
        with open(args.out, "w") as handle:
            for row in rows:
                handle.write("\t".join(str(field) for field in row) + "\n")
    return 0


if __name__ == "__main__":
    sys.argv[0] = "area_power_classes"
    run(report)
