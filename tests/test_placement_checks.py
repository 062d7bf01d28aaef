# ---------------------------------------------------------------------------
# test_placement_checks.py : placement checks on A0 and on changed copies
# ---------------------------------------------------------------------------

# Each case loads the routed lane, changes it in memory and runs the checks
# through the make target, with the same settings as the real run.

import os
import re
import subprocess
from pathlib import Path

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


def test_a0_passes(tmp_path):
    assert LANE_ODB.is_file(), "the routed lane is missing: run make gds-l2mc_lane first"
    result, _ = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    verdict, summary = line(result, "fixed")
    assert verdict == "PASS"
    assert "spares 541 fixed and 541 don't-touch of 541, macros 12 and 0 of 12" in summary
    assert line(result, "density")[0] == "PASS"
    assert line(result, "ties")[0] == "PASS"
    assert line(result, "scan") == ("PASS", "5255 registers (64 spare), 0 off the chains, "
                                    "2 chains of 2628/2627 flops, 0 scan enable faults")


def test_unfixed_macro_fails(tmp_path):
    result, report = run(tmp_path, "[$block findInst u_mask1.g_256x64.u_macro] setPlacementStatus PLACED")
    assert result.returncode != 0
    assert line(result, "fixed")[0] == "FAIL"
    assert "u_mask1.g_256x64.u_macro PLACED" in report


def test_dense_bins_fail_at_placement_density(tmp_path):
    result, _ = run(tmp_path, density="0.60")
    assert result.returncode != 0
    assert line(result, "density")[0] == "FAIL"


def test_unfixed_spare_fails(tmp_path):
    result, report = run(tmp_path, MACROS_HELD + "[$block findInst spare_00_flop0] setPlacementStatus PLACED")
    assert result.returncode != 0
    assert line(result, "fixed")[0] == "FAIL"
    assert "spares 540 fixed and 541 don't-touch" in line(result, "fixed")[1]
    assert "spare_00_flop0 PLACED dont_touch=1" in report


def test_cleared_dont_touch_fails(tmp_path):
    result, report = run(tmp_path, MACROS_HELD + "[$block findInst spare_00_nor2x1_1] setDoNotTouch 0")
    assert result.returncode != 0
    assert "spares 541 fixed and 540 don't-touch" in line(result, "fixed")[1]
    assert "spare_00_nor2x1_1 FIRM dont_touch=0" in report


def test_untied_spare_input_fails(tmp_path):
    change = ("set spare [$block findInst spare_00_nand2x1_0]\n$spare setDoNotTouch 0\n"
              "[$block findNet spare_00_tie] setDoNotTouch 0\n"
              "[$spare findITerm A] disconnect\n$spare setDoNotTouch 1")
    result, report = run(tmp_path, change)
    assert result.returncode != 0
    verdict, summary = line(result, "ties")
    assert verdict == "FAIL"
    assert "1 floating" in summary and "1017 unused spare inputs tied, 1 not" in summary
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


def test_flop_off_its_chain_fails(tmp_path):
    result, report = run(tmp_path, FLOP_BYPASSED)
    assert result.returncode != 0
    verdict, summary = line(result, "scan")
    assert verdict == "FAIL"
    assert "1 off the chains" in summary
    assert re.search(r"chain [01]: 262[67] flops, flush 262[78]", report)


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
    assert "5547 listed in A0, 0 changed, 12 gained" in line(result, "fixed")[1]
    assert "u_ip0.g_256x128.u_macro don't-touch" in report


def test_b0_moved_spare_fails(tmp_path):
    change = MACROS_HELD + ("set spare [$block findInst spare_00_flop1]\n$spare setPlacementStatus PLACED\n"
                            "lassign [$spare getLocation] x y\n$spare setLocation [expr { $x + 54 }] $y\n"
                            "$spare setPlacementStatus FIRM")
    result, report = run(tmp_path, change, stage="b0", density=LOOSE_DENSITY)
    assert result.returncode != 0
    assert "1 changed" in line(result, "fixed")[1]
    assert "spare_00_flop1 moved from (93258 30240) R0 to (93312 30240) R0" in report


def test_missing_database_fails(tmp_path):
    result, _ = run(tmp_path, stage="b0", database=tmp_path / "missing.odb")
    assert result.returncode != 0
    assert "no database at" in result.stdout
    assert "the checks did not all run" in result.stdout
