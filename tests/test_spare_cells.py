# ---------------------------------------------------------------------------
# test_spare_cells.py : spare cell check passes and fails on its cases
# ---------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
LEF = CASES / "spare_cells_cells.lef"


def check(*levels):
    command = [sys.executable, str(ROOT / "scripts" / "spare_cells.py"), *levels, "--lef", str(LEF)]
    return subprocess.run(command, capture_output=True, text=True)


def test_good_level_passes():
    result = check(f"l2mc_lane={CASES / 'spare_cells_good.def'}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "8.0 um2 of 404.0 um2 cell area, 1.98%" in result.stdout
    assert "farthest cell u_merge.group_mask[0]$_DFF_P_ 24.0 um" in result.stdout
    assert "0 failures" in result.stdout


def test_too_few_spares_fails():
    result = check(f"l2mc_lane={CASES / 'spare_cells_few.def'}")
    assert result.returncode != 0
    assert "FAIL   l2mc_lane      spares 6.0 um2 of 402.0 um2 cell area, 1.49%" in result.stdout


def test_far_cell_fails():
    result = check(f"l2mc_lane={CASES / 'spare_cells_far.def'}")
    assert result.returncode != 0
    assert "FAIL   l2mc_lane      farthest cell _005_ 35.0 um" in result.stdout


def test_missing_def_fails():
    result = check(f"l2mc_lane={CASES / 'spare_cells_good.def'}", f"l2mc={CASES / 'spare_cells_missing.def'}")
    assert result.returncode != 0
    assert "no DEF at" in result.stdout


def test_unparsed_component_fails():
    result = check(f"l2mc_lane={CASES / 'spare_cells_unparsed.def'}")
    assert result.returncode != 0
    assert "1 unparsed components" in result.stdout


def test_site_without_gates_fails(tmp_path):
    text = (CASES / "spare_cells_good.def").read_text()
    bad = text.replace("bufx2_2 BUFx2_ASAP7_75t_R", "bufx2_2 INVx1_ASAP7_75t_R")
    assert bad.count("INVx1") == 4
    (tmp_path / "bad.def").write_text(bad)
    result = check(f"l2mc_lane={tmp_path / 'bad.def'}")
    assert result.returncode != 0
    assert "missing BUF x1" in result.stdout
