#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_top_floorplan.py : placed top against its floorplan targets
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

from layout_files import Report, make_variable, read_def, read_lef

# ===========================================================================
# Targets
# ===========================================================================

# south to north, with the orientation of each partition in DEF terms
STACK = [("u_lane3", "FS"), ("u_lane2", "FS"), ("u_update", "N"), ("u_lane1", "N"), ("u_lane0", "N")]
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]

LONGEST_CHANNEL_UM = 12.0
STRIP_UM = (15.0, 20.0)
SHORTEST_ROW_UM = 14.0
ROW_HEIGHT_UM = 0.27
ROW_PAIR_UM = 0.54
TOP_LAYER = "M7"
SUPPLY_LAYER = "M9"
SPARE_SHARE = (0.01, 0.03)
SPARE_REACH_UM = 25.0
OWN_CHAINS = {10: "clk", 11: "axi_clk"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CLOCK_PASS = {"ICG": "CLK", "BUF": "A", "INV": "A", "HB": "A", "CKINV": "A"}
REPEATER = re.compile(r"^(BUF|INV|HB)")

# Port sides; a lane's request and result ports must also lie level with it.
PIN_SIDES = [
    ("req?_*", "west"),
    ("res?_*", "east"),
    ("s_axi_*", "south"),
    ("clk", "west"),
    ("axi_clk", "south"),
    ("rst_n", "south"),
    ("axi_rst_n", "south"),
    ("scan_*", "north"),
]


# ===========================================================================
# Readers
# ===========================================================================

def read_top_def(path):
    text, units, die, sections = read_def(path, ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"))
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    return units, [v / units for v in die], sections, rows


def top_variable(config, name):
    # The top's configuration needs its partitions' views named; any name
    # serves to read a plain setting.
    return make_variable(config, name, "TOP_PARTITION_LEFS=unused")


# ===========================================================================
# Checks
# ===========================================================================

def check_top_floorplan(args):
    report = Report()
    masters = read_lef(args.lef)
    units, die, sections, rows = read_top_def(args.def_file)
    core = [float(v) for v in top_variable(args.config, "CORE_AREA").split()]
    halo_x = float(top_variable(args.config, "MACRO_ROWS_HALO_X"))
    report.info("die", "%.3f x %.3f um" % (die[2] - die[0], die[3] - die[1]))

    instances = {}
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        instances[words[1].replace("\\", "")] = {
            "master": words[2],
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orientation": place.group(4) if place else None,
        }

    # partitions: stack order, orientation, row grid
    boxes = {}
    for name, orientation in STACK:
        inst = instances.get(name)
        if inst is None or inst["x"] is None:
            report.line(False, "partition", "%s is missing or not placed" % name)
            continue
        width, height = masters[inst["master"]]["size"]
        boxes[name] = (inst["x"], inst["y"], inst["x"] + width, inst["y"] + height)
        report.line(inst["orientation"] == orientation, "partition", "%s at %.3f %.3f stands %s (planned %s)"
                    % (name, inst["x"], inst["y"], inst["orientation"], orientation))
        offset = (inst["y"] - core[1]) / ROW_PAIR_UM
        report.line(abs(offset - round(offset)) < 1e-6, "partition",
                    "%s on the row pair grid (%.3f rows pairs above the core)" % (name, offset))
        report.line(abs(height / ROW_PAIR_UM - round(height / ROW_PAIR_UM)) < 1e-6, "partition",
                    "%s height %.3f is a whole number of row pairs" % (name, height))
    if len(boxes) < len(STACK):
        print("%d failures" % report.failures)
        return report.failures

    # channels between stacked partitions
    for (lower, _), (upper, _) in zip(STACK, STACK[1:]):
        gap = boxes[upper][1] - boxes[lower][3]
        report.line(0.0 < gap <= LONGEST_CHANNEL_UM, "channel", "%s to %s: %.3f um (at most %.0f)"
                    % (lower, upper, gap, LONGEST_CHANNEL_UM))
    lane_boxes = [boxes[lane] for lane in LANES]
    update = boxes["u_update"]
    centre = (lane_boxes[0][0] + lane_boxes[0][2]) / 2.0
    report.line(abs((update[0] + update[2]) / 2.0 - centre) < 0.5, "partition",
                "u_update centred between the lanes (%.3f against %.3f)" % ((update[0] + update[2]) / 2.0, centre))

    # strips west and east of the lanes, and their rows
    west = min(box[0] for box in lane_boxes) - core[0]
    east = core[2] - max(box[2] for box in lane_boxes)
    report.line(STRIP_UM[0] <= west <= STRIP_UM[1], "strip", "west strip %.3f um (%.0f to %.0f)" % (west, *STRIP_UM))
    report.line(STRIP_UM[0] <= east <= STRIP_UM[1], "strip", "east strip %.3f um (%.0f to %.0f)" % (east, *STRIP_UM))
    short_rows = 0
    strip_rows = 0
    for x, y, length in rows:
        level = any(box[1] - 1.0 <= y and y + ROW_HEIGHT_UM <= box[3] + 1.0 for box in lane_boxes)
        in_strip = x + length <= core[0] + west + 1e-6 or x >= core[2] - east - 1e-6
        if level and in_strip:
            strip_rows += 1
            if length < SHORTEST_ROW_UM:
                short_rows += 1
    report.line(strip_rows > 0 and short_rows == 0, "strip", "%d of %d strip rows shorter than %.0f um"
                % (short_rows, strip_rows, SHORTEST_ROW_UM))
    report.line(west - halo_x >= SHORTEST_ROW_UM and east - halo_x >= SHORTEST_ROW_UM, "strip",
                "strip rows %.3f and %.3f um long beside the lanes' halos" % (west - halo_x, east - halo_x))

    # port registers of each lane level with it, in the strips
    for lane in range(4):
        box = boxes["u_lane%d" % lane]
        registers = [(name, inst) for name, inst in instances.items()
                     if re.match(r"u_(request|result)%d\." % lane, name) and inst["master"].startswith("SDFH")]
        # Legalization may put a register into the channel row next to its
        # lane, which is still level with it.
        away = [name for name, inst in registers
                if not (box[1] - ROW_PAIR_UM <= inst["y"] <= box[3] + ROW_PAIR_UM) or box[0] <= inst["x"] <= box[2]]
        report.line(registers and not away, "strip", "%d port registers of lane %d level with it in the strips%s"
                    % (len(registers) - len(away), lane, ", %d not (%s)" % (len(away), away[0]) if away else ""))

    # pins: sides, lanes' ports level with their lane, layers
    port_directions = {}
    placed_pins = 0
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    supply_layers = set()
    for statement in sections["PINS"]:
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        port_directions[name] = direction.group(1) if direction else "INPUT"
        layer = re.search(r"\+ LAYER (\S+)", statement)
        if "+ USE POWER" in statement or "+ USE GROUND" in statement or "+ SPECIAL" in statement:
            if layer:
                supply_layers.add(layer.group(1))
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            report.line(False, "pin", "%s is not placed" % name)
            continue
        placed_pins += 1
        x = int(place.group(1)) / units
        y = int(place.group(2)) / units
        distances = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
        side = min(distances, key=distances.get)
        base = name.split("[")[0]
        wanted = next((s for pattern, s in PIN_SIDES if fnmatch.fnmatch(base, pattern)), None)
        if wanted is None:
            report.line(False, "pin", "%s has no side in the plan" % name)
        elif side != wanted:
            report.line(False, "pin", "%s on the %s edge, planned %s" % (name, side, wanted))
        lane = re.match(r"re[qs](\d)_", base)
        if lane:
            box = boxes["u_lane" + lane.group(1)]
            if not box[1] <= y <= box[3]:
                report.line(False, "pin", "%s at y %.3f, not level with u_lane%s" % (name, y, lane.group(1)))
        if layer and LAYER_ORDER.index(layer.group(1)) > LAYER_ORDER.index(TOP_LAYER):
            report.line(False, "layers", "%s on %s" % (name, layer.group(1)))
    report.info("pin", "%d signal pins checked against the plan" % placed_pins)

    # layers: signals to M7, the grid to M9 with the supply pins there
    report.line(top_variable(args.config, "MAX_ROUTING_LAYER") == TOP_LAYER, "layers",
                "MAX_ROUTING_LAYER is %s" % top_variable(args.config, "MAX_ROUTING_LAYER"))
    special_layers = set()
    for statement in sections["SPECIALNETS"]:
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", statement))
    report.line({"M7", "M8", "M9"} <= special_layers, "layers", "grid on %s" % " ".join(sorted(special_layers)))
    report.line(supply_layers == {SUPPLY_LAYER}, "layers", "supply pins on %s" % " ".join(sorted(supply_layers)))

    # nets, for the scan chains
    drivers = {}
    loads = defaultdict(list)
    net_of = {}
    for statement in sections["NETS"]:
        net = statement.split()[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                if port_directions.get(pin) == "OUTPUT":
                    loads[net].append(("PIN", pin))
                else:
                    drivers.setdefault(net, ("PIN", pin))
                net_of[("PIN", pin)] = net
                continue
            direction = masters.get(instances[inst]["master"], {"pins": {}})["pins"].get(pin, "INPUT")
            net_of[(inst, pin)] = net
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return "none"
            if driver[0] == "PIN":
                return driver[1]
            master = instances[driver[0]]["master"]
            passing = next((pin for prefix, pin in CLOCK_PASS.items() if master.startswith(prefix)), None)
            if passing is None:
                return "cell " + master
            net = net_of.get((driver[0], passing))
        return "none"

    # scan: the top's own chains, one for each clock; repair may have put
    # buffers into a chain's wires, so the trace passes through repeaters
    def reached(net):
        scan_inputs = set()
        ports = set()
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    ports.add(pin)
                elif pin == "SI":
                    scan_inputs.add(inst)
                elif REPEATER.match(instances[inst]["master"]):
                    queue.append(net_of.get((inst, "Y")))
        return scan_inputs, ports

    flops = {name for name, inst in instances.items() if inst["master"].startswith("SDFH")}
    seen = set()
    for chain, clock in OWN_CHAINS.items():
        scan_inputs, ports = reached(net_of.get(("PIN", "scan_in[%d]" % chain)))
        members = []
        while len(scan_inputs - seen) == 1:
            inst = (scan_inputs - seen).pop()
            seen.add(inst)
            members.append(inst)
            scan_inputs, ports = reached(net_of.get((inst, "QN")))
        reaches = "scan_out[%d]" % chain in ports and not (scan_inputs - seen)
        clocks = {clock_of(inst) for inst in members}
        report.line(reaches and len(members) > 0, "scan", "chain %d runs from scan_in[%d] to scan_out[%d] through %d flops"
                    % (chain, chain, chain, len(members)))
        report.line(clocks == {clock}, "scan", "chain %d on %s (planned %s)" % (chain, " ".join(sorted(clocks)), clock))
    report.line(seen == flops, "scan", "%d of %d scan flops of the top in its chains" % (len(seen & flops), len(flops)))

    # spares: share of the cell area, and reach of logic and registers;
    # repeaters, which repair places anew at each stage and a metal change
    # does not alter, are counted apart
    spare_area = 0.0
    cell_area = 0.0
    members = defaultdict(list)
    cells = []
    flop_clusters = defaultdict(set)
    for name, inst in instances.items():
        info = masters[inst["master"]]
        if info["class"].startswith("BLOCK") or inst["master"].startswith("TAPCELL"):
            continue
        width, height = info["size"]
        x = inst["x"] + width / 2
        y = inst["y"] + height / 2
        if name.startswith("spare_"):
            spare_area += width * height
            cluster = name.split("_")[1]
            members[cluster].append((x, y))
            if inst["master"].startswith("SDFH"):
                flop_clusters[cluster].add(clock_of(name))
        else:
            cell_area += width * height
            cells.append((x, y, name, bool(REPEATER.match(inst["master"]))))
    clusters = {key: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                for key, points in members.items()}
    share = spare_area / max(1e-9, cell_area)
    report.line(SPARE_SHARE[0] <= share <= SPARE_SHARE[1], "spares",
                "%d clusters, %.2f%% of the cell area" % (len(clusters), 100 * share))
    report.line(len(flop_clusters) == 2 and all(len(c) == 1 for c in flop_clusters.values()), "spares",
                "flops in %d clusters, on %s" % (len(flop_clusters), ", ".join(sorted(c for s in flop_clusters.values() for c in s))))

    def reach(x, y):
        return min((((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in clusters.values()), default=float("inf"))
    logic = [(reach(x, y), name) for x, y, name, repeater in cells if not repeater]
    repeaters = [reach(x, y) for x, y, name, repeater in cells if repeater]
    farthest, name = max(logic, default=(0.0, ""))
    report.line(farthest <= SPARE_REACH_UM, "spares", "farthest of %d logic cells and registers %.1f um from a cluster (%s)"
                % (len(logic), farthest, name))
    report.info("spares", "%d repeaters, %d of them beyond %.0f um, the farthest %.1f um from a cluster"
                % (len(repeaters), sum(1 for d in repeaters if d > SPARE_REACH_UM), SPARE_REACH_UM, max(repeaters, default=0.0)))

    print("%d failures" % report.failures)
    return report.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sys.exit(1 if check_top_floorplan(args) else 0)


if __name__ == "__main__":
    main()
