#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py : placed partition against floorplan and scan targets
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

PIN_SIDES = {
    "l2mc_lane": [
        ("req_*", "west"),
        ("res_*", "east"),
        ("upd_*", "south"),
        ("evt_*", "south"),
        ("clk", "south"),
        ("rst_n", "south"),
        ("scan_*", "south"),
    ],
    "l2mc_update": [
        ("upd_*", "north"),
        ("cmd_*", "west"),
        ("sts_*", "west"),
        ("clk", "south"),
        ("rst_n", "south"),
        ("scan_*", "south"),
    ],
}

MACRO_ORIENTATIONS = {"N", "FN"}
UTILIZATION_TOLERANCE = 0.03
SHORTEST_ROW_UM = 14.0
MACRO_Y_GRID_UM = 0.048
ROW_HEIGHT_UM = 0.27
SCAN_CHAINS = 2
SPARE_SHARE = (0.01, 0.03)
SPARE_REACH_UM = 25.0
TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
CLOCK_PASS = {"ICG": "CLK", "BUF": "A", "INV": "A", "HB": "A", "CKINV": "A"}


# ===========================================================================
# Readers
# ===========================================================================

def def_sections(path):
    text, units, die, sections = read_def(path)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return units, die, sections, rows


# ===========================================================================
# Checks
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    report = Report()
    masters = read_lef(args.lef)
    units, die, sections, rows = def_sections(args.def_file)
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    core = [float(v) for v in make_variable(args.config, "CORE_AREA").split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo_x = float(make_variable(args.config, "MACRO_ROWS_HALO_X"))
    halo_y = float(make_variable(args.config, "MACRO_ROWS_HALO_Y"))

    # components
    instances = {}
    for statement in sections["COMPONENTS"]:
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        instances[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else 0.0,
            "y": int(place.group(3)) / units if place else 0.0,
            "orientation": place.group(4) if place else "N",
        }

    # utilization: cells, taps and macros over the core
    cell_area = 0.0
    macro_area = 0.0
    macros = []
    for name, inst in instances.items():
        width, height = masters[inst["master"]]["size"]
        if masters[inst["master"]]["class"].startswith("BLOCK"):
            macro_area += width * height
            macros.append((name, inst, width, height))
        else:
            cell_area += width * height
    target = float(make_variable(args.config, "TARGET_UTILIZATION"))
    utilization = (cell_area + macro_area) / core_area
    report.line(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                "%.1f%% of the core (target %.0f%% +- %.0f)" % (100 * utilization, 100 * target, 100 * UTILIZATION_TOLERANCE))

    # macros: orientation, grid, inside the core, no overlap
    boxes = []
    for name, inst, width, height in macros:
        box = (inst["x"], inst["y"], inst["x"] + width, inst["y"] + height)
        boxes.append((name, box))
        report.line(inst["orientation"] in MACRO_ORIENTATIONS, "macro", "%s stands %s" % (name, inst["orientation"]))
        report.line(inst["status"] in ("FIXED", "FIRM"), "macro", "%s is %s" % (name, inst["status"]))
        on_grid = abs(inst["y"] / MACRO_Y_GRID_UM - round(inst["y"] / MACRO_Y_GRID_UM)) < 1e-6 and \
            abs(inst["y"] / ROW_HEIGHT_UM - round(inst["y"] / ROW_HEIGHT_UM)) < 1e-6
        report.line(on_grid, "macro", "%s at y %.3f on the row and M4 track grid" % (name, inst["y"]))
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        report.line(inside, "macro", "%s inside the core" % name)
    for i, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[i + 1:]:
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                report.line(False, "macro", "%s overlaps %s" % (name_a, name_b))

    # keep-outs: no row inside a halo, every row long enough for its taps
    short_rows = 0
    rows_in_halo = 0
    for x, y, orientation, count, _, step, _ in rows:
        left = int(x) / units
        bottom = int(y) / units
        right = left + int(count) * int(step) / units
        top = bottom + ROW_HEIGHT_UM
        if right - left < SHORTEST_ROW_UM:
            short_rows += 1
        for _, box in boxes:
            if left < box[2] + halo_x - 1e-6 and right > box[0] - halo_x + 1e-6 and \
               bottom < box[3] + halo_y - 1e-6 and top > box[1] - halo_y + 1e-6:
                rows_in_halo += 1
    report.line(short_rows == 0, "rows", "%d rows shorter than %.0f um" % (short_rows, SHORTEST_ROW_UM))
    report.line(rows_in_halo == 0, "keep-out", "%d rows inside a macro halo of %.1f x %.1f um" % (rows_in_halo, halo_x, halo_y))
    fixed_in_halo = 0
    for name, inst in instances.items():
        if inst["status"] not in ("FIXED", "FIRM") or masters[inst["master"]]["class"].startswith("BLOCK"):
            continue
        width, height = masters[inst["master"]]["size"]
        for _, box in boxes:
            if inst["x"] < box[2] + halo_x - 1e-6 and inst["x"] + width > box[0] - halo_x + 1e-6 and \
               inst["y"] < box[3] + halo_y - 1e-6 and inst["y"] + height > box[1] - halo_y + 1e-6:
                fixed_in_halo += 1
    report.line(fixed_in_halo == 0, "keep-out", "%d fixed cells inside a macro halo" % fixed_in_halo)

    # pins: sides and layers
    supply_layers = set()
    port_directions = {}
    signal_pins = 0
    for statement in sections["PINS"]:
        words = statement.split()
        name = words[1]
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        port_directions[name] = direction.group(1) if direction else "INPUT"
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if "+ USE POWER" in statement or "+ USE GROUND" in statement or "+ SPECIAL" in statement:
            if layer:
                supply_layers.add(layer.group(1))
            continue
        if not place:
            report.line(False, "pin", "%s is not placed" % name)
            continue
        signal_pins += 1
        x = int(place.group(1)) / units
        y = int(place.group(2)) / units
        distances = {"west": x, "east": die_width - x, "south": y, "north": die_height - y}
        side = min(distances, key=distances.get)
        wanted = next((s for pattern, s in PIN_SIDES[args.level] if fnmatch.fnmatch(name.split("[")[0], pattern)), None)
        if wanted is None:
            report.line(False, "pin", "%s has no side in the plan" % name)
        elif side != wanted:
            report.line(False, "pin", "%s on the %s edge, planned %s" % (name, side, wanted))
        if layer and LAYER_ORDER.index(layer.group(1)) > LAYER_ORDER.index(TOP_LAYER):
            report.line(False, "layers", "%s on %s" % (name, layer.group(1)))
    print("%-6s %-14s %d signal pins checked against the plan" % ("info", "pin", signal_pins))

    # routing layers
    report.line(make_variable(args.config, "MAX_ROUTING_LAYER") == TOP_LAYER, "layers",
                "MAX_ROUTING_LAYER is %s" % make_variable(args.config, "MAX_ROUTING_LAYER"))
    report.line(supply_layers == {TOP_LAYER}, "layers", "supply pins on %s" % " ".join(sorted(supply_layers)))
    special_layers = set()
    for statement in sections["SPECIALNETS"]:
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d)", statement))
    high = [layer for layer in special_layers if LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER)]
    report.line(not high, "layers", "grid on %s" % " ".join(sorted(special_layers)))

    # scan: every register a scan flop, chains from each scan input to its output
    drivers = {}
    loads = defaultdict(list)
    net_of = {}
    for statement in sections["NETS"]:
        words = statement.split()
        net = words[1]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            if inst == "PIN":
                if port_directions.get(pin) == "OUTPUT":
                    loads[net].append(("PIN", pin))
                else:
                    drivers.setdefault(net, ("PIN", pin))
                net_of[("PIN", pin)] = net
                continue
            direction = masters[instances[inst]["master"]]["pins"].get(pin, "INPUT")
            net_of[(inst, pin)] = net
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    flops = {name for name, inst in instances.items() if inst["master"].startswith("SDFH")}
    plain = [name for name, inst in instances.items() if re.match(r"DFF|DHL|DLL", inst["master"])]
    report.line(not plain, "scan", "%d registers without scan" % len(plain))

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

    seen = set()
    for chain in range(SCAN_CHAINS):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        members = []
        while net is not None:
            following = [load for load in loads[net] if load[1] == "SI"]
            if len(following) != 1:
                break
            inst = following[0][0]
            if inst in seen:
                break
            seen.add(inst)
            members.append(inst)
            net = net_of.get((inst, "QN"))
        output_net = net_of.get(("PIN", "scan_out[%d]" % chain))
        reaches = net is not None and any(
            load[0] != "PIN" and instances[load[0]]["master"].startswith("BUF") and net_of.get((load[0], "Y")) == output_net
            for load in loads.get(net, []))
        clocks = {clock_of(inst) for inst in members}
        report.line(bool(reaches), "scan", "chain %d runs from scan_in[%d] to scan_out[%d] through %d flops"
                    % (chain, chain, chain, len(members)))
        report.line(len(clocks) == 1 and not any(c.startswith(("none", "cell")) for c in clocks), "scan",
                    "chain %d on clock %s" % (chain, " ".join(sorted(clocks))))
    report.line(seen == flops, "scan", "%d of %d scan flops in the chains" % (len(seen & flops), len(flops)))
    listed = sum(1 for line in open(args.chains) if line.strip())
    report.line(listed == len(flops), "scan", "chain order lists %d flops" % listed)

    # spares: share of the cell area and reach of the clusters; a cell that
    # global placement left over a macro counts at the nearer macro edge,
    # where legalization puts it
    spare_area = 0.0
    members = defaultdict(list)
    cells = []
    over_macros = 0
    for name, inst in instances.items():
        width, height = masters[inst["master"]]["size"]
        if name.startswith("spare_"):
            spare_area += width * height
            members[name.split("_")[1]].append((inst["x"] + width / 2, inst["y"] + height / 2))
        elif not masters[inst["master"]]["class"].startswith("BLOCK") and not inst["master"].startswith("TAPCELL"):
            x = inst["x"] + width / 2
            y = inst["y"] + height / 2
            for _, box in boxes:
                if box[0] - halo_x < x < box[2] + halo_x and box[1] - halo_y < y < box[3] + halo_y:
                    x = box[0] - halo_x if x - box[0] < box[2] - x else box[2] + halo_x
                    over_macros += 1
            cells.append((x, y))
    clusters = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                for points in members.values()]
    print("%-6s %-14s %d cells over a macro after global placement" % ("info", "spares", over_macros))
    share = spare_area / max(1e-9, cell_area - spare_area)
    report.line(SPARE_SHARE[0] <= share <= SPARE_SHARE[1], "spares",
                "%d clusters, %.2f%% of the cell area" % (len(clusters), 100 * share))
    farthest = max((min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in clusters) for x, y in cells), default=0.0) \
        if clusters else float("inf")
    report.line(farthest <= SPARE_REACH_UM, "spares", "farthest cell %.1f um from a cluster" % farthest)

    print("%d failures" % report.failures)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
