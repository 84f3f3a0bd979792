#!/usr/bin/env python3
"""Clock trunk width and spacing check."""

import argparse
import math
import re
import subprocess
import sys
from collections import defaultdict

# Tile of the spacing search, in database units
TILE = 20000


def read_settings(path):
    script = (f"source {path}\n"
              "foreach name {tech_lef cell_lef io_lef clock_trunk_rule clock_trunk_scale row_height} {\n"
              "  puts \"$name [set $name]\"\n"
              "}\n"
              "foreach lib $slow_libs { puts \"liberty $lib\" }\n"
              "foreach mux $test_clock_muxes { puts \"mux $mux\" }\n")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = defaultdict(list)
    for line in output.splitlines():
        key, value = line.split(" ", 1)
        settings[key].append(value)
    return settings


def read_lef(paths):
    """Return routing layers, vias (in um) and cell sizes of the LEF files."""
    layers, vias, sizes = {}, {}, {}
    for path in paths:
        block, name, layer, in_table = None, None, None, False
        for line in open(path):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if block is None:
                if words[-1] != ";":
                    block, name = key, words[1] if len(words) > 1 else key
                    if block == "LAYER":
                        layers[name] = {"type": None, "width": None, "spacing": []}
                    elif block == "VIA":
                        vias[name] = []
                continue
            if key == "END" and len(words) == 2 and words[1] == name:
                block, name, layer, in_table = None, None, None, False
            elif block == "LAYER":
                numbers = [word for word in words[1:] if word != ";"]
                if key == "TYPE":
                    layers[name]["type"] = words[1]
                elif key == "SPACINGTABLE":
                    in_table = True
                elif key == "WIDTH" and in_table and len(numbers) > 2:
                    layers[name]["spacing"].append(float(numbers[1]))
                    in_table = False
                elif key == "WIDTH" and len(numbers) == 1:
                    layers[name]["width"] = float(numbers[0])
                elif key == "SPACING" and len(numbers) == 1:
                    layers[name]["spacing"].append(float(numbers[0]))
            elif block == "VIA":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and layer:
                    vias[name].append((layer, *(float(value) for value in words[1:5])))
            elif block == "MACRO" and key == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    routing = {name: layer for name, layer in layers.items() if layer["type"] == "ROUTING"}
    return routing, vias, sizes


def read_liberty(paths):
    """Return the pin directions of each cell and the set of buffers and inverters."""
    directions, functions, three_state = defaultdict(dict), defaultdict(dict), set()
    cell, pin = None, None
    for path in paths:
        for line in open(path):
            words = line.strip()
            if words.startswith("cell (") or words.startswith("cell("):
                cell, pin = words.split("(", 1)[1].split(")")[0].strip().strip('"'), None
            elif words.startswith("pin (") or words.startswith("pin("):
                pin = words.split("(", 1)[1].split(")")[0].strip().strip('"')
            elif words.startswith("pg_pin") or words.startswith("bus"):
                pin = None
            elif cell and pin and words.startswith("direction"):
                directions[cell][pin] = words.split(":")[1].strip(' ;"')
            elif cell and pin and words.startswith("function"):
                functions[cell][pin] = words.split(":")[1].strip(' ;"').replace(" ", "")
            elif cell and pin and words.startswith("three_state"):
                three_state.add(cell)
    repeaters = set()
    for cell, pins in directions.items():
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or cell in three_state:
            continue
        function = functions[cell].get(outputs[0], "")
        if function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
            repeaters.add(cell)
    return directions, repeaters


def unescape(name):
    return name.replace("\\", "")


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
    """Words that follow key up to the next plus sign."""
    index = words.index(key) + 1
    end = words.index("+", index) if "+" in words[index:] else len(words)
    return words[index:end]


def via_rule_shapes(words, routing):
    """Metal shapes of a DEF via made by a via rule, around its origin."""
    cut_x, cut_y = (int(value) for value in fields(words, "CUTSIZE"))
    space_x, space_y = (int(value) for value in fields(words, "CUTSPACING"))
    rows, columns = (int(value) for value in fields(words, "ROWCOL")) if "ROWCOL" in words else (1, 1)
    bottom, _, top = fields(words, "LAYERS")
    enclosure = [int(value) for value in fields(words, "ENCLOSURE")]
    origin = [int(value) for value in fields(words, "ORIGIN")] if "ORIGIN" in words else [0, 0]
    offset = [int(value) for value in fields(words, "OFFSET")] if "OFFSET" in words else [0, 0, 0, 0]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[:2], offset[:2]), (top, enclosure[2:], offset[2:])):
        x, y = origin[0] + ox, origin[1] + oy
        if layer in routing:
            shapes.append((layer, x - half_x - ex, y - half_y - ey, x + half_x + ex, y + half_y + ey))
    return shapes


class Design:
    """What the checks need of a DEF: rules, vias, cells, supply shapes and net connections."""

    def __init__(self, routing, lef_vias):
        self.routing = routing
        self.lef_vias = lef_vias
        self.dbu = 1000
        self.rules = {}
        self.vias = {}
        self.default_width = {}
        self.components = {}
        self.nets = {}
        self.rule_of = {}
        self.special = []

    def set_units(self, dbu):
        self.dbu = dbu
        self.vias = {name: [(layer, x1 * dbu, y1 * dbu, x2 * dbu, y2 * dbu)
                            for layer, x1, y1, x2, y2 in rects if layer in self.routing]
                     for name, rects in self.lef_vias.items()}
        self.default_width = {name: round(layer["width"] * dbu) for name, layer in self.routing.items()}


def read_def(path, routing, lef_vias):
    """Read a DEF up to the wires of its regular nets."""
    design = Design(routing, lef_vias)
    special_pins = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                design.set_units(int(words[3]))
            elif key == "NONDEFAULTRULES":
                for statement in def_statements(lines):
                    rule = {}
                    for index, word in enumerate(statement):
                        if word == "LAYER":
                            values = fields(statement[index:], "LAYER")
                            layer_fields = dict(zip(values[1::2], values[2::2]))
                            rule[values[0]] = (int(layer_fields.get("WIDTH", 0)), int(layer_fields.get("SPACING", 0)))
                    design.rules[statement[1]] = rule
            elif key == "VIAS":
                for statement in def_statements(lines):
                    name = statement[1]
                    if "VIARULE" in statement:
                        design.vias[name] = via_rule_shapes(statement, routing)
                        continue
                    shapes = []
                    for index, word in enumerate(statement):
                        if word == "RECT" and statement[index + 1] in routing:
                            x1, y1, x2, y2 = (int(statement[index + offset]) for offset in (3, 4, 7, 8))
                            shapes.append((statement[index + 1], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    design.vias[name] = shapes
            elif key == "COMPONENTS":
                for statement in def_statements(lines):
                    location = None
                    for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                        if status in statement:
                            index = statement.index(status)
                            location = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    design.components[unescape(statement[1])] = (statement[2], location)
            elif key == "SPECIALNETS":
                for statement in def_statements(lines):
                    net = unescape(statement[1])
                    head = statement[:statement.index("+")] if "+" in statement else statement
                    pins = [(unescape(head[index + 1]), head[index + 2]) for index, word in enumerate(head)
                            if word == "(" and head[index + 1] != "*"]
                    special_pins[net] = pins
                    for shape in route_shapes(statement, design, special=True):
                        design.special.append((net, *shape))
            elif key == "NETS":
                for name, pins, rule, routed in net_heads(lines):
                    design.nets[name] = (pins, routed)
                    if rule:
                        design.rule_of[name] = rule

    # Pad nets may stand among the supply nets alone
    for net, pins in special_pins.items():
        if net not in design.nets:
            design.nets[net] = (pins, False)
    return design


def net_heads(lines):
    """Yield the name, pins, rule and routed flag of each net, skipping its wires."""
    name, pins, rule, routed = None, [], None, False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            break
        if words[0] == "-":
            if name is not None:
                yield name, pins, rule, routed
            name, pins, rule, routed = unescape(words[1]), [], None, False
            words = words[2:]
        elif routed or words[0] == "NEW":
            continue
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                pins.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            elif word == "NONDEFAULTRULE":
                rule = words[index + 1]
                index += 2
            elif word in ("ROUTED", "FIXED", "COVER"):
                routed = True
                break
            else:
                index += 1
    if name is not None:
        yield name, pins, rule, routed


def route_shapes(statement, design, special=False, net_rule=None):
    """Turn the wiring of a net statement into shapes.

    Each shape is (kind, layer, x1, y1, x2, y2, width, off rule) in database
    units, where kind is wire, via or patch, and off rule marks a segment
    that a TAPER or TAPERRULE keyword takes off the net's rule.
    """
    routing = design.routing
    shapes = []
    index, count = 0, len(statement)
    while index < count:
        word = statement[index]
        if word == "RECT" and special and statement[index - 1] == "+":
            layer = statement[index + 1]
            if layer in routing:
                x1, y1, x2, y2 = (int(statement[index + offset]) for offset in (3, 4, 7, 8))
                shapes.append(("patch", layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), 0, False))
            index += 10
            continue
        if word not in ("ROUTED", "FIXED", "COVER", "NEW"):
            index += 1
            continue

        # One path: a layer, its width for supply wires, then points and vias
        layer = statement[index + 1]
        index += 2
        width = None
        if special:
            width = int(statement[index])
            index += 1
        tapered, taper_rule, point = False, None, None
        while index < count and statement[index] != "NEW":
            word = statement[index]
            if word == "+":
                if statement[index + 1] in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                break
            if word == "TAPER":
                tapered = True
                index += 1
            elif word == "TAPERRULE":
                taper_rule = statement[index + 1]
                index += 2
            elif word in ("STYLE", "MASK"):
                index += 2
            elif word == "(":
                end = statement.index(")", index)
                values = statement[index + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                new_point = (x, y, int(values[2]) if len(values) > 2 else None)
                if point is not None and layer in routing:
                    shapes.append(wire_shape(design, layer, point, new_point, width, tapered, taper_rule, net_rule))
                point = new_point
                index = end + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in statement[index + 2:index + 6])
                if layer in routing:
                    shapes.append(("patch", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2,
                                   0, tapered or bool(taper_rule)))
                index += 7
            elif word == "VIRTUAL":
                values = statement[index + 2:index + 4]
                point = (point[0] if values[0] == "*" else int(values[0]),
                         point[1] if values[1] == "*" else int(values[1]), None)
                index += 5
            elif word == "DO":
                columns, rows = int(statement[index + 1]), int(statement[index + 3])
                step_x, step_y = int(statement[index + 5]), int(statement[index + 6])
                for column in range(columns):
                    for row in range(rows):
                        if column or row:
                            x, y = point[0] + column * step_x, point[1] + row * step_y
                            shapes += [("via", via_layer, x + x1, y + y1, x + x2, y + y2, 0, False)
                                       for via_layer, x1, y1, x2, y2 in design.vias[statement[index - 1]]]
                index += 7
            elif word in design.vias:
                via_layers = []
                for via_layer, x1, y1, x2, y2 in design.vias[word]:
                    shapes.append(("via", via_layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2,
                                   0, tapered or bool(taper_rule)))
                    via_layers.append(via_layer)
                layer = next((name for name in via_layers if name != layer), layer)
                index += 1
            else:
                raise ValueError(f"unknown via or keyword '{word}' in net {unescape(statement[1])}")
    return shapes


def covered_by(box, boxes):
    """Whether boxes that each span the box across its length cover it end to end."""
    x1, y1, x2, y2 = box
    if x2 - x1 >= y2 - y1:
        spans = sorted((bx1, bx2) for bx1, by1, bx2, by2 in boxes if by1 <= y1 and by2 >= y2 and bx2 > x1 and bx1 < x2)
        reach, end = x1, x2
    else:
        spans = sorted((by1, by2) for bx1, by1, bx2, by2 in boxes if bx1 <= x1 and bx2 >= x2 and by2 > y1 and by1 < y2)
        reach, end = y1, y2
    for low, high in spans:
        if low > reach:
            return False
        reach = max(reach, high)
    return reach >= end


def wire_shape(design, layer, start, end, width, tapered, taper_rule, net_rule):
    """Rectangle of one wire segment, with the width that its rule gives."""
    special = width is not None
    if special:
        pass
    elif taper_rule:
        width = design.rules.get(taper_rule, {}).get(layer, (design.default_width[layer], 0))[0]
    elif tapered or not net_rule:
        width = design.default_width[layer]
    else:
        width = design.rules.get(net_rule, {}).get(layer, (design.default_width[layer], 0))[0]

    # Regular wires reach half their width past each end, supply wires end flush
    half = width / 2
    reach = 0 if special else half
    ext_start = start[2] if start[2] is not None else reach
    ext_end = end[2] if end[2] is not None else reach
    (x1, y1), (x2, y2) = start[:2], end[:2]
    if y1 == y2:
        if x1 > x2:
            x1, x2, ext_start, ext_end = x2, x1, ext_end, ext_start
        box = (x1 - ext_start, y1 - half, x2 + ext_end, y2 + half)
    else:
        if y1 > y2:
            y1, y2, ext_start, ext_end = y2, y1, ext_end, ext_start
        box = (x1 - half, y1 - ext_start, x2 + half, y2 + ext_end)
    return ("wire", layer, *box, width, tapered or bool(taper_rule))


def net_wires(path, wanted, design):
    """Yield the name and shapes of each net in wanted, from the NETS section."""
    in_nets, name, words = False, None, []
    with open(path) as lines:
        for line in lines:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = unescape(stripped.split(None, 2)[1])
                words = []
            if name not in wanted:
                continue
            words.extend(stripped.split())
            if words[-1] == ";":
                yield name, route_shapes(words[:-1], design, net_rule=design.rule_of.get(name))
                name = None


def instance_box(design, sizes, name):
    master, location = design.components.get(name, (None, None))
    if location is None or master not in sizes:
        return None
    width, height = (value * design.dbu for value in sizes[master])
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def distance(a, b):
    dx = max(0, b[0] - a[2], a[0] - b[2])
    dy = max(0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def find_trunks(design, directions, repeaters, clock_ports, muxes, extra_roots):
    """Return the roots and the trunk nets below them."""
    inst_pins = defaultdict(list)
    port_nets = {}
    for net, (pins, _) in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets[pin] = net
            else:
                inst_pins[inst].append((pin, net))

    def is_output(inst, pin):
        master = design.components.get(inst, (None, None))[0]
        return directions.get(master, {}).get(pin) == "output"

    def outputs(inst):
        return [net for pin, net in inst_pins[inst] if is_output(inst, pin)]

    def loads(net):
        return [(inst, pin) for inst, pin in design.nets[net][0] if inst != "PIN" and not is_output(inst, pin)]

    # Start at the core side of each clock pad and at the test clock muxes
    roots = list(extra_roots)
    for port in clock_ports:
        if port not in port_nets:
            raise ValueError(f"clock port {port} is on no net")
        for inst, _ in loads(port_nets[port]):
            roots += outputs(inst)
    mux_insts = set()
    for mux in muxes:
        found = [inst for inst in design.components if inst == mux or inst.startswith(mux + "/")]
        if not found:
            raise ValueError(f"test clock mux {mux} is not in the design")
        mux_insts.update(found)
        for inst in found:
            roots += outputs(inst)
    roots = list(dict.fromkeys(roots))

    # Walk down through buffers and inverters. A trunk net drives nothing but
    # buffers, inverters and the test clock muxes.
    trunks, seen, queue = [], set(), list(roots)
    while queue:
        net = queue.pop(0)
        if net in seen or net not in design.nets:
            continue
        seen.add(net)
        net_loads = loads(net)
        trunk = bool(net_loads)
        for inst, _ in net_loads:
            if design.components.get(inst, (None, None))[0] in repeaters:
                queue += outputs(inst)
            elif inst not in mux_insts:
                trunk = False
        if trunk:
            trunks.append(net)
    return roots, trunks


def check(args, settings):
    rule_name = settings["clock_trunk_rule"][0]
    scale = float(settings["clock_trunk_scale"][0])
    row_height = float(settings["row_height"][0])
    routing, lef_vias, sizes = read_lef(settings["tech_lef"] + settings["cell_lef"] + settings["io_lef"])
    directions, repeaters = read_liberty(settings["liberty"])
    print(f"trunk check: {len(routing)} routing layers, {len(repeaters)} buffer and inverter cells")

    # Read the design and find the trunks
    design = read_def(args.def_file, routing, lef_vias)
    dbu = design.dbu
    print(f"trunk check: {len(design.components)} components, {len(design.nets)} nets, "
          f"{len(design.special)} supply shapes in {args.def_file}")
    roots, trunks = find_trunks(design, directions, repeaters, args.clock_port or ["core_clk"],
                                settings["mux"], args.root_net)
    print(f"trunk check: {len(trunks)} trunk nets under the roots {' '.join(roots)}")
    if args.plant_faults:
        return plant_faults(args.def_file, args.plant_faults, trunks, design, routing, row_height)
    failures = defaultdict(list)
    if not trunks:
        failures["trunks"].append("no trunk net was found below the roots")

    # Hold the rule to twice the technology's least width and spacing
    rule = design.rules.get(rule_name, {})
    if not rule:
        failures["rule"].append(f"the DEF has no non-default rule {rule_name}")
    for layer, (width, spacing) in sorted(rule.items()):
        if layer not in routing:
            continue
        least_width = round(scale * routing[layer]["width"] * dbu)
        least_spacing = round(scale * min(routing[layer]["spacing"]) * dbu)
        if width < least_width:
            failures["rule"].append(f"rule {rule_name}: {layer} width {width / dbu:.3f} um is below "
                                    f"{least_width / dbu:.3f}")
        if spacing < least_spacing:
            failures["rule"].append(f"rule {rule_name}: {layer} spacing {spacing / dbu:.3f} um is below "
                                    f"{least_spacing / dbu:.3f}")

    # Every trunk net carries the rule and is routed
    for net in trunks:
        if design.rule_of.get(net) != rule_name:
            failures["rule on net"].append(f"net {net} does not carry rule {rule_name}")
        if not design.nets[net][1]:
            failures["routed"].append(f"net {net} has no routed wires")

    # Check the width of every segment. The router draws a rule's wire at the
    # default width where it reaches a pin, since a small cell's pin cannot
    # take a double wire, so a taper passes within a row height of a cell on
    # the net and fails anywhere else.
    reach = row_height * dbu
    segments, vias, tapers, taper_length, covered_tapers = 0, 0, 0, 0.0, 0
    trunk_shapes = []
    for net, shapes in net_wires(args.def_file, set(trunks), design):
        boxes = [box for box in (instance_box(design, sizes, inst) for inst, _ in design.nets[net][0]) if box]
        # A short taper that lies wholly inside the net's full-width wires and
        # via pads narrows nothing. The router writes one between a via and
        # the full-width wire that starts just beyond it.
        full_wires = defaultdict(list)
        for kind, layer, x1, y1, x2, y2, width, off_rule in shapes:
            if kind == "via" or width >= round(scale * routing[layer]["width"] * dbu):
                full_wires[layer].append((x1, y1, x2, y2))
        for kind, layer, x1, y1, x2, y2, width, off_rule in shapes:
            vias += kind == "via"
            full = False
            if kind == "wire":
                segments += 1
                least = round(scale * routing[layer]["width"] * dbu)
                full = width >= least
                covered = covered_by((x1, y1, x2, y2), full_wires[layer])
                near_pin = any(x1 >= bx1 - reach and y1 >= by1 - reach and x2 <= bx2 + reach and y2 <= by2 + reach
                               for bx1, by1, bx2, by2 in boxes)
                if not full and covered:
                    covered_tapers += 1
                elif not full and off_rule and near_pin:
                    tapers += 1
                    taper_length += (max(x2 - x1, y2 - y1) - width) / dbu
                elif not full:
                    failures["width"].append(f"net {net}: {layer} segment {where(x1, y1, x2, y2, dbu)} is "
                                             f"{width / dbu:.3f} um wide, below {least / dbu:.3f}")
            trunk_shapes.append((net, layer, x1, y1, x2, y2, full))
    print(f"trunk check: {segments} segments and {vias} vias on the trunk nets")
    print(f"trunk check: {tapers} segments tapered at pins, {taper_length:.1f} um in all")
    print(f"trunk check: {covered_tapers} narrow segments lie inside full-width wires and via pads of their net")

    # Index the full-width trunk wires by tile
    spacing_of = {layer: values[1] for layer, values in rule.items() if layer in routing}
    tiles = defaultdict(list)
    for shape in trunk_shapes:
        net, layer, x1, y1, x2, y2, full = shape
        if not full or layer not in spacing_of:
            continue
        margin = spacing_of[layer]
        for tile_x in range(int((x1 - margin) // TILE), int((x2 + margin) // TILE) + 1):
            for tile_y in range(int((y1 - margin) // TILE), int((y2 + margin) // TILE) + 1):
                tiles[(layer, tile_x, tile_y)].append(shape)
    trunk_layers = {key[0] for key in tiles}

    # Measure the nearest shape of every other net on the same layer
    closest = {}

    def measure(other_net, layer, box):
        if layer not in trunk_layers:
            return
        for tile_x in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
            for tile_y in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
                for shape in tiles.get((layer, tile_x, tile_y), ()):
                    if shape[0] == other_net:
                        continue
                    gap = distance(shape[2:6], box)
                    key = shape[:6]
                    if gap < spacing_of[layer] and (key not in closest or gap < closest[key][0]):
                        closest[key] = (gap, other_net)

    measured = 0
    for net, kind, layer, x1, y1, x2, y2, *_ in design.special:
        measure(net, layer, (x1, y1, x2, y2))
        measured += 1
    others = set(design.nets) - set(trunks)
    for net, shapes in net_wires(args.def_file, others, design):
        for kind, layer, x1, y1, x2, y2, *_ in shapes:
            measure(net, layer, (x1, y1, x2, y2))
            measured += 1
    for net, layer, x1, y1, x2, y2, _ in trunk_shapes:
        measure(net, layer, (x1, y1, x2, y2))
        measured += 1
    print(f"trunk check: spacing measured against {measured} shapes of other nets")
    for (net, layer, *box), (gap, other_net) in sorted(closest.items(), key=lambda item: item[1][0]):
        failures["spacing"].append(f"net {net}: {layer} segment {where(*box, dbu)} is {gap / dbu:.3f} um from "
                                   f"{other_net}, below {spacing_of[layer] / dbu:.3f}")

    # Report
    total = sum(len(items) for items in failures.values())
    most = args.most or None
    for kind, items in failures.items():
        for item in items[:most]:
            print(f"FAIL: {item}")
        if most and len(items) > most:
            print(f"FAIL: {len(items) - most} more {kind} failures")
    summary = ", ".join(f"{len(items)} {kind}" for kind, items in failures.items()) or "none"
    print(f"trunk check: {len(trunks)} nets, {segments} segments checked, {total} failures ({summary})")
    print(f"trunk check: {'FAIL' if total else 'PASS'}")
    return 1 if total else 0


def where(x1, y1, x2, y2, dbu):
    return f"({x1 / dbu:.3f} {y1 / dbu:.3f}) ({x2 / dbu:.3f} {y2 / dbu:.3f})"


def plant_faults(source, copy, trunks, design, routing, row_height):
    """Write a copy of the DEF with three faults on trunk nets: a narrowed segment, a wire of
    another net at the least spacing beside a segment, and a net without its rule."""
    ruled = [net for net in trunks if design.rule_of.get(net)]
    if len(ruled) < 3:
        print("FAIL: fewer than three trunk nets carry a rule, so the faults cannot be planted")
        return 1
    wire = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)")

    # Find the longest full-width segment of each trunk net, and a routed net to host the neighbour
    longest, host, net = {}, None, None
    trunk_set = set(trunks)
    with open(source) as lines:
        in_nets = False
        for number, line in enumerate(lines):
            if line.startswith("NETS "):
                in_nets = True
            elif in_nets and line.lstrip().startswith("- "):
                net = unescape(line.split()[1])
            elif in_nets and host is None and net not in trunk_set and line.lstrip().startswith("+ ROUTED"):
                host = (number, net)
            elif in_nets and net in ruled and "TAPER" not in line:
                match = wire.match(line)
                if match and match[1] in routing:
                    x1, y1 = int(match[2]), int(match[3])
                    x2 = x1 if match[4] == "*" else int(match[4])
                    y2 = y1 if match[5] == "*" else int(match[5])
                    length = abs(x2 - x1) + abs(y2 - y1)
                    if length > longest.get(net, (0,))[0]:
                        longest[net] = (length, number, match[1], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    ranked = sorted(longest, key=lambda name: -longest[name][0])
    if len(ranked) < 2 or longest[ranked[0]][0] < 4 * row_height * design.dbu or host is None:
        print("FAIL: the trunk segments are too short, or no routed net can host a neighbour")
        return 1
    narrowed, beside = ranked[:2]
    bare = next(name for name in ruled if name not in (narrowed, beside))

    # Put the neighbour at the least spacing of the layer from the middle of the segment
    _, _, layer, x1, y1, x2, y2 = longest[beside]
    rule_width = design.rules[design.rule_of[beside]][layer][0]
    gap = round(min(routing[layer]["spacing"]) * design.dbu)
    offset = rule_width // 2 + gap + design.default_width[layer] // 2
    middle_x, middle_y = (x1 + x2) // 10 * 5, (y1 + y2) // 10 * 5
    if x1 == x2:
        neighbour = f"( {x1 + offset} {middle_y - 1000} ) ( * {middle_y + 1000} )"
    else:
        neighbour = f"( {middle_x - 1000} {y1 + offset} ) ( {middle_x + 1000} * )"

    # Copy the DEF with the faults
    with open(source) as lines, open(copy, "w") as out:
        net = None
        for number, line in enumerate(lines):
            if line.lstrip().startswith("- "):
                net = unescape(line.split()[1])
            if net == bare and " + NONDEFAULTRULE " in line:
                line = re.sub(r" \+ NONDEFAULTRULE \S+", "", line)
            if number == longest[narrowed][1]:
                line = re.sub(r"^(\s*(?:\+ ROUTED|NEW) \S+) ", r"\1 TAPER ", line)
            out.write(line)
            if number == host[0]:
                out.write(f"      NEW {layer} {neighbour}\n")
    print(f"trunk check: planted rule off net {bare}")
    print(f"trunk check: planted narrowed segment on net {narrowed}, {longest[narrowed][0] / design.dbu:.1f} um long")
    print(f"trunk check: planted neighbour of net {beside} on net {host[1]}, {gap / design.dbu:.3f} um away")
    print(f"trunk check: wrote {copy}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--clock-port", action="append", help="port whose pad drives a tree, default core_clk")
    parser.add_argument("--root-net", action="append", default=[], help="further root net")
    parser.add_argument("--plant-faults", metavar="COPY",
                        help="write a copy of the DEF with three planted faults and stop")
    parser.add_argument("--most", type=int, default=20, help="failures printed of each kind, 0 for all")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    try:
        return check(args, settings)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL: could not read the design: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
