"""Short-edge spacing of M1 to M3."""

import argparse
import re
import sys

import klayout.db as db

# Drawing layers of the platform's map
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}

# Widest gap that any class asks for, in nm
SEARCH_NM = 31

# Pairs listed in the report for each layer and rule
SHOWN = 20


def required(first, second):
    """Rule and minimum gap in nm for two facing edges of the given lengths in nm.

    The classes are rules S.1 to S.5 of M1 to M3 in the ASAP7 DRC deck. The deck
    gives no figure for a pair of one edge under 24 nm and one of 24 to 36 nm, which
    is held to S.3's 27 nm.
    """
    if first <= 24 and second <= 24:
        return "S.4-5", 31
    if first > 36 and second > 36:
        return "S.1", 18
    if first > 36 or second > 36:
        return "S.2", 25
    return "S.3", 27


def layer_region(layout, top, layer, depth=None):
    """Merged shapes of one layer under the top cell, flat or to a depth."""
    index = layout.find_layer(*LAYERS[layer])
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, index)
    if depth is not None:
        shapes.max_depth = depth
    region = db.Region(shapes)
    region.merged_semantics = True
    return region.merged()


def measure(layout, top, layer):
    """Facing edge pairs of one layer closer than their class allows."""
    dbu = layout.dbu
    region = layer_region(layout, top, layer)
    pairs = region.space_check(round(SEARCH_NM / 1000 / dbu), True, db.Metrics.Projection,
                               None, None, None, True)
    found = []
    for pair in pairs.each():
        first = pair.first.length() * dbu * 1000
        second = pair.second.length() * dbu * 1000
        gap = pair.distance() * dbu * 1000
        rule, limit = required(first, second)
        if gap < limit - 1e-6:
            found.append((pair, rule, limit, first, second, gap))
    if layer == "M1":
        # Keep only pairs that meet the block's own M1, since the kit's cells hold theirs
        boxes = db.Region()
        boxes.merged_semantics = False
        for pair, *_ in found:
            boxes.insert(pair.bbox().enlarged(1, 1))
        own = layer_region(layout, top, layer, depth=0)
        touched = {box.bbox() for box in boxes.interacting(own).each()}
        found = [item for item in found if item[0].bbox().enlarged(1, 1) in touched]
    result = []
    for pair, rule, limit, first, second, gap in found:
        box = pair.bbox()
        result.append({"rule": f"{layer}.{rule}", "gap": gap, "limit": limit,
                       "edges": (first, second),
                       "at": (box.center().x * dbu, box.center().y * dbu)})
    return result


def report(found, layers, out):
    """Counts by rule and the first pairs of each, to a stream."""
    by_rule = {}
    for item in found:
        by_rule.setdefault(item["rule"], []).append(item)
    for layer in layers:
        rules = sorted(rule for rule in by_rule if rule.startswith(layer + "."))
        if not rules:
            print(f"{layer}: no facing pair closer than its class allows", file=out)
        for rule in rules:
            items = sorted(by_rule[rule], key=lambda item: (item["gap"], item["at"]))
            print(f"{rule}: {len(items)} pairs, smallest gap {items[0]['gap']:.1f} nm against "
                  f"{items[0]['limit']} nm", file=out)
            for item in items[:SHOWN]:
                print(f"  {item['gap']:.1f} nm at ({item['at'][0]:.3f}, {item['at'][1]:.3f}) um, "
                      f"edges {item['edges'][0]:.0f} and {item['edges'][1]:.0f} nm", file=out)


def run(gds, top_name, layers, out):
    """Measure a GDS and return the pairs that break their class."""
    layout = db.Layout()
    layout.read(gds)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise SystemExit(f"short-edge: no cell {top_name} in {gds}")
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            raise SystemExit(f"short-edge: {gds} has {len(tops)} top cells, name one")
        top = layout.cell(tops[0])
    found = []
    for layer in layers:
        print(f"short-edge: measuring {layer} of {top.name}", file=sys.stderr, flush=True)
        found += measure(layout, top, layer)
    report(found, layers, out)
    return found


def read_stock(path):
    """Rules with pairs in the report of a stock block."""
    rules = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(\S+): (\d+) pairs, smallest gap", line)
            if match:
                rules.add(match.group(1))
            elif line.strip() and not line.startswith("  ") and not line.rstrip().endswith("than its class allows"):
                raise SystemExit(f"short-edge: {path} has an unread line: {line.strip()}")
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the GDS has more than one")
    parser.add_argument("--layers", default="M1,M2,M3")
    parser.add_argument("--report", help="write the counts here as well")
    parser.add_argument("--stock", help="report of the same check on a stock block, whose classes are not judged")
    parser.add_argument("--baseline", action="store_true", help="measure a stock block and judge nothing")
    args = parser.parse_args()
    layers = args.layers.split(",")
    for layer in layers:
        if layer not in LAYERS:
            raise SystemExit(f"short-edge: unknown layer {layer}")
    stock = read_stock(args.stock) if args.stock else set()
    found = run(args.gds, args.top, layers, sys.stdout)
    if args.report:
        with open(args.report, "w") as out:
            report(found, layers, out)
    if args.baseline:
        print(f"short-edge: stock block measured, {len(found)} pairs under their class")
        return 0
    judged = [item for item in found if item["rule"] not in stock]
    for rule in sorted({item["rule"] for item in found} & stock):
        print(f"short-edge: {rule} is a class of the stock block and is not judged")
    print(f"short-edge: {'FAIL' if judged else 'PASS'}, {len(judged)} pairs under their class "
          f"beyond the stock block's classes, {len(found) - len(judged)} in its classes")
    return 1 if judged else 0


if __name__ == "__main__":
    sys.exit(main())
