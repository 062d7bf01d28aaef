# ---------------------------------------------------------------------------
# test_layer_compare.py : layer comparison passes and fails on a moved spare
# ---------------------------------------------------------------------------

import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
FLOW = Path(os.environ.get("FLOW_BUILD", ROOT / "build" / "flow"))
LANE_GDS = FLOW / "l2mc_lane" / "views" / "l2mc_lane.gds"
LANE_DEF = FLOW / "l2mc_lane" / "views" / "l2mc_lane.def"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)
SPARE = "spare_00_nand2x1_0"


def compare(before, after):
    command = [PYTHON, str(ROOT / "scripts" / "layer_compare.py"),
               "--lef", str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"),
               "--technology", str(PLATFORM / "KLayout" / "asap7.lyt"),
               "--threads", "4", str(before), str(after)]
    return subprocess.run(command, capture_output=True, text=True)


# a copy of the lane's GDS with one spare moved east by a placement site
def move_spare(target):
    text = LANE_DEF.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    step = int(re.search(r"^ROW \S+ \S+ .* STEP (\d+) 0 ;", text, re.M).group(1))
    master, x, y = re.search(rf"^\s*- {SPARE} (\S+) \+ FIXED \( (\d+) (\d+) \)", text, re.M).groups()

    layout = db.Layout()
    layout.read(str(LANE_GDS))
    scale = 1.0 / (units * layout.dbu)
    corner = db.Point(round(int(x) * scale), round(int(y) * scale))
    boundary = layout.find_layer(100, 0)
    found = [instance for instance in layout.top_cell().each_inst()
             if instance.cell.name == master and instance.bbox(boundary).p1 == corner]
    assert len(found) == 1, f"{SPARE} ({master}) found {len(found)} times in the GDS"
    found[0].transform(db.Trans(round(step * scale), 0))
    layout.write(str(target))


def test_a0_against_itself_passes():
    assert LANE_GDS.is_file(), "the routed lane is missing: run make views-l2mc_lane first"
    result = compare(LANE_GDS, LANE_GDS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "layer_compare: l2mc_lane: PASS, 0 of 17 layers differ" in result.stdout
    assert re.search(r"^\s+18/0\s+V0 drawing\s+(\d+)\s+\1\s+0\s+PASS$", result.stdout, re.M)


def test_moved_spare_fails(tmp_path):
    move_spare(tmp_path / "moved.gds")
    result = compare(LANE_GDS, tmp_path / "moved.gds")
    assert result.returncode != 0
    assert re.search(r"^\s+7/0\s+Gate drawing\s+(\d+)\s+\1\s+[1-9]\d*\s+FAIL$", result.stdout, re.M)
    assert "layer_compare: l2mc_lane: FAIL" in result.stdout


def test_missing_layer_fails(tmp_path):
    layout = db.Layout()
    layout.read(str(LANE_GDS))
    layout.delete_layer(layout.find_layer(97, 0))
    layout.write(str(tmp_path / "no_slvt.gds"))
    result = compare(LANE_GDS, tmp_path / "no_slvt.gds")
    assert result.returncode != 0
    assert re.search(r"^\s+97/0\s+SLVT drawing\s+\d+\s+missing\s+FAIL$", result.stdout, re.M)
