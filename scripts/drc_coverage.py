"""DRC window coverage of the servo lane."""

import argparse
import glob
import json
import math
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# The deck runs on squares of about 10 um laid over the die
WINDOW_UM = 10.0

RRO_MASTER = "fakeram7_2048x39"

# GDS layers of the V1 to V8 cuts in the platform's map
ROUTING_VIAS = {21, 25, 35, 45, 55, 65, 75, 85}

# The drc check cuts each window with this margin around it
CUT_MARGIN_UM = 0.6


def targets(odb_path):
    """Die, macro outlines and used RRO pin boxes, in um, from the final database."""
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    result = {"die": [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu],
              "macros": {}, "rro_pins": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        box = inst.getBBox()
        result["macros"][inst.getName()] = [box.xMin() / dbu, box.yMin() / dbu,
                                            box.xMax() / dbu, box.yMax() / dbu]
        if master.getName() != RRO_MASTER:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            found, x, y = iterm.getAvgXY()
            if found:
                result["rro_pins"].append([iterm.getMTerm().getName(), x / dbu, y / dbu])
    return result


def grid(die):
    """Square edges over the die, as the deck's windows lie."""
    left, bottom, right, top = die
    columns = math.ceil((right - left) / WINDOW_UM)
    lines = math.ceil((top - bottom) / WINDOW_UM)
    xs = [left + (right - left) * i / columns for i in range(columns + 1)]
    ys = [bottom + (top - bottom) * j / lines for j in range(lines + 1)]
    return xs, ys


def square_of(xs, ys, x, y):
    column = max(0, min(len(xs) - 2, next((i for i in range(len(xs) - 1) if x < xs[i + 1]), len(xs) - 2)))
    line = max(0, min(len(ys) - 2, next((j for j in range(len(ys) - 1) if y < ys[j + 1]), len(ys) - 2)))
    return column, line


def target_squares(found, xs, ys):
    """Squares that hold a used RRO pin, and squares along each macro edge."""
    wanted = {}
    for name, x, y in found["rro_pins"]:
        wanted.setdefault(square_of(xs, ys, x, y), set()).add("RRO pin row")
    for name, (left, bottom, right, top) in found["macros"].items():
        steps = 64
        for k in range(steps + 1):
            for x, y in ((left + (right - left) * k / steps, bottom), (left + (right - left) * k / steps, top),
                         (left, bottom + (top - bottom) * k / steps), (right, bottom + (top - bottom) * k / steps)):
                # Nudge points on the die edge inside it
                x = min(max(x, xs[0] + 1e-3), xs[-1] - 1e-3)
                y = min(max(y, ys[0] + 1e-3), ys[-1] - 1e-3)
                wanted.setdefault(square_of(xs, ys, x, y), set()).add(f"edge of {name}")
    return wanted


def drawn_squares(folder, xs, ys):
    """Squares whose cut the deck read in one drc run folder.

    A cut holds every shape that touches its window widened by the cut margin, whole,
    and one tap cell that may lie outside. The window is the square whose widened
    outline the most routed vias touch. Where squares tie, the cut is counted as none
    of them.
    """
    import klayout.db as kdb
    import numpy
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    squares, ambiguous = [], 0
    lefts, rights = numpy.array(xs[:-1]) - CUT_MARGIN_UM, numpy.array(xs[1:]) + CUT_MARGIN_UM
    bottoms, tops = numpy.array(ys[:-1]) - CUT_MARGIN_UM, numpy.array(ys[1:]) + CUT_MARGIN_UM
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        # Take the vias of the routing only
        # The cut takes a cell whole when its outline touches the window, so cell layers
        # reach past it. Routed vias are top-level shapes, each cut only if it touches.
        boxes = []
        for index in layout.layer_indexes():
            if layout.get_info(index).layer not in ROUTING_VIAS:
                continue
            for cell in layout.each_cell():
                for shape in cell.shapes(index).each():
                    box = shape.dbbox()
                    boxes.append((box.left, box.bottom, box.right, box.top))
        if not boxes:
            ambiguous += 1
            continue
        shapes = numpy.array(boxes)

        # Count the vias that touch each widened square
        touch_x = (shapes[:, None, 0] <= rights[None, :]) & (shapes[:, None, 2] >= lefts[None, :])
        touch_y = (shapes[:, None, 1] <= tops[None, :]) & (shapes[:, None, 3] >= bottoms[None, :])
        counts = touch_x.astype(numpy.int32).T @ touch_y.astype(numpy.int32)
        best = numpy.argwhere(counts == counts.max())
        if len(best) != 1:
            ambiguous += 1
            continue
        squares.append((int(best[0][0]), int(best[0][1])))
    return files, squares, ambiguous


def markers(folder, rule):
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL read: no {path}")
    with open(path) as handle:
        return [line.split()[1:] for line in handle if line.split() and line.split()[0] == rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--targets-only", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--rule", default="M4.W.5")
    parser.add_argument("folders", nargs="*", help="signoff output folders of drc runs")
    args = parser.parse_args()

    # Read the targets under OpenROAD's Python, the windows under KLayout's
    if args.targets_only:
        json.dump(targets(args.odb), sys.stdout)
        return 0
    if not args.folders:
        print("FAIL read: no drc run folder given")
        return 1
    print(f"drc_coverage: reading targets from {args.odb}", flush=True)
    text = subprocess.run(["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
                           "--odb", args.odb, "--targets-only"], capture_output=True, text=True)
    start = text.stdout.find("{")
    if text.returncode or start < 0:
        print(f"FAIL read: the database reader stopped\n{text.stderr[-2000:]}")
        return 1
    found = json.loads(text.stdout[start:text.stdout.rindex("}") + 1])
    xs, ys = grid(found["die"])
    wanted = target_squares(found, xs, ys)
    print(f"drc_coverage: die {len(xs) - 1} x {len(ys) - 1} squares, {len(found['rro_pins'])} used RRO pins, "
          f"{len(found['macros'])} macros, {len(wanted)} target squares", flush=True)

    # Read each run's windows and markers
    covered = set()
    for folder in args.folders:
        files, squares, ambiguous = drawn_squares(folder, xs, ys)
        if not files:
            print(f"FAIL read: {folder} holds no window cuts")
            return 1
        hits = sorted(set(squares) & set(wanted))
        rro = [square for square in hits if "RRO pin row" in wanted[square]]
        found_markers = markers(folder, args.rule)
        covered |= set(squares)
        print(f"{folder}: {len(files)} windows, {len(hits)} of them targets, {len(rro)} on the RRO pin row, "
              f"{len(found_markers)} {args.rule} markers, {ambiguous} cuts not placed", flush=True)
        print(f"  windows (column, row): {' '.join(f'{c},{r}' for c, r in sorted(squares))}")

    # Judge the union
    missed = sorted(set(wanted) - covered)
    for square in missed:
        print(f"  not drawn: {square[0]},{square[1]} ({', '.join(sorted(wanted[square]))})")
    passed = not missed
    print(f"{'PASS' if passed else 'FAIL'} coverage: {len(set(wanted) & covered)} of {len(wanted)} target squares "
          f"drawn in {len(args.folders)} runs", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
