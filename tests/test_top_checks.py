# ---------------------------------------------------------------------------
# test_top_checks.py : top floorplan check passes and fails on bad input
# ---------------------------------------------------------------------------

import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF = FLOW_HOME / "platforms" / "asap7" / "lef"
FLOW = Path(os.environ.get("FLOW_BUILD", ROOT / "build" / "flow"))
TOP_DEF = FLOW / "l2mc" / "placed.def"
VIEWS = [FLOW / level / "views" / f"{level}.lef" for level in ("l2mc_lane", "l2mc_update")]
LEFS = [LEF / "asap7_tech_1x_201209.lef", LEF / "asap7sc7p5t_28_R_1x_220121a.lef",
        LEF / "asap7sc7p5t_28_L_1x_220121a.lef", LEF / "asap7sc7p5t_28_SL_1x_220121a.lef", *VIEWS]


def check(def_file):
    command = [sys.executable, str(ROOT / "scripts" / "check_top_floorplan.py"), "--def", str(def_file),
               "--config", str(ROOT / "flow" / "l2mc" / "config.mk"), "--lef", *map(str, LEFS)]
    return subprocess.run(command, capture_output=True, text=True)


def test_top_passes():
    assert TOP_DEF.is_file(), "the placed top is missing: run make place-l2mc first"
    result = check(TOP_DEF)
    assert result.returncode == 0, result.stdout + result.stderr


def test_unmirrored_lane_fails(tmp_path):
    bad, count = re.subn(r"(- u_lane2 l2mc_lane \+ FIXED \( \d+ \d+ \)) FS ;", r"\1 N ;", TOP_DEF.read_text())
    assert count == 1
    (tmp_path / "bad.def").write_text(bad)
    assert check(tmp_path / "bad.def").returncode != 0


def test_clock_pin_on_wrong_side_fails(tmp_path):
    bad, count = re.subn(r"(- clk \+ NET clk .*?\+ PLACED \( )\d+ \d+( \))", r"\g<1>145000 42\2",
                         TOP_DEF.read_text(), count=1, flags=re.S)
    assert count == 1
    (tmp_path / "bad.def").write_text(bad)
    assert check(tmp_path / "bad.def").returncode != 0
