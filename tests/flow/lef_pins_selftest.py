#!/usr/bin/env python3
"""The LEF pin comparison must pass on a copy and fail on a moved, renamed or dropped pin."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_lef_pins.py")


def run_check(lef, reference):
    result = subprocess.run([sys.executable, CHECK, lef, reference], capture_output=True, text=True)
    print(result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip())
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    text = open(args.lef).read()

    # Build one good and three bad copies
    first_rect = re.search(r"RECT\s+(\S+)", text)
    moved = text[:first_rect.start(1)] + f"{float(first_rect.group(1)) + 0.128:.3f}" + text[first_rect.end(1):]
    first_pin = re.search(r"PIN (\S+)", text).group(1)
    renamed = text.replace(f"PIN {first_pin}\n", f"PIN {first_pin}_x\n", 1).replace(
        f"END {first_pin}\n", f"END {first_pin}_x\n", 1)
    dropped = re.sub(r"^\s*PIN (\S+)\n.*?^\s*END \1\n", "", text, count=1, flags=re.M | re.S)
    cases = [("copy", text, 0), ("moved pin", moved, 1), ("renamed pin", renamed, 1), ("dropped pin", dropped, 1)]

    # Expect a pass on the copy and a failure on each bad one
    wrong = 0
    for name, body, expected in cases:
        path = os.path.join(args.work, name.replace(" ", "_") + ".lef")
        with open(path, "w") as handle:
            handle.write(body)
        print(f"lef_pins_selftest: {name}, expecting {'pass' if expected == 0 else 'failure'}")
        code = run_check(path, args.lef)
        if (code == 0) != (expected == 0):
            print(f"lef_pins_selftest: wrong outcome on {name}")
            wrong += 1
    print(f"{'PASS' if not wrong else 'FAIL'} lef_pins_selftest: {len(cases) - wrong} of {len(cases)} cases as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
