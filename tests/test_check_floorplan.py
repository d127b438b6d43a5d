"""The floorplan check passes a sound placed block and fails one with a fault of each kind."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_floorplan"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def run_check(case, *options):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--def", str(CASES / f"{case}.def"),
               "--plan", str(CASES / "plan.json"), "--config", str(CASES / f"{case}.mk"), "--lef-dir", str(LEF_DIR),
               *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_sound_block_passes():
    result = run_check("good")
    assert result.returncode == 0, result.stdout


def test_faulty_block_fails():
    result = run_check("bad")
    assert result.returncode == 1
    failed = {line.split(":")[0] for line in result.stdout.splitlines() if line.startswith("FAIL ")}
    assert failed == {
        "FAIL halos",
        "FAIL keep-outs",
        "FAIL orientation u_engine/u_tmax/u_macro",
        "FAIL pin sides",
        "FAIL routing layer setting",
        "FAIL signal layers",
        "FAIL scan flops",
    }


def test_utilization_ceiling():
    result = run_check("good", "--ceiling", "1.0")
    assert result.returncode == 0, result.stdout
    assert "PASS utilization ceiling" in result.stdout
    result = run_check("good", "--ceiling", "0.0005")
    assert result.returncode == 1
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    assert len(failed) == 1 and failed[0].startswith("FAIL utilization ceiling"), result.stdout


def test_utilization_only_judges_the_ceiling():
    result = run_check("bad", "--utilization-only", "--ceiling", "1.0")
    assert result.returncode == 0, result.stdout
    result = run_check("bad", "--utilization-only", "--ceiling", "0.0005")
    assert result.returncode == 1
    assert [line.split(":")[0] for line in result.stdout.splitlines() if line.startswith("FAIL ")] == \
        ["FAIL utilization ceiling"]
