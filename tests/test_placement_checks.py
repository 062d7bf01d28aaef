# ---------------------------------------------------------------------------
# test_placement_checks.py : placement checks on A0 and on changed copies
# ---------------------------------------------------------------------------

# Each case loads the routed lane, changes it in memory and runs the checks
# through the make target, with the same settings as the real run.

import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
FLOW = Path(os.environ.get("FLOW_BUILD", ROOT / "build" / "flow"))
LANE_ODB = FLOW / "l2mc_lane" / "results" / "asap7" / "l2mc_lane" / "base" / "6_final.odb"
CHECKS = ROOT / "flow" / "scripts" / "placement_checks.tcl"

# above the densest channel bin of A0's lane (0.912)
LOOSE_DENSITY = "0.95"

MACROS_HELD = """
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setDoNotTouch 1
  }
}
"""


def run(tmp_path, change="", stage="a0", density=None, database=None):
    session = tmp_path / "session.tcl"
    session.write_text(f"read_db $::env(CHECK_ODB)\nset block [ord::get_db_block]\n{change}\nsource {CHECKS}\n")
    command = ["make", "--no-print-directory", "-C", str(ROOT), f"placement-check-{stage}-l2mc_lane",
               f"LAYOUT_CHECKS_OUT={tmp_path / 'out'}", f"PLACEMENT_CHECK_SCRIPT={session if change else CHECKS}"]
    if density:
        command.append(f"PLACEMENT_DENSITY_LIMIT={density}")
    if stage == "b0":
        command.append(f"PLACEMENT_B0_ODB={database or LANE_ODB}")
    result = subprocess.run(command, capture_output=True, text=True)
    report = tmp_path / "out" / "l2mc_lane" / stage / "placement_checks.rpt"
    return result, report.read_text() if report.is_file() else ""


def line(result, check):
    match = re.search(rf"^placement_checks: (PASS|FAIL)\s+l2mc_lane\s+\S+\s+{check}\s+(.*)$", result.stdout, re.M)
    assert match, result.stdout + result.stderr
    return match.group(1), match.group(2)


# The counts of the unchanged lane, which the changed copies are held to
@pytest.fixture(scope="module")
def lane(tmp_path_factory):
    assert LANE_ODB.is_file(), "the routed lane is missing: run make gds-l2mc_lane first"
    result, _ = run(tmp_path_factory.mktemp("lane"))
    assert result.returncode == 0, result.stdout + result.stderr
    counts = {}
    fixed = re.fullmatch(r"spares (\d+) fixed and (\d+) don't-touch of (\d+), macros 12 and 0 of 12",
                         line(result, "fixed")[1])
    assert fixed and len(set(fixed.groups())) == 1, line(result, "fixed")[1]
    counts["spares"] = int(fixed.group(1))
    ties = re.search(r"(\d+) unused spare inputs tied, 0 not$", line(result, "ties")[1])
    assert ties, line(result, "ties")[1]
    counts["tied"] = int(ties.group(1))
    scan = re.fullmatch(r"(\d+) registers \((\d+) spare\), 0 off the chains, 2 chains of (\d+)/(\d+) flops, "
                        r"0 scan enable faults", line(result, "scan")[1])
    assert scan, line(result, "scan")[1]
    counts["chains"] = (int(scan.group(3)), int(scan.group(4)))
    assert sum(counts["chains"]) == int(scan.group(1))
    counts["verdicts"] = [line(result, check)[0] for check in ("fixed", "density", "ties", "scan")]
    return counts


def test_a0_passes(lane):
    assert lane["verdicts"] == ["PASS"] * 4
    assert lane["spares"] > 0 and lane["tied"] > 0
    assert abs(lane["chains"][0] - lane["chains"][1]) <= 1


def test_unfixed_macro_fails(tmp_path):
    result, report = run(tmp_path, "[$block findInst u_mask1.g_256x64.u_macro] setPlacementStatus PLACED")
    assert result.returncode != 0
    assert line(result, "fixed")[0] == "FAIL"
    assert "u_mask1.g_256x64.u_macro PLACED" in report


def test_dense_bins_fail_at_placement_density(tmp_path):
    result, _ = run(tmp_path, density="0.60")
    assert result.returncode != 0
    assert line(result, "density")[0] == "FAIL"


def test_unfixed_spare_fails(tmp_path, lane):
    result, report = run(tmp_path, MACROS_HELD + "[$block findInst spare_00_flop0] setPlacementStatus PLACED")
    assert result.returncode != 0
    assert line(result, "fixed")[0] == "FAIL"
    spares = lane["spares"]
    assert f"spares {spares - 1} fixed and {spares} don't-touch" in line(result, "fixed")[1]
    assert "spare_00_flop0 PLACED dont_touch=1" in report


def test_cleared_dont_touch_fails(tmp_path, lane):
    result, report = run(tmp_path, MACROS_HELD + "[$block findInst spare_00_nor2x1_1] setDoNotTouch 0")
    assert result.returncode != 0
    spares = lane["spares"]
    assert f"spares {spares} fixed and {spares - 1} don't-touch" in line(result, "fixed")[1]
    assert "spare_00_nor2x1_1 FIRM dont_touch=0" in report


def test_untied_spare_input_fails(tmp_path, lane):
    change = ("set spare [$block findInst spare_00_nand2x1_0]\n$spare setDoNotTouch 0\n"
              "[$block findNet spare_00_tie] setDoNotTouch 0\n"
              "[$spare findITerm A] disconnect\n$spare setDoNotTouch 1")
    result, report = run(tmp_path, change)
    assert result.returncode != 0
    verdict, summary = line(result, "ties")
    assert verdict == "FAIL"
    assert "1 floating" in summary and f"{lane['tied'] - 1} unused spare inputs tied, 1 not" in summary
    assert "spare_00_nand2x1_0/A on no net" in report


def test_spare_input_on_a_logic_net_fails(tmp_path):
    change = ("set spare [$block findInst spare_00_nor2x1_1]\n$spare setDoNotTouch 0\n"
              "[$block findNet spare_00_tie] setDoNotTouch 0\n"
              "set pin [$spare findITerm B]\n$pin disconnect\n$pin connect [[$block findBTerm scan_en] getNet]\n"
              "$spare setDoNotTouch 1")
    result, report = run(tmp_path, change)
    verdict, summary = line(result, "ties")
    assert verdict == "FAIL"
    assert "0 floating" in summary and "1 not" in summary
    assert "spare_00_nor2x1_1/B on scan_en" in report


# The flop's successor takes its scan input from the flop's own, so the
# flop drops out of the chain with its output left idle.
FLOP_BYPASSED = """
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    set next ""
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
      if { [[$load getMTerm] getName] eq "SI" } {
        set next $load
      }
    }
    if { $next ne "" } {
      set chain_net [[$inst findITerm SI] getNet]
      $next disconnect
      $next connect $chain_net
      puts "session: [$inst getName] bypassed"
      break
    }
  }
}
"""


def test_flop_off_its_chain_fails(tmp_path, lane):
    result, report = run(tmp_path, FLOP_BYPASSED)
    assert result.returncode != 0
    verdict, summary = line(result, "scan")
    assert verdict == "FAIL"
    assert "1 off the chains" in summary
    shorter = [f"chain {index}: {length - 1} flops, flush {length}" for index, length in enumerate(lane["chains"])]
    assert any(text in report for text in shorter), report


# Five hundred movable cells (some 40 um2) stacked on one spot of the pin channel between u_ip0
# and u_ip1.
CHANNEL_PACKED = """
set units [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if { $moved < 500 && [[$inst getMaster] getType] eq "CORE" && ![$inst isFixed] } {
    $inst setLocation [expr { 41 * $units }] [expr { 80 * $units }]
    incr moved
  }
}
"""


def test_packed_channel_fails(tmp_path):
    result, report = run(tmp_path, CHANNEL_PACKED, density=LOOSE_DENSITY)
    assert result.returncode != 0
    verdict, summary = line(result, "density")
    assert verdict == "FAIL"
    assert re.search(r"in u_ip0\S* to u_ip1", report.split("bins over the limit")[1].splitlines()[1])


def test_b0_kept_fixed_list_passes(tmp_path):
    result, report = run(tmp_path, MACROS_HELD, stage="b0", density=LOOSE_DENSITY)
    assert result.returncode == 0, result.stdout + result.stderr
    assert re.search(r"\d+ listed in A0, 0 changed, 12 gained", line(result, "fixed")[1])
    assert "u_ip0.g_256x128.u_macro don't-touch" in report


def test_b0_moved_spare_fails(tmp_path):
    change = MACROS_HELD + ("set spare [$block findInst spare_00_flop1]\n$spare setPlacementStatus PLACED\n"
                            "lassign [$spare getLocation] x y\n$spare setLocation [expr { $x + 54 }] $y\n"
                            "$spare setPlacementStatus FIRM")
    result, report = run(tmp_path, change, stage="b0", density=LOOSE_DENSITY)
    assert result.returncode != 0
    assert "1 changed" in line(result, "fixed")[1]
    moved = re.search(r"spare_00_flop1 moved from \((\d+) (\d+)\) R0 to \((\d+) (\d+)\) R0", report)
    assert moved, report
    x, y, new_x, new_y = map(int, moved.groups())
    assert (new_x - x, new_y) == (54, y)


def test_missing_database_fails(tmp_path):
    result, _ = run(tmp_path, stage="b0", database=tmp_path / "missing.odb")
    assert result.returncode != 0
    assert "no database at" in result.stdout
    assert "the checks did not all run" in result.stdout
