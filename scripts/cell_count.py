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


# Cell kinds by master
REGISTER = re.compile(r"^sg13g2_(s?df|dl)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_buf_")


def kind_of(master):
    """Kind of a cell: register, clock gate, buffer or logic."""
    for kind, pattern in (("register", REGISTER), ("clock gate", CLOCK_GATE), ("buffer", BUFFER)):
        if pattern.match(master):
            return kind
    return "logic"


def count_units(path):
    """Count the cells of a netlist by unit and kind."""
    cells = [cell for cell in read_netlist(path) if not EXCLUDED.match(cell[1])]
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

    counts = collections.defaultdict(collections.Counter)
    instances = collections.defaultdict(set)
    for index, (_, master, _) in enumerate(cells):
        group, instance = owner.get(index, ("top level", "top level"))
        counts[group][kind_of(master)] += 1
        counts[group]["cells"] += 1
        instances[group].add(instance)
    return counts, instances


def table(header, rows):
    """Format rows as a simple reStructuredText table, the first column left."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in [header, None] + rows:
        if row is None:
            lines.append(rule)
            continue
        cells = [f"{row[0]:<{widths[0]}}"] + [f"{row[column]:>{widths[column]}}" for column in range(1, len(row))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--array-sizes", nargs="*", default=[], metavar="CELLS=NETLIST",
                        help="netlists synthesized with other array sizes")
    args = parser.parse_args()

    counts, instances = count_units(args.netlist)
    kinds = ("cells", "register", "clock gate", "buffer", "logic")
    total = collections.Counter()
    for group in counts.values():
        total.update(group)
    rows = [[group, len(instances[group])] + [counts[group][kind] for kind in kinds]
            for group in sorted(counts, key=lambda g: -counts[g]["cells"])]
    rows.append(["total", ""] + [total[kind] for kind in kinds])

    print("Cell count by unit")
    print("==================")
    print()
    print("The synthesized netlist holds the standard cells below, pads, SRAMs and the")
    print("droop monitor excluded. Registers and clock gates carry their unit in their")
    print("name. Every other cell is counted with the unit of the nearest named cell")
    print("over its nets, so the split between neighbouring units is an estimate and")
    print("the totals are exact. Logic counts the cells that are neither registers,")
    print("clock gates nor buffers.")
    print()
    print("The tables were made with this command::")
    print()
    sizes = "".join(f" \\\n      {entry}" for entry in args.array_sizes)
    flag = " --array-sizes" if args.array_sizes else ""
    print(f"    python3 scripts/cell_count.py {args.netlist}{flag}{sizes} \\\n      > runs/cell_count.rst")
    print()
    print(table(["unit", "instances", "cells", "registers", "clock gates", "buffers", "logic"], rows))

    if args.array_sizes:
        size_rows = []
        for entry in args.array_sizes:
            size, path = entry.split("=", 1)
            size_counts, _ = count_units(path)
            size_total = collections.Counter()
            for group in size_counts.values():
                size_total.update(group)
            array = size_counts.get("u_array", collections.Counter())
            size_rows.append([size, size_total["cells"], size_total["register"], size_total["clock gate"],
                              array["cells"], array["cells"] // int(size)])
        print()
        print("Array size")
        print("----------")
        print()
        print("Each netlist below was synthesized with the same script and another value")
        print("of ``ARRAY_CELLS``, the number of array cells. The last column divides the")
        print("cells of ``u_array``, its scheduler included, by that number.")
        print()
        print(table(["array cells", "cells", "registers", "clock gates", "u_array", "per array cell"], size_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
