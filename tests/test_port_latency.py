# ---------------------------------------------------------------------------
# test_port_latency.py : the port latency comparison on its cases
# ---------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
BASELINE = CASES / "port_latency_baseline.csv"
CURRENT = CASES / "port_latency_current.csv"


def compare(current, *extra):
    command = [sys.executable, str(ROOT / "scripts" / "port_latency.py"),
               "--baseline", str(BASELINE), "--current", str(current), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def edited(tmp_path, old, new):
    path = tmp_path / "current.csv"
    text = CURRENT.read_text()
    assert old in text
    path.write_text(text.replace(old, new))
    return path


def test_within_bar_passes():
    result = compare(CURRENT)
    assert result.returncode == 0, result.stdout
    assert "slow: evt_lookup" in result.stdout and "+6.3 ps" in result.stdout
    assert "PORT LATENCY PASS" in result.stdout


def test_port_moved_past_bar_fails(tmp_path):
    result = compare(edited(tmp_path, "fast,request_tag[0]$_DFF_P_,req_data,192.00",
                            "fast,request_tag[0]$_DFF_P_,req_data,206.00"))
    assert result.returncode != 0
    assert "fast: req_data registers moved +15.0 ps on average, more than 14.5" in result.stdout


def test_tighter_bar_fails():
    result = compare(CURRENT, "--port-bar", "5")
    assert result.returncode != 0
    assert "slow: evt_lookup registers moved +6.3 ps" in result.stdout


def test_missing_register_fails(tmp_path):
    result = compare(edited(tmp_path, "slow,request_offered$_DFF_P_,req_valid,340.00\n", ""))
    assert result.returncode != 0
    assert "slow: request_offered$_DFF_P_ is in the baseline only" in result.stdout


def test_new_register_fails(tmp_path):
    result = compare(edited(tmp_path, "fast,request_offered", "fast,request_copy$_DFF_P_,req_valid,185.0\nfast,request_offered"))
    assert result.returncode != 0
    assert "fast: request_copy$_DFF_P_ is in the current table only" in result.stdout


def test_missing_corner_fails(tmp_path):
    path = tmp_path / "slow_only.csv"
    path.write_text("\n".join(line for line in CURRENT.read_text().splitlines() if not line.startswith("fast")) + "\n")
    result = compare(path)
    assert result.returncode != 0
    assert "fast: no current table" in result.stdout


def test_unreadable_latency_fails(tmp_path):
    result = compare(edited(tmp_path, "req_valid,340.00", "req_valid,n/a"))
    assert result.returncode != 0
    assert "unreadable latency on line" in result.stdout


def test_short_line_fails(tmp_path):
    result = compare(edited(tmp_path, "req_valid,340.00", "req_valid"))
    assert result.returncode != 0
    assert "unreadable line" in result.stdout


def test_missing_table_fails(tmp_path):
    result = compare(tmp_path / "absent.csv")
    assert result.returncode != 0
    assert "PORT LATENCY FAIL" in result.stdout


def bars(tmp_path, text):
    path = tmp_path / "bars.csv"
    path.write_text(text)
    return path


def test_own_bar_with_reason_passes(tmp_path):
    moved = edited(tmp_path, "fast,request_tag[0]$_DFF_P_,req_data,192.00",
                   "fast,request_tag[0]$_DFF_P_,req_data,206.00")
    result = compare(moved, "--bars", str(bars(tmp_path, "port,bar_ps,reason\nreq_data,20,moved on purpose\n")))
    assert result.returncode == 0, result.stdout
    assert "bar 20 ps: moved on purpose" in result.stdout


def test_own_bar_still_fails_past_it(tmp_path):
    moved = edited(tmp_path, "fast,request_tag[0]$_DFF_P_,req_data,192.00",
                   "fast,request_tag[0]$_DFF_P_,req_data,206.00")
    result = compare(moved, "--bars", str(bars(tmp_path, "port,bar_ps,reason\nreq_data,10,too tight\n")))
    assert result.returncode != 0
    assert "more than 10" in result.stdout


def test_bar_without_reason_fails(tmp_path):
    result = compare(CURRENT, "--bars", str(bars(tmp_path, "port,bar_ps,reason\nreq_data,20,\n")))
    assert result.returncode != 0
    assert "needs a port, a bar and a reason" in result.stdout


def test_bar_for_unknown_port_fails(tmp_path):
    result = compare(CURRENT, "--bars", str(bars(tmp_path, "port,bar_ps,reason\nreq_nothing,20,no such port\n")))
    assert result.returncode != 0
    assert "bar for req_nothing, which no register of either table serves" in result.stdout
