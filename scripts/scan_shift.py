#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import os
import re
import shutil
import sys

import simulation

TAG = "scan shift"


def log(message):
    print(f"{TAG}: {message}", flush=True)


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 4:
                chains.append({"index": int(words[1]), "scan_in": words[2], "declared": int(words[3]),
                               "flops": [], "lockups": []})
            elif words[0] in ("flop", "lockup") and len(words) == 2 and chains:
                chains[-1][words[0] + "s"].append(words[1])
            else:
                sys.exit(f"{TAG}: {path}:{number}: cannot parse '{line.strip()}'")
    if len(chains) != 4 or [chain["index"] for chain in chains] != [0, 1, 2, 3]:
        sys.exit(f"{TAG}: {path} does not list chains 0 to 3")
    for chain in chains:
        if len(chain["flops"]) != chain["declared"]:
            sys.exit(f"{TAG}: chain {chain['index']} lists {len(chain['flops'])} flops "
                     f"but its header says {chain['declared']}")
    return chains


# Feed one flop from the net ahead of its predecessor, which drops that
# predecessor from the chain
def cut_chain(netlist, chains, chain, output):
    flops = chains[chain]["flops"]
    position = len(flops) // 2
    skipped, target = flops[position - 1], flops[position]
    with open(netlist) as handle:
        text = handle.read()

    def scan_input(name):
        start = text.find("\\" + name + " ")
        if start < 0:
            sys.exit(f"{TAG}: {name} is not in {netlist}")
        end = text.index(");", start)
        match = re.search(r"\.SCD\((.*?)\s*\)\s*[,)]", text[start:end + 2])
        if not match:
            sys.exit(f"{TAG}: {name} has no scan input in {netlist}")
        return start + match.start(1), start + match.end(1), match.group(1)

    skipped_net = scan_input(skipped)[2]
    begin, end, target_net = scan_input(target)
    with open(output, "w") as handle:
        handle.write(text[:begin] + skipped_net + " " + text[end:])
    log(f"cut chain {chain} at flop {position} ({target}): its scan input is now {skipped_net.strip()} "
        f"in place of {target_net.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that simulates a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order from the stitcher")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--testbench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--work", required=True, help="folder for the copies and the log")
    parser.add_argument("--cut-chain", type=int, help="break this chain in a copy of the netlist")
    parser.add_argument("--extra", type=int, default=64, help="shifts beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Take copies, so that a layout run in progress cannot mix two netlists
    os.makedirs(args.work, exist_ok=True)
    chains_copy = os.path.join(args.work, "chains.txt")
    netlist_copy = os.path.join(args.work, "placed.v")
    shutil.copyfile(args.chains, chains_copy)
    chains = read_chains(chains_copy)
    if args.cut_chain is None:
        shutil.copyfile(args.netlist, netlist_copy)
    else:
        cut_chain(args.netlist, chains, args.cut_chain, netlist_copy)

    # A lockup latch is open in the low phase of the clock that it leaves, so
    # it passes the bit on within the same shift and adds no cycle
    plusargs = [f"+extra={args.extra}"]
    for chain in chains:
        log(f"chain {chain['index']} from {chain['scan_in']}: {len(chain['flops'])} flops and "
            f"{len(chain['lockups'])} lockup latches, so {len(chain['flops'])} shifts")
        plusargs.append(f"+length{chain['index']}={len(chain['flops'])}")

    file_list = os.path.join(args.work, "scan_shift.f")
    simulation.write_file_list(file_list, args.models + [netlist_copy, args.testbench])
    code, lines = simulation.run(args.simulator, ["scan_shift_tb", file_list] + plusargs,
                                 os.path.join(args.work, "scan_shift.log"), args.timeout, TAG)

    passed = code == 0 and f"{TAG}: PASS, all 4 chains shift at their length" in lines
    if not passed and code == 0:
        log("FAIL, the simulation ended without a result")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
