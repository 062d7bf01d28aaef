#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# grade_design.py : design description of the top at a speed grade
# ---------------------------------------------------------------------------
"""Writes a copy of a design description whose clocks have the periods and
targets of one speed grade (implementation plan, section 10):

    grade_design.py design.json 1300 build/grade_1300/design.json

The sign-off command runs the bench with the first clock's period and
judges the power workload's other clocks against the description's
periods, so the 1.3 GHz grade's top needs clk at 0.769 ns and axi_clk at
1.538 ns there. A grade or a clock that the table does not know fails.
"""

import argparse
import json
import sys

PERIODS_NS = {
    "1200": {"clk": 0.833, "axi_clk": 1.666},
    "1300": {"clk": 0.769, "axi_clk": 1.538},
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description to copy")
    parser.add_argument("grade", help="1200 or 1300")
    parser.add_argument("output")
    args = parser.parse_args()

    if args.grade not in PERIODS_NS:
        sys.exit(f"grade_design: no grade {args.grade}; known: {', '.join(PERIODS_NS)}")
    periods = PERIODS_NS[args.grade]
    with open(args.design) as handle:
        design = json.load(handle)
    clocks = design.get("clocks") or []
    if not clocks:
        sys.exit(f"grade_design: {args.design} names no clocks")
    for clock in clocks:
        if clock.get("port") not in periods:
            sys.exit(f"grade_design: {args.design}: clock {clock.get('port')} has no period at grade {args.grade}")
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
