#!/usr/bin/env python3
"""Core supply IR drop report."""

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import textwrap
import zlib

import numpy as np

from em_check import (InputError, judged_layout, number, read_solver_script, rst_table, run_name, same_run,
                      source_note)

# The current file and the solver's log give three or four digits
PRINTED = 0.01
PIXEL_UM = 8.0


def read_run_log(path):
    """Total power and worst drop that the solver printed for one net."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    text = open(path).read()
    figures = {}
    for key, label, unit in (("power", "Total power", "W"), ("supply", "Supply voltage", "V"),
                             ("worst", "Worstcase IR drop", "V")):
        found = re.search(label + r"\s*:\s*(\S+) " + unit, text)
        if not found:
            raise InputError(f"{path} has no line '{label}'")
        figures[key] = float(found.group(1))
    return figures


def read_layout(path, nets):
    """Die, core rows, placed components and the pins that each supply net joins, from the DEF."""
    dbu, die = None, None
    rows, placed, joined = [], {}, {net: set() for net in nets}
    section, statement, current = None, [], None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[index]) for index in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                 int(words[11]), int(words[12])))
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if status in words:
                        index = words.index(status)
                        placed[words[1].replace("\\", "")] = (words[2], int(words[index + 2]), int(words[index + 3]))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    current = words[1] if words[1] in joined else None
                    statement = words[2:]
                elif current:
                    statement += words
                if current and ("+" in statement or ";" in statement):
                    end = min(statement.index(mark) for mark in ("+", ";") if mark in statement)
                    head = statement[:end]
                    joined[current] |= {head[index + 1].replace("\\", "") for index, word in enumerate(head)
                                        if word == "(" and head[index + 1] not in ("PIN", "*")}
                    current = None
    if dbu is None or die is None or not rows or not placed:
        raise InputError(f"{path} lacks its units, die area, rows or components")
    # Take the row height from the pitch of the rows, which DEF does not state
    heights = sorted({row[1] for row in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:])) if len(heights) > 1 else 0
    core = (min(row[0] for row in rows), heights[0],
            max(row[0] + row[2] * row[4] for row in rows), heights[-1] + pitch)
    return {"dbu": dbu, "die": [value / dbu for value in die], "core": [value / dbu for value in core],
            "placed": placed, "joined": joined}


def feed_currents(path, boxes):
    """Current that leaves each feed point's footprint, on any layer.

    The solver ties every layer under a bond pad together through the pad's
    own pin, and those ties carry no entry in the current file. So a pad's
    current is taken as the sum over the segments that cross the edge of its
    footprint, whatever their layer, and not over the feed layer alone.
    """
    totals = [0.0] * len(boxes)
    segments = 0
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        if not header:
            raise InputError(f"{path} is empty")
        columns = ["Node0 X location", "Node0 Y location", "Node1 X location", "Node1 Y location", "Current"]
        missing = [name for name in columns if name not in header]
        if missing:
            raise InputError(f"{path}: the header lacks {', '.join(missing)}")
        positions = [header.index(name) for name in columns]
        for line, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                x0, y0, x1, y1, current = (number(path, line, row[position]) for position in positions)
            except IndexError:
                raise InputError(f"{path}:{line}: {len(row)} fields, {len(header)} expected") from None
            segments += 1
            for index, (left, bottom, right, top) in enumerate(boxes):
                inside0 = left <= x0 <= right and bottom <= y0 <= top
                inside1 = left <= x1 <= right and bottom <= y1 <= top
                if inside0 != inside1:
                    totals[index] += abs(current)
    if not segments:
        raise InputError(f"{path} holds no rows")
    return totals, segments


def read_pins(path):
    names, places, voltages = [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        if not header:
            raise InputError(f"{path} is empty")
        columns = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        missing = [name for name in columns if name not in header]
        if missing:
            raise InputError(f"{path}: the header lacks {', '.join(missing)}")
        positions = [header.index(name) for name in columns]
        for line, row in enumerate(reader, 2):
            if not row:
                continue
            try:
                instance, terminal, layer, x, y, volts = (row[position].strip() for position in positions)
            except IndexError:
                raise InputError(f"{path}:{line}: {len(row)} fields, {len(header)} expected") from None
            names.append((instance.replace("\\", ""), terminal, layer))
            places.append((number(path, line, x), number(path, line, y)))
            voltages.append(number(path, line, volts))
    if not names:
        raise InputError(f"{path} holds no rows")
    return names, np.array(places), np.array(voltages)


def side_of(x, y, die):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def record_figures(path):
    """Power and drop that the run recorded, in mW and mV per net."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing, so the run has not finished")
    record = json.load(open(path))
    figures = record.get("figures", {})
    for name in ("power_mw", "pad_power_mw"):
        if name not in figures:
            raise InputError(f"{path} gives no {name}")
    drops = {}
    for item in record.get("checks", {}).get("ir", {}).get("items", []):
        found = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.search(r"([\d.]+) mV", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    return figures["power_mw"], figures["pad_power_mw"], drops


def agree(first, second, tolerance):
    return abs(first - second) <= tolerance * max(abs(first), abs(second), 1e-12)


# Drop map

FONT = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "06081e1111110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", ".": "00000000000c0c", " ": "00000000000000",
    "m": "00001a15151515", "V": "11111111110a04", "D": "1c12111111121c", "S": "0f10100e01011e",
}
VIRIDIS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
LEVELS = 64


def glyph_rows(char):
    code = FONT[char]
    return [int(code[index:index + 2], 16) for index in range(0, 14, 2)]


def draw_text(image, text, left, top, colour, scale=2):
    for position, char in enumerate(text):
        for row, bits in enumerate(glyph_rows(char)):
            for column in range(5):
                if bits & (0x10 >> column):
                    x = left + (position * 6 + column) * scale
                    y = top + row * scale
                    image[y:y + scale, x:x + scale] = colour


def ramp():
    colours = []
    for level in range(LEVELS):
        where = level / (LEVELS - 1) * (len(VIRIDIS) - 1)
        low = min(int(where), len(VIRIDIS) - 2)
        part = where - low
        colours.append(tuple(round(a + (b - a) * part) for a, b in zip(VIRIDIS[low], VIRIDIS[low + 1])))
    return colours


def write_png(path, image, palette):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(path, core, rails):
    """Worst drop in each 8 um square of the core, one panel per rail, on one colour scale."""
    white, grey, black, first = 0, 1, 2, 3
    palette = [(255, 255, 255), (215, 215, 215), (0, 0, 0)] + ramp()
    columns = math.ceil((core[2] - core[0]) / PIXEL_UM)
    rows = math.ceil((core[3] - core[1]) / PIXEL_UM)

    # Take the worst pin of each square, leaving the pads' pins outside the core
    panels = []
    for net, places, drops in rails:
        worst = np.full((rows, columns), -1.0)
        column = np.floor((places[:, 0] - core[0]) / PIXEL_UM).astype(int)
        row = rows - 1 - np.floor((places[:, 1] - core[1]) / PIXEL_UM).astype(int)
        keep = (column >= 0) & (column < columns) & (row >= 0) & (row < rows)
        np.maximum.at(worst, (row[keep], column[keep]), drops[keep])
        panels.append((net, worst))
    low_mv = math.floor(min(float(worst[worst >= 0].min()) for _, worst in panels) * 2) / 2
    high_mv = math.ceil(max(float(worst.max()) for _, worst in panels) * 2) / 2

    margin, gap, title = 12, 24, 24
    width = 2 * margin + len(rails) * columns + (len(rails) - 1) * gap
    height = margin + title + rows + 16 + 12 + 6 + 14 + margin
    image = np.full((height, width), white, dtype=np.uint8)
    for index, (net, worst) in enumerate(panels):
        left = margin + index * (columns + gap)
        level = (worst - low_mv) / max(high_mv - low_mv, 0.5) * (LEVELS - 1)
        level = np.clip(np.round(level), 0, LEVELS - 1).astype(np.uint8) + first
        image[margin + title:margin + title + rows, left:left + columns] = np.where(worst < 0, grey, level)
        draw_text(image, net, left, margin, black)

    # Draw the colour bar and its ends
    bar_top = margin + title + rows + 16
    bar = np.linspace(0, LEVELS - 1, width - 2 * margin).round().astype(np.uint8) + first
    image[bar_top:bar_top + 12, margin:width - margin] = bar
    draw_text(image, f"{low_mv:.1f} mV", margin, bar_top + 18, black)
    label = f"{high_mv:.1f} mV"
    draw_text(image, label, width - margin - len(label) * 12 + 2, bar_top + 18, black)
    write_png(path, image, palette)
    return (low_mv, high_mv), (columns, rows)


# Report

def paragraph(text):
    return textwrap.wrap(text, width=78, break_on_hyphens=False) + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", help="folder of a whole sign-off run")
    parser.add_argument("--ir", help="folder of its IR files, by default ir/ in the run folder")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout that the run judged")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="power over the peak workload's that the limit holds at")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="static drop allowed on each rail, in % of the supply")
    parser.add_argument("--report", help="excerpt to write")
    parser.add_argument("--picture", help="drop map to write (PNG)")
    parser.add_argument("--run", default="", help="name of the sign-off run, for the report")
    args = parser.parse_args()
    folder = args.ir or os.path.join(args.signoff_dir, "ir")
    failures = []

    try:
        source, layout_digest = judged_layout(args.signoff_dir, args.def_file)
        print(f"ir report: {args.def_file} is the layout that {args.signoff_dir} judged (sha256 {layout_digest[:16]})")
        powers = same_run(args.signoff_dir, folder, args.nets)
        print(f"ir report: the IR files in {folder} were solved with the instance powers of {powers}")
        power_mw, pad_power_mw, recorded_drops = record_figures(os.path.join(args.signoff_dir, "report.json"))
        layout = read_layout(args.def_file, args.nets)
        core, die = layout["core"], layout["die"]
        print(f"ir report: core ({core[0]:.2f} {core[1]:.2f}) ({core[2]:.2f} {core[3]:.2f}) in {args.def_file}")

        rails, pads, maps = [], [], []
        for net in args.nets:
            volts, sources, watts = read_solver_script(os.path.join(folder, f"{net}.tcl"))
            logged = read_run_log(os.path.join(folder, f"{net}.log"))
            load_mw = sum(watts.values()) * 1000
            load_ma = load_mw / volts

            # Worst drop at a cell pin
            voltage_path = os.path.join(folder, f"{net}.voltage.csv")
            names, places, voltages = read_pins(voltage_path)
            drops = np.abs(voltages - logged["supply"]) * 1000
            worst_mv = float(drops.max())
            tied = np.flatnonzero(drops >= worst_mv - 1e-9)
            pick = max(tied, key=lambda index: (watts.get(names[index][0], 0.0), -index))
            instance, terminal, layer = names[pick]
            x, y = places[pick]
            print(f"ir report: {net}: {len(names)} pins in {voltage_path}, worst drop {worst_mv:.3f} mV "
                  f"at {instance}/{terminal} ({x:.3f} {y:.3f}) on {layer}, {len(tied)} pins at that drop")
            if not agree(worst_mv, logged["worst"] * 1000, PRINTED):
                failures.append(f"{net}: the worst drop of the pins, {worst_mv:.3f} mV, is not the solver's "
                                f"{logged['worst'] * 1000:.3f} mV")
            if net not in recorded_drops:
                failures.append(f"{net}: the run recorded no drop of the net")
            elif not agree(worst_mv, recorded_drops[net], PRINTED):
                failures.append(f"{net}: the worst drop of the pins, {worst_mv:.3f} mV, is not the "
                                f"{recorded_drops[net]:.2f} mV that the run recorded")
            if not agree(load_mw, logged["power"] * 1000, PRINTED):
                failures.append(f"{net}: the instance powers add up to {load_mw:.3f} mW and the solver "
                                f"reports {logged['power'] * 1000:.1f} mW")
            if not agree(load_mw, power_mw - pad_power_mw, 0.002):
                failures.append(f"{net}: the instance powers add up to {load_mw:.3f} mW, but the run recorded "
                                f"{power_mw:.3f} mW with {pad_power_mw:.3f} mW in the pads")
            scaled_pct = worst_mv * args.scale / (volts * 10)
            rails.append({"net": net, "volts": volts, "worst": worst_mv, "mean": float(drops.mean()), "where": (x, y),
                          "layer": layer, "pin": f"{instance}/{terminal}", "tied": len(tied), "scaled": scaled_pct,
                          "load_mw": load_mw, "load_ma": load_ma})
            maps.append((net, places, drops))
            if scaled_pct > args.limit_pct:
                failures.append(f"{net}: {worst_mv:.3f} mV at the peak workload is {scaled_pct:.3f}% of "
                                f"{volts} V at {args.scale} times its power, over {args.limit_pct}%")

            # Current of each feed point, named by the bond pad under it
            boxes = [tuple(value / layout["dbu"] for value in source_box[1:]) for source_box in sources]
            current_path = os.path.join(folder, f"{net}.current.csv")
            totals, segments = feed_currents(current_path, boxes)
            print(f"ir report: {net}: {segments} segments in {current_path}, {len(boxes)} feed points, "
                  f"{sum(totals) * 1000:.3f} mA fed against {load_ma:.3f} mA drawn")
            for box, total in zip(boxes, totals):
                corner = (round(box[0] * layout["dbu"]), round(box[1] * layout["dbu"]))
                over = [name for name in layout["joined"][net]
                        if name in layout["placed"] and layout["placed"][name][1:] == corner]
                if len(over) != 1:
                    failures.append(f"{net}: the feed point ({box[0]:.3f} {box[1]:.3f}) ({box[2]:.3f} {box[3]:.3f}) "
                                    f"lies on {len(over)} pads of the net in {args.def_file}")
                middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                pads.append({"net": net, "pad": over[0] if len(over) == 1 else "--", "middle": middle,
                             "side": side_of(*middle, die), "current": total * 1000, "share": total * 1000 / load_ma})
            if not agree(sum(totals) * 1000, load_ma, PRINTED):
                failures.append(f"{net}: the feed points give {sum(totals) * 1000:.3f} mA, but the cells draw "
                                f"{load_ma:.3f} mA ({load_mw:.3f} mW at {volts} V)")
    except (InputError, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL: {error}")
        print("ir report: FAIL, the report could not be made")
        return 1

    for rail in rails:
        print(f"ir report: {rail['net']}: {rail['worst']:.3f} mV ({100 * rail['worst'] / (rail['volts'] * 1000):.3f}%) "
              f"at the peak workload, {rail['scaled']:.3f}% at {args.scale} times its power, limit {args.limit_pct}%")
    sides = ["west", "south", "east", "north"]
    pads.sort(key=lambda pad: (args.nets.index(pad["net"]), sides.index(pad["side"]), pad["middle"]))
    for pad in pads:
        print(f"ir report: {pad['net']}: {pad['pad']} ({pad['side']}) feeds {pad['current']:.3f} mA")

    scale = None
    if args.picture:
        scale, size = drop_map(args.picture, core, maps)
        print(f"ir report: wrote {args.picture}, {size[0]} by {size[1]} squares of {PIXEL_UM:.0f} um per rail, "
              f"{scale[0]:.1f} to {scale[1]:.1f} mV, {os.path.getsize(args.picture)} bytes")
    if args.report:
        write_report(args, folder, source, layout_digest, power_mw, pad_power_mw, rails, pads, scale, failures)
        print(f"ir report: wrote {args.report}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"ir report: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def write_report(args, folder, source, layout_digest, power_mw, pad_power_mw, rails, pads, scale, failures):
    volts = rails[0]["volts"]
    lines = [".. " + line for line in textwrap.wrap(
        f"Generated by scripts/ir_report.py from sign-off run {run_name(args)} and DEF {args.def_file}"
        f" (sha256 {layout_digest[:16]}), the layout that run judged. "
        + source_note(args.signoff_dir, source, layout_digest), width=75, break_on_hyphens=False)]
    lines += [
        "",
        "IR drop at the peak workload",
        "============================",
        "",
    ]
    lines += paragraph(
        f"The figures come from the static IR analysis of sign-off run ``{args.signoff_dir}`` (files in"
        f" ``{folder}``) on the layout of ``{args.def_file}``, the layout that the run judged."
        f" The run measured {power_mw:.2f} mW at the peak workload, of which {pad_power_mw:.2f} mW is in the"
        f" pads and {rails[0]['load_mw']:.2f} mW, or {rails[0]['load_ma']:.2f} mA at {volts} V, is drawn from"
        " the core grid.")
    lines += paragraph(
        f"The limit is {args.limit_pct}% of the supply on each rail at {args.scale} times the peak power. Static"
        f" drop scales with current, so each drop below is multiplied by {args.scale} before it is compared"
        f" with the limit. The drop is that of the cell supply pins.")
    header = ("rail", "worst mV", "% of supply", "x um", "y um", "layer", "pin", f"x {args.scale} %",
              "limit %", "result")
    lines += rst_table(header, [(rail["net"], f"{rail['worst']:.3f}", f"{100 * rail['worst'] / (volts * 1000):.3f}",
                                 f"{rail['where'][0]:.3f}", f"{rail['where'][1]:.3f}", rail["layer"],
                                 f"``{rail['pin']}``", f"{rail['scaled']:.3f}", f"{args.limit_pct:.1f}",
                                 "pass" if rail["scaled"] <= args.limit_pct else "FAIL") for rail in rails])
    lines += [""]
    for rail in rails:
        lines += paragraph(f"On {rail['net']}, {rail['tied']} pins share the worst drop, and the mean drop of"
                           f" all pins is {rail['mean']:.3f} mV. The pin listed draws the most power of those.")

    lines += ["Supply pads", "-----------", ""]
    lines += paragraph(
        "Each core supply pad feeds the grid through its bond pad. Its current is the sum over the segments of"
        " the current file that cross the edge of the bond pad, on any layer.")
    rows = [(pad["net"], f"``{pad['pad']}``", pad["side"], f"{pad['middle'][0]:.1f}", f"{pad['middle'][1]:.1f}",
             f"{pad['current']:.3f}", f"{100 * pad['share']:.1f}%") for pad in pads]
    lines += rst_table(("rail", "bond pad", "side", "x um", "y um", "mA", "share"), rows)
    lines += [""]
    for rail in rails:
        fed = sum(pad["current"] for pad in pads if pad["net"] == rail["net"])
        lines += paragraph(f"The {rail['net']} pads feed {fed:.3f} mA together, against {rail['load_ma']:.3f} mA"
                           " that the cells draw.")

    if args.picture:
        lines += ["Drop map", "--------", ""]
        lines += paragraph(
            f"``{args.picture}`` shows the worst drop of the cell pins in each {PIXEL_UM:.0f} um square of the"
            f" core, north up, one panel per rail on one colour scale from {scale[0]:.1f} mV (dark blue) to"
            f" {scale[1]:.1f} mV (yellow). Grey squares hold no cell supply pin, such as those of the SRAMs and"
            " the monitor keep-out.")
        lines += [f".. image:: {os.path.basename(args.picture)}", ""]

    lines += [f"Result: **{'FAIL' if failures else 'PASS'}**", ""]
    for failure in failures:
        lines.append(f"- {failure}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    sys.exit(main())
