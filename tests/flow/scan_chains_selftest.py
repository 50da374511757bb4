#!/usr/bin/env python3
"""Scan chain definitions against broken copies of a stitched database."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WRITER = os.path.join(ROOT, "scripts", "write_scan_chains.py")

BREAK_TCL = r"""
read_db $::env(BREAK_ODB)
set block [ord::get_db_block]
set inst [$block findInst $::env(BREAK_INSTANCE)]
if {$inst eq "NULL"} {
    error "selftest: no instance $::env(BREAK_INSTANCE)"
}
if {$::env(BREAK_KIND) eq "cut"} {
    [$inst findITerm SI] disconnect
} else {
    $inst rename $::env(BREAK_NAME)
}
write_db $::env(BREAK_OUT)
"""


def write_chains(odb, work):
    out = os.path.join(work, "scan_chains.txt")
    if os.path.exists(out):
        os.remove(out)
    result = subprocess.run([sys.executable, WRITER, odb, "--out", out, "--work", work],
                            capture_output=True, text=True, timeout=1800)
    return result.returncode, out, result.stdout


def break_copy(odb, work, kind, instance, name=""):
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "break.tcl")
    out = os.path.join(work, "broken.odb")
    with open(script, "w") as handle:
        handle.write(BREAK_TCL)
    env = dict(os.environ, BREAK_ODB=odb, BREAK_OUT=out, BREAK_KIND=kind, BREAK_INSTANCE=instance, BREAK_NAME=name)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                            capture_output=True, text=True, env=env, timeout=900)
    if result.returncode != 0 or not os.path.exists(out):
        raise RuntimeError(f"cannot break {odb}: {result.stdout[-1500:]}{result.stderr[-500:]}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    odb = os.path.abspath(args.odb)
    work = os.path.abspath(args.work)
    failures = 0

    # Write the chains of the intact database
    print(f"scan_chains_selftest: intact {odb}", flush=True)
    code, out, output = write_chains(odb, os.path.join(work, "intact"))
    if code != 0 or not os.path.exists(out):
        print(output[-3000:])
        print("scan_chains_selftest: FAIL, the intact database gives no chain file")
        return 1
    with open(out) as handle:
        text = handle.read()
    chains = re.findall(r"^chain (\d+)$", text, re.M)
    print(f"scan_chains_selftest: ok, intact database gives {len(chains)} chains", flush=True)

    # Pick a flop and a lockup latch of chain 5
    block = text[text.index("chain 5\n"):]
    block = block[:block.index("\nend\n")]
    flops = re.findall(r"^\s+\d+\s+(\S+)\s+SI\s", block, re.M)
    latches = re.findall(r"^\s+(scan_lockup\S+)\s+D\s", block, re.M)
    cases = [("SI of the 100th flop of chain 5 cut", "cut", flops[100], "")]
    if latches:
        cases.append((f"lockup latch {latches[0]} renamed", "rename", latches[0], "stray_latch"))
    else:
        print("scan_chains_selftest: FAIL, chain 5 has no lockup latch to rename")
        failures += 1

    # Each broken copy must fail
    for index, (name, kind, instance, new_name) in enumerate(cases):
        case_work = os.path.join(work, f"case{index}")
        print(f"scan_chains_selftest: {name} ...", flush=True)
        broken = break_copy(odb, case_work, kind, instance, new_name)
        code, out, output = write_chains(broken, case_work)
        if code == 0 or os.path.exists(out):
            print(output[-2000:])
            print(f"scan_chains_selftest: FAIL, {name} was accepted")
            failures += 1
        else:
            reason = [line for line in output.splitlines() if "FAIL" not in line and "tracing" not in line]
            print(f"scan_chains_selftest: ok, {name} refused ({reason[-1] if reason else 'no reason'})")
    total = len(cases) + 1
    print(f"scan_chains_selftest: {'PASS' if not failures else 'FAIL'}, {total - failures} of {total} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
