#!/usr/bin/env python3
"""Droop monitor keep-out check."""

import argparse
import bisect
import os
import re
import sys
import time
import traceback
from collections import defaultdict, deque

# GDS layers of the routing metals (IHP SG13G2), drawn on datatype 0 and filled on 22
GDS_METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
              "TopMetal1": 126, "TopMetal2": 134}
FILLER_DATATYPE = 22
FILL_CELL_PATTERNS = [r"{top}_fill_.*", r"sg13g2_fill_\d+", r"sg13g2_decap_\d+"]
BOUNDARY = (189, 4)

# Planted faults
PLANTED_CELL = "keepout_planted_cell"
PLANTED_MASTER = "sg13g2_buf_1"
PLANTED_FILL_LAYER = "Metal3"

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SHAPE_TYPES = {"RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE",
               "BLOCKWIRE", "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"}
CORE_GRID_SHAPES = {"RING", "STRIPE", "FOLLOWPIN", "COREWIRE"}
SUPPLY_PINS = ("VDD", "VSS")


class InputError(Exception):
    pass


def log(message):
    print(f"keepout check: {message}", flush=True)


def um(value, units):
    return f"{value / units:.3f}"


def box_text(box, units):
    return f"({um(box[0], units)} {um(box[1], units)}) ({um(box[2], units)} {um(box[3], units)})"


def overlaps(a, b):
    """Boxes share area, not only an edge."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def transform(box, orient, width, height):
    """Place a box of a cell of the given size, at the origin, in a DEF orientation."""
    x0, y0, x1, y1 = box
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((width - x, height - y))
        elif orient == "E":
            corners.append((y, width - x))
        elif orient == "W":
            corners.append((height - y, x))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        elif orient == "FE":
            corners.append((y, x))
        elif orient == "FW":
            corners.append((height - y, width - x))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def rotate_via(box, orient):
    """Turn a via's box about its origin."""
    if orient == "N":
        return box
    x0, y0, x1, y1 = box
    points = {
        "S": [(-x0, -y0), (-x1, -y1)], "E": [(-y0, x0), (-y1, x1)], "W": [(y0, -x0), (y1, -x1)],
        "FN": [(-x0, y0), (-x1, y1)], "FS": [(x0, -y0), (x1, -y1)], "FE": [(y0, x0), (y1, x1)],
        "FW": [(-y0, -x0), (-y1, -x1)],
    }[orient]
    (ax, ay), (bx, by) = points
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# LEF

def lef_tokens(path):
    with open(path) as stream:
        text = "\n".join(line.split("#", 1)[0] for line in stream)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def skip_block(tokens, index, name):
    """Index after the END NAME that closes a block."""
    while index < len(tokens) - 1:
        if tokens[index].upper() == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise InputError(f"no END {name}")


def statement_end(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def read_lefs(paths):
    """Layers, fixed vias, sites and macros of the LEFs, in microns."""
    lef = {"layers": {}, "vias": {}, "sites": {}, "macros": {}}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"LEF {path} is missing")
        tokens = lef_tokens(path)
        index = 0
        while index < len(tokens):
            word = tokens[index].upper()
            if word == "END" and index + 1 < len(tokens) and tokens[index + 1].upper() == "LIBRARY":
                break
            if word in ("LAYER", "VIA", "MACRO", "SITE", "VIARULE", "NONDEFAULTRULE"):
                name = tokens[index + 1]
                end = skip_block(tokens, index + 2, name)
                body = tokens[index + 2:end - 2]
                if word == "LAYER":
                    lef["layers"][name] = lef_layer(body)
                elif word == "VIA":
                    lef["vias"][name] = lef_via(body, name)
                elif word == "SITE":
                    lef["sites"][name] = lef_size(body)
                elif word == "MACRO":
                    lef["macros"][name] = lef_macro(body)
                index = end
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "CLEARANCEMEASURE_BLOCK"):
                index = skip_block(tokens, index + 1, word)
            else:
                index = statement_end(tokens, index)
    return lef


def lef_layer(body):
    layer = {"type": None, "width": None}
    for index, word in enumerate(body[:-2]):
        if word == "TYPE" and layer["type"] is None:
            layer["type"] = body[index + 1]
        elif word == "WIDTH" and layer["width"] is None and body[index + 2] == ";":
            layer["width"] = float(body[index + 1])
    return layer


def lef_via(body, name):
    shapes = []
    layer = None
    index = 0
    while index < len(body):
        word = body[index].upper()
        if word == "LAYER":
            layer = body[index + 1]
            index += 3
        elif word == "RECT":
            values = body[index + 1:index + 5]
            if values[0] == "MASK":
                values = body[index + 3:index + 7]
                index += 2
            shapes.append((layer, tuple(float(v) for v in values)))
            index += 6
        elif word in ("VIARULE", "POLYGON"):
            raise InputError(f"LEF via {name} uses {word}, which the check does not read")
        else:
            index += 1
    return shapes


def lef_size(body):
    for index, word in enumerate(body):
        if word == "SIZE":
            return float(body[index + 1]), float(body[index + 3])
    return None


def lef_macro(body):
    macro = {"size": lef_size(body), "class": "", "origin": (0.0, 0.0), "pins": {}}
    index = 0
    while index < len(body):
        word = body[index]
        if word == "CLASS":
            end = statement_end(body, index)
            macro["class"] = " ".join(body[index + 1:end - 1])
            index = end
        elif word == "ORIGIN":
            macro["origin"] = (float(body[index + 1]), float(body[index + 2]))
            index += 4
        elif word == "PIN":
            pin = body[index + 1]
            end = skip_block(body, index + 2, pin)
            macro["pins"][pin] = lef_pin(body[index + 2:end - 2])
            index = end
        elif word == "OBS":
            index = obs_end(body, index + 1)
        else:
            index += 1
    return macro


def obs_end(body, index):
    while body[index] != "END":
        index += 1
    return index + 1


def lef_pin(body):
    """Port shapes of a pin: [(layer, box)]; a polygon is kept as None, so that
    a check that needs the pin's shape can refuse it."""
    shapes = []
    layer = None
    index = 0
    in_port = False
    while index < len(body):
        word = body[index]
        if word == "PORT":
            in_port = True
            index += 1
        elif word == "END" and in_port:
            in_port = False
            index += 1
        elif in_port and word == "LAYER":
            layer = body[index + 1]
            index = statement_end(body, index)
        elif in_port and word == "RECT":
            values = body[index + 1:statement_end(body, index) - 1]
            if values[0] == "MASK":
                values = values[2:]
            shapes.append((layer, tuple(float(v) for v in values[:4])))
            index = statement_end(body, index)
        elif in_port and word == "POLYGON":
            shapes.append((layer, None))
            index = statement_end(body, index)
        else:
            index += 1
    return shapes


# DEF

class Lines:
    """Line number of each token of a statement."""

    def __init__(self, starts, numbers):
        self.starts = starts
        self.numbers = numbers
        self.first = numbers[0]

    def __call__(self, index):
        return self.numbers[bisect.bisect_right(self.starts, index) - 1]


def def_statements(stream):
    """Yield (tokens, lines) for each statement; END lines stand alone."""
    tokens, starts, numbers = [], [], []
    for number, line in enumerate(stream, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if not tokens and words[0] == "END":
            yield words, Lines([0], [number])
            continue
        if ";" not in line:
            starts.append(len(tokens))
            numbers.append(number)
            tokens += words
            continue
        for word in words:
            if not numbers or numbers[-1] != number:
                starts.append(len(tokens))
                numbers.append(number)
            if word == ";" or (word.endswith(";") and not word.startswith('"')):
                if word != ";":
                    tokens.append(word[:-1])
                yield tokens, Lines(starts, numbers)
                tokens, starts, numbers = [], [], []
            else:
                tokens.append(word)
    if tokens:
        raise InputError(f"statement from line {numbers[0]} has no end")


def parse_number(word, previous, line):
    if word == "*":
        if previous is None:
            raise InputError(f"line {line}: '*' with no point before it")
        return previous
    try:
        return int(word)
    except ValueError:
        try:
            return round(float(word))
        except ValueError:
            raise InputError(f"line {line}: '{word}' is not a coordinate") from None


class Design:
    def __init__(self):
        self.units = None
        self.rows = []
        self.vias = {}
        self.ndr = defaultdict(dict)
        self.components = {}
        self.placement_blockages = []
        self.routing_blockages = []
        self.fills = []
        self.shapes = []       # wires, patches and vias near the keep-out: dicts
        self.net_pins = {}     # net: [(component, pin)]
        self.net_use = {}
        self.routed = set()
        self.counts = defaultdict(int)


def via_shapes(design, lef, name, line):
    """Layer boxes of a DEF or LEF via in DEF units, about its origin."""
    if name in design.vias:
        return design.vias[name]
    if name in lef["vias"]:
        units = design.units
        shapes = [(layer, tuple(round(v * units) for v in box)) for layer, box in lef["vias"][name]]
        design.vias[name] = shapes
        return shapes
    raise InputError(f"line {line}: via {name} is in neither the DEF nor the LEFs")


def def_via(tokens, line):
    """A generated via of the VIAS section: [(layer, box)]."""
    name = tokens[1]
    fields = defaultdict(list)
    key = None
    index = 2
    rects = []
    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            key = tokens[index + 1]
            index += 2
            if key == "RECT":
                layer = tokens[index]
                index += 1
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                numbers = [int(v) for v in tokens[index:index + 8] if v not in "()"]
                rects.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                      max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
                index += 8
                key = None
            elif key == "POLYGON":
                raise InputError(f"line {line}: via {name} has a polygon, which the check does not read")
            continue
        if key is None:
            raise InputError(f"line {line}: via {name}: unexpected '{word}'")
        fields[key].append(word)
        index += 1
    if "VIARULE" not in fields:
        return name, rects
    cut_w, cut_h = (int(v) for v in fields["CUTSIZE"])
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = (int(v) for v in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
    rows, columns = (int(v) for v in fields["ROWCOL"]) if "ROWCOL" in fields else (1, 1)
    origin_x, origin_y = (int(v) for v in fields["ORIGIN"]) if "ORIGIN" in fields else (0, 0)
    offsets = [int(v) for v in fields["OFFSET"]] if "OFFSET" in fields else [0, 0, 0, 0]
    if "PATTERN" in fields:
        raise InputError(f"line {line}: via {name} has a cut pattern, which the check does not read")
    array_w = columns * cut_w + (columns - 1) * space_x
    array_h = rows * cut_h + (rows - 1) * space_y
    half_w, half_h = array_w // 2, array_h // 2
    shapes = [
        (bottom, (-half_w - bottom_x + offsets[0], -half_h - bottom_y + offsets[1],
                  half_w + bottom_x + offsets[0], half_h + bottom_y + offsets[1])),
        (cut, (-half_w, -half_h, half_w, half_h)),
        (top, (-half_w - top_x + offsets[2], -half_h - top_y + offsets[3],
               half_w + top_x + offsets[2], half_h + top_y + offsets[3])),
    ]
    shapes = [(layer, (box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y))
              for layer, box in shapes]
    return name, shapes + rects


def read_points(tokens, index, line):
    """The words of the point '( x y [ext] )' at index, and the index after it."""
    if tokens[index] != "(":
        raise InputError(f"line {line}: expected '(' at '{tokens[index]}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise InputError(f"line {line}: a point of {len(values)} values")
    return values, close + 1


class Router:
    """Turns the routing of a net into boxes: wires, patches and vias."""

    def __init__(self, design, lef, near):
        self.design = design
        self.lef = lef
        self.near = near
        # Skip a lone via whose origin lies this far from the keep-out. The
        # largest via of the grid is 70 um across.
        self.via_reach = 100 * design.units

    def layer_width(self, layer, rule, line):
        if rule and layer in self.design.ndr.get(rule, {}):
            return self.design.ndr[rule][layer]
        info = self.lef["layers"].get(layer)
        if info is None or info["width"] is None:
            raise InputError(f"line {line}: routing layer {layer} has no width in the LEFs")
        return round(info["width"] * self.design.units)

    def other_layer(self, shapes, layer):
        routing = [name for name, _box in shapes
                   if self.lef["layers"].get(name, {}).get("type") == "ROUTING" and name != layer]
        return routing[-1] if routing else layer

    def add(self, net, special, kind, layer, box, shape=None, name=None, line=0):
        if not touches(box, self.near):
            return
        self.design.shapes.append({"net": net, "special": special, "kind": kind, "layer": layer,
                                   "box": box, "shape": shape, "name": name, "line": line})

    def add_via(self, net, special, name, x, y, orient, shape, line, array=None):
        shapes = via_shapes(self.design, self.lef, name, line)
        columns, rows, step_x, step_y = array or (1, 1, 0, 0)
        reach = self.via_reach
        if array is None and not touches((x - reach, y - reach, x + reach, y + reach), self.near):
            return shapes
        for column in range(columns):
            for row in range(rows):
                cx, cy = x + column * step_x, y + row * step_y
                boxes = [(layer, rotate_via(box, orient)) for layer, box in shapes]
                boxes = [(layer, (box[0] + cx, box[1] + cy, box[2] + cx, box[3] + cy)) for layer, box in boxes]
                outline = (min(b[0] for _l, b in boxes), min(b[1] for _l, b in boxes),
                           max(b[2] for _l, b in boxes), max(b[3] for _l, b in boxes))
                if touches(outline, self.near):
                    self.design.shapes.append({"net": net, "special": special, "kind": "via", "layer": None,
                                               "box": outline, "layers": boxes, "shape": shape, "name": name,
                                               "line": line, "point": (cx, cy)})
        return shapes

    def path(self, net, tokens, index, special, rule, line):
        """Read one path from the layer name on; return the index after it."""
        layer = tokens[index]
        index += 1
        width = None
        shape = None
        if special:
            width = int(tokens[index])
            index += 1
        else:
            width = self.layer_width(layer, rule, line)
        while index < len(tokens) and tokens[index] in ("+", "TAPER", "TAPERRULE", "STYLE", "MASK"):
            word = tokens[index]
            if word == "+" and special and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[index + 1] == "SHAPE":
                    shape = tokens[index + 2]
                    if shape not in SHAPE_TYPES:
                        raise InputError(f"line {line}: unknown shape type {shape}")
                index += 3
            elif word == "TAPER":
                width = self.layer_width(layer, None, line)
                index += 1
            elif word in ("TAPERRULE", "STYLE"):
                if word == "TAPERRULE":
                    width = self.layer_width(layer, tokens[index + 1], line)
                index += 2
            elif word == "MASK":
                index += 2
            else:
                break
        previous = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                values, index = read_points(tokens, index, line)
                x = parse_number(values[0], previous[0] if previous else None, line)
                y = parse_number(values[1], previous[1] if previous else None, line)
                extension = int(values[2]) if len(values) == 3 else (0 if special else width // 2)
                point = (x, y, extension)
                if previous is not None:
                    self.add_wire(net, special, layer, previous, point, width, shape, line)
                elif index >= len(tokens) or tokens[index] in ("NEW", "+"):
                    self.add_wire(net, special, layer, point, point, width, shape, line)
                previous = point
            elif word == "MASK":
                index += 2
            elif word == "VIRTUAL":
                values, index = read_points(tokens, index + 1, line)
                x = parse_number(values[0], previous[0] if previous else None, line)
                y = parse_number(values[1], previous[1] if previous else None, line)
                previous = (x, y, 0)
            elif word == "RECT":
                if previous is None:
                    raise InputError(f"line {line}: RECT with no point before it")
                numbers = [int(v) for v in tokens[index + 2:index + 6]]
                box = (previous[0] + numbers[0], previous[1] + numbers[1],
                       previous[0] + numbers[2], previous[1] + numbers[3])
                self.add(net, special, "patch", layer, box, shape, None, line)
                index += 7
            else:
                if previous is None:
                    raise InputError(f"line {line}: via {word} with no point before it")
                index += 1
                orient = "N"
                array = None
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    array = (int(tokens[index + 1]), int(tokens[index + 3]),
                             int(tokens[index + 5]), int(tokens[index + 6]))
                    index += 7
                shapes = self.add_via(net, special, word, previous[0], previous[1], orient, shape, line, array)
                layer = self.other_layer(shapes, layer)
                if not special:
                    width = self.layer_width(layer, rule, line)
        return index

    def add_wire(self, net, special, layer, start, end, width, shape, line):
        half = width // 2
        (x0, y0, e0), (x1, y1, e1) = start, end
        if x0 > x1 or y0 > y1:
            (x0, y0, e0), (x1, y1, e1) = (x1, y1, e1), (x0, y0, e0)
        if y0 == y1 and x0 != x1:
            box = (x0 - e0, y0 - half, x1 + e1, y1 + half)
        elif x0 == x1 and y0 != y1:
            box = (x0 - half, y0 - e0, x1 + half, y1 + e1)
        elif x0 == x1 and y0 == y1:
            reach = max(half, e0)
            box = (x0 - reach, y0 - reach, x0 + reach, y0 + reach)
        else:
            raise InputError(f"line {line}: diagonal wire on {layer}")
        self.add(net, special, "wire", layer, box, shape, None, line)


def read_def(path, lef, near_of):
    """Read what the check needs from the DEF. near_of(design) gives the box
    around the keep-out once the components are read; only routing near it
    is kept."""
    design = Design()
    section = None
    router = None
    with open(path) as stream:
        for tokens, lines in def_statements(stream):
            line = lines.first
            head = tokens[0]
            if section is None:
                if head == "UNITS":
                    design.units = int(tokens[3])
                elif head == "ROW":
                    design.rows.append(tokens)
                elif head in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS",
                              "FILLS", "PINS", "PROPERTYDEFINITIONS", "GROUPS", "REGIONS", "SCANCHAINS",
                              "PINPROPERTIES", "STYLES", "SLOTS", "BEGINEXT", "NONDEFAULTRULE"):
                    section = head
                    if head in ("SPECIALNETS", "NETS") and router is None:
                        router = Router(design, lef, near_of(design))
                elif head == "END" and tokens[1] == "DESIGN":
                    design.counts["complete"] = 1
                elif head not in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                                  "DIEAREA", "TRACKS", "GCELLGRID"):
                    raise InputError(f"line {line}: unknown statement {head}")
                continue
            if head == "END":
                if tokens[1] != section:
                    raise InputError(f"line {line}: END {tokens[1]} inside {section}")
                section = None
                continue
            if section == "VIAS":
                name, shapes = def_via(tokens, line)
                design.vias[name] = shapes
            elif section == "NONDEFAULTRULES":
                rule = tokens[1]
                for index, word in enumerate(tokens):
                    if word == "LAYER" and tokens[index + 2] == "WIDTH":
                        design.ndr[rule][tokens[index + 1]] = int(tokens[index + 3])
            elif section == "COMPONENTS":
                read_component(design, tokens, line)
            elif section == "BLOCKAGES":
                if tokens[1] == "PLACEMENT":
                    numbers = [int(v) for v in tokens if re.fullmatch(r"-?\d+", v)]
                    if "RECT" not in tokens or len(numbers) != 4:
                        raise InputError(f"line {line}: placement blockage that is not one rectangle")
                    design.placement_blockages.append(tuple(numbers))
                elif tokens[1] == "LAYER":
                    for index, word in enumerate(tokens):
                        if word == "RECT":
                            x0, y0, x1, y1 = (int(v) for v in tokens[index + 1:index + 9] if v not in "()")
                            design.routing_blockages.append((tokens[2], (x0, y0, x1, y1)))
            elif section == "FILLS":
                read_fill(design, tokens, line)
            elif section in ("SPECIALNETS", "NETS"):
                read_net(design, router, tokens, lines, section == "SPECIALNETS")
    if design.units is None or not design.counts["complete"]:
        raise InputError(f"{path} has no UNITS or no END DESIGN")
    return design


def read_component(design, tokens, line):
    if tokens[0] != "-":
        raise InputError(f"line {line}: component statement without '-'")
    name, master = tokens[1], tokens[2]
    place = None
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5], word)
            if place[2] not in ORIENTS:
                raise InputError(f"line {line}: component {name} has orientation {place[2]}")
    design.components[name] = (master, place)


def read_fill(design, tokens, line):
    if tokens[:2] != ["-", "LAYER"]:
        if tokens[:2] == ["-", "VIA"]:
            raise InputError(f"line {line}: fill vias are not read by the check")
        raise InputError(f"line {line}: unexpected fill statement")
    layer = tokens[2]
    numbers = [int(v) for v in tokens if re.fullmatch(r"-?\d+", v)]
    if "POLYGON" in tokens:
        xs, ys = numbers[0::2], numbers[1::2]
        design.fills.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        return
    for index in range(0, len(numbers) - 3, 4):
        x0, y0, x1, y1 = numbers[index:index + 4]
        design.fills.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))


def read_net(design, router, tokens, lines, special):
    line = lines.first
    if tokens[0] != "-":
        raise InputError(f"line {line}: net statement without '-'")
    net = tokens[1]
    design.counts["special nets" if special else "nets"] += 1
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        pins.append(tuple(tokens[index + 1:index + 3]))
        index = close + 1
    design.net_pins[net] = pins
    rule = None
    if "NONDEFAULTRULE" in tokens:
        rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
    if "USE" in tokens:
        design.net_use[net] = tokens[tokens.index("USE") + 1]
    while index < len(tokens):
        if tokens[index] != "+":
            raise InputError(f"line {line}: net {net}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            if key == "SHIELD":
                index += 1
            design.routed.add(net)
            index = router.path(net, tokens, index, special, rule, lines(index))
            while index < len(tokens) and tokens[index] == "NEW":
                index = router.path(net, tokens, index + 1, special, rule, lines(index))
        elif key == "RECT" and special:
            layer = tokens[index]
            index += 1
            if tokens[index] == "+":
                index += 3
            numbers = [int(v) for v in tokens[index:index + 8] if v not in "()"]
            box = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
            router.add(net, True, "patch", layer, box, None, None, lines(index))
            index += 8
        elif key == "POLYGON" and special:
            raise InputError(f"line {line}: net {net} has a polygon, which the check does not read")
        elif key in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP",
                     "VOLTAGE", "FIXEDBUMP", "FREQUENCY"):
            index += 1
        elif key == "PROPERTY":
            index += 1
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise InputError(f"line {line}: net {net}: unknown keyword {key}")


# Keep-out

def settings_value(path, name):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+%s\s+(\S+)" % re.escape(name), line)
            if match:
                return match.group(1)
    raise InputError(f"{name} is not set in {path}")


def core_corner(design, lef):
    """North-east corner of the core: the far corner of the rows."""
    x1 = y1 = None
    for tokens in design.rows:
        site = lef["sites"].get(tokens[2])
        if site is None:
            raise InputError(f"row {tokens[1]} has site {tokens[2]}, which no LEF gives")
        x, y = int(tokens[3]), int(tokens[4])
        columns, rows = int(tokens[7]), int(tokens[9])
        step_x = int(tokens[11]) if len(tokens) > 12 else 0
        step_y = int(tokens[12]) if len(tokens) > 12 else 0
        width, height = (round(v * design.units) for v in site)
        right = x + max(columns - 1, 0) * step_x + width
        top = y + max(rows - 1, 0) * step_y + height
        x1 = right if x1 is None else max(x1, right)
        y1 = top if y1 is None else max(y1, top)
    if x1 is None:
        raise InputError("the DEF has no rows, so the core is unknown")
    return x1, y1


def component_box(design, lef, name):
    master, place = design.components[name]
    macro = lef["macros"].get(master)
    if macro is None or macro["size"] is None:
        return None
    width, height = (round(v * design.units) for v in macro["size"])
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def monitor_pin_shapes(design, lef, monitor, pin):
    master, place = design.components[monitor]
    macro = lef["macros"][master]
    width, height = macro["size"]
    shapes = []
    for layer, box in macro["pins"].get(pin, []):
        if box is None:
            raise InputError(f"{master} pin {pin} has a polygon, which the check does not read")
        local = transform(tuple(v - o for v, o in zip(box, macro["origin"] * 2)), place[2], width, height)
        shapes.append((layer, tuple(round(v * design.units) + place[i % 2] for i, v in enumerate(local))))
    return shapes


# Rules

def check_supply(design, keepout, monitor, lef, pin):
    """Trace each port of a supply pin through special shapes inside the
    keep-out to a core strap, ring or rail of the same net that leaves it."""
    units = design.units
    failures, notes = [], []
    net = None
    for name, pins in design.net_pins.items():
        if (monitor, pin) in pins or ("*", pin) in pins:
            net = name
    ports = monitor_pin_shapes(design, lef, monitor, pin)
    if not ports:
        return [f"{pin}: the monitor's LEF has no shapes for the pin"], notes
    if net is None:
        return [f"{pin}: the DEF joins the monitor's pin to no special net"], notes
    shapes = [shape for shape in design.shapes if shape["special"] and touches(shape["box"], keepout)]

    def layer_boxes(shape):
        return shape["layers"] if shape["kind"] == "via" else [(shape["layer"], shape["box"])]

    # Find shorts to other nets on each port
    for layer, port in ports:
        for shape in design.shapes:
            if shape["net"] == net:
                continue
            for shape_layer, box in layer_boxes(shape):
                if shape_layer == layer and overlaps(box, port):
                    failures.append(f"{pin}: {shape['kind']} of net {shape['net']} on {layer} at "
                                    f"{box_text(box, units)} touches the pin (DEF line {shape['line']})")
    own = [shape for shape in shapes if shape["net"] == net]
    for number, (layer, port) in enumerate(ports, 1):
        if not inside(port, keepout):
            failures.append(f"{pin} port {number} at {box_text(port, units)} is not inside the keep-out")
        seen = set()
        queue = deque()
        for index, shape in enumerate(own):
            if any(l == layer and touches(b, port) for l, b in layer_boxes(shape)):
                seen.add(index)
                queue.append((index, [index]))
        reached = []
        while queue:
            index, trail = queue.popleft()
            shape = own[index]
            if shape["kind"] != "via" and shape["shape"] in CORE_GRID_SHAPES and not inside(shape["box"], keepout):
                reached.append(trail)
                continue
            if shape["kind"] == "via" and not inside(shape["box"], keepout):
                continue
            for other_index, other in enumerate(own):
                if other_index in seen:
                    continue
                if any(la == lb and touches(ba, bb) for la, ba in layer_boxes(shape) for lb, bb in layer_boxes(other)):
                    seen.add(other_index)
                    queue.append((other_index, trail + [other_index]))
        if not reached:
            failures.append(f"{pin} port {number} on {layer} at {box_text(port, units)} reaches no core "
                            f"strap, ring or rail of {net} through special shapes inside the keep-out")
            continue
        joins = sorted({own[trail[0]]["name"] or own[trail[0]]["layer"] for trail in reached})
        ends = sorted({(own[trail[-1]]["layer"], own[trail[-1]]["shape"], own[trail[-1]]["box"]) for trail in reached})
        first_hops = sorted({own[trail[0]]["point"] if own[trail[0]]["kind"] == "via" else own[trail[0]]["box"][:2]
                             for trail in reached})
        notes.append(f"{pin} port {number} on {layer} at {box_text(port, units)}: {len(first_hops)} joins "
                     f"({', '.join(joins)}) at y {', '.join(um(point[1], units) for point in first_hops)}, "
                     f"to {len(ends)} {net} shapes that leave the keep-out: "
                     + "; ".join(f"{end[0]} {end[1].lower()} {box_text(end[2], units)}" for end in ends))
    return failures, notes


def check_cells(design, lef, keepout, monitor):
    failures, notes = [], []
    units = design.units
    checked = 0
    for name, (master, place) in design.components.items():
        if name == monitor:
            continue
        if place is None:
            design.counts["unplaced"] += 1
            continue
        box = component_box(design, lef, name)
        if box is None:
            failures.append(f"cell {name}: master {master} has no size in the LEFs, so it cannot be placed")
            continue
        checked += 1
        if overlaps(box, keepout):
            cell_class = lef["macros"][master]["class"] or "no class"
            kind = "filler" if "SPACER" in cell_class else "tap" if "WELLTAP" in cell_class else cell_class.lower()
            failures.append(f"cell {name} ({master}, {kind}) at {box_text(box, units)} overlaps the keep-out")
    notes.append(f"{checked} placed cells besides the monitor, {design.counts['unplaced']} unplaced")
    return failures, notes


def shape_text(shape, clipped, units):
    """A wire as its layer, centre line and span inside the keep-out; a via as its place."""
    if shape["kind"] == "via":
        return f"{shape['name']} at ({um(shape['point'][0], units)} {um(shape['point'][1], units)})"
    x0, y0, x1, y1 = shape["box"]
    if shape["kind"] == "wire" and x1 - x0 > y1 - y0:
        return f"{shape['layer']} y {um((y0 + y1) // 2, units)} x {um(clipped[0], units)} to {um(clipped[2], units)}"
    if shape["kind"] == "wire":
        return f"{shape['layer']} x {um((x0 + x1) // 2, units)} y {um(clipped[1], units)} to {um(clipped[3], units)}"
    return f"{shape['layer']} patch {box_text(clipped, units)}"


def check_wires(design, keepout, own_nets, monitor_box):
    failures, notes, notes_over = [], [], []
    units = design.units
    foreign = defaultdict(list)
    kept = defaultdict(int)
    for shape in design.shapes:
        if not overlaps(shape["box"], keepout):
            continue
        if shape["net"] in own_nets:
            kept[shape["net"]] += 1
            continue
        foreign[shape["net"]].append(shape)
    for net, shapes in sorted(foreign.items()):
        parts = []
        over = 0
        for shape in sorted(shapes, key=lambda shape: (shape["kind"] == "via", shape["layer"] or "", shape["box"])):
            box = shape["box"]
            clipped = (max(box[0], keepout[0]), max(box[1], keepout[1]), min(box[2], keepout[2]), min(box[3], keepout[3]))
            over += overlaps(clipped, monitor_box)
            parts.append(shape_text(shape, clipped, units))
        kind = "special net" if shapes[0]["special"] else "net"
        where = f", {over} over the monitor" if over else ""
        failures.append(f"{kind} {net}: {len(shapes)} shape{'s' if len(shapes) > 1 else ''} in the keep-out{where}, "
                        f"DEF line {min(shape['line'] for shape in shapes)}: {'; '.join(parts)}")
        if over:
            notes_over.append(net)
    if foreign:
        notes.append(f"{len(foreign)} nets of other cells route through the keep-out, {len(notes_over)} of them "
                     "over the monitor")
        bands = defaultdict(int)
        for shapes in foreign.values():
            for shape in shapes:
                box = shape["box"]
                clipped = (max(box[0], keepout[0]), max(box[1], keepout[1]), min(box[2], keepout[2]),
                           min(box[3], keepout[3]))
                west = clipped[2] <= monitor_box[0]
                south = clipped[3] <= monitor_box[1]
                band = "south-west corner" if west and south else "west band" if west else "south band" if south \
                    else "over the monitor" if overlaps(clipped, monitor_box) else "beside the monitor"
                bands[(band, shape["layer"] or "via")] += 1
        notes.append("their shapes by place and layer: "
                     + ", ".join(f"{band} {layer} {count}" for (band, layer), count in sorted(bands.items())))
    covered = sorted({layer for layer, box in design.routing_blockages if overlaps(box, keepout)})
    notes.append(f"routing blockages over the keep-out: {', '.join(covered) if covered else 'none'}")
    notes.append("the monitor's own nets in the keep-out: "
                 + ", ".join(f"{net} {count} shapes" for net, count in sorted(kept.items())))
    return failures, notes


def check_gds(path, design, keepout):
    """Filler shapes, fill cells and metal that no DEF wire explains in the keep-out."""
    failures, notes = [], []
    try:
        import klayout.db as db
    except ImportError:
        raise InputError("the klayout Python module is missing; run with $PYTHON_EXE") from None
    if not os.path.isfile(path):
        raise InputError(f"GDS {path} is missing")
    start = time.time()
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu * design.units
    if abs(scale - round(scale)) > 1e-9 or round(scale) < 1:
        raise InputError(f"GDS grid {layout.dbu} um does not hold the DEF's {design.units} units per um")
    scale = round(scale)
    area = db.Box(*(value // scale for value in keepout))
    region_of_keepout = db.Region(area)
    log(f"read {path}, top cell {top.name}, in {time.time() - start:.1f} s")

    def where(box):
        return f"({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f}) " \
               f"({box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f})"

    names = {number: name for name, number in GDS_METALS.items()}
    filler_layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILLER_DATATYPE:
            continue
        filler_layers += 1
        found = db.Region(top.begin_shapes_rec_overlapping(index, area)) & region_of_keepout
        for polygon in found.each():
            failures.append(f"filler shape on {names.get(info.layer, info.layer)} {info.layer}/{info.datatype} "
                            f"at {where(polygon.bbox())} in the keep-out")
    # Take a fill cell's footprint from its placement boundary where it has
    # one, because the NWell of a filler reaches past it
    patterns = [re.compile(pattern.format(top=re.escape(top.name))) for pattern in FILL_CELL_PATTERNS]
    boundary_index = layout.find_layer(*BOUNDARY)
    footprints = {}
    for cell in layout.each_cell():
        if any(pattern.fullmatch(cell.name) for pattern in patterns):
            boundary = cell.bbox_per_layer(boundary_index) if boundary_index is not None else db.Box()
            footprints[cell.cell_index()] = boundary if not boundary.empty() else cell.bbox()
    for instance in top.each_overlapping_inst(area):
        footprint = footprints.get(instance.cell_index)
        if footprint is None:
            continue
        for trans in instance.cell_inst.each_cplx_trans():
            box = trans * footprint
            if box.overlaps(area):
                failures.append(f"fill cell {instance.cell.name} at {where(box)} in the keep-out")

    # Compare the top cell's drawn metal with the DEF's wires. Track fill is
    # drawn there, on the drawing datatype, and no filler layer shows it.
    explained = defaultdict(db.Region)
    for shape in design.shapes:
        for layer, box in ([(shape["layer"], shape["box"])] if shape["kind"] != "via" else []):
            explained[layer].insert(db.Box(*(value // scale for value in box)))
    drawn_count = 0
    for name, number in GDS_METALS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        drawn = db.Region(top.shapes(index)) & region_of_keepout
        drawn_count += drawn.count()
        left = drawn - explained[name]
        for polygon in left.merged().each():
            failures.append(f"metal on {name} {number}/0 at {where(polygon.bbox())} in the keep-out that no "
                            "DEF wire explains (track fill or a stray shape)")
    notes.append(f"{filler_layers} filler layers and {len(footprints)} fill cells looked at, "
                 f"{drawn_count} drawn metal shapes of the top cell in the keep-out compared with the DEF's wires "
                 f"({time.time() - start:.1f} s)")
    return failures, notes


# Planted faults

def plant_faults(args, design, lef, keepout, monitor, own_nets):
    os.makedirs(args.plant_faults, exist_ok=True)
    def_copy = os.path.join(args.plant_faults, "keepout_bad.def")
    units = design.units
    vdd_ports = [box for layer, box in monitor_pin_shapes(design, lef, monitor, "VDD")]
    joins = [shape for shape in design.shapes if shape["net"] == "VDD" and shape["kind"] == "via"
             and any(touches(box, port) for _layer, box in shape["layers"] for port in vdd_ports)]
    drop_lines = {shape["line"] for shape in joins}
    if not drop_lines:
        raise InputError("the monitor's VDD pin has no vias to drop")
    # Take a routed signal net with no shape near the keep-out, so that its
    # planted wire cannot be mistaken for a fault the layout already has
    near = {shape["net"] for shape in design.shapes}
    candidates = [net for net in design.routed if design.net_use.get(net) == "SIGNAL" and net not in near]
    if not candidates:
        raise InputError("no routed signal net to plant a wire on")
    foreign = min(candidates)
    # Put the cell on the first row 10 um inside the keep-out
    rows = sorted((int(tokens[4]), int(tokens[3]), tokens[5]) for tokens in design.rows
                  if int(tokens[4]) >= keepout[1] + 10 * units and int(tokens[3]) <= keepout[0])
    if not rows:
        raise InputError("no row runs through the keep-out to plant a cell on")
    cell_y, row_x, cell_orient = rows[0]
    cell_x = keepout[0] + 10 * units
    wire_x = keepout[0] + round(20.16 * units)
    wire = f"      NEW Metal4 ( {wire_x} {keepout[1] + 5 * units} ) ( * {keepout[1] + 40 * units} )\n"
    dropped = 0
    section = None
    promote = False
    with open(args.def_file) as source, open(def_copy, "w") as copy:
        in_net = False
        for number, line in enumerate(source, 1):
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                line = f"COMPONENTS {int(words[1]) + 1} ;\n"
                copy.write(line)
                copy.write(f"    - {PLANTED_CELL} {PLANTED_MASTER} + PLACED ( {cell_x} {cell_y} ) {cell_orient} ;\n")
                continue
            if words[:1] in (["SPECIALNETS"], ["NETS"]):
                section = words[0]
            if section == "SPECIALNETS" and number in drop_lines:
                dropped += 1
                if words[0] == "+" and words[1] == "ROUTED":
                    promote = True
                if line.rstrip().endswith(";"):
                    raise InputError(f"line {number}: a dropped via ends its net; the plant needs another layout")
                continue
            if promote and words[0] == "NEW":
                line = line.replace("NEW", "+ ROUTED", 1)
                promote = False
            if section == "NETS" and words[:2] == ["-", foreign]:
                in_net = True
            if in_net and line.rstrip().endswith(";"):
                copy.write(line.rstrip()[:-1].rstrip() + "\n")
                copy.write(wire.rstrip() + " ;\n")
                in_net = False
                continue
            copy.write(line)
    log(f"planted cell {PLANTED_CELL} ({PLANTED_MASTER}) at ({um(cell_x, units)} {um(cell_y, units)})")
    log(f"planted wire of net {foreign} on Metal4 at x {um(wire_x, units)}")
    log(f"planted loss of {dropped} VDD vias on the monitor's sense tap")
    log(f"wrote {def_copy}")
    if args.gds:
        import klayout.db as db
        gds_copy = os.path.join(args.plant_faults, "keepout_bad.gds")
        layout = db.Layout()
        layout.read(args.gds)
        top = layout.top_cell()
        box = db.DBox(keepout[0] / units + 30.0, keepout[1] / units + 30.0,
                      keepout[0] / units + 32.0, keepout[1] / units + 31.0)
        top.shapes(layout.layer(GDS_METALS[PLANTED_FILL_LAYER], FILLER_DATATYPE)).insert(box)
        layout.write(gds_copy)
        number = GDS_METALS[PLANTED_FILL_LAYER]
        log(f"planted filler shape on {PLANTED_FILL_LAYER} {number}/{FILLER_DATATYPE} at ({box.left:.3f} "
            f"{box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})")
        log(f"wrote {gds_copy}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--gds", help="final GDS, for the fill")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, the technology LEF first")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--plant-faults", metavar="DIR",
                        help="write copies of the DEF and GDS with planted faults into DIR and stop")
    args = parser.parse_args()
    start = time.time()

    try:
        if not os.path.isfile(args.def_file):
            raise InputError(f"DEF {args.def_file} is missing")
        if not args.lef:
            raise InputError("no LEF given")
        monitor_master = settings_value(args.settings, "monitor_master")
        keepout_size = float(settings_value(args.settings, "keepout_size"))
        lef = read_lefs(args.lef)
        if monitor_master not in lef["macros"]:
            raise InputError(f"no LEF has the monitor {monitor_master}")
        log(f"read {len(args.lef)} LEFs: {len(lef['macros'])} masters, {len(lef['vias'])} vias")

        keep = {}

        def near_of(design):
            monitors = [name for name, (master, _place) in design.components.items() if master == monitor_master]
            if len(monitors) != 1:
                raise InputError(f"the DEF has {len(monitors)} instances of {monitor_master}")
            if design.components[monitors[0]][1] is None:
                raise InputError(f"{monitors[0]} is not placed")
            x1, y1 = core_corner(design, lef)
            size = round(keepout_size * design.units)
            keep["monitor"] = monitors[0]
            keep["core"] = (x1, y1)
            keep["keepout"] = (x1 - size, y1 - size, x1, y1)
            margin = 20 * design.units
            return (x1 - size - margin, y1 - size - margin, x1 + margin, y1 + margin)

        design = read_def(args.def_file, lef, near_of)
        if "keepout" not in keep:
            raise InputError("the DEF has no nets, so the keep-out was never looked at")
        units = design.units
        monitor, keepout = keep["monitor"], keep["keepout"]
        log(f"read {args.def_file}: {len(design.components)} components, {design.counts['special nets']} special "
            f"nets, {design.counts['nets']} nets, {len(design.shapes)} shapes near the keep-out "
            f"({time.time() - start:.1f} s)")

        monitor_pins = set(lef["macros"][monitor_master]["pins"])
        own_nets = {net for net, pins in design.net_pins.items()
                    if any(pin[0] == monitor or (pin[0] == "*" and pin[1] in monitor_pins) for pin in pins)}
        if args.plant_faults:
            return plant_faults(args, design, lef, keepout, monitor, own_nets)

        broken = []

        def report(label, rule, failures, notes):
            for note in notes:
                log(f"{label} {note}")
            if failures:
                broken.append(rule)
                print(f"FAIL: {label} {rule}: {len(failures)} faults", flush=True)
                for failure in failures:
                    print(f"FAIL: {label} {failure}", flush=True)
            else:
                print(f"PASS: {label} {rule}", flush=True)

        # Keep-out and monitor place
        failures = []
        log(f"keep-out {box_text(keepout, units)}: {keepout_size:g} um square at the core's north-east "
            f"corner ({um(keep['core'][0], units)} {um(keep['core'][1], units)})")
        holding = [box for box in design.placement_blockages if overlaps(box, keepout)]
        if holding != [keepout]:
            failures.append(f"the DEF's placement blockages over the keep-out are "
                            f"{[box_text(box, units) for box in holding] or 'none'}, not the keep-out itself")
        monitor_box = component_box(design, lef, monitor)
        if not inside(monitor_box, keepout):
            failures.append(f"the monitor {monitor} at {box_text(monitor_box, units)} is not inside the keep-out")
        log(f"monitor {monitor} ({monitor_master}) at {box_text(monitor_box, units)}, "
            f"{design.components[monitor][1][2]}")
        report("(place)", "keep-out and monitor placed as the floorplan states", failures, [])

        # Supply joins
        failures, notes = [], []
        for pin in SUPPLY_PINS:
            pin_failures, pin_notes = check_supply(design, keepout, monitor, lef, pin)
            failures += pin_failures
            notes += pin_notes
        report("(a)", "VDD sense tap and VSS joined to the core grid inside the keep-out", failures, notes)

        # Cells
        report("(b)", "no cell in the keep-out", *check_cells(design, lef, keepout, monitor))

        # Fill
        failures, notes = [], []
        for layer, box in design.fills:
            if overlaps(box, keepout):
                failures.append(f"DEF fill on {layer} at {box_text(box, units)} in the keep-out")
        notes.append(f"{len(design.fills)} DEF fill shapes")
        if not args.gds:
            raise InputError("no GDS given, so the fill cannot be checked")
        gds_failures, gds_notes = check_gds(args.gds, design, keepout)
        report("(c)", "no fill in the keep-out", failures + gds_failures, notes + gds_notes)

        # Wires
        failures, notes = check_wires(design, keepout, own_nets, monitor_box)
        notes.insert(0, "the monitor's own nets: " + ", ".join(sorted(own_nets)))
        report("(d)", "no wire of another net in the keep-out", failures, notes)
    except InputError as error:
        print(f"FAIL: cannot check: {error}")
        log("FAIL")
        return 2

    log(f"{time.time() - start:.1f} s")
    if broken:
        log(f"FAIL, {len(broken)} of 5 rules broken")
        return 1
    log("PASS")
    return 0


if __name__ == "__main__":
    # Keep a crash apart from broken rules, which exit with 1
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL: cannot check: the check crashed")
        sys.exit(3)
