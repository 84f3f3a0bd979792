#!/usr/bin/env python3
"""Pad plan of the chip."""

import argparse
import re
import subprocess
import sys
import textwrap
from collections import defaultdict

SIDES = ("west", "east", "south", "north")
PORT_PREFIX = "rmii{}_"
SUPPLY_COUNTS = {"VDD": 6, "VSS": 6, "IOVDD": 4, "IOVSS": 4}
SOUTH_PORTS = ("core_clk", "ref_clk", "rst_n", "spi_cs_n", "spi_sck", "spi_mosi", "spi_miso",
               "irq_n", "sync_in", "sync_out")
NORTH_PORTS = ("test_mode", "scan_en")
UNKNOWN = "(none)"
COMPASS = {"N": "north", "S": "south", "W": "west", "E": "east"}

# Ports that each side must hold
SIDE_RULES = (
    ("west", "ports 0 and 1 on the west side",
     lambda port: port.startswith((PORT_PREFIX.format(0), PORT_PREFIX.format(1)))),
    ("east", "ports 2 and 3 on the east side",
     lambda port: port.startswith((PORT_PREFIX.format(2), PORT_PREFIX.format(3)))),
    ("south", "clocks, reset, SPI, interrupt and sync on the south side",
     lambda port: port in SOUTH_PORTS),
    ("north", "test pins on the north side", lambda port: port in NORTH_PORTS),
)


class ReadError(Exception):
    pass


def read_settings(path):
    script = (f"source {path}\n"
              "foreach name {io_lef bondpad_lef bondpad_cell} { puts \"$name [set $name]\" }\n"
              "dict for {supply cell} $supply_pads { puts \"supply $supply $cell\" }\n")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {"supply": {}}
    for line in output.splitlines():
        words = line.split()
        if words[0] == "supply":
            settings["supply"][words[2]] = words[1]
        else:
            settings[words[0]] = words[1]
    return settings


def read_lef(paths):
    """Return the class and size of each macro."""
    masters = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_pad_table(path):
    """Return the specification's pads by side, with the direction of each side's order."""
    lines = open(path).read().splitlines()
    text = " ".join(lines)
    header = next((index for index, line in enumerate(lines) if re.match(r"side\s+pads, in order\s*$", line)), None)
    if header is None or not lines[header + 1].startswith("="):
        raise ReadError(f"{path} has no table of pads by side")
    column = lines[header].index("pads")

    # Gather the rows, continuation lines included
    rows = []
    for line in lines[header + 2:]:
        if line.startswith("="):
            break
        if line[:column].strip():
            rows.append([line[:column].strip(), line[column:].strip()])
        elif rows and line.strip():
            rows[-1][1] += " " + line.strip()
    else:
        raise ReadError(f"the table of pads by side in {path} does not end")

    # Expand each port into its pads
    match = re.search(r"The (\w+) pads of a port are, in order, (.*?)\.\s", text)
    if not match:
        raise ReadError(f"{path} does not give the pads of a port")
    port_pads = re.findall(r"``([^`]+)``", match.group(2))

    table = {}
    for label, cell in rows:
        found = re.fullmatch(r"(\w+), ([NSWE]) to ([NSWE])", label)
        if not found or found.group(1) not in SIDES:
            raise ReadError(f"cannot read the side '{label}' in {path}")
        side, start, end = found.groups()
        if {start, end} != ({"N", "S"} if side in ("west", "east") else {"W", "E"}):
            raise ReadError(f"the {side} side in {path} runs {start} to {end}, not along the side")
        entries = []
        for entry in filter(None, (item.strip() for item in cell.split(","))):
            port = re.fullmatch(r"port (\d+) \((\d+)\)", entry)
            if port:
                if int(port.group(2)) != len(port_pads):
                    raise ReadError(f"'{entry}' in {path} does not match the {len(port_pads)} pads of a port")
                entries += [PORT_PREFIX.format(port.group(1)) + pad for pad in port_pads]
            elif re.fullmatch(r"[\w\[\]]+", entry):
                entries.append(entry)
            else:
                raise ReadError(f"cannot read the pad '{entry}' in {path}")
        table[side] = {"start": COMPASS[start], "end": COMPASS[end], "pads": entries}
    if sorted(table) != sorted(SIDES):
        raise ReadError(f"the table of pads in {path} has the sides {sorted(table)}")

    total = re.search(r"with (\d+) pads", text)
    count = sum(len(side["pads"]) for side in table.values())
    if total and int(total.group(1)) != count:
        raise ReadError(f"{path} gives {total.group(1)} pads, but its table holds {count}")
    return table


def read_def(path, wanted):
    """Return the die, the components of the wanted masters, the pins, and the nets of those components."""
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    ended = set()
    section = None
    statement = ""
    net = None
    collecting = False
    lines = 0
    for line in open(path, errors="replace"):
        lines += 1
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif text.split()[:1] in (["COMPONENTS"], ["PINS"], ["NETS"], ["SPECIALNETS"]):
                section = text.split()[0]
            elif text == "END DESIGN":
                ended.add("DESIGN")
            continue
        if text == f"END {section}":
            ended.add(section)
            section = None
            continue

        # Nets: keep the connections of the wanted components, skip the wiring
        if section in ("NETS", "SPECIALNETS"):
            if text.startswith("- "):
                net = text.split()[1]
                collecting = True
                design["nets"].setdefault(net, {"pins": [], "members": []})
            if collecting:
                head = text.split("+", 1)[0]
                for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    name = first.replace("\\", "")
                    if first == "PIN":
                        design["nets"][net]["pins"].append(second)
                    elif name in design["components"]:
                        design["nets"][net]["members"].append((name, second))
                if "+" in text or text.endswith(";") or text.startswith("NEW"):
                    collecting = False
            continue

        statement += " " + text
        if not text.endswith(";"):
            continue
        words = statement.split()
        body = statement
        statement = ""
        if words[:1] != ["-"]:
            continue
        if section == "COMPONENTS":
            if words[2] not in wanted:
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", body)
            if not place:
                raise ReadError(f"{words[1]} is not placed")
            design["components"][words[1].replace("\\", "")] = {
                "master": words[2], "x": int(place.group(1)), "y": int(place.group(2)), "orient": place.group(3)}
        elif section == "PINS":
            net = re.search(r"\+ NET (\S+)", body)
            direction = re.search(r"\+ DIRECTION (\w+)", body)
            use = re.search(r"\+ USE (\w+)", body)
            ports = []
            for chunk in re.split(r"\+ PORT\b", body)[1:] or [body]:
                boxes = [tuple(int(value) for value in box) for box in re.findall(
                    r"\+ LAYER \S+(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)* "
                    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", chunk)]
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", chunk)
                if not boxes or not place:
                    raise ReadError(f"cannot read a port of pin {words[1]}")
                ports.append([port_centre(box, place) for box in boxes])
            design["pins"][words[1]] = {
                "net": net.group(1) if net else words[1],
                "direction": direction.group(1) if direction else "INPUT",
                "use": use.group(1) if use else "SIGNAL",
                "ports": ports,
            }

    missing = [name for name in ("COMPONENTS", "PINS", "NETS", "DESIGN") if name not in ended]
    if missing or design["units"] is None or design["die"] is None:
        raise ReadError(f"{path} ends after {lines} lines without " + ", ".join(missing or ["UNITS or DIEAREA"]))
    return design


def port_centre(box, place):
    """Return the centre of a pin shape in database units, its orientation applied."""
    x0, y0, x1, y1 = box
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    turned = {"N": (cx, cy), "S": (-cx, -cy), "W": (-cy, cx), "E": (cy, -cx),
              "FN": (-cx, cy), "FS": (cx, -cy), "FW": (cy, cx), "FE": (-cy, -cx)}[place.group(3)]
    return (int(place.group(1)) + turned[0], int(place.group(2)) + turned[1])


def outline(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0, y0 = component["x"] / units, component["y"] / units
    return (x0, y0, x0 + width, y0 + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(point, box, margin=0.001):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def side_of(box, die):
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def outer_band(box, die, side):
    """Return the strip between a pad cell and the die edge that its bond pad must lie in."""
    return {"west": (die[0], box[1], box[0], box[3]), "east": (box[2], box[1], die[2], box[3]),
            "south": (box[0], die[1], box[2], box[1]), "north": (box[0], box[3], box[2], die[3])}[side]


def along(point, side, start):
    """Return a sort key that counts along a side from its starting corner."""
    axis = 1 if side in ("west", "east") else 0
    return -point[axis] if start in ("north", "east") else point[axis]


def build_plan(design, masters, settings, table):
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    supply_of_cell = settings["supply"]
    bondpad_cell = settings["bondpad_cell"]
    members = defaultdict(list)
    for name, net in design["nets"].items():
        for inst, pin in net["members"]:
            members[inst].append((name, pin))

    pads = {}
    bonds = {}
    for name, component in design["components"].items():
        kind = masters[component["master"]]["class"].split()
        if component["master"] == bondpad_cell:
            bonds[name] = outline(component, masters, units)
        elif kind[:1] == ["PAD"] and kind[1:] != ["SPACER"]:
            box = outline(component, masters, units)
            pads[name] = {"name": name, "cell": component["master"], "class": kind[1] if len(kind) > 1 else "",
                          "box": box, "side": side_of(box, die), "bond": None, "bond_nets": []}

    # Take each pad's port or supply, and its bond pad
    for name, pad in pads.items():
        if pad["class"] == "POWER":
            pad["label"] = supply_of_cell.get(pad["cell"], UNKNOWN)
            pad["ports"] = []
        else:
            pad["ports"] = [pin for net, _ in members[name] for pin in design["nets"][net]["pins"]]
            pad["label"] = pad["ports"][0] if len(pad["ports"]) == 1 else UNKNOWN
        bond = f"IO_BOND_{name}"
        if bond in bonds:
            pad["bond"] = bonds[bond]
            pad["bond_centre"] = centre(bonds[bond])
            pad["bond_nets"] = [net for net, _ in members[bond]]

    # Number the pads along each side from the corner the specification starts at
    for side in SIDES:
        start = table[side]["start"]
        placed = [pad for pad in pads.values() if pad["side"] == side]
        placed.sort(key=lambda pad: along(centre(pad["box"]), side, start))
        for order, pad in enumerate(placed, 1):
            pad["order"] = order
    return {"die": die, "pads": pads, "bonds": bonds}


def check_plan(plan, design, masters, table):
    pads = plan["pads"]
    units = design["units"]
    pins = design["pins"]
    results = []

    def check(rule, problems):
        results.append((rule, problems))
        print(f"{'FAIL' if problems else 'pass'}: {rule}" + (": " + "; ".join(problems) if problems else ""),
              flush=True)

    def on_side(side):
        return sorted((pad for pad in pads.values() if pad["side"] == side), key=lambda pad: pad["order"])

    expected = sum(len(side["pads"]) for side in table.values())
    check(f"{expected} pads in the ring", [] if len(pads) == expected else [f"{len(pads)} pads found"])

    # Bond pads
    problems = []
    for pad in sorted(pads.values(), key=lambda pad: pad["name"]):
        if pad["bond"] is None:
            problems.append(f"{pad['name']} has no bond pad IO_BOND_{pad['name']}")
            continue
        band = outer_band(pad["box"], plan["die"], pad["side"])
        x0, y0, x1, y1 = pad["bond"]
        if not (inside((x0, y0), band) and inside((x1, y1), band)):
            problems.append(f"bond pad of {pad['name']} is not between the pad and the {pad['side']} die edge")
        wanted = pad["label"] if pad["class"] == "POWER" else next(
            (pins[port]["net"] for port in pad["ports"] if port in pins), None)
        if wanted not in pad["bond_nets"]:
            problems.append(f"bond pad of {pad['name']} is on {', '.join(pad['bond_nets']) or 'no net'}, "
                            f"not on {wanted or 'the pad net'}")
    check("every pad has its bond pad", problems)

    paired = {f"IO_BOND_{name}" for name in pads}
    check("every bond pad belongs to a pad",
          [f"{name} has no pad" for name in sorted(plan["bonds"]) if name not in paired])

    # Ports and their pads
    supplies = sorted({pad["label"] for pad in pads.values() if pad["class"] == "POWER"} - {UNKNOWN})
    problems = [f"supply {supply} has no port" for supply in supplies if supply not in pins]
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            owners = [pad for pad in pads.values() if pad["class"] == "POWER" and pad["label"] == name]
        else:
            owners = [pad for pad in pads.values() if name in pad["ports"]]
            if len(owners) != 1:
                problems.append(f"port {name} has {len(owners)} pads")
                continue
        used = []
        for shapes in pin["ports"]:
            under = [pad for pad in owners if pad["bond"] and all(
                inside((x / units, y / units), pad["bond"]) for x, y in shapes)]
            if len(under) != 1:
                x, y = shapes[0]
                problems.append(f"port {name} at ({x / units:.3f}, {y / units:.3f}) "
                                f"lies on {len(under)} of its bond pads")
            used += under
        if pin["use"] in ("POWER", "GROUND"):
            bare = sorted(pad["name"] for pad in owners if pad not in used)
            if bare:
                problems.append(f"port {name} has no shape on the bond pads of {', '.join(bare)}")
    check("every port has exactly one pad", problems)

    problems = []
    for pad in sorted(pads.values(), key=lambda pad: pad["name"]):
        if pad["label"] == UNKNOWN:
            what = f"cell {pad['cell']}" if pad["class"] == "POWER" else f"{len(pad['ports'])} ports"
            problems.append(f"{pad['name']} ({pad['side']} {pad['order']}) has {what}")
    check("every pad carries one port or supply", problems)

    problems = []
    for pad in sorted(pads.values(), key=lambda pad: pad["name"]):
        if pad["class"] == "POWER" or pad["label"] not in pins:
            continue
        direction = pins[pad["label"]]["direction"]
        if pad["class"] != "INOUT" and pad["class"] != direction:
            problems.append(f"{pad['label']} is {direction.lower()} on {pad['cell']} ({pad['class'].lower()})")
    check("pad cells match port directions", problems)

    # Supplies
    problems = []
    for side in SIDES:
        labels = [pad["label"] for pad in on_side(side)]
        for supply in ("VDD", "VSS"):
            if supply not in labels:
                problems.append(f"no {supply} pad on the {side} side")
    check("a core supply pair on every side", problems)

    counts = {supply: sum(1 for pad in pads.values() if pad["label"] == supply) for supply in SUPPLY_COUNTS}
    for rule, pair in (("six VDD and six VSS pads", ("VDD", "VSS")),
                       ("four IOVDD and four IOVSS pads", ("IOVDD", "IOVSS"))):
        check(rule, [f"{counts[supply]} {supply}, not {SUPPLY_COUNTS[supply]}"
                     for supply in pair if counts[supply] != SUPPLY_COUNTS[supply]])

    # Sides of the signal ports
    for side, rule, belongs in SIDE_RULES:
        ports = [name for name, pin in sorted(pins.items())
                 if pin["use"] not in ("POWER", "GROUND") and belongs(name)]
        problems = [] if ports else ["no such port in the DEF"]
        for port in ports:
            found = [pad for pad in pads.values() if port in pad["ports"]]
            for pad in found:
                if pad["side"] != side:
                    problems.append(f"{port} on the {pad['side']} side ({pad['name']})")
        check(rule, problems)

    # Order of each side, as the specification lists it
    for side in SIDES:
        found = [pad["label"] for pad in on_side(side)]
        wanted = table[side]["pads"]
        problems = []
        if len(found) != len(wanted):
            problems.append(f"{len(found)} pads, not {len(wanted)}")
        problems += [f"{order}: {have}, not {want}" for order, (have, want) in enumerate(zip(found, wanted), 1)
                     if have != want]
        check(f"{side} side in order from the {corner_name(side, table[side]['start'])} corner", problems)
    return results


def corner_name(side, start):
    if side in ("west", "east"):
        return f"{start}-{side}"
    return f"{side}-{start}"


def pitch(pads):
    centres = [pad["bond_centre"] for pad in pads if pad["bond"]]
    gaps = [abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(centres, centres[1:])]
    return min(gaps) if gaps else None


def table_rst(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_report(path, args, plan, table, results):
    die = plan["die"]
    run = args.run or "not named"
    broken = [rule for rule, problems in results if problems]
    summary = (
        f"The tables give the {len(plan['pads'])} pads of ``beguinet`` as they are placed in "
        f"``{args.def_file}`` (layout run: {run}). Coordinates are in um from the lower-left corner of the "
        f"die, which is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, and give the centre of each bond "
        "pad. Each side is counted from the corner at which the floorplan table of the *Beguinet-IEC "
        "specification* starts it.")
    lines = [
        f".. Generated by scripts/pad_plan.py from {args.def_file}, layout run: {run}.",
        "   Run make pad-plan to rebuild it, because edits by hand are lost.",
        "",
        "Pad plan",
        "========",
        "",
        *textwrap.wrap(summary, 78),
        "",
        "Sides",
        "-----",
        "",
    ]
    rows = []
    for side in SIDES:
        placed = sorted((pad for pad in plan["pads"].values() if pad["side"] == side), key=lambda pad: pad["order"])
        least = pitch(placed)
        rows.append((side, len(placed), corner_name(side, table[side]["start"]),
                     f"{least:.3f}" if least is not None else "--"))
    lines += table_rst(("side", "pads", "counted from", "least bond pad pitch, um"), rows)
    lines += ["", "Rules", "-----", ""]
    verdict = f"breaks {len(broken)} of the {len(results)}" if broken else f"keeps all {len(results)}"
    lines += [f"The pad ring {verdict} rules below.", ""]
    rows = [(rule, "FAIL: " + "; ".join(problems) if problems else "pass") for rule, problems in results]
    lines += table_rst(("rule", "result"), rows)
    lines += ["", "Pads", "----", ""]
    rows = []
    for side in SIDES:
        placed = sorted((pad for pad in plan["pads"].values() if pad["side"] == side), key=lambda pad: pad["order"])
        for pad in placed:
            x, y = pad.get("bond_centre", (None, None))
            label = f"``{pad['label']}``" if pad["label"] != UNKNOWN else UNKNOWN
            rows.append((side, pad["order"], pad["cell"], label,
                         f"{x:.3f}" if x is not None else "--", f"{y:.3f}" if y is not None else "--"))
    lines += table_rst(("side", "order", "pad cell", "net or port", "x, um", "y, um"), rows)
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def plant_faults(args, plan, design, masters):
    """Write a copy of the DEF with two pads of different sides swapped and an IOVDD pad made a signal pad."""
    pads = plan["pads"]

    def first(side, test):
        found = sorted((pad for pad in pads.values() if pad["side"] == side and test(pad)),
                       key=lambda pad: pad["order"])
        if not found:
            raise ReadError(f"no pad to plant a fault on at the {side} side")
        return found[0]

    west = first("west", lambda pad: pad["class"] != "POWER" and pad["label"] != UNKNOWN)
    south = first("south", lambda pad: pad["class"] != "POWER" and pad["label"] != UNKNOWN)
    iovdd = first("north", lambda pad: pad["label"] == "IOVDD")
    signal_cell = sorted(name for name, master in masters.items() if master["class"] == "PAD INPUT")[0]

    # Swap the pads, their bond pads and their port shapes
    components = design["components"]
    moves = {}
    for one, other in ((west["name"], south["name"]), (south["name"], west["name"])):
        for prefix in ("", "IO_BOND_"):
            target = components[prefix + other]
            moves[prefix + one] = (target["x"], target["y"], target["orient"])
    units = design["units"]
    shifts = {}
    for one, other in ((west, south), (south, west)):
        shifts[one["label"]] = tuple(round((b - a) * units) for a, b in zip(one["bond_centre"], other["bond_centre"]))

    section = None
    pin = None
    planted = set()
    with open(args.def_file, errors="replace") as source, open(args.plant_faults, "w") as copy:
        for line in source:
            text = line.strip()
            words = text.split()
            if words[:1] in (["COMPONENTS"], ["PINS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"]:
                name = words[1].replace("\\", "")
                if name in moves:
                    x, y, orient = moves[name]
                    line, count = re.subn(r"\( -?\d+ -?\d+ \) \w+", f"( {x} {y} ) {orient}", line, count=1)
                    if count:
                        planted.add(name)
                if name == iovdd["name"] and f" {words[2]} " in line:
                    line = line.replace(f" {words[2]} ", f" {signal_cell} ", 1)
                    planted.add(name)
            elif section == "PINS":
                if words[:1] == ["-"]:
                    pin = words[1]
                if pin in shifts:
                    dx, dy = shifts[pin]
                    line, count = re.subn(
                        r"(\+ (?:PLACED|FIXED|COVER) )\( (-?\d+) (-?\d+) \)",
                        lambda match: f"{match.group(1)}( {int(match.group(2)) + dx} {int(match.group(3)) + dy} )",
                        line)
                    if count:
                        planted.add(pin)
            copy.write(line)

    wanted = set(moves) | {iovdd["name"]} | set(shifts)
    if planted != wanted:
        raise ReadError(f"could not plant on {', '.join(sorted(wanted - planted))}")
    print(f"pad plan: planted swap of {west['label']} ({west['name']}, west {west['order']}) "
          f"and {south['label']} ({south['name']}, south {south['order']})")
    print(f"pad plan: planted signal cell {signal_cell} on IOVDD pad {iovdd['name']} (north {iovdd['order']})")
    print(f"pad plan: wrote {args.plant_faults}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the chip")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--run", default="", help="name of the layout run")
    parser.add_argument("--out", help="pad plan to write")
    parser.add_argument("--plant-faults", metavar="COPY", help="write a copy of the DEF with planted faults and stop")
    args = parser.parse_args()

    try:
        print(f"pad plan: reading {args.spec}", flush=True)
        table = read_pad_table(args.spec)
        settings = read_settings(args.settings)
        masters = read_lef([settings["io_lef"], settings["bondpad_lef"]])
        print(f"pad plan: reading {args.def_file}", flush=True)
        design = read_def(args.def_file, set(masters))
        plan = build_plan(design, masters, settings, table)
        print(f"pad plan: {len(plan['pads'])} pads, {len(plan['bonds'])} bond pads, {len(design['pins'])} pins",
              flush=True)
        if args.plant_faults:
            plant_faults(args, plan, design, masters)
            return 0
    except (OSError, ReadError, ValueError, KeyError, IndexError, subprocess.CalledProcessError) as error:
        print(f"FAIL: the pad plan cannot be made: {error}")
        print("pad plan: FAIL")
        return 1

    results = check_plan(plan, design, masters, table)
    if args.out:
        write_report(args.out, args, plan, table, results)
        print(f"pad plan: wrote {args.out}")
    broken = sum(1 for _, problems in results if problems)
    print(f"pad plan: {'FAIL, ' + str(broken) + ' of ' + str(len(results)) + ' rules broken' if broken else 'PASS'}")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
