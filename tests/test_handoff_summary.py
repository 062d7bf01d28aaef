# ---------------------------------------------------------------------------
# test_handoff_summary.py : hand-off summary passes and fails on its cases
# ---------------------------------------------------------------------------

import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
LEVEL = "l2mc_lane"


def handoff(tmp_path, verdict="PASS", checks=None, gds_hash=None, inputs=None, report=True, copies=("gds", "def"),
            grade_verdict=None):
    """A one-level hand-off folder: the built views, their copies, and a report made from the case."""
    views = tmp_path / "build" / "flow" / LEVEL / "views"
    views.mkdir(parents=True)
    folder = tmp_path / "handoff" / "a0"
    files = []
    for kind in copies:
        source = views / f"{LEVEL}.{kind}"
        source.write_text(f"{kind} of {LEVEL}\n")
        copy = folder / LEVEL / f"{LEVEL}.{kind}"
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_bytes(source.read_bytes())
        files.append(f"{source}={copy}")
    case = json.loads((CASES / "handoff_report.json").read_text())
    case["verdict"] = verdict
    if checks is not None:
        case["checks"] = checks
    hashes = {kind: hashlib.sha256(f"{kind} of {LEVEL}\n".encode()).hexdigest() for kind in ("gds", "def")}
    hashes["gds"] = gds_hash or hashes["gds"]
    case["inputs"] = inputs if inputs is not None else {
        key: value.replace("GDS_HASH", hashes["gds"]).replace("DEF_HASH", hashes["def"])
        for key, value in case["inputs"].items()}
    if report:
        path = folder / LEVEL / "signoff" / "report.json"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(json.dumps(case))
    if grade_verdict is not None:
        # the 1.3 GHz grade's run of the same layout, handed off beside it
        source = tmp_path / "build" / "signoff" / f"{LEVEL}_1300" / "report.json"
        source.parent.mkdir(parents=True)
        source.write_text(json.dumps(dict(case, name=f"{LEVEL}_1300", verdict=grade_verdict)))
        copy = folder / LEVEL / "signoff_1300" / "report.json"
        copy.parent.mkdir(parents=True)
        copy.write_bytes(source.read_bytes())
        files.append(f"{source}={copy}")
    command = [sys.executable, str(ROOT / "scripts" / "handoff_summary.py"), "--revision", "a0",
               "--folder", str(folder), "--level", LEVEL, *files]
    return subprocess.run(command, capture_output=True, text=True), folder


def test_passed_level_is_summarised(tmp_path):
    result, folder = handoff(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "handoff: a0 l2mc_lane: PASS (l2mc_lane)" in result.stdout
    summary = (folder / "summary.txt").read_text()
    assert "l2mc_lane     l2mc_lane           PASS     none" in summary
    assert "l2mc_lane/l2mc_lane.gds" in summary


def test_open_level_names_what_is_open(tmp_path):
    checks = {"slack": {"status": "pass"}, "ir": {"status": "open"}}
    result, folder = handoff(tmp_path, verdict="OPEN", checks=checks)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "l2mc_lane     l2mc_lane           OPEN     ir (open)" in (folder / "summary.txt").read_text()


def test_failed_level_fails(tmp_path):
    checks = {"slack": {"status": "fail"}, "ir": {"status": "n/a"}}
    result, folder = handoff(tmp_path, verdict="FAIL", checks=checks)
    assert result.returncode != 0
    assert "gave FAIL, not passed: slack (fail)" in result.stderr
    assert not (folder / "summary.txt").exists()


def test_partial_run_fails(tmp_path):
    result, _ = handoff(tmp_path, verdict="PARTIAL")
    assert result.returncode != 0
    assert "gave PARTIAL" in result.stderr


def test_other_gds_than_judged_fails(tmp_path):
    result, _ = handoff(tmp_path, gds_hash="0" * 64)
    assert result.returncode != 0
    assert "l2mc_lane/l2mc_lane.gds is not the file that sign-off run l2mc_lane judged" in result.stderr


def test_report_naming_no_def_fails(tmp_path):
    result, _ = handoff(tmp_path, inputs={})
    assert result.returncode != 0
    assert "names no .gds of this hand-off" in result.stderr
    assert "names no .def of this hand-off" in result.stderr


def test_missing_report_fails(tmp_path):
    result, _ = handoff(tmp_path, report=False)
    assert result.returncode != 0
    assert "report.json" in result.stderr


def test_missing_copy_fails(tmp_path):
    first, folder = handoff(tmp_path)
    assert first.returncode == 0, first.stdout + first.stderr
    (folder / LEVEL / f"{LEVEL}.def").unlink()
    rerun = subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff_summary.py"), "--revision", "a0",
                            "--folder", str(folder), "--level", LEVEL,
                            f"{tmp_path}/build/flow/{LEVEL}/views/{LEVEL}.def={folder}/{LEVEL}/{LEVEL}.def"],
                           capture_output=True, text=True)
    assert rerun.returncode != 0
    assert "was not handed off" in rerun.stderr


def test_both_grades_are_summarised(tmp_path):
    result, folder = handoff(tmp_path, grade_verdict="PASS")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "handoff: a0 l2mc_lane: PASS (l2mc_lane_1300)" in result.stdout
    assert "l2mc_lane     l2mc_lane_1300      PASS     none" in (folder / "summary.txt").read_text()


def test_failed_second_grade_fails(tmp_path):
    result, folder = handoff(tmp_path, grade_verdict="FAIL")
    assert result.returncode != 0
    assert "sign-off run l2mc_lane_1300 gave FAIL" in result.stderr
    assert not (folder / "summary.txt").exists()
