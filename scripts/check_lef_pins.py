#!/usr/bin/env python3
"""Pins of two LEF abstracts of the servo lane, compared shape by shape."""

import argparse
import re
import sys


def read_pins(path):
    # Collect size, and each pin's direction, use and port shapes
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"FAIL read: {error}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        use = re.search(r"USE\s+(\S+)\s*;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not size or not pins:
        raise SystemExit(f"FAIL read: {path} holds no macro size or no pins")
    return size.groups(), pins


def check():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract to check")
    parser.add_argument("reference", help="abstract whose pins it must keep")
    args = parser.parse_args()
    print(f"check_lef_pins: {args.lef} against {args.reference}", flush=True)
    size, pins = read_pins(args.lef)
    reference_size, reference_pins = read_pins(args.reference)

    # Compare outline, pin names and each pin
    misses = []
    if size != reference_size:
        misses.append(f"size {' x '.join(size)} against {' x '.join(reference_size)}")
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins:
            misses.append(f"{name} missing")
        elif name not in reference_pins:
            misses.append(f"{name} not in the reference")
        elif pins[name] != reference_pins[name]:
            misses.append(f"{name} differs: {pins[name]} against {reference_pins[name]}")
    for miss in misses[:20]:
        print(f"  {miss}")
    passed = not misses
    print(f"{'PASS' if passed else 'FAIL'} lef pins: {len(pins)} pins, {len(misses)} differences", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(check())
