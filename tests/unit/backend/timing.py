#!/usr/bin/env python3
"""Back-end synthesis and stage timing at SS"""

import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "u_back", "synth")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
ADDER_MAP = os.path.join(FLOW_HOME, "platforms", "common", "lcu_kogge_stone.v")
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]

PERIOD_PS = 1000
MARGIN_PS = 250
INPUT_DELAY_PS = 50

# Buffer and size after mapping, as placement repair would, so that wide selects
# are not timed as one gate driving a hundred pins.
ABC_SCRIPT = ("+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;"
              "&nf,-D,%d;&put;buffer,-p;upsize,-D,%d;dnsize,-D,%d")

# module, top parameters, RTL files
MODULES = [
    ("hsiao_encoder", {}, ["hsiao_encoder.v"]),
    ("hsiao_decoder", {}, ["hsiao_encoder.v", "hsiao_decoder.v"]),
    ("burst_correlator", {"BURST": 3}, ["burst_correlator.v"]),
    ("cordic", {}, ["cordic.v"]),
    ("pes_unit", {}, ["pes_unit.v"]),
    ("result_fifo", {}, ["result_fifo.v"]),
    ("wedge_sequencer", {}, ["hsiao_encoder.v", "hsiao_decoder.v", "result_fifo.v", "wedge_sequencer.v"]),
]


def libraries():
    """Unpacked LVT SS libraries, one per cell group."""
    target = os.path.join(BUILD, "lib")
    os.makedirs(target, exist_ok=True)
    paths = []
    for group in LIBRARY_GROUPS:
        matches = sorted(glob.glob(os.path.join(LIBRARY_DIR, "asap7sc7p5t_%s_LVT_SS_nldm_*.lib*" % group)))
        if not matches:
            raise SystemExit("missing library group %s in %s" % (group, LIBRARY_DIR))
        source = matches[0]
        path = os.path.join(target, os.path.basename(source).replace(".gz", ""))
        if not os.path.exists(path):
            if source.endswith(".gz"):
                with gzip.open(source, "rb") as packed, open(path, "wb") as plain:
                    shutil.copyfileobj(packed, plain)
            else:
                shutil.copy(source, path)
        paths.append(path)
    return paths


def synthesize(module, parameters, files, libs):
    directory = os.path.join(BUILD, module)
    os.makedirs(directory, exist_ok=True)
    netlist = os.path.join(directory, "%s.v" % module)
    sources = " ".join(os.path.join(ROOT, "rtl", name) for name in files)
    settings = " ".join("-G %s=%s" % item for item in parameters.items())
    liberty = " ".join("-liberty %s" % path for path in libs)
    sequential = [path for path in libs if "_SEQ_" in path][0]
    script = "\n".join([
        "read_slang %s %s --top %s" % (settings, sources, module),
        "synth -top %s -flatten -extra-map %s" % (module, ADDER_MAP),
        "dfflibmap -liberty %s" % sequential,
        "abc -D %d -script %s %s" % (PERIOD_PS - MARGIN_PS, ABC_SCRIPT % ((PERIOD_PS - MARGIN_PS,) * 3), liberty),
        "opt_clean",
        "stat %s" % liberty,
        "write_verilog -noattr %s" % netlist,
    ])
    with open(os.path.join(directory, "synth.ys"), "w") as handle:
        handle.write(script + "\n")
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(directory, "synth.log"), "-s",
                          os.path.join(directory, "synth.ys")], capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout + run.stderr)
        return None, None
    log = open(os.path.join(directory, "synth.log")).read()
    cells = re.findall(r"^\s+(\d+)\s+[\d.]+\s+cells$", log, re.M) or re.findall(r"Number of cells:\s+(\d+)", log)
    return netlist, int(cells[-1]) if cells else None


def stage_delay(module, netlist, libs):
    """Worst register or input to register path, setup included."""
    directory = os.path.dirname(netlist)
    report = os.path.join(directory, "timing.rpt")
    script = "\n".join(["read_liberty %s" % path for path in libs] + [
        "read_verilog %s" % netlist,
        "link_design %s" % module,
        "create_clock -name core_clk -period %d [get_ports clk]" % PERIOD_PS if has_clock(netlist)
        else "create_clock -name core_clk -period %d" % PERIOD_PS,
        "set_input_delay %d -clock core_clk [delete_from_list [all_inputs] [get_ports -quiet clk]]"
        % INPUT_DELAY_PS,
        "set_output_delay 0 -clock core_clk [all_outputs]",
        "report_checks -path_delay max -format full -digits 1 > %s" % report,
        "report_wns -digits 1",
        "exit",
    ])
    with open(os.path.join(directory, "timing.tcl"), "w") as handle:
        handle.write(script + "\n")
    run = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(directory, "timing.tcl")],
                         capture_output=True, text=True)
    match = re.search(r"wns\s+(?:max\s+)?(-?[\d.]+)", run.stdout)
    if run.returncode != 0 or not match or not os.path.exists(report):
        print(run.stdout + run.stderr)
        return None, ""
    text = open(report).read()
    slack = re.search(r"(-?[\d.]+)\s+slack", text)
    startpoint = re.search(r"Startpoint: (\S+)", text)
    endpoint = re.search(r"Endpoint: (\S+)", text)
    if not slack:
        return None, ""
    path = "%s -> %s" % (startpoint.group(1), endpoint.group(1))
    return PERIOD_PS - float(slack.group(1)), path


def has_clock(netlist):
    return re.search(r"input\s+clk;", open(netlist).read()) is not None


def main():
    print("back-end synthesis at ASAP7 LVT SS, stage limit %d ps" % (PERIOD_PS - MARGIN_PS), flush=True)
    libs = libraries()
    failures = 0
    rows = []
    for module, parameters, files in MODULES:
        print("synthesizing %s" % module, flush=True)
        netlist, cells = synthesize(module, parameters, files, libs)
        if netlist is None or cells is None:
            print("%-18s synthesis FAILED" % module)
            failures += 1
            continue
        delay, path = stage_delay(module, netlist, libs)
        if delay is None:
            print("%-18s timing FAILED" % module)
            failures += 1
            continue
        ok = delay <= PERIOD_PS - MARGIN_PS
        failures += int(not ok)
        rows.append((module, cells, delay, path, ok))
        print("%-18s %6d cells  worst stage %6.1f ps  %s  %s" % (module, cells, delay, "pass" if ok else "FAIL", path),
              flush=True)
    print("%d passed, %d failed" % (len(rows) - sum(1 for row in rows if not row[4]), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
