# ---------------------------------------------------------------------------
# test_scan_flush.py : scan shift through every chain, and a wrong chain list
# ---------------------------------------------------------------------------

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW = ROOT / "build" / "flow"


def chain_list(level):
    return FLOW / level / "results" / "asap7" / level / "base" / "scan_chains.txt"


def scan_flush(build, lane_list):
    chains = f"--lane {lane_list} --update {chain_list('l2mc_update')} --top {chain_list('l2mc')}"
    command = ["make", "-s", "-C", str(ROOT), "scan-flush", f"SCAN_FLUSH_BUILD={build}", f"SCAN_FLUSH_CHAINS={chains}"]
    return subprocess.run(command, capture_output=True, text=True)


def test_every_chain_shifts(tmp_path):
    result = scan_flush(tmp_path, chain_list("l2mc_lane"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SCAN FLUSH PASS: 12 chains" in result.stdout


def test_short_chain_list_fails(tmp_path):
    lines = chain_list("l2mc_lane").read_text().splitlines()
    short = tmp_path / "lane_chains.txt"
    short.write_text("\n".join(lines[1:]) + "\n")
    result = scan_flush(tmp_path / "build", short)
    assert result.returncode != 0
    assert "SCAN FLUSH FAIL" in result.stdout
