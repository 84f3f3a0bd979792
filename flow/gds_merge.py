"""GDS merge of the final DEF"""

import argparse
import os
import re
import sys
import time
from collections import Counter

import klayout.db as db

# Layers of the kit (GDS layer, datatype)
BOUNDARY = (189, 4)  # prBoundary.boundary, the outline that the kit's cells carry
CUT_LAYERS = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
METAL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                "TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, LABEL = 0, 2, 25

ROUTING_KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP", "+", ";", "(", ")", "*"}


def log(message):
    print(f"gds_merge: {message}", flush=True)


def parse_def(path):
    """Return the design name, the masters of the components, and the via
    references of the routing, counted for signal and supply nets apart."""
    design = None
    masters = Counter()
    vias = {"NETS": Counter(), "SPECIALNETS": Counter()}
    section = None
    previous = None  # token before the current one, inside a routing section
    pending_via = None
    skip_mask = False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            head = stripped.split(None, 1)[0]
            if section is None:
                if head == "DESIGN":
                    design = stripped.split()[1]
                elif head in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = head
                    previous = None
                continue
            if head == "END" and stripped.split()[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                if head == "-":
                    masters[stripped.split()[2]] += 1
                continue
            # Routing: a via name follows a point, with an optional MASK n
            # before it and an optional DO x BY y STEP dx dy after it.
            tokens = stripped.split()
            i = 0
            while i < len(tokens):
                token = tokens[i]
                if pending_via is not None:
                    if token == "DO" and i + 3 < len(tokens) and tokens[i + 2] == "BY":
                        vias[section][pending_via] += int(tokens[i + 1]) * int(tokens[i + 3]) - 1
                    pending_via = None
                if skip_mask:
                    skip_mask = False
                    previous = ")"
                    i += 1
                    continue
                if previous == ")" and token == "MASK":
                    skip_mask = True
                elif previous == ")" and token not in ROUTING_KEYWORDS and not token.startswith("(") \
                        and not re.fullmatch(r"-?\d+", token) and token not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    vias[section][token] += 1
                    pending_via = token
                previous = token if token != "MASK" else ")"
                i += 1
    return design, masters, vias


def read_lef_macro(path, name):
    """Return size, pins (name -> [(layer, box)]) and obstructions of a macro."""
    text = open(path).read()
    match = re.search(r"^\s*MACRO\s+%s\b(.*?)^\s*END\s+%s\b" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not match:
        raise SystemExit(f"gds_merge: FAIL: no MACRO {name} in {path}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
        shapes = []
        layer = None
        for statement in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", pin.group(2)):
            if statement.group(1):
                layer = statement.group(1)
            else:
                x0, y0, x1, y1 = (float(v) for v in statement.group(2).split())
                shapes.append((layer, db.DBox(x0, y0, x1, y1)))
        pins[pin.group(1)] = shapes
    return width, height, pins


def write_blackbox(lef, name, out_path):
    """Write the GDS cell of a black box from its LEF: the outline on the
    kit's boundary layer, and each pin's shapes on the metal and pin layers
    with its name as a label. No device layer, no obstruction."""
    width, height, pins = read_lef_macro(lef, name)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0, 0, width, height))
    count = 0
    for pin, shapes in pins.items():
        for layer, box in shapes:
            if layer not in METAL_LAYERS:
                raise SystemExit(f"gds_merge: FAIL: pin {pin} of {name} on unknown layer {layer}")
            number = METAL_LAYERS[layer]
            cell.shapes(layout.layer(number, DRAWING)).insert(box)
            cell.shapes(layout.layer(number, PIN)).insert(box)
            cell.shapes(layout.layer(number, LABEL)).insert(db.DText(pin, db.DTrans(box.center() - db.DPoint(0, 0))))
            count += 1
    os.makedirs(os.path.dirname(os.path.abspath(out_path)), exist_ok=True)
    layout.write(out_path)
    log(f"black box {name}: {width:g} x {height:g} um, {count} pin shapes, written to {out_path}")
    return out_path


def count_instances(cell):
    counts = Counter()
    for inst in cell.each_inst():
        counts[inst.cell_index] += inst.size() if inst.is_regular_array() else 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lyt", help="KLayout technology whose LEF/DEF reader options are taken")
    parser.add_argument("--map", required=True, help="layer map of the LEF/DEF reader")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells; the first one with a cell gives it")
    parser.add_argument("--blackbox", action="append", default=[], help="NAME=LEF of a cell without layout")
    parser.add_argument("--blackbox-dir", default=None, help="folder for the black boxes' generated GDS")
    args = parser.parse_args()
    start = time.time()

    design, masters, def_vias = parse_def(args.def_file)
    if design is None:
        raise SystemExit(f"gds_merge: FAIL: no DESIGN in {args.def_file}")
    for kind, label in (("NETS", "signal"), ("SPECIALNETS", "supply")):
        log(f"DEF {label} vias: {sum(def_vias[kind].values())} in {len(def_vias[kind])} kinds")
    log(f"DEF {design}: {sum(masters.values())} components of {len(masters)} masters "
        f"({time.time() - start:.1f} s)")

    # Reader options: the technology's, with absolute LEF and map paths
    if args.lyt:
        tech = db.Technology()
        tech.load(args.lyt)
        options = tech.load_layout_options
    else:
        options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    lefs = [os.path.abspath(lef) if os.path.isabs(lef) or os.path.exists(lef) else lef for lef in args.lef]
    for lef in lefs:
        if not os.path.exists(lef):
            # KLayout goes on without it; the via count below catches the loss
            log(f"WARNING: LEF {lef} not found")
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.dbu = 0.001

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(design)
    if top is None:
        raise SystemExit(f"gds_merge: FAIL: top cell {design} not read")
    log(f"read {args.def_file} ({time.time() - start:.1f} s)")
    # Drop the reader's layer names, so that the cells' GDS layers match
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0:
            raise SystemExit(f"gds_merge: FAIL: layer {info} of the DEF has no GDS number in {args.map}")
        layout.set_info(index, db.LayerInfo(info.layer, info.datatype))

    # Black boxes: their layout is written from their LEF
    blackboxes = {}
    gds_files = list(args.gds)
    for entry in args.blackbox:
        name, lef = entry.split("=", 1)
        folder = args.blackbox_dir or os.path.dirname(os.path.abspath(args.out))
        blackboxes[name] = write_blackbox(lef, name, os.path.join(folder, f"{name}.gds"))
        gds_files.insert(0, blackboxes[name])

    # The cells placed by the DEF, which take their layout from the GDS files.
    # VIA_ cells are the DEF's and LEF's vias, made by the reader.
    wanted = {}
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            wanted[cell.name] = cell
    missing_master = set(masters) - set(wanted)
    if missing_master:
        raise SystemExit(f"gds_merge: FAIL: masters without a cell after reading: {sorted(missing_master)[:10]}")

    filled = {}
    for path in gds_files:
        source = db.Layout()
        source.read(path)
        names = [name for name in wanted if name not in filled and source.cell(name) is not None]
        if not names:
            continue
        for name in names:
            wanted[name].clear()
        mapping = db.CellMapping()
        mapping.for_multi_cells_full(layout, [wanted[name].cell_index() for name in names],
                                     source, [source.cell(name).cell_index() for name in names])
        layers = db.LayerMapping()
        layers.create_full(layout, source)
        layout.copy_tree_shapes(source, mapping, layers)
        for name in names:
            filled[name] = path
        log(f"{len(names)} cells from {path}")
    unfilled = sorted(set(wanted) - set(filled))
    if unfilled:
        raise SystemExit(f"gds_merge: FAIL: {len(unfilled)} cells have no GDS: {', '.join(unfilled[:20])}")
    for name in wanted:
        if wanted[name].is_empty():
            raise SystemExit(f"gds_merge: FAIL: cell {name} is empty after the merge")

    # Via guard: every via of the DEF is in the top cell, with its cuts
    instances = count_instances(top)
    failures = {}  # via name -> what is wrong
    cut_totals = Counter()
    for kind, label in (("NETS", "signal"), ("SPECIALNETS", "supply")):
        for name, count in sorted(def_vias[kind].items()):
            cell = layout.cell("VIA_" + name)
            if cell is None:
                failures[name] = f"{label} via {name}: {count} in the DEF, none in the GDS"
                continue
            cuts = sum(cell.shapes(index).size() for index in
                       (layout.find_layer(number, DRAWING) for number in CUT_LAYERS.values())
                       if index is not None)
            if cuts == 0:
                failures[name] = f"{label} via {name}: no cut shapes in its cell"
    # The same via can serve signal and supply nets: compare the sum per kind
    all_expected = def_vias["NETS"] + def_vias["SPECIALNETS"]
    placed = 0
    for name, count in sorted(all_expected.items()):
        cell = layout.cell("VIA_" + name)
        got = instances.get(cell.cell_index(), 0) if cell is not None else 0
        placed += got
        if got != count and name not in failures:
            failures[name] = f"via {name}: {count} in the DEF, {got} in the GDS"
        if cell is not None:
            for layer, number in CUT_LAYERS.items():
                index = layout.find_layer(number, DRAWING)
                if index is not None:
                    cut_totals[layer] += cell.shapes(index).size() * got
    log(f"vias placed in the GDS: {placed} of {sum(all_expected.values())}; cut shapes: "
        + ", ".join(f"{layer} {cut_totals[layer]}" for layer in CUT_LAYERS))
    if failures:
        for failure in list(failures.values())[:20]:
            log(f"FAIL: {failure}")
        raise SystemExit(f"gds_merge: FAIL: {len(failures)} via kinds lost or miscounted; "
                         "is the technology LEF read (its path is counted from the DEF's folder in a .lyt)?")

    # One top cell, no orphans
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise SystemExit(f"gds_merge: FAIL: top cells {tops}, expected only {design}")

    options_out = db.SaveLayoutOptions()
    options_out.format = "GDS2"
    options_out.write_context_info = False
    layout.write(args.out, options_out)
    log(f"PASS: {len(filled)} cells merged, {placed} vias, written to {args.out} ({time.time() - start:.1f} s)")


if __name__ == "__main__":
    main()
