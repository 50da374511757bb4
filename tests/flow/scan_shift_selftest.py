#!/usr/bin/env python3
"""Scan shift check against broken copies of a placed netlist."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "scan_shift.py")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)


def run_check(odb, work, netlist=None):
    command = [sys.executable, CHECK, odb, "--work", work]
    if netlist:
        command += ["--netlist", netlist]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    lines = {}
    for line in result.stdout.splitlines():
        match = re.match(r"chain\s+(\d+):.*: (PASS|FAIL)$", line)
        if match:
            lines[int(match.group(1))] = match.group(2)
    return result.returncode, lines, result.stdout


def chain_flop(text, chain, position):
    # Walk the chain from its scan input through SI and QN
    by_input = {}
    latches = {}
    for match in INSTANCE.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        if "SI" in pins:
            by_input[pins["SI"].strip()] = (match, pins)
        elif match.group(1).startswith("DLL") and "D" in pins and "Q" in pins:
            latches[pins["D"].strip()] = pins["Q"].strip()
    net = f"scan_in[{chain}]"
    for _ in range(position):
        net = latches.get(net, net)
        match, pins = by_input[net]
        net = pins["QN"].strip()
    return by_input[latches.get(net, net)]


def break_input(text, chain):
    match, pins = chain_flop(text, chain, 100)
    body = match.group(0).replace(f".SI({pins['SI']})", f".SI({pins['QN']})")
    return text[:match.start()] + body + text[match.end():], match.group(2).strip()


def break_enable(text, chain):
    match, pins = chain_flop(text, chain, 200)
    body = match.group(0).replace(f".SE({pins['SE']})", ".SE(1'b0)")
    return text[:match.start()] + body + text[match.end():], match.group(2).strip()


CASES = [
    ("SI looped back to QN", 5, break_input),
    ("SE held low", 9, break_enable),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "scan_shift", "selftest"))
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    odb = os.path.abspath(args.odb)
    failures = 0

    # Run on the database as placed
    print(f"selftest: intact netlist of {odb}", flush=True)
    code, lines, output = run_check(odb, os.path.join(work, "intact"))
    intact = code == 0 and len(lines) == 16 and set(lines.values()) == {"PASS"}
    print(f"selftest: intact: exit {code}, {list(lines.values()).count('PASS')} chains pass: "
          f"{'PASS' if intact else 'FAIL'}", flush=True)
    if not intact:
        print(output[-3000:])
        print("selftest: 0 passed, 1 failed")
        return 1
    with open(os.path.join(work, "intact", "netlist.v")) as handle:
        text = handle.read()

    # Break one chain at a time
    for name, chain, edit in CASES:
        case_dir = os.path.join(work, re.sub(r"\W+", "_", name).lower())
        os.makedirs(case_dir, exist_ok=True)
        broken, flop = edit(text, chain)
        netlist = os.path.join(case_dir, "netlist.v")
        with open(netlist, "w") as handle:
            handle.write(broken)
        print(f"selftest: {name} at {flop} on chain {chain}", flush=True)
        code, lines, output = run_check(odb, case_dir, netlist)
        others = all(result == "PASS" for index, result in lines.items() if index != chain)
        caught = code != 0 and lines.get(chain) == "FAIL" and others and len(lines) == 16
        print(f"selftest: {name}: exit {code}, chain {chain} {lines.get(chain, 'missing')}, "
              f"others {'pass' if others else 'fail'}: {'PASS' if caught else 'FAIL'}", flush=True)
        for line in output.splitlines():
            if line.startswith(f"chain {chain:2d}:"):
                print(f"selftest:   {line}")
        if not caught:
            print(output[-3000:])
            failures += 1

    print(f"selftest: {1 + len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
