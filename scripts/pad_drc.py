"""The kit's DRC decks on the pad ring of a chip GDS, in tiles.

Sign-off's drc check reads no cut shape inside a pad and, on a die of this
size, leaves the kit's extra rules out. This check cuts the band of the die
that holds the bond pads and the I/O cells into tiles, runs
the kit's run_drc.py (its main deck and its extra rules, density aside) on
each tile, and fails on every marker that the design's own shapes cause.

Each tile is clipped with a halo all round, and a marker counts for the tile
whose own area holds the centre of its box, so that shapes cut at a clip
edge, whose markers lie in the halo, count nowhere. The band starts inside
the seal ring, whose rules of a closed ring no clip can keep; sign-off's drc
check reads the seal ring. Markers that the kit's
cells give alone, as placed, are counted apart and allowed:
  - Pad.fR_* (exit metal of the bond pad against its I/O cell), Pad.d1R and
    Pad.aR inside a bond pad's outline grown by 10 um;
  - Pad.kR (TopVia2 under the passivation opening) on one of the bond pad
    cell's own TopVia2 cuts, shape for shape.
Every other marker fails the check, as does a tile whose run did not end,
whose log holds an error other than the list of broken rules, or whose
report is missing.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

KIT_PAD_RULES = re.compile(r"^Pad\.(fR_\w+|d1R|aR)$")
BONDPAD_MARGIN = 10.0
ALLOWED_LOG_ERRORS = ("Violations were detected", "Violated rules are", "=====")


def log(message):
    print(f"pad_drc: {message}", flush=True)


def die_area(def_file):
    units = None
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                return tuple(int(v) / units for v in match.groups())
    raise SystemExit(f"pad_drc: FAIL: no rectangular DIEAREA in {def_file}")


def band_tiles(die, start, depth, length):
    """Own areas of the tiles that cover the band from start to depth along
    each edge of the die, none overlapping another."""
    x0, y0, x1, y1 = die[0] + start, die[1] + start, die[2] - start, die[3] - start
    depth -= start
    strips = [
        ("south", (x0, y0, x1, y0 + depth)),
        ("north", (x0, y1 - depth, x1, y1)),
        ("west", (x0, y0 + depth, x0 + depth, y1 - depth)),
        ("east", (x1 - depth, y0 + depth, x1, y1 - depth)),
    ]
    tiles = []
    for side, (sx0, sy0, sx1, sy1) in strips:
        along_x = side in ("south", "north")
        start, end = (sx0, sx1) if along_x else (sy0, sy1)
        count = max(1, int(-(-(end - start) // length)))
        step = (end - start) / count
        for index in range(count):
            a, b = start + index * step, start + (index + 1) * step
            box = (a, sy0, b, sy1) if along_x else (sx0, a, sx1, b)
            tiles.append((f"{side}{index}", box))
    return tiles


def run_tile(args, name, own, layout_path, die):
    """Clip one tile with its halo, run the kit's decks on it, and return
    its markers as (rule, box) in the chip's frame, with the time taken."""
    start = time.time()
    folder = os.path.join(args.work, name)
    os.makedirs(folder, exist_ok=True)
    x0, y0, x1, y1 = own
    clip_box = (max(die[0], x0 - args.halo), max(die[1], y0 - args.halo),
                min(die[2], x1 + args.halo), min(die[3], y1 + args.halo))
    layout = db.Layout()
    layout.read(layout_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{name}: {len(tops)} top cells in {layout_path}")
    clip_index = layout.clip(tops[0].cell_index(), db.DBox(*clip_box).to_itype(layout.dbu))
    layout.cell(clip_index).name = "tile"
    options = db.SaveLayoutOptions()
    options.add_cell(clip_index)
    gds = os.path.join(folder, f"{name}.gds")
    layout.write(gds, options)
    del layout

    run_dir = os.path.join(folder, "drc")
    if os.path.isdir(run_dir):
        subprocess.run(["rm", "-rf", run_dir], check=True)
    command = [args.python, os.path.join(args.decks, "run_drc.py"), f"--path={gds}", "--topcell=tile",
               f"--mp={args.mp}", "--run_mode=flat", "--no_density", f"--run_dir={run_dir}"]
    with open(os.path.join(folder, "drc.log"), "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=folder,
                                timeout=args.timeout)
    text = open(os.path.join(folder, "drc.log"), errors="replace").read()
    problems = []
    if "Total DRC Run time" not in text:
        problems.append(f"the run did not end (exit {result.returncode})")
    for line in text.splitlines():
        if ("| ERROR" in line or "Traceback" in line) and not any(ok in line for ok in ALLOWED_LOG_ERRORS):
            problems.append(line.strip()[:200])
    if "maximum ruleSet completed" not in text and "maximum rule set completed" not in text.lower():
        problems.append("the extra rules did not run")
    reports = [os.path.join(run_dir, f) for f in os.listdir(run_dir)] if os.path.isdir(run_dir) else []
    reports = [f for f in reports if f.endswith("_full.lyrdb")]
    if len(reports) != 1:
        problems.append(f"{len(reports)} merged reports in {run_dir}")
    if problems:
        return name, None, problems, time.time() - start

    database = rdb.ReportDatabase("")
    database.load(reports[0])
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = db.DBox()
        for value in item.each_value():
            for kind in ("box", "polygon", "edge_pair", "edge"):
                if getattr(value, "is_" + kind)():
                    box += getattr(value, kind)().bbox()
                    break
        if box.empty():
            problems.append(f"marker of {rule} without a shape")
            continue
        centre = box.center()
        if x0 <= centre.x < x1 and y0 <= centre.y < y1:
            markers.append((rule, (box.left, box.bottom, box.right, box.top)))
    return name, markers, problems, time.time() - start


def kit_shapes(layout_path, bondpad_cell):
    """Outlines of the bond pads, and their own TopVia2 cuts, in the chip's frame"""
    layout = db.Layout()
    layout.read(layout_path)
    top = layout.top_cells()[0]
    pads, cuts = [], set()
    cut_layer = layout.find_layer(133, 0)
    for instance in top.each_inst():
        if instance.cell.name != bondpad_cell:
            continue
        pads.append(instance.dbbox())
        if cut_layer is None:
            continue
        shapes = db.RecursiveShapeIterator(layout, instance.cell, cut_layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(instance.dcplx_trans * shapes.dtrans())
            cuts.add((round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
            shapes.next()
    return pads, cuts


def is_kit_marker(rule, box, pads, cuts):
    marker = db.DBox(*box)
    if KIT_PAD_RULES.match(rule):
        return any(marker.inside(pad.enlarged(BONDPAD_MARGIN, BONDPAD_MARGIN)) for pad in pads)
    if rule == "Pad.kR":
        return tuple(round(v, 3) for v in box) in cuts
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="for the die area")
    parser.add_argument("--work", required=True)
    parser.add_argument("--decks", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                        "ihp-sg13g2/libs.tech/klayout/tech/drc"))
    parser.add_argument("--python", default=os.environ.get("PYTHON_EXE") or sys.executable)
    parser.add_argument("--bondpad-cell", default="bondpad_70x70")
    parser.add_argument("--start", type=float, default=60.0,
                        help="band start from the die edge, um: past the seal ring with the halo, whose ring "
                             "rules a clip would break")
    parser.add_argument("--depth", type=float, default=330.0, help="band depth from the die edge, um")
    parser.add_argument("--tile", type=float, default=800.0, help="longest own length of a tile, um")
    parser.add_argument("--halo", type=float, default=20.0, help="clip margin round each tile, um")
    parser.add_argument("--only", default="", help="comma-separated tile names, to run some tiles alone")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--mp", type=int, default=4, help="parts of the decks run side by side in a tile")
    parser.add_argument("--timeout", type=float, default=5400.0, help="seconds a tile may take")
    parser.add_argument("--report", help="summary in reStructuredText")
    parser.add_argument("--run", default="", help="run name for the report")
    args = parser.parse_args()
    start = time.time()

    if not os.path.isfile(os.path.join(args.decks, "run_drc.py")):
        raise SystemExit(f"pad_drc: FAIL: no run_drc.py in {args.decks}")
    die = die_area(args.def_file)
    if not 0 <= args.start < args.depth:
        raise SystemExit("pad_drc: FAIL: the band must start before its depth")
    tiles = band_tiles(die, args.start, args.depth, args.tile)
    if args.only:
        wanted = set(args.only.split(","))
        unknown = wanted - {name for name, _ in tiles}
        if unknown:
            raise SystemExit(f"pad_drc: FAIL: unknown tiles {sorted(unknown)}")
        tiles = [tile for tile in tiles if tile[0] in wanted]
    args.work = os.path.abspath(args.work)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.work, exist_ok=True)
    log(f"die {die}, band from {args.start:g} to {args.depth:g} um from the die edge, {len(tiles)} tiles, halo {args.halo:g} um, "
        f"{args.jobs} at a time with {args.mp} parts each")
    pads, cuts = kit_shapes(args.gds, args.bondpad_cell)
    log(f"{len(pads)} bond pads with {len(cuts)} own TopVia2 cuts")
    if not pads:
        raise SystemExit(f"pad_drc: FAIL: no {args.bondpad_cell} in {args.gds}")

    failures = []
    counted = collections.Counter()
    allowed = collections.Counter()
    places = collections.defaultdict(list)
    tile_markers = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_tile, args, name, own, args.gds, die) for name, own in tiles]
        for future in concurrent.futures.as_completed(futures):
            try:
                name, markers, problems, seconds = future.result()
            except Exception as error:  # a crash or a time-out of one tile fails the check
                failures.append(f"a tile failed to run: {error}")
                continue
            for problem in problems:
                failures.append(f"{name}: {problem}")
            if markers is None:
                log(f"{name}: FAIL after {seconds:.0f} s")
                continue
            own = 0
            for rule, box in markers:
                if is_kit_marker(rule, box, pads, cuts):
                    allowed[rule] += 1
                else:
                    counted[rule] += 1
                    own += 1
                    places[rule].append(box)
            tile_markers[name] = (own, len(markers) - own, seconds)
            log(f"{name}: {own} markers of the design, {len(markers) - own} of the kit's cells, {seconds:.0f} s")

    for rule in sorted(allowed):
        log(f"kit's cells: {rule} {allowed[rule]}")
    for rule in sorted(counted):
        shown = "; ".join(f"({b[0]:.3f}, {b[1]:.3f})" for b in sorted(places[rule])[:3])
        log(f"design: {rule} {counted[rule]} at {shown}")
        failures.append(f"{rule}: {counted[rule]} markers")
    if len(tile_markers) != len(tiles) and not any("failed to run" in f for f in failures):
        failures.append(f"{len(tiles) - len(tile_markers)} tiles without a result")

    if args.report:
        with open(args.report, "w") as stream:
            title = f"Kit DRC decks on the pad ring{': ' + args.run if args.run else ''}"
            stream.write(f"..\n   Generated by scripts/pad_drc.py; do not edit.\n\n{title}\n{'=' * len(title)}\n\n")
            stream.write(f"The kit's main deck and extra rules (run_drc.py, flat, density aside) on {len(tiles)} tiles "
                         f"of the band from {args.start:g} to {args.depth:g} um from each edge of the die, each clipped with a "
                         f"{args.halo:g} um halo.\n\n")
            stream.write("=========  ============  ==============  =======\n")
            stream.write("tile       design marks  kit cells' own  seconds\n")
            stream.write("=========  ============  ==============  =======\n")
            for name, _ in tiles:
                own, kit, seconds = tile_markers.get(name, ("-", "-", 0))
                stream.write(f"{name:<9}  {own!s:<12}  {kit!s:<14}  {seconds:.0f}\n")
            stream.write("=========  ============  ==============  =======\n\n")
            stream.write("Markers of the kit's cells as placed: "
                         + (", ".join(f"{r} {allowed[r]}" for r in sorted(allowed)) or "none") + ".\n\n")
            stream.write("Markers of the design: "
                         + (", ".join(f"{r} {counted[r]}" for r in sorted(counted)) or "none") + ".\n\n")
            stream.write(f"Verdict: {'FAIL' if failures else 'PASS'}\n")
    if failures:
        for failure in failures[:40]:
            log(f"FAIL: {failure}")
        raise SystemExit(f"pad_drc: FAIL: {len(failures)} problems ({time.time() - start:.0f} s)")
    log(f"PASS: {len(tiles)} tiles, no marker of the design, {sum(allowed.values())} of the kit's cells "
        f"({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
