#!/usr/bin/env python3
"""Scan chain tracer for gate netlists"""

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "p2c"}
TRANSPARENT = re.compile(r"^sg13g2_(buf|dlygate|dlymux|inv)")
INVERTING = re.compile(r"^sg13g2_inv")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LOCKUP_LATCH = re.compile(r"^sg13g2_dllrq_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            words = tokens(handle.read())
        position = 0
        while position < len(words):
            if words[position] != "module":
                position += 1
                continue
            module = Module(clean(words[position + 1]))
            position = parse_module(words, position + 2, module)
            modules[module.name] = module
    return modules


def parse_reference(words, position):
    """One net reference: name, name[i], name[m:l] or a constant"""
    name = clean(words[position])
    position += 1
    if position < len(words) and words[position] == "[":
        if words[position + 2] == "]":
            name = f"{name}[{words[position + 1]}]"
            position += 3
        else:
            name = (name, int(words[position + 1]), int(words[position + 3]))
            position += 5
    return name, position


def parse_expression(words, position):
    """A connection: a reference or a concatenation, as a list MSB first"""
    if words[position] == "{":
        items = []
        position += 1
        while words[position] != "}":
            if words[position] == ",":
                position += 1
                continue
            part, position = parse_expression(words, position)
            items.extend(part)
        return items, position + 1
    reference, position = parse_reference(words, position)
    return [reference], position


def parse_module(words, position, module):
    while words[position] != ";":
        position += 1
    position += 1
    while words[position] != "endmodule":
        word = words[position]
        if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            low = high = None
            position += 1
            if words[position] == "[":
                high, low = int(words[position + 1]), int(words[position + 3])
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = clean(words[position])
                    if high is not None:
                        module.ranges[name] = (high, low)
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                position += 1
            position += 1
        elif word == "assign":
            left, position = parse_expression(words, position + 1)
            right, position = parse_expression(words, position + 1)
            module.aliases.append((left, right))
            position += 1
        else:
            cell = clean(word)
            position += 1
            if words[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(words[position], 0)
                    if depth == 0:
                        break
                position += 1
            name = clean(words[position])
            position += 2
            pins = {}
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    position += 3
                    if words[position] == ")":
                        nets = []
                    else:
                        nets, position = parse_expression(words, position)
                    pins[pin] = nets
                position += 1
            module.instances[name] = (cell, pins)
            position += 2
    return position + 1


def bits(module, items):
    """Expand references into single-bit names, MSB first"""
    result = []
    for item in items:
        if isinstance(item, tuple):
            name, high, low = item
            step = -1 if high >= low else 1
            result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        elif item in module.ranges and "[" not in item:
            high, low = module.ranges[item]
            step = -1 if high >= low else 1
            result.extend(f"{item}[{index}]" for index in range(high, low + step, step))
        else:
            result.append(item)
    return result


class Graph:
    """Driver of every bit of one module"""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        self.driver = {}
        for left, right in module.aliases:
            for a, b in zip(bits(module, left), bits(module, right)):
                self.union(a, b)
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                expanded = bits(module, nets)
                width = len(expanded)
                for offset, net in enumerate(expanded):
                    key = f"{pin}[{width - 1 - offset}]" if self.is_bus(cell, pin, width) else pin
                    self.pins[(name, key)] = net
                    if self.is_output(cell, key):
                        self.driver[self.find(net)] = (name, key)

    def is_bus(self, cell, pin, width):
        if cell in self.modules:
            return pin in self.modules[cell].ranges
        return width > 1

    def is_output(self, cell, pin):
        base = pin.split("[")[0]
        if cell in self.modules:
            return self.modules[cell].ports.get(base) == "output"
        if cell.startswith("sg13g2_IOPadOut"):
            return base == "pad"
        return base in OUTPUT_PINS

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def cell(self, name):
        return self.module.instances[name][0]

    def pin_net(self, name, pin):
        return self.find(self.pins.get((name, pin), ""))

    def port_of(self, net, direction):
        root = self.find(net)
        for port, kind in self.module.ports.items():
            if kind != direction:
                continue
            for bit in bits(self.module, [port]):
                if self.find(bit) == root:
                    return bit
        return None

    def source(self, net, limit=64):
        """Walk back through buffers and pads to a port or a cell output"""
        parity = 0
        net = self.find(net)
        for _ in range(limit):
            if re.match(r"^\d+'[bB]", net):
                return ("constant", net, None), parity
            if net in self.driver:
                name, pin = self.driver[net]
                cell = self.cell(name)
                if TRANSPARENT.match(cell):
                    parity ^= bool(INVERTING.match(cell))
                    net = self.pin_net(name, "A")
                    continue
                if cell == "sg13g2_IOPadIn":
                    net = self.pin_net(name, "pad")
                    continue
                if cell.startswith("sg13g2_IOPadOut"):
                    net = self.pin_net(name, "c2p")
                    continue
                return ("cell", name, pin), parity
            port = self.port_of(net, "input")
            if port is None:
                return ("undriven", net or "no net", None), parity
            return ("port", port, None), parity
        return ("loop", net, None), parity


def trace_chain(graph, end_net, chains_below):
    """Follow one chain back from its output net to its input port"""
    elements = []
    parity = 0
    net = end_net
    seen = set()
    while True:
        origin, flip = graph.source(net)
        parity ^= flip
        kind, name, pin = origin
        if kind == "port":
            return elements, parity, name
        if kind in ("constant", "undriven"):
            where = elements[-1][1] if elements else end_net
            raise ValueError(f"chain cut, {where} takes its scan data from {name}")
        if kind == "loop" or name in seen:
            raise ValueError(f"chain loops at {name}")
        seen.add(name)
        cell = graph.cell(name)
        if SCAN_FLOP.match(cell) and pin in ("Q", "Q_N"):
            elements.append(("flop", name))
            parity ^= pin == "Q_N"
            net = graph.pin_net(name, "SCD")
        elif LOCKUP_LATCH.match(cell) and pin == "Q":
            check_lockup(graph, name, elements)
            elements.append(("latch", name))
            net = graph.pin_net(name, "D")
        elif cell == "sg13g2_mux2_1" or cell == "sg13g2_mux2_2":
            select, select_parity = graph.source(graph.pin_net(name, "S"))
            if select[0] != "port" or select[1] != "test_mode":
                raise ValueError(f"mux {name} on the chain is not selected by test_mode")
            net = graph.pin_net(name, "A0" if select_parity else "A1")
        elif cell.startswith("sg13g2_and2_") and pin == "X":
            # Either input may hold scan_en, since the repair can swap them
            enables = [other for enable, other in (("A", "B"), ("B", "A"))
                       if graph.source(graph.pin_net(name, enable)) == (("port", "scan_en", None), 0)]
            if not enables:
                raise ValueError(f"gate {name} on the chain is not enabled by scan_en")
            net = graph.pin_net(name, enables[0])
        elif cell in chains_below and pin.startswith("scan_out["):
            bit = int(pin[len("scan_out["):-1])
            length, below_parity = chains_below[cell][bit]
            elements.append(("block", name, bit, length))
            parity ^= below_parity
            net = graph.pin_net(name, f"scan_in[{bit}]")
        else:
            raise ValueError(f"chain broken at {cell} {name}/{pin}")


def check_lockup(graph, name, elements):
    """A lockup latch must be held out of reset and open while its clock is low"""
    reset, reset_parity = graph.source(graph.pin_net(name, "RESET_B"))
    if reset[0] != "cell" or graph.cell(reset[1]) != ("sg13g2_tiehi", "sg13g2_tielo")[reset_parity]:
        raise ValueError(f"lockup latch {name} is not held out of reset")
    driver, _ = graph.source(graph.pin_net(name, "D"))
    if driver[0] != "cell" or not SCAN_FLOP.match(graph.cell(driver[1])):
        raise ValueError(f"lockup latch {name} does not follow a scan flop")
    latch_clock, latch_parity = graph.source(graph.pin_net(name, "GATE_N"))
    flop_clock, flop_parity = graph.source(graph.pin_net(driver[1], "CLK"))
    if (latch_clock, latch_parity) != (flop_clock, flop_parity):
        raise ValueError(f"lockup latch {name} is not clocked by {driver[1]}, which drives it")
    if elements and elements[-1][0] == "latch":
        raise ValueError(f"lockup latches {elements[-1][1]} and {name} follow each other")


def tied_value(graph, name, pin):
    """Value of a block's input bus where tie cells drive it, else None"""
    value = 0
    cell = graph.modules[graph.cell(name)]
    for bit in bits(cell, [pin]):
        origin, parity = graph.source(graph.pin_net(name, bit))
        if origin[0] != "cell" or not graph.cell(origin[1]).startswith("sg13g2_tie"):
            return None
        value = value * 2 + ((graph.cell(origin[1]) == "sg13g2_tiehi") ^ parity)
    return value


def check_enables(graph):
    """Every scan flop must take its enable from the scan_en port"""
    faults = []
    for name, (cell, _) in graph.module.instances.items():
        if SCAN_FLOP.match(cell):
            origin, parity = graph.source(graph.pin_net(name, "SCE"))
            if origin[:2] != ("port", "scan_en") or parity:
                faults.append(name)
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", help="module of the lower level, traced first")
    parser.add_argument("--index-pin", default="part_id",
                        help="input of the lower level that is tied to its place")
    parser.add_argument("--chain", action="append", required=True,
                        help="INPUT:OUTPUT[:PLACE] for each chain, in order")
    parser.add_argument("--balance", type=float, default=0.05, help="largest spread of chain lengths")
    parser.add_argument("--list", help="file for the order of every chain")
    parser.add_argument("--plusargs", help="file for the bench's chain lengths and parities")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"trace: no module {arguments.top}")
    failures = 0

    # Trace the lower level's chains first
    chains_below = {}
    if arguments.block:
        block_graph = Graph(modules[arguments.block], modules)
        chains_below[arguments.block] = {}
        bit = 0
        while f"scan_out[{bit}]" in bits(block_graph.module, ["scan_out"]):
            try:
                elements, parity, start = trace_chain(block_graph, f"scan_out[{bit}]", {})
            except ValueError as error:
                sys.exit(f"trace: {arguments.block} chain {bit}: {error}\ntrace: FAIL")
            if start != f"scan_in[{bit}]":
                print(f"trace: {arguments.block} chain {bit} starts at {start}")
                failures += 1
            length = sum(entry[0] == "flop" for entry in elements)
            chains_below[arguments.block][bit] = (length, parity)
            print(f"trace: {arguments.block} chain {bit}: {length} flops, parity {parity}")
            bit += 1

    # Trace each chain of the top back from its output
    graph = Graph(modules[arguments.top], modules)
    lengths = []
    on_chain = set()
    listing = []
    for index, spec in enumerate(arguments.chain):
        fields = spec.split(":")
        expected_in, expected_out = fields[0], fields[1]
        try:
            elements, parity, start = trace_chain(graph, expected_out, chains_below)
        except ValueError as error:
            print(f"trace: chain {index} ({expected_in} to {expected_out}): {error}")
            failures += 1
            lengths.append((0, 0))
            continue
        elements.reverse()
        length = sum({"flop": 1, "latch": 0}.get(entry[0], entry[-1]) for entry in elements)
        flops = [entry[1] for entry in elements if entry[0] == "flop"]
        latches = [entry[1] for entry in elements if entry[0] == "latch"]
        blocks = [entry for entry in elements if entry[0] == "block"]
        on_chain.update(flops)
        listing.append(f"chain {index}")
        listing.extend(f"  {' '.join(str(item) for item in entry[1:])}" for entry in elements)
        path = f"{len(flops)} flops, {len(latches)} lockup latches"
        for _, name, bit, size in blocks:
            path += f", then {name} chain {bit} ({size} flops)"
        print(f"trace: chain {index} from {start} to {expected_out}: {length} flops ({path}), parity {parity}")
        if start != expected_in:
            print(f"trace: chain {index} starts at {start}, not {expected_in}")
            failures += 1
        if len(fields) > 2:
            places = [(tied_value(graph, name, arguments.index_pin), bit) for _, name, bit, _ in blocks]
            if places != [(int(fields[2]), index % 2)]:
                print(f"trace: chain {index} passes {places} as (place, chain), not ({fields[2]}, {index % 2})")
                failures += 1
        lengths.append((length, parity))

    # Check the balance of the chains
    sizes = [length for length, _ in lengths if length > 0]
    if sizes:
        spread = max(sizes) / min(sizes) - 1
        print(f"trace: chains of {min(sizes)} to {max(sizes)} flops, {100 * spread:.2f}% apart")
        if spread > arguments.balance:
            print(f"trace: chains more than {100 * arguments.balance:.0f}% apart")
            failures += 1

    # Check coverage and enables
    flops = {name for name, (cell, _) in graph.module.instances.items() if SCAN_FLOP.match(cell)}
    missing = sorted(flops - on_chain)
    if missing:
        print(f"trace: {len(missing)} scan flops are on no chain, first {missing[0]}")
        failures += 1
    faults = check_enables(graph)
    if faults:
        print(f"trace: {len(faults)} scan flops do not take scan_en, first {faults[0]}")
        failures += 1
    print(f"trace: {len(flops)} scan flops in {arguments.top}, {len(on_chain)} on the chains")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("\n".join(listing) + "\n")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            handle.write(f"+chains={len(lengths)}\n")
            for index, (length, parity) in enumerate(lengths):
                handle.write(f"+length{index}={length}\n+parity{index}={parity}\n")

    if failures:
        print(f"trace: FAIL, {failures} faults")
        sys.exit(1)
    print("trace: PASS")


if __name__ == "__main__":
    main()
