#!/usr/bin/env python3
"""Floorplan of dpt: outline, macro places, channel blockages and pins, written as Tcl for the layout tool."""

import argparse
import json
import math
import re
import sys
from dataclasses import dataclass
from pathlib import Path

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
CORE_MARGIN = 2.16
DIE_RATIO = 1.6
HALO = 2.0
TARGET_UTILIZATION = 0.5

# Pin tracks: M4 runs east-west and M5 north-south, both at 0.048 um from an offset of 0.012 um.
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
PIN_PITCH = 5 * TRACK_PITCH

# Pin shapes of the least area the layers allow, set inside the die with one end on its edge.
PIN_LENGTH = 0.084
PIN_WIDTH = 0.024

NORTH_BAND = 12.0
SOUTH_BAND = 16.0
BANK_CHANNEL = 12.0
QUEUE_CHANNEL = 12.0

# Pairs stand back to back with their halos touching. A narrower strip of rows between them would get
# no M9 strap of one net or the other, and its rails would be cut off.
BANK_PAIR_GAP = 2 * HALO
QUEUE_PAIR_GAP = 2 * HALO
RAY_STATE_INSET = 15.0
MOUTH_DEPTH = 4.0

# Bump array of the parent: each rail on a 50 um pitch, VSS offset by half a pitch from VDD, which is
# centred on the die.
BUMP_PITCH = 50.0
PAD_SIZE = 16.0

# VSS M9 straps of the power grid, in core coordinates (flow/pdn.tcl)
VSS_STRAP_OFFSET = 1.6
STRAP_PITCH = 5.4
STRAP_WIDTH = 1.6
STRAP_OVERLAP = 0.3

MASTERS = ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64")

# Landscape outline of the derivative: the port strips at the west and east edges hold the boundary
# registers, the bands under the north pins and over the south pins hold the builder and the register bus.
PORT_STRIP = 12.0
WIDE_NORTH_BAND = 10.0
WIDE_SOUTH_BAND = 12.0


@dataclass
class Macro:
    name: str
    master: str
    x: float
    y: float
    width: float
    height: float
    orientation: str

    @property
    def pin_side(self):
        # fakeram pins lie on the west edge of the unturned macro
        return "west" if self.orientation == "R0" else "east"

    def box(self, grow=0.0):
        return (self.x - grow, self.y - grow, self.x + self.width + grow, self.y + self.height + grow)


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def read_macro_sizes(lef_dir):
    sizes = {}
    for master in MASTERS:
        text = (Path(lef_dir) / f"{master}.lef").read_text()
        found = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
        if not found:
            sys.exit(f"floorplan: no SIZE for {master} in {lef_dir}")
        sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def halo_area(sizes):
    counts = {"fakeram_256x128": 4, "fakeram7_64x256": 1, "fakeregfile_64x64": 5}
    return sum(count * (sizes[m][0] + 2 * HALO) * (sizes[m][1] + 2 * HALO) for m, count in counts.items())


def outline_from_cell_area(cell_area, sizes):
    """Core width and height that put cell_area at the target utilization of the free area."""
    core_area = cell_area / TARGET_UTILIZATION + halo_area(sizes)
    # height = 1.6 (width + 2m) - 2m, so width solves 1.6 w^2 + 1.2 m w = core area
    margin_term = (DIE_RATIO - 1) * 2 * CORE_MARGIN
    core_width = (-margin_term + math.sqrt(margin_term**2 + 4 * DIE_RATIO * core_area)) / (2 * DIE_RATIO)
    core_width = snap_up(core_width, SITE_WIDTH)
    return core_width, core_height_for(core_width)


def core_height_for(core_width):
    die_height = DIE_RATIO * (core_width + 2 * CORE_MARGIN)
    return snap_up(die_height - 2 * CORE_MARGIN, ROW_HEIGHT)


def outline_landscape(cell_area, sizes, die_area_max):
    """Core of a die whose east-west side is DIE_RATIO times its north-south side, at the target utilization.

    Rows are rounded down, because a single row moves this die by about 124 um2 and rounding up crosses
    the die-area limit; the width then follows the ratio on the site grid.
    """
    core_area = cell_area / TARGET_UTILIZATION + halo_area(sizes)
    # width = 1.6 (height + 2m) - 2m, so height solves 1.6 h^2 + 1.2 m h = core area
    margin_term = (DIE_RATIO - 1) * 2 * CORE_MARGIN
    exact = (-margin_term + math.sqrt(margin_term**2 + 4 * DIE_RATIO * core_area)) / (2 * DIE_RATIO)
    height = snap_down(exact, ROW_HEIGHT)
    width = snap_down(DIE_RATIO * (height + 2 * CORE_MARGIN) - 2 * CORE_MARGIN, SITE_WIDTH)
    die_area = (width + 2 * CORE_MARGIN) * (height + 2 * CORE_MARGIN)
    free = width * height - halo_area(sizes)
    print(f"floorplan: landscape core {width:.3f} x {height:.3f} um ({exact / ROW_HEIGHT:.2f} rows rounded down to "
          f"{round(height / ROW_HEIGHT)}), die {width + 2 * CORE_MARGIN:.3f} x {height + 2 * CORE_MARGIN:.3f} um, "
          f"{die_area:.1f} um2; {cell_area:.1f} um2 of cells on {free:.1f} um2 free is {100 * cell_area / free:.2f}%")
    if die_area_max and die_area > die_area_max + 1e-6:
        sys.exit(f"floorplan: die of {die_area:.1f} um2 is over the limit of {die_area_max:.1f} um2")
    return width, height, cell_area / free


def north_strip(core_width, frame_height, share, sizes):
    """Whole rows that a strip along the north edge takes to give up share of the frame's free area."""
    frame_free = core_width * frame_height - halo_area(sizes)
    row_area = core_width * ROW_HEIGHT
    rows = math.ceil(share * frame_free / row_area - 1e-9)
    height = snap_down(frame_height - rows * ROW_HEIGHT, ROW_HEIGHT)
    free = core_width * height - halo_area(sizes)
    return {"share": share, "rows": rows, "height": round(rows * ROW_HEIGHT, 3),
            "frame_free": round(frame_free, 1), "given_up": round(rows * row_area, 1), "free": round(free, 1),
            "core_height": round(height, 3), "utilization": TARGET_UTILIZATION * frame_free / free}


def place_macros(width, height, sizes):
    """Macro places in core coordinates (origin at the core's south-west corner)."""
    bank_w, bank_h = sizes["fakeram_256x128"]
    ray_w, ray_h = sizes["fakeram7_64x256"]
    file_w, file_h = sizes["fakeregfile_64x64"]
    macros = []

    # Bank row under the builder band: B0 faces B1 and B2 faces B3 across their channels.
    bank_y = height - NORTH_BAND - bank_h
    row_width = 4 * bank_w + 2 * BANK_CHANNEL + BANK_PAIR_GAP
    x = (width - row_width) / 2
    for index, orientation in enumerate(("MY", "R0", "MY", "R0")):
        macros.append(Macro(f"u_banks/u_bank_{index}/u_macro", "fakeram_256x128", x, bank_y, bank_w, bank_h, orientation))
        x += bank_w + (BANK_CHANNEL if orientation == "MY" else BANK_PAIR_GAP)

    # Queue regfiles on the south band in two pairs, each astride a VSS bump column. Each regfile overlaps
    # the outermost VSS strap under that column's pads by 0.3 um, which is enough for the grid to join its
    # M8 straps to it. The middle two face the queue manager between the pairs, the outer two face the
    # channels on the columns.
    queue_x = []
    for column in (width / 2 - BUMP_PITCH / 2, width / 2 + BUMP_PITCH / 2):
        straps = [VSS_STRAP_OFFSET + k * STRAP_PITCH for k in range(int(width / STRAP_PITCH) + 1)]
        under_pad = [x for x in straps if abs(x - column) <= PAD_SIZE / 2]
        west_edge = min(under_pad) - STRAP_WIDTH / 2 + STRAP_OVERLAP
        east_edge = max(under_pad) + STRAP_WIDTH / 2 - STRAP_OVERLAP
        queue_x += [west_edge - file_w, east_edge]

    # West column: the ray-state SRAM with its pins facing the clip array to the east, and the t-max
    # regfile under it, back to back with the first queue regfile and its pins facing the hit port logic
    # to the west. Their grids are joined across the halos, which brings t-max's VSS current to the
    # bump column beside the first queue regfile.
    ray_x = RAY_STATE_INSET
    tmax_x = queue_x[0] - 2 * HALO - file_w
    tmax_y = snap_down(SOUTH_BAND, ROW_HEIGHT)
    ray_y = snap_up(tmax_y + file_h + 2 * HALO, ROW_HEIGHT)
    macros.append(Macro("u_engine/u_tmax/u_macro", "fakeregfile_64x64", tmax_x, tmax_y, file_w, file_h, "R0"))
    macros.append(Macro("u_engine/u_ray_state/u_macro", "fakeram7_64x256", ray_x, ray_y, ray_w, ray_h, "MY"))
    for index, (x, orientation) in enumerate(zip(queue_x, ("MY", "MY", "R0", "R0"))):
        macros.append(Macro(f"u_engine/u_queue/u_queue_{index}/u_macro", "fakeregfile_64x64", x, tmax_y, file_w, file_h, orientation))

    for macro in macros:
        macro.x = snap_down(macro.x, SITE_WIDTH)
        macro.y = snap_down(macro.y, ROW_HEIGHT)
    return macros


def queue_columns(width, columns):
    """West edges of the queue files astride the VSS bump columns at the given core x positions.

    Each file overlaps the outermost VSS strap under that column's pads by STRAP_OVERLAP, which is
    enough for the grid to join its M8 straps to it.
    """
    edges = []
    straps = [VSS_STRAP_OFFSET + k * STRAP_PITCH for k in range(int(width / STRAP_PITCH) + 1)]
    for column in columns:
        under_pad = [x for x in straps if abs(x - column) <= PAD_SIZE / 2]
        edges.append(min(under_pad) - STRAP_WIDTH / 2 + STRAP_OVERLAP)
        edges.append(max(under_pad) + STRAP_WIDTH / 2 - STRAP_OVERLAP)
    return edges


def place_macros_wide(width, height, sizes, port_strip=PORT_STRIP):
    """Macro places of the landscape outline, in core coordinates, around a central column.

    The bank pairs flank the column, with the bank mux in each pair's channel and at the column's edges. The queue files
    stand in the column's south end astride the two VSS bump columns nearest the middle, t-max back to
    back with the first, and the ray-state SRAM above t-max with its pins facing the clip array east of it.
    """
    bank_w, bank_h = sizes["fakeram_256x128"]
    ray_w, ray_h = sizes["fakeram7_64x256"]
    file_w, file_h = sizes["fakeregfile_64x64"]
    macros = []

    # Every bank faces east on the west side and west on the east side: the inner banks face the column,
    # and the outer ones their pair's channel. With the inner banks facing the channels, most of their
    # logic was placed in the column, behind them.
    bank_y = height - WIDE_NORTH_BAND - bank_h
    pair_width = 2 * bank_w + BANK_CHANNEL
    for first, x, orientation in ((0, port_strip + HALO, "MY"), (2, width - port_strip - HALO - pair_width, "R0")):
        for index in (0, 1):
            macros.append(Macro(f"u_banks/u_bank_{first + index}/u_macro", "fakeram_256x128",
                                x + index * (bank_w + BANK_CHANNEL), bank_y, bank_w, bank_h, orientation))

    edges = queue_columns(width, (width / 2 - BUMP_PITCH / 2, width / 2 + BUMP_PITCH / 2))
    queue_x = [edges[0] - file_w, edges[1], edges[2] - file_w, edges[3]]
    file_y = snap_down(WIDE_SOUTH_BAND, ROW_HEIGHT)
    tmax_x = queue_x[0] - 2 * HALO - file_w
    macros.append(Macro("u_engine/u_tmax/u_macro", "fakeregfile_64x64", tmax_x, file_y, file_w, file_h, "R0"))
    ray_x = snap_up(port_strip + HALO + pair_width + 2 * HALO, SITE_WIDTH)
    ray_y = snap_up(file_y + file_h + 2 * HALO, ROW_HEIGHT)
    macros.append(Macro("u_engine/u_ray_state/u_macro", "fakeram7_64x256", ray_x, ray_y, ray_w, ray_h, "MY"))
    for index, (x, orientation) in enumerate(zip(queue_x, ("MY", "MY", "R0", "R0"))):
        macros.append(Macro(f"u_engine/u_queue/u_queue_{index}/u_macro", "fakeregfile_64x64", x, file_y, file_w,
                            file_h, orientation))

    for macro in macros:
        macro.x = snap_down(macro.x, SITE_WIDTH)
        macro.y = snap_down(macro.y, ROW_HEIGHT)
    return macros


def check_macros(macros, width, height):
    problems = []
    for macro in macros:
        x1, y1, x2, y2 = macro.box(HALO)
        if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
            problems.append(f"{macro.name} with its halo leaves the core")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.box(HALO), second.box(HALO)
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                problems.append(f"halos of {first.name} and {second.name} overlap")
    return problems


def channel_mouths(macros):
    """Soft blockages across both ends of each channel between a macro facing east and its partner facing west."""
    mouths = []
    for left in macros:
        if left.pin_side != "east":
            continue
        for right in macros:
            if right.pin_side != "west" or right.master != left.master:
                continue
            gap = right.x - (left.x + left.width)
            if not 0 < gap <= max(BANK_CHANNEL, QUEUE_CHANNEL) + 1.0 or abs(right.y - left.y) > 1e-6:
                continue
            x1 = left.x + left.width + HALO
            x2 = right.x - HALO
            bottom, top = left.y, left.y + left.height
            mouths.append((x1, bottom, x2, bottom + MOUTH_DEPTH))
            mouths.append((x1, top - MOUTH_DEPTH, x2, top))
    return mouths


def pin_groups(frame_height, die_width, die_height):
    """Pin groups by edge: patterns in order, the edge, and where the run starts in die coordinates.

    West, east and south runs are fixed by the frame (the first outline), so they keep their coordinates when
    the north edge moves; north runs stay centred on the north edge and keep their order.
    """
    frame_die_height = frame_height + 2 * CORE_MARGIN
    third = frame_die_height / 3
    return [
        {"edge": "west", "layer": "M4", "centre": third * 1.5,
         "patterns": ["ray_valid", "ray_ready", "ray_data[*]"]},
        {"edge": "west", "layer": "M4", "below": "ray", "gap": 2.0,
         "patterns": ["hit_valid", "hit_ready", "hit_data[*]"]},
        {"edge": "east", "layer": "M4", "centre": frame_die_height / 2,
         "patterns": ["leaf_valid", "leaf_ready", "leaf_data[*]"]},
        {"edge": "north", "layer": "M5", "centre": die_width / 2, "at": die_height,
         "patterns": ["disp_tvalid", "disp_tready", "disp_tlast", "disp_tdata[*]"]},
        {"edge": "south", "layer": "M5", "centre": die_width / 2,
         "patterns": ["csr_aw*", "csr_w*", "csr_b*", "scan_in[*]", "rst_n", "cfg_rst_n", "clk", "test_mode",
                      "scan_en", "scan_out[*]", "csr_ar*", "csr_r*", "csr_phase"]},
    ]


PIN_PROCS = """\
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      set name [get_name $port]
      if {$name ni $names} { lappend group $name }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc on_track {value} {
  expr {%(offset)s + round(($value - %(offset)s) / %(pitch)s) * %(pitch)s}
}

# Places names along an edge from first, stepping by step, and returns the coordinate after the last pin.
proc place_run {edge layer first step at names} {
  set position [on_track $first]
  set inset [expr {%(length)s / 2}]
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer -location [list $inset $position] -pin_size {%(length)s %(width)s}
      }
      east {
        set x [expr {$at - $inset}]
        place_pin -pin_name $name -layer $layer -location [list $x $position] -pin_size {%(length)s %(width)s}
      }
      north {
        set y [expr {$at - $inset}]
        place_pin -pin_name $name -layer $layer -location [list $position $y] -pin_size {%(width)s %(length)s}
      }
      south {
        place_pin -pin_name $name -layer $layer -location [list $position $inset] -pin_size {%(width)s %(length)s}
      }
    }
    set position [expr {$position + $step}]
  }
  return $position
}
"""


def pins_tcl(groups, die_width):
    lines = ["# Pins by edge",
             PIN_PROCS % {"offset": TRACK_OFFSET, "pitch": TRACK_PITCH, "length": PIN_LENGTH, "width": PIN_WIDTH}]
    for group in groups:
        patterns = " ".join("{%s}" % p for p in group["patterns"])
        edge = group["edge"]
        label = group["patterns"][0].split("_")[0]
        lines.append(f"# {edge.capitalize()}: {label}")
        lines.append(f"set names [port_names {{{patterns}}}]")
        if edge in ("west", "east"):
            at = 0 if edge == "west" else die_width
            if "below" in group:
                first = f"$last_{group['below']} - {group['gap']}"
            else:
                first = f"{group['centre']:.3f} + ([llength $names] - 1) * {PIN_PITCH} / 2.0"
            # west and east runs go from north to south
            lines.append(f"set last_{label} [place_run {edge} {group['layer']} [expr {{{first}}}] "
                         f"-{PIN_PITCH} {at} $names]")
        else:
            at = group.get("at", 0)
            first = f"{group['centre']:.3f} - ([llength $names] - 1) * {PIN_PITCH} / 2.0"
            lines.append(f"place_run {edge} {group['layer']} [expr {{{first}}}] {PIN_PITCH} {at:.3f} $names")
        lines.append("")
    return "\n".join(lines)


def macros_tcl(macros, mouths, margin):
    lines = [
        "# Macros by instance name",
        "proc find_macro {pattern} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    set name [string map {\\\\ {}} [$inst getName]]",
        "    if {[[$inst getMaster] isBlock] && [string match $pattern $name]} { lappend found $inst }",
        "  }",
        "  if {[llength $found] != 1} { error \"floorplan: [llength $found] macros match $pattern\" }",
        "  return [lindex $found 0]",
        "}",
        "",
        "set dbu [[ord::get_db_tech] getDbUnitsPerMicron]",
        f"set halo [expr {{round({HALO} * $dbu)}}]",
        "",
    ]
    for macro in macros:
        lines.append(f"set inst [find_macro *{macro.name}]")
        lines.append(f"place_macro -macro_name [$inst getName] -location {{{macro.x + margin:.3f} {macro.y + margin:.3f}}} "
                     f"-orientation {macro.orientation}")
        lines.append("odb::dbBox_create $inst $halo $halo $halo $halo")
        lines.append("")
    lines.append("# Channel mouths")
    for x1, y1, x2, y2 in mouths:
        lines.append(f"create_blockage -soft -region {{{x1 + margin:.3f} {y1 + margin:.3f} {x2 + margin:.3f} {y2 + margin:.3f}}}")
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef-dir", required=True, help="folder with the macros' LEF files")
    parser.add_argument("--out", help="folder for macros.tcl, pins.tcl, outline.mk and floorplan.json")
    parser.add_argument("--core-width", type=float, help="core width in um")
    parser.add_argument("--core-height", type=float, help="core height in um; default from the 1.6:1 die")
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2, to size the core for 50%% utilization")
    parser.add_argument("--frame-height", type=float,
                        help="core height of the first outline, which fixes west, east and south pins")
    parser.add_argument("--landscape", action="store_true",
                        help="size a die 1.6 times as wide as it is tall from --cell-area, rows rounded down, "
                             "with the macros around a central column")
    parser.add_argument("--port-strip", type=float, default=PORT_STRIP,
                        help="width of the landscape outline's west and east port strips in um")
    parser.add_argument("--die-area-max", type=float, help="largest die area in um2; a larger outline stops")
    parser.add_argument("--north-strip", type=float,
                        help="share of the first outline's free area that a strip along the north edge takes; "
                             "the core loses the fewest whole rows that give it up")
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lef_dir)
    utilization = TARGET_UTILIZATION
    if args.landscape:
        if not args.cell_area or args.core_width or args.core_height or args.north_strip:
            parser.error("--landscape takes --cell-area alone for the outline")
        width, height, _ = outline_landscape(args.cell_area, sizes, args.die_area_max)
    elif args.cell_area:
        width, height = outline_from_cell_area(args.cell_area, sizes)
        print(f"CORE_WIDTH = {width:.3f}\nCORE_HEIGHT = {height:.3f}")
        if not args.out:
            return
    elif args.core_width:
        width = snap_down(args.core_width, SITE_WIDTH)
        height = snap_down(args.core_height, ROW_HEIGHT) if args.core_height else core_height_for(width)
    else:
        parser.error("give --core-width or --cell-area")
    frame = args.frame_height or height
    strip = None
    if args.north_strip:
        if args.core_height:
            parser.error("--north-strip sets the core height itself")
        strip = north_strip(width, frame, args.north_strip, sizes)
        height = strip["core_height"]
        utilization = strip["utilization"]
        print(f"floorplan: north strip of {strip['rows']} rows ({strip['height']:.2f} um) gives up "
              f"{strip['given_up']:.1f} of {strip['frame_free']:.1f} um2 of free area; core {width:.3f} x {height:.3f} um, "
              f"{strip['free']:.1f} um2 free, starting utilization {100 * utilization:.2f}%")
    die_width = width + 2 * CORE_MARGIN
    die_height = height + 2 * CORE_MARGIN

    die_area = die_width * die_height
    if args.die_area_max and die_area > args.die_area_max + 1e-6:
        sys.exit(f"floorplan: die of {die_area:.1f} um2 is over the limit of {args.die_area_max:.1f} um2")

    if args.landscape:
        macros = place_macros_wide(width, height, sizes, args.port_strip)
    else:
        macros = place_macros(width, height, sizes)
    problems = check_macros(macros, width, height)
    if problems:
        sys.exit("floorplan: " + "; ".join(problems))
    mouths = channel_mouths(macros)
    groups = pin_groups(frame, die_width, die_height)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {CORE_MARGIN} {CORE_MARGIN} {width + CORE_MARGIN:.3f} {height + CORE_MARGIN:.3f}\n")
    (out / "macros.tcl").write_text(macros_tcl(macros, mouths, CORE_MARGIN))
    (out / "pins.tcl").write_text(pins_tcl(groups, die_width))
    plan = {
        "die": [0, 0, round(die_width, 3), round(die_height, 3)],
        "core": [CORE_MARGIN, CORE_MARGIN, round(width + CORE_MARGIN, 3), round(height + CORE_MARGIN, 3)],
        "frame_die_height": round(frame + 2 * CORE_MARGIN, 3),
        "halo": HALO,
        "utilization": round(utilization, 4),
        "macros": [{"name": m.name, "master": m.master, "orientation": m.orientation, "pins": m.pin_side,
                    "box": [round(v + CORE_MARGIN, 3) for v in m.box()]} for m in macros],
        "blockages": [[round(v + CORE_MARGIN, 3) for v in box] for box in mouths],
        "pins": [{"edge": g["edge"], "patterns": g["patterns"]} for g in groups],
        # The landscape west edge is too short for the ray pins to stay in its middle third.
        "ray_pins": "centred" if args.landscape else "middle third",
    }
    if strip:
        plan["north_strip"] = strip
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")


if __name__ == "__main__":
    main()
