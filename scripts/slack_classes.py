#!/usr/bin/env python3
"""Group failing endpoints by path class: count, worst slack and total.

Reads the rows that endpoint_slack.tcl or flat_timing.tcl (FLAT_ENDPOINTS)
wrote, one file per level and check, and prints one table per file. The
classes are those of the architecture's section on the 1.3 GHz grade:

    slack_classes.py --table lane_setup=lane_max.csv --table flat_setup=flat_slow.csv

A file that is missing, has no header or a row that does not parse fails.
"""

import argparse
import csv
import re
import sys

LANE_SRAMS = re.compile(r"(^|/)u_(ip|mac|vlan|mask)\d")
LANE_EDGES_5_TO_8 = re.compile(r"(^|/)u_(match|profiles|select)\.")
IN_LANE = re.compile(r"^u_lane\d/")
IN_UPDATE = re.compile(r"^u_update/")

CLASSES = [
    "lane SRAM read to hit select and mask address (edges 5 to 8)",
    "update broadcast into the lanes",
    "top request ports (west)",
    "top result ports (east)",
    "AXI ports and axi_clk paths",
    "command path",
    "update partition",
    "lane, other",
    "lane outputs into the top",
    "top, other",
]


def is_port(name, prefixes):
    return "/" not in name and "." not in name.split("[")[0] and any(
        name.startswith(prefix) for prefix in prefixes)


def classify(level, row):
    """Return the class of one endpoint row."""
    end, start = row["endpoint"], row["startpoint"]
    clocks = {row["start_clock"], row["end_clock"]}
    both = (start, end)
    if "axi_clk" in clocks or any(is_port(n, ("s_axi_",)) for n in both):
        return CLASSES[4]
    if level != "lane" and any(is_port(n, ("req",)) or n.startswith("u_request") for n in both):
        return CLASSES[2]
    if level != "lane" and any(is_port(n, ("res",)) or n.startswith("u_result") for n in both):
        return CLASSES[3]
    if level == "lane" or (IN_LANE.match(end) and IN_LANE.match(start)
                           and start.split("/")[0] == end.split("/")[0]):
        if is_port(start, ("upd_",)):
            return CLASSES[1]
        if any(LANE_SRAMS.search(n) or LANE_EDGES_5_TO_8.search(n) for n in both):
            return CLASSES[0]
        return CLASSES[7]
    if IN_UPDATE.match(start) and IN_LANE.match(end):
        return CLASSES[1]
    if level == "update":
        if is_port(start, ("cmd_",)) or is_port(end, ("cmd_", "sts_")):
            return CLASSES[5]
        return CLASSES[6]
    if "u_command" in start or "u_command" in end or (
            IN_UPDATE.match(end) and not IN_UPDATE.match(start)):
        return CLASSES[5]
    if IN_UPDATE.match(start) and IN_UPDATE.match(end):
        return CLASSES[6]
    if IN_LANE.match(start):
        return CLASSES[8]
    if IN_LANE.match(end):
        return CLASSES[7]
    return CLASSES[9]


def read_rows(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            fields = ["endpoint", "startpoint", "start_clock", "end_clock", "slack_ps"]
            if reader.fieldnames != fields:
                sys.exit(f"slack_classes: FAIL {path} has header {reader.fieldnames}, not {fields}")
            rows = list(reader)
    except OSError as error:
        sys.exit(f"slack_classes: FAIL {error}")
    for number, row in enumerate(rows, 2):
        try:
            row["slack_ps"] = float(row["slack_ps"])
        except (TypeError, ValueError):
            sys.exit(f"slack_classes: FAIL {path} line {number} does not parse")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", action="append", required=True,
                        help="LABEL=FILE; the label's first word is lane, update, top or flat")
    args = parser.parse_args()
    for item in args.table:
        label, _, path = item.partition("=")
        level = label.split("_")[0]
        if level not in ("lane", "update", "top", "flat") or not path:
            sys.exit(f"slack_classes: FAIL bad table {item}")
        rows = read_rows(path)
        groups = {}
        for row in rows:
            groups.setdefault(classify(level, row), []).append(row)
        print(f"{label}: {len(rows)} endpoints below the limit ({path})")
        print(f"  {'class':<62} {'count':>6} {'worst ps':>9} {'total ps':>10}  worst endpoint")
        for name in CLASSES:
            if name not in groups:
                continue
            group = groups[name]
            worst = min(group, key=lambda row: row["slack_ps"])
            total = sum(row["slack_ps"] for row in group)
            print(f"  {name:<62} {len(group):>6} {worst['slack_ps']:>9.1f} {total:>10.1f}  "
                  f"{worst['startpoint']} -> {worst['endpoint']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
