"""Tiled fill of the sealed GDS"""

import argparse
import fnmatch
import os
import re
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import density  # noqa: E402

TILE = 96.0  # um; a multiple of every fill pitch below

# Fill patterns: name, filler layer, shape (w, h), lattice steps, origin
# offset, space to the layer's own shapes (um), margin to macros (um)
# Activ and GatPoly: one fill cell of an Activ:filler square of 3.6 um
# (AFil.a1, AFil.a: 1 to 5 um) under a GatPoly:filler square of 3.96 um that
# overlaps it by 0.18 um all round (GFil.j, GatPoly:filler end cap over
# Activ:filler), on a 4.8 um lattice: Activ squares 1.2 um apart (AFil.b
# 0.42), GatPoly squares 0.84 um apart (GFil.c 0.8).
FEOL_CELL = [((1, 22), (0.18, 0.18, 3.78, 3.78)), ((5, 22), (0.0, 0.0, 3.96, 3.96))]
FEOL_STEP = 4.8
FEOL_SPACE = 1.1  # AFil.c, GFil.d, GFil.e, GFil.f; covers AFil.c1, AFil.d and AFil.e

# Metal fill, in passes, each shape lying along the layer's routing
# direction (the technology LEF's): first 5 um bars, then 5 x 1 um and
# 2 x 1 um bars and 1 um squares in the gaps that the passes before left.
# Every pass lies on a lattice from the die's corner whose steps divide the
# tile, so that shapes of one pass keep their lattice's spacing everywhere,
# across tiles too (KLayout's own placement, fitted to each gap, brought
# shapes of neighbouring rows to 0.16 um). Shapes are 5 um long at most
# (MFil.a2), 1 um wide at least (MFil.a1) and 0.5 um apart at least (MFil.b
# 0.42), and keep METAL_SPACE from the layer's own shapes (MFil.c 0.42). The
# first pass is the normal one unless the whole layer would then end below
# TARGET_LOW (dense) or above TARGET_HIGH (light, and no gap passes), of
# the kit's global 35 to 60 %. Sizes and steps are (along, across) the
# routing direction.
PATTERNS = {
    "light": ((5.0, 2.0), (6.0, 4.0)),   # 41.7 % of free space
    "normal": ((5.0, 2.0), (6.0, 3.0)),  # 55.6 %
    "dense": ((5.0, 2.5), (6.0, 3.0)),   # 69.4 %
}
TARGET_LOW, TARGET_HIGH = 0.40, 0.56
GAP_PASSES = [((5.0, 1.0), (6.0, 1.5)), ((2.0, 1.0), (3.0, 1.5)), ((1.0, 1.0), (1.5, 1.5))]
PASS_MARGIN = 0.5  # from the shapes of the passes before
METAL_SPACE = 0.5
METALS = [
    # name, drawing layer, routing direction horizontal, space to the layer's shapes, margin to macros
    ("Metal1", 8, True, METAL_SPACE, 1.0),
    ("Metal2", 10, False, METAL_SPACE, 1.0),
    ("Metal3", 30, True, METAL_SPACE, 1.0),
    ("Metal4", 50, False, METAL_SPACE, 1.0),
    ("Metal5", 67, True, METAL_SPACE, 1.0),
]
# TopMetal fill: 5 to 10 um wide (TM1Fil.a, .a1), 3 um apart (TM1Fil.b),
# 3.5 um from TopMetal (TM1Fil.c 3.0), along the routing direction: 47 % of free space
TOP_METALS = [
    ("TopMetal1", 126, (5.0, 9.0), (8.0, 12.0), 3.5, 3.5),
    ("TopMetal2", 134, (9.0, 5.0), (12.0, 8.0), 3.5, 3.5),
]
TRANS = (26, 0)
TRANS_SPACE = {"FEOL": 1.1, "metal": 1.0, "top": 4.9}  # GFil.f, MFil.d, TM1Fil.d
NOFILL_FEOL = [(1, 23), (5, 23)]

# Track fill: drawn metal lines on the free routing tracks that the bars
# leave, where routing is too dense for a 1 um filler bar. Lines follow the
# DEF's tracks and keep 0.215 um from the layer's shapes (Mn.b 0.21), 0.245
# um from shapes over 0.39 um wide (Mn.e 0.24), 0.65 um from shapes over 10
# um wide (Mn.f 0.6) and 0.5 um from filler (MFil.c 0.42). They are 1 um
# long at least (Mn.d 0.144 um2). A second, narrower pass takes the tracks
# beside via pads, where the wider line does not fit.
TRACK_FILL = {"Metal2": (0.26, 0.20), "Metal3": (0.20,), "Metal4": (0.26, 0.20), "Metal5": (0.20,)}
TRACK_SPACE = 0.215
TRACK_WIDE = [(0.39, 0.245), (10.0, 0.65)]
TRACK_FILLER_SPACE = 0.5

# The I/O cells' LEFs obstruct every metal over the whole cell, while their
# layouts hold only 1 to 2 % of Metal2. On these layers fill enters the pad
# ring and keeps its spacing from the cells' drawn shapes instead.
PAD_RING_FILL = ("Metal2",)
PAD_METAL_MARGIN = 12.0
TRACK_MIN_LENGTH = 1.0
NO_METAL_FILLER = (160, 0)
EDGESEAL = (39, 0)
EDGESEAL_BOUNDARY = (39, 4)  # the die, as the seal ring step drew it


def log(message):
    print(f"fill: {message}", flush=True)


def settings_value(path, name):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+%s\s+(\S+)" % re.escape(name), line)
            if match:
                return match.group(1)
    raise SystemExit(f"fill: FAIL: {name} is not set in {path}")


def lef_obstructions(paths):
    """The obstructions of each macro of the LEFs: {macro: {layer: [DBox]}}."""
    result = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            obstructions = {}
            for block in re.finditer(r"^\s*OBS\b(.*?)^\s*END\b", macro.group(2), re.S | re.M):
                layer = None
                for statement in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.\s]+);", block.group(1)):
                    if statement.group(1):
                        layer = statement.group(1)
                    else:
                        x0, y0, x1, y1 = (float(v) for v in statement.group(2).split())
                        obstructions.setdefault(layer, []).append(db.DBox(x0, y0, x1, y1))
            result[macro.group(1)] = obstructions
    return result


def def_tracks(def_file):
    """The routing tracks of the DEF: {(layer, X or Y): (start, step)} in DEF units,
    in um."""
    units = 1000
    tracks = {}
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                break
            if len(words) >= 9 and words[0] == "TRACKS":
                tracks.setdefault((words[8], words[1]), (int(words[2]) / units, int(words[6]) / units))
            elif words and words[0] == "UNITS":
                units = int(words[3])
    missing = [name for name in TRACK_FILL if not any(key[0] == name for key in tracks)]
    if missing:
        raise SystemExit(f"fill: FAIL: no routing tracks for {', '.join(missing)} in {def_file}")
    return tracks


def def_keepout(def_file, monitor_master, keepout_size):
    """The keep-out square: the DEF's placement blockage around the monitor,
    checked against the square that floorplan.tcl derives from the monitor's
    place (flush with the core's north-east corner)."""
    units = 1000
    blockages = []
    monitor = None
    section = None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("SPECIALNETS", "NETS") and section is None:
                break  # the routing comes after the blockages and components
            elif words[0] in ("BLOCKAGES", "COMPONENTS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "BLOCKAGES" and "PLACEMENT" in words and "RECT" in words:
                numbers = [int(v) for v in re.findall(r"-?\d+", line.split("RECT", 1)[1])[:4]]
                blockages.append(db.DBox(*[v / units for v in numbers]))
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] == monitor_master:
                match = re.search(r"\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if not match:
                    raise SystemExit(f"fill: FAIL: the {monitor_master} instance is not placed on one line")
                monitor = (int(match.group(1)) / units, int(match.group(2)) / units, match.group(3))
    return blockages, monitor


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--in", dest="input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="file for the density table")
    parser.add_argument("--strict", action="store_true",
                        help="exit 1 when a density limit is broken (else the GDS is written and the failures printed)")
    parser.add_argument("--seal-margin", type=float, default=10.0, help="um from the seal ring's inner edge")
    parser.add_argument("--keepout-margin", type=float, default=5.0, help="um around the monitor's keep-out")
    parser.add_argument("--bondpad-margin", type=float, default=12.0,
                        help="um around bond pads (Pad.d1R recommends 11.2 to Activ)")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files, for the macros' obstructions (without, a macro keeps metal fill off its outline)")
    parser.add_argument("--stdcell-prefix", default="sg13g2_")
    parser.add_argument("--macro", action="append",
                        default=["sg13g2_IOPad*", "sg13g2_Corner", "sg13g2_Filler[0-9]*"],
                        help="cells with the stdcell prefix that are macros all the same (pad ring)")
    args = parser.parse_args()
    start = time.time()
    threads = max(1, min(args.threads, 4))

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    dbu = layout.dbu
    log(f"read {args.input}, top {top.name} ({time.time() - start:.1f} s)")

    # Die and seal ring
    ring_index = layout.find_layer(*EDGESEAL)
    if ring_index is None:
        raise SystemExit("fill: FAIL: no seal ring (EdgeSeal 39/0); run the seal ring step first")
    ring = db.Region(top.begin_shapes_rec(ring_index)).merged()
    inner = ring.holes()
    if inner.is_empty():
        raise SystemExit("fill: FAIL: the seal ring has no inside")
    frame = inner.sized(-round(args.seal_margin / dbu))
    boundary_index = layout.find_layer(*EDGESEAL_BOUNDARY)
    boundary = db.Region(top.begin_shapes_rec(boundary_index)) if boundary_index is not None else db.Region()
    die = (boundary.bbox() if not boundary.is_empty() else top.bbox()).to_dtype(dbu)
    log(f"die {die}, fill frame: seal ring inside less {args.seal_margin:g} um, "
        f"{frame.bbox().to_dtype(dbu)}")

    # Droop monitor keep-out
    monitor_master = settings_value(args.settings, "monitor_master")
    keepout_size = float(settings_value(args.settings, "keepout_size"))
    blockages, monitor = def_keepout(args.def_file, monitor_master, keepout_size)
    if monitor is None:
        raise SystemExit(f"fill: FAIL: no {monitor_master} in {args.def_file}")
    monitor_cell = layout.cell(monitor_master)
    if monitor_cell is None or monitor[2] != "N":
        raise SystemExit(f"fill: FAIL: {monitor_master} not in the layout, or not placed R0 as the floorplan does")
    size = monitor_cell.dbbox()
    core_x1, core_y1 = monitor[0] + size.right, monitor[1] + size.top
    derived = db.DBox(core_x1 - keepout_size, core_y1 - keepout_size, core_x1, core_y1)
    holding = [box for box in blockages if box.contains(db.DPoint(monitor[0], monitor[1]))]
    if holding:
        if len(holding) > 1 or abs(holding[0].left - derived.left) > 0.01 or abs(holding[0].bottom - derived.bottom) > 0.01 \
                or abs(holding[0].right - derived.right) > 0.01 or abs(holding[0].top - derived.top) > 0.01:
            raise SystemExit(f"fill: FAIL: the DEF's keep-out {holding} is not the derived {derived}")
        keepout = holding[0]
        source = "the DEF's blockage, which matches the monitor's place"
    else:
        keepout = derived
        source = "the monitor's place (no blockage in the DEF)"
    log(f"droop monitor keep-out {keepout} from {source}, grown by {args.keepout_margin:g} um")
    keepout_region = db.Region(keepout.enlarged(args.keepout_margin, args.keepout_margin).to_itype(dbu))

    # Cell outlines: every instance of the top but vias and the seal ring;
    # the macros' obstructions on each metal
    obstructions = lef_obstructions(args.lef)
    metal_names = [entry[0] for entry in METALS] + [entry[0] for entry in TOP_METALS]
    outlines = db.Region()
    macro_keepout = {name: db.Region() for name in metal_names}
    bondpads = db.Region()
    counts = {"cells": 0, "macros": 0, "without LEF": 0}
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA_") or name == "sealring":
            continue
        box = inst.bbox()
        outlines.insert(box)
        counts["cells"] += 1
        is_macro = not name.startswith(args.stdcell_prefix) or any(fnmatch.fnmatch(name, p) for p in args.macro)
        if not is_macro:
            continue
        counts["macros"] += 1
        if name.startswith("bondpad"):
            bondpads.insert(box)
        if name not in obstructions:
            counts["without LEF"] += 1
            for layer in metal_names:
                macro_keepout[layer].insert(box)
            continue
        trans = inst.dcplx_trans
        pad_ring = any(fnmatch.fnmatch(name, p) for p in args.macro)
        for layer, boxes in obstructions[name].items():
            if layer in macro_keepout and not (pad_ring and layer in PAD_RING_FILL):
                for obstruction in boxes:
                    macro_keepout[layer].insert((trans * obstruction).to_itype(dbu))
    outlines.merge()
    for region in macro_keepout.values():
        region.merge()
    log(f"{counts['cells']} cell outlines, {counts['macros']} of them macros and pads, "
        f"{counts['without LEF']} of those without a LEF ({time.time() - start:.1f} s)")

    def layers_of(pairs):
        return [index for index in (layout.find_layer(*pair) for pair in pairs) if index is not None]

    # Tiling processor: where each layer may take fill, tile by tile
    keep = []
    allowed = {}

    class Receiver(db.TileOutputReceiver):
        def __init__(self, name):
            self.name = name

        def put(self, ix, iy, tile, obj, dbu_, clip):
            if not obj.is_empty():
                allowed[(self.name, ix, iy)] = obj.dup()  # the processor frees obj

    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left, die.bottom)
    processor.tiles(int(-(-die.width() // TILE)), int(-(-die.height() // TILE)))
    processor.tile_border(6.0, 6.0)

    def add_input(name, obj):
        keep.append(obj)
        processor.input(name, obj)

    def add_output(name):
        keep.append(Receiver(name))
        processor.output(f"o_{name}", keep[-1])

    def um(value):
        return round(value / dbu)

    add_input("frame", frame)
    trans = layers_of([TRANS])
    script = ["var f = _tile & frame"]
    if trans:
        add_input("trans", db.RecursiveShapeIterator(layout, top, trans))

    # Activ and GatPoly: off every cell and off the no-fill layers
    feol_block = outlines.sized(um(FEOL_SPACE)) + keepout_region + bondpads.sized(um(args.bondpad_margin))
    add_input("feol_block", feol_block)
    expression = "f - feol_block"
    nofill = layers_of(NOFILL_FEOL)
    if nofill:
        add_input("nofill_feol", db.RecursiveShapeIterator(layout, top, nofill))
        expression += " - nofill_feol"
    if trans:
        expression += f" - trans.sized({um(TRANS_SPACE['FEOL'])})"
    add_output("FEOL")
    script.append(f"_output(o_FEOL, {expression})")

    # Metals: off the macros, spaced from the layer's shapes; the area of
    # those shapes is summed too, to choose each layer's pattern
    # Pad.fR reads the metal within 7 um of a bond pad, where the I/O cells'
    # pad plates leave gaps; fill keeps 12 um away from the bond pads.
    metal_block = keepout_region + bondpads.sized(um(PAD_METAL_MARGIN))
    no_metal = layers_of([NO_METAL_FILLER])
    if no_metal:
        add_input("no_metal", db.RecursiveShapeIterator(layout, top, no_metal))
    existing = {}

    class AreaReceiver(db.TileOutputReceiver):
        def __init__(self, name):
            self.name = name

        def put(self, ix, iy, tile, obj, dbu_, clip):
            existing[self.name] = existing.get(self.name, 0.0) + obj * dbu_ * dbu_

    layer_specs = [(name, number, space, margin) for name, number, _along, space, margin in METALS] + \
                  [(name, number, space, margin) for name, number, _bar, _steps, space, margin in TOP_METALS]
    for name, number, space, margin in layer_specs:
        add_input(f"block_{name}", metal_block + macro_keepout[name].sized(um(margin)))
        shapes = layers_of([(number, 0), (number, 2), (number, 22), (number, 23)])
        expression = f"f - block_{name}"
        if shapes:
            add_input(f"shapes_{name}", db.RecursiveShapeIterator(layout, top, shapes))
            expression += f" - shapes_{name}.sized({um(space)})"
        drawn = layers_of([(number, 0), (number, 22)])  # what the density deck counts
        if drawn:
            add_input(f"drawn_{name}", db.RecursiveShapeIterator(layout, top, drawn))
            keep.append(AreaReceiver(name))
            processor.output(f"a_{name}", keep[-1])
            script.append(f"_output(a_{name}, (drawn_{name} & _tile).area)")
        if no_metal:
            expression += " - no_metal"
        if trans:
            expression += f" - trans.sized({um(TRANS_SPACE['top' if number > 100 else 'metal'])})"
        add_output(name)
        script.append(f"_output(o_{name}, {expression})")
    processor.queue(";\n".join(script))
    processor.execute("fill regions")
    log(f"fill regions found in {len(allowed)} layer tiles ({time.time() - start:.1f} s)")

    # Fill cells. Each layer is filled into a cell of its own first, so that
    # a pattern can be tried and dropped; the chosen fill is then moved into
    # the top cell, one instance per fill shape.
    die_area = die.width() * die.height()
    origin = db.DPoint(die.left, die.bottom).to_itype(dbu)

    def vector(x, y):
        return db.Vector(um(x), um(y))

    def fill_cell(name, shapes):
        cell = layout.create_cell(f"{top.name}_fill_{name}")
        for layer, box in shapes:
            cell.shapes(layout.layer(*layer)).insert(db.DBox(*box).to_itype(dbu))
        return cell

    def instance_count(holder, cell):
        return sum(inst.size() if inst.is_regular_array() else 1
                   for inst in holder.each_inst() if inst.cell_index == cell.cell_index())

    def fill_layer(name, holder, passes):
        """Fill every tile of a layer in passes of (cell, box, steps), each
        on its lattice: each pass fills what the passes before left,
        PASS_MARGIN from their shapes."""
        margin = vector(PASS_MARGIN, PASS_MARGIN)
        for (layer_name, _ix, _iy), region in sorted(allowed.items()):
            if layer_name != name:
                continue
            for number, (cell, box, step) in enumerate(passes):
                last = number == len(passes) - 1
                remaining = None if last else db.Region()
                holder.fill_region(region, cell.cell_index(), box, vector(step[0], 0), vector(0, step[1]),
                                   origin, remaining, margin, None)
                if last or remaining.is_empty():
                    break
                region = remaining

    def oriented(size, horizontal):
        """(along, across) to (x, y)"""
        return size if horizontal else (size[1], size[0])

    def counts(holder, cells):
        return [instance_count(holder, cell) for cell in cells]

    summary = []
    # Activ and GatPoly
    holder = layout.create_cell(f"{top.name}_fill_feol_tmp")
    cell = fill_cell("feol", [(layer, box) for layer, box in FEOL_CELL])
    fill_layer("FEOL", holder, [(cell, db.DBox(0, 0, 3.96, 3.96).to_itype(dbu), (FEOL_STEP, FEOL_STEP))])
    count = instance_count(holder, cell)
    top.move_instances(holder)
    layout.delete_cell(holder.cell_index())
    summary.append(f"Activ/GatPoly: {count} fill squares, "
                   f"Activ +{100 * count * 3.6 * 3.6 / die_area:.1f}%, GatPoly +{100 * count * 3.96 * 3.96 / die_area:.1f}% of the die")

    # Metal1 to Metal5: try the normal pattern, then a denser or lighter one
    for name, number, horizontal, _space, _margin in METALS:
        gap_passes = []
        for index, (size, step) in enumerate(GAP_PASSES):
            width, height = oriented(size, horizontal)
            gap_cell = fill_cell(f"{name}_gap{index + 1}", [((number, 22), (0, 0, width, height))])
            gap_passes.append((gap_cell, db.DBox(0, 0, width, height).to_itype(dbu), oriented(step, horizontal)))
        tried = {}
        choice = "normal"
        while choice not in tried:
            size, step = PATTERNS[choice]
            width, height = oriented(size, horizontal)
            holder = layout.create_cell(f"{top.name}_fill_{name}_{choice}_tmp")
            cell = fill_cell(f"{name}_{choice}", [((number, 22), (0, 0, width, height))])
            passes = [(cell, db.DBox(0, 0, width, height).to_itype(dbu), oriented(step, horizontal))]
            if choice != "light":  # the gap passes would fill what the light bars leave
                passes += gap_passes
            fill_layer(name, holder, passes)
            placed = counts(holder, [entry[0] for entry in passes])
            added = sum(n * entry[1].area() * dbu * dbu for n, entry in zip(placed, passes))
            ratio = (existing.get(name, 0.0) + added) / die_area
            tried[choice] = (ratio, holder, cell, placed)
            if ratio < TARGET_LOW and choice == "normal":
                choice = "dense"
            elif ratio > TARGET_HIGH and choice == "normal":
                choice = "light"

        # The best: inside the targets, else the nearest to them
        def distance(item):
            ratio = item[1][0]
            return max(TARGET_LOW - ratio, ratio - TARGET_HIGH, 0.0)
        best, (ratio, holder, cell, placed) = min(tried.items(), key=distance)
        for other, (_r, other_holder, other_cell, _p) in tried.items():
            if other != best:
                layout.delete_cell(other_holder.cell_index())
                layout.delete_cell(other_cell.cell_index())
        top.move_instances(holder)
        layout.delete_cell(holder.cell_index())
        summary.append(f"{name}: {best} bars ({', '.join(f'{k} {100 * v[0]:.1f}%' for k, v in tried.items())}), "
                       f"{' + '.join(str(n) for n in placed)} shapes by pass, "
                       f"{100 * existing.get(name, 0.0) / die_area:.1f}% drawn + "
                       f"{100 * (ratio - existing.get(name, 0.0) / die_area):.1f}% fill")

    # Drawn lines on the free tracks of the dense layers
    tracks = def_tracks(args.def_file)
    track_regions = {}
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(TILE, TILE)
    processor.tile_origin(die.left, die.bottom)
    processor.tiles(int(-(-die.width() // TILE)), int(-(-die.height() // TILE)))
    processor.tile_border(8.0, 8.0)
    keep.clear()
    add_input("frame", frame)
    script = ["var f = _tile & frame"]
    if trans:
        add_input("trans", db.RecursiveShapeIterator(layout, top, trans))
    if no_metal:
        add_input("no_metal", db.RecursiveShapeIterator(layout, top, no_metal))
    for name, number, _horizontal, _space, margin in METALS:
        if name not in TRACK_FILL:
            continue
        add_input(f"block_{name}", metal_block + macro_keepout[name].sized(um(margin)))
        expression = f"f - block_{name}"
        drawn = layers_of([(number, 0), (number, 2)])
        if drawn:
            add_input(f"drawn_{name}", db.RecursiveShapeIterator(layout, top, drawn))
            expression += f" - drawn_{name}.sized({um(TRACK_SPACE)})"
            for wide, space in TRACK_WIDE:
                expression += f" - drawn_{name}.sized({-um(wide / 2)}).sized({um(wide / 2) + um(space)})"
        filler = layers_of([(number, 22)])
        if filler:
            add_input(f"filler_{name}", db.RecursiveShapeIterator(layout, top, filler))
            expression += f" - filler_{name}.sized({um(TRACK_FILLER_SPACE)})"
        nofill = layers_of([(number, 23)])
        if nofill:
            add_input(f"nofill_{name}", db.RecursiveShapeIterator(layout, top, nofill))
            expression += f" - nofill_{name}"
        if no_metal:
            expression += " - no_metal"
        if trans:
            expression += f" - trans.sized({um(TRANS_SPACE['metal'])})"
        add_output(f"track_{name}")
        script.append(f"_output(o_track_{name}, {expression})")
    processor.queue(";\n".join(script))
    processor.execute("track fill regions")
    for name, number, horizontal, _space, _margin in METALS:
        if name not in TRACK_FILL:
            continue
        first_track, step = (um(value) for value in tracks[(name, "Y" if horizontal else "X")])
        tiles = {(ix, iy): region for (layer_name, ix, iy), region in allowed.items()
                 if layer_name == f"track_{name}"}
        strips = {}
        for key, region in tiles.items():
            box = region.bbox()
            low, high = (box.bottom, box.top) if horizontal else (box.left, box.right)
            first = first_track + -(-(low - first_track) // step) * step
            strips[key] = db.Region()
            for position in range(first, high + 1, step):
                if horizontal:
                    strips[key].insert(db.Box(box.left, position - 1, box.right, position + 1))
                else:
                    strips[key].insert(db.Box(position - 1, box.bottom, position + 1, box.top))

        # Fill the whole layer in one pass before the next, so that a line
        # of the next pass keeps its spacing from those of the tiles around
        lines = db.Region()
        placed = {}
        for width in TRACK_FILL[name]:
            half = um(width / 2)
            pieces_of = {}
            for (ix, iy), region in tiles.items():
                # Take out the lines of earlier passes here and in the tiles around
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        if (ix + dx, iy + dy) in placed:
                            region = region - placed[(ix + dx, iy + dy)].sized(um(TRACK_SPACE))
                # Centre lines where a whole line fits, cut from thin strips on the tracks
                centres = region.sized(0, -half, 2) if horizontal else region.sized(-half, 0, 2)
                pieces = (centres & strips[(ix, iy)]).rectangles()
                pieces = pieces.with_bbox_height(2, False) if horizontal else pieces.with_bbox_width(2, False)
                pieces_of[(ix, iy)] = pieces.sized(0, half - 1, 2) if horizontal else pieces.sized(half - 1, 0, 2)
            for key, pieces in pieces_of.items():
                placed[key] = placed[key] + pieces if key in placed else pieces
            width_lines = db.Region()
            for pieces in pieces_of.values():
                width_lines += pieces
            width_lines.merge()
            shortest = um(TRACK_MIN_LENGTH)
            lines += width_lines.with_bbox_width(shortest, None, False) if horizontal else \
                width_lines.with_bbox_height(shortest, None, False)
        top.shapes(layout.layer(number, 0)).insert(lines)
        track_regions[name] = lines.area() * dbu * dbu
        summary.append(f"{name}: {lines.count()} track lines of {' and '.join(f'{w:g}' for w in TRACK_FILL[name])} um, "
                       f"+{100 * track_regions[name] / die_area:.1f}% of the die")

    # TopMetal1 and TopMetal2
    for name, number, bar, step, _space, _margin in TOP_METALS:
        holder = layout.create_cell(f"{top.name}_fill_{name}_tmp")
        cell = fill_cell(name, [((number, 22), (0, 0) + bar)])
        fill_layer(name, holder, [(cell, db.DBox(0, 0, *bar).to_itype(dbu), step)])
        count = instance_count(holder, cell)
        top.move_instances(holder)
        layout.delete_cell(holder.cell_index())
        summary.append(f"{name}: {count} bars, {100 * existing.get(name, 0.0) / die_area:.1f}% drawn + "
                       f"{100 * count * bar[0] * bar[1] / die_area:.1f}% fill")
    for line in summary:
        log(line)
    # Drop the fill cells that no pass used, and keep one top cell
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        if cell.name.startswith(f"{top.name}_fill_") and cell.is_leaf():
            layout.delete_cell(cell.cell_index())
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        raise SystemExit(f"fill: FAIL: top cells {tops}, expected only {top.name}")
    log(f"fill placed in the top cell ({time.time() - start:.1f} s)")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    layout.write(args.out, options)
    log(f"written to {args.out} ({time.time() - start:.1f} s)")

    lines, failures = density.measure(layout, top, threads=threads)
    for line in lines:
        log(f"density: {line}")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    log(f"{'PASS' if not failures else 'FAIL'}: {failures} density limits broken ({time.time() - start:.1f} s)")
    sys.exit(1 if failures and args.strict else 0)


if __name__ == "__main__":
    main()
