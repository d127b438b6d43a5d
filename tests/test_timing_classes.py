"""The path-class table sorts endpoints into the step loop's classes and refuses what it cannot read."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import timing_classes  # noqa: E402

HEADER = "check\tslack_ps\tstart_clock\tend_clock\tstartpoint\tendpoint\n"


def test_classes_of_known_paths():
    cases = {
        ("ray_valid", "u_intake/port_ray[1]$_DFFE_PP_", "core_clk", "core_clk"): "port in",
        ("u_clocking/phase_q$_DFF_P_", "csr_phase", "core_clk", "core_clk"): "port out",
        ("u_regs/rdata_q[0]$_DFFE_PP_", "u_regs/rdata_q[6]$_DFFE_PP_", "cfg_clk", "cfg_clk"): "cfg_clk",
        ("u_banks/u_bank_0/u_macro", "u_banks/bank_rd_word[3]$_DFFE_PP_", "core_clk", "core_clk"): "bank read",
        ("u_intake/u_reciprocal/stage_divisor[1][0]$_DFF_P_", "u_intake/u_reciprocal/stage_state[2][1]$_DFF_P_",
         "core_clk", "core_clk"): "reciprocal stages",
        ("u_engine/u_clip/u_child_1/entry[11]$_DFFE_PP_", "u_engine/u_clip/out_entry[3]$_DFFE_PP_",
         "core_clk", "core_clk"): "sort and select",
        ("u_engine/u_clip/lane_min_3[1][2]$_DFFE_PP_", "u_engine/u_clip/slab_crossing[1].u_slab/exit[2]$_DFFE_PP_",
         "core_clk", "core_clk"): "clip array rounding and slab crossing",
        ("u_engine/u_queue/top_position[2]$_DFFE_PP_", "u_engine/tag_2[9]$_DFFE_PP_", "core_clk", "core_clk"):
            "queue and next address",
        ("u_builder/depth_2[1]$_DFFE_PP_", "u_builder/write_data[334]$_DFFE_PP_", "core_clk", "core_clk"):
            "pyramid builder",
        ("u_intake/buffer_error[1][1]$_DFFE_PP_", "u_engine/u_scheduler/credit[5]$_DFF_P_", "core_clk", "core_clk"):
            "intake, scheduler and counters",
    }
    for (start, end, start_clock, end_clock), expected in cases.items():
        assert timing_classes.classify(start, end, start_clock, end_clock) == expected, (start, end)


def run(tmp_path, body):
    table = tmp_path / "paths.tsv"
    table.write_text(HEADER + body)
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "timing_classes.py"), f"SS={table}"],
                          capture_output=True, text=True)


def test_table_counts_failing_endpoints(tmp_path):
    result = run(tmp_path, "setup\t-12.5\tcore_clk\tcore_clk\tu_builder/a/QN\tu_builder/b/D\n"
                           "setup\t4.0\tcore_clk\tcore_clk\tu_builder/c/QN\tu_builder/d/D\n"
                           "hold\t3.0\tcore_clk\tcore_clk\tray_valid\tu_intake/e/D\n")
    assert result.returncode == 0, result.stderr
    rows = [row.split("\n     - ") for row in result.stdout.split("   * - ")[2:]]
    builder = [row for row in rows if row[0] == "SS setup" and row[1] == "pyramid builder"][0]
    assert builder[2:6] == ["1", "2", "-12.5", "-12.5"]
    hold = [row for row in rows if row[0] == "SS hold" and row[1] == "all"][0]
    assert hold[2] == "0" and hold[4] == "3.0"


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, "setup\tnot a number\n")
    assert result.returncode != 0
    assert "cannot parse" in result.stderr
