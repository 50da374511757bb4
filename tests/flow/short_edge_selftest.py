"""Self-test of the short-edge spacing check."""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "scripts", "short_edge_spacing.py")

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}


def wire(cell, layout, layer, x0, y0, x1, y1):
    """Draw one rectangle in nm."""
    cell.shapes(layout.layer(*LAYERS[layer])).insert(db.Box(x0, y0, x1, y1))


def draw(path, bad):
    """A top cell with one row of cases for each rule, either just clean or just short.

    Each case stands 2 um from the next, so that no two cases meet.
    """
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lane")
    cell = layout.create_cell("kit_cell")
    short = 4 if bad else 0

    # Tip to tip on one M2 track: two 18 nm ends, 31 nm
    gap = 31 - short
    wire(top, layout, "M2", 0, 0, 200, 18)
    wire(top, layout, "M2", 200 + gap, 0, 400 + gap, 18)

    # Tip of an M2 wire against the long side of a wide M2 shape, 25 nm
    gap = 25 - short
    wire(top, layout, "M2", 2000, 0, 2200, 18)
    wire(top, layout, "M2", 2200 + gap, -100, 2400 + gap, 100)

    # Two ends of 30 nm on M2, 27 nm
    gap = 27 - short
    wire(top, layout, "M2", 4000, 0, 4200, 30)
    wire(top, layout, "M2", 4200 + gap, 0, 4400 + gap, 30)

    # Long M2 sides on adjacent tracks, 18 nm
    gap = 18 - short // 2
    wire(top, layout, "M2", 6000, 0, 6400, 18)
    wire(top, layout, "M2", 6000, 18 + gap, 6400, 36 + gap)

    # Tip to tip on one M3 track, 31 nm
    gap = 31 - short
    wire(top, layout, "M3", 8000, 0, 8018, 200)
    wire(top, layout, "M3", 8000, 200 + gap, 8018, 400 + gap)

    # M1 of the block's own against M1 of a kit cell, 31 nm tip to tip
    gap = 31 - short
    wire(top, layout, "M1", 10000, 0, 10018, 200)
    wire(cell, layout, "M1", 0, 0, 18, 200)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(10000, 200 + gap)))

    # Short gaps inside a kit cell alone are the kit's and are not counted
    wire(cell, layout, "M1", 0, 220, 18, 400)

    # Facing corners only, which the deck's corner rule covers
    wire(top, layout, "M2", 12000, 0, 12200, 18)
    wire(top, layout, "M2", 12210, 38, 12400, 56)

    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/ci/short_edge")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    stock = os.path.join(args.work, "stock.txt")
    with open(stock, "w") as handle:
        handle.write("M1: no facing pair closer than its class allows\n"
                     "M2.S.4-5: 3 pairs, smallest gap 27.0 nm against 31 nm\n"
                     "  27.0 nm at (0.213, 0.009) um, edges 18 and 18 nm\n")

    # Layout, stock report, judged and stock-class pairs, exit status
    cases = [("clean", False, None, (0, 0), 0),
             ("bad", True, None, (6, 0), 1),
             ("bad_stock", True, stock, (5, 1), 1)]
    failed = 0
    for name, bad, stock_file, expected, status in cases:
        gds = os.path.join(args.work, f"{name}.gds")
        draw(gds, bad)
        print(f"short-edge selftest: {name} layout, expecting {expected} pairs and exit {status}", flush=True)
        command = [sys.executable, CHECK, gds, "--top", "lane"] + (["--stock", stock_file] if stock_file else [])
        run = subprocess.run(command, capture_output=True, text=True)
        print(run.stdout, end="")
        match = re.search(r"short-edge: (?:PASS|FAIL), (\d+) pairs under their class beyond the stock block's "
                          r"classes, (\d+) in its classes", run.stdout)
        counted = tuple(int(value) for value in match.groups()) if match else None
        if counted != expected or run.returncode != status:
            print(f"short-edge selftest: {name} layout gave {counted}, exit {run.returncode}")
            print(run.stderr, end="")
            failed += 1
    print(f"short-edge selftest: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
