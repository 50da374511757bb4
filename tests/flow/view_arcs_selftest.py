#!/usr/bin/env python3
"""View arc check against copies of a Liberty model with one arc removed."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_view_arcs.py")

# Each case removes one timing group of one pin
CASES = [
    ("AXI input setup", "s_axi_awvalid", "setup_rising"),
    ("AXI output clock-to-output", "s_axi_rvalid", "rising_edge"),
    ("control reset hold", "ctrl_rst_n", "hold_rising"),
]


def block_end(text, start):
    """Return the index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def remove_arc(text, pin, arc_type):
    """Return text without the timing group of the given type in the given pin."""
    opening = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not opening:
        return None
    pin_end = block_end(text, opening.start())
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", text[opening.start():pin_end]):
        start = opening.start() + timing.start()
        end = block_end(text, start)
        if re.search(r"timing_type\s*:\s*%s\s*;" % arc_type, text[start:end]):
            return text[:start] + text[end:]
    return None


def run_check(lef, clocks, allow, model):
    command = [sys.executable, CHECK, "--lef", lef]
    for clock in clocks:
        command += ["--clock", clock]
    if allow:
        command += ["--allow", allow]
    command.append(model)
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        print(f"    {line}", flush=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--allow")
    parser.add_argument("--work", required=True)
    parser.add_argument("model")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failures = 0

    # Check the model as written
    print(f"view_arcs_selftest: clean model {args.model}", flush=True)
    code, _ = run_check(args.lef, args.clock, args.allow, args.model)
    if code != 0:
        print("view_arcs_selftest: FAIL: the check rejects the model as written", flush=True)
        failures += 1

    # Check each broken copy
    with open(args.model) as handle:
        original = handle.read()
    for label, pin, arc_type in CASES:
        broken = remove_arc(original, pin, arc_type)
        if broken is None:
            print(f"view_arcs_selftest: FAIL: {label}: no {arc_type} arc on {pin} to remove", flush=True)
            failures += 1
            continue
        path = os.path.join(args.work, f"{pin}.{arc_type}.lib")
        with open(path, "w") as handle:
            handle.write(broken)
        print(f"view_arcs_selftest: {label}: {pin} without its {arc_type} arc", flush=True)
        code, output = run_check(args.lef, args.clock, args.allow, path)
        if code == 0:
            print(f"view_arcs_selftest: FAIL: {label}: the check passed", flush=True)
            failures += 1
        elif f": {pin}: " not in output:
            print(f"view_arcs_selftest: FAIL: {label}: the check failed without naming {pin}", flush=True)
            failures += 1
        else:
            print(f"view_arcs_selftest: {label}: the check failed as it should", flush=True)

    if failures:
        print(f"view_arcs_selftest: FAIL: cases failed {failures}", flush=True)
        return 1
    print(f"view_arcs_selftest: PASS: {len(CASES)} broken models rejected, the clean one accepted", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
