#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import collections
import csv
import re
import sys

CLOCK_PADS = {"core": "u_pad_core_clk/u_cell", "ref": "u_pad_ref_clk/u_cell", "spi": "u_pad_spi_sck/u_cell"}
GATE_CELL = "sg13g2_slgcp_1"
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
REGISTER = re.compile(r"sg13g2_s?df|sg13g2_dl")
CLOCK_MUX = re.compile(r"sg13g2_mux2")

# Read and write energies of the SRAMs at the typical corner, in pJ, as
# their Liberty gives them on A_CLK for an access with A_MEN high
SRAM_ENERGY_PJ = {
    "RM_IHPSG13_1P_256x32_c2_bm_bist": {"write": 33.4496, "read": 26.0060},
    "RM_IHPSG13_1P_256x64_c2_bm_bist": {"write": 63.4365, "read": 49.6340},
}


def fail(message):
    print(f"power report: FAIL: {message}")
    sys.exit(1)


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} of a flat Verilog netlist"""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|droop_monitor|bondpad_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


def read_activity(path):
    """Return {pin: (toggles per second, duty)} from the sign-off activity file"""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity read from {path}")
    return activity


def read_power(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        fail(f"no power table in {path}")
    return {row["instance"].replace("\\", ""): (row["cell"], float(row["total_w"])) for row in rows}


def pin_activity(activity, instance, pin):
    return activity.get(instance.replace("/", ".") + "." + pin)


def unit_of(instance):
    parts = instance.split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        return re.sub(r"\d$", "N", parts[1])
    return "pads and top"


def register_group(instance):
    name = re.sub(r"\$.*", "", instance)
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"u_(mac|fbuf|egress|ingress)\d", r"u_\1N", name)
    return name


def trace_clocks(instances):
    """Walk each clock from its pad: the clock network, and for each register its tree and gate"""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    network = {}
    sinks = {}
    for tree, pad in CLOCK_PADS.items():
        if pad not in instances:
            fail(f"clock pad {pad} is not in the netlist")
        queue = [(instances[pad][1]["p2c"], None)]
        seen = set()
        while queue:
            net, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                cell, pins = instances[name]
                if CLOCK_MUX.match(cell) and pin == "A0":
                    network[name] = ("mux", tree)
                    queue.append((pins["X"], gate))
                elif REPEATER.match(cell) and pin == "A":
                    network.setdefault(name, ("gated buffer" if gate else "tree buffer", tree))
                    queue.append((pins.get("X") or pins.get("Y"), gate))
                elif cell == GATE_CELL and pin == "CLK":
                    network[name] = ("gate", tree)
                    queue.append((pins["GCLK"], name))
                elif REGISTER.match(cell) and pin in ("CLK", "GATE_N", "GATE"):
                    sinks[name] = (tree, gate)
    return network, sinks


def emit(lines, text=""):
    print(text)
    lines.append(text)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", help="a sign-off run's folder, with power/, activity/ and layout/")
    parser.add_argument("--clock-mhz", type=float, default=150.0)
    parser.add_argument("--groups", type=int, default=15, help="free-running register groups to list")
    parser.add_argument("--run", default="", help="name of the sign-off run, for the title")
    parser.add_argument("--report", help="write the tables to this file as well")
    arguments = parser.parse_args()
    lines = []

    base = arguments.signoff_dir
    print(f"power report: reading {base}")
    power = read_power(f"{base}/power/instances.tsv")
    activity = read_activity(f"{base}/activity/activity.tcl")
    instances = read_netlist(f"{base}/layout/final.v")
    network, sinks = trace_clocks(instances)
    print(f"power report: {len(power)} instances, {len(network)} in the clock networks, {len(sinks)} registers")

    # Split the power by class and unit
    classes = collections.defaultdict(float)
    counts = collections.Counter()
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    free_groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, watts) in power.items():
        if name in network:
            kind = "clock gates" if network[name][0] == "gate" else "clock buffers and muxes"
        elif name in sinks:
            tree, gate = sinks[name]
            kind = "registers behind a gate" if gate else "registers on a free clock"
            if not gate:
                clock = pin_activity(activity, name, "CLK")
                data = pin_activity(activity, name, "Q")
                group = free_groups[(register_group(name), tree)]
                group[0] += 1
                group[1] += watts
                group[2] += data[0] if data else 0.0
                group[3] += clock[0] if clock else 0.0
        elif cell.startswith("RM_"):
            kind = "SRAMs"
        elif cell.startswith("sg13g2_IOPad"):
            kind = "pads"
        elif cell == "droop_monitor":
            kind = "droop monitor"
        elif watts == 0.0:
            continue
        else:
            kind = "logic"
        classes[kind] += watts
        counts[kind] += 1
        units[unit_of(name)][kind] += watts
    total = sum(classes.values())
    emit(lines)
    emit(lines, f"Power by class, {total * 1e3:.2f} mW in all")
    emit(lines)
    emit(lines, table(["class", "instances", "mW", "share"],
                [[kind, f"{counts[kind]:,}", f"{watts * 1e3:.2f}", f"{100 * watts / total:.1f}%"]
                 for kind, watts in sorted(classes.items(), key=lambda item: -item[1])]))

    # Clock network by tree
    trees = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (kind, tree) in network.items():
        if name in power:
            trees[tree][kind] += power[name][1]
    for name, (tree, gate) in sinks.items():
        if name in power:
            trees[tree]["registers behind a gate" if gate else "registers on a free clock"] += power[name][1]
    kinds = ["tree buffer", "gate", "gated buffer", "registers on a free clock", "registers behind a gate"]
    emit(lines)
    emit(lines, "Clock trees, mW")
    emit(lines)
    emit(lines, table(["tree"] + kinds,
                [[tree] + [f"{trees[tree][kind] * 1e3:.2f}" for kind in kinds] for tree in CLOCK_PADS]))
    free = collections.Counter(tree for tree, gate in sinks.values() if not gate)
    gated = collections.Counter(tree for tree, gate in sinks.values() if gate)
    gate_count = collections.Counter(tree for kind, tree in network.values() if kind == "gate")
    emit(lines)
    emit(lines, table(["tree", "registers on a free clock", "registers behind a gate", "clock gates"],
                [[tree, f"{free[tree]:,}", f"{gated[tree]:,}", f"{gate_count[tree]:,}"] for tree in CLOCK_PADS]))

    # Units
    order = ["clock gates", "registers on a free clock", "registers behind a gate", "logic", "SRAMs"]
    rows = []
    for unit, split in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        if unit == "pads and top":
            continue
        rows.append([unit] + [f"{split[kind] * 1e3:.2f}" for kind in order] + [f"{sum(split.values()) * 1e3:.2f}"])
    emit(lines)
    emit(lines, "Units (N stands for the four copies), mW; clock buffers and logic outside named units are left out")
    emit(lines)
    emit(lines, table(["unit"] + order + ["all"], rows))

    # Registers that take every clock edge
    emit(lines)
    emit(lines, f"Largest free-running register groups, with their output toggles per clock toggle")
    emit(lines)
    rows = []
    for (group, tree), (count, watts, data, clock) in sorted(free_groups.items(), key=lambda item: -item[1][1])[:arguments.groups]:
        rows.append([group, tree, count, f"{watts * 1e3:.3f}", f"{data / clock:.4f}" if clock else "-"])
    emit(lines, table(["registers", "tree", "bits", "mW", "Q toggles per clock toggle"], rows))

    # SRAM energy from the access counts
    emit(lines)
    emit(lines, "SRAMs: power from their access counts against the power that sign-off gives")
    emit(lines)
    rows = []
    counted_total = 0.0
    reported_total = 0.0
    for name, (cell, watts) in sorted(power.items()):
        if cell not in SRAM_ENERGY_PJ:
            continue
        writes = pin_activity(activity, name, "A_WEN")
        reads = pin_activity(activity, name, "A_REN")
        if writes is None or reads is None:
            fail(f"no activity on the enables of {name}")
        clock_hz = arguments.clock_mhz * 1e6
        write_rate = writes[1] * clock_hz
        read_rate = reads[1] * clock_hz
        counted = (write_rate * SRAM_ENERGY_PJ[cell]["write"] + read_rate * SRAM_ENERGY_PJ[cell]["read"]) * 1e-12
        counted_total += counted
        reported_total += watts
        rows.append([name.replace("u_core/", ""), f"{write_rate / 1e6:.2f}", f"{read_rate / 1e6:.2f}",
                     f"{counted * 1e6:.1f}", f"{watts * 1e6:.1f}"])
    rows.append(["all", "", "", f"{counted_total * 1e6:.1f}", f"{reported_total * 1e6:.1f}"])
    emit(lines, table(["SRAM", "writes / us", "reads / us", "from counts, uW", "sign-off, uW"], rows))
    emit(lines)
    if arguments.report:
        title = f"Power breakdown of sign-off run {arguments.run}" if arguments.run else "Power breakdown"
        with open(arguments.report, "w") as report:
            report.write(f"{title}\n{'=' * len(title)}\n\n")
            report.write("Written by ``scripts/power_report.py`` from the run's power table, activity and\n"
                         "final netlist; ``make power-report`` writes it again.\n")
            report.write("\n".join(lines) + "\n")
        print(f"power report: written to {arguments.report}")
    print("power report: PASS")


if __name__ == "__main__":
    main()
