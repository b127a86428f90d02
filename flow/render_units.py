"""Draw the routed block with its standard cells coloured by unit, the macros and the M7 signal wires."""

import argparse
import re
import sys
import time
from collections import Counter

import klayout.db as db
import klayout.lay as lay

# colour groups: label, fill colour, units
GROUPS = [
    ("register banks", 0x1f5fd6, ["bank", "u_prf"]),
    ("operand collector", 0xf28e1c, ["u_collector"]),
    ("lanes, permute", 0x1fa34a, ["lane", "u_permute"]),
    ("issue, queues", 0xd62728, ["u_issue", "u_scoreboard", "u_opq", "u_dispatch"]),
    ("mac, wbq, chain", 0x8e44c9, ["u_mac_port", "u_mac_wbq", "u_chain"]),
    ("load, store", 0x8c564b, ["u_load", "u_store"]),
    ("l2 stages", 0xf06bc0, ["u_l2_stage1", "u_l2_stage2"]),
    ("csr, rest", 0x14b8c8, []),
]
REST = len(GROUPS) - 1
TREE_COLOUR = 0x000000
MACRO_FILL = 0xf4edd4
MACRO_FRAME = 0x505050
WIRE_COLOUR = 0x1c2438
WIRE_STIPPLE = [0b1010, 0b0100, 0b1010, 0b0001]
WIRE_LAYER = "M7"

MACRO_MASTERS = ("fakeram7_64x256", "fakeram7_256x32")
SKIPPED_MASTERS = ("FILLER", "DECAP", "TAPCELL")
SKIPPED_NAMES = ("PHY_", "TAP_")
TREE_NAMES = ("clkbuf_", "sram_clock_buffer_", "scan_enable_tree", "scan_enable_trunk")
TREE_LABEL = "clock/scan-en trees"

# scan and clock pins tie flops of different units together, so they take no part in the vote.
IGNORED_PINS = {"SI", "SE", "CLK", "clk"}
MAX_FANOUT = 40
ROUNDS = 30

SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_lef(paths):
    sizes = {}
    wire_width = 0.032
    for path in paths:
        macro = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "LAYER" and len(words) == 2 and macro is None:
                    layer = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "WIDTH" and layer == WIRE_LAYER:
                    wire_width = float(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, layer):
                    macro = layer = None
    return sizes, wire_width


def unit_of(name):
    top = name.split("/", 1)[0]
    return re.split(r"[\[.$]", top, maxsplit=1)[0]


def read_def(path):
    design = {"units": 1000, "die": None, "cells": [], "nets": [], "wires": []}
    cells = design["cells"]
    nets = design["nets"]
    wires = design["wires"]
    wire_prefixes = ("NEW %s " % WIRE_LAYER, "+ ROUTED %s " % WIRE_LAYER)
    index = {}
    section = None
    pending = ""
    net = None
    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue

            if section == "NETS":
                if text.startswith(wire_prefixes):
                    points = POINT.findall(text)
                    if len(points) >= 2 and "RECT" not in text:
                        x1, y1 = points[0]
                        x2, y2 = points[1]
                        x1, y1 = int(x1), int(y1)
                        x2 = x1 if x2 == "*" else int(x2)
                        y2 = y1 if y2 == "*" else int(y2)
                        wires.append((x1, y1, x2, y2))
                    continue
                if text[0] == "N":
                    continue
                if text[0] == "-":
                    net = []
                    nets.append(net)
                    words = text.split(None, 2)
                    text = words[2] if len(words) > 2 else ""
                if net is not None and text:
                    if "USE CLOCK" in text:
                        net.append(-1)
                    if text[0] == "(":
                        for instance, pin in CONNECTION.findall(text.split(" + ", 1)[0]):
                            if pin not in IGNORED_PINS and instance in index:
                                net.append(index[instance])
                    if "+" in text:
                        net = None
                if text.startswith("END NETS"):
                    section = None
                continue

            if section == "COMPONENTS":
                pending += " " + text
                if not text.endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                if words[0] == "END":
                    section = None
                    continue
                name, master = words[1], words[2]
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words:
                        at = words.index(keyword)
                        x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                        break
                else:
                    continue
                if master.startswith(SKIPPED_MASTERS) or name.startswith(SKIPPED_NAMES):
                    continue
                index[name] = len(cells)
                cells.append((name.replace("\\", ""), master, x, y, orient))
                continue

            if text.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif text.startswith("NETS "):
                section = "NETS"
            elif text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
    return design


def label_cells(cells, nets):
    # seeds are the cells with hierarchical or register names
    labels = [None] * len(cells)
    fixed = [False] * len(cells)
    for number, (name, master, *_rest) in enumerate(cells):
        if master in MACRO_MASTERS or name.startswith(TREE_NAMES):
            fixed[number] = True
        elif "/" in name or "$" in name:
            labels[number] = unit_of(name)
            fixed[number] = True
    seeds = sum(label is not None for label in labels)

    # cell to nets, without clocks and wide nets
    cell_nets = [[] for _ in cells]
    kept = []
    for net in nets:
        if len(net) > MAX_FANOUT or -1 in net:
            continue
        members = list(set(net))
        if len(members) < 2:
            continue
        number = len(kept)
        kept.append(members)
        for cell in members:
            cell_nets[cell].append(number)

    # grow labels outwards from the seeds, a ring per round
    frontier = {cell for net in kept for cell in net if labels[cell] is None and not fixed[cell]}
    rounds = 0
    for rounds in range(1, ROUNDS + 1):
        updates = {}
        for cell in frontier:
            votes = Counter()
            for net in cell_nets[cell]:
                for other in kept[net]:
                    if other != cell and labels[other] is not None:
                        votes[labels[other]] += 1
            if votes:
                updates[cell] = max(sorted(votes), key=votes.__getitem__)
        if not updates:
            break
        frontier = set()
        for cell, label in updates.items():
            labels[cell] = label
            for net in cell_nets[cell]:
                for other in kept[net]:
                    if labels[other] is None and not fixed[other]:
                        frontier.add(other)
    return labels, seeds, rounds


def group_of_unit():
    table = {}
    for number, (_label, _colour, units) in enumerate(GROUPS):
        for unit in units:
            table[unit] = number
    return table


def add_text(region, text, x, y, height, dbu):
    generator = db.TextGenerator.default_generator()
    shapes = generator.text(text, dbu, height / generator.dheight())
    region.insert(shapes.moved(int(round(x / dbu)), int(round(y / dbu))))


def build_picture(design, sizes, wire_width, labels, output, width):
    units = design["units"]
    dbu = 1.0 / units
    x0, y0, x1, y1 = design["die"]
    layout = db.Layout()
    layout.dbu = dbu
    top = layout.create_cell("svu_top")
    groups = group_of_unit()

    # layers: cells by group, tree, macros, wires, die, legend
    cell_layers = [layout.layer(10 + number, 0) for number in range(len(GROUPS))]
    tree_layer = layout.layer(20, 0)
    macro_layer = layout.layer(30, 0)
    wire_layer = layout.layer(40, 0)
    die_layer = layout.layer(50, 0)
    text_layer = layout.layer(60, 0)

    counts = Counter()
    unknown = Counter()
    for (name, master, x, y, orient), label in zip(design["cells"], labels):
        size = sizes.get(master)
        if size is None:
            unknown[master] += 1
            continue
        w, h = int(round(size[0] * units)), int(round(size[1] * units))
        if orient in SWAPPED_ORIENTS:
            w, h = h, w
        box = db.Box(x, y, x + w, y + h)
        if master in MACRO_MASTERS:
            top.shapes(macro_layer).insert(box)
            counts["macros"] += 1
        elif name.startswith(TREE_NAMES):
            top.shapes(tree_layer).insert(box)
            counts["tree"] += 1
        else:
            group = groups.get(label, REST)
            top.shapes(cell_layers[group]).insert(box)
            counts[GROUPS[group][0]] += 1
    if unknown:
        print("no LEF size for", ", ".join(sorted(unknown)), file=sys.stderr)

    # signal wires at their drawn width
    half = int(round(wire_width * units / 2))
    wires = top.shapes(wire_layer)
    for wx1, wy1, wx2, wy2 in design["wires"]:
        wires.insert(db.Box(min(wx1, wx2) - half, min(wy1, wy2) - half, max(wx1, wx2) + half, max(wy1, wy2) + half))

    top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))

    # legend in a strip under the die
    die_width = (x1 - x0) * dbu
    column_width = die_width / 4.0
    swatch = 5.0
    legend = [(label, cell_layers[number]) for number, (label, _colour, _units) in enumerate(GROUPS)]
    legend += [(TREE_LABEL, tree_layer), ("SRAM macros", macro_layer), ("%s signal wires" % WIRE_LAYER, wire_layer)]
    rows = (len(legend) + 3) // 4
    text_region = db.Region()
    for number, (label, layer) in enumerate(legend):
        column, row = number % 4, number // 4
        left = x0 * dbu + column * column_width + 1.0
        bottom = y0 * dbu - (row + 1) * 9.0 - 2.0
        box = db.DBox(left, bottom, left + swatch, bottom + swatch)
        if layer == wire_layer:
            for step in range(int(swatch / wire_width / 2)):
                offset = left + step * wire_width * 2
                top.shapes(layer).insert(db.DBox(offset, bottom, offset + wire_width, bottom + swatch))
        else:
            top.shapes(layer).insert(box)
        add_text(text_region, label, left + swatch + 1.5, bottom + 0.6, 3.8, dbu)
    top.shapes(text_layer).insert(text_region)
    legend_bottom = y0 * dbu - rows * 9.0 - 4.0

    # view and layer styles
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    sparse = view.add_stipple("sparse", WIRE_STIPPLE, 4)

    def style(layer, fill, frame, pattern, line):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = line
        view.insert_layer(view.end_layers(), node)

    style(macro_layer, MACRO_FILL, MACRO_FRAME, 0, 4)
    for number, (_label, colour, _units) in enumerate(GROUPS):
        style(cell_layers[number], colour, colour, 0, 0)
    style(tree_layer, TREE_COLOUR, TREE_COLOUR, 0, 0)
    style(wire_layer, WIRE_COLOUR, WIRE_COLOUR, sparse, 0)
    style(die_layer, 0, 0x000000, 1, 4)
    style(text_layer, 0x000000, 0x000000, 0, 0)

    view.max_hier()
    frame = db.DBox(x0 * dbu - 2.0, legend_bottom, x1 * dbu + 2.0, y1 * dbu + 2.0)
    height = int(round(width * frame.height() / frame.width()))
    # drawn three times over in each direction and averaged down, with the stipple at the fine pitch, so
    # the wires come out as a light tint that leaves the cells readable. Frame widths count fine pixels.
    view.save_image_with_options(output, width, height, 1, 3, 1, frame, False)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    start = time.time()
    sizes, wire_width = read_lef(args.lef)
    design = read_def(args.def_file)
    if design["die"] is None:
        sys.exit("no DIEAREA in %s" % args.def_file)
    print("read %d cells, %d nets, %d %s wires in %.0f s"
          % (len(design["cells"]), len(design["nets"]), len(design["wires"]), WIRE_LAYER, time.time() - start))

    labels, seeds, rounds = label_cells(design["cells"], design["nets"])
    labelled = sum(label is not None for label in labels) - seeds
    print("%d named cells, %d labelled from them in %d rounds" % (seeds, labelled, rounds))
    unit_counts = Counter(label for label in labels if label is not None)
    print("units:", ", ".join("%s %d" % item for item in sorted(unit_counts.items())))

    counts = build_picture(design, sizes, wire_width, labels, args.out, args.width)
    print("legend:")
    for label, colour, units in GROUPS:
        print("  #%06x  %-22s %6d  %s" % (colour, label, counts[label], " ".join(units) or "everything else"))
    print("  #%06x  %-22s %6d" % (TREE_COLOUR, TREE_LABEL, counts["tree"]))
    print("  #%06x  %-22s %6d" % (MACRO_FILL, "SRAM macros", counts["macros"]))
    print("wrote %s in %.0f s" % (args.out, time.time() - start))


if __name__ == "__main__":
    main()
