#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# port_latency.py : port-register clock latency against a baseline
# ---------------------------------------------------------------------------

# Reads the tables of flow/scripts/port_latency.tcl, the baseline's and the
# current layout's, at the slow and the fast corner. A register in one table
# only, an unreadable line, a missing corner, or a port whose registers moved
# on average by more than the bar fails. A bars file (--bars) gives a port a
# bar of its own with its reason: port,bar_ps,reason. A line that does not
# parse, a bar without a reason and a port that neither table has fail.

import argparse
import sys

CORNERS = ("slow", "fast")
HEADER = ["corner", "register", "ports", "latency_ps"]


class TableError(Exception):
    pass


def read_tables(paths):
    """{corner: {register: (ports, latency_ps)}} from one or more tables."""
    found = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise TableError(f"{path}: {error.strerror}")
        rows = [line for line in lines if line.strip() and not line.startswith("#")]
        if not rows or rows[0].split(",") != HEADER:
            raise TableError(f"{path}: no header {','.join(HEADER)}")
        for number, line in enumerate(rows[1:], start=2):
            fields = line.split(",")
            if len(fields) != 4:
                raise TableError(f"{path}: unreadable line {number}: {line}")
            corner, register, ports, text = fields
            if corner not in CORNERS or not register or not ports:
                raise TableError(f"{path}: unreadable line {number}: {line}")
            try:
                latency = float(text)
            except ValueError:
                raise TableError(f"{path}: unreadable latency on line {number}: {line}")
            if latency != latency or abs(latency) == float("inf"):
                raise TableError(f"{path}: unreadable latency on line {number}: {line}")
            table = found.setdefault(corner, {})
            if register in table:
                raise TableError(f"{path}: {register} twice at {corner}")
            table[register] = (ports, latency)
    return found


def read_bars(path):
    """{port: (bar_ps, reason)} from a bars file."""
    bars = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    rows = [line for line in lines if line.strip() and not line.startswith("#")]
    if not rows or rows[0] != "port,bar_ps,reason":
        raise TableError(f"{path}: no header port,bar_ps,reason")
    for number, line in enumerate(rows[1:], start=2):
        fields = line.split(",", 2)
        if len(fields) != 3 or not fields[0] or not fields[2].strip():
            raise TableError(f"{path}: line {number} needs a port, a bar and a reason: {line}")
        try:
            bar = float(fields[1])
        except ValueError:
            raise TableError(f"{path}: unreadable bar on line {number}: {line}")
        if not bar > 0 or bar == float("inf") or fields[0] in bars:
            raise TableError(f"{path}: bad or repeated bar on line {number}: {line}")
        bars[fields[0]] = (bar, fields[2].strip())
    return bars


def compare(baseline, current, port_bar, bars=None):
    """Report lines and failures."""
    bars = bars or {}
    lines = []
    failures = []
    ports_seen = set()
    for corner in CORNERS:
        if corner not in baseline:
            failures.append(f"{corner}: no baseline")
            continue
        if corner not in current:
            failures.append(f"{corner}: no current table")
            continue
        base = baseline[corner]
        now = current[corner]
        for register in sorted(set(base) - set(now)):
            failures.append(f"{corner}: {register} is in the baseline only")
        for register in sorted(set(now) - set(base)):
            failures.append(f"{corner}: {register} is in the current table only")
        shifts = {}
        for register in sorted(set(base) & set(now)):
            shift = now[register][1] - base[register][1]
            for port in now[register][0].split("+"):
                shifts.setdefault(port, []).append((shift, register))
        lines.append(f"{corner}: {'port':<16} {'registers':>9} {'mean shift':>11} {'largest':>9}")
        for port in sorted(shifts):
            ports_seen.add(port)
            values = [shift for shift, _ in shifts[port]]
            mean = sum(values) / len(values)
            largest = max(values, key=abs)
            bar, reason = bars.get(port, (port_bar, ""))
            note = f"  bar {bar:g} ps: {reason}" if reason else ""
            lines.append(f"{corner}: {port:<16} {len(values):>9} {mean:>+8.1f} ps {largest:>+6.1f} ps{note}")
            if abs(mean) > bar:
                failures.append(f"{corner}: {port} registers moved {mean:+.1f} ps on average, more than {bar:g}")
        if not shifts:
            failures.append(f"{corner}: no register in both tables")
    for port in sorted(set(bars) - ports_seen):
        failures.append(f"bar for {port}, which no register of either table serves")
    return lines, failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="port-register clock latency against a baseline")
    parser.add_argument("--baseline", nargs="+", required=True)
    parser.add_argument("--current", nargs="+", required=True)
    # The broadcast into the lanes keeps 14.5 ps at release 1.0, the least
    # of the partition port paths that the plan names.
    parser.add_argument("--port-bar", type=float, default=14.5)
    parser.add_argument("--bars", help="port,bar_ps,reason: bars of their own, each with its reason")
    parser.add_argument("--report")
    args = parser.parse_args(argv)
    try:
        baseline = read_tables(args.baseline)
        current = read_tables(args.current)
        bars = read_bars(args.bars) if args.bars else {}
    except TableError as error:
        print(f"PORT LATENCY FAIL: {error}")
        return 1
    lines, failures = compare(baseline, current, args.port_bar, bars)
    lines += [f"fail: {failure}" for failure in failures]
    lines.append("PORT LATENCY " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
