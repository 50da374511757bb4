#!/usr/bin/env python3
"""Control unit test on a gate enabled by the unregistered phase"""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "u_ctrl" / "phase_fault"
MESSAGE = "ERROR ctrl_clk"


def main():
    BUILD.mkdir(parents=True, exist_ok=True)

    # enable the control-clock gate with the port phase
    print("phase fault: copying rtl/clock_control.v", flush=True)
    text = (ROOT / "rtl" / "clock_control.v").read_text()
    broken, count = re.subn(r"\.enable(\s*)\(ctrl_phase_q\)", r".enable\1(ctrl_phase)", text)
    if count != 1:
        print(f"phase fault: {count} gate enables from ctrl_phase_q found in rtl/clock_control.v")
        return 1
    source = BUILD / "clock_control.v"
    source.write_text(broken)

    # run the control unit test on the copy
    print("phase fault: running the control unit test", flush=True)
    run = subprocess.run([sys.executable, str(ROOT / "tests" / "unit" / "control" / "run.py"),
                          "--clock-control", str(source), "--build", str(BUILD / "control_unit")],
                         capture_output=True, text=True, timeout=600)
    lines = [line.strip() for line in run.stdout.splitlines()]
    caught = [line for line in lines if line.startswith(MESSAGE)]
    for line in caught[:3] + [line for line in lines if line.startswith("CLOCK")]:
        print(f"phase fault:   {line}")
    print(f"phase fault: control unit test exit {run.returncode}", flush=True)

    # pass only when the clock check failed the run
    if run.returncode != 0 and caught:
        print("phase fault: caught by the control clock check")
        return 0
    print(run.stdout[-3000:] + run.stderr[-2000:])
    print("phase fault: MISSED, the control unit test did not report the control clock")
    return 1


if __name__ == "__main__":
    sys.exit(main())
