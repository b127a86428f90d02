#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist, and swap scan inputs in a copy for the failing case."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;=]|\S")
SCAN_FLOP = re.compile(r"^SDFH")
NON_INVERTING = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
LOCKUP_LATCH = re.compile(r"^(DLL|DHL)")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        module = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                outputs.setdefault(module, set())
                continue
            found = re.match(r"\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if found and module:
                outputs[module].update(name.strip() for name in found.group(1).split(","))
    for flavour in ("L", "SL"):
        for module in list(outputs):
            if module.endswith("_ASAP7_75t_R"):
                outputs.setdefault(module[:-1] + flavour, outputs[module])
    return outputs


def read_netlist(path):
    text = Path(path).read_text()
    tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]
    tokens.append(("", len(text), len(text)))
    instances = {}
    assigns = {}
    ports = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position][0] != value:
            raise NetlistError(f"expected '{value}' near character {tokens[position][1]}, found '{tokens[position][0]}'")
        position += 1

    def skip_statement():
        nonlocal position
        while tokens[position][0] != ";":
            if not tokens[position][0]:
                raise NetlistError(f"{path} ends inside a statement")
            position += 1
        position += 1

    def expression():
        # a single net is kept; buses and concatenations reach only the macros
        nonlocal position
        depth = 0
        words = []
        while True:
            word = tokens[position][0]
            if not word:
                raise NetlistError(f"{path} ends inside a statement")
            if word == "(" or word == "{":
                depth += 1
            elif word in (")", "}"):
                if depth == 0:
                    break
                depth -= 1
            elif word == "," and depth == 0:
                break
            words.append(word)
            position += 1
        return words[0] if len(words) == 1 else None

    modules = 0
    ended = False
    while position < len(tokens) - 1:
        word = tokens[position][0]
        if word == "module":
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist must be flat")
            skip_statement()
        elif word in ("input", "output", "inout"):
            direction = word
            position += 1
            width = 1
            if tokens[position][0] == "[":
                high = int(tokens[position + 1][0])
                low = int(tokens[position + 3][0])
                width = abs(high - low) + 1
                position += 5
            while tokens[position][0] != ";":
                if tokens[position][0] != ",":
                    ports[tokens[position][0]] = (direction, width)
                position += 1
            position += 1
        elif word in ("wire", "supply0", "supply1"):
            skip_statement()
        elif word == "assign":
            position += 1
            target = tokens[position][0]
            position += 1
            expect("=")
            source = expression()
            expect(";")
            if source is None:
                raise NetlistError(f"assign to {target} from an expression is not traced")
            assigns[target] = source
        elif word == "endmodule":
            ended = True
            position += 1
        else:
            cell = word
            start = tokens[position][1]
            position += 1
            name = tokens[position][0]
            position += 1
            instance = Instance(cell, name.rstrip(), start)
            expect("(")
            while tokens[position][0] != ")":
                expect(".")
                pin = tokens[position][0]
                position += 1
                expect("(")
                if tokens[position][0] == ")":
                    net = None
                else:
                    net = expression()
                expect(")")
                instance.pins[pin] = net
                if tokens[position][0] == ",":
                    position += 1
            expect(")")
            instance.end = tokens[position][2]
            expect(";")
            if instance.name in instances:
                raise NetlistError(f"instance {instance.name} appears twice")
            instances[instance.name] = instance
    if not ended:
        raise NetlistError(f"{path} has no endmodule")
    return text, instances, assigns, ports


def port_bits(ports, name):
    direction, width = ports.get(name, (None, 0))
    return [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name] if width == 1 else []


class Design:
    def __init__(self, netlist, model_files):
        self.text, self.instances, self.assigns, self.ports = read_netlist(netlist)
        outputs = output_pins(model_files)
        self.driver = {}
        for instance in self.instances.values():
            if instance.cell not in outputs:
                if instance.cell.startswith(("TAPCELL", "FILLER", "DECAP")) or not instance.pins:
                    continue
                if instance.cell.startswith("fakeram"):
                    continue
                raise NetlistError(f"no model of cell {instance.cell} ({instance.name})")
            for pin, net in instance.pins.items():
                if net is not None and pin in outputs[instance.cell]:
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
        self.flops = [instance for instance in self.instances.values() if SCAN_FLOP.match(instance.cell)]

    def trace(self, scan_out):
        """Walk back from a scan output to a scan input, taking the flops last to first."""
        flops = []
        inverters = 0
        net = scan_out
        seen = set()
        while True:
            if net is None:
                return None, flops, inverters, "an open pin"
            if re.match(r"^\d+'", net):
                return None, flops, inverters, f"the constant {net}"
            if net in seen:
                return None, flops, inverters, f"a loop at {net}"
            seen.add(net)
            source = re.match(r"^scan_in\[(\d+)\]$", net)
            if source:
                flops.reverse()
                return int(source.group(1)), flops, inverters, None
            if net in self.assigns:
                net = self.assigns[net]
                continue
            if net not in self.driver:
                return None, flops, inverters, f"the undriven net {net}"
            instance, pin = self.driver[net]
            if SCAN_FLOP.match(instance.cell):
                flops.append(instance)
                inverters += 1
                net = instance.pins.get("SI")
            elif LOCKUP_LATCH.match(instance.cell) or NON_INVERTING.match(instance.cell):
                net = instance.pins.get("D" if LOCKUP_LATCH.match(instance.cell) else "A")
            elif INVERTING.match(instance.cell):
                inverters += 1
                net = instance.pins.get("A")
            else:
                return None, flops, inverters, f"{instance.cell} {instance.name}"


def trace_chains(design, chain_count):
    chains = []
    faults = []
    outputs = port_bits(design.ports, "scan_out")
    inputs = port_bits(design.ports, "scan_in")
    if len(outputs) != chain_count or len(inputs) != chain_count:
        faults.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs, not {chain_count}")
    owner = {}
    for chain in range(chain_count):
        source, flops, inverters, stop = design.trace(f"scan_out[{chain}]")
        if stop:
            faults.append(f"chain {chain}: scan_out[{chain}] traced back through {len(flops)} flops to {stop}")
        elif source != chain:
            faults.append(f"chain {chain}: scan_out[{chain}] is fed from scan_in[{source}]")
        for flop in flops:
            if flop.name in owner:
                faults.append(f"chain {chain}: {flop.name} is also on chain {owner[flop.name]}")
            owner[flop.name] = chain
        chains.append((source, flops, inverters))
    missed = [flop.name for flop in design.flops if flop.name not in owner]
    if missed:
        faults.append(f"{len(missed)} of {len(design.flops)} scan flops are on no chain, {missed[0]} the first")
    lengths = [len(flops) for source, flops, inverters in chains if source is not None]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths range from {min(lengths)} to {max(lengths)}, more than one apart")
    return chains, faults


def command_trace(args):
    design = Design(args.netlist, args.models)
    chains, faults = trace_chains(design, args.chains)
    print(f"{len(design.flops)} scan flops in {args.netlist}")
    print("chain  source  flops  inversions  parity")
    lines = []
    for chain, (source, flops, inverters) in enumerate(chains):
        shown = "-" if source is None else f"{source}"
        parity = "odd" if inverters % 2 else "even"
        print(f"{chain:5}  {shown:>6}  {len(flops):5}  {inverters:10}  {parity}")
        lines.append(f"{chain} {-1 if source is None else source} {len(flops) if source is not None else 0} {inverters}")
    for fault in faults:
        print(f"fault: {fault}")
    Path(args.expect).write_text("\n".join(lines + [f"faults {len(faults)}"]) + "\n")
    if faults:
        print("netlist chains: FAIL")
        return 1
    print("netlist chains: pass")
    return 0


def command_swap(args):
    design = Design(args.netlist, args.models)
    chains, faults = trace_chains(design, args.chains)
    if faults:
        raise NetlistError("the netlist to be broken has faults of its own: " + faults[0])
    case = [line.split() for line in Path(args.case).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if len(case) != 2 or any(len(words) != 2 for words in case):
        raise NetlistError(f"{args.case} must name two flops as 'chain position', one a line")
    picked = []
    for chain, position in ((int(words[0]), int(words[1])) for words in case):
        flops = chains[chain][1]
        if not 1 <= position <= len(flops):
            raise NetlistError(f"chain {chain} has no position {position}")
        picked.append(flops[position - 1])
    first, second = picked
    nets = [first.pins["SI"], second.pins["SI"]]
    text = design.text
    pieces = []
    cursor = 0
    for instance, net in sorted(((first, nets[1]), (second, nets[0])), key=lambda item: item[0].start):
        statement = text[instance.start:instance.end]
        changed, count = re.subn(r"\.SI\(\s*[^)]*?\s*\)", lambda match: f".SI({net})", statement)
        if count != 1:
            raise NetlistError(f"{instance.name} has {count} SI connections")
        pieces.append(text[cursor:instance.start])
        pieces.append(changed)
        cursor = instance.end
    pieces.append(text[cursor:])
    Path(args.out).write_text("".join(pieces))
    print(f"SI of {first.name} and {second.name} swapped ({nets[0]}, {nets[1]})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", dest="models", action="append", required=True, help="a cell model file, for its output pins")
    parser.add_argument("--chains", type=int, default=16)
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--expect", required=True, help="chain table for the testbench")
    swap = commands.add_parser("swap")
    swap.add_argument("netlist")
    swap.add_argument("--case", required=True, help="two flops as 'chain position'")
    swap.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return command_trace(args) if args.command == "trace" else command_swap(args)
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print(f"scan chains: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
