#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists

Compares the fan-in cone of every endpoint (a register, clock gate, latch,
pad, macro or partition input) of the released and the changed synthesis,
register by register, and writes a Tcl list of the cells to copy into the
routed database and the pins to connect.

Usage: eco_cones.py RELEASED.v CHANGED.v LIBERTY CARRY OUT.tcl LEF...

Synthesis maps unchanged logic differently once any part of the design
changes, so a cone that differs is carried only where its register matches a
pattern of the CARRY file (one glob a line): the registers whose next state
the RTL change touches. New registers are always carried. The equivalence
proof of the patched layout against the changed RTL shows that the list was
whole. The LEF files give the pin directions of pads, macros and blocks.
"""

import fnmatch
import hashlib
import re
import sys


# Read the cell library: output pins and sequential cells
def read_liberty(path):
    outputs = {}
    sequential = set()
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                outputs[cell] = set()
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r'\s*direction\s*:\s*"?output', line) and pin:
                outputs[cell].add(pin)
            if re.match(r'\s*(ff|latch|clock_gating_integrated_cell)\b', line.strip()) or \
               re.match(r'\s*(ff|latch)\s*\(', line):
                sequential.add(cell)
    return outputs, sequential


# Read the output pins of pads, macros and blocks
def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif len(words) >= 2 and words[0] == 'PIN' and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == 'DIRECTION' and macro and pin:
                    if words[1].startswith('OUTPUT') or words[1].startswith('INOUT'):
                        outputs[macro].add(pin)
    return outputs


# Split a connection into its bits, most significant first
def connection_bits(text):
    text = text.strip()
    if text.startswith('{'):
        return [part.strip() for part in split_concat(text[1:-1])]
    return [text]


def split_concat(text):
    parts = []
    current = ''
    escaped = False
    for char in text:
        if escaped:
            current += char
            if char == ' ':
                escaped = False
            continue
        if char == '\\':
            escaped = True
            current += char
        elif char == ',':
            parts.append(current)
            current = ''
        else:
            current += char
    parts.append(current)
    return parts


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


# Read a flat gate netlist: instances with their pin nets, and the ports
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = set()
    for match in re.finditer(r'^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w\\.\[\]$]+)\s*;', text, re.M):
        name = clean(match.group(5))
        if match.group(2):
            high = int(match.group(3))
            low = int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f'{name}[{bit}]')
        else:
            ports.add(name)
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(text):
        master = match.group(1)
        if master in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        name = clean(match.group(2))
        pins = {}
        for pin_match in re.finditer(r'\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)', match.group(3)):
            pin = pin_match.group(1)
            bits = connection_bits(pin_match.group(2))
            if len(bits) == 1 and not pin_match.group(2).strip().startswith('{'):
                if bits[0]:
                    pins[pin] = clean(bits[0])
            else:
                width = len(bits)
                for index, bit in enumerate(bits):
                    if bit:
                        pins[f'{pin}[{width - 1 - index}]'] = clean(bit)
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, outputs, sequential, blocks):
        self.ports, self.instances = read_netlist(path)
        self.library = set(outputs)
        self.outputs = dict(blocks)
        self.outputs.update(outputs)
        self.sequential = sequential
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.memo = {}

    def is_output(self, master, pin):
        if master not in self.outputs:
            raise SystemExit(f'eco_cones: FAIL no view gives the pins of {master}')
        base = pin.split('[')[0]
        return pin in self.outputs[master] or base in self.outputs[master]

    def combinational(self, name):
        master = self.instances[name][0]
        return master in self.library and master not in self.sequential

    # Hash the cone that drives a net, down to registers, ports and blocks
    def cone(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = 'loop'
        driver = self.driver.get(net)
        if driver is None:
            value = ('port', net) if net in self.ports else ('open', net)
        elif not self.combinational(driver[0]):
            value = ('leaf', driver[0], driver[1])
        else:
            master, pins = self.instances[driver[0]]
            inputs = tuple(sorted((pin, self.cone(pin_net)) for pin, pin_net in pins.items()
                                  if pin not in self.outputs[master]))
            value = ('cell', master, driver[1], inputs)
        digest = hashlib.sha1(repr(value).encode()).hexdigest()
        self.memo[net] = digest
        return digest

    # Endpoints: every input pin of a cell that is not combinational
    def endpoints(self):
        result = {}
        for name, (master, pins) in self.instances.items():
            if self.combinational(name):
                continue
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    continue
                if net in self.driver or net in self.ports:
                    result[(name, pin)] = self.cone(net)
        return result

    # Combinational cells in the cone of a net
    def cone_cells(self, net, found):
        driver = self.driver.get(net)
        if driver is None or not self.combinational(driver[0]) or driver[0] in found:
            return
        found.add(driver[0])
        master, pins = self.instances[driver[0]]
        for pin, pin_net in pins.items():
            if pin not in self.outputs[master]:
                self.cone_cells(pin_net, found)


def tcl_word(text):
    return '{' + text + '}'


def main():
    if len(sys.argv) < 7:
        print(__doc__)
        sys.exit(2)
    released_path, changed_path, liberty, carry_path, out_path = sys.argv[1:6]
    with open(carry_path) as handle:
        carry = [line.strip() for line in handle if line.strip() and not line.startswith('#')]
    if not carry:
        print(f'eco_cones: FAIL {carry_path} names no register')
        sys.exit(1)
    outputs, sequential = read_liberty(liberty)
    blocks = read_lef_outputs(sys.argv[6:])
    for master in list(blocks):
        if master in outputs:
            del blocks[master]
    if not outputs or not sequential:
        print(f'eco_cones: no cells read from {liberty}')
        sys.exit(1)
    sys.setrecursionlimit(100000)
    print(f'eco_cones: reading {released_path}')
    released = Netlist(released_path, outputs, sequential, blocks)
    print(f'eco_cones: reading {changed_path}')
    changed = Netlist(changed_path, outputs, sequential, blocks)

    before = released.endpoints()
    after = changed.endpoints()
    differing = sorted(end for end, digest in after.items() if before.get(end) != digest)
    # Clock and reset pins of carried registers keep the released tree
    changed_ends = [end for end in differing
                    if any(fnmatch.fnmatchcase(end[0], pattern) for pattern in carry)
                    and end[1] not in ('CLK', 'RESET_B', 'GATE')]
    for pattern in carry:
        if not any(fnmatch.fnmatchcase(end[0], pattern) for end in differing):
            print(f'eco_cones: FAIL no changed cone matches {pattern}')
            sys.exit(1)
    removed_ends = sorted(end for end in before if end not in after)
    new_cells = sorted(name for name in changed.instances
                       if name not in released.instances and not changed.combinational(name))
    removed_cells = sorted(name for name in released.instances
                           if name not in changed.instances and not released.combinational(name))
    print(f'eco_cones: {len(after)} endpoints, {len(differing)} mapped differently, {len(changed_ends)} carried, '
          f'{len(new_cells)} new registers or blocks, {len(removed_cells)} removed')
    for name in removed_cells:
        print(f'eco_cones: removed {name}')
    if removed_cells or removed_ends and any(end[0] in changed.instances for end in removed_ends):
        print('eco_cones: FAIL the patch removes registers or pins, which this script does not carry')
        sys.exit(1)

    # Copy the cones behind every changed endpoint
    copied = set()
    for name, pin in changed_ends:
        net = changed.instances[name][1][pin]
        changed.cone_cells(net, copied)
    for name in new_cells:
        master, pins = changed.instances[name]
        for pin, net in pins.items():
            if not changed.is_output(master, pin) and pin not in ('CLK', 'RESET_B', 'GATE'):
                changed.cone_cells(net, copied)
    print(f'eco_cones: {len(copied)} combinational cells to copy')

    # Name the net at each pin of a copied or new cell
    def net_key(net):
        driver = changed.driver.get(net)
        if driver is None:
            if net in changed.ports:
                return f'port {net}'
            return None
        if driver[0] in copied or driver[0] in new_cells:
            return f'new eco_{net}'
        return f'leaf {driver[0]} {driver[1]}'

    # Copied gates take new names, since synthesis numbers its gates afresh
    # New registers keep their names with the brackets escaped, as the
    # released layout holds them from the netlist's escaped identifiers
    def cell_name(name):
        if name in copied:
            return f'eco{name}'
        return name.replace('[', '\\[').replace(']', '\\]')

    lines = ['# Generated by scripts/eco_cones.py from the released and changed synthesis; do not edit', '']
    lines.append('set eco_cells {')
    for name in sorted(copied) + new_cells:
        master = changed.instances[name][0]
        lines.append(f'  {{{tcl_word(cell_name(name))} {master}}}')
    lines.append('}')
    groups = {}
    lines.append('set eco_pins {')
    for name in sorted(copied) + new_cells:
        master, pins = changed.instances[name]
        for pin, net in sorted(pins.items()):
            if name in new_cells and pin in ('CLK', 'RESET_B', 'GATE'):
                if (pin, net) not in groups:
                    siblings = sorted({other for other, (other_master, other_pins) in changed.instances.items()
                                       if other not in new_cells and other_pins.get(pin) == net
                                       and not changed.combinational(other)})
                    if not siblings:
                        print(f'eco_cones: FAIL no register shares {pin} of {name}')
                        sys.exit(1)
                    groups[(pin, net)] = (f'group{len(groups)}', siblings)
                kind = 'clock' if pin in ('CLK', 'GATE') else 'share'
                lines.append(f'  {{{tcl_word(cell_name(name))} {pin} {kind} {groups[(pin, net)][0]}}}')
                continue
            key = net_key(net)
            if key is None:
                print(f'eco_cones: FAIL net {net} at {name}/{pin} has no driver')
                sys.exit(1)
            parts = key.split(' ')
            lines.append(f'  {{{tcl_word(cell_name(name))} {pin} {parts[0]} {{{" ".join(tcl_word(p) for p in parts[1:])}}}}}')
    lines.append('}')
    lines.append('set eco_groups {')
    for (pin, net), (group, siblings) in sorted(groups.items(), key=lambda item: item[1][0]):
        lines.append(f'  {group} {{')
        for sibling in siblings:
            lines.append(f'    {tcl_word(sibling)}')
        lines.append('  }')
    lines.append('}')
    lines.append('set eco_rewire {')
    for name, pin in changed_ends:
        if name in new_cells:
            continue
        net = changed.instances[name][1][pin]
        key = net_key(net)
        if key is None:
            print(f'eco_cones: FAIL net {net} at {name}/{pin} has no driver')
            sys.exit(1)
        parts = key.split(' ')
        lines.append(f'  {{{tcl_word(name)} {pin} {parts[0]} {{{" ".join(tcl_word(p) for p in parts[1:])}}}}}')
        print(f'eco_cones: rewire {name}/{pin}')
    lines.append('}')
    with open(out_path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'eco_cones: wrote {out_path}')


if __name__ == '__main__':
    main()
