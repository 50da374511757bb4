#!/usr/bin/env python3
"""Floorplan check against broken copies of a placed database."""

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
SETUP = os.path.join(ROOT, "flow", "sdm_lane", "setup.tcl")

# Each case breaks one rule with a few odb edits
CASES = {
    "macro placement": """
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
                $inst setPlacementStatus PLACED
                $inst setOrient R0
                $inst setPlacementStatus FIRM
            }
        }
    """,
    "pin sides": """
        set bpin [lindex [[$block findBTerm {fmt_in_data[0]}] getBPins] 0]
        set shape [lindex [$bpin getBoxes] 0]
        set layer [$shape getTechLayer]
        set die [$block getDieArea]
        odb::dbBox_destroy $shape
        set x [expr {([$die xMin] + [$die xMax]) / 2}]
        odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - 200}] [expr {$x + 32}] [$die yMax]
    """,
    "keep-outs": """
        foreach inst [$block getInsts] {
            if {[string match fakeram_256x64 [[$inst getMaster] getName]]} { set macro $inst; break }
        }
        foreach inst [$block getInsts] {
            if {[string match INV* [[$inst getMaster] getName]]} { set cell $inst; break }
        }
        set box [$macro getBBox]
        $cell setLocation [expr {[$box xMax] + 200}] [$box yMin]
    """,
    "aspect": """
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [$die xMax]]
    """,
}

BREAK_TCL = """
source $::env(CHECK_SETUP)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
%s
write_db $::env(BROKEN_ODB)
"""


def run_check(odb):
    result = subprocess.run([sys.executable, CHECK, odb], capture_output=True, text=True, timeout=1200)
    verdicts = {}
    for line in result.stdout.splitlines():
        for word in ("PASS", "FAIL"):
            if line.startswith(word + " ") and ":" in line:
                verdicts[line[len(word) + 1:line.index(":")]] = word
    return result.returncode, verdicts, result.stdout


def main():
    if len(sys.argv) != 2:
        print("usage: check_floorplan_selftest.py PLACED_ODB")
        return 2
    placed = os.path.abspath(sys.argv[1])
    print(f"selftest: checking {placed} as placed", flush=True)
    code, reference, text = run_check(placed)
    misses = 0
    with tempfile.TemporaryDirectory() as scratch:
        for rule, edit in CASES.items():
            if reference.get(rule) != "PASS":
                print(f"selftest: MISS {rule} does not pass on the placed database, so its failure proves nothing")
                misses += 1
                continue
            script = os.path.join(scratch, "break.tcl")
            broken = os.path.join(scratch, "broken.odb")
            with open(script, "w") as handle:
                handle.write(BREAK_TCL % edit)
            env = dict(os.environ, CHECK_SETUP=SETUP, CHECK_ODB=placed, BROKEN_ODB=broken)
            env.setdefault("FLOW_HOME", "/opt/orfs/flow")
            made = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script],
                                  env=env, capture_output=True, text=True, timeout=600)
            if made.returncode != 0 or not os.path.exists(broken):
                print(f"selftest: MISS could not break {rule}\n{made.stdout[-2000:]}{made.stderr[-2000:]}")
                misses += 1
                continue
            code, verdicts, text = run_check(broken)
            caught = code != 0 and verdicts.get(rule) == "FAIL"
            print(f"selftest: {'caught' if caught else 'MISS'} broken {rule} (exit {code}, {rule} {verdicts.get(rule)})",
                  flush=True)
            if not caught:
                misses += 1
            os.remove(broken)
    print(f"selftest: {'PASS' if not misses else 'FAIL'} ({len(CASES) - misses} of {len(CASES)} cases caught)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
