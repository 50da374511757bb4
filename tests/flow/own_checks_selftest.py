#!/usr/bin/env python3
"""Own sign-off checks against broken copies of their inputs."""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SETUP = os.path.join(ROOT, "flow", "sdm_lane", "setup.tcl")
ODB_PYTHON = ["openroad", "-python", "-exit", "-no_splash"]

# Two more 256x64 SRAMs add 5% of the core
MORE_MACROS = """
set master [[ord::get_db] findMaster fakeram_256x64]
set core [$block getCoreArea]
foreach name {extra_sram0 extra_sram1} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
"""

# Swap LVT and RVT cells to their SLVT twins until 40% of the cells are SLVT
MORE_SLVT = """
set cells {}
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    lappend cells $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set wanted [expr {int(0.40 * [llength $cells])}]
foreach inst $cells {
    if {$slvt >= $wanted} break
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL" || [$inst getMaster] eq $twin} continue
    if {[$inst swapMaster $twin]} { incr slvt }
}
puts "selftest: $slvt of [llength $cells] cells SLVT"
"""

# Hang 40 gate inputs on one register, behind an inverter and a buffer
MORE_SINKS = """
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { set register $inst; break }
}
set net [[$register findITerm QN] getNet]
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
lassign [$register getLocation] x y
set first [odb::dbInst_create $block $inverter_master extra_inverter]
set inverted [odb::dbNet_create $block extra_inverted]
[$first findITerm A] connect $net
[$first findITerm Y] connect $inverted
set second [odb::dbInst_create $block $buffer_master extra_buffer]
set buffered [odb::dbNet_create $block extra_buffered]
[$second findITerm A] connect $inverted
[$second findITerm Y] connect $buffered
for {set i 0} {$i < 40} {incr i} {
    set sink [odb::dbInst_create $block $gate_master extra_sink$i]
    [$sink findITerm A] connect $buffered
}
foreach inst [$block getInsts] {
    if {[string match extra_* [$inst getName]]} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
puts "selftest: 40 sinks added to [$register getName]"
"""

# Delay one port register's clock by a chain of ten buffers
LATE_PORT_REGISTER = """
foreach inst [$block getInsts] {
    if {[string match u_adc_capture.sample_q* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} { set register $inst; break }
}
set pin [$register findITerm CLK]
set net [$pin getNet]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
lassign [$register getLocation] x y
$pin disconnect
for {set i 0} {$i < 10} {incr i} {
    set buffer [odb::dbInst_create $block $buffer_master extra_clock_delay$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block extra_clock_delay$i]
    [$buffer findITerm Y] connect $net
}
$pin connect $net
puts "selftest: ten buffers ahead of [$register getName]/CLK"
"""

EDIT_TCL = """
source $::env(SELFTEST_SETUP)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(SELFTEST_ODB)
set block [ord::get_db_block]
%s
write_db $::env(SELFTEST_BROKEN)
"""


class Tally:
    def __init__(self):
        self.misses = []
        self.cases = 0

    def expect(self, name, command, should_pass, rule):
        self.cases += 1
        print(f"selftest: {name}", flush=True)
        result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
        verdicts = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
        for line in verdicts:
            print(f"selftest:   {line}")
        ruled = [line for line in verdicts if rule in line]
        if should_pass:
            ok = result.returncode == 0 and ruled and all(line.startswith("PASS") for line in ruled)
        else:
            ok = result.returncode != 0 and any(line.startswith("FAIL") for line in ruled)
        print(f"selftest: {name}: exit {result.returncode}, {'as expected' if ok else 'MISS'}", flush=True)
        if not ok:
            print(result.stdout[-3000:] + result.stderr[-2000:])
            self.misses.append(name)


def break_database(odb, edit, work, name):
    broken = os.path.join(work, f"{name}.odb")
    script = os.path.join(work, f"{name}.tcl")
    with open(script, "w") as handle:
        handle.write(EDIT_TCL % edit)
    env = dict(os.environ, SELFTEST_SETUP=SETUP, SELFTEST_ODB=odb, SELFTEST_BROKEN=broken)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    made = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], env=env,
                          capture_output=True, text=True, timeout=900)
    if made.returncode != 0 or not os.path.exists(broken):
        raise RuntimeError(f"could not write {broken}\n{made.stdout[-2000:]}{made.stderr[-2000:]}")
    for line in made.stdout.splitlines():
        if line.startswith("selftest:"):
            print(line, flush=True)
    return broken


def layout_case(tally, check, odb, edit, work, rule):
    script = os.path.join(ROOT, "scripts", f"check_{check}.py")
    tally.expect(f"{check} on {os.path.basename(odb)}", ODB_PYTHON + [script, odb], True, rule)
    broken = break_database(odb, edit, work, check)
    tally.expect(f"{check} on the broken copy", ODB_PYTHON + [script, broken], False, rule)
    os.remove(broken)
    tally.expect(f"{check} on a missing database", ODB_PYTHON + [script, os.path.join(work, "missing.odb")],
                 False, "read")


def clocks_case(tally, odb, placed, work):
    script = os.path.join(ROOT, "scripts", "check_clocks.py")
    clock_work = os.path.join(work, "clocks")
    tally.expect(f"clocks on {os.path.basename(odb)}", [sys.executable, script, odb, "--work", clock_work],
                 True, "port registers")
    broken = break_database(odb, LATE_PORT_REGISTER, work, "clocks")
    tally.expect("clocks with a late port register", [sys.executable, script, broken, "--work", clock_work],
                 False, "port registers core_clk")
    os.remove(broken)
    if placed:
        tally.expect(f"clocks on {os.path.basename(placed)} without a tree",
                     [sys.executable, script, placed, "--work", clock_work], False, "tree")


def xprop_case(tally, netlist, work):
    script = os.path.join(ROOT, "scripts", "xprop.py")
    tally.expect("xprop on the RTL and netlist",
                 [sys.executable, script, "--netlist", netlist, "--work", os.path.join(work, "xprop")], True, "xprop")

    # Leave the DSP clock gate closed in reset
    rtl_dir = os.path.join(work, "rtl")
    shutil.rmtree(rtl_dir, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl_dir)
    path = os.path.join(rtl_dir, "clock_control.v")
    with open(path) as handle:
        text = handle.read()
    mutated = text.replace("wire dsp_enable = dsp_active | ~rst_sync_n;", "wire dsp_enable = dsp_active;")
    if mutated == text:
        raise RuntimeError("the DSP gate enable was not found in clock_control.v")
    with open(path, "w") as handle:
        handle.write(mutated)
    tally.expect("xprop with the DSP gate closed in reset",
                 [sys.executable, script, "--rtl-dir", rtl_dir, "--work", os.path.join(work, "xprop_rtl")],
                 False, "xprop rtl")

    # Never reset the control domain in the netlist
    with open(netlist) as handle:
        text = handle.read()
    mutated, count = re.subn(r"\.D\(ctrl_rst_n\)", ".D(1'b1)", text)
    if count != 1:
        raise RuntimeError(f"{count} ctrl_rst_n port registers found in {netlist}")
    broken = os.path.join(work, "netlist_no_ctrl_reset.v")
    with open(broken, "w") as handle:
        handle.write(mutated)
    tally.expect("xprop on a netlist without the control reset",
                 [sys.executable, script, "--skip-rtl", "--netlist", broken, "--work", os.path.join(work, "xprop_net")],
                 False, "xprop netlist")
    os.remove(broken)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["utilization", "slvt", "sinks", "clocks", "xprop"])
    parser.add_argument("input", help="database, or synthesized netlist for xprop")
    parser.add_argument("--placed", help="a database without a clock tree, for clocks")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "selftest"))
    args = parser.parse_args()
    work = os.path.abspath(os.path.join(args.work, args.check))
    os.makedirs(work, exist_ok=True)
    source = os.path.abspath(args.input)
    tally = Tally()
    try:
        if not os.path.isfile(source):
            raise RuntimeError(f"no input {source}")
        if args.check == "utilization":
            layout_case(tally, "utilization", source, MORE_MACROS, work, "utilization")
        elif args.check == "slvt":
            layout_case(tally, "slvt", source, MORE_SLVT, work, "slvt")
        elif args.check == "sinks":
            layout_case(tally, "sinks", source, MORE_SINKS, work, "sinks")
        elif args.check == "clocks":
            clocks_case(tally, source, args.placed and os.path.abspath(args.placed), work)
        else:
            xprop_case(tally, source, work)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"selftest: FAIL {error}")
        return 1
    caught = tally.cases - len(tally.misses)
    print(f"selftest: {args.check} {'PASS' if not tally.misses else 'FAIL'} ({caught} of {tally.cases} cases as expected"
          + (f", missed: {', '.join(tally.misses)})" if tally.misses else ")"))
    return 1 if tally.misses else 0


if __name__ == "__main__":
    sys.exit(main())
