"""The views read-back passes the views of a small block and fails each faulty copy of them."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "views"
sys.path.insert(0, str(ROOT / "scripts"))

import check_views  # noqa: E402

BLOCK = {"VIEW_TOP": "view_case", "VIEW_DESIGN": CASE / "view_case.def", "VIEW_PARASITICS": "",
         "FUNC_SDC": CASE / "view_case.sdc", "VIEW_MODES": CASE / "view_case.sdc", "VIEW_MACROS": "",
         "VIEW_CHECK_FILES": "view_case.v", "VIEW_CHECK_GDS": "view_case.gds"}


def make(*targets, **variables):
    command = ["make", "--no-print-directory", *targets]
    command += [f"{name}={value}" for name, value in {**BLOCK, **variables}.items()]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True)


def write_gds(folder, skip=()):
    """A layout of the small block: its outline and a label at the centre of each pin of its abstract."""
    import klayout.db as kdb

    lef = (folder / "view_case.lef").read_text()
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("view_case")
    cell.shapes(layout.layer(235, 0)).insert(kdb.DBox(0, 0, width, height))
    labels = layout.layer(40, 2)
    for name, x1, y1, x2, y2 in re.findall(r"PIN (\S+)\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lef, re.S):
        if name not in skip:
            x, y = (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2
            cell.shapes(labels).insert(kdb.DText(name, kdb.DTrans(x, y)))
    layout.write(str(folder / "view_case.gds"))


def write_views(folder, design):
    targets = [f"{folder}/view_case_{corner}.{kind}" for corner in ("slow", "fast") for kind in ("lib", "sdc")]
    targets.append(f"{folder}/view_case.lef")
    result = make(*targets, VIEW_DIR=folder, VIEW_DESIGN=design)
    assert result.returncode == 0, result.stdout + result.stderr
    shutil.copy(CASE / "view_case.v", folder)
    write_gds(folder)
    return folder


@pytest.fixture(scope="module")
def views(tmp_path_factory):
    return write_views(tmp_path_factory.mktemp("views"), CASE / "view_case.def")


# The same block 2 um shorter, as revision B is to revision A
SHORTER = [("DIEAREA ( 0 0 ) ( 20000 20000 )", "DIEAREA ( 0 0 ) ( 20000 18000 )"),
           ("PLACED ( 12024 20000 )", "PLACED ( 12024 18000 )"),
           ("( -800 -9000 ) ( 800 9000 )", "( -800 -8000 ) ( 800 8000 )"),
           ("FIXED ( 5000 10000 )", "FIXED ( 5000 9000 )"),
           ("FIXED ( 15000 10000 )", "FIXED ( 15000 9000 )"),
           ("( 5000 1000 ) ( 5000 19000 )", "( 5000 1000 ) ( 5000 17000 )"),
           ("( 15000 1000 ) ( 15000 19000 )", "( 15000 1000 ) ( 15000 17000 )")]


def shorter_views(tmp_path, extra=()):
    text = (CASE / "view_case.def").read_text()
    for old, new in [*SHORTER, *extra]:
        assert old in text
        text = text.replace(old, new)
    design = tmp_path / "view_case_b.def"
    design.write_text(text)
    folder = tmp_path / "views_b"
    folder.mkdir()
    return write_views(folder, design), design


def faulty_copy(views, tmp_path, name, change):
    folder = tmp_path / "views"
    shutil.copytree(views, folder)
    path = folder / name
    text = path.read_text()
    changed = change(text)
    assert changed != text
    path.write_text(changed)
    return folder


def check(folder, **variables):
    result = make("views-check", VIEW_DIR=folder, VIEW_CHECK_NEEDS="", VIEW_CHECK_ALLOW="",
                  VIEW_CHECK_DIR=folder / "check", **variables)
    return result.returncode, result.stdout + result.stderr


def test_sound_views_pass(views):
    status, output = check(views)
    assert status == 0, output
    assert "check_views: PASS, 20 port figures at fast and slow within 1 ps" in output
    assert re.search(r"SDC view_case slow: 10 port figures, largest difference 0\.00\d ps", output), output
    assert re.search(r"SDC view_case fast: 10 port figures, largest difference 0\.00\d ps", output), output
    assert "LEF: power pin VDD, {'M9': 1} shapes" in output
    assert re.search(r"LEF: obstruction rectangles by layer .* M9:\d+; supply pin shapes on M9", output), output
    assert "lie under an obstruction" not in output
    assert "GDS: top cell view_case, 20.000 x 20.000 um, 11 labels" in output


def test_shorter_revision_keeps_its_pins(views, tmp_path):
    folder, design = shorter_views(tmp_path)
    status, output = check(folder, VIEW_DESIGN=design, VIEW_CHECK_REFERENCE=views / "view_case.lef")
    assert status == 0, output
    assert "reference: 9 pins compared ({'south': 1, 'west': 4, 'north': 1, 'east': 3}), height 18.000 um " \
           "against 20.000 um, north pins moved by -2.000 um" in output


def test_shorter_revision_with_a_moved_south_pin_fails(views, tmp_path):
    folder, design = shorter_views(tmp_path, [("PLACED ( 10008 0 )", "PLACED ( 10248 0 )")])
    status, output = check(folder, VIEW_DESIGN=design, VIEW_CHECK_REFERENCE=views / "view_case.lef")
    assert status != 0
    assert "reference: south pin clk at" in output


def test_same_outline_keeps_its_supply_pins(views, tmp_path):
    status, output = check(views, VIEW_CHECK_REFERENCE=views / "view_case.lef")
    assert status == 0, output
    assert "reference: supply pins VDD, VSS compared shape for shape" in output


def test_same_outline_with_a_moved_supply_pin_fails(views, tmp_path):
    reference = tmp_path / "reference.lef"
    text = (views / "view_case.lef").read_text()
    power = re.search(r"  PIN VDD\n.*?  END VDD\n", text, re.S).group(0)
    moved = re.sub(r"RECT\s+(\S+) ", lambda found: f"RECT {float(found.group(1)) + 1.0:.3f} ", power, count=1)
    assert moved != power
    reference.write_text(text.replace(power, moved))
    status, output = check(views, VIEW_CHECK_REFERENCE=reference)
    assert status != 0
    assert "reference: supply pin VDD has" in output


def test_lef_without_a_pin_fails(views, tmp_path):
    folder = faulty_copy(views, tmp_path, "view_case.lef",
                         lambda text: re.sub(r"  PIN in_b\[1\]\n.*?  END in_b\[1\]\n", "", text, flags=re.S))
    status, output = check(folder)
    assert status != 0
    assert "LEF: pin in_b[1] missing" in output


def test_lef_with_a_moved_pin_fails(views, tmp_path):
    folder = faulty_copy(views, tmp_path, "view_case.lef",
                         lambda text: text.replace("RECT  0 5.004 0.084 5.028", "RECT  0 6.004 0.084 6.028"))
    status, output = check(folder)
    assert status != 0
    assert "LEF: pin in_a at" in output


def test_lef_with_a_covered_supply_pin_fails(views, tmp_path):
    folder = faulty_copy(views, tmp_path, "view_case.lef", lambda text: (views / "view_case.written.lef").read_text())
    status, output = check(folder)
    assert status != 0
    assert "LEF: 1 shapes of supply pin VDD lie under an obstruction on their layer" in output


def test_lef_open_beside_a_supply_pin_fails(views, tmp_path):
    def opened(text):
        m9 = text.index("    LAYER M9 ;", text.index("  OBS"))
        start = text.index("     RECT", m9)
        return text[:start] + text[text.index("\n", start) + 1:]

    folder = faulty_copy(views, tmp_path, "view_case.lef", opened)
    status, output = check(folder)
    assert status != 0
    assert re.search(r"LEF: [\d.]+ um2 of M9 is neither obstructed nor a supply pin", output), output


def test_model_with_a_late_setup_arc_fails(views, tmp_path):
    def later(text):
        pin = text.index('pin("in_a")')
        setup = text.index("setup_rising", pin)
        values = text.index('values("', setup) + len('values("')
        first = re.match(r"-?[\d.]+", text[values:]).group(0)
        return text[:values] + f"{float(first) + 20:.2f}" + text[values + len(first):]

    folder = faulty_copy(views, tmp_path, "view_case_slow.lib", later)
    status, output = check(folder)
    assert status != 0
    assert re.search(r"timing slow: in_a max slack .* \(-20\.\d+ ps, tolerance 1", output), output


def test_model_without_output_arcs_fails(views, tmp_path):
    def without_arcs(text):
        start = text.index('pin("out_y")')
        end = text.index('pin("', start + 1)
        return text[:start] + re.sub(r"timing\(\) \{.*\n      \}\n", "", text[start:end], flags=re.S) + text[end:]

    folder = faulty_copy(views, tmp_path, "view_case_fast.lib", without_arcs)
    status, output = check(folder)
    assert status != 0
    assert "Liberty fast: out_y has a max path in the block and no rising_edge arc" in output


def test_gds_without_a_pin_label_fails(views, tmp_path):
    folder = tmp_path / "views"
    shutil.copytree(views, folder)
    write_gds(folder, skip=("out_z",))
    status, output = check(folder)
    assert status != 0
    assert "GDS: no label for pin out_z" in output


def test_delivered_constraints_place_budgets_at_the_registers(views):
    text = (views / "view_case_slow.sdc").read_text()
    assert "source" not in re.sub(r"^#.*$", "", text, flags=re.M)
    assert "reference_pin" not in text
    budget = re.search(r"set_input_delay (\S+) -clock \[get_clocks \{core_clk\}\] -max -add_delay "
                       r"\[get_ports \{in_a\}\]", text)
    assert budget and float(budget.group(1)) > 300, text
    for command in ("create_clock", "set_clock_uncertainty", "set_timing_derate", "set_driving_cell", "set_load"):
        assert command in text


def test_constraints_that_source_the_helper_fail(views, tmp_path):
    folder = faulty_copy(views, tmp_path, "view_case_slow.sdc", lambda text: (CASE / "view_case.sdc").read_text())
    status, output = check(folder)
    assert status != 0
    assert "view_case_slow.sdc sources /opt/signoff/sdc.tcl, which the integration team does not have" in output


def test_constraints_with_a_moved_budget_fail(views, tmp_path):
    def later(text):
        line = re.search(r"set_input_delay (\S+) (-clock \S+ \S+ -max -add_delay \[get_ports \{in_a\}\])", text)
        return text.replace(line.group(0), f"set_input_delay {float(line.group(1)) + 5:.4f} {line.group(2)}")

    folder = faulty_copy(views, tmp_path, "view_case_fast.sdc", later)
    status, output = check(folder)
    assert status != 0
    assert re.search(r"SDC view_case fast: in_a max slack .* \(-5\.000 ps\)", output), output


def test_constraints_without_derates_fail(views, tmp_path):
    folder = faulty_copy(views, tmp_path, "view_case_slow.sdc",
                         lambda text: re.sub(r"^set_timing_derate.*\n", "", text, flags=re.M))
    status, output = check(folder)
    assert status != 0
    assert "views: view_case_slow.sdc lost set_timing_derate of view_case.sdc" in output


def test_constraints_with_a_reference_pin_fail(views, tmp_path):
    folder = faulty_copy(views, tmp_path, "view_case_slow.sdc", lambda text: re.sub(
        r"(set_input_delay \S+ -clock \S+ \S+ -max -add_delay) (\[get_ports \{in_a\}\])",
        r"\1 -reference_pin [get_pins {flop_0/CLK}] \2", text))
    misses, notes = [], []
    check_views.check_files(folder, [CASE / "view_case.sdc"], ["slow", "fast"], [], misses, notes)
    assert any("view_case_slow.sdc" in miss and "does not stand alone" in miss and "-reference_pin" in miss
               for miss in misses), misses


def test_copy_of_the_flow_constraints_fails(views, tmp_path):
    folder = tmp_path / "views"
    shutil.copytree(views, folder)
    shutil.copy(CASE / "view_case.sdc", folder)
    status, output = check(folder)
    assert status != 0
    assert "views: view_case.sdc is the flow's own SDC" in output


def test_models_have_a_point_at_the_constraint_load(views):
    text = (views / "view_case_slow.lib").read_text()
    pin = text[text.index('pin("out_y")'):]
    capacitance = float(re.search(r"capacitance : ([\d.]+);", pin).group(1))
    loads = [float(value) for value in re.search(r'cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*index_2\("([^"]*)"\)',
                                                    pin).group(1).split(",")]
    assert loads[0] == pytest.approx(capacitance, abs=0.0001)
    assert any(load == pytest.approx(capacitance + 5, abs=0.0001) for load in loads), loads


def test_load_points_refuse_figures_of_another_arc(views, tmp_path):
    table = (views / "view_case_slow.loads.tsv").read_text().splitlines()
    header = table[0].split("\t")
    column = header.index("arrival_max_rise")
    rows = [row.split("\t") for row in table[1:]]
    for row in rows:
        if row[0] == "out_y" and float(row[1]) == 0.0:
            row[column] = f"{float(row[column]) + 5:.4f}"
    loads = tmp_path / "loads.tsv"
    loads.write_text("\n".join(["\t".join(header)] + ["\t".join(row) for row in rows]) + "\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "model_load_points.py"),
                             str(views / "view_case_slow.written.lib"), str(loads), "-o", str(tmp_path / "m.lib")],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert re.search(r"model_load_points: FAIL, .*out_y: late cell_rise .* ps in the model", result.stdout), \
        result.stdout


def test_missing_model_fails(views, tmp_path):
    folder = tmp_path / "views"
    shutil.copytree(views, folder)
    (folder / "view_case_fast.lib").unlink()
    status, output = check(folder)
    assert status != 0
    assert "check_views: FAIL, the model session ended" in output


def test_top_constraints_leave_out_the_inside_of_the_block():
    text = (ROOT / "flow" / "constraints" / "dpt_func.sdc").read_text()
    flat, _ = check_views.check_constraints(text, top_level=False)
    top, dropped = check_views.check_constraints(text, top_level=True)
    for constraints in (flat, top):
        assert "\nsource " not in constraints
        assert "set_driving_cell" not in constraints
        assert "proc at_mean_arrival {clock} { list -clock $::check_clock }" in constraints
        assert "set ::check_clock core_clk" in constraints
    assert "create_generated_clock" in flat
    assert "create_generated_clock" not in top
    assert "get_pins" not in top and "get_lib_cells" not in top and "$sram_cells" not in top
    assert "set_timing_derate -late 1.05 -cell_delay" in top
    assert len(dropped) == 5
