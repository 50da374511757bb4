"""Whole-die DRC of the servo lane."""

import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

DECK = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "drc", "asap7.lydrc")

# Markers listed in the report for each rule
SHOWN = 12

# Each piece is cut this much wider than its own area, as the deck's tile border
MARGIN_UM = 1.0


def deck_layers(deck):
    """Layer names of the deck's inputs, as (layer, datatype)."""
    found = {}
    with open(deck) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", line)
            if match:
                found[match.group(1).upper()] = (int(match.group(2)), int(match.group(3)))
    if not found:
        raise SystemExit(f"FAIL read: no input layer in {deck}")
    return found


def rule_name(category):
    """A rule's name from its category.

    The deck's text starts with the name. Some of its outputs pass the name and the
    text as one string, which doubles the name, and one passes a blank name.
    """
    name = category.name().strip() or category.description.split(" : ")[0].strip()
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def rule_layers(rule, description, names):
    """The deck's layers that a rule names, from its name or else its description."""
    for text in (rule, description.split(" : ")[0]):
        tokens = [token for token in re.split(r"[.\s:]+", text.upper()) if token in names]
        if tokens:
            return {names[token] for token in tokens}
    return None


def cut_pieces(gds, work, columns, rows):
    """Cut the GDS into pieces with a margin, and return each piece's file and own box."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.bbox()
    margin = round(MARGIN_UM / layout.dbu)
    pieces = []
    for column in range(columns):
        for row in range(rows):
            own = db.Box(die.left + die.width() * column // columns, die.bottom + die.height() * row // rows,
                         die.left + die.width() * (column + 1) // columns,
                         die.bottom + die.height() * (row + 1) // rows)
            clip = layout.clip(top.cell_index(), own.enlarged(margin, margin))

            # Widen the outer pieces past the die, which markers may touch
            own = db.Box(own.left - (margin if column == 0 else 0), own.bottom - (margin if row == 0 else 0),
                         own.right + (margin if column == columns - 1 else 0),
                         own.top + (margin if row == rows - 1 else 0))
            path = os.path.join(work, f"piece_{column}_{row}.gds")
            options = db.SaveLayoutOptions()
            options.select_cell(clip)
            layout.write(path, options)
            pieces.append((path, own))
    return pieces, layout.dbu


def run_decks(pieces, deck, jobs):
    """Run the kit's deck unchanged on every piece, some side by side."""
    waiting = list(pieces)
    running = []
    reports = {}
    start = time.time()
    while waiting or running:
        while waiting and len(running) < jobs:
            path, own = waiting.pop(0)
            report = path.replace(".gds", ".lyrdb")
            if os.path.exists(report):
                os.remove(report)
            log = open(path.replace(".gds", ".log"), "w")
            process = subprocess.Popen(["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(path)}",
                                        "-rd", f"report_file={os.path.abspath(report)}"],
                                       stdout=log, stderr=subprocess.STDOUT)
            running.append((process, path, report, log))
        time.sleep(2)
        for entry in list(running):
            process, path, report, log = entry
            if process.poll() is None:
                continue
            log.close()
            running.remove(entry)
            print(f"drc_whole_die: {os.path.basename(path)} done after {time.time() - start:.0f} s, "
                  f"exit {process.returncode}", flush=True)
            if process.returncode != 0 or not os.path.isfile(report):
                raise SystemExit(f"FAIL run: the deck stopped on {path} (exit {process.returncode})")
            reports[path] = report
    return reports


def block_shapes(layout, top):
    """Shapes that the block draws, by layer: the top cell's own and those of its via cells."""
    kit = [cell.cell_index() for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")]
    drawn = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_cells(kit)
        region = db.Region(shapes)
        if not region.is_empty():
            drawn[(info.layer, info.datatype)] = region
    return drawn


def placements(layout, top):
    """Every placement of each cell under the top cell, as transformations in um."""
    found = {}
    instances = db.RecursiveInstanceIterator(layout, top)
    while not instances.at_end():
        trans = (instances.trans() * instances.inst_trans()).to_itrans(layout.dbu)
        found.setdefault(layout.cell(instances.inst_cell().cell_index()).name, []).append(trans)
        instances.next()
    return found


def marker_box(item, rule):
    """Bounding box in um of one marker in its cell."""
    box = None
    for value in item.each_value():
        if value.is_box():
            shape = value.box()
        elif value.is_edge_pair():
            shape = value.edge_pair().bbox()
        elif value.is_polygon():
            shape = value.polygon().bbox()
        elif value.is_edge():
            shape = value.edge().bbox()
        else:
            continue
        box = shape if box is None else box + shape
    if box is None:
        raise SystemExit(f"FAIL read: a marker of {rule} has no shape")
    return box


def classify(report, gds, own, names, by_rule):
    """Add the markers of one piece whose centre lies in its own box, by rule.

    The deck runs hierarchically, so a marker found inside a cell is reported once in
    that cell's own coordinates. It is counted at every placement of the cell. Markers
    in the block's via cells are the block's, markers in the kit's cells are the kit's,
    and a marker in the top cell is the block's when it touches a shape that the block
    draws on a layer that the rule names.
    """
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    drawn = block_shapes(layout, top)
    everything = db.Region()
    for region in drawn.values():
        everything += region
    where = placements(layout, top)
    markers = rdb.ReportDatabase("")
    markers.load(report)
    # A piece owns the markers whose centre lies in its box, its north and east edges left out
    def inside(box):
        centre = box.center()
        return (own.left * dbu <= centre.x < own.right * dbu) and (own.bottom * dbu <= centre.y < own.top * dbu)

    for category in markers.each_category():
        rule = rule_name(category)
        layers = rule_layers(category.name(), category.description, names)
        if layers is None:
            shapes = everything
        else:
            shapes = db.Region()
            for layer in layers:
                shapes += drawn.get(layer, db.Region())
        for item in markers.each_item_per_category(category.rdb_id()):
            box = marker_box(item, rule)
            cell = markers.cell_by_id(item.cell_id()).name()
            if cell == top.name:
                if not inside(box):
                    continue
                probe = db.Region(db.Box(round(box.left / dbu) - 1, round(box.bottom / dbu) - 1,
                                         round(box.right / dbu) + 1, round(box.top / dbu) + 1))
                owner = "block" if not probe.interacting(shapes).is_empty() else "kit"
                by_rule.setdefault(rule, []).append((owner, box))
                continue
            if cell not in where:
                raise SystemExit(f"FAIL read: a marker of {rule} lies in cell {cell}, which is not placed")
            owner = "block" if cell.startswith("VIA") else "kit"
            for trans in where[cell]:
                placed = box.transformed(trans)
                if inside(placed):
                    by_rule.setdefault(rule, []).append((owner, placed))


def read_stock(path):
    """Rules with any marker in the report of a stock block."""
    rules = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\S+): (\d+) on the block's drawing, (\d+) inside kit cells alone", line)
            if match and int(match.group(2)) + int(match.group(3)) > 0:
                rules.add(match.group(1))
            elif line.strip() and not line.startswith("  (") and line.strip() != "no marker":
                raise SystemExit(f"FAIL read: {path} has an unread line: {line.strip()}")
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--deck", default=DECK)
    parser.add_argument("--pieces", default="1x1", help="columns x rows of pieces, run side by side")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--stock", help="markers.txt of the same check on a stock block, whose classes are not judged")
    parser.add_argument("--baseline", action="store_true",
                        help="write the report of a stock block and judge nothing; only a run that fails stops")
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        print(f"FAIL read: no {args.gds}")
        return 1
    columns, rows = (int(value) for value in args.pieces.split("x"))
    os.makedirs(args.work, exist_ok=True)
    names = deck_layers(args.deck)
    pieces, _ = cut_pieces(args.gds, args.work, columns, rows)
    print(f"drc_whole_die: {len(pieces)} pieces of {args.gds} with a {MARGIN_UM} um margin, "
          f"{args.jobs} at a time", flush=True)
    reports = run_decks(pieces, args.deck, args.jobs)
    by_rule = {}
    for path, own in pieces:
        classify(reports[path], path, own, names, by_rule)
    stock = read_stock(args.stock) if args.stock else set()

    # Report by rule
    lines = []
    judged = kit_total = stock_total = 0
    for rule in sorted(by_rule):
        items = by_rule[rule]
        block = [box for owner, box in items if owner == "block"]
        kit = len(items) - len(block)
        kit_total += kit
        if rule in stock:
            stock_total += len(block)
        else:
            judged += len(block)
        lines.append(f"{rule}: {len(block)} on the block's drawing, {kit} inside kit cells alone"
                     + (" (a class of the stock block)" if rule in stock else ""))
        for box in sorted(block, key=lambda box: (box.bottom, box.left))[:SHOWN]:
            lines.append(f"  ({box.center().x:.3f}, {box.center().y:.3f}) um")
    if not by_rule:
        lines.append("no marker")
    with open(os.path.join(args.work, "markers.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.baseline:
        print(f"drc_whole_die: stock block report written, {judged + stock_total} markers on its drawing, "
              f"{kit_total} inside kit cells alone, {len(by_rule)} rules with markers")
        return 0
    verdict = "FAIL" if judged else "PASS"
    print(f"{verdict} drc_whole_die: {judged} markers on the block's drawing beyond the stock block's classes, "
          f"{stock_total} in its classes, {kit_total} inside kit cells alone, {len(by_rule)} rules with markers")
    return 1 if judged else 0


if __name__ == "__main__":
    sys.exit(main())
