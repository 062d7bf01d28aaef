# ---------------------------------------------------------------------------
# test_flat_timing.py : flat timing refuses a missing level input
# ---------------------------------------------------------------------------

import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
VIEWS = ROOT / "build" / "flow"
TOP_VIEWS = VIEWS / "l2mc" / "views"
LANE_SPEF = VIEWS / "l2mc_lane" / "views" / "l2mc_lane.spef"
UPDATE_SPEF = VIEWS / "l2mc_update" / "views" / "l2mc_update.spef"


def flat_timing(out_dir, **overrides):
    command = ["make", "--no-print-directory", "-C", str(ROOT), "flat-timing", f"FLAT_OUT={out_dir}"]
    command += [f"{name}={value}" for name, value in overrides.items()]
    return subprocess.run(command, capture_output=True, text=True, timeout=1800)


def spefs(lane3):
    pairs = [f"u_lane{index}={LANE_SPEF}" for index in range(3)]
    pairs += [f"u_lane3={lane3}", f"u_update={UPDATE_SPEF}"]
    return " ".join(pairs)


# The good inputs come from the build; without them this test cannot run
# and fails.
@pytest.fixture(scope="module")
def built():
    missing = [path for path in (TOP_VIEWS / "l2mc.v", TOP_VIEWS / "l2mc.spef", LANE_SPEF, UPDATE_SPEF)
               if not path.is_file()]
    assert not missing, f"build the views first (make views-top-l2mc): {missing}"


def test_missing_partition_spef(built, tmp_path):
    result = flat_timing(tmp_path, FLAT_SPEFS=spefs(tmp_path / "absent.spef"))
    assert result.returncode != 0
    assert "missing input" in result.stdout + result.stderr
    assert "absent.spef" in result.stdout + result.stderr


def test_missing_partition_netlist(built, tmp_path):
    netlists = [TOP_VIEWS / "l2mc.v", tmp_path / "absent.v", VIEWS / "l2mc_update" / "views" / "l2mc_update.v"]
    result = flat_timing(tmp_path, FLAT_NETLISTS=" ".join(map(str, netlists)))
    assert result.returncode != 0
    assert "missing input" in result.stdout + result.stderr
