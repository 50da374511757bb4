#!/usr/bin/env python3
"""Clock insertion delay and skew of the servo lane after the tree."""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"SS": "slow", "FF": "fast"}

# The sign-off clocks window for ASAP7: 5% of the period or 30 ps of the mean, whichever is wider
WINDOW_SHARE = 0.05
WINDOW_PS = 30.0

ARRIVALS_TCL = r"""
source $::env(FLOW_DIR)/lib/common.tcl

# Read one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners $::env(CHECK_SCENE)
foreach lib [concat [corner_libs $::env(CHECK_CORNER)] $macro_libs] { read_liberty $lib }
read_db $::env(CHECK_ODB)

# Time the tree with propagated clocks
set ::clock_tree_built 1
read_constraints
source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}

# Count register clock pins still on the clock port net
set block [ord::get_db_block]
set untreed 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} { incr untreed }
}

# Find the registers on port paths
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en}} { lappend inputs $port }
}
set port_cells {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] { dict set port_cells [get_full_name $cell] 1 }
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] { dict set port_cells [get_full_name $cell] 1 }

# Write every register clock pin with its clock and late arrival
proc quote {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }
set out [open $::env(CHECK_JSON) w]
puts $out "\{\"untreed\": $untreed, \"clocks\": \{"
set clock_entries {}
set seen {}
foreach clock {ctrl_clk core_clk} {
    set period [get_property [get_clocks $clock] period]
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set cell [get_cells -of_objects $pin]
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        if {$master eq "NULL" || [$master isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        set on_port [dict exists $port_cells [get_full_name $cell]]
        lappend pins "\[[quote $name], $arrival, $on_port\]"
    }
    lappend clock_entries "[quote $clock]: \{\"period\": $period, \"pins\": \[[join $pins ,\n]\]\}"
}
puts $out "[join $clock_entries ,\n]\}\}"
close $out
"""


class CheckError(Exception):
    pass


def arrivals(odb, corner, work, threads, spef):
    script = os.path.join(work, "arrivals.tcl")
    facts = os.path.join(work, f"arrivals_{corner}.json")
    log = os.path.join(work, f"arrivals_{corner}.log")
    with open(script, "w") as handle:
        handle.write(ARRIVALS_TCL)
    if os.path.exists(facts):
        os.remove(facts)
    env = dict(os.environ, CHECK_ODB=odb, CHECK_CORNER=corner, CHECK_SCENE=CORNERS[corner], CHECK_JSON=facts,
               CHECK_SPEF=spef or "", FLOW_BUILD=work, NUM_CORES=str(threads))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("FLOW_DIR", os.path.join(ROOT, "flow"))
    env.setdefault("DESIGN", "sdm_lane")
    env.setdefault("SDC_FUNC", os.path.join(ROOT, "constraints", "sdm_lane.func.sdc"))
    wires = f"extracted wires from {os.path.basename(spef)}" if spef else "placement estimates of the wires"
    print(f"check_clocks: timing {os.path.basename(odb)} at {corner} with {wires}", flush=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script],
                                    env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
        except FileNotFoundError:
            raise CheckError("openroad is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"openroad timed out at {corner}, see {log}")
    if result.returncode != 0 or not os.path.exists(facts):
        with open(log) as handle:
            tail = handle.read()[-2000:]
        raise CheckError(f"openroad could not time {odb} at {corner} (exit {result.returncode}), see {log}\n{tail}")
    with open(facts) as handle:
        return json.load(handle)


def judge(corner, facts):
    failed = []
    if facts["untreed"]:
        print(f"FAIL tree {corner}: {facts['untreed']} register clock pins still on the clk port net")
        failed.append(f"tree {corner}")
    for clock, entry in facts["clocks"].items():
        pins = entry["pins"]
        if not pins:
            print(f"FAIL {clock} {corner}: no register clock pins found")
            failed.append(f"{clock} {corner}")
            continue
        period = entry["period"]
        values = [arrival for _, arrival, _ in pins]
        low, high = min(values), max(values)
        mean = sum(values) / len(values)
        skew = high - low
        window = max(WINDOW_SHARE * period, WINDOW_PS)
        print(f"check_clocks: {clock} {corner}: {len(pins)} registers, insertion delay min {low:.1f} ps, "
              f"max {high:.1f} ps, mean {mean:.1f} ps", flush=True)

        # Port registers against the window around the mean
        ports = [(abs(arrival - mean), name, arrival) for name, arrival, on_port in pins if on_port]
        ports.sort(reverse=True)
        if not ports:
            print(f"FAIL port registers {clock} {corner}: none found")
            failed.append(f"port registers {clock} {corner}")
        else:
            offset, name, arrival = ports[0]
            outside = [entry for entry in ports if entry[0] > window]
            passed = not outside
            print(f"{'PASS' if passed else 'FAIL'} port registers {clock} {corner}: {len(ports)} registers, "
                  f"farthest {offset:.1f} ps from the mean ({name} at {arrival:.1f} ps), "
                  f"window {window:.1f} ps, {len(outside)} outside", flush=True)
            for offset, name, arrival in outside[:5]:
                print(f"check_clocks:   {name} at {arrival:.1f} ps, {offset:.1f} ps from the mean")
            if not passed:
                failed.append(f"port registers {clock} {corner}")

        # Skew over all registers, held to the same window because the plan states no skew limit
        passed = skew <= window
        print(f"{'PASS' if passed else 'FAIL'} skew {clock} {corner}: {skew:.1f} ps over all registers, "
              f"window {window:.1f} ps", flush=True)
        if not passed:
            failed.append(f"skew {clock} {corner}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "clocks"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--spef", help="extracted parasitics of a routed database; placement estimates without")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    odb = os.path.abspath(args.odb)
    print(f"check_clocks: reading {odb}", flush=True)
    failed = []
    try:
        if not os.path.isfile(odb):
            raise CheckError(f"no database {odb}")
        spef = os.path.abspath(args.spef) if args.spef else None
        if spef and not os.path.isfile(spef):
            raise CheckError(f"no parasitics {spef}")
        for corner in CORNERS:
            failed += judge(corner, arrivals(odb, corner, work, args.threads, spef))
    except (CheckError, OSError, json.JSONDecodeError, KeyError) as error:
        print(f"FAIL read: {error}")
        return 1
    if failed:
        print(f"check_clocks: FAIL ({', '.join(failed)})")
        return 1
    print("check_clocks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
