"""The congestion table gives each group the gcells under its registers and their data cones, and refuses
what it cannot read."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "congestion_regions.py"

# Two registers, each behind one gate, in two gcells of 1 um; the clip register's gcell is full.
DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
- u_clip/r\\[0\\] SDFHx1_ASAP7_75t_L + PLACED ( 100 100 ) N ;
- g1 AND2x2_ASAP7_75t_L + PLACED ( 200 200 ) N ;
- u_banks/r SDFHx1_ASAP7_75t_L + PLACED ( 1100 100 ) N ;
- g2 INVx1_ASAP7_75t_L + PLACED ( 1200 200 ) N ;
END COMPONENTS
NETS 2 ;
- n1 ( g1 Y ) ( u_clip/r\\[0\\] D ) ;
- n2 ( g2 Y ) ( u_banks/r D ) ;
END NETS
END DESIGN
"""

GCELLS = "x0,y0,x1,y1,value (%)\n0,0,1,1,1.0e+02\n1,0,2,1,4.0e+01\n"


def run(tmp_path, gcells=GCELLS, def_text=DEF, groups=("clip=u_clip/", "banks=u_banks/")):
    (tmp_path / "gcells.csv").write_text(gcells)
    (tmp_path / "top.def").write_text(def_text)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "gcells.csv"), str(tmp_path / "top.def"),
                           *groups], capture_output=True, text=True)


def rows(text):
    lines = text.splitlines()
    found = {}
    for index, line in enumerate(lines):
        if line.startswith("   * - ") and index + 1 < len(lines):
            values = []
            for following in lines[index + 1:]:
                if not following.startswith("     - "):
                    break
                values.append(following[7:])
            found[line[7:]] = values
    return found


def test_gates_join_the_cone_of_their_register(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    table = rows(result.stdout)
    assert table["clip"][:2] == ["2", "1"]
    assert table["clip"][2] == "100.0"
    assert table["banks"][:2] == ["2", "1"]
    assert table["banks"][2] == "40.0"


def test_group_without_cells_fails(tmp_path):
    result = run(tmp_path, groups=("clip=u_clip/", "queue=u_queue/"))
    assert result.returncode != 0
    assert "no gcells under queue" in result.stderr


def test_empty_table_fails(tmp_path):
    result = run(tmp_path, gcells="x0,y0,x1,y1,value (%)\n")
    assert result.returncode != 0


def test_unreadable_table_fails(tmp_path):
    result = run(tmp_path, gcells="gcell usage\n1 2 3\n")
    assert result.returncode != 0


def test_def_without_nets_fails(tmp_path):
    result = run(tmp_path, def_text=DEF[:DEF.index("NETS")] + "END DESIGN\n")
    assert result.returncode != 0
