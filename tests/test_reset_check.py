# ---------------------------------------------------------------------------
# test_reset_check.py : four-state reset check, and its catch of a lost reset
# ---------------------------------------------------------------------------

import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def reset_check(rtl, build):
    command = ["make", "-s", "-C", str(ROOT), "reset-check", f"RESET_CHECK_RTL={rtl}", f"RESET_CHECK_BUILD={build}"]
    return subprocess.run(command, capture_output=True, text=True)


def test_rtl_passes(tmp_path):
    result = reset_check(ROOT / "rtl", tmp_path / "build")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "RESET CHECK PASS" in result.stdout


def test_lost_reset_fails(tmp_path):
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    patch = ROOT / "tests" / "cases" / "reset_check_lost_reset.patch"
    subprocess.run(["patch", "-s", "-p1", "-d", str(tmp_path), "-i", str(patch)], check=True)
    result = reset_check(tmp_path / "rtl", tmp_path / "build")
    assert result.returncode != 0
    assert "RESET CHECK FAIL" in result.stdout
