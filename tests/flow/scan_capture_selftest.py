#!/usr/bin/env python3
"""Scan capture check against broken copies of a routed netlist."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "scan_capture.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_capture  # noqa: E402


def run_check(odb, work, netlist=None):
    command = [sys.executable, CHECK, odb, "--work", work]
    if netlist:
        command += ["--netlist", netlist]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        return None, {}, f"{CHECK} timed out", ""
    checks = {}
    for line in result.stdout.splitlines():
        match = re.match(r"check (.+?): .*: (PASS|FAIL)$", line)
        if match:
            checks[match.group(1)] = match.group(2)
    lines = result.stdout.strip().splitlines()
    verdict = lines[-1] if lines else ""
    return result.returncode, checks, result.stdout + result.stderr, verdict


def tie_pin(text, netlist, instance, pin, value):
    start, end = netlist.spans[instance]
    body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}(1'b{value})", text[start:end])
    if count != 1:
        raise RuntimeError(f"{instance} has {count} {pin} pins")
    return text[:start] + body + text[end:]


def control_enable(text, netlist):
    gate = scan_capture.find_gate(netlist, "ctrl")
    return tie_pin(text, netlist, gate, "SE", 0), gate


def control_gate_open(text, netlist):
    gate = scan_capture.find_gate(netlist, "ctrl")
    return tie_pin(text, netlist, gate, "ENA", 1), gate


def unit_gate_open(text, netlist):
    gate = scan_capture.find_gate(netlist, "dsp")
    return tie_pin(text, netlist, gate, "ENA", 1), gate


def chip_enable(text, netlist):
    # Tie the scan_en input of the RRO chip-enable gate to its level in capture
    sram = next(name for name, (master, _) in netlist.cells.items() if master == "fakeram7_2048x39")
    gate, _, pin, inputs = scan_capture.chip_enable_gate(netlist, sram)
    return tie_pin(text, netlist, gate, pin, inputs[pin][2]), f"{gate}/{pin}"


CASES = [
    ("ctrl gate SE tied low", control_enable, "ctrl clock in shift"),
    ("ctrl gate ENA tied high", control_gate_open, "ctrl_clk 2"),
    ("dsp gate ENA tied high", unit_gate_open, "held 2"),
    ("RRO ce gate scan_en tied low", chip_enable, "\\u_rro_memory.u_rro ce_in in shift"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "scan_capture", "selftest"))
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    odb = os.path.abspath(args.odb)
    failures = 0

    # Run on the database as routed
    print(f"selftest: intact netlist of {odb}", flush=True)
    code, checks, output, verdict = run_check(odb, os.path.join(work, "intact"))
    intact = code == 0 and checks and set(checks.values()) == {"PASS"} and "PASS" in verdict
    print(f"selftest: intact: exit {code}, {list(checks.values()).count('PASS')} of {len(checks)} "
          f"checks pass: {'PASS' if intact else 'FAIL'}", flush=True)
    print(f"selftest:   {verdict}")
    if not intact:
        print(output[-3000:])
        print("selftest: 0 passed, 1 failed")
        return 1
    netlist_path = os.path.join(work, "intact", "netlist.v")
    with open(os.path.join(work, "intact", "facts.json")) as handle:
        facts = json.load(handle)
    netlist = scan_capture.Netlist(netlist_path, facts["masters"])

    # Break one thing at a time
    for name, edit, expected in CASES:
        case_dir = os.path.join(work, re.sub(r"\W+", "_", name).lower())
        os.makedirs(case_dir, exist_ok=True)
        broken, where = edit(netlist.text, netlist)
        path = os.path.join(case_dir, "netlist.v")
        with open(path, "w") as handle:
            handle.write(broken)
        print(f"selftest: {name} at {where}", flush=True)
        code, checks, output, verdict = run_check(odb, case_dir, path)
        failed = sorted(check for check, result in checks.items() if result == "FAIL")
        caught = code not in (0, None) and checks.get(expected) == "FAIL" and "FAIL" in verdict
        print(f"selftest: {name}: exit {code}, '{expected}' {checks.get(expected, 'missing')}, "
              f"{len(failed)} checks fail: {'PASS' if caught else 'FAIL'}", flush=True)
        for line in output.splitlines():
            if line.startswith(f"check {expected}:"):
                print(f"selftest:   {line}")
        print(f"selftest:   {verdict}")
        if not caught:
            print(output[-3000:])
            failures += 1

    print(f"selftest: {1 + len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
