"""The floorplan check passes a sound placed block and fails one with a fault of each kind."""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_floorplan"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def run_check(case, *options, design=None):
    command = [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
               "--def", str(design or CASES / f"{case}.def"), "--plan", str(CASES / "plan.json"),
               "--config", str(CASES / f"{case}.mk"), "--lef-dir", str(LEF_DIR), *options]
    return subprocess.run(command, capture_output=True, text=True)


# A spare island of the sound block: a flop and its tie cell
SPARES = """\
    - spare_0_0_dff_0 {flop} + FIXED ( 24000 50000 ) N ;
    - spare_0_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 25080 50000 ) N ;
"""


def with_spares(tmp_path, flop="DFFHQNx1_ASAP7_75t_L"):
    text = (CASES / "good.def").read_text()
    text = text.replace("COMPONENTS 5 ;", "COMPONENTS 7 ;")
    text = text.replace("END COMPONENTS", SPARES.format(flop=flop) + "END COMPONENTS")
    path = tmp_path / "spares.def"
    path.write_text(text)
    return path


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


def test_spares_count_in_the_utilization(tmp_path):
    # The sound block takes 0.063% of its free area, and 0.082% with the spare island.
    result = run_check("good", "--utilization-only", "--ceiling", "0.0007")
    assert result.returncode == 0, result.stdout
    result = run_check("good", "--utilization-only", "--ceiling", "0.0007", design=with_spares(tmp_path))
    assert result.returncode == 1, result.stdout
    assert "NOTE spare cells: 2 cells of 0.3 um2, counted in the utilization" in result.stdout
    assert [line.split(":")[0] for line in result.stdout.splitlines() if line.startswith("FAIL ")] == \
        ["FAIL utilization ceiling"]


def test_spare_flops_stay_plain(tmp_path):
    result = run_check("good", design=with_spares(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "PASS spare flops: 1 plain spare flops, 0 spare scan flops" in result.stdout
    # A spare scan flop is also a scan flop on no chain.
    result = run_check("good", design=with_spares(tmp_path, flop="SDFHx1_ASAP7_75t_L"))
    assert result.returncode == 1
    assert [line.split(":")[0] for line in result.stdout.splitlines() if line.startswith("FAIL ")] == \
        ["FAIL spare flops", "FAIL scan chains"]
