#!/usr/bin/env python3
"""RTL equivalence check against a netlist with one gate changed."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "rtl_equiv.py")


def break_netlist(source, target):
    """Turn the AND2 that feeds an AXI slave state flop into an OR2."""
    text = open(source).read()
    cells = re.findall(r"  (\w+) (\\?\S+) +\(\n((?:    \..*\n)+)  \);", text)
    drivers = {}
    state_inputs = []
    for kind, name, body in cells:
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\),?$", body, re.M)}
        if kind.startswith("DFF") and name.startswith("\\u_axi_lite_slave.state["):
            state_inputs.append(pins["D"])
        elif "Y" in pins:
            drivers[pins["Y"]] = (kind, name)
    for net in state_inputs:
        kind, name = drivers.get(net, ("", ""))
        if kind.startswith("AND2x2_"):
            changed = kind.replace("AND2x2_", "OR2x2_")
            pattern = f"  {kind} {name} "
            if text.count(pattern) != 1:
                continue
            with open(target, "w") as handle:
                handle.write(text.replace(pattern, f"  {changed} {name} "))
            return f"{name} {kind} -> {changed}, driving {net} into an AXI slave state flop"
    raise SystemExit("no AND2 found in front of an AXI slave state flop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "build", "r14", "src", "rtl"))
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "r14", "src", "build", "flow", "synth.v"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "rtl_equiv_selftest"))
    parser.add_argument("extra", nargs="*", help="more options for the check")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Make the broken copy
    broken = os.path.join(args.work, "synth_broken.v")
    print(f"rtl-equiv self-test: changed {break_netlist(args.netlist, broken)}", flush=True)

    # Run the cases side by side
    # The broken copy is also run without the bounded search, so that the induction
    # step alone must reject it.
    synth_log = os.path.join(os.path.dirname(os.path.abspath(args.netlist)), "synth.log")
    cases = {
        "broken": (broken, [], "FAIL rtl-equiv: outputs differ"),
        "broken-induction": (broken, ["--frames", "0"], "FAIL rtl-equiv: the induction step fails"),
        "real": (args.netlist, [], "PASS rtl-equiv"),
    }
    running = {}
    for label, (netlist, options, _) in cases.items():
        log = open(os.path.join(args.work, f"{label}.txt"), "w")
        command = [sys.executable, CHECK, args.rtl, netlist, "--work", os.path.join(args.work, label),
                   "--synth-log", synth_log] + args.extra + options
        running[label] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log)
        print(f"rtl-equiv self-test: started the {label} netlist", flush=True)

    passed = failed = 0
    for label, (process, log) in running.items():
        process.wait()
        log.close()
        lines = open(log.name).read().splitlines()
        verdict = next((line for line in reversed(lines) if line.startswith(("PASS rtl-equiv", "FAIL rtl-equiv"))),
                       "no verdict line")
        expected = cases[label][2]
        good = verdict.startswith(expected)
        passed += good
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {label} netlist, expected '{expected}', got: {verdict}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
