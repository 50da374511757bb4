"""Self-test of the whole-die DRC."""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "drc_whole_die.py")


def draw(path, bad):
    """A top cell over a kit-like cell that breaks M4.W.5, with or without the block's own breaks."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lane")
    kit = layout.create_cell("KIT_CELL")
    m2 = layout.layer(20, 0)
    m4 = layout.layer(40, 0)

    # A narrow M4 inside the kit-like cell, which is not the block's
    kit.shapes(m4).insert(db.Box(0, 0, 24, 216))
    top.insert(db.CellInstArray(kit.cell_index(), db.Trans(0, 0)))

    # A clean M2 wire of the block's own
    top.shapes(m2).insert(db.Box(5000, 0, 6000, 18))
    if bad:
        # A narrow M4 in a via cell placed twice, and a thin M2 wire in the top cell
        via = layout.create_cell("VIA_TEST")
        via.shapes(m4).insert(db.Box(0, 0, 24, 72))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(10000, 0)))
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(12000, 0)))
        top.shapes(m2).insert(db.Box(15000, 0, 16000, 10))
    layout.write(path)


def verdict(text):
    """Judged, stock-class and kit marker counts from the check's last line."""
    match = re.search(r"drc_whole_die: (\d+) markers on the block's drawing beyond the stock block's classes, "
                      r"(\d+) in its classes, (\d+) inside kit cells alone", text)
    return tuple(int(value) for value in match.groups()) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/ci/drc_whole_die")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    stock = os.path.join(args.work, "stock_markers.txt")
    with open(stock, "w") as handle:
        handle.write("M2.W.1: 1 on the block's drawing, 0 inside kit cells alone\n  (1.000, 1.000) um\n")

    # Layout, stock classes, and the judged, stock-class and kit counts with the exit status
    cases = [("clean", False, None, (0, 0, 2), 0),
             ("bad", True, None, (5, 0, 2), 1),
             ("bad_stock", True, stock, (4, 1, 2), 1),
             ("bad_pieces", True, None, (5, 0, 2), 1)]
    failed = 0
    for name, bad, stock_file, expected, status in cases:
        work = os.path.join(args.work, name)
        os.makedirs(work, exist_ok=True)
        gds = os.path.join(work, f"{name}.gds")
        draw(gds, bad)
        print(f"drc_whole_die selftest: {name} layout, expecting {expected} and exit {status}", flush=True)
        command = [sys.executable, CHECK, gds, "--work", work] + (["--stock", stock_file] if stock_file else [])
        if name.endswith("pieces"):
            # Four columns put a cut through the second via
            command += ["--pieces", "4x1"]
        run = subprocess.run(command, capture_output=True, text=True)
        print(run.stdout, end="")
        counted = verdict(run.stdout)
        if counted != expected or run.returncode != status:
            print(f"drc_whole_die selftest: {name} layout gave {counted}, exit {run.returncode}")
            print(run.stderr[-2000:], end="")
            failed += 1
    print(f"drc_whole_die selftest: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
