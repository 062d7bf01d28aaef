#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layer_compare.py : XOR of the layers below M1 of two layouts
# ---------------------------------------------------------------------------

# M1 and every layer above it in the technology LEF are left out, with all
# their datatypes (drawing, pin, label), by the GDS numbers that the KLayout
# technology maps them to. Every other layer found in either file is
# compared, markers and layers unknown to the map included, so that a new
# base layer can never be skipped.

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

FIRST_METAL = "M1"


def lef_layers(path):
    names = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            names.append(match.group(1))
    if FIRST_METAL not in names:
        raise SystemExit(f"layer_compare: no layer {FIRST_METAL} in {path}")
    return names


def technology_map(path):
    root = ElementTree.parse(path).getroot()
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text)
    if not entries:
        raise SystemExit(f"layer_compare: no LEF/DEF layer map in {path}")
    names = {(int(layer), int(datatype)): name for name, layer, datatype in entries}
    properties = root.findtext("layer-properties_file")
    if properties and (Path(path).parent / properties).is_file():
        for source in ElementTree.parse(Path(path).parent / properties).getroot().iter("properties"):
            match = re.match(r"(\d+)/(\d+)", source.findtext("source") or "")
            label = source.findtext("name") or ""
            described = re.match(r"\d+\s*/\s*\d+\s+(\S.*)", label)
            if match and described:
                names[(int(match.group(1)), int(match.group(2)))] = described.group(1)
    return [(name, int(layer), int(datatype)) for name, layer, datatype in entries], names


def upper_layer_numbers(lef, layer_map):
    order = lef_layers(lef)
    upper = order[order.index(FIRST_METAL):]
    numbers = set()
    unmapped = []
    for name in upper:
        found = [layer for entry, layer, _ in layer_map if entry.split(".")[0] == name]
        if not found:
            unmapped.append(name)
        numbers.update(found)
    if FIRST_METAL in unmapped:
        raise SystemExit(f"layer_compare: {FIRST_METAL} has no GDS number in the technology map")
    lower = {layer for entry, layer, _ in layer_map if entry.split(".")[0] not in upper}
    if numbers & lower:
        raise SystemExit(f"layer_compare: GDS layers {sorted(numbers & lower)} map both below and above {FIRST_METAL}")
    return upper, numbers, unmapped


def read(path):
    if not Path(path).is_file():
        raise SystemExit(f"layer_compare: no layout at {path}")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"layer_compare: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="XOR of the layers below M1 of two layouts")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--technology", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--name", default="")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    start = time.time()

    layer_map, names = technology_map(args.technology)
    upper, upper_numbers, unmapped = upper_layer_numbers(args.lef, layer_map)
    before, before_top = read(args.before)
    after, after_top = read(args.after)
    label = args.name or before_top.name
    if before_top.name != after_top.name:
        raise SystemExit(f"layer_compare: {label}: top cells differ, {before_top.name} and {after_top.name}")
    if before.dbu != after.dbu:
        raise SystemExit(f"layer_compare: {label}: database units differ, {before.dbu} and {after.dbu}")

    layers = {}
    for layout, side in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    skipped = sorted(key for key in layers if key[0] in upper_numbers)
    compared = sorted(key for key in layers if key[0] not in upper_numbers)
    print(f"layer_compare: {label}: {len(compared)} layers below {FIRST_METAL} compared, "
          f"{len(skipped)} of {upper[0]} to {upper[-1]} left out")
    if unmapped:
        print(f"layer_compare: {label}: {', '.join(unmapped)} not in the technology map, compared if present")

    store = db.DeepShapeStore()
    store.threads = args.threads
    failures = 0
    print(f"{'layer':>9}  {'name':<22} {'before':>11} {'after':>11} {'xor':>9}")
    for key in compared:
        indexes = layers[key]
        shapes = []
        for layout, top, index in ((before, before_top, indexes[0]), (after, after_top, indexes[1])):
            if index is None:
                shapes.append(None)
                continue
            polygons = db.Region(top.begin_shapes_rec(index), store)
            texts = db.Texts(top.begin_shapes_rec(index), store)
            shapes.append((polygons, texts))
        name = names.get(key, "not in the layer map")
        if None in shapes:
            counts = ["missing" if side is None else str(side[0].count() + side[1].count()) for side in shapes]
            print(f"{key[0]:>5}/{key[1]:<3}  {name:<22} {counts[0]:>11} {counts[1]:>11} {'':>9}  FAIL")
            failures += 1
            continue

        # Texts are compared by position, as one-unit boxes, and their
        # strings are not.
        (polygons_before, texts_before), (polygons_after, texts_after) = shapes
        difference = (polygons_before ^ polygons_after).count()
        difference += (texts_before.polygons(1) ^ texts_after.polygons(1)).count()
        count_before = polygons_before.count() + texts_before.count()
        count_after = polygons_after.count() + texts_after.count()
        failed = difference > 0 or count_before != count_after
        failures += failed
        print(f"{key[0]:>5}/{key[1]:<3}  {name:<22} {count_before:>11} {count_after:>11} {difference:>9}"
              f"  {'FAIL' if failed else 'PASS'}")

    verdict = "FAIL" if failures else "PASS"
    print(f"layer_compare: {label}: {verdict}, {failures} of {len(compared)} layers differ "
          f"({time.time() - start:.0f} s)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
