# ---------------------------------------------------------------------------
# test_flat_timing.py : flat timing refuses a missing level input and a short B0 reserve
# ---------------------------------------------------------------------------

import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SIGNOFF = ROOT / "build" / "signoff"
TOP_NETLIST = SIGNOFF / "l2mc" / "layout" / "final.v"
TOP_SPEF = SIGNOFF / "l2mc" / "parasitics" / "SS.spef"
LANE_SPEF = SIGNOFF / "l2mc_lane" / "parasitics" / "SS.spef"
UPDATE_SPEF = SIGNOFF / "l2mc_update" / "parasitics" / "SS.spef"
UPDATE_NETLIST = SIGNOFF / "l2mc_update" / "layout" / "final.v"


def flat_timing(out_dir, **overrides):
    command = ["make", "--no-print-directory", "-C", str(ROOT), "flat-timing", f"FLAT_OUT={out_dir}"]
    command += [f"{name}={value}" for name, value in overrides.items()]
    return subprocess.run(command, capture_output=True, text=True, timeout=1800)


def spefs(lane3):
    pairs = [f"u_lane{index}={LANE_SPEF}" for index in range(3)]
    pairs += [f"u_lane3={lane3}", f"u_update={UPDATE_SPEF}"]
    return " ".join(pairs)


# The good inputs come from each level's sign-off run; without them this
# test cannot run and fails.
@pytest.fixture(scope="module")
def built():
    missing = [path for path in (TOP_NETLIST, TOP_SPEF, LANE_SPEF, UPDATE_SPEF, UPDATE_NETLIST)
               if not path.is_file()]
    assert not missing, f"run each level's sign-off first (make signoff): {missing}"


def test_missing_partition_spef(built, tmp_path):
    result = flat_timing(tmp_path, FLAT_SPEFS=spefs(tmp_path / "absent.spef"))
    assert result.returncode != 0
    assert "missing input" in result.stdout + result.stderr
    assert "absent.spef" in result.stdout + result.stderr


def test_missing_partition_netlist(built, tmp_path):
    netlists = [TOP_NETLIST, tmp_path / "absent.v", UPDATE_NETLIST]
    result = flat_timing(tmp_path, FLAT_NETLISTS=" ".join(map(str, netlists)))
    assert result.returncode != 0
    assert "missing input" in result.stdout + result.stderr


def test_reserve_short(built, tmp_path):
    # A0 keeps 319.4 and 267.8 ps (run 010); a reserve of 400 ps is short on both.
    result = flat_timing(tmp_path, FLAT_RESERVE=400)
    assert result.returncode != 0
    assert "the B0 reserve of 400 ps is short on the merge and status path" in result.stdout + result.stderr


def test_reserve_not_a_number(built, tmp_path):
    result = flat_timing(tmp_path, FLAT_RESERVE="lots")
    assert result.returncode != 0
    assert "FLAT_RESERVE_PS is not a number: lots" in result.stdout + result.stderr
