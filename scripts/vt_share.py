#!/usr/bin/env python3
"""SLVT share of each level's final netlist.

The architecture holds SLVT cells to at most 25% of the cells of each level.
Sign-off does not count them, so this script does: it reads each level's
netlist (LEVEL=FILE), counts the standard cells by threshold flavour (the
master name's _R, _L or _SL ending) and fails if a level's SLVT share is over
the limit, or if a netlist holds no standard cell at all.

    vt_share.py [--limit 0.25] l2mc_lane=build/flow/l2mc_lane/views/l2mc_lane.v ...
"""
import argparse
import re
import sys

CELL = re.compile(r"^\s*(\S+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)


def count(path):
    with open(path) as handle:
        text = handle.read()
    counts = {"R": 0, "L": 0, "SL": 0}
    for _, flavour in CELL.findall(text):
        counts[flavour] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, default=0.25)
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=FILE")
    args = parser.parse_args()
    failed = False
    for item in args.netlists:
        level, _, path = item.partition("=")
        if not path:
            sys.exit(f"vt_share: {item} is not LEVEL=FILE")
        counts = count(path)
        cells = sum(counts.values())
        if cells == 0:
            print(f"vt_share: {level}: no standard cell in {path}")
            failed = True
            continue
        share = counts["SL"] / cells
        verdict = "over" if share > args.limit else "within"
        print(f"vt_share: {level}: {cells} cells, RVT {counts['R']}, LVT {counts['L']}, "
              f"SLVT {counts['SL']} ({100 * share:.1f}%), {verdict} {100 * args.limit:.0f}%")
        failed |= share > args.limit
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
