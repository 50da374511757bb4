#!/usr/bin/env python3
"""Supply hookup of two abutted servo lanes."""

import argparse
import os
import re
import subprocess
import sys

MACRO = "sdm_lane"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
OTHER = {"VDD": "VSS", "VSS": "VDD"}
LANES = ("u_lane0", "u_lane1")

# SoC straps over each lane, on the supply pins of the abstract
STRAP_LAYER = "M9"
STRAP_WIDTH = 1.6
STRAP_PITCH = 10.8
STRAPS_PER_NET = 19
STRAP_OFFSETS = {"VSS": 5.68, "VDD": 8.88}
STRAP_SPANS = {"VSS": (1.071, 128.529), "VDD": (1.071, 129.28)}

# Pad straps across both lanes, VDD first from the south
PAD_LAYER = "Pad"
PAD_WIDTH = 4.0
PAD_PITCH = 10.8
PAD_FIRST = 5.4
PAD_STRAPS = 12

# Trunks west and east of the pair, kept within the 2 um M9 width limit of the DRC deck
MARGIN = 20.0
TRUNK_WIDTH = 2.0
TRUNK_INSET = {"VDD": 4.0, "VSS": 8.0}
TOP_PIN_HEIGHT = 4.0

# M8 rails outside the pair, for the M9-only hookup
RAIL_LAYER = "M8"
RAIL_WIDTH = 2.0
RAIL_INSET = {"VDD": 3.0, "VSS": 7.0}

# Cuts of V8 and V9 at the layer width and spacing of the technology LEF
CUT_SIZE = 0.04
CUT_SPACING = 0.057

DEF_ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class HookupError(Exception):
    pass


def say(text):
    print(f"supply_hookup: {text}", flush=True)


def dbu(value, units):
    return int(round(value * units))


# LEF reading

BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}
NAMED_BLOCK_WORDS = {"LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE"}
PIN_WORDS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR",
             "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
MACRO_WORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ",
               "PROPERTY", "DENSITY"}
SHAPE_WORDS = {"LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "CLASS"}
TOP_WORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID", "NAMESCASESENSITIVE"}


LEF_TOKEN = re.compile(r'"[^"]*"|;|#[^\n]*|[^\s;"#]+')


def lef_statements(path):
    """Yield (line number, words) for each statement of a LEF file."""
    with open(path) as handle:
        text = handle.read()
    tokens, line, last = [], 1, 0
    for match in LEF_TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        if not match.group(0).startswith("#"):
            tokens.append((line, match.group(0)))
    index = 0
    while index < len(tokens):
        number, word = tokens[index]
        following = index
        while following < len(tokens) and tokens[following][0] == number:
            following += 1
        line_words = [token for _, token in tokens[index:following]]
        if (word in BLOCK_WORDS or word in NAMED_BLOCK_WORDS) and ";" not in line_words:
            yield number, line_words
            index = following
            continue
        words = []
        while index < len(tokens) and tokens[index][1] != ";":
            words.append(tokens[index][1])
            index += 1
        if index >= len(tokens):
            raise HookupError(f"{path}:{number}: statement '{' '.join(words[:4])}' has no ';'")
        index += 1
        yield number, words


def read_lane_lef(path, macro):
    """Outline, supply pin rectangles and obstructed layers of one macro, strictly parsed."""
    if not os.path.isfile(path):
        raise HookupError(f"{path} is missing")
    lane = {"size": None, "origin": (0.0, 0.0), "symmetry": [], "units": None,
            "pins": {}, "uses": {}, "obstructed": set()}
    stack = []
    layer = None
    pin = None
    ended = False
    for number, words in lef_statements(path):
        where = f"{path}:{number}"
        keyword = words[0]
        context = stack[-1][0] if stack else "LIBRARY"
        if ended:
            raise HookupError(f"{where}: '{keyword}' after END LIBRARY")
        if keyword == "END":
            if not stack:
                if words[1:] == ["LIBRARY"]:
                    ended = True
                    continue
                raise HookupError(f"{where}: END {' '.join(words[1:])} outside any block")
            kind, name = stack.pop()
            if kind in ("MACRO", "PIN") and words[1:] != [name]:
                raise HookupError(f"{where}: END {' '.join(words[1:])} closes {kind} {name}")
            if kind == "UNITS" and words[1:] != ["UNITS"]:
                raise HookupError(f"{where}: END {' '.join(words[1:])} closes UNITS")
            if kind == "PIN":
                pin = None
            layer = None
            continue
        if keyword in ("MACRO", "PIN") and len(words) != 2:
            raise HookupError(f"{where}: {keyword} needs one name")
        if context == "LIBRARY":
            if keyword == "UNITS" or keyword == "PROPERTYDEFINITIONS":
                stack.append((keyword, keyword))
            elif keyword == "MACRO":
                stack.append(("MACRO", words[1]))
            elif keyword not in TOP_WORDS:
                raise HookupError(f"{where}: unparsed statement '{keyword}'")
        elif context == "UNITS":
            if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                lane["units"] = int(words[2])
            elif keyword not in ("TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT",
                                 "VOLTAGE", "FREQUENCY"):
                raise HookupError(f"{where}: unparsed unit '{keyword}'")
        elif context == "PROPERTYDEFINITIONS":
            continue
        elif context == "MACRO":
            inside = stack[-1][1] == macro
            if keyword == "PIN":
                stack.append(("PIN", words[1]))
                pin = words[1] if inside else None
            elif keyword == "OBS":
                stack.append(("OBS", stack[-1][1]))
            elif keyword not in MACRO_WORDS:
                raise HookupError(f"{where}: unparsed macro statement '{keyword}'")
            elif inside and keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise HookupError(f"{where}: unparsed SIZE")
                lane["size"] = (float(words[1]), float(words[3]))
            elif inside and keyword == "ORIGIN":
                lane["origin"] = (float(words[1]), float(words[2]))
            elif inside and keyword == "SYMMETRY":
                lane["symmetry"] = words[1:]
        elif context == "PIN":
            if keyword == "PORT":
                stack.append(("PORT", stack[-1][1]))
            elif keyword == "USE" and pin is not None:
                lane["uses"][pin] = words[1]
            elif keyword not in PIN_WORDS and not keyword.startswith("ANTENNA"):
                raise HookupError(f"{where}: unparsed pin statement '{keyword}'")
        elif context in ("PORT", "OBS"):
            if keyword not in SHAPE_WORDS:
                raise HookupError(f"{where}: unparsed shape statement '{keyword}'")
            if keyword == "LAYER":
                layer = words[1]
                if context == "OBS" and stack[-1][1] == macro:
                    lane["obstructed"].add(layer)
            elif keyword == "RECT" and pin in SUPPLIES and context == "PORT":
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                if layer is None or len(numbers) != 4:
                    raise HookupError(f"{where}: unparsed RECT of pin {pin}")
                x1, y1, x2, y2 = (float(value) for value in numbers)
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                lane["pins"].setdefault(pin, []).append((layer, box))
            elif keyword in ("POLYGON", "VIA") and pin in SUPPLIES:
                raise HookupError(f"{where}: pin {pin} has a {keyword}, which this check does not read")
        else:
            raise HookupError(f"{where}: '{keyword}' inside {context}")
    if stack:
        kind, name = stack[-1]
        raise HookupError(f"{path}: {kind} {name} is not closed, the file ends early")
    if lane["size"] is None:
        raise HookupError(f"{path}: no macro {macro} with a SIZE")
    if lane["units"] is None:
        raise HookupError(f"{path}: no DATABASE MICRONS")
    if lane["origin"] != (0.0, 0.0):
        raise HookupError(f"{path}: macro origin {lane['origin']} is not 0 0")
    for name, use in SUPPLIES.items():
        if lane["uses"].get(name) != use:
            raise HookupError(f"{path}: pin {name} is missing or not USE {use}")
        if not lane["pins"].get(name):
            raise HookupError(f"{path}: pin {name} has no shapes")
    return lane


def read_spacing(path, layers):
    """Worst-case spacing between nets on each layer, the largest entry of its spacing rules."""
    if not os.path.isfile(path):
        raise HookupError(f"{path} is missing")
    found, layer, order = {}, None, []
    for number, words in lef_statements(path):
        if words[0] == "LAYER" and layer is None and len(words) == 2:
            layer = words[1]
            continue
        if layer is None:
            continue
        if words[0] == "END" and words[1:] == [layer]:
            layer = None
            continue
        if words[0] == "TYPE" and layer not in [name for name, _ in order]:
            order.append((layer, words[1]))
        elif words[0] == "SPACING" and len(words) >= 2:
            found.setdefault(layer, []).append(float(words[1]))
        elif words[0] == "SPACINGTABLE":
            if "PARALLELRUNLENGTH" not in words or "WIDTH" not in words:
                raise HookupError(f"{path}:{number}: unparsed SPACINGTABLE of {layer}")
            lengths = words.index("WIDTH") - words.index("PARALLELRUNLENGTH") - 1
            rows = " ".join(words).split("WIDTH")[1:]
            for row in rows:
                values = [float(value) for value in row.split()]
                if len(values) != lengths + 1:
                    raise HookupError(f"{path}:{number}: SPACINGTABLE row of {layer} has {len(values)} entries")
                found.setdefault(layer, []).extend(values[1:])
    spacing = {}
    for name in layers:
        if not found.get(name):
            raise HookupError(f"{path}: no spacing rule for layer {name}")
        spacing[name] = max(found[name])
    stack = [(name, kind) for name, kind in order if kind in ("ROUTING", "CUT")]
    return spacing, stack


# Top level

def arrange(lane, lane1_orient, lane1_gap):
    """Die and lane placements, lower-left corners in um, side by side with lane 1 east."""
    width, height = lane["size"]
    die = (0.0, 0.0, 2 * MARGIN + 2 * width + max(lane1_gap, 0.0), 2 * MARGIN + height)
    planned = [(MARGIN, MARGIN), (MARGIN + width, MARGIN)]
    placed = [("R0", MARGIN, MARGIN), (lane1_orient, MARGIN + width + lane1_gap, MARGIN)]
    return die, planned, placed


def lane_straps(planned, height, style, shift, wrong_net):
    """SoC straps over the lanes at the planned lane corners, as (net, layer, box)."""
    straps = []
    reach = max(RAIL_INSET.values()) + RAIL_WIDTH
    for lane_x, lane_y in planned:
        for net in ("VSS", "VDD"):
            bottom, top = STRAP_SPANS[net]
            if style == "edge":
                bottom, top = -reach, height + reach
            for index in range(STRAPS_PER_NET):
                left = lane_x + STRAP_OFFSETS[net] + index * STRAP_PITCH + shift
                straps.append([net, STRAP_LAYER, (left, lane_y + bottom, left + STRAP_WIDTH, lane_y + top)])
    if wrong_net:
        straps[0][0] = OTHER[straps[0][0]]
    return [tuple(strap) for strap in straps]


def soc_grid(lane, die, planned, style, shift, wrong_net):
    """Wires, via positions and top pins of the SoC grid."""
    width, height = lane["size"]
    left, bottom, right, top = die
    lane_bottom = planned[0][1]
    wires = lane_straps(planned, height, style, shift, wrong_net)
    vias, pins = [], []

    # Join the straps through Pad to trunks on both sides
    if style == "pad":
        trunks = []
        for net, inset in TRUNK_INSET.items():
            for x in (left + inset, right - inset - TRUNK_WIDTH):
                trunks.append((net, STRAP_LAYER, (x, lane_bottom, x + TRUNK_WIDTH, lane_bottom + height)))
            pins.append((net, STRAP_LAYER, (left + inset, lane_bottom, left + inset + TRUNK_WIDTH,
                                            lane_bottom + TOP_PIN_HEIGHT)))
        pads = []
        for index in range(PAD_STRAPS):
            net = "VDD" if index % 2 == 0 else "VSS"
            center = lane_bottom + PAD_FIRST + index * PAD_PITCH
            pads.append((net, PAD_LAYER, (left + min(TRUNK_INSET.values()), center - PAD_WIDTH / 2,
                                          right - min(TRUNK_INSET.values()), center + PAD_WIDTH / 2)))
        for net, _, (x1, y1, x2, y2) in wires + trunks:
            for pad_net, _, (px1, py1, px2, py2) in pads:
                if pad_net == net and x1 >= px1 and x2 <= px2 and y1 <= py1 and y2 >= py2:
                    vias.append((net, "V9", (x1, py1, x2, py2)))
        wires = wires + trunks + pads

    # Or carry the straps past the lanes to M8 rails
    else:
        rails = []
        pair_left, pair_right = planned[0][0], planned[1][0] + width
        for net, inset in RAIL_INSET.items():
            for y in (lane_bottom - inset - RAIL_WIDTH, lane_bottom + height + inset):
                rails.append((net, RAIL_LAYER, (pair_left, y, pair_right, y + RAIL_WIDTH)))
            pins.append((net, RAIL_LAYER, (pair_left, lane_bottom - inset - RAIL_WIDTH, pair_left + 4.0,
                                           lane_bottom - inset)))
        for net, _, (x1, y1, x2, y2) in wires:
            for rail_net, _, (rx1, ry1, rx2, ry2) in rails:
                if rail_net == net and x1 >= rx1 and x2 <= rx2 and y1 <= ry1 and y2 >= ry2:
                    vias.append((net, "V8", (x1, ry1, x2, ry2)))
        wires = wires + rails
    return wires, vias, pins


def via_array(box):
    """Rows and columns of cuts that fit in a crossing, and the enclosure left on each side."""
    x1, y1, x2, y2 = box
    pitch = CUT_SIZE + CUT_SPACING
    columns = int((x2 - x1 + CUT_SPACING) / pitch + 1e-9)
    rows = int((y2 - y1 + CUT_SPACING) / pitch + 1e-9)
    return rows, columns, ((x2 - x1) - (columns * pitch - CUT_SPACING)) / 2, ((y2 - y1) - (rows * pitch - CUT_SPACING)) / 2


def write_def(path, lane, die, placed, wires, vias, pins):
    units = lane["units"]
    layers = {"V8": ("M8", "V8", "M9", "M9_M8"), "V9": ("M9", "V9", "Pad", "Pad_M9")}

    # Name one via for each crossing size
    definitions = {}
    for _, cut, (x1, y1, x2, y2) in vias:
        key = (cut, dbu(x2 - x1, units), dbu(y2 - y1, units))
        if key not in definitions:
            definitions[key] = f"{cut.lower()}_{key[1]}x{key[2]}"
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {MACRO}_pair ;",
             f"UNITS DISTANCE MICRONS {units} ;",
             f"DIEAREA ( {dbu(die[0], units)} {dbu(die[1], units)} ) ( {dbu(die[2], units)} {dbu(die[3], units)} ) ;",
             f"VIAS {len(definitions)} ;"]
    for (cut, width, height), name in definitions.items():
        bottom, _, top, rule = layers[cut]
        rows, columns, enclose_x, enclose_y = via_array((0, 0, width / units, height / units))
        cut_dbu, space_dbu = dbu(CUT_SIZE, units), dbu(CUT_SPACING, units)
        ex, ey = dbu(enclose_x, units), dbu(enclose_y, units)
        lines.append(f" - {name} + VIARULE {rule} + CUTSIZE {cut_dbu} {cut_dbu} + LAYERS {bottom} {cut} {top}"
                     f" + CUTSPACING {space_dbu} {space_dbu} + ENCLOSURE {ex} {ey} {ex} {ey} + ROWCOL {rows} {columns} ;")
    lines.append("END VIAS")

    lines.append(f"COMPONENTS {len(placed)} ;")
    for name, (orient, x, y) in zip(LANES, placed):
        lines.append(f" - {name} {MACRO} + FIXED ( {dbu(x, units)} {dbu(y, units)} ) {DEF_ORIENTS[orient]} ;")
    lines.append("END COMPONENTS")

    lines.append(f"PINS {len(pins)} ;")
    for net, layer, (x1, y1, x2, y2) in pins:
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        hx, hy = dbu((x2 - x1) / 2, units), dbu((y2 - y1) / 2, units)
        lines.append(f" - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {SUPPLIES[net]}"
                     f" + LAYER {layer} ( {-hx} {-hy} ) ( {hx} {hy} ) + FIXED ( {dbu(cx, units)} {dbu(cy, units)} ) N ;")
    lines.append("END PINS")

    # Write each net as stripes, then its vias
    lines.append(f"SPECIALNETS {len(SUPPLIES)} ;")
    for net, use in SUPPLIES.items():
        routes = []
        for wire_net, layer, (x1, y1, x2, y2) in wires:
            if wire_net != net:
                continue
            if x2 - x1 <= y2 - y1:
                width = dbu(x2 - x1, units)
                x = dbu((x1 + x2) / 2, units)
                routes.append(f"{layer} {width} + SHAPE STRIPE ( {x} {dbu(y1, units)} ) ( {x} {dbu(y2, units)} )")
            else:
                width = dbu(y2 - y1, units)
                y = dbu((y1 + y2) / 2, units)
                routes.append(f"{layer} {width} + SHAPE STRIPE ( {dbu(x1, units)} {y} ) ( {dbu(x2, units)} {y} )")
        for via_net, cut, (x1, y1, x2, y2) in vias:
            if via_net != net:
                continue
            name = definitions[(cut, dbu(x2 - x1, units), dbu(y2 - y1, units))]
            center = (dbu((x1 + x2) / 2, units), dbu((y1 + y2) / 2, units))
            routes.append(f"{layers[cut][0]} 0 + SHAPE STRIPE ( {center[0]} {center[1]} ) {name}")
        connections = " ".join(f"( {name} {net} )" for name in LANES)
        lines.append(f" - {net} ( PIN {net} ) {connections}")
        lines.append("   + ROUTED " + "\n   NEW ".join(routes))
        lines.append(f"   + USE {use} ;")
    lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Check

NET_PROPERTY, PIN_PROPERTY, INSTANCE_PROPERTY = 1, 2, 3
ORIENT_NAMES = ("R0", "R90", "R180", "R270", "MX", "MXR90", "MY", "MYR90")


def load_top(def_path, lef_paths):
    import klayout.db as kdb
    if not os.path.isfile(def_path):
        raise HookupError(f"{def_path} is missing")
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_paths]
    config.read_lef_with_def = False
    # Build every macro from its LEF geometry, because FOREIGN names a layout that is not read here
    config.macro_resolution_mode = 1
    config.net_property_name = NET_PROPERTY
    config.pin_property_name = PIN_PROPERTY
    config.instance_property_name = INSTANCE_PROPERTY
    layout = kdb.Layout()
    try:
        layout.read(def_path, options)
    except RuntimeError as error:
        raise HookupError(f"KLayout cannot read {def_path}: {str(error).splitlines()[0]}")
    return layout


class Top:
    """Lanes, SoC shapes and lane shapes of a top DEF, in database units."""

    def __init__(self, layout, macro):
        import klayout.db as kdb
        self.layout = layout
        self.units = round(1 / layout.dbu)
        self.top = layout.top_cell()
        self.layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
        self.lane_cell = layout.cell(macro)
        if self.lane_cell is None:
            raise HookupError(f"the top holds no cell {macro}")
        self.lanes = []
        for instance in self.top.each_inst():
            if instance.cell_index == self.lane_cell.cell_index():
                name = instance.property(INSTANCE_PROPERTY) or f"lane at {instance.trans.disp}"
                self.lanes.append((str(name), instance.trans))
        self.lanes.sort(key=lambda lane: self.lane_box(lane[1]).left)
        outline = self.layers.get("OUTLINE")
        boxes = [shape.bbox() for shape in self.top.shapes(outline).each()] if outline is not None else []
        if not boxes:
            raise HookupError("the top has no die area")
        self.die = boxes[0]

        # Collect the SoC shapes, leaving out the lanes
        self.soc_all, self.soc_net, self.landings = {}, {}, {}
        for name, index in self.layers.items():
            base, _, purpose = name.partition(".")
            if purpose not in ("", "PIN") or base == "OUTLINE":
                continue
            iterator = self.top.begin_shapes_rec(index)
            iterator.unselect_cells([self.lane_cell.cell_index()])
            region = kdb.Region(iterator)
            if region.is_empty():
                continue
            self.soc_all.setdefault(base, kdb.Region()).insert(region)
            for shape in self.top.shapes(index).each():
                net = shape.property(NET_PROPERTY)
                if net is not None:
                    self.soc_net.setdefault(base, {}).setdefault(str(net), kdb.Region()).insert(shape.polygon)
            if purpose == "":
                own = kdb.Region(self.top.shapes(index))
                self.landings[base] = region - own

        # Place the lane pins and obstructions
        self.pins, self.obstructions = [], {}
        for lane_name, trans in self.lanes:
            for name, index in self.layers.items():
                base, _, purpose = name.partition(".")
                for shape in self.lane_cell.shapes(index).each():
                    if shape.is_text():
                        continue
                    if purpose == "PIN":
                        pin = shape.property(PIN_PROPERTY)
                        self.pins.append((lane_name, str(pin), base, shape.bbox().transformed(trans)))
                    elif purpose == "OBS":
                        region = self.obstructions.setdefault(lane_name, {}).setdefault(base, kdb.Region())
                        region.insert(shape.polygon.transformed(trans))

    def lane_box(self, trans):
        return self.lane_cell.bbox().transformed(trans)

    def um(self, value):
        return value / self.units

    def box_text(self, box):
        return f"({self.um(box.left):.3f} {self.um(box.bottom):.3f} {self.um(box.right):.3f} {self.um(box.top):.3f})"


def check_arrangement(top, lane, faults):
    say(f"die {top.box_text(top.die)}, {len(top.lanes)} instances of {MACRO}")
    if len(top.lanes) != 2:
        faults.append(("arrangement", f"{len(top.lanes)} lanes in the top, expected 2"))
        return
    boxes = []
    for name, trans in top.lanes:
        orient = ORIENT_NAMES[trans.rot]
        box = top.lane_box(trans)
        boxes.append(box)
        say(f"  {name}: {orient} at {top.box_text(box)}")
        if orient != "R0":
            faults.append(("arrangement", f"{name} is {orient}, side by side needs R0"))
        if not box.inside(top.die):
            faults.append(("arrangement", f"{name} leaves the die"))
    west, east = boxes
    spacing = east.left - west.right
    say(f"  spacing {top.um(spacing):.3f} um, south edges {top.um(west.bottom):.3f} and {top.um(east.bottom):.3f} um")
    if spacing != 0:
        faults.append(("arrangement", f"lanes {top.um(spacing):.3f} um apart, side by side they abut"))
    if west.bottom != east.bottom:
        faults.append(("arrangement", f"south edges differ by {top.um(east.bottom - west.bottom):.3f} um"))
    width, height = (dbu(value, top.units) for value in lane["size"])
    if west.width() != width or west.height() != height:
        faults.append(("arrangement", "the lane outline in the top differs from the abstract"))


def check_pins_read(top, lane, faults):
    """The pins that KLayout placed must be those of the strict LEF reading."""
    import klayout.db as kdb
    for name in SUPPLIES:
        shapes = [(layer, kdb.Box(*(dbu(value, top.units) for value in box))) for layer, box in lane["pins"][name]]
        for lane_name, trans in top.lanes:
            found = sorted((layer, box.left, box.bottom, box.right, box.top)
                           for owner, pin, layer, box in top.pins if owner == lane_name and pin == name)
            expected = []
            for layer, box in shapes:
                placed = box.transformed(trans)
                expected.append((layer, placed.left, placed.bottom, placed.right, placed.top))
            if found != sorted(expected):
                faults.append(("read", f"{lane_name} {name}: KLayout placed {len(found)} shapes, "
                                       f"the LEF reading gives {len(expected)} others"))
    shapes = {name: len(lane["pins"][name]) for name in SUPPLIES}
    layers = sorted({layer for name in SUPPLIES for layer, _ in lane["pins"][name]})
    say(f"abstract: {shapes['VDD']} VDD and {shapes['VSS']} VSS shapes on {' '.join(layers)}, "
        f"obstructions on {' '.join(sorted(lane['obstructed']))}")


def check_connectivity(top, stack, faults):
    """Extract the supply nets of SoC metal and lane pins together and probe every pin."""
    import klayout.db as kdb
    stack = [name for name, _ in stack]
    used = set(top.soc_all) | {layer for _, _, layer, _ in top.pins}
    layers = [name for name in stack if name in used]
    unknown = used - set(stack)
    if unknown:
        faults.append(("read", f"layers outside the technology stack: {' '.join(sorted(unknown))}"))
    layout = kdb.Layout()
    layout.dbu = top.layout.dbu
    cell = layout.create_cell("hookup")
    indexes = {}
    for name in layers:
        indexes[name] = layout.layer(kdb.LayerInfo(name))
        if name in top.soc_all:
            cell.shapes(indexes[name]).insert(top.soc_all[name])
    for _, _, layer, box in top.pins:
        if layer in indexes:
            cell.shapes(indexes[layer]).insert(box)
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, cell, []))
    extracted = {name: l2n.make_layer(indexes[name], name) for name in layers}
    for position, name in enumerate(stack):
        if name not in extracted:
            continue
        l2n.connect(extracted[name])
        if position + 1 < len(stack) and stack[position + 1] in extracted:
            l2n.connect(extracted[name], extracted[stack[position + 1]])
    l2n.extract_netlist()

    def probe(layer, box):
        net = l2n.probe_net(extracted[layer], kdb.Point(box.center().x, box.center().y))
        return None if net is None else net.cluster_id

    # Find the SoC net of each top pin
    roots = {}
    for name in SUPPLIES:
        clusters = set()
        for layer, index in top.layers.items():
            if not layer.endswith(".PIN"):
                continue
            for shape in top.top.shapes(index).each():
                if str(shape.property(PIN_PROPERTY)) == name:
                    clusters.add(probe(layer.split(".")[0], shape.bbox()))
        if not clusters:
            faults.append(("joined", f"the top has no {name} pin"))
        elif len(clusters) > 1:
            faults.append(("joined", f"the {name} pins of the top sit on {len(clusters)} separate nets"))
        roots[name] = sorted(clusters, key=str)[0] if clusters else None
    if roots["VDD"] is not None and roots["VDD"] == roots["VSS"]:
        faults.append(("short", "VDD and VSS of the top are one net"))

    # Probe every supply pin of both lanes
    joined = {}
    for lane_name, pin, layer, box in top.pins:
        if pin not in SUPPLIES:
            continue
        cluster = probe(layer, box)
        key = (lane_name, pin)
        joined.setdefault(key, [0, 0])[1] += 1
        if cluster is not None and cluster == roots[pin]:
            joined[key][0] += 1
        elif cluster is not None and cluster == roots[OTHER[pin]]:
            faults.append(("short", f"{lane_name} {pin} pin at {top.box_text(box)} is on the SoC {OTHER[pin]}"))
        else:
            faults.append(("joined", f"{lane_name} {pin} pin at {top.box_text(box)} is not joined to the SoC {pin}"))
    for (lane_name, pin), (good, total) in sorted(joined.items()):
        say(f"  {lane_name} {pin}: {good} of {total} pins joined to the SoC {pin}")

    # Hold every SoC shape to the net it is named for
    stray = 0
    for layer, nets in top.soc_net.items():
        if layer not in extracted:
            continue
        for net, region in nets.items():
            if net not in roots:
                continue
            for polygon in region.each():
                cluster = probe(layer, polygon.bbox())
                if cluster != roots[net]:
                    stray += 1
                    if stray <= 10:
                        other = "floats" if cluster not in roots.values() else "is on the other supply"
                        faults.append(("short" if cluster in roots.values() else "joined",
                                       f"SoC {net} shape on {layer} at {top.box_text(polygon.bbox())} {other}"))
    if stray > 10:
        faults.append(("joined", f"{stray - 10} more SoC shapes off their nets"))


def check_geometry(top, spacing, kinds, faults):
    """Touching and spacing between the nets, and via metal outside the wires."""
    import klayout.db as kdb
    for layer, nets in sorted(top.soc_net.items()):
        for net in SUPPLIES:
            own = nets.get(net, kdb.Region()).merged()
            if own.is_empty():
                continue
            others = nets.get(OTHER[net], kdb.Region()).dup()
            for _, pin, pin_layer, box in top.pins:
                if pin_layer == layer and pin != net:
                    others.insert(box)
            others.merge()
            touching = own.interacting(others)
            if not touching.is_empty():
                faults.append(("short", f"{touching.count()} SoC {net} shapes on {layer} touch other nets, "
                                        f"first at {top.box_text(touching.bbox())}"))
            required = dbu(spacing[layer], top.units) if layer in spacing else 0
            close = own.separation_check(others, required) if required else kdb.EdgePairs()
            if close.count():
                first = next(close.each()).bbox()
                faults.append(("spacing", f"{close.count()} places where SoC {net} on {layer} is closer than "
                                          f"{spacing[layer]:.3f} um to another net, first at {top.box_text(first)}"))
        say(f"  {layer}: {sum(region.count() for region in nets.values())} SoC wires checked against the other net"
            + (f" at {spacing[layer]:.3f} um" if layer in spacing else ""))
    for layer, landings in sorted(top.landings.items()):
        if kinds.get(layer) != "ROUTING":
            continue
        covered = kdb.Region()
        for region in top.soc_net.get(layer, {}).values():
            covered.insert(region)
        for _, _, pin_layer, box in top.pins:
            if pin_layer == layer:
                covered.insert(box)
        outside = landings - covered
        if not outside.is_empty():
            faults.append(("geometry", f"via metal on {layer} reaches past the wires at {top.box_text(outside.bbox())}"))


def check_obstructions(top, faults):
    """SoC metal over a lane obstruction must lie on that lane's pins."""
    import klayout.db as kdb
    for lane_name, _ in top.lanes:
        obstructed = top.obstructions.get(lane_name, {})
        for layer in sorted(top.soc_all):
            if layer not in obstructed:
                continue
            pins = kdb.Region()
            for owner, _, pin_layer, box in top.pins:
                if owner == lane_name and pin_layer == layer:
                    pins.insert(box)
            over = top.soc_all[layer] & obstructed[layer]
            off = (over - pins).merged()
            area = off.area() / top.units ** 2
            say(f"  {lane_name} {layer}: SoC metal over the obstruction {over.merged().area() / top.units ** 2:.3f} um2, "
                f"off the pins {area:.3f} um2 in {off.count()} pieces")
            if not off.is_empty():
                first = sorted(off.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))[0]
                faults.append(("obstruction", f"{lane_name}: {off.count()} pieces of SoC {layer} lie on its "
                                              f"obstruction off the pins, {area:.3f} um2, first at "
                                              f"{top.box_text(first.bbox())}"))


def report_overlaps(top, path):
    """Overlap of each supply pin with the SoC metal of its net, written as a table."""
    import klayout.db as kdb
    rows, groups = [], {}
    cuts = top.soc_all.get("V9", kdb.Region())
    for lane_name, pin, layer, box in top.pins:
        if pin not in SUPPLIES:
            continue
        outline = kdb.Region(box)
        strap = top.soc_net.get(layer, {}).get(pin, kdb.Region()) & outline
        width = top.um(strap.bbox().width()) if not strap.is_empty() else 0.0
        length = top.um(strap.bbox().height()) if not strap.is_empty() else 0.0
        pads = top.soc_net.get(PAD_LAYER, {}).get(pin, kdb.Region()).interacting(outline).count()
        count = (cuts & outline).count()
        rows.append(f"{lane_name:8} {pin:4} {top.um(box.left):9.3f} {top.um(box.width()):9.3f} "
                    f"{top.um(box.height()):10.3f} {width:13.3f} {length:14.3f} {pads:10d} {count:7d}")
        key = (pin, top.um(box.width()), top.um(box.height()), width, length, pads, count)
        groups[key] = groups.get(key, 0) + 1
    with open(path, "w") as handle:
        handle.write("lane     pin     x_um pin_width pin_length overlap_width overlap_length pad_straps v9_cuts\n")
        handle.write("\n".join(rows) + "\n")
    say(f"overlap of each pin with its SoC metal, in {path}:")
    say("  pins net  pin (um)           overlap (um)       Pad straps  V9 cuts")
    for (pin, pin_width, pin_length, width, length, pads, count), number in sorted(groups.items()):
        say(f"  {number:4d} {pin:4} {pin_width:5.3f} x {pin_length:8.3f}   {width:5.3f} x {length:8.3f}   "
            f"{pads:10d}  {count:7d}")
    return groups


def check_openroad(tech_lef, lef, top_def, work, threads, faults):
    """Read the top into OpenROAD and run its power grid check on both nets."""
    script = os.path.join(work, "supply_hookup.tcl")
    log = os.path.join(work, "supply_hookup_openroad.log")
    with open(script, "w") as handle:
        handle.write(f"read_lef {{{os.path.abspath(tech_lef)}}}\n")
        handle.write(f"read_lef {{{os.path.abspath(lef)}}}\n")
        handle.write(f"read_def {{{os.path.abspath(top_def)}}}\n")
        for net in SUPPLIES:
            handle.write(f"if {{[catch {{check_power_grid -net {net}}} message]}} "
                         f"{{puts \"hookup: check_power_grid {net} failed: $message\"}}\n")
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), script]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    except FileNotFoundError:
        faults.append(("openroad", "openroad is not on the PATH"))
        return
    except subprocess.TimeoutExpired:
        faults.append(("openroad", f"openroad timed out after 600 s, see {log}"))
        return
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0:
        faults.append(("openroad", f"openroad exited with {result.returncode}, see {log}"))
    for line in lines:
        if line.startswith("[INFO ODB-0131]") or line.startswith("[INFO PSM-0040]"):
            say(f"  {line.strip()}")
    components = [line for line in lines if "ODB-0131" in line]
    if not components or "Created 2 components" not in components[0]:
        faults.append(("openroad", f"OpenROAD did not place two components, see {log}"))
    for net in SUPPLIES:
        if f"[INFO PSM-0040] All shapes on net {net} are connected." not in lines:
            faults.append(("openroad", f"check_power_grid does not find every {net} shape connected, see {log}"))
    problems = [line for line in lines if line.startswith("[ERROR") or line.startswith("[WARNING")
                or line.startswith("hookup:")]
    for line in problems[:10]:
        faults.append(("openroad", line.strip()))
    if len(problems) > 10:
        faults.append(("openroad", f"{len(problems) - 10} more errors and warnings in {log}"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the lane")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--def", dest="top_def", help="check this top DEF instead of building one")
    parser.add_argument("--style", choices=("pad", "edge"), default="pad",
                        help="pad: straps joined through Pad; edge: straps carried to M8 rails outside the lanes")
    parser.add_argument("--shift", type=float, default=0.0, help="move the straps over the lanes east, um")
    parser.add_argument("--lane1-orient", choices=sorted(DEF_ORIENTS), default="R0")
    parser.add_argument("--lane1-gap", type=float, default=0.0, help="space between the lanes, um")
    parser.add_argument("--wrong-net", action="store_true", help="give the first strap the other net")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    faults = []
    try:
        say(f"reading {args.lef}")
        lane = read_lane_lef(args.lef, MACRO)
        width, height = lane["size"]
        say(f"{MACRO} outline {width:.3f} x {height:.3f} um, symmetry {' '.join(lane['symmetry']) or 'none'}")
        say(f"reading {args.tech_lef}")
        spacing, stack = read_spacing(args.tech_lef, ["M8", "M9", "Pad"])
        say("spacing between nets: " + ", ".join(f"{layer} {value:.3f} um" for layer, value in spacing.items()))

        # Build the top unless one is given
        top_def = args.top_def
        if top_def is None:
            top_def = os.path.join(args.work, f"{MACRO}_pair_supply.def")
            die, planned, placed = arrange(lane, args.lane1_orient, args.lane1_gap)
            wires, vias, pins = soc_grid(lane, die, planned, args.style, args.shift, args.wrong_net)
            write_def(top_def, lane, die, placed, wires, vias, pins)
            say(f"wrote {top_def}: {args.style} grid, {len(wires)} wires, {len(vias)} via arrays, "
                f"lane 1 {args.lane1_orient} {args.lane1_gap:.3f} um east of lane 0, straps shifted {args.shift:.3f} um")

        # Read the top back through KLayout
        say(f"reading {top_def} with KLayout")
        top = Top(load_top(top_def, [args.tech_lef, args.lef]), MACRO)
        say("arrangement:")
        check_arrangement(top, lane, faults)
        check_pins_read(top, lane, faults)
        say("connectivity:")
        check_connectivity(top, stack, faults)
        say("shorts and spacing:")
        check_geometry(top, spacing, dict(stack), faults)
        say("obstructions:")
        check_obstructions(top, faults)
        report_overlaps(top, os.path.join(args.work, "supply_hookup_pins.txt"))
        say("OpenROAD power grid check:")
        check_openroad(args.tech_lef, args.lef, top_def, args.work, args.threads, faults)
    except HookupError as error:
        faults.append(("input", str(error)))
    except ImportError as error:
        faults.append(("input", f"cannot import {error.name}, the KLayout Python module"))
    except Exception as error:
        faults.append(("crash", f"{type(error).__name__}: {error}"))

    for kind, text in faults[:40]:
        say(f"fault {kind}: {text}")
    if len(faults) > 40:
        say(f"{len(faults) - 40} more faults")
    if faults:
        kinds = {}
        for kind, _ in faults:
            kinds[kind] = kinds.get(kind, 0) + 1
        say("FAIL: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        return 1
    say("PASS: every supply pin of both lanes joined to its SoC net, no short, no SoC metal on an obstruction off the pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
