#!/usr/bin/env python3
"""Clock tree report of Beguinet-IEC."""

import argparse
import subprocess
import sys


def read_limits(path):
    """Take the insertion and skew limits from the flow settings."""
    script = f"source {path}\nputs \"$clock_insertion_limit $clock_skew_limit\"\n"
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    insertion, skew = output.split()
    return float(insertion), float(skew)


def read_figures(paths):
    """Return the tree rows and the slack rows of the figure files."""
    trees, slacks = [], []
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "slack":
                mode, corner = words[1:3]
                setup, tns, hold = (float(value) for value in words[3:6])
                slacks.append((mode, corner, setup, tns, hold, int(words[6]), int(words[7])))
            else:
                tree, mode, corner = words[:3]
                sinks, unclocked = int(words[3]), int(words[4])
                least, mean, most = (float(value) for value in words[5:8])
                trees.append((tree, mode, corner, sinks, unclocked, least, mean, most))
    return trees, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", nargs="+", help="files written by flow/clock_report.tcl")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--max-insertion", type=float, help="ns, default from the settings")
    parser.add_argument("--max-skew", type=float, help="ns, default from the settings")
    args = parser.parse_args()

    insertion_limit, skew_limit = read_limits(args.settings)
    if args.max_insertion is not None:
        insertion_limit = args.max_insertion
    if args.max_skew is not None:
        skew_limit = args.max_skew
    trees, slacks = read_figures(args.figures)
    if not trees:
        print("FAIL: no clock tree figures were read")
        return 1

    # Print the trees
    print(f"Clock trees, insertion limit {insertion_limit:.3f} ns, skew limit {skew_limit:.3f} ns")
    print()
    print(f"{'tree':<15} {'mode':<8} {'corner':<6} {'sinks':>6} {'least':>7} {'mean':>7} {'insertion':>10} {'skew':>7}")
    failures = []
    for tree, mode, corner, sinks, unclocked, least, mean, most in trees:
        skew = most - least
        print(f"{tree:<15} {mode:<8} {corner:<6} {sinks:>6} {least:>7.3f} {mean:>7.3f} {most:>10.3f} {skew:>7.3f}")
        where = f"{tree} in {mode} at {corner}"
        if most > insertion_limit:
            failures.append(f"insertion of {where} is {most:.3f} ns, over {insertion_limit:.3f}")
        if skew > skew_limit:
            failures.append(f"skew of {where} is {skew:.3f} ns, over {skew_limit:.3f}")
        if unclocked:
            print(f"note: {unclocked} register clock pins of {where} get no clock")

    # Print how far the trees stand apart where one clock drives them all
    print()
    for mode, corner in sorted({(row[1], row[2]) for row in trees}):
        means = [row[6] for row in trees if row[1] == mode and row[2] == corner]
        print(f"{mode} at {corner}: tree means lie within {max(means) - min(means):.3f} ns")

    # Print the slacks
    if slacks:
        print()
        print(f"{'mode':<8} {'corner':<6} {'setup':>8} {'tns':>10} {'hold':>8} {'setup fails':>12} {'hold fails':>11}")
        for mode, corner, setup, tns, hold, setup_fails, hold_fails in slacks:
            print(f"{mode:<8} {corner:<6} {setup:>8.3f} {tns:>10.3f} {hold:>8.3f} {setup_fails:>12} {hold_fails:>11}")

    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"clock report: {len(failures)} limits broken")
        return 1
    print(f"PASS: every tree within {insertion_limit:.3f} ns of insertion and {skew_limit:.3f} ns of skew")
    return 0


if __name__ == "__main__":
    sys.exit(main())
