"""The loop distance table sorts paths into the loop's stages, flags longer stages with less slack and
refuses what it cannot read."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import loop_distances  # noqa: E402

HEADER = "startpoint\tendpoint\tslack_ps\tstart_x\tstart_y\tend_x\tend_y\tdistance_um\tstart_clock\tend_clock\tsearch\n"

# One path of each stage, with its distance (um) and slack (ps)
STAGE_PATHS = {
    "Issue: pyramid address from the scheduler and intake":
        ("u_engine/u_scheduler/table_id[0]$_DFFE_PP_/QN", "u_engine/bank_rd_row[3]$_DFFE_PP_/D", 60.0, 150.0),
    "Issue: macro addresses and enables":
        ("u_engine/id_0[1]$_DFFE_PP_/QN", "u_engine/u_tmax/u_macro/raddr_in[1]", 90.0, 300.0),
    "Issue: cycle 1 registers":
        ("u_engine/valid_0$_DFF_P_/QN", "u_engine/u_queue/top_position[2]$_DFFE_PP_/D", 40.0, 200.0),
    "Read: bank macros to node word":
        ("u_banks/u_bank_2/u_macro/rd_out[5]", "u_banks/bank_rd_word[5]$_DFFE_PP_/D", 70.0, 400.0),
    "Read: bank mux select to node word":
        ("u_banks/read_bank_1[0]$_DFF_P_/QN", "u_banks/bank_rd_word[5]$_DFFE_PP_/D", 50.0, 210.0),
    "Read: ray state, t-max and queue macros":
        ("u_engine/u_queue/u_queue_1/u_macro/rdata_out[3]", "u_engine/tag_2[9]$_DFFE_PP_/D", 95.0, 52.0),
    "Read: cycle 1 to cycle 2 registers":
        ("u_engine/new_1$_DFFE_PP_/QN", "u_engine/state_2[7]$_DFFE_PP_/D", 110.0, 120.0),
    "Operands":
        ("u_engine/state_2[60]$_DFFE_PP_/QN", "u_engine/u_clip/lane_min_3[1][4]$_DFFE_PP_/D", 64.0, 97.0),
    "Multiply 1":
        ("u_engine/u_clip/lane_min_3[1][4]$_DFFE_PP_/QN",
         "u_engine/u_clip/slab_crossing[1].u_slab/u_min_mul/product_low[23]$_DFFE_PP_/D", 17.5, 19.5),
    "Multiply and scale":
        ("u_engine/u_clip/axis_crossing[0].u_axis/u_mul/product_low[3]$_DFFE_PP_/QN",
         "u_engine/u_clip/axis_crossing[0].u_axis/midline_exit[1]$_DFFE_PP_/D", 30.0, 22.5),
    "Intervals":
        ("u_engine/u_clip/axis_crossing[1].u_axis/midline_exit[1]$_DFFE_PP_/QN",
         "u_engine/u_clip/u_child_1/exit[2]$_DFFE_PP_/D", 33.3, 18.3),
    "Select":
        ("u_engine/u_clip/u_child_0/entry[3]$_DFFE_PP_/QN", "u_engine/u_clip/out_order[1]$_DFFE_PP_/D", 45.0, 108.0),
    "Next: queue write":
        ("u_engine/u_clip/out_tag[87]$_DFFE_PP_/QN", "u_engine/u_queue/u_queue_0/u_macro/wdata_in[0]", 78.0, 190.0),
    "Next: next address":
        ("u_engine/u_clip/out_count[1]$_DFFE_PP_/QN", "u_engine/bank_rd_row[7]$_DFFE_PP_/D", 120.0, 122.0),
    "Next: write-back, scheduler and leaf records":
        ("u_engine/u_clip/out_tag[98]$_DFFE_PP_/QN", "u_engine/write_position[51]$_DFFE_PP_/D", 115.0, 24.0),
}

OUTSIDE_PATHS = {
    "scan chains": ("u_engine/u_clip/out_tag[3]$_DFFE_PP_/QN", "u_engine/u_clip/out_tag[4]$_DFFE_PP_/SI", 10.0, 300.0),
    "port in": ("ray_valid", "u_intake/port_ray[1]$_DFFE_PP_/D", 190.0, 130.0),
    "bank writes":
        ("u_banks/u_buffer_0/read_pointer[1]$_DFFE_PP_/QN", "u_banks/u_bank_0/u_macro/wd_in[3]", 100.0, 240.0),
}


def line(start, end, distance, slack, search="endpoint"):
    locations = f"10.000\t20.000\t{10 + distance:.3f}\t20.000\t{distance:.3f}"
    return f"{start}\t{end}\t{slack:.1f}\t{locations}\tcore_clk\tcore_clk\t{search}\n"


def body(changes=None):
    text = ""
    for stage, (start, end, distance, slack) in {**STAGE_PATHS, **OUTSIDE_PATHS}.items():
        distance, slack = (changes or {}).get(stage, (distance, slack))
        text += line(start, end, distance, slack, "macro" if "/u_macro/rd" in start else "endpoint")
    return text


def run(tmp_path, reference, derivative, *options):
    paths = []
    for label, text in (("c", reference), ("wide", derivative)):
        path = tmp_path / f"{label}.tsv"
        path.write_text(HEADER + text)
        paths.append(f"{label}={path}")
    command = [sys.executable, str(ROOT / "scripts" / "loop_distances.py"), *paths, *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_stages_of_known_paths():
    for stage, (start, end, _, _) in {**STAGE_PATHS, **OUTSIDE_PATHS}.items():
        assert loop_distances.stage(start, end, "core_clk", "core_clk") == stage, (start, end)


def test_unknown_clip_register_has_no_stage():
    with pytest.raises(ValueError, match="no stage"):
        loop_distances.stage("u_engine/u_clip/held_new[0]$_DFF_P_/QN", "u_engine/u_clip/u_sort/rank[1]$_DFF_P_/D",
                             "core_clk", "core_clk")


def test_same_layout_passes(tmp_path):
    result = run(tmp_path, body(), body(), "--fail-on-worse")
    assert result.returncode == 0, result.stderr
    assert "longer with less slack" not in result.stdout


def test_longer_stage_with_less_slack_fails(tmp_path):
    result = run(tmp_path, body(), body({"Operands": (80.0, 90.0)}), "--fail-on-worse")
    assert result.returncode == 1, result.stderr
    rows = [row.split("\n     - ") for row in result.stdout.split("   * - ")[2:]]
    operands = [row for row in rows if row[0] == "Operands"][0]
    assert operands[1:10] == ["64.0", "97.0", "97.0", "64.0", "80.0", "90.0", "90.0", "80.0", "longer with less slack"]
    assert "longer with less slack, Operands in wide" in result.stderr


def test_flag_without_option_only_reports(tmp_path):
    result = run(tmp_path, body(), body({"Operands": (80.0, 90.0)}))
    assert result.returncode == 0
    assert "longer with less slack" in result.stdout


def test_longer_stage_with_more_slack_passes(tmp_path):
    result = run(tmp_path, body(), body({"Operands": (80.0, 120.0), "Select": (30.0, 50.0)}), "--fail-on-worse")
    assert result.returncode == 0, result.stderr


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, body(), body() + "u_engine/a/QN\tu_engine/b/D\tnot a number\n")
    assert result.returncode == 2
    assert "cannot parse" in result.stderr


def test_distance_off_the_pin_locations_fails(tmp_path):
    start, end, _, _ = STAGE_PATHS["Select"]
    sound = line(start, end, 45.0, 108.0)
    doctored = body().replace(sound, sound.replace("\t45.000\t", "\t4.500\t"))
    result = run(tmp_path, body(), doctored)
    assert result.returncode == 2
    assert "does not match" in result.stderr


def test_unclassified_path_fails(tmp_path):
    extra = line("u_engine/u_clip/held_new[0]$_DFF_P_/QN", "u_engine/u_clip/u_sort/rank[1]$_DFF_P_/D", 5.0, 100.0)
    result = run(tmp_path, body(), body() + extra)
    assert result.returncode == 2
    assert "no stage" in result.stderr


def test_missing_stage_fails(tmp_path):
    start, end, distance, slack = STAGE_PATHS["Intervals"]
    result = run(tmp_path, body(), body().replace(line(start, end, distance, slack), ""))
    assert result.returncode == 2
    assert "no paths in Intervals" in result.stderr
