# ---------------------------------------------------------------------------
# test_checks.py : own layout checks pass on the build and fail on bad input
# ---------------------------------------------------------------------------

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
FLOW = Path(os.environ.get("FLOW_BUILD", ROOT / "build" / "flow"))
LANE = FLOW / "l2mc_lane"
LANE_DEF = LANE / "placed.def"
LANE_CHAINS = LANE / "results" / "asap7" / "l2mc_lane" / "base" / "scan_chains.txt"

LEFS = [
    PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "fakeram_256x128.lef",
    PLATFORM / "lef" / "fakeram_256x64.lef",
    PLATFORM / "lef" / "fakeram7_256x32.lef",
]


def check_floorplan(def_file, chains=LANE_CHAINS):
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
        "--level", "l2mc_lane",
        "--def", str(def_file),
        "--config", str(ROOT / "flow" / "l2mc_lane" / "config.mk"),
        "--chains", str(chains),
        "--lef", *map(str, LEFS),
    ]
    return subprocess.run(command, capture_output=True, text=True)


def test_lane_passes():
    assert LANE_DEF.is_file(), "the placed lane is missing: run make place-l2mc_lane first"
    result = check_floorplan(LANE_DEF)
    assert result.returncode == 0, result.stdout + result.stderr


def test_rotated_macro_fails(tmp_path):
    text = LANE_DEF.read_text()
    bad, count = re.subn(r"(u_ip0\S* fakeram_256x128 \+ FIXED \( \d+ \d+ \)) \w+ ;", r"\1 W ;", text)
    assert count == 1
    (tmp_path / "bad.def").write_text(bad)
    result = check_floorplan(tmp_path / "bad.def")
    assert result.returncode != 0


def test_pin_on_wrong_side_fails(tmp_path):
    text = LANE_DEF.read_text()
    bad, count = re.subn(r"(- req_data\[0\] \+ NET req_data\[0\].*?\+ PLACED \( )\d+ (\d+ \))", r"\g<1>120000 \2",
                         text, count=1, flags=re.S)
    assert count == 1
    (tmp_path / "bad.def").write_text(bad)
    result = check_floorplan(tmp_path / "bad.def")
    assert result.returncode != 0


def test_broken_chain_fails(tmp_path):
    lines = LANE_CHAINS.read_text().splitlines()
    (tmp_path / "chains.txt").write_text("\n".join(lines[: len(lines) // 3]) + "\n")
    result = check_floorplan(LANE_DEF, tmp_path / "chains.txt")
    assert result.returncode != 0
