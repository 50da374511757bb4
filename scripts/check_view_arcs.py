#!/usr/bin/env python3
"""Timing arcs of the servo lane Liberty models against the LEF abstract."""

import argparse
import fnmatch
import re
import sys
import tomllib

SUPPLY_USES = {"POWER", "GROUND"}
INPUT_CHECKS = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}
OUTPUT_ARCS = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")
# An unread input or a tied output has no path, so write_timing_model gives it no arc
NO_PATH_ALLOWANCES = {"unread_input": "INPUT", "constant_output": "OUTPUT"}


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith('"'):
            word = word[1:-1]
        yield word


def parse_liberty(path):
    """Return the top group of a Liberty file, keeping groups and simple attributes."""
    with open(path) as handle:
        words = list(tokens(handle.read()))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise CheckError(f"{path}: unexpected end of file")
        word = words[position]
        if expected is not None and word != expected:
            raise CheckError(f"{path}: expected '{expected}', found '{word}'")
        position += 1
        return word

    def body(group):
        while True:
            word = take()
            if word == "}":
                return
            following = take()
            if following == ":":
                value = take()
                while words[position] != ";":
                    value += " " + take()
                take(";")
                group.attributes[word] = value
            elif following == "(":
                args = []
                while words[position] != ")":
                    item = take()
                    if item != ",":
                        args.append(item)
                take(")")
                if words[position] == "{":
                    take("{")
                    child = Group(word, args)
                    body(child)
                    group.groups.append(child)
                elif words[position] == ";":
                    take(";")
            else:
                raise CheckError(f"{path}: cannot read statement '{word} {following}'")

    kind = take()
    take("(")
    args = []
    while words[position] != ")":
        args.append(take())
    take(")")
    take("{")
    top = Group(kind, args)
    body(top)
    return top


def parse_lef(path, macro):
    """Return {pin: (direction, use)} for one macro of a LEF file."""
    pins = {}
    inside = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                inside = words[1]
            elif inside != macro:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                current = words[1]
                pins[current] = ["INPUT", "SIGNAL"]
            elif current and words[0] == "DIRECTION":
                pins[current][0] = words[1].rstrip(";")
            elif current and words[0] == "USE":
                pins[current][1] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                inside = None
    if not pins:
        raise CheckError(f"{path}: no pins found for macro {macro}")
    return {name: tuple(value) for name, value in pins.items()}


def read_allowances(path):
    """Return [(pattern, direction, what, reason)] for the ports that sign-off allows to have no path."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    found = []
    for entry in config.get("allow", []):
        what = entry.get("what")
        if what not in NO_PATH_ALLOWANCES:
            continue
        if not entry.get("reason"):
            raise CheckError(f"{path}: allowance {what} has no reason")
        for name in entry.get("names", []):
            found.append((name, NO_PATH_ALLOWANCES[what], what, entry["reason"]))
    return found


def allowance(name, direction, allowances):
    for pattern, allowed_direction, what, reason in allowances:
        # Bus brackets in a port name are literal, so only * and ? are wildcards
        literal = pattern.replace("[", "[[]")
        if allowed_direction == direction and fnmatch.fnmatchcase(name, literal):
            return what, reason
    return None


def model_pins(cell):
    """Return {pin: {"direction", "clock", "arcs": [(related, type)]}} with bus bits expanded."""
    pins = {}
    members = list(cell.children("pin"))
    for bus in cell.children("bus") + cell.children("bundle"):
        members += bus.children("pin")
    for pin in members:
        arcs = []
        for timing in pin.children("timing"):
            related = timing.attributes.get("related_pin", "")
            arc_type = timing.attributes.get("timing_type", "combinational")
            for name in related.split():
                arcs.append((name, arc_type))
        for name in pin.args:
            pins[name] = {
                "direction": pin.attributes.get("direction", ""),
                "clock": pin.attributes.get("clock", "false") == "true",
                "arcs": arcs,
            }
    return pins


def check_model(path, lef_pins, clocks, macro, allowances):
    """Return the list of faults of one model."""
    library = parse_liberty(path)
    cells = [cell for cell in library.children("cell") if cell.name() == macro]
    if len(cells) != 1:
        raise CheckError(f"{path}: expected one cell {macro}, found {len(cells)}")
    pins = model_pins(cells[0])
    arc_count = sum(len(pin["arcs"]) for pin in pins.values())
    print(f"check_view_arcs: {path}: cell {macro}, {len(pins)} pins, {arc_count} arcs", flush=True)
    faults = []

    # Clock pins
    related_count = {}
    for pin in pins.values():
        for related, _ in pin["arcs"]:
            related_count[related] = related_count.get(related, 0) + 1
    for clock in clocks:
        if clock not in lef_pins:
            faults.append(f"{clock}: clock pin missing from the LEF")
        if clock not in pins:
            faults.append(f"{clock}: clock pin missing from the model")
            continue
        if not pins[clock]["clock"]:
            faults.append(f"{clock}: not marked as a clock in the model")
        if not related_count.get(clock):
            faults.append(f"{clock}: no arc refers to the clock pin")
        print(f"check_view_arcs: {path}: clock {clock} is the related pin of "
              f"{related_count.get(clock, 0)} arcs", flush=True)

    # Signal pins
    checked = 0
    for name, (direction, use) in sorted(lef_pins.items()):
        if use in SUPPLY_USES or name in clocks:
            continue
        checked += 1
        if name not in pins:
            faults.append(f"{name}: missing from the model")
            continue
        pin = pins[name]
        clocked = [arc_type for related, arc_type in pin["arcs"] if related in clocks]
        missing = []
        if direction == "INPUT":
            for check, types in INPUT_CHECKS.items():
                if not any(arc_type in types for arc_type in clocked):
                    missing.append(f"input has no {check} arc to a clock pin")
        elif direction == "OUTPUT":
            if not any(arc_type in OUTPUT_ARCS for arc_type in clocked):
                missing.append("output has no clock-to-output arc")
        else:
            missing.append(f"direction {direction} is not checked")
        excuse = allowance(name, direction, allowances) if missing else None
        if excuse and not pin["arcs"]:
            print(f"check_view_arcs: {path}: {name}: no arc, allowed as {excuse[0]} ({excuse[1]})", flush=True)
            continue
        faults += [f"{name}: {reason}" for reason in missing]
    for name in sorted(pins):
        if name not in lef_pins:
            faults.append(f"{name}: in the model but not in the LEF")
    print(f"check_view_arcs: {path}: {checked} signal pins checked, faults {len(faults)}", flush=True)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--clock", action="append", required=True, help="clock pin, once for each clock")
    parser.add_argument("--macro", default="sdm_lane")
    parser.add_argument("--allow", help="sign-off configuration whose unread inputs and constant outputs need no arc")
    parser.add_argument("models", nargs="+", help="Liberty models")
    args = parser.parse_args()

    failed = []
    try:
        print(f"check_view_arcs: reading {args.lef}", flush=True)
        lef_pins = parse_lef(args.lef, args.macro)
        allowances = read_allowances(args.allow) if args.allow else []
        if args.allow:
            print(f"check_view_arcs: {len(allowances)} ports may lack a path, from {args.allow}", flush=True)
        supplies = sum(1 for _, use in lef_pins.values() if use in SUPPLY_USES)
        print(f"check_view_arcs: {len(lef_pins)} pins, {supplies} of them supplies", flush=True)
        for path in args.models:
            print(f"check_view_arcs: reading {path}", flush=True)
            faults = check_model(path, lef_pins, args.clock, args.macro, allowances)
            for fault in faults[:20]:
                print(f"check_view_arcs: {path}: {fault}", flush=True)
            if len(faults) > 20:
                print(f"check_view_arcs: {path}: {len(faults) - 20} more faults", flush=True)
            if faults:
                failed.append(path)
    except (CheckError, OSError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"check_view_arcs: FAIL: {error}", flush=True)
        return 1
    if failed:
        print(f"check_view_arcs: FAIL: models {len(failed)} of {len(args.models)}, {' '.join(failed)}", flush=True)
        return 1
    print(f"check_view_arcs: PASS: every signal pin has its arcs, models {len(args.models)}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
