#!/usr/bin/env python3
"""Floorplan check of a placed Beguinet-IEC layout."""

import argparse
import re
import subprocess
import sys

SETTINGS = [
    "start_utilization", "keepout_size", "monitor_master", "macro_channel", "scan_chains",
    "scan_in_port", "routing_layers", "supply_pads", "cell_lef", "io_lef", "sram_lefs",
    "monitor_lef", "bondpad_lef", "pad_order_west", "pad_order_east", "pad_order_south",
    "pad_order_north",
]


def read_settings(path):
    """Source the flow settings in tclsh and take the values that the checks need."""
    script = f"source {path}\n" + "".join(f"puts \"{name}\\t[concat {{*}}${name}]\"\n" for name in SETTINGS)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.strip()
    return values


def read_lef_sizes(paths):
    """Return the class and size of each macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def read_def(path):
    """Return the die, rows, components and the instances on each net of a DEF."""
    design = {"die": None, "rows": [], "components": {}, "nets": {}, "units": 1000.0, "routed_layers": set()}
    section = None
    statement = ""
    for line in open(path, errors="replace"):
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = numbers[:4]
            elif text.startswith("ROW "):
                words = text.split()
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step))
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("SPECIALNETS"):
                section = "special"
            continue
        if text.startswith("END "):
            section = None
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if section == "components" and words[:1] == ["-"]:
            name = words[1].replace("\\", "")
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            design["components"][name] = {
                "master": words[2],
                "placed": place is not None,
                "x": float(place.group(2)) if place else 0.0,
                "y": float(place.group(3)) if place else 0.0,
                "orient": place.group(4) if place else "N",
            }
        elif section in ("nets", "special") and words[:1] == ["-"]:
            net = " ".join(words)
            design["nets"][words[1]] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net)
            ]
            if section == "nets":
                design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", net))
    return design


def outline(component, masters, units):
    """Return the box of a component in microns, its orientation taken into account."""
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x0 = component["x"] / units
    y0 = component["y"] / units
    return (x0, y0, x0 + width, y0 + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--chains", help="chain order written by the stitcher")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef_sizes(
        [settings["cell_lef"], settings["io_lef"], settings["monitor_lef"], settings["bondpad_lef"]]
        + settings["sram_lefs"].split()
    )
    print(f"check_floorplan: reading {args.def_file}", flush=True)
    design = read_def(args.def_file)
    units = design["units"]
    failures = []

    def check(ok, message):
        print(f"{'pass' if ok else 'FAIL'}: {message}", flush=True)
        if not ok:
            failures.append(message)

    core = (
        min(row[0] for row in design["rows"]) / units,
        min(row[1] for row in design["rows"]) / units,
        max(row[2] for row in design["rows"]) / units,
        max(row[1] for row in design["rows"]) / units + masters_row_height(masters),
    )
    die = [value / units for value in design["die"]]
    check(die[2] - die[0] == die[3] - die[1], f"die is square ({die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um)")

    # Starting utilization of cells and macros over the core, at the floorplan
    start = read_def(args.floorplan) if args.floorplan else design
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in start["components"].values():
        kind = masters.get(component["master"], {}).get("class", "")
        if kind.startswith("CORE") or kind.startswith("BLOCK"):
            width, height = masters[component["master"]]["size"]
            used += width * height
    target = float(settings["start_utilization"])
    check(abs(used / core_area - target) <= 0.01,
          f"starting utilization {100 * used / core_area:.1f}% against {100 * target:.0f}%")

    # Keep-out square at the north-east core corner, with the monitor alone
    size = float(settings["keepout_size"])
    keepout = (core[2] - size, core[3] - size, core[2], core[3])
    placed = {name: component for name, component in design["components"].items() if component["placed"]}
    intruders = [
        name for name, component in placed.items()
        if component["master"] != settings["monitor_master"]
        and component["master"] in masters
        and overlap(outline(component, masters, units), keepout)
    ]
    monitors = [
        name for name, component in placed.items()
        if component["master"] == settings["monitor_master"]
        and overlap(outline(component, masters, units), keepout)
    ]
    check(not intruders and len(monitors) == 1,
          f"keep-out holds the monitor alone ({len(monitors)} monitor, {len(intruders)} other cells"
          + (f", first {intruders[0]})" if intruders else ")"))

    # Pads on their sides, in the order of the specification
    supply = dict(zip(settings["supply_pads"].split()[0::2], settings["supply_pads"].split()[1::2]))
    pad_label = {}
    placed = {name: component for name, component in design["components"].items() if component["placed"]}
    for name, component in placed.items():
        for label, master in supply.items():
            if component["master"] == master:
                pad_label[name] = label
    io_cells = read_lef_sizes([settings["io_lef"]])
    for side in ("west", "east", "south", "north"):
        for port in settings[f"pad_order_{side}"].split():
            for inst, pin in design["nets"].get(port, []):
                if pin == "pad" and inst in placed and placed[inst]["master"] in io_cells:
                    pad_label[inst] = port
    sides = {"west": [], "east": [], "south": [], "north": []}
    for name, label in pad_label.items():
        box = outline(design["components"][name], masters, units)
        middle_x = (box[0] + box[2]) / 2
        middle_y = (box[1] + box[3]) / 2
        distance = {"west": middle_x - die[0], "east": die[2] - middle_x,
                    "south": middle_y - die[1], "north": die[3] - middle_y}
        side = min(distance, key=distance.get)
        sides[side].append((middle_x, middle_y, label))
    for side, pads in sides.items():
        if side in ("west", "east"):
            found = [label for _, _, label in sorted(pads, key=lambda pad: -pad[1])]
        else:
            found = [label for _, _, label in sorted(pads, key=lambda pad: pad[0])]
        expected = settings[f"pad_order_{side}"].split()
        first_wrong = next((index for index, pair in enumerate(zip(found, expected)) if pair[0] != pair[1]), None)
        check(found == expected, f"{side} pads in order ({len(found)} of {len(expected)}"
              + (f", first difference at {first_wrong}: {found[first_wrong]} for {expected[first_wrong]})"
                 if first_wrong is not None else ")"))

    # SRAM pins (south edge in N, north edge in FS) face the partner of a
    # stacked pair across their channel, or else the middle of the core
    channel = float(settings["macro_channel"])
    macros = {name: outline(component, masters, units) for name, component in placed.items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    cells = [outline(component, masters, units) for component in placed.values()
             if masters.get(component["master"], {}).get("class", "").startswith("CORE")]
    srams = {name: component for name, component in placed.items() if component["master"].startswith("RM_IHPSG13")}
    for name, component in sorted(srams.items()):
        box = macros[name]
        if component["orient"] not in ("N", "FS"):
            check(False, f"{name} pins face the logic (orientation {component['orient']})")
            continue
        facing = "south" if component["orient"] == "N" else "north"
        partners = [
            other for other, other_box in macros.items()
            if other in srams and other != name and other_box[0] < box[2] and box[0] < other_box[2]
            and max(other_box[1] - box[3], box[1] - other_box[3]) <= 3 * channel
        ]
        if partners:
            other_box = macros[partners[0]]
            wanted = "north" if other_box[1] >= box[3] else "south"
            reason = f"partner {partners[0]}"
        else:
            wanted = "north" if (box[1] + box[3]) / 2 < (core[1] + core[3]) / 2 else "south"
            reason = "middle of the core"
        if facing == "south":
            strip = (box[0], box[1] - channel, box[2], box[1])
        else:
            strip = (box[0], box[3], box[2], box[3] + channel)
        logic = sum(1 for cell in cells if overlap(strip, cell))
        check(facing == wanted, f"{name} pins face {facing} toward the {reason} ({logic} cells in front)")

    # Channels between macros
    names = sorted(macros)
    narrow = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macros[first], macros[second]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < channel:
                narrow.append(f"{first} and {second} at {gap:.1f} um")
    check(not narrow, f"channels between macros at least {channel:.0f} um"
          + (f" (first: {narrow[0]})" if narrow else ""))

    # Routing layers
    allowed = {f"Metal{index}" for index in range(1, 6)}
    check(settings["routing_layers"] == "Metal1-Metal5" and design["routed_layers"] <= allowed,
          f"signal routing on Metal1 to Metal5 (settings {settings['routing_layers']})")

    # Scan chains balanced within one flop, each from its own scan pad
    if args.chains:
        lengths = {}
        starts = {}
        chain = None
        for line in open(args.chains):
            words = line.split()
            if words[:1] == ["chain"]:
                chain = int(words[1])
                starts[chain] = words[2]
                lengths[chain] = 0
            elif words[:1] == ["flop"]:
                lengths[chain] += 1
        count = int(settings["scan_chains"])
        expected_starts = {index: settings["scan_in_port"] % index for index in range(count)}
        check(len(lengths) == count and max(lengths.values()) - min(lengths.values()) <= 1
              and starts == expected_starts,
              f"{count} scan chains balanced within one flop (lengths {sorted(lengths.values())})")

    print(f"check_floorplan: {len(failures)} failed", flush=True)
    return 1 if failures else 0


def masters_row_height(masters):
    """Height of the standard cell rows, from any core cell."""
    for master in masters.values():
        if master["class"].startswith("CORE") and master["size"][1] > 0:
            return master["size"][1]
    return 0.0


if __name__ == "__main__":
    sys.exit(main())
