#!/usr/bin/env python3
"""Supply current density check."""

import argparse
import csv
import hashlib
import math
import os
import re
import subprocess
import sys
import textwrap
from collections import defaultdict

# The LEF figure is halved for 125 C and 20 years, and 70% of that is allowed
DERATING = 0.5
ALLOWED = 0.70
BUDGET = DERATING * ALLOWED
TILE = 20.0

# Columns of the current and voltage files, as the power grid analysis writes them
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def read_tech(path):
    """Return the layers in LEF order with their type and DC current figure, and the LEF vias."""
    layers, vias = {}, {}
    block, name, via_layer = None, None, None
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0].upper()
        if block is None:
            if words[-1] != ";":
                block, name = key, words[1] if len(words) > 1 else key
                if block == "LAYER":
                    layers[name] = {"type": None, "density": None}
                elif block == "VIA":
                    vias[name] = []
            continue
        if key == "END" and len(words) == 2 and words[1] == name:
            block, name, via_layer = None, None, None
        elif block == "LAYER" and key == "TYPE":
            layers[name]["type"] = words[1]
        elif block == "LAYER" and key == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE":
                raise InputError(f"{path}:{number}: only a single DCCURRENTDENSITY AVERAGE figure is read")
            layers[name]["density"] = float(words[2])
        elif block == "VIA" and key == "LAYER":
            via_layer = words[1]
        elif block == "VIA" and key == "RECT" and via_layer:
            vias[name].append((via_layer, *(float(value) for value in words[1:5])))
    return layers, vias


def via_from_rects(rects, layers, order):
    """Bottom and top layer, cut count and metal extent of a via drawn as rectangles."""
    cuts = [rect for rect in rects if layers.get(rect[0], {}).get("type") == "CUT"]
    if not cuts or len({rect[0] for rect in cuts}) != 1:
        raise InputError(f"a via has no single cut layer ({sorted({rect[0] for rect in rects})})")
    position = order.index(cuts[0][0])
    return (order[position - 1], order[position + 1], len(cuts),
            min(rect[1] for rect in rects), min(rect[2] for rect in rects),
            max(rect[3] for rect in rects), max(rect[4] for rect in rects))


def read_cell_pins(paths):
    """Return the size and the pin rectangles of every cell in the LEF files, in um."""
    cells = {}
    for path in paths:
        macro, pin, layer, in_obs = None, None, None, False
        for line in open(path):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0].upper()
            if macro is None:
                if key == "MACRO" and len(words) == 2:
                    macro = words[1]
                    cells[macro] = {"size": (0.0, 0.0), "pins": defaultdict(list)}
                continue
            if key == "END" and len(words) == 2 and words[1] == macro:
                macro, pin, layer, in_obs = None, None, None, False
            elif key == "END" and len(words) == 2 and words[1] == pin:
                pin, layer = None, None
            elif key == "END" and len(words) == 1:
                layer, in_obs = None, False
            elif key == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER" and pin and not in_obs:
                layer = words[1]
            elif key in ("RECT", "POLYGON") and pin and layer and not in_obs:
                values = [float(word) for word in words[1:] if word.upper() not in ("MASK",)][-4 if key == "RECT" else 0:]
                xs, ys = values[0::2], values[1::2]
                cells[macro]["pins"][pin].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return cells


def place(rect, x, y, orient, width, height):
    """Move a rectangle of a cell to where the cell is placed."""
    layer, x1, y1, x2, y2 = rect
    moved = {
        "N": (x1, y1, x2, y2), "S": (width - x2, height - y2, width - x1, height - y1),
        "FN": (width - x2, y1, width - x1, y2), "FS": (x1, height - y2, x2, height - y1),
        "W": (height - y2, x1, height - y1, x2), "E": (y1, width - x2, y2, width - x1),
        "FW": (y1, x1, y2, x2), "FE": (height - y2, width - x2, height - y1, width - x1),
    }[orient]
    return (layer, x + moved[0], y + moved[1], x + moved[2], y + moved[3])


def def_statements(lines):
    """Yield the words of each statement of a DEF section, up to its END line."""
    words = []
    for line in lines:
        if line.startswith("END ") and not words:
            return
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def fields(words, key):
    index = words.index(key) + 1
    end = words.index("+", index) if "+" in words[index:] else len(words)
    return words[index:end]


def read_supply_wiring(path, nets, layers, lef_vias, cells):
    """Return the wires, vias and cell pins of the supply nets in the DEF, in um.

    Wires and pins are (layer, x1, y1, x2, y2). Vias are (bottom, top, cuts,
    x1, y1, x2, y2) over the extent of their metal.
    """
    components = {}
    pins = defaultdict(list)
    dbu = 1000
    order = [name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")]
    via_defs = {}
    for name, rects in lef_vias.items():
        try:
            via_defs[name] = via_from_rects(rects, layers, order)
        except InputError:
            continue
    wires, vias = defaultdict(list), defaultdict(list)

    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "VIAS":
                for statement in def_statements(lines):
                    if "VIARULE" not in statement:
                        rects = [(statement[index + 1], *(int(statement[index + offset]) / dbu for offset in (3, 4, 7, 8)))
                                 for index, word in enumerate(statement) if word == "RECT"]
                        via_defs[statement[1]] = via_from_rects(rects, layers, order)
                        continue
                    cut_x, cut_y = (int(value) for value in fields(statement, "CUTSIZE"))
                    space_x, space_y = (int(value) for value in fields(statement, "CUTSPACING"))
                    rows, columns = (int(value) for value in fields(statement, "ROWCOL")) if "ROWCOL" in statement else (1, 1)
                    bottom, _, top = fields(statement, "LAYERS")
                    enclosure = [int(value) for value in fields(statement, "ENCLOSURE")]
                    half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
                    half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
                    via_defs[statement[1]] = (bottom, top, rows * columns,
                                              -half_x / dbu, -half_y / dbu, half_x / dbu, half_y / dbu)
            elif words[0] == "COMPONENTS":
                for statement in def_statements(lines):
                    for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                        if status in statement:
                            index = statement.index(status)
                            components[statement[1].replace("\\", "")] = (
                                statement[2], int(statement[index + 2]) / dbu, int(statement[index + 3]) / dbu,
                                statement[index + 5])
            elif words[0] == "SPECIALNETS":
                for statement in def_statements(lines):
                    net = statement[1]
                    if net not in nets:
                        continue
                    read_special_net(statement, net, dbu, via_defs, wires, vias)
                    head = statement[:statement.index("+")] if "+" in statement else statement
                    for index, word in enumerate(head):
                        if word == "(" and head[index + 1] != "PIN":
                            pins[net].append((head[index + 1].replace("\\", ""), head[index + 2]))
                break

    # Place the pin shapes and the outline of every cell on the nets
    pin_shapes, outlines = defaultdict(list), defaultdict(list)
    for net, connections in pins.items():
        wildcards = {pin for inst, pin in connections if inst == "*"}
        named = [(inst, pin) for inst, pin in connections if inst != "*"]
        for inst, (master, x, y, orient) in components.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin in wildcards & set(cell["pins"]):
                pin_shapes[net] += [place(rect, x, y, orient, *cell["size"]) for rect in cell["pins"][pin]]
                outlines[net].append(place(("Metal1", 0.0, 0.0, *cell["size"]), x, y, orient, *cell["size"]))
        for inst, pin in named:
            master, x, y, orient = components.get(inst, (None, 0, 0, "N"))
            cell = cells.get(master)
            if cell is not None:
                pin_shapes[net] += [place(rect, x, y, orient, *cell["size"]) for rect in cell["pins"].get(pin, [])]
                outlines[net].append(place(("Metal1", 0.0, 0.0, *cell["size"]), x, y, orient, *cell["size"]))
    return wires, vias, pin_shapes, outlines


def read_special_net(statement, net, dbu, via_defs, wires, vias):
    index, count = 0, len(statement)
    while index < count:
        if statement[index] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            index += 1
            continue
        layer, width = statement[index + 1], int(statement[index + 2]) / dbu
        index += 3
        point = None
        while index < count and statement[index] != "NEW":
            word = statement[index]
            if word == "+":
                if statement[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                break
            if word == "(":
                end = statement.index(")", index)
                values = statement[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0]) / dbu
                y = point[1] if values[1] == "*" else int(values[1]) / dbu
                if point is not None:
                    half = width / 2
                    if y == point[1]:
                        wires[net].append((layer, min(x, point[0]), y - half, max(x, point[0]), y + half))
                    else:
                        wires[net].append((layer, x - half, min(y, point[1]), x + half, max(y, point[1])))
                point = (x, y)
                index = end + 1
            elif word in via_defs:
                bottom, top, cuts, x1, y1, x2, y2 = via_defs[word]
                vias[net].append((bottom, top, cuts, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                index += 1
            else:
                raise InputError(f"unknown via or keyword '{word}' in net {net}")


def read_table(path, columns):
    """Read a CSV file whose header names the columns, and return its rows as tuples."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        if not header:
            raise InputError(f"{path} is empty")
        missing = [name for name in columns if name not in header]
        if missing:
            raise InputError(f"{path}: the header lacks {', '.join(missing)}")
        positions = [header.index(name) for name in columns]
        rows = []
        for number, row in enumerate(reader, 2):
            if not row or not "".join(row).strip():
                continue
            try:
                rows.append(tuple(row[position].strip() for position in positions))
            except IndexError:
                raise InputError(f"{path}:{number}: {len(row)} fields, {len(header)} expected") from None
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{path}:{line}: '{text}' is not a finite number")
    return value


CELL_NODE_REACH = 0.7
ABUTMENT_REACH = 2.0


def tiles_of(box):
    for tile_x in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
        for tile_y in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
            yield tile_x, tile_y


def index_boxes(items, key):
    index = defaultdict(list)
    for item in items:
        for tile in tiles_of(item[-4:]):
            index[(*key(item), *tile)].append(item)
    return index


def covered_width(shapes, x0, y0, x1, y1, slack=0.003):
    """Least width of the metal under a segment, or None where no shape covers it."""
    if x0 != x1 and y0 != y1:
        ends = []
        for x, y in ((x0, y0), (x1, y1)):
            widths = [min(shape[2] - shape[0], shape[3] - shape[1]) for shape in shapes if holds(shape, x, y, x, y)]
            if not widths:
                return None
            ends.append(max(widths))
        return min(ends)
    if y0 == y1:
        start, end, across = min(x0, x1), max(x0, x1), y0
        spans = [(shape[0], shape[2], shape[3] - shape[1]) for shape in shapes
                 if shape[1] - slack <= across <= shape[3] + slack]
    else:
        start, end, across = min(y0, y1), max(y0, y1), x0
        spans = [(shape[1], shape[3], shape[2] - shape[0]) for shape in shapes
                 if shape[0] - slack <= across <= shape[2] + slack]
    cuts = sorted({start, end} | {value for low, high, _ in spans for value in (low, high) if start < value < end})
    pieces = list(zip(cuts, cuts[1:])) or [(start, start)]
    least = None
    for low, high in pieces:
        middle = (low + high) / 2
        widths = [width for span_low, span_high, width in spans if span_low - slack <= middle <= span_high + slack]
        if not widths:
            return None
        least = max(widths) if least is None else min(least, max(widths))
    return least


def meets(box, other, slack=0.003):
    return box[0] - slack <= other[2] and other[0] <= box[2] + slack and box[1] - slack <= other[3] and other[1] <= box[3] + slack


def holds(box, x1, y1, x2, y2, slack=0.003):
    return box[0] - slack <= x1 and box[1] - slack <= y1 and x2 <= box[2] + slack and y2 <= box[3] + slack


def check_net(net, folder, wiring, vias, pin_shapes, outlines, layers, order, args):
    """Judge every segment of one net and return its failures, its judged wires and vias,
    and the count and largest current of the segments left to the cell libraries."""
    current_path = os.path.join(folder, f"{net}.current.csv")
    voltage_path = os.path.join(folder, f"{net}.voltage.csv")
    currents = read_table(current_path, CURRENT_COLUMNS)
    voltages = read_table(voltage_path, VOLTAGE_COLUMNS)
    lowest = min(number(voltage_path, line, row[5]) for line, row in enumerate(voltages, 2))
    highest = max(number(voltage_path, line, row[5]) for line, row in enumerate(voltages, 2))
    print(f"em check: {net}: {len(currents)} segments in {current_path}, {len(voltages)} pins "
          f"from {lowest:.4f} to {highest:.4f} V")

    wire_index = index_boxes(wiring, key=lambda item: item[:1])
    pin_index = index_boxes(pin_shapes, key=lambda item: item[:1])
    joints, joint_most, joint_worst = 0, 0.0, None

    def on(index, layer, x, y):
        return any(holds(shape[1:], x, y, x, y) for shape in index.get((layer, int(x // TILE), int(y // TILE)), ()))

    def near_pin(layer, x, y):
        # The analysis puts a cell's node up to 0.63 um off the rail, inside
        # the cell, and joins it to the rail with a segment of its own
        tile_x, tile_y = int(x // TILE), int(y // TILE)
        return any(holds(shape[1:], x, y, x, y, slack=CELL_NODE_REACH)
                   for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                   for shape in pin_index.get((layer, tile_x + dx, tile_y + dy), ()))

    # A Metal1 segment wholly inside the outline of a cell on the net, or a
    # short one between two abutting cells, is the analysis's own model of
    # the cells' supply wiring
    outline_index = index_boxes(outlines, key=lambda item: item[:1])

    def inside(x, y):
        return any(holds(shape[1:], x, y, x, y) for shape in outline_index.get(("Metal1", int(x // TILE), int(y // TILE)), ()))

    def inside_one_cell(ends):
        (layer0, x0, y0), (layer1, x1, y1) = ends
        if layer0 != "Metal1" or layer1 != "Metal1":
            return False
        if any(holds(shape[1:], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
               for shape in outline_index.get(("Metal1", int(x0 // TILE), int(y0 // TILE)), ())):
            return True
        return math.hypot(x1 - x0, y1 - y0) <= ABUTMENT_REACH and inside(x0, y0) and inside(x1, y1)

    def in_cell(ends):
        """Both ends lie on the supply wiring or by a cell's supply pin, and one by a pin,
        or the segment lies inside one cell."""
        if inside_one_cell(ends):
            return True
        pinned = [near_pin(layer, x, y) for layer, x, y in ends]
        wired = [on(wire_index, layer, x, y) for layer, x, y in ends]
        return any(pinned) and all(pin or wire for pin, wire in zip(pinned, wired))

    via_index = index_boxes(vias, key=lambda item: item[:2])
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    neighbours = {name: [pair for pair in zip(routing, routing[1:]) if name in pair] for name in routing}
    wire_rows, via_rows = [], []
    via_share = defaultdict(int)
    failures = []

    for line, row in enumerate(currents, 2):
        layer0, layer1 = row[0], row[3]
        x0, y0, x1, y1 = (number(current_path, line, row[position]) for position in (1, 2, 4, 5))
        current_ma = abs(number(current_path, line, row[6])) * 1000
        for layer in (layer0, layer1):
            if layer not in layers or layers[layer]["type"] != "ROUTING":
                raise InputError(f"{current_path}:{line}: '{layer}' is no routing layer of the technology")
        box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

        # A wire takes, along its length, the width of the widest supply shape
        # there, and the narrowest of these over the whole length
        if layer0 == layer1:
            shapes = {shape[1:] for tile in tiles_of(box) for shape in wire_index.get((layer0, *tile), ())
                      if meets(shape[1:], box)}
            for pair in neighbours[layer0]:
                shapes |= {via[3:] for tile in tiles_of(box) for via in via_index.get((*pair, *tile), ())
                           if meets(via[3:], box)}
            width = covered_width(shapes, x0, y0, x1, y1)
            if width is None and in_cell(((layer0, x0, y0), (layer1, x1, y1))):
                joints += 1
                if current_ma > joint_most:
                    joint_most, joint_worst = current_ma, (layer0, box)
                continue
            if width is None:
                failures.append(f"{net}: no {layer0} shape holds the segment {where(box)} ({current_path}:{line})")
                continue
            limit = layers[layer0]["density"] * width
            wire_rows.append((current_ma / limit, layer0, width, current_ma, limit, box))
            continue

        # A via takes its share of the cuts of its array. The analysis may
        # join an array to nodes of the wires beside it, so the array that
        # meets the segment and holds most of its ends is taken.
        bottom, top = sorted((layer0, layer1), key=order.index)
        position = order.index(bottom)
        if order[position + 2] != top:
            raise InputError(f"{current_path}:{line}: {layer0} and {layer1} are not neighbours")
        cut = order[position + 1]
        ends = ((x0, y0), (x1, y1))
        found = {via for tile in tiles_of(box) for via in via_index.get((bottom, top, *tile), ()) if meets(via[3:], box)}
        if not found and in_cell(((layer0, x0, y0), (layer1, x1, y1))):
            joints += 1
            if current_ma > joint_most:
                joint_most, joint_worst = current_ma, (cut, box)
            continue
        if not found:
            failures.append(f"{net}: no {cut} via meets the segment {where(box)} ({current_path}:{line})")
            continue
        via = min(found, key=lambda item: (-sum(holds(item[3:], x, y, x, y) for x, y in ends),
                                           math.hypot((item[3] + item[5]) / 2 - middle[0], (item[4] + item[6]) / 2 - middle[1])))
        via_share[via] += 1
        via_rows.append([None, cut, via, current_ma, None, box])

    # Share each array's cuts among the segments that the analysis gave it
    for row in via_rows:
        via, current_ma = row[2], row[3]
        cuts = via[2] / via_share[via]
        limit = layers[row[1]]["density"] * cuts
        row[0], row[2], row[4] = current_ma / limit, cuts, limit

    # Report the worst wires and vias
    print(f"em check: {net}: {joints} segments inside cells or joining their pins, up to {joint_most:.4f} mA, "
          f"left to the cell libraries")
    wire_rows.sort(key=lambda item: -item[0])
    via_rows.sort(key=lambda item: -item[0])
    print(f"Worst {min(args.worst, len(wire_rows))} of {len(wire_rows)} wires of {net}, "
          f"as a share of the LEF figure (budget {100 * args.budget:.0f}%)")
    print(f"  {'layer':<10} {'width um':>9} {'mA':>9} {'LEF mA':>9} {'share':>7}  segment")
    for share, layer, width, current_ma, limit, box in wire_rows[:args.worst]:
        print(f"  {layer:<10} {width:>9.3f} {current_ma:>9.4f} {limit:>9.3f} {100 * share:>6.1f}%  {where(box)}")
    print(f"Worst {min(args.worst, len(via_rows))} of {len(via_rows)} vias of {net}")
    print(f"  {'layer':<10} {'cuts':>9} {'mA':>9} {'LEF mA':>9} {'share':>7}  segment")
    for share, cut, cuts, current_ma, limit, box in via_rows[:args.worst]:
        print(f"  {cut:<10} {cuts:>9.1f} {current_ma:>9.4f} {limit:>9.3f} {100 * share:>6.1f}%  {where(box)}")

    for share, layer, width, current_ma, limit, box in wire_rows:
        if share > args.budget:
            failures.append(f"{net}: {layer} wire {where(box)}, {width:.3f} um wide, carries {current_ma:.4f} mA, "
                            f"{100 * share:.1f}% of its {limit:.3f} mA")
    for share, cut, cuts, current_ma, limit, box in via_rows:
        if share > args.budget:
            failures.append(f"{net}: {cut} via {where(box)}, {cuts:.1f} cuts, carries {current_ma:.4f} mA, "
                            f"{100 * share:.1f}% of its {limit:.3f} mA")
    return failures, wire_rows, via_rows, (joints, joint_most, joint_worst)


def where(box):
    return f"({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f})"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def layout_digest_of(path):
    """Digest of a DEF with its BLOCKAGES section in sorted order.

    A read and write of the database keeps every statement but writes the
    routing blockages in another order, so that section is compared as a set.
    """
    hasher = hashlib.sha256()
    blockages = None
    with open(path, "rb") as handle:
        for line in handle:
            if blockages is not None:
                if line.startswith(b"END BLOCKAGES"):
                    for statement in sorted(blockages):
                        hasher.update(statement)
                    blockages = None
                    hasher.update(line)
                else:
                    blockages.append(line)
                continue
            hasher.update(line)
            if line.startswith(b"BLOCKAGES "):
                blockages = []
    if blockages is not None:
        raise InputError(f"{path} ends inside its BLOCKAGES section")
    return hasher.hexdigest()


def judged_layout(signoff_dir, def_file):
    """Return the DEF that the sign-off run read, and the digest of its export, which must be def_file.

    The digests that the run's report.json gives of its inputs are taken when
    the record is written at the end of the run, so a DEF rewritten while the
    run went on matches there. The export in layout/ is written when the run
    starts, from the layout that every later step reads, so the DEF is
    compared with that.
    """
    export = os.path.join(signoff_dir, "layout", "final.def")
    if not os.path.isfile(export):
        raise InputError(f"{export} is missing, so the layout that {signoff_dir} judged is unknown")
    if not os.path.isfile(def_file):
        raise InputError(f"{def_file} is missing")
    source = None
    script = os.path.join(signoff_dir, "layout", "export.tcl")
    if os.path.isfile(script):
        for line in open(script):
            if line.startswith("set ::so::def "):
                source = line.split(None, 2)[2].strip().strip('"') or None
    ours, theirs = layout_digest_of(def_file), layout_digest_of(export)
    if ours != theirs:
        rewritten = source and os.path.isfile(source) and os.path.samefile(source, def_file)
        raise InputError(f"{def_file} (sha256 {ours[:16]}) is not the layout that sign-off run {signoff_dir} judged: "
                         f"its export {export} has sha256 {theirs[:16]}"
                         + (f", read from {source}" if source else "")
                         + (", which has been rewritten since" if rewritten else ""))
    return source, ours


def source_note(signoff_dir, source, layout_digest):
    """A sentence on the DEF that the run read, where it no longer holds the layout that was judged."""
    if not source:
        return f"The run {signoff_dir} does not say which DEF it read."
    if not os.path.isfile(source):
        return f"The run read its layout from {source}, which is gone."
    if layout_digest_of(source) != layout_digest:
        return (f"The run read its layout from {source}, which has been rewritten since, so that file"
                " does not match these figures.")
    return f"The run read its layout from {source}, which still holds it."


def read_solver_script(path):
    """Supply voltage, feed boxes and instance powers that sign-off gave the solver of one net."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    volts, sources, watts = None, None, None
    for line in open(path):
        if line.startswith("set ::so::volts "):
            volts = float(line.split('"')[1])
        elif line.startswith("set ::so::sources "):
            sources = [(layer, *(int(value) for value in box.replace('"', "").split()))
                       for layer, box in re.findall(r'\[list "(\w+)" \[list ([-"\d ]+)\]\]', line)]
        elif line.startswith("set ::so::watts "):
            pairs = re.findall(r'"((?:[^"\\]|\\.)*)" "([^"]+)"', line)
            watts = {name.replace("\\", ""): float(value) for name, value in pairs}
    for name, value in (("supply voltage", volts), ("feed points", sources), ("instance powers", watts)):
        if not value:
            raise InputError(f"{path} gives no {name}")
    return volts, sources, watts


def same_run(signoff_dir, folder, nets):
    """Fail where the IR files of a net were solved with other instance powers than those of the run."""
    path = os.path.join(signoff_dir, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            raise InputError(f"{path}: the header lacks instance or total_w")
        name, total = header.index("instance"), header.index("total_w")
        powers = {}
        for line, text in enumerate(handle, 2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{line}: {len(fields)} fields, {len(header)} expected")
            powers[fields[name]] = number(path, line, fields[total])
    for net in nets:
        script = os.path.join(folder, f"{net}.tcl")
        watts = read_solver_script(script)[2]
        differ = [name for name, value in watts.items()
                  if name not in powers or not math.isclose(value, powers[name], rel_tol=1e-9)]
        if differ:
            raise InputError(f"{script} gives {len(differ)} of its {len(watts)} instance powers otherwise than "
                             f"{path} (first {differ[0]}), so the IR files are not of that run")
    return path


def write_report(path, args, source, layout_digest, worst, left, layers, order, failures):
    """Write the worst wire and via of each supply layer as an excerpt for the documents."""
    routing = [name for name in order[order.index("Metal1"):] if layers[name]["type"] == "ROUTING"]
    cuts = [name for name in order[order.index("Metal1"):] if layers[name]["type"] == "CUT"]
    lines = [".. " + line for line in textwrap.wrap(
        f"Generated by scripts/em_check.py from sign-off run {run_name(args)} and DEF {args.def_file}"
        f" (sha256 {layout_digest[:16]}), the layout that run judged. "
        + source_note(args.signoff_dir, source, layout_digest), width=75, break_on_hyphens=False)]
    lines += [
        "",
        "Supply EM at the peak workload",
        "==============================",
        "",
    ]
    lines += textwrap.wrap(
        f"The currents are those of the static IR analysis of sign-off run ``{args.signoff_dir}``"
        f" (files in ``{args.folder}``), and the supply wiring is that of ``{args.def_file}``,"
        " the layout that the run judged.",
        width=78, break_on_hyphens=False)
    lines += [""] + textwrap.wrap(
        "Each wire and via is judged against its LEF DC current limit halved for 125 C and 20 years,"
        f" and may carry at most {100 * ALLOWED:.0f}% of the halved limit. A wire takes the least width of the"
        " supply metal along it, and a via its share of the cuts of its array. The table gives the worst"
        " segment of each layer over both nets, at the middle of the segment.",
        width=78, break_on_hyphens=False) + [""]
    header = ("layer", "kind", "net", "x um", "y um", "size", "mA", "limit mA", "share", "judged")
    table = []
    for layer in [name for name in routing + cuts if name in worst]:
        kind = "wire" if layer in routing else "via"
        row = worst[layer]
        box = row["box"]
        size = f"{row['size']:.3f} um" if kind == "wire" else f"{row['size']:.1f} cuts"
        table.append((layer, kind, row["net"], f"{(box[0] + box[2]) / 2:.3f}", f"{(box[1] + box[3]) / 2:.3f}", size,
                      f"{row['current']:.4f}", f"{row['limit']:.3f}", f"{100 * row['share']:.1f}%",
                      f"{row['count']:,}"))
    lines += rst_table(header, table)
    lines += [""]
    for net, (count, most, worst) in left.items():
        text = (f"Of ``{net}``, {count:,} segments inside cells or joining their supply pins to the grid are left"
                " to the cell libraries")
        if worst:
            layer, box = worst
            text += (f". The largest carries {most:.4f} mA on {layer} at ({(box[0] + box[2]) / 2:.3f}"
                     f" {(box[1] + box[3]) / 2:.3f})")
        lines += textwrap.wrap(text + ".", width=78) + [""]
    lines += [f"Result: **{'FAIL' if failures else 'PASS'}**, {len(failures)} segments over"
              f" {100 * ALLOWED:.0f}% of the halved limit or not found in the wiring.", ""]
    for failure in failures[:20]:
        lines.append(f"- {failure}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def run_name(args):
    return f"{args.run} ({args.signoff_dir})" if args.run else args.signoff_dir


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the IR analysis with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the supply wiring")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--budget", type=float, default=BUDGET, help="share of the LEF figure allowed")
    parser.add_argument("--worst", type=int, default=10, help="segments listed of each kind")
    parser.add_argument("--signoff-dir", help="sign-off run whose exported layout the DEF must be")
    parser.add_argument("--report", help="excerpt to write with the worst segment of each layer")
    parser.add_argument("--run", default="", help="name of the sign-off run, for the report")
    args = parser.parse_args()
    if args.report and not args.signoff_dir:
        parser.error("--report needs --signoff-dir")

    script = f"source {args.settings}\nputs [join [list $tech_lef $cell_lef $io_lef {{*}}$sram_lefs $monitor_lef $bondpad_lef] \\n]\n"
    tech_lef, *cell_lefs = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                                          check=True).stdout.split()
    failures, worst, left = [], {}, {}
    try:
        if args.signoff_dir:
            source, layout_digest = judged_layout(args.signoff_dir, args.def_file)
            print(f"em check: {args.def_file} is the layout that {args.signoff_dir} judged (sha256 {layout_digest[:16]})")
            powers = same_run(args.signoff_dir, args.folder, args.nets)
            print(f"em check: the IR files in {args.folder} were solved with the instance powers of {powers}")
        layers, lef_vias = read_tech(tech_lef)
        order = [name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")]
        missing = [name for name in order[order.index("Metal1"):] if layers[name]["density"] is None]
        if missing:
            raise InputError(f"{tech_lef} gives no DCCURRENTDENSITY for {', '.join(missing)}")
        print(f"em check: DC figures of {tech_lef}, budget {100 * args.budget:.0f}% of each")
        cells = read_cell_pins(cell_lefs)
        wires, vias, pin_shapes, outlines = read_supply_wiring(args.def_file, set(args.nets), layers, lef_vias, cells)
        for net in args.nets:
            print(f"em check: {net}: {len(wires[net])} wires, {len(vias[net])} vias and {len(pin_shapes[net])} "
                  f"cell pin shapes in {args.def_file}")
            if not wires[net]:
                raise InputError(f"{args.def_file} has no wires of {net}")
            found, wire_rows, via_rows, left[net] = check_net(net, args.folder, wires[net], vias[net], pin_shapes[net],
                                                             outlines[net], layers, order, args)
            failures += found

            # Keep the worst segment of each layer against the halved limit
            for share, layer, size, current_ma, limit, box in wire_rows + via_rows:
                count = worst[layer]["count"] + 1 if layer in worst else 1
                if layer not in worst or share / DERATING > worst[layer]["share"]:
                    worst[layer] = {"net": net, "size": size, "current": current_ma, "limit": limit * DERATING,
                                    "share": share / DERATING, "box": box}
                worst[layer]["count"] = count
        if args.report:
            used = {shape[0] for net in args.nets for shape in wires[net]}
            used |= {order[order.index(via[0]) + 1] for net in args.nets for via in vias[net]}
            silent = [layer for layer in order if layer in used and layer not in worst]
            if silent:
                raise InputError(f"the IR files give no judged segment on {', '.join(silent)}, "
                                 f"which carry supply wiring in {args.def_file}")
    except (InputError, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL: {error}")
        print("em check: FAIL, the check could not run")
        return 1

    for failure in failures:
        print(f"FAIL: {failure}")
    if args.report:
        write_report(args.report, args, source, layout_digest, worst, left, layers, order, failures)
        print(f"em check: wrote {args.report}")
    print(f"em check: {len(failures)} segments over {100 * args.budget:.0f}% of the LEF figure or unmapped")
    print(f"em check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
