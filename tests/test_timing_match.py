# ---------------------------------------------------------------------------
# test_timing_match.py : final slack comparison passes and fails on its cases
# ---------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SIGNOFF = CASES / "timing_match_signoff.json"


def match(*reports, signoff=SIGNOFF):
    command = [sys.executable, str(ROOT / "scripts" / "timing_match.py"), "--signoff", str(signoff), *reports]
    return subprocess.run(command, capture_output=True, text=True)


def test_equal_figures_pass():
    result = match(f"slow={CASES / 'timing_match_slow.rpt'}", f"fast={CASES / 'timing_match_fast.rpt'}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold at FF: flow +0.61 ps, sign-off +0.61 ps" in result.stdout


def test_hold_read_better_than_signoff_fails():
    result = match(f"slow={CASES / 'timing_match_slow.rpt'}", f"fast={CASES / 'timing_match_fast_off.rpt'}")
    assert result.returncode != 0
    assert "hold at FF: flow +1.80 ps, sign-off +0.61 ps, +1.19 ps, off by more than 0.5 ps" in result.stdout


def test_missing_line_fails():
    result = match(f"slow={CASES / 'timing_match_slow.rpt'}", f"fast={CASES / 'timing_match_fast_unparsed.rpt'}")
    assert result.returncode != 0
    assert "0 lines of worst hold slack" in result.stdout + result.stderr


def test_one_corner_only_fails():
    result = match(f"slow={CASES / 'timing_match_slow.rpt'}")
    assert result.returncode != 0


def test_missing_figure_fails(tmp_path):
    signoff = tmp_path / "report.json"
    signoff.write_text('{"figures": {"setup_slack_func_SS_ns": 0.001263}}\n')
    result = match(f"slow={CASES / 'timing_match_slow.rpt'}", f"fast={CASES / 'timing_match_fast.rpt'}", signoff=signoff)
    assert result.returncode != 0
    assert "has no hold_slack_func_SS_ns" in result.stdout + result.stderr
