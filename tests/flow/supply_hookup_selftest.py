#!/usr/bin/env python3
"""Supply hookup check against shifted straps, misplaced lanes and broken abstracts."""

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "supply_hookup.py")

# Each bad case must fail, and fail for the faults named beside it
CASES = [
    ("good top", [], set()),
    ("straps shifted east by half a pitch (5.4 um)", ["--shift", "5.4"], {"joined", "obstruction"}),
    ("lane 1 mirrored about its horizontal axis (MX)", ["--lane1-orient", "MX"], {"arrangement", "obstruction"}),
    ("lane 1 mirrored about its vertical axis (MY)", ["--lane1-orient", "MY"], {"arrangement", "joined"}),
    ("lane 1 placed 1.08 um east of abutment", ["--lane1-gap", "1.08"], {"arrangement", "obstruction"}),
    ("straps carried past the lanes to M8 rails", ["--style", "edge"], {"obstruction"}),
    ("one strap on the other net", ["--wrong-net"], {"short"}),
    ("abstract missing", ["--lef", "MISSING"], {"input"}),
    ("abstract cut in half", ["--lef", "CUT"], {"input"}),
]


def verdict(log):
    """The verdict line of a run and the fault kinds that it names."""
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.startswith("supply_hookup: PASS")
                 or line.startswith("supply_hookup: FAIL")]
    if len(lines) != 1:
        return None, set()
    kinds = set()
    if lines[0].startswith("supply_hookup: FAIL: "):
        for item in lines[0][len("supply_hookup: FAIL: "):].split(","):
            kinds.add(item.split()[0])
    return lines[0], kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    if not os.path.isfile(args.lef):
        print(f"supply_hookup_selftest: FAIL, {args.lef} is missing")
        return 1
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)

    # Write the broken abstract
    cut = os.path.join(args.work, "cut_in_half.lef")
    with open(args.lef) as source, open(cut, "w") as target:
        text = source.read()
        target.write(text[: len(text) // 2])
    stand_ins = {"MISSING": os.path.join(args.work, "missing.lef"), "CUT": cut}

    failures = 0
    for index, (name, options, expected) in enumerate(CASES):
        print(f"supply_hookup_selftest: {name} ...", flush=True)
        work = os.path.join(args.work, f"case{index}")
        os.makedirs(work)
        options = [stand_ins.get(option, option) for option in options]
        lef = [] if "--lef" in options else ["--lef", args.lef]
        command = [sys.executable, CHECK, *lef, "--tech-lef", args.tech_lef, "--work", work,
                   "--threads", str(args.threads), *options]
        log = os.path.join(work, "supply_hookup.log")
        with open(log, "w") as handle:
            try:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=900).returncode
            except subprocess.TimeoutExpired:
                code = None
        line, kinds = verdict(log)
        print(f"supply_hookup_selftest:   {line or 'no verdict line'}", flush=True)
        if code is None:
            print(f"supply_hookup_selftest: FAIL, {name} timed out, see {log}")
            failures += 1
        elif line is None or bool(code) != bool(expected):
            print(f"supply_hookup_selftest: FAIL, {name} exited with {code}, see {log}")
            failures += 1
        elif not expected <= kinds:
            print(f"supply_hookup_selftest: FAIL, {name} lacks {' '.join(sorted(expected - kinds))} faults, see {log}")
            failures += 1
        else:
            print(f"supply_hookup_selftest: ok, {name} exited with {code}")
    print(f"supply_hookup_selftest: {'PASS' if not failures else 'FAIL'}, "
          f"{len(CASES) - failures} of {len(CASES)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
