"""The step stall table passes runs with a passing bench and whole STALLS lines, and fails the rest."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def stall_lines(no_step=30, leaf_link=20, in_flight=10, able=0, unknown=0):
    return [f"STALLS lanes 4 depth 48 cycles 2000 traversing 900 no_step {no_step}",
            f"STALLS cause leaf_link {leaf_link}", f"STALLS cause in_flight {in_flight}",
            f"STALLS cause able {able}", f"STALLS cause unknown {unknown}"]


def report(tmp_path, logs):
    paths = []
    for name, lines in logs.items():
        path = tmp_path / f"{name}.log"
        path.write_text("\n".join(lines) + "\n")
        paths.append(str(path))
    output = tmp_path / "stalls.rst"
    command = [sys.executable, str(ROOT / "scripts" / "step_stalls.py"), *paths, "-o", str(output)]
    return subprocess.run(command, capture_output=True, text=True), output


def test_passing_runs_give_a_table(tmp_path):
    result, output = report(tmp_path, {
        "workload": ["case workload: 576 beats", "BENCH PASS", *stall_lines()],
        "stall": ["BENCH PASS", *stall_lines(no_step=0, leaf_link=0, in_flight=0)],
    })
    assert result.returncode == 0, result.stdout
    table = output.read_text()
    assert "Step stalls at 4 lanes and leaf FIFO depth 48" in table
    rows = [line.split() for line in table.splitlines()]
    assert ["workload", "2000", "900", "30", "20", "10", "0", "0"] in rows
    assert ["stall", "2000", "900", "0", "0", "0", "0", "0"] in rows


def test_log_without_stall_lines_fails(tmp_path):
    result, _ = report(tmp_path, {"workload": ["BENCH PASS", *stall_lines()], "levels": ["BENCH PASS"]})
    assert result.returncode == 1
    assert "levels.log: 0 STALLS total lines, 1 expected" in result.stdout


def test_failed_bench_fails(tmp_path):
    result, _ = report(tmp_path, {"hits": ["ERROR hits: record lost (cycle 40)", "BENCH FAIL (1 errors)",
                                           *stall_lines()]})
    assert result.returncode == 1
    assert "hits.log: the bench did not pass" in result.stdout


def test_causes_must_cover_the_cycles_without_a_step(tmp_path):
    result, _ = report(tmp_path, {"workload": ["BENCH PASS", *stall_lines(no_step=31)]})
    assert result.returncode == 1
    assert "causes add up to 30 of 31" in result.stdout


def test_nine_able_without_a_step_fails(tmp_path):
    result, _ = report(tmp_path, {"workload": ["BENCH PASS", *stall_lines(no_step=31, able=1)]})
    assert result.returncode == 1
    assert "1 cycles with nine rays able to step and no step issued" in result.stdout
