#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# timing_match.py : flow's final slack against sign-off's, per corner
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys

# The flow's last timing must predict sign-off's, since a metal-only change
# is judged on it alone.
TOLERANCE_PS = 0.5
CORNERS = {"slow": "SS", "fast": "FF"}
LINES = {
    "setup": re.compile(r"^setup worst slack\s+(\S+)\s+ps\s*$", re.M),
    "hold": re.compile(r"^hold worst slack\s+(\S+)\s+ps\s*$", re.M),
}


def flow_figures(path):
    with open(path) as handle:
        text = handle.read()
    figures = {}
    for check, pattern in LINES.items():
        found = pattern.findall(text)
        if len(found) != 1:
            raise ValueError(f"{path}: {len(found)} lines of worst {check} slack")
        figures[check] = float(found[0])
    return figures


def main():
    parser = argparse.ArgumentParser(description="flow's final slack against sign-off's")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps")
    parser.add_argument("reports", nargs="+", metavar="CORNER=FILE")
    args = parser.parse_args()

    with open(args.signoff) as handle:
        signoff = json.load(handle)["figures"]

    failed = False
    seen = set()
    for item in args.reports:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            sys.exit(f"timing_match: {item} is not slow=FILE or fast=FILE")
        seen.add(corner)
        try:
            figures = flow_figures(path)
        except (OSError, ValueError) as error:
            sys.exit(f"timing_match: {error}")
        for check, flow in figures.items():
            key = f"{check}_slack_{args.mode}_{CORNERS[corner]}_ns"
            if key not in signoff:
                sys.exit(f"timing_match: {args.signoff} has no {key}")
            reference = 1000.0 * float(signoff[key])
            difference = flow - reference
            verdict = "within" if abs(difference) <= args.tolerance else "off by more than"
            print(f"timing_match: {check} at {CORNERS[corner]}: flow {flow:+.2f} ps, sign-off {reference:+.2f} ps, "
                  f"{difference:+.2f} ps, {verdict} {args.tolerance} ps")
            failed |= abs(difference) > args.tolerance
    if seen != set(CORNERS):
        sys.exit(f"timing_match: reports of {sorted(seen)} only; both slow and fast are needed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
