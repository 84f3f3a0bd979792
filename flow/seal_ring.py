"""Seal ring of the merged GDS"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db

EDGESEAL_BOUNDARY = (39, 4)
EDGESEAL = (39, 0)


def log(message):
    print(f"seal_ring: {message}", flush=True)


def die_area(def_file):
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = (int(v) / units for v in match.groups())
                return x0, y0, x1, y1
    raise SystemExit(f"seal_ring: FAIL: no rectangular DIEAREA in {def_file}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--in", dest="input", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--klayout", default=shutil.which("klayout") or "klayout")
    args = parser.parse_args()
    start = time.time()

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    klayout_path = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout")
    script = os.path.join(klayout_path, "tech", "scripts", "sealring.py")
    x0, y0, x1, y1 = die_area(args.def_file)
    width, height = x1 - x0, y1 - y0
    log(f"die {width:.3f} x {height:.3f} um at ({x0:g}, {y0:g})")

    env = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=klayout_path)
    command = [args.klayout, "-n", "sg13g2", "-zz", "-r", script,
               "-rd", f"width={width}", "-rd", f"height={height}",
               "-rd", f"offset_x={x0}", "-rd", f"offset_y={y0}",
               "-rd", f"input={os.path.abspath(args.input)}", "-rd", f"output={os.path.abspath(args.out)}"]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    noise = ("Box.destroy: already destroyed", "not a git repository")
    for line in (result.stdout + result.stderr).splitlines():
        if line.strip() and not any(text in line for text in noise):
            print(line)
    if result.returncode != 0 or not os.path.exists(args.out):
        raise SystemExit(f"seal_ring: FAIL: the kit's sealring.py exited with {result.returncode}")

    # Check the result: the same single top, the seal ring inside it, at the die
    before = db.Layout()
    before.read(args.input)
    after = db.Layout()
    after.read(args.out)
    tops = [cell.name for cell in after.top_cells()]
    expected = [cell.name for cell in before.top_cells()]
    if tops != expected or len(tops) != 1:
        raise SystemExit(f"seal_ring: FAIL: top cells {tops}, expected {expected}")
    top = after.top_cell()
    boundary_layer = after.find_layer(*EDGESEAL_BOUNDARY)
    ring_layer = after.find_layer(*EDGESEAL)
    if boundary_layer is None or ring_layer is None:
        raise SystemExit("seal_ring: FAIL: no EdgeSeal shapes in the result")
    boundary = db.Region(top.begin_shapes_rec(boundary_layer)).merged()
    die = db.DBox(x0, y0, x1, y1).to_itype(after.dbu)
    if boundary.count() != 1 or boundary.bbox() != die:
        raise SystemExit(f"seal_ring: FAIL: seal ring boundary {boundary.bbox()} is not the die {die}")
    ring = db.Region(top.begin_shapes_rec(ring_layer))
    inner = ring.merged().holes().bbox().to_dtype(after.dbu)
    instances = before.top_cell().child_instances() + 1
    if top.child_instances() != instances:
        raise SystemExit(f"seal_ring: FAIL: {top.child_instances()} instances in the top, expected {instances}")
    log(f"PASS: seal ring in {top.name}, boundary = die, inner edge at "
        f"({inner.left:.2f}, {inner.bottom:.2f}) - ({inner.right:.2f}, {inner.top:.2f}), "
        f"written to {args.out} ({time.time() - start:.1f} s)")


if __name__ == "__main__":
    main()
