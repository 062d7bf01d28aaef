# ---------------------------------------------------------------------------
# test_top_drop.py : the top's drop check fails on bad inputs
# ---------------------------------------------------------------------------

import importlib.util
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy
import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "top_drop.py"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TECH_LEF = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
SIGNOFF = ROOT / "build" / "signoff"
VIEWS = ROOT / "build" / "flow"
SOURCES = ROOT / "signoff" / "l2mc_power.toml"
INPUTS = {
    "def": SIGNOFF / "l2mc" / "layout" / "final.def",
    "power": SIGNOFF / "l2mc" / "power" / "instances.tsv",
    "lane": SIGNOFF / "l2mc_lane" / "report.json",
    "update": SIGNOFF / "l2mc_update" / "report.json",
}
CASES = ROOT / "tests" / "cases"


def run(def_file, power, blocks, sources, lefs, net="VDD", limit=None):
    command = [sys.executable, str(SCRIPT), "--def", str(def_file),
               "--lef", str(TECH_LEF), *map(str, CELL_LEFS), *map(str, lefs),
               "--rc", str(PLATFORM / "setRC.tcl"), "--power", str(power),
               "--blocks", *map(str, blocks), "--sources", str(sources), "--net", net]
    if limit is not None:
        command += ["--limit", str(limit)]
    return subprocess.run(command, capture_output=True, text=True, timeout=600)


def worst(result):
    match = re.search(r"worst drop (\S+)%", result.stdout)
    assert match, result.stdout + result.stderr
    return float(match.group(1))


# ===========================================================================
# Small grid: rails, M5 straps and one block
# ===========================================================================

def case(tmp_path, edit_def=None, edit_power=None, **options):
    def_file = CASES / "top_drop_grid.def"
    power = CASES / "top_drop_power.tsv"
    if edit_def:
        def_file = tmp_path / "grid.def"
        def_file.write_text(edit_def((CASES / "top_drop_grid.def").read_text()))
    if edit_power:
        power = tmp_path / "power.tsv"
        power.write_text(edit_power((CASES / "top_drop_power.tsv").read_text()))
    return run(def_file, power, [CASES / "top_drop_block.json"], CASES / "top_drop_sources.toml",
               [CASES / "top_drop_block.lef"], **options)


def drop_line(text, pattern):
    lines = text.splitlines()
    kept = [line for line in lines if not re.search(pattern, line)]
    assert len(kept) == len(lines) - 1, pattern
    return "\n".join(kept) + "\n"


def test_case_passes():
    result = case(None)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "107 cells" in result.stdout
    assert 0.2 < worst(result) < 1.0


def test_broken_strap_reads_higher(tmp_path):
    good = worst(case(None))
    result = case(tmp_path, edit_def=lambda t: drop_line(t, r"M5 120 \+ SHAPE STRIPE \( 15000 1000 \)"), limit=100)
    assert result.returncode == 0, result.stdout + result.stderr
    assert worst(result) > 1.5 * good


def test_missing_rail_via_fails(tmp_path):
    result = case(tmp_path, edit_def=lambda t: drop_line(t, r"\( 10260 1350 \) via1_rail"))
    assert result.returncode != 0
    assert "reach no feed point" in result.stdout + result.stderr


def test_unparsed_wiring_fails(tmp_path):
    result = case(tmp_path, edit_def=lambda t: t.replace(
        "NEW M6 288 + SHAPE STRIPE ( 540 8000 ) ( 19980 8000 )", "NEW M6 288 + SHAPE STRIPE + RECT ( 540 7856 ) ( 19980 8144 )"))
    assert result.returncode != 0
    assert "not parsed" in result.stdout + result.stderr


def test_unparsed_power_line_fails(tmp_path):
    result = case(tmp_path, edit_power=lambda t: t + "u_core/cell_x\tINVx1_ASAP7_75t_R\t1e-7\tn/a\t0.0\n")
    assert result.returncode != 0
    assert "line not parsed" in result.stdout + result.stderr


def test_missing_power_file_fails(tmp_path):
    result = run(CASES / "top_drop_grid.def", tmp_path / "instances.tsv", [CASES / "top_drop_block.json"],
                 CASES / "top_drop_sources.toml", [CASES / "top_drop_block.lef"])
    assert result.returncode != 0
    assert "missing input" in result.stdout + result.stderr


def test_solver_without_convergence_fails():
    spec = importlib.util.spec_from_file_location("top_drop", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    grid = module.Grid()
    for number in range(40):
        grid.resistor(("M1", number, 0), ("M1", number + 1, 0), 1.0)
    module.MAX_ITERATIONS = 2
    with pytest.raises(SystemExit, match="did not converge"):
        module.solve(grid, numpy.full(len(grid.index), 1e-3), {0})


# ===========================================================================
# Top level: sign-off's own runs of the three levels
# ===========================================================================

def drop(net="VDD", sources=SOURCES, blocks=None, limit=None):
    return run(INPUTS["def"], INPUTS["power"], blocks or [INPUTS["lane"], INPUTS["update"]], sources,
               [VIEWS / "l2mc_lane" / "views" / "l2mc_lane.lef", VIEWS / "l2mc_update" / "views" / "l2mc_update.lef"],
               net=net, limit=limit)


# The inputs are the levels' sign-off runs; without them this test cannot
# run and fails.
@pytest.fixture(scope="module")
def built():
    missing = [str(path) for path in INPUTS.values() if not path.is_file()]
    assert not missing, f"run each level's sign-off first (make signoff): {missing}"


def test_tight_limit_fails(built):
    result = drop(limit=0.01)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "worst drop" in result.stdout


def test_feed_point_off_the_straps_fails(built, tmp_path):
    bad = tmp_path / "sources.toml"
    bad.write_text('[power]\nsources.VDD = [["M9", 1.0, 1.0]]\nsources.VSS = [["M9", 1.0, 1.0]]\n')
    result = drop(sources=bad)
    assert result.returncode != 0
    assert "is on no M9 stripe" in result.stdout + result.stderr


def test_partition_without_power_fails(built, tmp_path):
    report = json.loads(INPUTS["update"].read_text())
    report["top"] = "not_placed"
    bad = tmp_path / "report.json"
    bad.write_text(json.dumps(report))
    result = drop(blocks=[INPUTS["lane"], bad])
    assert result.returncode != 0
    assert "no power for" in result.stdout + result.stderr
