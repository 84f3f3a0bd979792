#!/usr/bin/env python3
"""Reset X check"""

import argparse
import os
import re
import shutil
import subprocess
import sys

import simulation

TAG = "reset xcheck"
FLOP = "sg13g2_sdfrbpq_"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def log(message):
    print(f"{TAG}: {message}", flush=True)


def rtl_value(name):
    # Drop the suffix that synthesis adds, and take a bit of a packed array
    # by its flat index, which is how the netlist numbers the bits
    path = "dut." + re.sub(r"\$_\w+$", "", name).replace("/", ".")
    match = re.fullmatch(r"(.*)\[(\d+)\]", path)
    if match:
        signal, bit = match.groups()
        return f"1'({signal} >> {bit}), {bit} < $bits({signal})"
    return f"{path}, 1'b1"


# List the flops whose reset pin is not tied high. Repair buffers and
# inverters sit between the tie cells and the pins, so constants are followed
# through them.
def reset_registers(netlist):
    with open(netlist) as handle:
        text = handle.read()
    drivers = {}
    flops = []
    for cell, name, pins in INSTANCE.findall(text):
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if cell.startswith(FLOP):
            flops.append((name.strip().lstrip("\\"), connections.get("RESET_B", "")))
        elif cell.startswith("sg13g2_tiehi"):
            drivers[connections.get("L_HI")] = ("high", None)
        elif cell.startswith("sg13g2_tielo"):
            drivers[connections.get("L_LO")] = ("low", None)
        elif cell.startswith(("sg13g2_buf_", "sg13g2_inv_")):
            output = connections.get("X", connections.get("Y"))
            drivers[output] = ("buf" if "X" in connections else "inv", connections.get("A"))
    if not flops:
        sys.exit(f"{TAG}: no {FLOP}* cell in {netlist}")

    def constant(net, depth=0):
        kind, source = drivers.get(net, (None, None))
        if kind in ("high", "low") or depth > 100:
            return {"high": 1, "low": 0}.get(kind)
        if kind is None:
            return None
        value = constant(source, depth + 1)
        if value is None or kind == "buf":
            return value
        return 1 - value

    reset = sorted(name for name, net in flops if net and constant(net) != 1)
    log(f"{len(flops)} flops in {netlist}, {len(reset)} with a reset")
    return reset


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that simulates the design")
    parser.add_argument("--registers-from", required=True, help="netlist that names the registers")
    parser.add_argument("--view", choices=("rtl", "netlist"), default="rtl")
    parser.add_argument("--design", nargs="+", help="RTL files, for the RTL view")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--testbench", default="tests/reset_xcheck_tb.sv")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL")
    parser.add_argument("--work", required=True, help="folder for the copies and the log")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    if args.view == "rtl" and not args.design:
        sys.exit(f"{TAG}: the RTL view needs --design")

    # Take a copy, so that a layout run in progress cannot change the netlist
    netlist = os.path.join(args.work, "placed.v")
    shutil.copyfile(args.registers_from, netlist)
    registers = reset_registers(netlist)
    with open(os.path.join(args.work, "reset_registers.svh"), "w") as handle:
        for name in registers:
            if args.view == "rtl":
                handle.write(f'check_register("{name}", {rtl_value(name)});\n')
            else:
                handle.write(f"check_register(\"{name}\", dut.\\{name} .Q, 1'b1);\n")
    log(f"{len(registers)} register bits to check, named as in the {args.view}")

    # Patch a copy of the RTL, never the sources
    design = args.design if args.view == "rtl" else [netlist]
    if args.patch:
        copy = os.path.join(args.work, "patched")
        shutil.rmtree(copy, ignore_errors=True)
        for name in design:
            os.makedirs(os.path.join(copy, os.path.dirname(name)), exist_ok=True)
            shutil.copyfile(name, os.path.join(copy, name))
        result = subprocess.run(["patch", "-p1", "-d", copy, "-i", os.path.abspath(args.patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{TAG}: {args.patch} does not apply: {result.stdout}{result.stderr}")
        log(f"applied {args.patch} to a copy of the RTL in {copy}")
        design = [os.path.join(copy, name) for name in design]

    file_list = os.path.join(args.work, "reset_xcheck.f")
    simulation.write_file_list(file_list, args.models + design + [args.testbench])
    code, lines = simulation.run(args.simulator, ["reset_xcheck_tb", file_list, args.work],
                                 os.path.join(args.work, "reset_xcheck.log"), args.timeout, TAG)

    passed = code == 0 and f"{TAG}: PASS" in lines
    if not passed and code == 0:
        log("FAIL, the simulation ended without a result")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
