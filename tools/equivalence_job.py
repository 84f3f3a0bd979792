#!/usr/bin/env python3
"""Equivalence of the last layout netlist against the RTL."""

import argparse
import os
import re
import shutil
import subprocess
import sys


PAD_MODELS = {
    "sg13g2_IOPadIn": ("pad, p2c", "  input pad;\n  output p2c;\n  assign p2c = pad;"),
    "sg13g2_IOPadOut16mA": ("pad, c2p", "  output pad;\n  input c2p;\n  assign pad = c2p;"),
    "sg13g2_IOPadVdd": ("", ""),
    "sg13g2_IOPadVss": ("", ""),
    "sg13g2_IOPadIOVdd": ("", ""),
    "sg13g2_IOPadIOVss": ("", ""),
}

# Supply pads have no signal pins, and the reference drops them
SUPPLY_PAD = re.compile(r"^\s*sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss) \S+ \(\);\n", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="layout netlist to prove")
    parser.add_argument("--hints", required=True, help="hint folder of the synthesis run, stages included")
    parser.add_argument("--work", required=True, help="working folder, made anew")
    parser.add_argument("--wall", type=int, default=1800, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("rtl", nargs="+", help="RTL files, package first")
    args = parser.parse_args()

    # Resolve every path, because the checker refuses links in its paths
    root = os.path.realpath(os.getcwd())
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    libs = [
        f"{pdk}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        f"{pdk}/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
        f"{pdk}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
        os.path.join(root, "views/droop_monitor_slow.lib"),
    ]

    # Model the pads as wires. As boxes of their Liberty view they would stop
    # the held test pins at the pad, so the checker would try test mode too.
    pads = os.path.join(inputs, "pads.v")
    with open(pads, "w") as handle:
        for cell, ports in PAD_MODELS.items():
            handle.write(f"module {cell} ({ports[0]});\n{ports[1]}\nendmodule\n")

    # Write the reference from the RTL, with the monitor as a black box
    print("eqcheck: writing the reference", flush=True)
    command = ["gatesyn", "ref", "--top", "beguinet", "--blackbox", "droop_monitor",
               "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "findings.txt")]
    for lib in libs:
        command += ["--lib", lib]
    command += [os.path.join(root, path) for path in args.rtl] + [pads]
    subprocess.run(command, check=True)

    # Copy the netlist and the hints below the working folder
    # The pad models are modules, whose instances may not carry a / in their
    # names, so the copy of the netlist names its pads with dots
    netlist = SUPPLY_PAD.sub("", open(os.path.realpath(args.netlist)).read())
    netlist = re.sub(r"^(\s*sg13g2_IOPad\w+ \\)(\S+)", lambda match: match.group(1) + match.group(2).replace("/", "."),
                     netlist, flags=re.M)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    shutil.copytree(os.path.realpath(args.hints), os.path.join(inputs, "hints"))

    # Undriven and unknown values in the RTL may take any value
    findings = open(os.path.join(inputs, "findings.txt")).read().split()
    dont_care = any(kind in findings for kind in ("x", "undriven", "full_case", "parallel_case"))

    # Hold the test pins low and check the three clocks, whose crossings
    # are left to the sign-off crossing check
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'beguinet'",
        "verilog_design2_top: 'beguinet'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        f"golden_x: {'dont_care' if dont_care else 'free'}",
        "coarse_cells: true",
        "clock: ['core_clk', 'ref_clk', 'spi_sck']",
        "constants: {scan_en: 0, test_mode: 0}",
        "control_rule: off",
        "hints: ['in/hints']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]

    # Add the keys that the hints ask for, such as those of clock gating
    for line in open(os.path.join(inputs, "hints", "hints.lec")):
        match = re.match(r"# the job needs (\w+: .+)", line)
        if match:
            job.append(match.group(1).strip())

    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    print(f"eqcheck: proving {args.netlist} in {work}", flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"eqcheck: {verdict} (exit {result.returncode})", flush=True)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
