"""Reference model against hand-written cases and against a traced testbench run."""

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import pfb_model  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.txt"))
BUILD = ROOT / "build" / "tb_model"
KIT_CELLS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / \
    "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


@pytest.mark.parametrize("path", CASES, ids=lambda p: p.stem)
def test_case(path):
    trace = pfb_model.parse(path.read_text().splitlines())
    assert trace.cells and trace.counters
    assert pfb_model.compare(trace) == []


def test_overflow():
    # Every slot of bank 0 is fetched at once and all returns come back to back much later.
    trace = pfb_model.Trace(t0=0, latency=480)
    for t in range(8, 1200, 8):
        trace.decisions.append((t, t << 8))
        trace.transfers.append((t + 3, 0, t % 2048))
    waiting = list(range(8, 1200, 8))
    for edge in range(700, 800):
        live = [t for t in waiting if t + 3 < edge and t + 479 > edge + 12]
        if live:
            waiting.remove(live[0])
            trace.returns.append((edge, live[0] % 2048, live[0]))
    trace.end = 1800
    cells, counters = pfb_model.run(trace)
    assert counters["ret_overflow"] > 0
    outcome = counters["ret_written"] + counters["ret_late"] + counters["ret_stale"] + counters["ret_overflow"]
    assert outcome == len(trace.returns)
    assert sum(not c.error for c in cells) == counters["ret_written"]
    assert all(c.data == c.desc >> 8 for c in cells if not c.error)


def test_wrong_expectation_fails():
    # The comparison must see a wrong cell and a wrong counter.
    trace = pfb_model.parse((ROOT / "tests" / "cases" / "basic.txt").read_text().splitlines())
    trace.cells[0] = pfb_model.Cell(trace.cells[0].edge, False, trace.cells[0].desc, 0xabd)
    trace.counters["ret_late"] = 1
    assert len(pfb_model.compare(trace)) == 2


def bench_binary():
    sources = [ROOT / "tb" / "pfb_tb_pkg.sv", ROOT / "tb" / "pfb_tb.sv"]
    sources += sorted((ROOT / "rtl").glob("*.sv")) + sorted((ROOT / "tb" / "macros").glob("*.sv"))
    binary = BUILD / "obj_dir" / "pfb_tb"
    watched = sources + [ROOT / "tb" / "pfb_tb_runs.svh"]
    if binary.exists() and binary.stat().st_mtime > max(p.stat().st_mtime for p in watched):
        return binary
    BUILD.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top", "pfb_tb", "-j", "4",
               "--Mdir", str(BUILD / "obj_dir"), "-o", "pfb_tb", f"-I{ROOT / 'tb'}"]
    command += [str(p) for p in sources] + [str(KIT_CELLS)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return binary


def test_bench_trace():
    binary = bench_binary()
    result = subprocess.run([str(binary), "+test=trace", "+seed=3", "+trace", "+period_ns=0.909"],
                            cwd=ROOT, capture_output=True, text=True, timeout=300)
    lines = result.stdout.splitlines()
    trace = pfb_model.parse(lines)
    assert len(trace.cells) > 500
    assert len(trace.counters) == 12, "the bench printed no counters"
    problems = pfb_model.compare(trace) + pfb_model.dram_violations(trace)

    # the bench's own scoreboard must reach the same verdict on cells and counters
    bench_errors = [line for line in lines if line.startswith("ERROR") and
                    ("cell" in line or "CNT_" in line)]
    assert bool(problems) == bool(bench_errors), "\n".join((problems + bench_errors)[:20])
    assert problems == [], "\n".join(problems[:20])
