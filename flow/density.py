"""Layer density of a GDS"""

import argparse
import math
import sys
import time

import klayout.db as db

# name, layers added, layers taken off, global (min, max), local (min, max) or None
RULES = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], [], ("AFil.g", 0.35), ("AFil.g1", 0.55), ("AFil.g2", 0.25), ("AFil.g3", 0.65)),
    ("GatPoly", [(5, 0), (5, 22)], [], ("GFil.g", 0.15), None, None, None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], ("M1.j", 0.35), ("M1.k", 0.60), ("M1Fil.h", 0.25), ("M1Fil.k", 0.75)),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], ("M2.j", 0.35), ("M2.k", 0.60), ("M2Fil.h", 0.25), ("M2Fil.k", 0.75)),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], ("M3.j", 0.35), ("M3.k", 0.60), ("M3Fil.h", 0.25), ("M3Fil.k", 0.75)),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], ("M4.j", 0.35), ("M4.k", 0.60), ("M4Fil.h", 0.25), ("M4Fil.k", 0.75)),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], ("M5.j", 0.35), ("M5.k", 0.60), ("M5Fil.h", 0.25), ("M5Fil.k", 0.75)),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], ("TM1.c", 0.25), ("TM1.d", 0.70), None, None),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], ("TM2.c", 0.25), ("TM2.d", 0.70), None, None),
]
WINDOW = 800.0
STEP = 400.0


class AreaReceiver(db.TileOutputReceiver):
    def __init__(self, store, key):
        self.store = store
        self.key = key

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.store[self.key + (ix, iy)] = obj * dbu * dbu  # dbu^2 to um^2


def chip_box(layout, top):
    """The density area: prBoundary, else the seal ring boundary, else the extent."""
    for layer in ((189, 0), (39, 4)):
        index = layout.find_layer(*layer)
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                return region.bbox().to_dtype(layout.dbu), f"{layer[0]}/{layer[1]}"
    return top.dbbox(), "extent"


def quadrant_areas(layout, top, chip, split, count, threads):
    """Area of each rule's layer in the four parts of each 400 um tile, split
    at the same offset in every tile, so that the windows that end on the top
    and right edges are sums of parts too."""
    dbu = layout.dbu
    stripes_x = db.Region()
    stripes_y = db.Region()
    # Only the column and the row where the edge windows start need the
    # split; elsewhere the stripes are empty and cost nothing
    column = math.floor(max(chip.width() - WINDOW, 0.0) / STEP + 1e-9)
    row = math.floor(max(chip.height() - WINDOW, 0.0) / STEP + 1e-9)
    x0 = chip.left + column * STEP
    y0 = chip.bottom + row * STEP
    if split[0] > 0:
        stripes_x.insert(db.DBox(x0, chip.bottom, x0 + split[0], chip.top).to_itype(dbu))
    if split[1] > 0:
        stripes_y.insert(db.DBox(chip.left, y0, chip.right, y0 + split[1]).to_itype(dbu))
    store = {}
    keep = []  # the processor does not hold the receivers and iterators alive
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(STEP, STEP)
    processor.tile_origin(chip.left, chip.bottom)
    processor.tiles(count[0], count[1])
    stripes_xy = stripes_x & stripes_y
    keep += [stripes_x, stripes_y, stripes_xy]
    processor.input("sx", stripes_x)
    processor.input("sy", stripes_y)
    processor.input("sxy", stripes_xy)
    script = []
    for number, (name, adds, takes, *_limits) in enumerate(RULES):
        add_layers = [index for index in (layout.find_layer(*layer) for layer in adds) if index is not None]
        take_layers = [index for index in (layout.find_layer(*layer) for layer in takes) if index is not None]
        if not add_layers:
            continue
        keep.append(db.RecursiveShapeIterator(layout, top, add_layers))
        processor.input(f"a{number}", keep[-1])
        shapes = f"(a{number} & _tile)"
        if take_layers:
            keep.append(db.RecursiveShapeIterator(layout, top, take_layers))
            processor.input(f"t{number}", keep[-1])
            shapes = f"((a{number} - t{number}) & _tile)"
        for part in ("all", "sx", "sy", "sxy"):
            keep.append(AreaReceiver(store, (name, part)))
            processor.output(f"o{number}{part}", keep[-1])
        script.append(f"var m{number} = {shapes}; _output(o{number}all, m{number}.area); "
                      f"_output(o{number}sx, (m{number} & sx).area); _output(o{number}sy, (m{number} & sy).area); "
                      f"_output(o{number}sxy, (m{number} & sxy).area)")
    processor.queue(";\n".join(script))
    processor.execute("density")
    return store


def measure(layout, top=None, threads=4):
    """Return a list of result lines and the number of broken limits."""
    start = time.time()
    top = top or layout.top_cell()
    chip, source = chip_box(layout, top)
    chip_area = chip.width() * chip.height()
    count = (max(2, math.ceil(chip.width() / STEP - 1e-9)), max(2, math.ceil(chip.height() / STEP - 1e-9)))
    split = (max(chip.width() - WINDOW, 0.0) % STEP, max(chip.height() - WINDOW, 0.0) % STEP)
    store = quadrant_areas(layout, top, chip, split, count, threads)

    def part_area(name, ix, iy, low_x, low_y):
        """Area of the part of tile (ix, iy) left (low_x) or right of the x
        split, and below (low_y) or above the y split; None for the whole."""
        def get(part):
            return store.get((name, part, ix, iy), 0.0)
        total, sx, sy, sxy = get("all"), get("sx"), get("sy"), get("sxy")
        if low_x is None and low_y is None:
            return total
        if low_x is None:
            return sy if low_y else total - sy
        if low_y is None:
            return sx if low_x else total - sx
        if low_x and low_y:
            return sxy
        if low_x:
            return sx - sxy
        if low_y:
            return sy - sxy
        return total - sx - sy + sxy

    def span(low, width, split_at, tiles):
        """Tiles and parts that a window from low to low + WINDOW covers along one axis."""
        offset = low / STEP
        first = math.floor(offset + 1e-9)
        if abs(offset - first) < 1e-9:
            return [(index, None) for index in range(first, min(first + 2, tiles))]
        # the window starts at the split of tile 'first' and ends at the chip edge
        return [(first, False)] + [(index, None) for index in range(first + 1, tiles)]

    fit_x = max(1, 1 + math.floor((chip.width() - WINDOW) / STEP))
    fit_y = max(1, 1 + math.floor((chip.height() - WINDOW) / STEP))
    starts_x = [ix * STEP for ix in range(fit_x)]
    starts_y = [iy * STEP for iy in range(fit_y)]
    windows = [(x, y) for x in starts_x for y in starts_y]
    edge_x = max(chip.width() - WINDOW, 0.0)
    edge_y = max(chip.height() - WINDOW, 0.0)
    if chip.height() > WINDOW + (fit_y - 1) * STEP + 1e-6:
        windows += [(x, edge_y) for x in starts_x]
    if chip.width() > WINDOW + (fit_x - 1) * STEP + 1e-6:
        windows += [(edge_x, y) for y in starts_y]
        if chip.height() > WINDOW + (fit_y - 1) * STEP + 1e-6:
            windows.append((edge_x, edge_y))

    lines = [f"chip area {chip_area / 1e6:.3f} mm2 from {source}, {len(windows)} windows of "
             f"{WINDOW:g} um stepped by {STEP:g} um"]
    lines.append(f"{'layer':10s} {'global':>7s} {'limits':>10s}  {'win min':>7s} {'win max':>7s} {'limits':>10s}  result")
    failures = 0
    for name, _adds, _takes, gmin, gmax, lmin, lmax in RULES:
        total = sum(value for key, value in store.items() if key[0] == name and key[1] == "all")
        ratio = total / chip_area
        broken = []
        if ratio < gmin[1]:
            broken.append(gmin[0])
        if gmax and ratio > gmax[1]:
            broken.append(gmax[0])
        if lmin:
            values = []
            for x, y in windows:
                area = 0.0
                for ix, low_x in span(x, chip.width(), split[0], count[0]):
                    for iy, low_y in span(y, chip.height(), split[1], count[1]):
                        area += part_area(name, ix, iy, low_x, low_y)
                box = db.DBox(chip.left + x, chip.bottom + y, chip.left + x + WINDOW, chip.bottom + y + WINDOW) & chip
                values.append((area / (box.width() * box.height()), box))
            low, low_box = min(values, key=lambda item: item[0])
            high, high_box = max(values, key=lambda item: item[0])
            if low < lmin[1]:
                broken.append(f"{lmin[0]} {100 * low:.1f}% at ({low_box.left:.0f}, {low_box.bottom:.0f})")
            if high > lmax[1]:
                broken.append(f"{lmax[0]} {100 * high:.1f}% at ({high_box.left:.0f}, {high_box.bottom:.0f})")
            local = f"{100 * low:6.1f}% {100 * high:6.1f}% {100 * lmin[1]:4.0f}..{100 * lmax[1]:2.0f}%"
        else:
            local = f"{'':7s} {'':7s} {'':10s}"
        glimits = f"{100 * gmin[1]:4.0f}..{100 * gmax[1]:2.0f}%" if gmax else f"{100 * gmin[1]:4.0f}..   "
        failures += len(broken)
        result = "PASS" if not broken else "FAIL " + ", ".join(broken)
        lines.append(f"{name:10s} {100 * ratio:6.1f}% {glimits:>10s}  {local}  {result}")
    lines.append(f"measured in {time.time() - start:.0f} s, {failures} limits broken")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    lines, failures = measure(layout, threads=args.threads)
    text = "\n".join(lines)
    print("\n".join(f"density: {line}" for line in lines))
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
