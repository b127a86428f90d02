#!/usr/bin/env python3
"""Hold a placed svu_top to its floorplan and scan targets, from the DEF and the flow's settings."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan as plan  # noqa: E402

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PINS_EAST = {"FN", "S"}
PINS_WEST = {"N", "FS"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
LATCH = re.compile(r"^DLL")
# registers whose output nets the flow holds against repair (the L2 bus into its repeaters)
HELD_SOURCE = re.compile(r"^u_l2_stage1/bus_q")
HELD_LINK_REACH = 10.0
CHECKS = ["utilization", "keepouts", "pins", "macros", "scan", "layers", "frozen"]


class Failure(Exception):
    pass


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.MULTILINE | re.DOTALL)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if place:
            components[name] = {"master": master, "status": place.group(1), "x": int(place.group(2)) / units,
                                "y": int(place.group(3)) / units, "orient": place.group(4)}
        else:
            components[name] = {"master": master, "status": "UNPLACED"}

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        if words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = {
            "net": net.group(1) if net else None,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for statement in statements(text, "NETS"):
        words = statement.split()
        if words[0] != "-":
            continue
        connections = [(inst.replace("\\", ""), pin) for inst, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        nets[words[1]] = connections
        wiring = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement)
        nets[words[1] + "\0layers"] = wiring

    blockages = []
    for statement in statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in statement:
            continue
        partial = "PARTIAL" in statement or "SOFT" in statement
        for box in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            blockages.append((partial, [int(v) / units for v in box]))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "blockages": blockages}


def read_sizes(lef_paths):
    sizes, classes = {}, {}
    for path in lef_paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                classes[match.group(1)] = kind.group(1) if kind else "CORE"
    return sizes, classes


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


def check_utilization(design, sizes, classes, settings, check, target):
    core = [float(v) for v in settings.get("CORE_AREA", "").split()] if settings.get("CORE_AREA") else None
    if core is None or len(core) != 4:
        check.fail("settings: no CORE_AREA to measure utilization against")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if master not in sizes:
            check.fail(f"utilization: no LEF size for {master}")
            return
        width, height = sizes[master]
        if classes[master] == "BLOCK":
            macro_area += width * height
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += width * height
    utilization = 100 * (cell_area + macro_area) / core_area
    check.note(f"utilization {utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    if target is not None and abs(utilization - target) > 2.0:
        check.fail(f"utilization {utilization:.1f}% is not within 2 points of the target {target:.0f}%")


def check_keepouts(design, sizes, classes, settings, check):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    keepouts = []
    for name, component in design["components"].items():
        if classes.get(component["master"]) == "BLOCK" and component["status"] != "UNPLACED":
            x0, y0, x1, y1 = box_of(component, sizes)
            keepouts.append((f"halo of {name}", (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    for partial, box in design["blockages"]:
        if not partial:
            keepouts.append((f"blockage at {box}", tuple(box)))
    if not keepouts:
        check.fail("keep-outs: the DEF has no macro and no blockage")
        return
    intruders = 0
    for name, component in design["components"].items():
        if classes.get(component["master"]) == "BLOCK" or component["status"] == "UNPLACED":
            continue
        box = box_of(component, sizes)
        for label, keepout in keepouts:
            if overlaps(box, keepout):
                intruders += 1
                if intruders <= 10:
                    check.fail(f"keep-outs: {name} lies in the {label}")
                break
    if intruders > 10:
        check.fail(f"keep-outs: {intruders} cells in keep-outs in all")


def check_pins(design, check):
    die = design["die"]
    edges = plan.edge_prefixes()
    north_block_bottom = die[3] - plan.DIE_MARGIN - plan.bank_block_height()
    for name, pin in design["pins"].items():
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        prefix = next((p for p in sorted(edges, key=len, reverse=True) if name.startswith(p)), None)
        if prefix is None:
            check.fail(f"pins: {name} belongs to no interface")
            continue
        if pin["x"] is None:
            check.fail(f"pins: {name} is not placed")
            continue
        edge = edges[prefix]
        on_edge = abs(pin["x"] - die[0]) < 1.0 if edge == "west" else abs(pin["x"] - die[2]) < 1.0
        if not on_edge:
            check.fail(f"pins: {name} is not on the {edge} edge ({pin['x']:.2f}, {pin['y']:.2f})")
        if pin["layer"] not in plan.PIN_LAYERS:
            check.fail(f"pins: {name} is on {pin['layer']}, not on {' or '.join(sorted(plan.PIN_LAYERS))}")
        if prefix.startswith("l2_") and pin["y"] < north_block_bottom - 1.0:
            check.fail(f"pins: {name} is not at the north end of the {edge} edge")


def check_macros(design, sizes, check):
    die = design["die"]
    components = design["components"]
    top = die[3] - plan.DIE_MARGIN
    bottom = die[1] + plan.DIE_MARGIN
    block_height = plan.bank_block_height()
    centre = (die[0] + die[2]) / 2
    banks = {}
    predicates = {}
    for name, component in components.items():
        match = re.search(plan.BANK_PATTERN, name)
        if component["master"] == plan.BANK_MACRO and match:
            banks[(int(match.group(1)), int(match.group(2)))] = (name, component)
        match = re.search(plan.PREDICATE_PATTERN, name)
        if component["master"] == plan.PREDICATE_MACRO and match:
            predicates[int(match.group(1))] = (name, component)
    if len(banks) != 16 or len(predicates) != 2:
        check.fail(f"macros: found {len(banks)} bank copies and {len(predicates)} predicate copies, not 16 and 2")
        return

    north = {bank for row in plan.NORTH_BANKS for bank in row}
    for bank in range(8):
        (name0, copy0), (name1, copy1) = banks[(bank, 0)], banks[(bank, 1)]
        if "x" not in copy0 or "x" not in copy1:
            check.fail(f"macros: bank {bank} is not placed")
            continue
        if copy0["status"] != "FIXED" or copy1["status"] != "FIXED":
            check.fail(f"macros: bank {bank} is not fixed")
        if copy0["orient"] not in PINS_EAST or copy1["orient"] not in PINS_WEST:
            check.fail(f"macros: bank {bank} copies are {copy0['orient']} and {copy1['orient']}, so their pins do not face the channel")
        box0, box1 = box_of(copy0, sizes), box_of(copy1, sizes)
        channel = box1[0] - box0[2]
        if abs(box0[1] - box1[1]) > 0.01 or not 15.0 <= channel <= 25.0:
            check.fail(f"macros: bank {bank} copies are not a pair across a channel of about {plan.BANK_CHANNEL:.0f} um")
        if bank in north and box0[1] < top - block_height - 0.1:
            check.fail(f"macros: bank {bank} is not in the north bank block")
        if bank not in north and box0[3] > bottom + block_height + 0.1:
            check.fail(f"macros: bank {bank} is not in the south bank block")
    for edge, y in (("north", top), ("south", bottom)):
        touching = [b for b in banks.values() if abs((box_of(b[1], sizes)[3] if edge == "north" else box_of(b[1], sizes)[1]) - y) < 0.1]
        if not touching:
            check.fail(f"macros: no bank touches the {edge} edge of the core")

    for copy, (name, component) in predicates.items():
        if "x" not in component:
            check.fail(f"macros: {name} is not placed")
            continue
        box = box_of(component, sizes)
        if component["orient"] not in {"N", "FN"}:
            check.fail(f"macros: {name} is turned ({component['orient']})")
        if abs(box[3] - (top - block_height)) > 0.5:
            check.fail(f"macros: {name} is not against the south edge of the north bank block")
        if abs((box[0] + box[2]) / 2 - centre) > 0.2 * (die[2] - die[0]):
            check.fail(f"macros: {name} is not near the centre")
        faces_centre = component["orient"] in PINS_EAST if box[2] <= centre else component["orient"] in PINS_WEST
        if not faces_centre:
            check.fail(f"macros: {name} has its pins away from the lanes at the centre")


def trace_chains(design, settings, check):
    components = design["components"]
    nets = design["nets"]
    pins = design["pins"]
    loads = {}
    drivers = {}
    for net, connections in nets.items():
        if "\0" in net:
            continue
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master", "")
            if pin in {"QN", "Q", "Y"}:
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin, master))
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def next_elements(net, seen):
        found = []
        for inst, pin, master in loads.get(net, []):
            if pin == "SI":
                found.append(("flop", inst))
            elif (PASS_THROUGH.match(master) and pin == "A") or (LATCH.match(master) and pin == "D"):
                if inst in seen:
                    continue
                seen.add(inst)
                output = net_of.get((inst, "Y" if PASS_THROUGH.match(master) else "Q"))
                if output:
                    found += next_elements(output, seen)
        for name, pin in pins.items():
            if pin["net"] == net and name.startswith("scan_out"):
                found.append(("port", name))
        return found

    # A scan link may not ride a held net: it must leave through a buffer of its own beside the register.
    held_links = 0
    for net, (inst, pin) in drivers.items():
        if pin != "QN" or not HELD_SOURCE.match(inst):
            continue
        for load, load_pin, master in loads.get(net, []):
            if load_pin == "SI" or LATCH.match(master):
                check.fail(f"scan: the link into {load} rides the held output net of {inst}")
            elif PASS_THROUGH.match(master) and master.startswith("BUF"):
                source, buffer = components[inst], components[load]
                if "x" in source and "x" in buffer:
                    distance = abs(source["x"] - buffer["x"]) + abs(source["y"] - buffer["y"])
                    if distance > HELD_LINK_REACH:
                        check.fail(f"scan: the link buffer {load} stands {distance:.1f} um from {inst}")
                held_links += 1
        for port, pin in pins.items():
            if pin["net"] == net:
                check.fail(f"scan: the port {port} rides the held output net of {inst}")
    if held_links:
        check.note(f"scan: {held_links} links leave held nets through buffers of their own")

    asynchronous = settings.get("SCAN_ASYNC_INPUTS", "").split()
    first_stages = set()
    for name, component in components.items():
        if not component["master"].startswith("SDFH"):
            continue
        net = net_of.get((name, "D"))
        hops = 0
        while net and hops < 8:
            port = next((p for p, pin in pins.items() if pin["net"] == net and p in asynchronous), None)
            if port:
                first_stages.add(name)
                break
            driver = drivers.get(net)
            if not driver or not PASS_THROUGH.match(components[driver[0]]["master"]):
                break
            net = net_of.get((driver[0], "A"))
            hops += 1
    if asynchronous and len(first_stages) < len(asynchronous):
        check.fail(f"scan: found {len(first_stages)} synchronizer first stages behind {', '.join(asynchronous)}")

    count = int(settings.get("SCAN_CHAINS", "0"))
    lengths = []
    for k in range(count):
        port = f"scan_in[{k}]"
        if port not in pins or not pins[port]["net"]:
            check.fail(f"scan: {port} drives nothing")
            continue
        length, last = 0, None
        net = pins[port]["net"]
        visited = set()
        while True:
            found = next_elements(net, set())
            if len(found) != 1:
                check.fail(f"scan: chain {k} forks or stops after {length} flops ({len(found)} successors)")
                break
            kind, name = found[0]
            if kind == "port":
                if name != f"scan_out[{k}]":
                    check.fail(f"scan: chain {k} ends at {name}")
                break
            if name in visited:
                check.fail(f"scan: chain {k} loops at {name}")
                break
            visited.add(name)
            length += 1
            last = name
            net = net_of.get((name, "QN"))
        if last in first_stages:
            check.fail(f"scan: chain {k} ends on the synchronizer first stage {last}")
        lengths.append(length)
    if count == 0:
        check.fail("settings: SCAN_CHAINS is not set")
    elif len(lengths) == count:
        if max(lengths) - min(lengths) > 1:
            check.fail(f"scan: chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
        check.note(f"scan: {count} chains of {min(lengths)} to {max(lengths)} flops")
        flops = sum(1 for c in components.values() if c["master"].startswith("SDFH"))
        if sum(lengths) != flops:
            check.fail(f"scan: the chains hold {sum(lengths)} of {flops} scan flops")


def check_layers(design, settings, check):
    top = settings.get("MAX_ROUTING_LAYER")
    if top != "M7":
        check.fail(f"routing: MAX_ROUTING_LAYER is {top}, not M7")
        return
    limit = LAYER_ORDER.index("M7")
    for name, pin in design["pins"].items():
        if pin["use"] in {"POWER", "GROUND"}:
            continue
        if pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > limit:
            check.fail(f"routing: signal pin {name} is on {pin['layer']}")
    for key, layers in design["nets"].items():
        if "\0" in key:
            for layer in layers:
                if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
                    check.fail(f"routing: net {key.split(chr(0))[0]} has wires on {layer}")
                    break


def check_frozen(design, base, check):
    """The final drop keeps the base revision's outline, macro places and orientations, and pins."""
    if design["die"] != base["die"]:
        check.fail(f"frozen: the die {design['die']} is not the base revision's {base['die']}")
    macros = {name: c for name, c in base["components"].items() if c["master"].startswith("fakeram")}
    if not macros:
        check.fail("frozen: the base revision has no macro")
    for name, old in macros.items():
        new = design["components"].get(name)
        if not new:
            check.fail(f"frozen: macro {name} is missing")
        elif (new["master"], new.get("x"), new.get("y"), new.get("orient")) != (old["master"], old["x"], old["y"], old["orient"]):
            check.fail(f"frozen: macro {name} stands at ({new.get('x')}, {new.get('y')}) {new.get('orient')}, "
                       f"the base revision's at ({old['x']}, {old['y']}) {old['orient']}")
    for name, old in base["pins"].items():
        new = design["pins"].get(name)
        if not new:
            check.fail(f"frozen: pin {name} is missing")
        elif (new["layer"], new["x"], new["y"]) != (old["layer"], old["x"], old["y"]):
            check.fail(f"frozen: pin {name} is on {new['layer']} at ({new['x']}, {new['y']}), "
                       f"the base revision's on {old['layer']} at ({old['x']}, {old['y']})")
    extra = set(design["pins"]) - set(base["pins"])
    if extra:
        check.fail(f"frozen: {len(extra)} pins that the base revision lacks, such as {sorted(extra)[0]}")
    check.note(f"frozen: {len(macros)} macros and {len(base['pins'])} pins compared with the base revision")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's settings (config.mk)")
    parser.add_argument("--outline", help="the generated outline settings; default beside the build")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target-utilization", type=float, help="percent; only reported when left out")
    parser.add_argument("--only", nargs="+", choices=CHECKS, default=CHECKS, help="run only these checks")
    parser.add_argument("--base-def", help="final DEF of the base revision, for the frozen check")
    args = parser.parse_args()

    settings = read_settings(args.config)
    if args.outline:
        settings.update(read_settings(args.outline))
    design = read_def(args.def_file)
    sizes, classes = read_sizes(args.lef)
    check = Check()
    if "utilization" in args.only:
        check_utilization(design, sizes, classes, settings, check, args.target_utilization)
    if "keepouts" in args.only:
        check_keepouts(design, sizes, classes, settings, check)
    if "pins" in args.only:
        check_pins(design, check)
    if "macros" in args.only:
        check_macros(design, sizes, check)
    if "scan" in args.only:
        trace_chains(design, settings, check)
    if "layers" in args.only:
        check_layers(design, settings, check)
    if "frozen" in args.only:
        if args.base_def:
            check_frozen(design, read_def(args.base_def), check)
        elif args.only != CHECKS:
            check.fail("frozen: no --base-def to compare with")
        else:
            check.note("frozen: not judged, no --base-def (the base revision itself)")

    for note in check.notes:
        print(note)
    for failure in check.failures:
        print("FAIL", failure)
    if check.failures:
        print(f"floorplan check: {len(check.failures)} failures")
        sys.exit(1)
    print("floorplan check: pass")


if __name__ == "__main__":
    main()
