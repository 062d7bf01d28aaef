#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# top_drop.py : static drop of the top's grid from its feed points
# ---------------------------------------------------------------------------

"""Static drop of one supply net of the top, from its M9 feed points.

Stands in for the sign-off drop analysis at the top, which draws each
partition's power at one node. The whole grid of the net is read from the
routed DEF's special wiring, from the M1 and M2 rails up to M9: every wire
is a chain of resistors between the points where vias and cells land on it,
and every via a resistor by its cut count. A via array that runs along a
rail (M1 to M2) is shared out over the rail's points by the length each one
covers.

Each top cell's power, from the top's sign-off power by instance, enters
its rail of the net at the cell's centre. The partitions show no power in
that file, so a partition's power is the figure of its own sign-off run, as
in sign-off's analysis, and it enters at the vias that land on the
partition's M6 supply pins, shared equally among them.

Sheet and via resistances are the platform's (setRC.tcl) over the technology
LEF's default widths. M8 and M9, which setRC.tcl leaves out, take M7's sheet
resistance and V9 takes V8's. The node voltages are solved with conjugate
gradients and a diagonal preconditioner.

    top_drop.py --def l2mc.def --lef tech.lef cells.lef ... l2mc_lane.lef ...
                --rc setRC.tcl --power instances.tsv --blocks lane.json ...
                --sources l2mc_power.toml --net VDD
"""

import os

# Vectors of this size gain nothing from BLAS threads, and the check runs
# beside other jobs.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import argparse
import json
import math
import re
import sys
import time
import tomllib
from collections import defaultdict

import numpy

SUPPLY_V            = 0.7
LIMIT_PCT           = 1.0
PARTITION_PIN_LAYER = "M6"
RAIL_LAYER          = "M1"

# The solve stops at this residual, relative to the injected current; it
# moves the worst drop by less than 0.01 mV against 1e-12.
TOLERANCE      = 1e-10
MAX_ITERATIONS = 20000

# A via whose cuts run in a line longer than this (um) is a rail's via array.
LONG_VIA = 1.0

# wire search buckets, DEF units
BUCKET = 10000


def fail(message):
    sys.exit(f"top_drop: {message}")


# ===========================================================================
# Readers
# ===========================================================================

def read_rc(tech_lef, rc_file):
    """Ohms per square of each metal and ohms per cut of each via layer.

    setRC.tcl gives a layer's resistance in kohm per um at the technology
    LEF's default width, and a via layer's in kohm per cut.
    """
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


def read_lefs(paths, net):
    """Size of every macro, and its supply pin rectangles on M6."""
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
                macros[name] = {"size": None, "rects": []}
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
        fail(f"orientation {orient} is not handled")
    return (corners[0] + origin[0], corners[1] + origin[1], corners[2] + origin[0], corners[3] + origin[1])


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        fail(f"no {name} section in the DEF")
    return match.group(1)


def read_vias(body):
    """Each via as (bottom, cut layer, top, cuts, half span x, half span y), spans in DEF units."""
    vias = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            fail(f"via definition not parsed: {statement.strip()[:80]}")
        name, rest = match.groups()
        if re.search(r"\+\s*(ORIGIN|OFFSET|PATTERN|POLYGON)", rest):
            fail(f"via {name}: ORIGIN, OFFSET, PATTERN and POLYGON are not handled")
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", rest)
        if layers:
            size = re.search(r"\+ CUTSIZE (\d+) (\d+)", rest)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", rest)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", rest)
            if not size or not spacing:
                fail(f"via {name}: no CUTSIZE or CUTSPACING")
            rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
            span_x = cols * int(size.group(1)) + (cols - 1) * int(spacing.group(1))
            span_y = rows * int(size.group(2)) + (rows - 1) * int(spacing.group(2))
            vias[name] = (layers.group(1), layers.group(2), layers.group(3), rows * cols, span_x / 2, span_y / 2)
            continue
        rects = re.findall(r"\+ RECT (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\) \(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        metals = sorted({r[0] for r in rects if r[0].startswith("M")}, key=lambda m: int(m[1:]))
        cuts = [r for r in rects if r[0].startswith("V")]
        if len(metals) != 2 or not cuts or len({r[0] for r in cuts}) != 1:
            fail(f"via {name}: layers not understood")
        span_x = max(int(r[3]) for r in cuts) - min(int(r[1]) for r in cuts)
        span_y = max(int(r[4]) for r in cuts) - min(int(r[2]) for r in cuts)
        vias[name] = (metals[0], cuts[0][0], metals[1], len(cuts), span_x / 2, span_y / 2)
    return vias


SPECIAL_LINE = re.compile(r"^(?:\+\s*(?:ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(\d+)\s+(?:\+\s*SHAPE\s+(\S+)\s+)?(.*?)\s*;?\s*$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_special(body, net):
    """Wires and vias of one special net, each line parsed or failed."""
    lines = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["-"]:
            if lines is not None:
                break
            if len(words) > 1 and words[1] == net:
                lines = []
                continue
        if lines is not None:
            lines.append(line.strip())
    if lines is None:
        fail(f"no special net {net} in the DEF")
    stripes = []
    via_points = []
    for line in lines:
        if not line or line == ";" or re.match(r"^\+\s*(USE|SOURCE|WEIGHT|PROPERTY)\b", line):
            continue
        match = SPECIAL_LINE.match(line)
        if not match:
            fail(f"special wiring of {net} not parsed: {line[:100]}")
        layer, width, shape, rest = match.groups()
        points = POINT.findall(rest)
        tail = POINT.sub(" ", rest).split()
        if not points or len(tail) > 1:
            fail(f"special wiring of {net} not parsed: {line[:100]}")
        resolved = []
        for x, y in points:
            previous = resolved[-1] if resolved else None
            if (x == "*" or y == "*") and previous is None:
                fail(f"special wiring of {net} not parsed: {line[:100]}")
            resolved.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for (x1, y1), (x2, y2) in zip(resolved, resolved[1:]):
            if x1 != x2 and y1 != y2:
                fail(f"diagonal wire of {net}: {line[:100]}")
            stripes.append((layer, int(width), x1, y1, x2, y2, shape or ""))
        if tail:
            via_points.append((resolved[-1][0], resolved[-1][1], tail[0]))
        elif len(resolved) < 2:
            fail(f"special wiring of {net} not parsed: {line[:100]}")
    return stripes, via_points


def read_def(path, net, macros):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = read_vias(section(text, "VIAS")) if re.search(r"^VIAS ", text, re.M) else {}
    placed = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section(text, "COMPONENTS"), re.M):
        placed[name.replace("\\", "")] = (master, int(x), int(y), orient)
    stripes, via_points = read_special(section(text, "SPECIALNETS"), net)
    partitions = []
    for name, (master, x, y, orient) in placed.items():
        if master in macros and macros[master]["rects"]:
            rects = [transform(r, (x / units, y / units), macros[master]["size"], orient)
                     for r in macros[master]["rects"]]
            partitions.append((name, [tuple(round(v * units) for v in r) for r in rects]))
    return units, stripes, via_points, vias, placed, partitions


def read_power(path):
    """Power of each instance in watts; the header names the columns."""
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            fail(f"{path}: header has no instance and total_w columns")
        name_column = header.index("instance")
        total_column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != len(header):
                    raise ValueError
                watts = float(words[total_column])
                if not math.isfinite(watts) or watts < 0.0:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: line not parsed: {line.strip()[:100]}")
            power[words[name_column].replace("\\", "")] = watts
    if not power:
        fail(f"{path}: no instance")
    return power


# ===========================================================================
# Grid
# ===========================================================================

class Grid:
    def __init__(self):
        self.index = {}
        self.a = []
        self.b = []
        self.g = []

    def node(self, key):
        number = self.index.get(key)
        if number is None:
            number = self.index[key] = len(self.index)
        return number

    def resistor(self, key_a, key_b, ohms):
        self.a.append(self.node(key_a))
        self.b.append(self.node(key_b))
        self.g.append(1.0 / max(ohms, 1e-6))


class Stripes:
    """Wires of the net by layer, with a coarse bucket search."""

    def __init__(self, stripes):
        self.all = stripes
        self.points = defaultdict(set)
        self.buckets = defaultdict(lambda: defaultdict(list))
        for number, (layer, width, x1, y1, x2, y2, _) in enumerate(stripes):
            half = width // 2 + 1
            for bx in range((min(x1, x2) - half) // BUCKET, (max(x1, x2) + half) // BUCKET + 1):
                for by in range((min(y1, y2) - half) // BUCKET, (max(y1, y2) + half) // BUCKET + 1):
                    self.buckets[layer][(bx, by)].append(number)

    def at(self, layer, x, y):
        found = []
        for number in self.buckets.get(layer, {}).get((x // BUCKET, y // BUCKET), ()):
            _, width, x1, y1, x2, y2, _ = self.all[number]
            half = width / 2 + 1
            if min(x1, x2) - half <= x <= max(x1, x2) + half and min(y1, y2) - half <= y <= max(y1, y2) + half:
                found.append(number)
        return found

    def horizontal(self, number):
        _, _, x1, y1, x2, y2, _ = self.all[number]
        return abs(x2 - x1) >= abs(y2 - y1)


def build(units, stripes, via_points, vias, sheet, via_ohms, partitions, taps):
    grid = Grid()
    owner = {}
    wires = list(stripes)
    for name, rects in partitions:
        for x1, y1, x2, y2 in rects:
            if (x2 - x1) >= (y2 - y1):
                mid = (y1 + y2) // 2
                wires.append((PARTITION_PIN_LAYER, y2 - y1, x1, mid, x2, mid, "PIN"))
            else:
                mid = (x1 + x2) // 2
                wires.append((PARTITION_PIN_LAYER, x2 - x1, mid, y1, mid, y2, "PIN"))
            owner[len(wires) - 1] = name
    shapes = Stripes(wires)

    # short vias, each one resistor
    landings = defaultdict(list)
    long_vias = []
    for x, y, name in via_points:
        if name not in vias:
            fail(f"via {name} is not defined in the DEF")
        bottom, cut, top, cuts, half_x, half_y = vias[name]
        if cut not in via_ohms:
            fail(f"no resistance for cut layer {cut}")
        if max(half_x, half_y) * 2 > LONG_VIA * units and max(half_x, half_y) >= 10 * min(half_x, half_y):
            long_vias.append((x, y, name))
            continue
        for layer in (bottom, top):
            for number in shapes.at(layer, x, y):
                shapes.points[number].add((x, y))
        grid.resistor((bottom, x, y), (top, x, y), via_ohms[cut] / cuts)
        for number in shapes.at(bottom, x, y):
            if number in owner:
                landings[owner[number]].append(grid.node((bottom, x, y)))

    # cells on their rails
    current = defaultdict(float)
    off_rail = []
    tap_of = {}
    for name, x, y, height, amps in taps:
        rails = []
        for rail_y in (y, y + height):
            rails += [(rail_y, number) for number in shapes.at(RAIL_LAYER, x, rail_y) if shapes.horizontal(number)]
        if not rails:
            off_rail.append(name)
            continue
        for rail_y, number in rails:
            shapes.points[number].add((x, rail_y))
            key = (RAIL_LAYER, x, rail_y)
            current[grid.node(key)] += amps / len(rails)
        tap_of[grid.node((RAIL_LAYER, x, rails[0][0]))] = name
    if off_rail:
        fail(f"{len(off_rail)} powered cells sit on no {RAIL_LAYER} rail of the net, e.g. {off_rail[:3]}")

    # rail via arrays, shared over the points along them
    for x, y, name in long_vias:
        bottom, cut, top, cuts, half_x, half_y = vias[name]
        along_x = half_x >= half_y
        low, high = shapes.at(bottom, x, y), shapes.at(top, x, y)
        if not low or not high:
            fail(f"via {name} at ({x / units}, {y / units}) lands on no {bottom} or {top} wire")
        start, end = (x - half_x, x + half_x) if along_x else (y - half_y, y + half_y)
        inside = set()
        for number in low + high:
            for px, py in shapes.points[number]:
                position = px if along_x else py
                if start <= position <= end and (py == y if along_x else px == x):
                    inside.add(position)
        if not inside:
            continue
        ordered = sorted(inside)
        bounds = [start] + [(p + q) / 2 for p, q in zip(ordered, ordered[1:])] + [end]
        for position, left, right in zip(ordered, bounds, bounds[1:]):
            px, py = (position, y) if along_x else (x, position)
            for number in low + high:
                shapes.points[number].add((px, py))
            share = cuts * (right - left) / (end - start)
            if share > 0:
                grid.resistor((bottom, px, py), (top, px, py), via_ohms[cut] / share)

    # each wire a chain of resistors between its points
    for number, (layer, width, x1, y1, x2, y2, _) in enumerate(wires):
        points = shapes.points.get(number)
        if not points or len(points) < 2:
            continue
        horizontal = shapes.horizontal(number)
        ordered = sorted(points, key=lambda p: (p[0], p[1]) if horizontal else (p[1], p[0]))
        for (xa, ya), (xb, yb) in zip(ordered, ordered[1:]):
            length = (abs(xb - xa) if horizontal else abs(yb - ya)) / units
            grid.resistor((layer, xa, ya), (layer, xb, yb), sheet[layer] * max(length, 1e-3) / (width / units))
    return grid, shapes, landings, current, tap_of


def solve(grid, current, fixed):
    count = len(grid.index)
    a = numpy.array(grid.a, numpy.int64)
    b = numpy.array(grid.b, numpy.int64)
    g = numpy.array(grid.g)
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
    r = rhs.copy()
    z = inverse * r
    p = z.copy()
    rz = r @ z
    target = TOLERANCE * max(math.sqrt(rhs @ rhs), 1e-30)
    for iteration in range(1, MAX_ITERATIONS + 1):
        q = apply(p)
        alpha = rz / (p @ q)
        v += alpha * p
        r -= alpha * q
        residual = math.sqrt(r @ r)
        if not math.isfinite(residual):
            fail("the solver diverged")
        if residual < target:
            return v, iteration, residual / max(math.sqrt(rhs @ rhs), 1e-30)
        z = inverse * r
        rz_next = r @ z
        p = z + (rz_next / rz) * p
        rz = rz_next
    fail(f"the solver did not converge in {MAX_ITERATIONS} iterations (relative residual "
         f"{residual / max(math.sqrt(rhs @ rhs), 1e-30):.1e}, target {TOLERANCE:.0e})")


# ===========================================================================
# Main
# ===========================================================================

def main():
    started = time.time()
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF first, then the cells' and the partitions'")
    parser.add_argument("--rc", required=True)
    parser.add_argument("--power", required=True, help="the top's power by instance (TSV with instance and total_w)")
    parser.add_argument("--blocks", nargs="+", required=True, help="each partition's sign-off report.json")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    for path in [args.def_file, *args.lef, args.rc, args.power, *args.blocks, args.sources]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    sheet, via_ohms = read_rc(args.lef[0], args.rc)
    macros = read_lefs(args.lef[1:], args.net)
    units, stripes, via_points, vias, placed, partitions = read_def(args.def_file, args.net, macros)
    if not partitions:
        fail(f"no partition with {args.net} pins on {PARTITION_PIN_LAYER}")
    power = read_power(args.power)
    block_watts = {}
    for report in args.blocks:
        with open(report) as handle:
            data = json.load(handle)
        block_watts[data["top"]] = data["figures"]["power_mw"] / 1000.0
    with open(args.sources, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"][args.net]

    # top cells at their centres
    partition_names = {name for name, _ in partitions}
    taps = []
    for name, watts in power.items():
        if name in partition_names or watts <= 0.0:
            continue
        if name not in placed:
            fail(f"{name} has power but is not placed in the DEF")
        master, x, y, orient = placed[name]
        size = macros.get(master, {}).get("size")
        if size is None:
            fail(f"no LEF size for {master} ({name})")
        taps.append((name, x + round(size[0] * units / 2), y, round(size[1] * units), watts / SUPPLY_V))
    cell_amps = sum(t[4] for t in taps)

    grid, shapes, landings, current, tap_of = build(units, stripes, via_points, vias, sheet, via_ohms,
                                                    partitions, taps)

    # partitions: equal shares over the vias on their pins
    missing = []
    partition_amps = 0.0
    for name, _ in partitions:
        master = placed[name][0]
        if master not in block_watts:
            missing.append(name)
            continue
        if not landings[name]:
            fail(f"no via lands on {name}'s {args.net} pins")
        share = block_watts[master] / SUPPLY_V / len(landings[name])
        partition_amps += block_watts[master] / SUPPLY_V
        for node in landings[name]:
            current[node] += share
    if missing:
        fail(f"no power for {missing}")

    # feed points
    fixed = set()
    for layer, x, y in sources:
        px, py = round(x * units), round(y * units)
        candidates = [p for number in shapes.at(layer, px, py) for p in shapes.points.get(number, ())]
        if not candidates:
            fail(f"feed point ({x}, {y}) is on no {layer} stripe of {args.net}")
        nx, ny = min(candidates, key=lambda p: abs(p[0] - px) + abs(p[1] - py))
        fixed.add(grid.node((layer, nx, ny)))

    # every loaded node must reach a feed point
    parent = list(range(len(grid.index)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(grid.a, grid.b):
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb
    roots = numpy.array([root(n) for n in range(len(grid.index))])
    fed = numpy.isin(roots, [root(n) for n in fixed])
    vector = numpy.zeros(len(grid.index))
    for node, amps in current.items():
        vector[node] += amps
    stranded = vector[~fed].sum()
    if stranded > 0.0:
        stray = [n for n in numpy.nonzero(~fed & (vector > 0))[0][:3]]
        names = [tap_of.get(n, "partition pin") for n in stray]
        fail(f"{stranded * 1000:.4f} mA enters nodes that reach no feed point, e.g. {names}")
    islands = int((~fed).sum())
    fixed |= set(numpy.nonzero(~fed)[0].tolist())

    drop, iterations, residual = solve(grid, vector, fixed)
    keys = list(grid.index)
    loaded = numpy.nonzero(vector > 0)[0]
    worst = loaded[numpy.argmax(drop[loaded])]
    pct = 100.0 * drop[worst] / SUPPLY_V
    layer, wx, wy = keys[worst]
    where = tap_of.get(worst, "")
    upper = numpy.array([k[0] not in ("M1", "M2", "M3", "M4") for k in keys])
    upper_worst = numpy.nonzero(upper)[0][numpy.argmax(drop[upper])]
    print(f"top_drop: {args.net}: {len(grid.index)} nodes, {len(grid.g)} resistors, {len(sources)} feed points, "
          f"{islands} nodes off the grid")
    print(f"top_drop: {args.net}: {(cell_amps + partition_amps) * 1000:.1f} mA, top cells {cell_amps * 1000:.2f} mA "
          f"by instance ({len(taps)} cells), partitions {partition_amps * 1000:.1f} mA by their own sign-off")
    print(f"top_drop: {args.net}: solved in {iterations} iterations, relative residual {residual:.1e}, "
          f"{time.time() - started:.1f} s")
    print(f"top_drop: {args.net}: worst drop {pct:.2f}% ({drop[worst] * 1000:.2f} mV) at {layer} "
          f"({wx / units:.3f}, {wy / units:.3f}){' ' + where if where else ''}, limit {args.limit:.1f}%")
    print(f"top_drop: {args.net}: M5 and up, worst {100.0 * drop[upper_worst] / SUPPLY_V:.2f}% at "
          f"{keys[upper_worst][0]} ({keys[upper_worst][1] / units:.3f}, {keys[upper_worst][2] / units:.3f})")
    for name, _ in partitions:
        print(f"top_drop: {args.net}: {name} pins, worst {100.0 * max(drop[n] for n in landings[name]) / SUPPLY_V:.2f}%")
    sys.exit(0 if pct <= args.limit else 1)


if __name__ == "__main__":
    main()
