#!/usr/bin/env python3
"""Hold buffers by endpoint kind and clock pair"""

import argparse
import bisect
import math
import os
import re
import statistics
import subprocess
import sys
import time
from collections import Counter, defaultdict

HOLD_NAME = r"^hold[0-9]+$"

# Endpoint kinds, in the order of the tables
KINDS = [
    ("scan", "scan input of the next flop in a chain (SCD)"),
    ("functional", "functional data path (D, clock gate enable, SRAM or monitor input, reset)"),
    ("input", "capture-mode input (from an input port)"),
    ("output", "output port"),
    ("other", "other"),
]
RELATIONS = [
    ("same leaf", "same leaf net of one tree"),
    ("other leaf", "same tree, other leaf"),
    ("other tree", "different trees"),
    ("port", "an input or output port at one end"),
    ("unknown", "clock not found"),
]

FORWARD_LIMIT = 4000
BACKWARD_LIMIT = 20000


class InputError(Exception):
    """An input that the script cannot read."""


def progress(message):
    print(f"hold buffers: {message}", flush=True)


def fail(message, code=1):
    print(f"hold buffers: FAIL: {message}", flush=True)
    sys.exit(code)


# Settings

def read_settings(path):
    """Return the flow's views and names from settings.tcl, read by tclsh."""
    script = (f"source {{{path}}}\n"
              "foreach lib $slow_libs { puts \"liberty $lib\" }\n"
              "foreach lef [concat [list $cell_lef $io_lef] $sram_lefs [list $monitor_lef]] { puts \"lef $lef\" }\n"
              "foreach mux $test_clock_muxes { puts \"mux $mux\" }\n"
              "puts \"sdc $sdc_file\"\n")
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    try:
        output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                                check=True, cwd=root).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"cannot read the settings {path}: {error}")
    settings = defaultdict(list)
    for line in output.splitlines():
        key, value = line.split(" ", 1)
        if key in ("liberty", "lef", "sdc") and not os.path.isabs(value):
            value = os.path.join(root, value)
        settings[key].append(value)
    return settings


def read_clock_ports(sdc):
    """Map each clock port to its clock name from create_clock lines."""
    ports = {}
    if sdc and os.path.exists(sdc):
        for line in open(sdc):
            found = re.search(r"create_clock\s+-name\s+(\S+).*\[get_ports\s+\{?(\w+)\}?\]", line)
            if found:
                ports[found.group(2)] = found.group(1)
    return ports


# Liberty

class Cell:
    __slots__ = ("name", "pins", "clock_pins", "sequential", "functions", "buses")

    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin or bus name -> input, output, inout, internal
        self.clock_pins = set()
        self.sequential = False
        self.functions = {}     # output pin -> function string
        self.buses = set()

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]
        base = pin.split("[", 1)[0]
        return self.pins.get(base)

    def inputs(self):
        return [pin for pin, way in self.pins.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.pins.items() if way in ("output", "inout")]


def read_liberty(paths):
    """Return the cells of the Liberty files with pin directions and kinds."""
    cells = {}
    group_re = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attr_re = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        if not os.path.exists(path):
            raise InputError(f"Liberty file {path} is missing")
        stack = []
        cell = None
        for line in open(path, errors="replace"):
            group = group_re.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory"):
                    cell.sequential = True
                elif cell is not None and kind == "bus" and len(stack) == 3:
                    cell.buses.add(name)
            else:
                attr = attr_re.match(line)
                if attr and cell is not None and len(stack) >= 3:
                    key, value = attr.group(1), attr.group(2).strip()
                    owner_kind, owner = stack[2]
                    if owner_kind in ("pin", "bus") and len(stack) == 3:
                        if key == "direction":
                            cell.pins[owner] = value
                        elif key == "clock" and value.lower() == "true":
                            cell.clock_pins.add(owner)
                            cell.sequential = True
                        elif key == "function":
                            cell.functions[owner] = value
                    elif key == "clock_gating_integrated_cell" and len(stack) == 2:
                        cell.sequential = True
                    if key == "timing_type" and re.match(r"(setup|hold|recovery|removal)_", value):
                        cell.sequential = True
                elif attr and cell is not None and len(stack) == 2:
                    if attr.group(1) == "clock_gating_integrated_cell":
                        cell.sequential = True
            opened = line.count("{") - (1 if group else 0)
            closed = line.count("}")
            for _ in range(max(0, opened)):
                stack.append(("", ""))
            for _ in range(closed):
                if stack:
                    kind, name = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
    if not cells:
        raise InputError("no cell found in the Liberty files")
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


# Verilog

TOKEN_RE = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attr>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}         # port bit -> input or output
        self.instances = {}     # name -> master
        self.connections = {}   # name -> list of (pin, net)


def tokenize(text, path):
    lines = [0] + [found.end() for found in re.finditer("\n", text)]

    def line_of(position):
        return bisect.bisect_right(lines, position)

    tokens = []
    position = 0
    end = len(text)
    match = TOKEN_RE.match
    while position < end:
        found = match(text, position)
        if not found:
            number = line_of(position)
            shown = text[lines[number - 1]:text.find("\n", position) if text.find("\n", position) >= 0 else end]
            raise InputError(f"{path}:{number}: cannot parse the netlist here: {shown.strip()[:100]!r}")
        kind = found.lastgroup
        if kind not in ("space", "comment", "attr"):
            value = found.group(kind)
            if kind == "escaped":
                value, kind = value[1:], "name"
            tokens.append((kind, value, position))
        position = found.end()
    return tokens, line_of


def read_verilog(path):
    """Read a flat structural netlist of one module."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise InputError(f"cannot read the netlist {path}: {error}")
    tokens, line_of = tokenize(text, path)
    netlist = Netlist()
    count = len(tokens)
    index = 0

    def error(message, at=None):
        at = index if at is None else at
        position = tokens[min(at, count - 1)][2] if count else 0
        raise InputError(f"{path}:{line_of(position)}: {message}")

    def peek(offset=0):
        return tokens[index + offset] if index + offset < count else ("eof", "", len(text))

    def take(expected=None):
        nonlocal index
        token = peek()
        if token[0] == "eof":
            error("unexpected end of the netlist")
        if expected is not None and token[1] != expected:
            error(f"expected '{expected}', found '{token[1]}'")
        index += 1
        return token

    def take_name():
        token = take()
        if token[0] != "name":
            error(f"expected a name, found '{token[1]}'", index - 1)
        return token[1]

    def take_range():
        if peek()[1] != "[":
            return None
        take("[")
        high = take()
        if high[0] != "number":
            error("expected a number in a range")
        low = high
        if peek()[1] == ":":
            take(":")
            low = take()
            if low[0] != "number":
                error("expected a number in a range")
        take("]")
        return int(high[1]), int(low[1])

    def take_net():
        token = take()
        if token[0] == "const":
            return [None]
        if token[0] == "number":
            return [None]
        if token[1] == "{":
            nets = []
            while True:
                nets.extend(take_net())
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return nets
        if token[0] != "name":
            error(f"expected a net, found '{token[1]}'", index - 1)
        name = token[1]
        selected = take_range()
        if selected is not None:
            high, low = selected
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    modules = 0
    declared = {}
    while peek()[0] != "eof":
        keyword = take_name()
        if keyword != "module":
            error(f"expected 'module', found '{keyword}'", index - 1)
        modules += 1
        if modules > 1:
            error("a second module: the script reads a flat netlist of one module", index - 1)
        netlist.module = take_name()
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                take()
            take(")")
        take(";")
        while True:
            token = peek()
            if token[0] != "name":
                error(f"expected a declaration or an instance, found '{token[1]}'")
            word = token[1]
            if word == "endmodule":
                take()
                break
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                take()
                bits = take_range()
                while True:
                    name = take_name()
                    if word in ("input", "output", "inout"):
                        if bits is None:
                            declared[name] = word
                            netlist.ports[name] = word
                        else:
                            high, low = bits
                            step = -1 if high >= low else 1
                            for bit in range(high, low + step, step):
                                netlist.ports[f"{name}[{bit}]"] = word
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(";")
                    break
                continue
            if word == "assign":
                error("an assign statement: the script reads instances only")
            master = take_name()
            if peek()[1] == "#":
                error(f"a parameterised instance of {master}: the script reads a mapped netlist")
            name = take_name()
            if name in netlist.instances:
                error(f"instance {name} is declared twice")
            take("(")
            pins = []
            while peek()[1] != ")":
                take(".")
                pin = take_name()
                take("(")
                nets = [] if peek()[1] == ")" else take_net()
                take(")")
                if len(nets) == 1:
                    pins.append((pin, nets[0]))
                else:
                    width = len(nets)
                    for offset, net in enumerate(nets):
                        pins.append((f"{pin}[{width - 1 - offset}]", net))
                if peek()[1] == ",":
                    take(",")
                elif peek()[1] != ")":
                    error(f"expected ',' or ')' in the pins of {name}, found '{peek()[1]}'")
            take(")")
            take(";")
            netlist.instances[name] = master
            netlist.connections[name] = [(pin, net) for pin, net in pins if net is not None]
    if modules == 0:
        raise InputError(f"{path}: no module in the netlist")
    if not netlist.instances:
        raise InputError(f"{path}: the module {netlist.module} holds no instance")
    return netlist


# DEF

def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_def_components(path):
    """Return the placement and source of every component of a DEF."""
    places = {}
    timing = set()
    units = 1000.0
    inside = False
    current = ""
    try:
        source = open(path, errors="replace")
    except OSError as error:
        raise InputError(f"cannot read the DEF {path}: {error}")
    number = 0
    for line in source:
        number += 1
        if not inside:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        current += line
        if not line.rstrip().endswith(";"):
            continue
        statement, current = current.strip(), ""
        if not statement.startswith("-"):
            raise InputError(f"{path}:{number}: cannot parse the component line {statement[:80]!r}")
        words = statement.split()
        name = def_name(words[1])
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if placed:
            places[name] = (int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3), words[2])
        if "SOURCE TIMING" in statement:
            timing.add(name)
    if not inside:
        raise InputError(f"{path}: no COMPONENTS section in the DEF")
    if not places:
        raise InputError(f"{path}: the DEF places no component")
    return places, timing


# Design

class Design:
    def __init__(self, netlist, cells, clock_ports, muxes):
        self.netlist = netlist
        self.cells = cells
        self.clock_ports = clock_ports
        self.muxes = set(muxes)
        self.driver = {}                  # net -> (inst, pin) or ("PORT", port)
        self.sinks = defaultdict(list)    # net -> [(inst, pin)] or ("PORT", port)
        self.pin_net = {}                 # (inst, pin) -> net
        self.unknown = Counter()
        for port, way in netlist.ports.items():
            if way == "input":
                self.driver[port] = ("PORT", port)
            elif way == "output":
                self.sinks[port].append(("PORT", port))
        for inst, master in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in netlist.connections[inst]:
                self.pin_net[(inst, pin)] = net
                if cell is None:
                    self.unknown[master] += 1
                    continue
                way = cell.direction(pin)
                if way in ("output", "inout"):
                    self.driver[net] = (inst, pin)
                if way in ("input", "inout"):
                    self.sinks[net].append((inst, pin))
        self.clock_cache = {}

    def cell(self, inst):
        return self.cells.get(self.netlist.instances.get(inst))

    def is_physical(self, inst):
        cell = self.cell(inst)
        return cell is None or not cell.outputs()

    def is_sequential(self, inst):
        cell = self.cell(inst)
        return cell is not None and cell.sequential

    def in_pins(self, inst):
        cell = self.cell(inst)
        return [(pin, net) for pin, net in self.netlist.connections[inst]
                if cell.direction(pin) in ("input", "inout")]

    def out_pins(self, inst):
        cell = self.cell(inst)
        return [(pin, net) for pin, net in self.netlist.connections[inst]
                if cell.direction(pin) in ("output", "inout")]

    def clock_pin(self, inst):
        cell = self.cell(inst)
        for pin, net in self.netlist.connections[inst]:
            if pin in cell.clock_pins or pin.split("[")[0] in cell.clock_pins:
                return pin, net
        return None, None

    def clock_of_net(self, net):
        """Walk a clock net back to its pad: (tree, domain, nets on the way)."""
        if net in self.clock_cache:
            return self.clock_cache[net]
        walked = []
        tree, domain = None, None
        current = net
        for _ in range(200):
            if current in self.clock_cache:
                tree, domain = self.clock_cache[current]
                break
            walked.append(current)
            driver = self.driver.get(current)
            if driver is None:
                tree, domain = "undriven", "unknown"
                break
            inst, pin = driver
            if inst == "PORT":
                name = self.clock_ports.get(pin, pin)
                tree, domain = name, name
                break
            base = inst[:-len("/u_cell")] if inst.endswith("/u_cell") else inst
            if base in self.muxes or inst in self.muxes:
                # The functional input of the test mux is A0, the core clock A1
                functional = self.pin_net.get((inst, "A0"))
                port_tree, port_domain = self.clock_of_net(functional) if functional else ("unknown", "unknown")
                tree, domain = f"{port_domain} via mux", f"{port_domain} via mux"
                break
            cell = self.cell(inst)
            if cell is None:
                tree, domain = "unknown", "unknown"
                break
            clock_pin = None
            for candidate, candidate_net in self.netlist.connections[inst]:
                if candidate in cell.clock_pins:
                    clock_pin = candidate_net
            if clock_pin is None:
                inputs = self.in_pins(inst)
                if len(inputs) == 1:
                    clock_pin = inputs[0][1]
                else:
                    tree, domain = f"logic {inst}", "unknown"
                    break
            current = clock_pin
        else:
            tree, domain = "loop", "unknown"
        for item in walked:
            self.clock_cache[item] = (tree, domain)
        return tree, domain

    def register_clock(self, inst):
        """Return (leaf net, tree, domain) of a register or macro."""
        pin, net = self.clock_pin(inst)
        if net is None:
            return None, "unknown", "unknown"
        tree, domain = self.clock_of_net(net)
        return net, tree, domain


def pin_kind(design, inst, pin):
    """Name the kind of an endpoint pin on a sequential cell."""
    master = design.netlist.instances[inst]
    cell = design.cells[master]
    if pin in cell.clock_pins:
        return "clock"
    if pin == "SCD":
        return "SCD"
    if pin == "SCE":
        return "SCE"
    if pin in ("D",) and master.startswith("sg13g2_dl"):
        return "latch D"
    if pin == "D":
        return "D"
    if pin == "GATE":
        return "gate enable"
    if pin in ("RESET_B", "SET_B"):
        return "reset"
    if not master.startswith("sg13g2_"):
        return "macro input"
    return pin


# Analysis

def analyse(design, hold, places, sizes):
    """Return one record for every hold buffer."""
    hold_set = set(hold)
    instances = design.netlist.instances

    # Forward: the pins that each buffer's chain feeds
    def chain_sinks(buffer):
        direct = []
        seen = set()
        queue = [buffer]
        while queue:
            inst = queue.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for _, net in design.out_pins(inst):
                for sink in design.sinks.get(net, []):
                    if sink[0] in hold_set:
                        queue.append(sink[0])
                    elif sink[0] == "PORT" or not design.is_physical(sink[0]):
                        direct.append(sink)
        return direct, len(seen)

    def forward_cone(sinks):
        """Endpoints at the end of the logic that some sinks feed."""
        ends, seen, queue, truncated = [], set(), list(sinks), False
        while queue:
            sink = queue.pop()
            if sink in seen:
                continue
            seen.add(sink)
            if len(seen) > FORWARD_LIMIT:
                truncated = True
                break
            inst, pin = sink
            if inst == "PORT" or design.is_sequential(inst):
                ends.append(sink)
                continue
            for _, net in design.out_pins(inst):
                for nxt in design.sinks.get(net, []):
                    if nxt[0] == "PORT" or not design.is_physical(nxt[0]):
                        queue.append(nxt)
        return ends, truncated

    def backward_cone(net):
        """Startpoints behind a net, through logic."""
        starts, seen, queue, truncated, depth_logic = [], set(), [net], False, False
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > BACKWARD_LIMIT:
                truncated = True
                break
            driver = design.driver.get(current)
            if driver is None:
                starts.append(("UNDRIVEN", current))
                continue
            inst, pin = driver
            if inst == "PORT":
                starts.append(driver)
                continue
            if design.is_sequential(inst):
                starts.append(driver)
                continue
            inputs = design.in_pins(inst)
            if not inputs:
                starts.append(("TIE", inst))
                continue
            cell = design.cell(inst)
            if inst not in hold_set and not is_repeater(cell):
                depth_logic = True
            for _, nxt in inputs:
                queue.append(nxt)
        return starts, truncated, depth_logic

    def is_repeater(cell):
        outs = cell.outputs()
        if len(outs) != 1:
            return False
        function = cell.functions.get(outs[0], "").replace(" ", "")
        return function in ("A", "!A", "(!A)", "pad", "c2p")

    def centre(inst):
        if places is None or inst not in places:
            return None
        x, y, orient, master = places[inst]
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    # Chains: the head of a buffer's chain is the first buffer behind it
    # whose input net is driven by something other than a hold buffer
    def head_net(buffer):
        inst = buffer
        for _ in range(1000):
            net = design.in_pins(inst)[0][1]
            driver = design.driver.get(net)
            if driver is None or driver[0] not in hold_set:
                return inst, net
            inst = driver[0]
        return inst, design.in_pins(inst)[0][1]

    backward_cache = {}
    records = []
    for number, buffer in enumerate(sorted(hold), 1):
        if number % 1000 == 0:
            progress(f"traced {number} of {len(hold)} buffers")
        direct, _ = chain_sinks(buffer)
        registers = [sink for sink in direct if sink[0] == "PORT" or design.is_sequential(sink[0])]
        logic = [sink for sink in direct if sink not in registers]
        ends = list(registers)
        via_logic = False
        truncated = False
        if logic:
            more, truncated = forward_cone(logic)
            ends.extend(more)
            via_logic = True
        head, net = head_net(buffer)
        if net not in backward_cache:
            backward_cache[net] = backward_cone(net)
        starts, back_truncated, through_logic = backward_cache[net]
        truncated = truncated or back_truncated
        records.append(classify(design, buffer, head, ends, via_logic, starts, through_logic,
                                truncated, centre))
    return records


def classify(design, buffer, head, ends, via_logic, starts, through_logic, truncated, centre):
    """Give a buffer its endpoint kind, clock pair and tree relation."""
    starts = [start for start in starts if start[0] not in ("TIE",)]
    start_ports = [start for start in starts if start[0] == "PORT"]
    start_regs = [start for start in starts if start[0] not in ("PORT", "UNDRIVEN")]

    launch = set()
    launch_leaves = {}
    for start in starts:
        if start[0] == "PORT":
            launch.add("input port")
        elif start[0] == "UNDRIVEN":
            launch.add("undriven")
        else:
            leaf, tree, domain = design.register_clock(start[0])
            launch.add(tree)
            launch_leaves[start[0]] = (leaf, tree)

    end_kinds = []
    for inst, pin in ends:
        if inst == "PORT":
            end_kinds.append(("output", None))
            continue
        kind = pin_kind(design, inst, pin)
        if kind == "clock":
            end_kinds.append(("other", kind))
        elif start_ports and not start_regs:
            end_kinds.append(("input", kind))
        elif kind in ("SCD", "latch D") and start_regs:
            end_kinds.append(("scan" if kind == "SCD" or is_lockup(inst) else "functional", kind))
        elif kind == "SCE" and not start_regs:
            end_kinds.append(("input", kind))
        else:
            end_kinds.append(("functional", kind))
    if not end_kinds:
        end_kinds.append(("other", "no endpoint"))
    tally = Counter(kind for kind, _ in end_kinds)
    order = [name for name, _ in KINDS]
    kind = sorted(tally.items(), key=lambda item: (-item[1], order.index(item[0])))[0][0]

    capture = set()
    relations = set()
    pairs = []
    for (inst, pin), (end_kind, _) in zip(ends, end_kinds):
        if inst == "PORT":
            capture.add("output port")
            relations.add("port")
            continue
        leaf, tree, domain = design.register_clock(inst)
        capture.add(tree)
        if start_ports and not start_regs:
            relations.add("port")
        for start in start_regs:
            start_leaf, start_tree = launch_leaves[start[0]]
            if "unknown" in (tree, start_tree) or start_leaf is None or leaf is None:
                relation = "unknown"
            elif start_leaf == leaf:
                relation = "same leaf"
            elif start_tree == tree:
                relation = "other leaf"
            else:
                relation = "other tree"
            relations.add(relation)
            pairs.append((start[0], inst, pin, relation))
    order_rel = [name for name, _ in RELATIONS]
    relation = sorted(relations, key=order_rel.index)[-1] if relations else "unknown"

    scan_pair = None
    if kind == "scan" and len(start_regs) == 1 and len(ends) == 1 and not through_logic:
        launcher = start_regs[0][0]
        receiver = ends[0][0]
        a, b = centre(launcher), centre(receiver)
        distance = abs(a[0] - b[0]) + abs(a[1] - b[1]) if a and b else None
        scan_pair = (launcher, receiver, distance, relation, is_lockup(launcher))

    return {
        "buffer": buffer,
        "master": design.netlist.instances[buffer],
        "head": head,
        "kind": kind,
        "kinds": dict(tally),
        "pins": Counter(detail for _, detail in end_kinds if detail),
        "ends": ends,
        "via_logic": via_logic,
        "through_logic": through_logic,
        "starts": starts,
        "launch": " + ".join(sorted(launch)) or "none",
        "capture": " + ".join(sorted(capture)) or "none",
        "relation": relation,
        "scan_pair": scan_pair,
        "truncated": truncated,
    }


def is_lockup(inst):
    return inst.startswith("scan_lockup")


def all_scan_pairs(design, hold_set, places, sizes):
    """Every scan neighbour pair: a flop's SCD, or a lockup latch's D, fed
    from a register through repeaters alone. Returns tuples of launcher,
    receiver, hold buffers between them, tree relation, distance in um,
    launcher's leaf and receiver's leaf."""
    pairs = []
    for inst, master in design.netlist.instances.items():
        cell = design.cells.get(master)
        if cell is None or not cell.sequential:
            continue
        if "SCD" in cell.pins:
            net = design.pin_net.get((inst, "SCD"))
        elif is_lockup(inst) and "D" in cell.pins:
            net = design.pin_net.get((inst, "D"))
        else:
            continue
        buffers = 0
        launcher = None
        for _ in range(200):
            driver = design.driver.get(net)
            if driver is None:
                break
            if driver[0] == "PORT":
                launcher = driver
                break
            if design.is_sequential(driver[0]):
                launcher = driver
                break
            inputs = design.in_pins(driver[0])
            if len(inputs) != 1:
                break
            if driver[0] in hold_set:
                buffers += 1
            net = inputs[0][1]
        if launcher is None or launcher[0] == "PORT":
            continue
        start_leaf, start_tree, _ = design.register_clock(launcher[0])
        leaf, tree, _ = design.register_clock(inst)
        if start_leaf == leaf:
            relation = "same leaf"
        elif start_tree == tree:
            relation = "other leaf"
        else:
            relation = "other tree"
        distance = None
        if places and launcher[0] in places and inst in places:
            a = places[launcher[0]]
            b = places[inst]
            sa = sizes.get(a[3], (0, 0))
            sb = sizes.get(b[3], (0, 0))
            distance = abs(a[0] + sa[0] / 2 - b[0] - sb[0] / 2) + abs(a[1] + sa[1] / 2 - b[1] - sb[1] / 2)
        pairs.append((launcher[0], inst, buffers, relation, distance, start_leaf, leaf))
    return pairs


def scan_chains(pairs):
    """Group the scan neighbours into chains and count their clock leaves."""
    parent = {}

    def find(item):
        parent.setdefault(item, item)
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for pair in pairs:
        parent[find(pair[0])] = find(pair[1])
    chains = defaultdict(lambda: {"registers": set(), "leaves": set(), "changes": 0, "padded": 0, "buffers": 0})
    for pair in pairs:
        chain = chains[find(pair[1])]
        chain["registers"].update((pair[0], pair[1]))
        chain["leaves"].update((pair[5], pair[6]))
        chain["changes"] += pair[3] != "same leaf"
        chain["padded"] += pair[2] > 0
        chain["buffers"] += pair[2]
    return sorted(chains.values(), key=lambda chain: -len(chain["registers"]))


# Tables

def table(headers, rows, aligns=None):
    columns = len(headers)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[i]), *(len(row[i]) for row in cells)) if cells else len(headers[i])
              for i in range(columns)]
    aligns = aligns or ["<"] + [">"] * (columns - 1)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{headers[i]:<{widths[i]}}" for i in range(columns)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(f"{row[i]:{aligns[i]}{widths[i]}}" for i in range(columns)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "--"


def report(records, pairs, design, timing, run, places, sizes):
    total = len(records)
    out = []
    title = f"Hold buffers of {run}" if run else "Hold buffers"
    out.append(title)
    out.append("")
    masters = Counter(record["master"] for record in records)
    heads = Counter(record["head"] for record in records)
    lengths = Counter(heads.values())
    out.append(f"{total} hold buffers (instances named hold<n>) in {len(heads)} chains: "
               + ", ".join(f"{count} {name}" for name, count in masters.most_common()))
    if all(master in sizes for master in masters):
        area = sum(count * sizes[master][0] * sizes[master][1] for master, count in masters.items())
        cells = Counter(design.netlist.instances.values())
        logic = sum(count * sizes[master][0] * sizes[master][1] for master, count in cells.items()
                    if master in sizes and master.startswith("sg13g2_") and "fill" not in master.lower()
                    and not master.startswith("sg13g2_IOPad") and master not in ("sg13g2_Corner",))
        out.append(f"hold buffer area {area:.0f} um2, {percent(area, logic)} of the standard cell area "
                   f"({logic:.0f} um2, fillers left out)")
    if timing is not None:
        marked = sum(1 for record in records if record["buffer"] in timing)
        out.append(f"{marked} of them carry + SOURCE TIMING in the DEF")
    out.append("chains by length (buffers: chains): "
               + ", ".join(f"{length}: {count}" for length, count in sorted(lengths.items())))
    logic_after = sum(1 for record in records if record["via_logic"])
    through = sum(1 for record in records if record["through_logic"])
    mixed = sum(1 for record in records if len(record["kinds"]) > 1)
    several = sum(1 for record in records if len(record["ends"]) > 1)
    truncated = sum(1 for record in records if record["truncated"])
    out.append(f"{several} buffers feed more than one endpoint, {mixed} of them endpoints of two kinds "
               f"(each buffer counted once, under the kind of most of its endpoints); {logic_after} reach "
               f"their endpoints through logic; {through} have logic between the startpoint and the chain; "
               f"{truncated} cones cut off")
    out.append("")

    out.append("By endpoint kind:")
    out.append("")
    rows = []
    for name, label in KINDS:
        chosen = [record for record in records if record["kind"] == name]
        chains = len({record["head"] for record in chosen})
        pins = Counter()
        for record in chosen:
            pins.update(record["pins"])
        detail = ", ".join(f"{pin} {count}" for pin, count in pins.most_common(4))
        rows.append([label, len(chosen), percent(len(chosen), total), chains, detail])
    rows.append(["total", total, "100.0%", len(heads), ""])
    out.append(table(["endpoint kind", "buffers", "share", "chains", "pins fed (summed over buffers)"],
                     rows, ["<", ">", ">", ">", "<"]))
    out.append("")

    out.append("By clock pair, launch to capture, and the flops' place in the trees:")
    out.append("")
    pair_counts = Counter((record["launch"], record["capture"], record["relation"]) for record in records)
    rows = [[launch, capture, relation, count, percent(count, total)]
            for (launch, capture, relation), count in pair_counts.most_common()]
    out.append(table(["launch", "capture", "clocks", "buffers", "share"], rows,
                     ["<", "<", "<", ">", ">"]))
    out.append("")

    out.append("Endpoint kind against the flops' place in the trees:")
    out.append("")
    relation_names = [name for name, _ in RELATIONS]
    rows = []
    for name, label in KINDS:
        chosen = [record for record in records if record["kind"] == name]
        counts = Counter(record["relation"] for record in chosen)
        rows.append([name] + [counts.get(relation, 0) for relation in relation_names] + [len(chosen)])
    counts = Counter(record["relation"] for record in records)
    rows.append(["total"] + [counts.get(relation, 0) for relation in relation_names] + [total])
    out.append(table(["kind"] + relation_names + ["total"], rows))
    out.append("")

    scan = [record for record in records if record["kind"] == "scan"]
    if scan:
        out.append("Scan neighbours with hold buffers between them"
                   + (" (distance between the flops' centres, x plus y):" if places else ":"))
        out.append("")
        by_pair = defaultdict(list)
        for record in scan:
            if record["scan_pair"]:
                by_pair[record["scan_pair"][:2]].append(record)
        pair_info = {}
        for key, chosen in by_pair.items():
            launcher, receiver, distance, relation, lockup = chosen[0]["scan_pair"]
            pair_info[key] = (len(chosen), distance, relation, lockup)
        unpaired = len(scan) - sum(len(chosen) for chosen in by_pair.values())
        rows = []
        for relation in ("same leaf", "other leaf", "other tree", "unknown"):
            chosen = [info for info in pair_info.values() if info[2] == relation]
            if not chosen:
                continue
            distances = [info[1] for info in chosen if info[1] is not None]
            buffers = sum(info[0] for info in chosen)
            rows.append([relation, len(chosen), buffers, f"{buffers / len(chosen):.2f}",
                         f"{statistics.median(distances):.1f}" if distances else "--",
                         f"{quantile(distances, 0.9):.1f}" if distances else "--",
                         f"{max(distances):.1f}" if distances else "--",
                         sum(1 for info in chosen if info[3])])
        out.append(table(["flops' clocks", "pairs", "buffers", "per pair", "median um", "90% um",
                          "max um", "from lockup"], rows))
        out.append("")
        if unpaired:
            out.append(f"{unpaired} scan buffers are not between one pair of neighbours alone "
                       "(their chain also feeds other pins, or logic stands on the way).")
            out.append("")
    if pairs:
        out.append("Every scan neighbour pair (a register into SCD, or a lockup latch's D, "
                   "through repeaters alone):")
        out.append("")
        rows = []
        for relation in ("same leaf", "other leaf", "other tree"):
            chosen = [pair for pair in pairs if pair[3] == relation]
            with_buffers = [pair for pair in chosen if pair[2] > 0]
            distances = [pair[4] for pair in chosen if pair[4] is not None]
            rows.append([relation, len(chosen), len(with_buffers), percent(len(with_buffers), len(chosen)),
                         sum(pair[2] for pair in chosen),
                         f"{statistics.median(distances):.1f}" if distances else "--"])
        rows.append(["all", len(pairs), sum(1 for pair in pairs if pair[2] > 0),
                     percent(sum(1 for pair in pairs if pair[2] > 0), len(pairs)),
                     sum(pair[2] for pair in pairs), ""])
        out.append(table(["flops' clocks", "pairs", "with buffers", "share", "buffers", "median um"], rows))
        out.append("")
        if places:
            edges = [0, 10, 25, 50, 100, 200, math.inf]
            rows = []
            for low, high in zip(edges[:-1], edges[1:]):
                chosen = [pair for pair in pairs if pair[4] is not None and low <= pair[4] < high]
                other = [pair for pair in chosen if pair[3] != "same leaf"]
                with_buffers = [pair for pair in chosen if pair[2] > 0]
                label = f"{low} to {high} um" if high != math.inf else f"{low} um and more"
                rows.append([label, len(chosen), len(other), len(with_buffers),
                             percent(len(with_buffers), len(other)), sum(pair[2] for pair in chosen)])
            out.append(table(["distance", "pairs", "on two leaves", "with buffers", "of two-leaf pairs",
                              "buffers"], rows))
            out.append("")
        chains = scan_chains(pairs)
        rows = []
        for number, chain in enumerate(chains):
            rows.append([number, len(chain["registers"]), len(chain["leaves"]), chain["changes"],
                         len(chain["leaves"]) - 1, chain["padded"], chain["buffers"]])
        rows.append(["all", sum(len(chain["registers"]) for chain in chains),
                     sum(len(chain["leaves"]) for chain in chains), sum(chain["changes"] for chain in chains),
                     sum(len(chain["leaves"]) - 1 for chain in chains), sum(chain["padded"] for chain in chains),
                     sum(chain["buffers"] for chain in chains)])
        out.append("Scan chains as stitched (linked by SCD), by size, and their clock leaves; a chain "
                   "that took its leaves one by one would change leaf only leaves - 1 times:")
        out.append("")
        out.append(table(["chain", "registers", "leaves", "leaf changes", "least changes", "padded pairs",
                          "buffers"], rows))
        out.append("")
    return "\n".join(out)


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def write_tsv(path, records):
    with open(path, "w") as out:
        out.write("buffer\tmaster\thead\tkind\tlaunch\tcapture\trelation\tvia_logic\tends\tstarts\tscan_distance\n")
        for record in records:
            ends = ",".join(f"{inst}/{pin}" for inst, pin in record["ends"])
            starts = ",".join(f"{inst}/{pin}" for inst, pin in record["starts"])
            distance = record["scan_pair"][2] if record["scan_pair"] else ""
            if isinstance(distance, float):
                distance = f"{distance:.2f}"
            out.write(f"{record['buffer']}\t{record['master']}\t{record['head']}\t{record['kind']}\t"
                      f"{record['launch']}\t{record['capture']}\t{record['relation']}\t"
                      f"{int(record['via_logic'])}\t{ends}\t{starts}\t{distance}\n")


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist", help="flat Verilog netlist of the chip")
    parser.add_argument("--def", dest="def_file", help="DEF of the same layout, for locations")
    parser.add_argument("--settings", default="flow/settings.tcl",
                        help="flow settings with the Liberty and LEF files")
    parser.add_argument("--liberty", action="append", help="Liberty files in place of the settings'")
    parser.add_argument("--name", default=HOLD_NAME, help="pattern of hold buffer names")
    parser.add_argument("--run", default="", help="name of the layout run, for the title")
    parser.add_argument("--tsv", help="write one line for each buffer here")
    args = parser.parse_args()
    start = time.time()

    try:
        settings = read_settings(args.settings)
        liberty = args.liberty or settings["liberty"]
        progress(f"reading {len(liberty)} Liberty files")
        cells = read_liberty(liberty)
        sizes = read_lef_sizes(settings["lef"])
        clock_ports = read_clock_ports(settings["sdc"][0] if settings["sdc"] else None)
        progress(f"reading the netlist {args.netlist}")
        netlist = read_verilog(args.netlist)
        progress(f"module {netlist.module}: {len(netlist.instances)} instances, {len(netlist.ports)} port bits")
        places, timing = None, None
        if args.def_file:
            progress(f"reading the components of {args.def_file}")
            places, timing = read_def_components(args.def_file)
            progress(f"{len(places)} placed components, {len(timing)} from timing repair")
    except InputError as error:
        fail(str(error), 2)

    pattern = re.compile(args.name)
    hold = [name for name in netlist.instances if pattern.match(name)]
    if not hold:
        fail(f"no hold buffer: no instance of {args.netlist} matches {args.name}")
    design = Design(netlist, cells, clock_ports, settings["mux"])
    missing = sorted({netlist.instances[name] for name in hold if netlist.instances[name] not in cells})
    if missing:
        fail(f"hold buffers of cells without Liberty: {', '.join(missing)}", 2)
    odd = [name for name in hold if len(design.in_pins(name)) != 1 or len(design.out_pins(name)) != 1]
    if odd:
        fail(f"{len(odd)} instances named like hold buffers are no buffers, such as {odd[0]} "
             f"({netlist.instances[odd[0]]})", 2)
    if places is not None:
        unplaced = [name for name in hold if name not in places]
        if unplaced:
            fail(f"{len(unplaced)} hold buffers of the netlist are not in the DEF, such as {unplaced[0]}: "
                 "netlist and DEF of different layouts?", 2)
    progress(f"{len(hold)} hold buffers; tracing their chains")
    records = analyse(design, hold, places, sizes)
    progress("walking every scan neighbour")
    pairs = all_scan_pairs(design, set(hold), places, sizes)
    if args.tsv:
        write_tsv(args.tsv, records)
        progress(f"wrote {args.tsv}")
    progress(f"done in {time.time() - start:.0f} s")
    print()
    print(report(records, pairs, design, timing, args.run, places, sizes))


if __name__ == "__main__":
    main()
