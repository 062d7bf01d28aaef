# ---------------------------------------------------------------------------
# test_grade_design.py : the grade's design description, and its failures
# ---------------------------------------------------------------------------

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def grade(design, level, output):
    command = [sys.executable, str(ROOT / "scripts" / "grade_design.py"), str(design), level, str(output)]
    return subprocess.run(command, capture_output=True, text=True)


def test_top_at_1300_gets_both_periods(tmp_path):
    output = tmp_path / "design.json"
    result = grade(ROOT / "design.json", "1300", output)
    assert result.returncode == 0, result.stderr
    written = json.loads(output.read_text())
    clocks = {clock["port"]: (clock["period_ns"], clock["target_ns"]) for clock in written["clocks"]}
    assert clocks == {"clk": (0.769, 0.769), "axi_clk": (1.538, 1.538)}
    original = json.loads((ROOT / "design.json").read_text())
    assert written["files"] == original["files"] and written["bench"] == original["bench"]


def test_unknown_grade_fails(tmp_path):
    result = grade(ROOT / "design.json", "1250", tmp_path / "design.json")
    assert result.returncode != 0 and "no grade 1250" in result.stderr
    assert not (tmp_path / "design.json").exists()


def test_unknown_clock_fails(tmp_path):
    design = json.loads((ROOT / "design.json").read_text())
    design["clocks"].append({"port": "ref_clk", "period_ns": 10.0, "target_ns": 10.0})
    source = tmp_path / "source.json"
    source.write_text(json.dumps(design))
    result = grade(source, "1300", tmp_path / "design.json")
    assert result.returncode != 0 and "clock ref_clk has no period" in result.stderr


def test_description_without_clocks_fails(tmp_path):
    source = tmp_path / "source.json"
    source.write_text(json.dumps({"top": "l2mc", "files": []}))
    result = grade(source, "1300", tmp_path / "design.json")
    assert result.returncode != 0 and "names no clocks" in result.stderr
