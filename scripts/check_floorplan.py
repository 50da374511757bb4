#!/usr/bin/env python3
"""Floorplan and scan check of the placed servo lane."""

import argparse
import json
import os
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Dump the facts of a placed database as JSON
DUMP_TCL = r"""
source $::env(CHECK_SETUP)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; return [expr {double($value) / $dbu}] }
proc box {b} { return "\[[um [$b xMin]], [um [$b yMin]], [um [$b xMax]], [um [$b yMax]]\]" }
proc quote {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

set out [open $::env(CHECK_JSON) w]
puts $out "\{"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"

# settings
puts $out "\"settings\": \{\"max_routing_layer\": [quote $max_routing_layer], \"supply_pin_layer\": [quote $supply_pin_layer],"
puts $out "\"side_pin_layer\": [quote $side_pin_layer], \"end_pin_layers\": \[[join [lmap l $end_pin_layers {quote $l}] ,]\],"
puts $out "\"scan_chains\": $scan_chains, \"macro_halo\": $macro_halo, \"tap_distance\": $tap_distance,"
puts $out "\"target_utilization\": $target_utilization, \"aspect_limits\": \[[join $aspect_limits ,]\],"
puts $out "\"rro_master\": [quote $rro_master], \"scan_enable_port\": [quote $scan_enable_port]\},"

# macros and cells
set macros {}
set cell_area 0.0
set plain_flops 0
set unplaced 0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set result [$iterm getAvgXY]
            if {[lindex $result 0]} { lappend pins "\[[um [lindex $result 1]], [um [lindex $result 2]]\]" }
        }
        set symmetry {}
        if {[$master getSymmetryX]} { lappend symmetry X }
        if {[$master getSymmetryY]} { lappend symmetry Y }
        if {[$master getSymmetryR90]} { lappend symmetry R90 }
        lappend macros "\{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]], \"orient\": [quote [$inst getOrient]], \"status\": [quote [$inst getPlacementStatus]], \"symmetry\": \[[join [lmap s $symmetry {quote $s}] ,]\], \"box\": [box [$inst getBBox]], \"pins\": \[[join $pins ,]\]\}"
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set is_flop [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"
        && ![string match scan_lockup* [$inst getName]]}]
    if {$is_flop && [$master findMTerm SI] eq "NULL"} { incr plain_flops }
    lappend cells "\[[box [$inst getBBox]], [quote [$inst getName]]\]"
}
puts $out "\"macros\": \[[join $macros ,\n]\],"
puts $out "\"cells\": \[[join $cells ,\n]\],"
puts $out "\"cell_area\": $cell_area, \"plain_flops\": $plain_flops, \"unplaced\": $unplaced,"

# rows
set rows {}
foreach row [$block getRows] { lappend rows [box [$row getBBox]] }
puts $out "\"rows\": \[[join $rows ,]\],"

# ports
set ports {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach b [$bpin getBoxes] { lappend shapes "\{\"layer\": [quote [[$b getTechLayer] getName]], \"box\": [box $b]\}" }
    }
    lappend ports "\{\"name\": [quote [$bterm getName]], \"type\": [quote [$bterm getSigType]], \"shapes\": \[[join $shapes ,]\]\}"
}
puts $out "\"ports\": \[[join $ports ,\n]\],"

# Find the scan input that a net feeds, through hold buffers and lockup latches
# Buffers and latches keep the chain's polarity; an inverter on a chain is not followed.
proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            set out NULL
            if {[regexp {^(BUF|HB)} $master]} {
                set out [[$iterm getInst] findITerm Y]
            } elseif {[regexp {^DLL} $master] && [[$iterm getMTerm] getName] eq "D"} {
                set out [[$iterm getInst] findITerm Q]
            }
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
    }
    return NULL
}

# Follow a chain's last net through its port buffer to the scan output
proc port_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set out [[$iterm getInst] findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]]} { return [$out getNet] }
        }
    }
    return $net
}

# scan chains: follow each scan input through SI and QN to a scan output
set chains {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set end ""
    set seen {}
    while {$net ne "NULL" && $length < 1000000} {
        set next "NULL"
        set si [next_scan_input $net]
        if {$si ne "NULL" && ![dict exists $seen [[$si getInst] getName]]} {
            dict set seen [[$si getInst] getName] 1
            set next [[[$si getInst] findITerm QN] getNet]
            incr length
        }
        if {$next eq "NULL"} { set net [port_net $net] }
        if {$next eq "NULL"} {
            foreach port [$net getBTerms] {
                if {[string match scan_out* [$port getName]]} { set end [$port getName] }
            }
            break
        }
        set net $next
    }
    lappend chains "\{\"in\": [quote [$bterm getName]], \"out\": [quote $end], \"length\": $length\}"
}
puts $out "\"chains\": \[[join $chains ,]\]"
puts $out "\}"
close $out
"""


def run_dump(odb, setup):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        facts = os.path.join(scratch, "facts.json")
        with open(script, "w") as handle:
            handle.write(DUMP_TCL)
        env = dict(os.environ, CHECK_SETUP=setup, CHECK_ODB=odb, CHECK_JSON=facts)
        env.setdefault("FLOW_HOME", "/opt/orfs/flow")
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script],
                                env=env, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not os.path.exists(facts):
            sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
            raise RuntimeError("openroad could not read " + odb)
        with open(facts) as handle:
            return json.load(handle)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def side_of(box, die, tolerance=0.5):
    if box[0] <= die[0] + tolerance:
        return "west"
    if box[2] >= die[2] - tolerance:
        return "east"
    if box[1] <= die[1] + tolerance:
        return "south"
    if box[3] >= die[3] - tolerance:
        return "north"
    return "inside"


PORT_SIDES = [
    ("fmt_", "west"), ("dram_", "east"), ("adc_", "north"), ("wedge_", "south"),
    ("s_axi_", "south"), ("scan_", "south"), ("clk", "south"), ("rst_n", "south"),
    ("ctrl_phase", "south"), ("ctrl_rst_n", "south"),
]

LEGAL = {
    "": {"R0"},
    "X": {"R0", "MX"},
    "Y": {"R0", "MY"},
    "XY": {"R0", "MX", "MY", "R180"},
    "R90": {"R0", "R90"},
    "XYR90": {"R0", "MX", "MY", "R180", "R90", "R270", "MXR90", "MYR90"},
}


class Checker:
    def __init__(self):
        self.failed = []

    def result(self, rule, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}", flush=True)
        if not ok:
            self.failed.append(rule)


def check(facts, limits, check):
    settings = facts["settings"]
    die = facts["die"]
    core = facts["core"]
    macros = facts["macros"]

    # outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    low, high = settings["aspect_limits"]
    check.result("aspect", low <= width / height <= high,
                 f"die {width:.2f} x {height:.2f} um, ratio {width / height:.3f}, allowed {low} to {high}")

    # utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    utilization = (facts["cell_area"] + macro_area) / core_area
    target = settings["target_utilization"]
    check.result("utilization", target - 0.12 <= utilization <= target,
                 f"{100 * utilization:.1f}% of the core (cells {facts['cell_area']:.0f}, macros {macro_area:.0f} "
                 f"over {core_area:.0f} um2), allowed {100 * (target - 0.12):.0f}% to {100 * target:.0f}%")
    check.result("placed", facts["unplaced"] == 0, f"{facts['unplaced']} instances unplaced")

    # macros
    bad_orient = []
    for macro in macros:
        symmetry = "".join(macro["symmetry"])
        allowed = LEGAL.get(symmetry, {"R0"})
        if macro["orient"] not in allowed:
            bad_orient.append(f"{macro['name']} {macro['orient']}")
        inside = (macro["box"][0] >= core[0] - 1e-3 and macro["box"][1] >= core[1] - 1e-3 and
                  macro["box"][2] <= core[2] + 1e-3 and macro["box"][3] <= core[3] + 1e-3)
        if not inside:
            bad_orient.append(f"{macro['name']} outside the core")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            bad_orient.append(f"{macro['name']} {macro['status']}")
    check.result("macro orientation", not bad_orient and len(macros) == 5,
                 "; ".join(bad_orient) or f"{len(macros)} macros in orientations their LEF allows")

    # each macro's pins face the core
    faces = []
    for macro in macros:
        box = macro["box"]
        pins = macro["pins"]
        if not pins:
            faces.append(f"{macro['name']} has no placed pins")
            continue
        x = sum(p[0] for p in pins) / len(pins)
        y = sum(p[1] for p in pins) / len(pins)
        distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
        face = min(distances, key=distances.get)
        if macro["master"] == settings["rro_master"]:
            want, edge = "south", box[3] >= core[3] - 0.3
            where = "along the north edge"
            turned = macro["orient"] in ("R90", "R270", "MXR90", "MYR90")
            if not turned:
                faces.append(f"{macro['name']} is not turned ({macro['orient']})")
        elif "tap" in macro["name"]:
            want, edge, where = "east", box[0] <= core[0] + 1e-3, "flush with the west edge"
        else:
            want, edge, where = "west", box[2] >= core[2] - 1e-3, "flush with the east edge"
        if face != want:
            faces.append(f"{macro['name']} pins face {face}, not {want}")
        if not edge:
            faces.append(f"{macro['name']} not {where}")
    check.result("macro placement", not faces, "; ".join(faces) or
                 "RRO turned on the north edge facing south, taps west facing east, logs east facing west")

    # keep-outs around macros and short rows
    halo = settings["macro_halo"]
    intruders = []
    for macro in macros:
        zone = grow(macro["box"], halo - 1e-3)
        for cell_box, name in facts["cells"]:
            if overlaps(cell_box, zone):
                intruders.append(f"{name} in the keep-out of {macro['name']}")
    check.result("keep-outs", not intruders,
                 "; ".join(intruders[:5]) or f"no cell within {halo} um of a macro")
    short = [r for r in facts["rows"] if r[2] - r[0] < settings["tap_distance"] - 1e-3]
    check.result("rows", not short, f"{len(short)} rows shorter than the tap distance "
                 f"{settings['tap_distance']} um")

    # pins
    wrong = []
    heights = {}
    for port in facts["ports"]:
        if port["type"] in ("POWER", "GROUND"):
            continue
        if not port["shapes"]:
            wrong.append(f"{port['name']} unplaced")
            continue
        shape = port["shapes"][0]
        side = side_of(shape["box"], die)
        want = next((s for prefix, s in PORT_SIDES if port["name"].startswith(prefix)), None)
        layers = [settings["side_pin_layer"]] if want in ("west", "east") else settings["end_pin_layers"]
        if side != want:
            wrong.append(f"{port['name']} on {side}, not {want}")
        elif shape["layer"] not in layers:
            wrong.append(f"{port['name']} on {shape['layer']}, not {'/'.join(layers)}")
        heights[port["name"]] = (shape["box"][1] + shape["box"][3]) / 2
    for i in range(144):
        for west, east in ((f"fmt_in_data[{i}]", f"dram_out_data[{i}]"), (f"fmt_out_data[{i}]", f"dram_in_data[{i}]")):
            if west in heights and east in heights and abs(heights[west] - heights[east]) > 1e-3:
                wrong.append(f"{west} and {east} at different heights")
    middle = (die[0] + die[2]) / 2
    third = (die[2] - die[0]) / 6
    for name in ("clk", "rst_n", "ctrl_phase", "ctrl_rst_n"):
        port = next((p for p in facts["ports"] if p["name"] == name), None)
        if port and port["shapes"]:
            box = port["shapes"][0]["box"]
            if abs((box[0] + box[2]) / 2 - middle) > third:
                wrong.append(f"{name} not at the middle of the south edge")
    check.result("pin sides", not wrong, "; ".join(wrong[:8]) or "every port on its edge and layer, buses level")

    # routing layers
    top = limits.get("routing", {}).get("top_layer")
    supply = limits.get("routing", {}).get("top_supply_layer")
    problems = []
    if settings["max_routing_layer"] != top:
        problems.append(f"flow routes signals to {settings['max_routing_layer']}, limit {top}")
    if settings["supply_pin_layer"] != supply:
        problems.append(f"supply pins on {settings['supply_pin_layer']}, limit {supply}")
    order = [f"M{i}" for i in range(1, 10)]
    for port in facts["ports"]:
        for shape in port["shapes"]:
            if port["type"] in ("POWER", "GROUND"):
                if shape["layer"] != supply:
                    problems.append(f"{port['name']} pin on {shape['layer']}")
            elif shape["layer"] in order and order.index(shape["layer"]) > order.index(top):
                problems.append(f"{port['name']} pin on {shape['layer']}")
    supplies = [p for p in facts["ports"] if p["type"] in ("POWER", "GROUND") and p["shapes"]]
    if len(supplies) < 2:
        problems.append("no supply pins")
    check.result("routing layers", not problems, "; ".join(problems[:5]) or
                 f"signals on M1 to {top}, supply pins on {supply}")

    # scan
    scan_in = [p for p in facts["ports"] if p["name"].startswith("scan_in")]
    scan_out = [p for p in facts["ports"] if p["name"].startswith("scan_out")]
    wanted = settings["scan_chains"]
    check.result("scan ports", len(scan_in) == wanted and len(scan_out) == wanted,
                 f"{len(scan_in)} scan inputs and {len(scan_out)} scan outputs, {wanted} wanted")
    check.result("scan flops", facts["plain_flops"] == 0, f"{facts['plain_flops']} flops without a scan input")
    chains = [c for c in facts["chains"] if c["length"] > 0 and c["out"]]
    lengths = [c["length"] for c in chains]
    balanced = not lengths or max(lengths) - min(lengths) <= 1
    check.result("scan chains", len(chains) == wanted and balanced,
                 f"{len(chains)} of {wanted} chains traced from scan_in to scan_out"
                 + (f", lengths {min(lengths)} to {max(lengths)}" if lengths else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb")
    parser.add_argument("--setup", default=os.path.join(ROOT, "flow", "sdm_lane", "setup.tcl"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "sdm_lane.limits.toml"))
    args = parser.parse_args()
    print(f"check_floorplan: reading {args.odb}", flush=True)
    try:
        facts = run_dump(os.path.abspath(args.odb), os.path.abspath(args.setup))
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, RuntimeError, subprocess.TimeoutExpired, json.JSONDecodeError) as error:
        print(f"FAIL read: {error}")
        return 1
    checker = Checker()
    check(facts, limits, checker)
    if checker.failed:
        print(f"check_floorplan: FAIL ({', '.join(checker.failed)})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
