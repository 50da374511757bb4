#!/usr/bin/env python3
"""Four-state reset simulation of the servo lane."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import scan_shift  # noqa: E402

BENCH = os.path.join(ROOT, "tb", "xprop_tb.sv")
MODEL_DIR = os.path.join(ROOT, "sim", "models")
SETUP = os.path.join(ROOT, "flow", "sdm_lane", "setup.tcl")

MASTERS_TCL = r"""
source $::env(XPROP_SETUP)
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
proc quote {text} { return "\"$text\"" }
set entries {}
foreach name $::env(XPROP_MASTERS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        lappend pins "\[[quote [$mterm getName]], [quote [$mterm getIoType]]\]"
    }
    lappend entries "[quote $name]: \{\"block\": [$master isBlock], \"pins\": \[[join $pins ,]\]\}"
}
set out [open $::env(XPROP_JSON) w]
puts $out "\{[join $entries ,\n]\}"
close $out
"""


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    print(f"xprop: {' '.join(os.path.basename(part) for part in command[:2])} ...", flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except FileNotFoundError:
            raise CheckError(f"cannot start {command[0]}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n{text[-2000:]}")
    return text


def netlist_masters(netlist, work):
    # Read the cell masters that the netlist instantiates from the LEFs of the flow
    with open(netlist) as handle:
        names = set(re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", handle.read(), re.M))
    names -= {"module", "input", "output", "wire", "assign", "inout", "reg"}
    script = os.path.join(work, "masters.tcl")
    facts = os.path.join(work, "masters.json")
    with open(script, "w") as handle:
        handle.write(MASTERS_TCL)
    env = dict(os.environ, XPROP_SETUP=SETUP, XPROP_MASTERS=" ".join(sorted(names)), XPROP_JSON=facts)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    run(["openroad", "-exit", "-no_init", "-no_splash", script], os.path.join(work, "masters.log"), 600, env)
    with open(facts) as handle:
        masters = json.load(handle)
    missing = sorted(names - set(masters))
    if missing:
        raise CheckError(f"no LEF master for {', '.join(missing[:5])}")
    return masters


def simulate(name, sources, defines, work):
    image = os.path.join(work, f"{name}.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "xprop_tb"]
    command += [f"-D{define}" for define in defines]
    run(command + sources, os.path.join(work, f"{name}_iverilog.log"), 1800)
    text = run(["vvp", "-n", image], os.path.join(work, f"{name}_vvp.log"), 1800)
    for line in text.splitlines():
        if line.startswith("xprop:"):
            print(f"{name}: {line[7:]}", flush=True)
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if "XPROP PASS" in lines:
        return True
    if "XPROP FAIL" in lines:
        return False
    raise CheckError(f"the {name} simulation ended without a verdict, see {work}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl"), help="folder of the design.json RTL files")
    parser.add_argument("--netlist", help="also simulate this synthesized netlist")
    parser.add_argument("--skip-rtl", action="store_true")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "xprop"))
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    failed = []
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} is not on PATH")
        models = sorted(os.path.join(MODEL_DIR, name) for name in os.listdir(MODEL_DIR) if name.endswith(".v"))

        # Simulate the RTL with its unit state checked by hierarchy
        if not args.skip_rtl:
            with open(os.path.join(ROOT, "design.json")) as handle:
                files = json.load(handle)["files"]
            rtl = [os.path.join(os.path.abspath(args.rtl_dir), os.path.basename(path)) for path in files]
            absent = [path for path in rtl if not os.path.isfile(path)]
            if absent:
                raise CheckError(f"missing RTL {absent[0]}")
            print(f"xprop: RTL, {len(rtl)} files from {args.rtl_dir}", flush=True)
            passed = simulate("rtl", [BENCH] + models + rtl, ["XPROP_UNIT_STATE"], work)
            print(f"{'PASS' if passed else 'FAIL'} xprop rtl", flush=True)
            if not passed:
                failed.append("rtl")

        # Simulate the netlist with cell models written from Liberty
        if args.netlist:
            netlist = os.path.abspath(args.netlist)
            if not os.path.isfile(netlist):
                raise CheckError(f"no netlist {netlist}")
            print(f"xprop: netlist {netlist}", flush=True)
            masters = netlist_masters(netlist, work)
            cells = os.path.join(work, "cells.v")
            try:
                project_models = scan_shift.write_cell_models(masters, cells)
            except scan_shift.CheckError as error:
                raise CheckError(str(error))
            passed = simulate("netlist", [BENCH, cells] + project_models + [netlist], [], work)
            print(f"{'PASS' if passed else 'FAIL'} xprop netlist", flush=True)
            if not passed:
                failed.append("netlist")
    except (CheckError, OSError, json.JSONDecodeError) as error:
        print(f"xprop: FAIL {error}")
        return 1
    if failed:
        print(f"xprop: FAIL ({', '.join(failed)})")
        return 1
    print("xprop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
