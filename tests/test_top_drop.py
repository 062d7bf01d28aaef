# ---------------------------------------------------------------------------
# test_top_drop.py : the top's drop check fails on bad inputs
# ---------------------------------------------------------------------------

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SIGNOFF = ROOT / "build" / "signoff"
VIEWS = ROOT / "build" / "flow"
SOURCES = ROOT / "signoff" / "l2mc_power.toml"
INPUTS = {
    "def": SIGNOFF / "l2mc" / "layout" / "final.def",
    "power": SIGNOFF / "l2mc" / "power" / "instances.tsv",
    "lane": SIGNOFF / "l2mc_lane" / "report.json",
    "update": SIGNOFF / "l2mc_update" / "report.json",
}


def drop(net="VDD", sources=SOURCES, blocks=None, limit=None):
    command = [sys.executable, str(ROOT / "scripts" / "top_drop.py"), "--def", str(INPUTS["def"]),
               "--lef", str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"),
               str(VIEWS / "l2mc_lane" / "views" / "l2mc_lane.lef"), str(VIEWS / "l2mc_update" / "views" / "l2mc_update.lef"),
               "--rc", str(PLATFORM / "setRC.tcl"), "--power", str(INPUTS["power"]),
               "--blocks", *map(str, blocks or [INPUTS["lane"], INPUTS["update"]]),
               "--sources", str(sources), "--net", net]
    if limit is not None:
        command += ["--limit", str(limit)]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


# The inputs are the levels' sign-off runs; without them this test cannot
# run and fails.
@pytest.fixture(scope="module")
def built():
    missing = [str(path) for path in INPUTS.values() if not path.is_file()]
    assert not missing, f"run each level's sign-off first (make signoff): {missing}"


def test_tight_limit_fails(built):
    result = drop(limit=0.01)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "worst drop" in result.stdout


def test_feed_point_off_the_straps_fails(built, tmp_path):
    bad = tmp_path / "sources.toml"
    bad.write_text('[power]\nsources.VDD = [["M9", 1.0, 1.0]]\nsources.VSS = [["M9", 1.0, 1.0]]\n')
    result = drop(sources=bad)
    assert result.returncode != 0
    assert "is on no M9 stripe" in result.stdout + result.stderr


def test_partition_without_power_fails(built, tmp_path):
    report = json.loads(INPUTS["update"].read_text())
    report["name"] = "not_placed"
    bad = tmp_path / "report.json"
    bad.write_text(json.dumps(report))
    result = drop(blocks=[INPUTS["lane"], bad])
    assert result.returncode != 0
    assert "no power for" in result.stdout + result.stderr
