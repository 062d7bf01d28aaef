# ---------------------------------------------------------------------------
# test_vt_share.py : the SLVT share check passes and fails on its cases
# ---------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def share(*netlists):
    command = [sys.executable, str(ROOT / "scripts" / "vt_share.py"), *netlists]
    return subprocess.run(command, capture_output=True, text=True)


def test_share_at_limit_passes():
    result = share(f"within={CASES / 'vt_share_within.v'}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SLVT 1 (25.0%)" in result.stdout


def test_share_over_limit_fails():
    result = share(f"within={CASES / 'vt_share_within.v'}", f"over={CASES / 'vt_share_over.v'}")
    assert result.returncode != 0
    assert "over: 4 cells" in result.stdout and "over 25%" in result.stdout


def test_netlist_without_cells_fails(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("module empty (input a, output y);\n  assign y = a;\nendmodule\n")
    assert share(f"empty={empty}").returncode != 0
