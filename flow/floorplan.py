#!/usr/bin/env python3
"""Write the outline, macro placement and pin placement of svu_top as make and Tcl files."""

import argparse
import math
import re
import sys
from pathlib import Path

ASPECT = 1.4
DIE_MARGIN = 1.08
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Macros go where their M4 pins fall on the M4 tracks, which is every 48 nm in y.
MACRO_Y_GRID = 0.048

BANK_MACRO = "fakeram7_64x256"
BANK_SIZE = (33.25, 46.8)
BANK_PATTERN = r"bank\[?(\d+)\]?(?:\.u_bank)?/u_copy(\d)/"
BANK_CHANNEL = 20.0
COLUMN_GAP = 10.0

# The two macro rows of a bank block, and the predicate macros below the north block, stand six M4
# tracks apart. Abutted, the M4 shapes of the two rows met at the channel-side corners, and the router
# reported them as ten M4 spacing markers that no route can mend (signoff-5).
MACRO_ROW_GAP = 0.288
SIDE_STRIP_MIN = 20.0

PREDICATE_MACRO = "fakeram7_256x32"
PREDICATE_SIZE = (8.36, 42.0)
PREDICATE_PATTERN = r"u_prf/u_copy(\d)/"
PREDICATE_CHANNEL = 16.0

# bank rows from the edge inwards, each row west column first
NORTH_BANKS = [(0, 1), (2, 3)]
SOUTH_BANKS = [(6, 7), (4, 5)]

# Copy 0 is mirrored so that its pins face east into the bank channel, copy 1 stays unturned with its
# pins facing west. The predicate copies face each other across a channel at the centre of the block.
BANK_ORIENT = {0: "MY", 1: "R0"}
PREDICATE_ORIENT = {0: "MY", 1: "R0"}

# pin groups from the north end of each edge southwards, with the layers they take in turn
PIN_GROUPS = {
    "west": [
        (["l2_in_"], ["M6"]),
        (["disp_", "cfg_clken", "axi_", "core_clk", "core_rst_n", "cfg_rst_n", "ld_", "st_", "scan_"], ["M4", "M6"]),
    ],
    "east": [
        (["l2_out_"], ["M6"]),
        (["mac_op_", "chain_", "mac_res_"], ["M4", "M6"]),
    ],
}
PIN_LAYERS = {"M4", "M6"}

# the L2 bus pins stand beside the north bank block, so that the bus crosses it on M6
L2_SPAN_OF_BANK_BLOCK = 1.0

# Port registers stand in strips along their pins. Each group is found by the names of its registers and
# clock gates, and is given as its region, its edge, and the stretch of the edge that it takes (beside the
# north bank block, below it, or beside the middle band alone).
# The west port registers stand beside the middle band. The load beat buffer among them is read by the
# write-back select, which picks a beat for a bank in the cycle of its write; spread down the whole
# west edge, the select ran to the south-west corner and back to the north banks (-82 ps, route-13), and
# left to placement, the buffer filled the middle band above the south bank channels (48 gcell edges of
# overflow, route-14).
PORT_REGIONS = [
    ("l2_west", ["u_l2_stage1/*"], "west", "north"),
    ("l2_east", ["u_l2_stage2/*"], "east", "north"),
    ("ports_west", ["u_dispatch/a_*", "u_dispatch/ready_q*", "u_dispatch/u_*", "u_load/port*", "u_load/ready_q*",
                    "u_store/port*", "u_store/u_port*", "cfg_toggle*", "u_csr/rdata_q*", "u_csr/rresp_q*",
                    "u_csr/rvalid_q*", "u_csr/bresp_q*", "u_csr/bvalid_q*", "u_csr/read_ready_q*",
                    "u_csr/write_ready_q*"], "west", "middle"),
    ("ports_east", ["u_mac_port/mac_op_*", "u_mac_port/op_valid_q*", "u_mac_port/res_*", "u_mac_port/u_*",
                    "u_chain/*"], "east", "below"),
]

# The final drop's conversion stage registers stand with the multiply-add and chain port registers that
# they feed, and the conversion logic between them follows.
FP8_EAST = ["u_fp8_widen/*"]

# Global placement keeps every other cell out of a region, so each is only as wide as its cells need at
# this density, and at least the minimum width.
REGION_DENSITY = 0.4
REGION_MIN_WIDTH = 5.0

# The bank buses leave each channel downwards (north block) or upwards (south block), so global placement
# keeps cells off a channel's mouth and leaves the vertical layers there to the buses. The blockage is soft
# because taps stand in the rows under it. At 15 um deep, the banks' write muxes gathered at its end, where
# the buses turn into the middle band, and the router left four fifths of its violations within 15 um
# beyond it (eco-1); a partial blockage there cannot stand over the taps.
MOUTH_DEPTH = 30.0
MOUTH_MARGIN = 10.0

PLAN_CORE = (237.0, 332.0)
MACRO_AREA = 16 * BANK_SIZE[0] * BANK_SIZE[1] + 2 * PREDICATE_SIZE[0] * PREDICATE_SIZE[1]


def snap(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def edge_prefixes():
    table = {}
    for edge, groups in PIN_GROUPS.items():
        for prefixes, _ in groups:
            for prefix in prefixes:
                table[prefix] = edge
    return table


def bank_block_height():
    return len(NORTH_BANKS) * BANK_SIZE[1] + (len(NORTH_BANKS) - 1) * MACRO_ROW_GAP


def bank_block_width():
    bank = 2 * BANK_SIZE[0] + BANK_CHANNEL
    return 2 * bank + COLUMN_GAP


def outline(core_width):
    if core_width < bank_block_width() + 2 * SIDE_STRIP_MIN:
        sys.exit(f"floorplan: a core of {core_width:.1f} um is narrower than the bank rows and side strips need "
                 f"({bank_block_width() + 2 * SIDE_STRIP_MIN:.1f} um)")
    die_width = snap(core_width + 2 * DIE_MARGIN, SITE_WIDTH)
    die_height = snap(die_width * ASPECT, ROW_HEIGHT)
    core = (DIE_MARGIN, DIE_MARGIN, snap(die_width - DIE_MARGIN, SITE_WIDTH), snap(die_height - DIE_MARGIN, ROW_HEIGHT))
    return (0.0, 0.0, die_width, die_height), core


def core_width_from_area(area, utilization):
    core_area = area / utilization
    return math.sqrt(core_area / ASPECT)


def synthesized_area(report):
    text = Path(report).read_text()
    match = re.search(r"^area\s+([\d.]+)", text, re.MULTILINE)
    if not match:
        sys.exit(f"floorplan: no area line in {report}")
    return float(match.group(1))


def macro_slots(core):
    x0, y0, x1, y1 = core
    bank_width = 2 * BANK_SIZE[0] + BANK_CHANNEL
    west_x = (x0 + x1) / 2 - COLUMN_GAP / 2 - bank_width
    east_x = (x0 + x1) / 2 + COLUMN_GAP / 2
    height = BANK_SIZE[1]

    north_top = snap(y1 - height, MACRO_Y_GRID) + height
    south_bottom = snap_up(y0, MACRO_Y_GRID)
    slots = []
    pitch = height + MACRO_ROW_GAP
    for row, (west_bank, east_bank) in enumerate(NORTH_BANKS):
        y = north_top - height - row * pitch
        slots += bank_pair(west_bank, west_x, y)
        slots += bank_pair(east_bank, east_x, y)
    for row, (west_bank, east_bank) in enumerate(SOUTH_BANKS):
        y = south_bottom + row * pitch
        slots += bank_pair(west_bank, west_x, y)
        slots += bank_pair(east_bank, east_x, y)

    predicate_y = north_top - bank_block_height() - MACRO_ROW_GAP - PREDICATE_SIZE[1]
    centre = (x0 + x1) / 2
    slots.append(("predicate", 0, centre - PREDICATE_CHANNEL / 2 - PREDICATE_SIZE[0], predicate_y, PREDICATE_ORIENT[0]))
    slots.append(("predicate", 1, centre + PREDICATE_CHANNEL / 2, predicate_y, PREDICATE_ORIENT[1]))
    return [(kind, key, round(x, 3), round(y, 3), orient) for kind, key, x, y, orient in slots]


def bank_pair(bank, x, y):
    return [
        ("bank", (bank, 0), x, y, BANK_ORIENT[0]),
        ("bank", (bank, 1), x + BANK_SIZE[0] + BANK_CHANNEL, y, BANK_ORIENT[1]),
    ]


def blockages(core):
    x0, y0, x1, y1 = core
    centre = (x0 + x1) / 2
    block_height = bank_block_height()
    bank_width = 2 * BANK_SIZE[0] + BANK_CHANNEL
    north_bottom, south_top = bank_block_edges(core)
    regions = []

    # The gap between the bank columns faces only the backs of the macros, so global placement keeps it
    # free. In the north block it takes the L2 bus inverters, which the flow moves there after placement
    # to repeat the bus halfway across the block. The blockages are soft because end caps stand in the
    # gap's rows.
    regions.append(("soft", 0, centre - COLUMN_GAP / 2, y1 - block_height, centre + COLUMN_GAP / 2, y1))
    regions.append(("soft", 0, centre - COLUMN_GAP / 2, y0, centre + COLUMN_GAP / 2, y0 + block_height))

    for west_x in (centre - COLUMN_GAP / 2 - bank_width, centre + COLUMN_GAP / 2):
        mouth_left = west_x + BANK_SIZE[0] - MOUTH_MARGIN
        mouth_right = west_x + BANK_SIZE[0] + BANK_CHANNEL + MOUTH_MARGIN
        regions.append(("soft", 0, mouth_left, north_bottom - MOUTH_DEPTH, mouth_right, north_bottom))
        regions.append(("soft", 0, mouth_left, south_top, mouth_right, south_top + MOUTH_DEPTH))
    return [(kind, density, round(a, 3), round(b, 3), round(c, 3), round(d, 3)) for kind, density, a, b, c, d in regions]


def blockage_lines(core):
    lines = []
    for kind, density, a, b, c, d in blockages(core):
        if kind == "hard":
            lines.append(f"create_blockage -region {{{a} {b} {c} {d}}}")
        elif kind == "soft":
            lines.append(f"create_blockage -region {{{a} {b} {c} {d}}} -soft")
        else:
            lines.append(f"create_blockage -region {{{a} {b} {c} {d}}} -max_density {density}")
    return lines


def bank_block_edges(core):
    x0, y0, x1, y1 = core
    height = BANK_SIZE[1]
    north_top = snap(y1 - height, MACRO_Y_GRID) + height
    south_bottom = snap_up(y0, MACRO_Y_GRID)
    return north_top - bank_block_height(), south_bottom + bank_block_height()


def pin_segments(die, core):
    _, _, _, die_height = die
    block_height = bank_block_height()
    top = die_height - DIE_MARGIN
    l2_bottom = top - block_height * L2_SPAN_OF_BANK_BLOCK
    bottom = DIE_MARGIN
    segments = []
    for edge, groups in PIN_GROUPS.items():
        (l2_prefixes, l2_layers), (rest_prefixes, rest_layers) = groups
        segments.append((edge, l2_prefixes, l2_layers, round(top, 3), round(l2_bottom, 3)))
        segments.append((edge, rest_prefixes, rest_layers, round(l2_bottom - 1.0, 3), round(bottom, 3)))
    return segments


def write_outline(path, die, core):
    lines = [
        f"export DIE_AREA = {die[0]} {die[1]} {die[2]} {die[3]}",
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_macros(path, core):
    lines = [
        "set bank_slots {",
    ]
    slots = macro_slots(core)
    for kind, key, x, y, orient in slots:
        if kind == "bank":
            lines.append(f"  {key[0]},{key[1]} {{{x} {y} {orient}}}")
    lines.append("}")
    lines.append("set predicate_slots {")
    for kind, key, x, y, orient in slots:
        if kind == "predicate":
            lines.append(f"  {key} {{{x} {y} {orient}}}")
    lines.append("}")
    lines.append("")
    lines.append("# banks")
    lines.append(f"set banks [get_cells -hierarchical -filter \"ref_name == {BANK_MACRO}\"]")
    lines.append(f"if {{[llength $banks] != {len([s for s in slots if s[0] == 'bank'])}}} {{")
    lines.append(f"  error \"found [llength $banks] instances of {BANK_MACRO}\"")
    lines.append("}")
    lines.append("foreach macro $banks {")
    lines.append("  set name [get_full_name $macro]")
    lines.append(f"  if {{![regexp {{{BANK_PATTERN}}} $name -> bank copy] || ![dict exists $bank_slots $bank,$copy]}} {{")
    lines.append("    error \"$name fits no bank slot\"")
    lines.append("  }")
    lines.append("  lassign [dict get $bank_slots $bank,$copy] x y orient")
    lines.append("  place_macro -macro_name $name -location [list $x $y] -orientation $orient")
    lines.append("}")
    lines.append("")
    lines.append("# predicate pair")
    lines.append(f"set predicates [get_cells -hierarchical -filter \"ref_name == {PREDICATE_MACRO}\"]")
    lines.append("if {[llength $predicates] != 2} {")
    lines.append(f"  error \"found [llength $predicates] instances of {PREDICATE_MACRO}\"")
    lines.append("}")
    lines.append("foreach macro $predicates {")
    lines.append("  set name [get_full_name $macro]")
    lines.append(f"  if {{![regexp {{{PREDICATE_PATTERN}}} $name -> copy] || ![dict exists $predicate_slots $copy]}} {{")
    lines.append("    error \"$name fits no predicate slot\"")
    lines.append("  }")
    lines.append("  lassign [dict get $predicate_slots $copy] x y orient")
    lines.append("  place_macro -macro_name $name -location [list $x $y] -orientation $orient")
    lines.append("}")
    lines.append("")
    lines.append("# blockages")
    lines += blockage_lines(core)
    path.write_text("\n".join(lines) + "\n")


def write_pins(path, die, core):
    lines = [
        "set ::die_width " + str(die[2]),
        "",
        "# Ports of a group are spread evenly over their stretch of the edge in bit order, taking the",
        "# group's layers in turn, and the placer moves each to the nearest free track.",
        "proc place_edge_group {edge prefixes layers top bottom} {",
        "  set ports {}",
        "  foreach prefix $prefixes {",
        "    set found [lsort -dictionary [lmap port [get_ports $prefix*] {get_full_name $port}]]",
        "    if {![llength $found]} {",
        "      error \"no port begins with $prefix\"",
        "    }",
        "    lappend ports {*}$found",
        "  }",
        "  set step [expr {($top - $bottom) / [llength $ports]}]",
        "  set x [expr {$edge eq \"west\" ? 0.0 : $::die_width}]",
        "  set index 0",
        "  foreach port $ports {",
        "    set y [expr {$top - ($index + 0.5) * $step}]",
        "    set layer [lindex $layers [expr {$index % [llength $layers]}]]",
        "    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary",
        "    incr index",
        "  }",
        "}",
        "",
    ]
    for edge, prefixes, layers, top, bottom in pin_segments(die, core):
        lines.append(f"place_edge_group {edge} {{{' '.join(prefixes)}}} {{{' '.join(layers)}}} {top} {bottom}")
    path.write_text("\n".join(lines) + "\n")


def write_regions(path, core, revision="svu"):
    x0, y0, x1, y1 = core
    north_bottom, south_top = bank_block_edges(core)
    stretches = {"north": (north_bottom, y1), "below": (y0, north_bottom), "middle": (south_top, north_bottom)}
    lines = [
        "# Global placement keeps all other cells out of a region, so a region is only as wide as its cells",
        "# need, from its edge inwards.",
        "proc group_region {name patterns edge x bottom top} {",
        "  set block [ord::get_db_block]",
        "  set dbu [$block getDbUnitsPerMicron]",
        "  set cells [get_cells -quiet $patterns]",
        "  if {![llength $cells]} {",
        "    error \"region $name finds no cell\"",
        "  }",
        "  set area 0.0",
        "  foreach cell $cells {",
        "    set master [[sta::sta_to_db_inst $cell] getMaster]",
        "    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]",
        "  }",
        f"  set width [expr {{max({REGION_MIN_WIDTH}, $area / {REGION_DENSITY} / ($top - $bottom))}}]",
        "  set inner [expr {$edge eq \"west\" ? $x + $width : $x - $width}]",
        "  set region [odb::dbRegion_create $block $name]",
        "  $region setRegionType INCLUSIVE",
        "  odb::dbBox_create $region [expr {round(min($x, $inner) * $dbu)}] [expr {round($bottom * $dbu)}] \\",
        "    [expr {round(max($x, $inner) * $dbu)}] [expr {round($top * $dbu)}]",
        "  set group [odb::dbGroup_create $region $name]",
        "  foreach cell $cells {",
        "    $group addInst [sta::sta_to_db_inst $cell]",
        "  }",
        "  puts [format \"floorplan: region %s holds %d cells of %.0f um2 in %.1f um\" $name [llength $cells] $area $width]",
        "}",
        "",
    ]
    lines.append("source [file join $::env(FLOW_DIR) bank_logic.tcl]")
    for name, patterns, edge, stretch in PORT_REGIONS:
        if name == "ports_east" and revision == "svu_fp8":
            patterns = patterns + FP8_EAST
        bottom, top = stretches[stretch]
        start = x0 if edge == "west" else x1
        lines.append(f"group_region {name} {{{' '.join(patterns)}}} {edge} {start:.3f} {bottom:.3f} {top:.3f}")
    path.write_text("\n".join(lines) + "\n")


def read_base(path):
    """Die, macro places and pin places of a laid-out revision, read from its DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL).group(1)
    macros = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(fakeram7_\w+)\s+\+\s+FIXED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             components, re.MULTILINE):
        macros.append((match.group(1).replace("\\", ""), int(match.group(3)) / units, int(match.group(4)) / units,
                       match.group(5)))
    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL).group(1)
    for statement in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        if not name or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        if not layer or not place:
            sys.exit(f"floorplan: pin {name.group(1)} of {path} has no layer or place")
        pins.append((name.group(1).replace("\\", ""), layer.group(1), int(place.group(1)) / units,
                     int(place.group(2)) / units))
    if len(macros) != 18 or not pins:
        sys.exit(f"floorplan: {path} has {len(macros)} macros and {len(pins)} pins")
    return die, macros, pins


def write_macros_from_base(path, core, macros):
    lines = ["# macros where the base revision has them"]
    for name, x, y, orient in macros:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x} {y}}} -orientation {orient}")
    lines.append("")
    lines.append("# blockages")
    lines += blockage_lines(core)
    path.write_text("\n".join(lines) + "\n")


def write_pins_from_base(path, pins):
    lines = ["# pins where the base revision has them, each on its layer"]
    for name, layer, x, y in pins:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for outline.mk, macros.tcl, pins.tcl and regions.tcl")
    size = parser.add_mutually_exclusive_group()
    size.add_argument("--core-width", type=float, help="core width in um")
    size.add_argument("--area-report", help="synthesis area report; the core is sized for --utilization")
    size.add_argument("--cell-area", type=float, help="standard-cell area of the placed design in um2; the core is "
                      "sized for it and the macros at --utilization")
    parser.add_argument("--utilization", type=float, default=0.44)
    parser.add_argument("--base-def", help="final DEF of the base revision, whose outline, macros and pins are kept")
    parser.add_argument("--revision", default="svu", choices=["svu", "svu_fp8"])
    args = parser.parse_args()

    base = None
    if args.base_def:
        base = read_base(args.base_def)
        args.core_width = base[0][2] - 2 * DIE_MARGIN

    if args.area_report:
        core_width = core_width_from_area(synthesized_area(args.area_report), args.utilization)
    elif args.cell_area:
        core_width = core_width_from_area(args.cell_area + MACRO_AREA, args.utilization)
    else:
        core_width = args.core_width or PLAN_CORE[0]
    die, core = outline(core_width)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_outline(out / "outline.mk", die, core)
    if base:
        if tuple(round(v, 3) for v in die) != tuple(round(v, 3) for v in base[0]):
            sys.exit(f"floorplan: the outline {die} is not the base revision's {base[0]}")
        write_macros_from_base(out / "macros.tcl", core, base[1])
        write_pins_from_base(out / "pins.tcl", base[2])
    else:
        write_macros(out / "macros.tcl", core)
        write_pins(out / "pins.tcl", die, core)
    write_regions(out / "regions.tcl", core, args.revision)
    width = core[2] - core[0]
    height = core[3] - core[1]
    print(f"floorplan: die {die[2]} x {die[3]} um, core {width:.2f} x {height:.2f} um, "
          f"macros {MACRO_AREA:.0f} um2 ({100 * MACRO_AREA / (width * height):.1f}% of the core)")


if __name__ == "__main__":
    main()
