"""The revision comparison passes a pair whose north pins moved with the edge, and fails a bad pair."""

import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "compare_revisions"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def results_folder(base, case):
    # The small cases stand for every stage's DEF of a revision.
    folder = base / case
    folder.mkdir()
    for stage in ("2_floorplan", "3_place", "6_final"):
        shutil.copy(CASES / f"{case}.def", folder / f"{stage}.def")
    return folder


def compare(tmp_path, case_b):
    out = tmp_path / "comparison.rst"
    command = [sys.executable, str(ROOT / "scripts" / "compare_revisions.py"), str(results_folder(tmp_path, "a")),
               str(results_folder(tmp_path, case_b)), "--lef-dir", str(LEF_DIR), "--source", "test", "-o", str(out)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, out.read_text() if out.exists() else ""


def test_shorter_outline_passes(tmp_path):
    result, report = compare(tmp_path, "b")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "The comparison passes" in report
    assert "moved by -5.400 um in y" in report
    # 206 rows of 35.964 um less the regfile with its halo, against 186 rows
    assert "   * - Free area (um2)\n     - 1,604.8\n     - 1,410.6\n" in report


def test_moved_west_pin_and_north_order_fail(tmp_path):
    result, report = compare(tmp_path, "b_bad")
    assert result.returncode == 1
    assert "west pins of the ray_* group moved, such as ray_valid by (+0.000, +0.240) um" in result.stdout
    assert "north order of the disp_* pins differs" in result.stdout
    assert "The comparison **fails**" in report


def test_missing_layout_fails(tmp_path):
    folder = results_folder(tmp_path, "b")
    (folder / "3_place.def").unlink()
    command = [sys.executable, str(ROOT / "scripts" / "compare_revisions.py"), str(folder), str(folder),
               "--lef-dir", str(LEF_DIR), "-o", str(tmp_path / "out.rst")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode != 0
    assert "3_place.def" in result.stderr
