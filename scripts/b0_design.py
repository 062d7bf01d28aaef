#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# b0_design.py : design description of the patched B0 sources
# ---------------------------------------------------------------------------
"""Writes a copy of a design description whose sources, bench and model
are read from the patched B0 copy of the repository."""

import argparse
import json
import sys

PATCHED = ("rtl/", "tb/", "model/")


def moved(path, prefix):
    return prefix + path if path.startswith(PATCHED) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description inside the patched copy")
    parser.add_argument("prefix", help="folder of the patched copy, from the project root")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    prefix = args.prefix.rstrip("/") + "/"
    design["files"] = [moved(path, prefix) for path in design["files"]]
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(path, prefix) for path in bench["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"], prefix)

    missing = [path for path in design["files"] if not path.startswith(prefix) and path.startswith(PATCHED)]
    if missing:
        sys.exit("b0_design: sources outside the patched copy: %s" % missing)
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
