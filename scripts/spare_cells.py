#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_cells.py : spare cluster share, reach and B0 sites per level
# ---------------------------------------------------------------------------

import argparse
import itertools
import os
import re
import sys
from collections import Counter, defaultdict

from layout_files import Report, read_def, read_lef

# ===========================================================================
# Targets
# ===========================================================================

SPARE_SHARE = (0.018, 0.022)
SPARE_REACH_UM = 25.0
NOT_CELLS = ("FILLER", "TAPCELL", "DECAP")
MEMBER = re.compile(r"spare_(\d+)_(\S+)")
PLACEMENT = re.compile(r"^- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)(?:\s+\+.*)?$", re.S)
STEM = re.compile(r"([A-Z0-9]+?)x(?:p?\d)")

# B0 gate needs (gate type stem -> count); a site takes any one alternative
MERGE_SELECT = [{"NOR2": 1, "INV": 1, "BUF": 1}]
STATUS_STICKY = [{"SDFH": 1, "NAND2": 2, "NOR2": 2, "NAND3": 1, "NOR3": 1, "AOI21": 1, "OAI21": 1, "INV": 2}]
READ_DATA_OR = [{"AO21": 1}, {"NAND2": 1, "OAI21": 1}]

# change, level, site as named in the netlist, cell names, needs
B0_SITES = [
    (1, "l2mc_lane", "u_merge.use_group$_DFF_P_", r"u_merge\.use_group\$_DFF_P_", MERGE_SELECT),
    (1, "l2mc_lane", "u_merge.merge_aliased$_DFF_P_", r"u_merge\.merge_aliased\$_DFF_P_", MERGE_SELECT),
    (2, "l2mc", "u_axi_regs.status_result[0..3]$_DFFE_PP_", r"u_axi_regs\.status_result\[[0-3]\]\$_DFFE_PP_",
     STATUS_STICKY),
    (2, "l2mc", "u_axi_regs.s_axi_rdata[*]$_DFFE_PP_", r"u_axi_regs\.s_axi_rdata\[\d+\]\$_DFFE_PP_", READ_DATA_OR),
]
CLUSTERS_PER_SITE = 3
CANDIDATE_CLUSTERS = 12


# ===========================================================================
# Readers
# ===========================================================================

def gate_type(master):
    stem = master.split("_ASAP7")[0]
    match = STEM.match(stem)
    return match.group(1) if match else stem


def read_level(path, masters, report, level):
    """Placed cells of one level, or None when the DEF cannot be read whole."""
    if not os.path.isfile(path):
        report.line(False, level, "no DEF at %s" % path)
        return None
    try:
        text, units, _, sections = read_def(path, names=("COMPONENTS",))
    except (AttributeError, ValueError):
        report.line(False, level, "no units or die area in %s" % path)
        return None
    header = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    statements = sections["COMPONENTS"]
    if not header or int(header.group(1)) != len(statements):
        report.line(False, level, "COMPONENTS declares %s, %d statements read"
                    % (header.group(1) if header else "nothing", len(statements)))
        return None

    cells = []
    unparsed = []
    unknown = set()
    for statement in statements:
        match = PLACEMENT.match(statement)
        if not match:
            unparsed.append(statement.split("\n")[0][:80])
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master not in masters:
            unknown.add(master)
            continue
        if masters[master]["class"].startswith("BLOCK") or master.startswith(NOT_CELLS):
            continue
        width, height = masters[master]["size"]
        cells.append({
            "name": name,
            "master": master,
            "area": width * height,
            "x": int(match.group(3)) / units + width / 2,
            "y": int(match.group(4)) / units + height / 2,
        })
    for statement in unparsed[:3]:
        report.line(False, level, "unparsed component: %s" % statement)
    if unparsed or unknown:
        report.line(False, level, "%d unparsed components, %d masters not in the LEFs%s"
                    % (len(unparsed), len(unknown), (": " + " ".join(sorted(unknown)[:5])) if unknown else ""))
        return None
    if not cells:
        report.line(False, level, "no standard cell in %s" % path)
        return None
    return cells


# ===========================================================================
# Clusters
# ===========================================================================

def clusters_of(cells, report, level):
    members = defaultdict(list)
    for cell in cells:
        if not cell["name"].startswith("spare_"):
            continue
        match = MEMBER.fullmatch(cell["name"])
        if not match:
            report.line(False, level, "spare %s is not named spare_NN_<role>" % cell["name"])
            continue
        members["spare_" + match.group(1)].append(cell)
    clusters = {}
    for name, group in sorted(members.items()):
        clusters[name] = {
            "x": sum(cell["x"] for cell in group) / len(group),
            "y": sum(cell["y"] for cell in group) / len(group),
            "gates": Counter(gate_type(cell["master"]) for cell in group),
        }
    return clusters


def distance(a, b):
    return ((a["x"] - b["x"]) ** 2 + (a["y"] - b["y"]) ** 2) ** 0.5


def nearest(point, clusters):
    return min(((distance(point, cluster), name) for name, cluster in clusters.items()), default=(float("inf"), "none"))


def draw(needs, chosen, clusters):
    """Gates that each chosen cluster gives, nearest first, and what is left."""
    remaining = dict(needs)
    takes = []
    for span, name in chosen:
        take = {}
        for gate, count in remaining.items():
            given = min(count, clusters[name]["gates"].get(gate, 0))
            if given:
                take[gate] = given
        for gate, given in take.items():
            remaining[gate] -= given
        remaining = {gate: count for gate, count in remaining.items() if count}
        takes.append((name, span, take))
    return takes, remaining


def serve(site, needs, clusters):
    """Nearest set of up to three clusters holding the needs: (takes, missing, farthest)."""
    ranked = sorted((distance(site, cluster), name) for name, cluster in clusters.items())
    candidates = ranked[:CANDIDATE_CLUSTERS]
    best = None
    for size in range(1, CLUSTERS_PER_SITE + 1):
        for chosen in itertools.combinations(candidates, size):
            takes, remaining = draw(needs, chosen, clusters)
            if remaining or any(not take for _, _, take in takes):
                continue
            key = (max(span for span, _ in chosen), size, sum(span for span, _ in chosen))
            if best is None or key < best[0]:
                best = (key, takes)
    if best:
        return best[1], {}, best[0][0]

    # nothing covers: the nearest clusters that still give a needed gate
    chosen = []
    for item in ranked:
        takes, remaining = draw(needs, chosen + [item], clusters)
        if takes[-1][2]:
            chosen.append(item)
        if not remaining or len(chosen) == CLUSTERS_PER_SITE:
            break
    takes, remaining = draw(needs, chosen, clusters)
    return takes, remaining, max((span for _, span, _ in takes), default=float("inf"))


def gate_list(gates):
    return ", ".join("%s x%d" % (gate, count) for gate, count in gates.items()) or "-"


# ===========================================================================
# Checks
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    report = Report()
    for path in args.lef:
        if not os.path.isfile(path):
            report.line(False, "lef", "no LEF at %s" % path)
    masters = read_lef([path for path in args.lef if os.path.isfile(path)])
    layouts = {}

    # share and reach
    for item in args.levels:
        level, _, path = item.partition("=")
        if not path:
            report.line(False, item, "not given as LEVEL=DEF")
            continue
        cells = read_level(path, masters, report, level)
        if cells is None:
            continue
        clusters = clusters_of(cells, report, level)
        layouts[level] = (cells, clusters)
        spare_area = sum(cell["area"] for cell in cells if cell["name"].startswith("spare_"))
        cell_area = sum(cell["area"] for cell in cells)
        share = spare_area / cell_area
        spares = sum(1 for cell in cells if cell["name"].startswith("spare_"))
        report.info(level, "%d clusters, %d spare cells, %d cells" % (len(clusters), spares, len(cells)))
        report.line(SPARE_SHARE[0] <= share <= SPARE_SHARE[1], level,
                    "spares %.1f um2 of %.1f um2 cell area, %.2f%% (%.1f%% to %.1f%%)"
                    % (spare_area, cell_area, 100 * share, 100 * SPARE_SHARE[0], 100 * SPARE_SHARE[1]))
        reaches = [(nearest(cell, clusters), cell["name"]) for cell in cells if not cell["name"].startswith("spare_")]
        (span, cluster), name = max(reaches, default=((float("inf"), "none"), "none"))
        beyond = sum(1 for (reach, _), _ in reaches if reach > SPARE_REACH_UM)
        report.line(span <= SPARE_REACH_UM, level, "farthest cell %s %.1f um from %s, %d beyond %.0f um"
                    % (name, span, cluster, beyond, SPARE_REACH_UM))

    # B0 sites
    rows = []
    for change, level, label, pattern, alternatives in B0_SITES:
        if level not in layouts:
            report.info("b0", "change %d site %s not checked: no %s layout read" % (change, label, level))
            continue
        cells, clusters = layouts[level]
        site_cells = [cell for cell in cells if re.fullmatch(pattern, cell["name"])]
        if not site_cells:
            report.line(False, "b0", "change %d site %s not found in %s" % (change, label, level))
            continue
        site = {"x": sum(cell["x"] for cell in site_cells) / len(site_cells),
                "y": sum(cell["y"] for cell in site_cells) / len(site_cells)}
        results = [(needs,) + serve(site, needs, clusters) for needs in alternatives]
        needs, takes, missing, farthest = min(results, key=lambda result: (bool(result[2]), result[3]))
        ok = not missing and farthest <= SPARE_REACH_UM
        rows.append((change, level, label, len(site_cells), needs, takes))
        text = "change %d %s: %d cluster(s), farthest %.1f um" % (change, label, len(takes), farthest)
        if missing:
            text += ", missing %s" % gate_list(missing)
        report.line(ok, "b0", text)

    if rows:
        print()
        print("B0 sites (distance from the centre of the site's cells)")
        row_format = "%-6s %-10s %-42s %5s  %-11s %7s  %s"
        print(row_format % ("change", "level", "site", "cells", "cluster", "um", "gates"))
        for change, level, label, count, needs, takes in rows:
            print(row_format % (change, level, label, count, "needs", "", gate_list(needs)))
            for name, span, take in takes:
                print(row_format % ("", "", "", "", name, "%.1f" % span, gate_list(take)))
        print()

    print("%d failures" % report.failures)
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
