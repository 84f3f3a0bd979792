#!/usr/bin/env python3
"""Design description of a patched copy of the sources."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json of the project")
    parser.add_argument("--copy", required=True, help="folder of the patched rtl/ and tb/")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Move every RTL and bench path into the copy
    def moved(path):
        for folder in ("rtl/", "tb/"):
            if path.startswith(folder):
                return f"{args.copy}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path + "/").rstrip("/") for path in design["bench"]["inc"]]
    json.dump(design, sys.stdout, indent=1)
    sys.stdout.write("\n")
    print(f"eco design: {len(design['files'])} RTL files in {args.copy}", file=sys.stderr)


if __name__ == "__main__":
    main()
