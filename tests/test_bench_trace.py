# ---------------------------------------------------------------------------
# test_bench_trace.py : bench traces against the reference model
# ---------------------------------------------------------------------------
import os
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import l2mc_model as m  # noqa: E402

BUILD = ROOT / "build" / "bench" / "trace"
RUNS = ["relocation", "full", "ecc", "alias", "duplicates", "vlan", "resets", "registers"]
PACKAGES = ["rtl/l2mc_tables_pkg.sv", "rtl/l2mc_pkg.sv"]
BENCH = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv",
         "tb/l2mc_tb_pkg.sv", "tb/l2mc_tb.sv"]
CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# ===========================================================================
# Build
# ===========================================================================


def sources():
    rtl = [str(path.relative_to(ROOT)) for path in sorted((ROOT / "rtl").glob("*.sv"))]
    cells = str(pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / CELLS)
    return PACKAGES + [path for path in rtl if path not in PACKAGES] + [cells] + BENCH


@pytest.fixture(scope="session")
def bench():
    program = BUILD / "bench"
    files = sources()
    newest = max((ROOT / path).stat().st_mtime for path in files)
    if not program.exists() or program.stat().st_mtime < newest:
        BUILD.mkdir(parents=True, exist_ok=True)
        command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "--x-initial", "unique", "--x-assign", "unique", "--top-module", "l2mc_tb", "-o", "bench",
                   "--Mdir", str(BUILD), "-j", "4", "--output-groups", "4", "--output-split-cfuncs", "1000",
                   "-CFLAGS", "-O1", *files]
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        (BUILD / "build.log").write_text(done.stdout + done.stderr)
        assert done.returncode == 0, f"the bench does not build; see {BUILD / 'build.log'}"
    return program

# ===========================================================================
# Replay
# ===========================================================================


def fields(line):
    return dict(re.findall(r"(\w+)=(\w+)", line))


class Replay:
    """Replays the commands of a trace and judges every lookup and result code."""

    def __init__(self):
        self.model = m.Model()
        self.states = {0: self.model.copy()}
        self.codes = {}
        self.cut = set()
        self.lookups = 0
        self.commands = 0

    def command(self, f):
        version = int(f["version"])
        self.model.inject = int(f["inject"], 16)
        self.codes[version] = self.model.command(int(f["op"]), int(f["way"]), int(f["update"]),
                                                 int(f["index"], 16), int(f["data0"], 16), int(f["data1"], 16))
        self.states[version] = self.model.copy()

    def core_reset(self, f):
        version = int(f["version"])
        self.cut.update(v for v in self.codes if v not in self.checked)
        self.model.core_reset()
        self.states[version] = self.model.copy()

    def status(self, f):
        version = int(f["version"])
        result = int(f["result"])
        self.checked.add(version)
        self.commands += 1
        if version in self.cut and result == m.RESULT_ABORTED:
            return
        if version in self.register_reset and result == m.RESULT_NONE:
            return
        assert result == self.codes[version], f"command {version}: result {result}, model {self.codes[version]}"

    def lookup(self, f):
        version = int(f["version"])
        request = int(f["request"], 16)
        result = int(f["result"], 16)
        after = self.states[version]
        words = [m.lookup(request, after, after, after).word]
        if int(f["racing"]) and version - 1 in self.states:
            old = self.states[version - 1]
            words += [m.lookup(request, old, old, old).word, m.lookup(request, after, old, after).word,
                      m.lookup(request, old, after, after).word]
        self.lookups += 1
        assert result in words, (f"lane {f['lane']} version {version}: request {request:017x} gave "
                                 f"{m.result_fields(result)}, model {m.result_fields(words[0])}")

    def run(self, lines):
        self.checked = set()
        self.register_reset = set()
        for line in lines:
            if not line.startswith("TRACE "):
                continue
            kind = line.split()[1]
            f = fields(line)
            if kind == "cmd":
                self.command(f)
            elif kind == "status":
                self.status(f)
            elif kind == "core_reset":
                self.core_reset(f)
            elif kind == "axi_reset":
                self.register_reset.update(v for v in self.codes if v not in self.checked)
            elif kind == "lookup":
                self.lookup(f)

# ===========================================================================
# Tests
# ===========================================================================


@pytest.mark.parametrize("run", RUNS)
def test_trace_matches_model(bench, run):
    done = subprocess.run([str(bench), f"+test={run}", "+trace", "+period_ns=0.833"], cwd=ROOT,
                          capture_output=True, text=True, timeout=900)
    log = BUILD / f"run.{run}.log"
    log.write_text(done.stdout + done.stderr)
    lines = done.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    assert verdicts == ["BENCH PASS"], f"run {run}: {verdicts}; see {log}"
    replay = Replay()
    replay.run(lines)
    assert replay.lookups > 1000 and replay.commands > 5, f"run {run}: too little traced"
    print(f"run {run}: {replay.lookups} lookups and {replay.commands} commands agree with the model")
