#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_drop.py : static drop of the top's grid from its feed points
# ---------------------------------------------------------------------------

"""Static drop of one supply net of the top, from its M9 feed points.

Stands in for the sign-off drop analysis at the top, which draws each
partition's power at one node. A partition's power is the figure of its own
sign-off run, as there. Here a partition's current enters the top's
grid at the vias that land on its M6 supply pins, shared equally among
them, and each top cell's current at the nearest node of its M2 rail. The
grid is read from the routed DEF from M6 up: stripes are resistors between
the vias that land on them, each via a resistor by its cut count. A top
cell's current enters at the nearest M6 node, so the drop on its rails and
its M5 straps (the partitions' share of the budget covers theirs) is left
out.
Sheet and via resistances come from the platform's setRC.tcl and the
technology LEF's widths; M8 and M9, which the platform leaves out, take
M7's. The node voltages are solved with preconditioned conjugate gradients.

    top_drop.py --def l2mc.def --lef tech.lef l2mc_lane.lef ... --rc setRC.tcl
                --power instances.tsv --sources l2mc_power.toml --net VDD
"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict

import numpy

SUPPLY_V = 0.7
LIMIT_PCT = 1.0
PARTITION_PIN_LAYER = "M6"
LOWEST_LAYER = 6


# ===========================================================================
# Readers
# ===========================================================================

def read_rc(tech_lef, rc_file):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1].rstrip(";"))
    sheet = {}
    via = {}
    for line in open(rc_file):
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            kind, name, kohm = match.groups()
            if kind == "layer":
                sheet[name] = float(kohm) * 1000.0 * widths[name]
            else:
                via[name] = float(kohm) * 1000.0
    for name in ("M8", "M9"):
        sheet.setdefault(name, sheet["M7"])
    via.setdefault("V9", via["V8"])
    return sheet, via


def read_lef_pins(paths, net):
    """Supply pin rectangles of each macro, in its own frame, and its size."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "rects": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin == net and words[0] == "LAYER":
                layer = words[1]
            elif name and pin == net and words[0] == "RECT" and layer == PARTITION_PIN_LAYER:
                macros[name]["rects"].append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def transform(rect, origin, size, orient):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        corners = (x1, y1, x2, y2)
    elif orient == "FS":
        corners = (x1, height - y2, x2, height - y1)
    elif orient == "FN":
        corners = (width - x2, y1, width - x1, y2)
    elif orient == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    else:
        sys.exit(f"top_drop: orientation {orient} is not handled")
    return (corners[0] + origin[0], corners[1] + origin[1], corners[2] + origin[0], corners[3] + origin[1])


def read_def(path, net, macros):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = {}
    body = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for statement in (body.group(1).split(";") if body else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", rest)
        if layers:
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", rest)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[name] = (layers.group(1), layers.group(2), layers.group(3), cuts)
        else:
            rects = re.findall(r"\+ RECT (\S+)", rest)
            metals = sorted({r for r in rects if r.startswith("M")}, key=lambda m: int(m[1:]))
            cut = [r for r in rects if r.startswith("V")]
            vias[name] = (metals[0], cut[0], metals[-1], len(cut))
    comps = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placed = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", comps, re.M):
        placed[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    block = re.search(r"^\s*-\s+%s\s(.*?);\s*$" % re.escape(net), special, re.S | re.M)
    if not block:
        sys.exit(f"top_drop: no special net {net} in the DEF")
    stripes = []
    via_points = []
    for layer, width, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+([^\n]*)", block.group(1)):
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", rest)
        tail = rest.split(")")[-1].split()
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes.append((layer, float(width) / units, float(x1) / units, float(y1) / units,
                            float(x2) / units, float(y2) / units))
        elif len(points) == 1 and tail:
            via_points.append((float(points[0][0]) / units, float(points[0][1]) / units, tail[0]))
    partitions = []
    for name, (master, x, y, orient) in placed.items():
        if master in macros and macros[master]["rects"]:
            rects = [transform(r, (x, y), macros[master]["size"], orient) for r in macros[master]["rects"]]
            partitions.append((name, rects))
    return stripes, via_points, vias, placed, partitions


def read_power(path):
    power = {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        try:
            power[words[0].replace("\\", "")] = float(words[-1])
        except (ValueError, IndexError):
            continue
    return power


# ===========================================================================
# Grid
# ===========================================================================

class Grid:
    def __init__(self):
        self.index = {}
        self.edges = []

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def resistor(self, a, b, ohms):
        self.edges.append((a, b, 1.0 / max(ohms, 1e-6)))


def build(stripes, via_points, vias, sheet, via_ohms, partitions):
    grid = Grid()
    by_layer = defaultdict(list)
    for stripe in stripes:
        by_layer[stripe[0]].append(stripe)
    for layer in list(by_layer):
        if int(layer[1:]) < LOWEST_LAYER:
            del by_layer[layer]
    pin_stripes = []
    for name, rects in partitions:
        for x1, y1, x2, y2 in rects:
            horizontal = (x2 - x1) >= (y2 - y1)
            width = (y2 - y1) if horizontal else (x2 - x1)
            mid = (y1 + y2) / 2 if horizontal else (x1 + x2) / 2
            pin_stripes.append((name, (PARTITION_PIN_LAYER, width, x1 if horizontal else mid, mid if horizontal else y1,
                                        x2 if horizontal else mid, mid if horizontal else y2)))

    # points on each stripe: its ends, and every via landing on it
    on_stripe = defaultdict(set)
    stripe_of = {}

    def find(layer, x, y, candidates):
        for number, stripe in candidates:
            _, width, x1, y1, x2, y2 = stripe
            half = width / 2 + 1e-3
            if min(x1, x2) - half <= x <= max(x1, x2) + half and min(y1, y2) - half <= y <= max(y1, y2) + half:
                return number
        return None

    numbered = defaultdict(list)
    all_stripes = [s for layer in by_layer for s in by_layer[layer]] + [s for _, s in pin_stripes]
    owner = {}
    for number, stripe in enumerate(all_stripes):
        numbered[stripe[0]].append((number, stripe))
    for number, (name, stripe) in enumerate(pin_stripes, start=len(all_stripes) - len(pin_stripes)):
        owner[number] = name

    # buckets for a quick search along each layer
    buckets = {}
    for layer, items in numbered.items():
        table = defaultdict(list)
        for number, stripe in items:
            _, width, x1, y1, x2, y2 = stripe
            for bx in range(int(min(x1, x2) - width) // 10, int(max(x1, x2) + width) // 10 + 1):
                for by in range(int(min(y1, y2) - width) // 10, int(max(y1, y2) + width) // 10 + 1):
                    table[(bx, by)].append((number, stripe))
        buckets[layer] = table

    def locate(layer, x, y):
        table = buckets.get(layer)
        if table is None:
            return None
        return find(layer, x, y, table.get((int(x) // 10, int(y) // 10), []))

    landings = defaultdict(list)
    for x, y, name in via_points:
        if name not in vias:
            sys.exit(f"top_drop: via {name} is not defined in the DEF")
        bottom, cut, top, cuts = vias[name]
        if int(bottom[1:]) < LOWEST_LAYER:
            continue
        low = locate(bottom, x, y)
        high = locate(top, x, y)
        if low is None or high is None:
            continue
        on_stripe[low].add((x, y))
        on_stripe[high].add((x, y))
        a = grid.node((bottom, round(x, 4), round(y, 4)))
        b = grid.node((top, round(x, 4), round(y, 4)))
        grid.resistor(a, b, via_ohms[cut] / cuts)
        if low in owner:
            landings[owner[low]].append(a)

    # each stripe a chain of resistors between its points
    for number, stripe in enumerate(all_stripes):
        layer, width, x1, y1, x2, y2 = stripe
        points = on_stripe.get(number)
        if not points:
            continue
        horizontal = abs(x2 - x1) >= abs(y2 - y1)
        ordered = sorted(points, key=lambda p: p[0] if horizontal else p[1])
        for (xa, ya), (xb, yb) in zip(ordered, ordered[1:]):
            length = abs(xb - xa) + abs(yb - ya)
            a = grid.node((layer, round(xa, 4), round(ya, 4)))
            b = grid.node((layer, round(xb, 4), round(yb, 4)))
            grid.resistor(a, b, sheet[layer] * max(length, 1e-3) / width)
        stripe_of[number] = ordered
    return grid, numbered, stripe_of, landings, locate


def nearest_node(grid, stripe_of, number, layer, x, y):
    points = stripe_of.get(number)
    if not points:
        return None
    px, py = min(points, key=lambda p: abs(p[0] - x) + abs(p[1] - y))
    return grid.node((layer, round(px, 4), round(py, 4)))


def solve(grid, current, fixed):
    count = len(grid.index)
    edges = numpy.array(grid.edges)
    a = edges[:, 0].astype(numpy.int64)
    b = edges[:, 1].astype(numpy.int64)
    g = edges[:, 2]
    diagonal = numpy.bincount(a, g, count) + numpy.bincount(b, g, count)
    free = numpy.ones(count, bool)
    free[list(fixed)] = False

    def apply(v):
        v = numpy.where(free, v, 0.0)
        out = diagonal * v - numpy.bincount(a, g * v[b], count) - numpy.bincount(b, g * v[a], count)
        return numpy.where(free, out, 0.0)

    rhs = numpy.where(free, current, 0.0)
    inverse = numpy.where(free & (diagonal > 0), 1.0 / numpy.maximum(diagonal, 1e-30), 0.0)
    v = numpy.zeros(count)
    r = rhs - apply(v)
    z = inverse * r
    p = z.copy()
    rz = r @ z
    target = 1e-9 * max(math.sqrt(rhs @ rhs), 1e-30)
    for _ in range(50000):
        q = apply(p)
        alpha = rz / (p @ q)
        v += alpha * p
        r -= alpha * q
        if math.sqrt(r @ r) < target:
            return v
        z = inverse * r
        rz_next = r @ z
        p = z + (rz_next / rz) * p
        rz = rz_next
    sys.exit("top_drop: the solver did not converge")


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the partitions'")
    parser.add_argument("--rc", required=True)
    parser.add_argument("--power", required=True, help="the top's power by instance (TSV, watts last)")
    parser.add_argument("--blocks", nargs="+", required=True, help="each partition's sign-off report.json")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    sheet, via_ohms = read_rc(args.lef[0], args.rc)
    macros = read_lef_pins(args.lef[1:], args.net)
    stripes, via_points, vias, placed, partitions = read_def(args.def_file, args.net, macros)
    power = read_power(args.power)
    block_watts = {}
    for report in args.blocks:
        with open(report) as handle:
            data = json.load(handle)
        block_watts[data["name"]] = data["figures"]["power_mw"] / 1000.0
    for name, _ in partitions:
        master = placed[name][0]
        if master in block_watts:
            power[name] = block_watts[master]
        else:
            power.pop(name, None)
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"][args.net]
    if not partitions:
        sys.exit(f"top_drop: no partition with {args.net} pins on {PARTITION_PIN_LAYER}")

    grid, numbered, stripe_of, landings, locate = build(stripes, via_points, vias, sheet, via_ohms, partitions)
    current = defaultdict(float)
    missing = []

    # partitions: equal shares over the vias on their pins
    for name, _ in partitions:
        if name not in power:
            missing.append(name)
            continue
        if not landings[name]:
            sys.exit(f"top_drop: no via lands on {name}'s {args.net} pins")
        share = power[name] / SUPPLY_V / len(landings[name])
        for node in landings[name]:
            current[node] += share

    # top cells: at the nearest M6 node
    lowest = "M%d" % LOWEST_LAYER
    keys = [(k, v) for k, v in grid.index.items() if k[0] == lowest]
    xs = numpy.array([k[1] for k, _ in keys])
    ys = numpy.array([k[2] for k, _ in keys])
    ids = numpy.array([v for _, v in keys])
    for name, (master, x, y, orient) in placed.items():
        if any(name == p for p, _ in partitions) or name not in power or power[name] <= 0.0:
            continue
        current[int(ids[numpy.argmin(numpy.abs(xs - x) + numpy.abs(ys - y))])] += power[name] / SUPPLY_V

    # every node must reach a feed point
    fixed = set()
    for layer, x, y in sources:
        number = locate(layer, x, y)
        if number is None or number not in stripe_of:
            sys.exit(f"top_drop: feed point ({x}, {y}) is on no {layer} stripe of {args.net}")
        fixed.add(nearest_node(grid, stripe_of, number, layer, x, y))

    parent = list(range(len(grid.index)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b, _ in grid.edges:
        parent[root(a)] = root(b)
    fed = {root(node) for node in fixed}
    islands = [node for node in range(len(grid.index)) if root(node) not in fed]
    stranded = sum(current.get(node, 0.0) for node in islands)
    if stranded > 0.0:
        sys.exit(f"top_drop: {stranded * 1000:.3f} mA enters nodes that reach no feed point")
    fixed |= set(islands)

    vector = numpy.zeros(len(grid.index))
    for node, amps in current.items():
        vector[node] += amps
    drop = solve(grid, vector, fixed)
    loaded = [node for node, amps in current.items() if amps > 0]
    worst = max(loaded, key=lambda node: drop[node])
    key = next(k for k, v in grid.index.items() if v == worst)
    pct = 100.0 * drop[worst] / SUPPLY_V
    total = sum(current.values())
    print(f"top_drop: {args.net}: {len(grid.index)} nodes, {len(grid.edges)} resistors, {len(sources)} feed points, "
          f"{len(islands)} nodes off the grid, {total * 1000:.1f} mA")
    print(f"top_drop: {args.net}: worst drop {pct:.2f}% ({drop[worst] * 1000:.1f} mV) at {key[0]} "
          f"({key[1]:.2f}, {key[2]:.2f}), limit {args.limit:.1f}%")
    for name, _ in partitions:
        if landings[name]:
            print(f"top_drop: {args.net}: {name} pins, worst {100.0 * max(drop[n] for n in landings[name]) / SUPPLY_V:.2f}%")
    if missing:
        sys.exit(f"top_drop: no power for {missing}")
    sys.exit(0 if pct <= args.limit else 1)


if __name__ == "__main__":
    main()
