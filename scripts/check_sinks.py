"""Register sink count of the placed servo lane."""

import argparse

from lane_db import CheckError, open_block, run

SINK_LIMIT = 32
# Lockup latches that scan stitching puts between clock branches of a chain
LOCKUP_PREFIX = "scan_lockup"


def signal_pins(master):
    inputs = []
    outputs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        if mterm.getIoType() == "INPUT":
            inputs.append(mterm.getName())
        elif mterm.getIoType() == "OUTPUT":
            outputs.append(mterm.getName())
    return inputs, outputs


class Netlist:
    def __init__(self, block):
        self.repeaters = set()
        self.registers = set()
        for master in {inst.getMaster() for inst in block.getInsts()}:
            if master.isBlock():
                continue
            inputs, outputs = signal_pins(master)
            # A cell with one input and one output is a buffer or an inverter, whatever its name
            if len(inputs) == 1 and len(outputs) == 1:
                self.repeaters.add(master.getName())
            # A flip-flop has a clock pin and no gated clock output
            elif "CLK" in inputs and "GCLK" not in outputs and outputs:
                self.registers.add(master.getName())

    def sinks(self, net, excluded, seen):
        count = 0
        if net is None or net.getName() in seen:
            return 0
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName() in self.repeaters:
                for out in inst.getITerms():
                    if out.isOutputSignal():
                        count += self.sinks(out.getNet(), excluded, seen)
            elif master.getName() in self.registers and pin in ("SI", "CLK"):
                excluded[pin] += 1
            elif inst.getName().startswith(LOCKUP_PREFIX) and pin == "D":
                excluded["lockup"] += 1
            else:
                count += 1
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out"):
                excluded["scan_out"] += 1
            else:
                count += 1
        return count


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--list", type=int, default=10, help="registers to list over the limit")
    args = parser.parse_args()
    print(f"check_sinks: reading {args.odb}", flush=True)
    block = open_block(args.odb)
    netlist = Netlist(block)
    if not netlist.registers or not netlist.repeaters:
        raise CheckError("no flip-flop or repeater masters found")
    print(f"check_sinks: {len(netlist.registers)} flip-flop masters, {len(netlist.repeaters)} buffer and "
          f"inverter masters", flush=True)

    # Count each register's sinks through buffers and inverters
    # Scan inputs (SI), the D pins of lockup latches and scan outputs are left out because the
    # chain is a test path, and clock pins because a register output that reaches one is a
    # clock net, not a datapath net.
    counts = []
    excluded = {"SI": 0, "lockup": 0, "scan_out": 0, "CLK": 0}
    for inst in block.getInsts():
        if inst.getMaster().getName() not in netlist.registers:
            continue
        total = 0
        for iterm in inst.getITerms():
            if iterm.isOutputSignal():
                total += netlist.sinks(iterm.getNet(), excluded, set())
        counts.append((total, inst.getName()))
    if not counts:
        raise CheckError("no registers in the block")
    counts.sort(reverse=True)
    over = [entry for entry in counts if entry[0] > SINK_LIMIT]
    print(f"check_sinks: {len(counts)} registers, {excluded['SI']} scan inputs, {excluded['lockup']} lockup "
          f"latch inputs, {excluded['scan_out']} scan outputs and {excluded['CLK']} clock pins left out of the counts")
    for total, name in over[:args.list]:
        print(f"check_sinks: {name} drives {total} sinks")

    # Judge the worst register
    worst, name = counts[0]
    passed = not over
    print(f"{'PASS' if passed else 'FAIL'} sinks: at most {worst} sinks on one register ({name}), "
          f"{len(over)} registers over {SINK_LIMIT}", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    run(check)
