#!/usr/bin/env python3
"""Standard cells of the synthesized netlist by unit, as a reStructuredText table."""

import argparse
import collections
import re
import sys

# Cells that are not standard cells of the core
EXCLUDED = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|RM_IHPSG13|droop_monitor|bondpad)")

# Nets with more loads than this (clocks, resets, constants) join no units
WIDE_NET = 64


def unit_of(name):
    """Unit of a named instance: the first level below u_core, else the top."""
    parts = name.split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        return re.sub(r"\d+$", "<n>", parts[1]), parts[1]
    return "top level", "top level"


def read_netlist(path):
    """Return the cells of the top module as name, master and nets."""
    cells = []
    text = open(path).read()
    for match in re.finditer(r"^  (\w+) (\\\S+|\S+) +\((.*?)\n  \);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        nets = [net.strip() for net in re.findall(r"\.\w+\(([^(){}]*)\)", body)]
        cells.append((name.lstrip("\\"), master, [net for net in nets if net and "'" not in net]))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = [cell for cell in read_netlist(args.netlist) if not EXCLUDED.match(cell[1])]
    loads = collections.defaultdict(list)
    for index, (_, _, nets) in enumerate(cells):
        for net in nets:
            loads[net].append(index)

    # Named cells keep their unit. The others take the unit of the nearest
    # named cell over nets, by a search from all named cells at once.
    owner = {}
    queue = collections.deque()
    for index, (name, _, _) in enumerate(cells):
        if "/" in name:
            owner[index] = unit_of(name)
            queue.append(index)
    while queue:
        index = queue.popleft()
        for net in cells[index][2]:
            if len(loads[net]) > WIDE_NET:
                continue
            for neighbour in loads[net]:
                if neighbour not in owner:
                    owner[neighbour] = owner[index]
                    queue.append(neighbour)

    counts = collections.Counter()
    instances = collections.defaultdict(set)
    for index in range(len(cells)):
        group, instance = owner.get(index, ("top level", "top level"))
        counts[group] += 1
        instances[group].add(instance)

    total = sum(counts.values())
    rows = [(group, len(instances[group]), counts[group]) for group in sorted(counts, key=lambda g: -counts[g])]
    width = max(len(row[0]) for row in rows + [("total", 0, 0)])
    rule = f"{'=' * width}  =========  ======="
    print("Cell count by unit")
    print("==================")
    print()
    print("The synthesized netlist holds the standard cells below, pads, SRAMs and the")
    print("droop monitor excluded. Registers carry their unit in their name. Every other")
    print("cell is counted with the unit of the nearest register over its nets, so the")
    print("split between neighbouring units is an estimate and the total is exact.")
    print()
    print("The table was made with this command::")
    print()
    print(f"    python3 scripts/cell_count.py {args.netlist} > runs/cell_count.rst")
    print()
    print(rule)
    print(f"{'unit':<{width}}  instances  cells")
    print(rule)
    for group, count, cell_count in rows:
        print(f"{group:<{width}}  {count:>9}  {cell_count:>7}")
    print(f"{'total':<{width}}  {'':>9}  {total:>7}")
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
