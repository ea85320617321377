#!/usr/bin/env python3
"""Placed cells by kind and by block"""

import argparse
import collections
import glob
import os
import re
import sys

CHIP_BLOCKS = [
    ("transform", r"u_core\.(u_transform|transform_)"),
    ("FIFOs and ADC ports", r"u_core\.(u_adc_port|u_adc_clock_mux|u_adc_reset_sync|u_port_reset_sync)"),
    ("framer", r"u_core\.(u_framer|framer_)"),
    ("SPI", r"u_core\.u_spi_"),
    ("BIST", r"u_core\.u_bist_control"),
    ("PWM", r"u_core\.u_pwm_phase"),
    ("top registers", r"u_core\.u_top_regs"),
    ("partition interface", r"u_core\.(u_part_|part_|u_scan_gate|u_core_reset_sync)"),
    ("scan chains", r"scan_(input|lockup)"),
]
KINDS = ["scan flops", "other flops", "lockup latches", "scan input buffers", "clock tree",
         "repair buffers", "hold cells", "tie cells", "antenna diodes", "logic"]
HEADINGS = ["scan", "flop", "lockup", "scanbuf", "clock", "repair", "hold", "tie", "diode", "logic"]
EXCLUDED = re.compile(r"^(sg13g2_(fill|decap)|sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)")
SYNTH_NAME = re.compile(r"^_\d+_$")
CLOCK_PINS = {"CLK", "GATE_N", "A_CLK", "core_clk"}


def read_directions(paths):
    """Pin directions of every macro in the LEF files"""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components and net connections of a DEF"""
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    cells[unescape(statement[1])] = statement[2]
                else:
                    pins = []
                    for index, word in enumerate(statement):
                        if word == "(" and statement[index + 3] == ")" and statement[index + 1] != "PIN":
                            pins.append((unescape(statement[index + 1]), statement[index + 2]))
                        if word == "+":
                            break
                    nets[unescape(statement[1])] = pins
            statement = []
    return cells, nets


class Design:
    def __init__(self, cells, nets, directions):
        self.cells = cells
        self.directions = directions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def direction(self, inst, pin):
        return self.directions.get(self.cells.get(inst, ""), {}).get(pin, "INPUT")

    def inputs(self, inst):
        master = self.cells[inst]
        return [self.pin_net[(inst, pin)] for pin, kind in self.directions.get(master, {}).items()
                if kind == "INPUT" and (inst, pin) in self.pin_net]

    def outputs(self, inst):
        master = self.cells[inst]
        return [self.pin_net[(inst, pin)] for pin, kind in self.directions.get(master, {}).items()
                if kind == "OUTPUT" and (inst, pin) in self.pin_net]


def clock_cells(design):
    """Cells that drive clock nets, from every clock pin back to the pads or roots"""
    found = set()
    pending = [net for (inst, pin), net in design.pin_net.items()
               if pin in CLOCK_PINS and design.direction(inst, pin) == "INPUT"
               and not (pin == "GATE_N" and not design.cells[inst].startswith("sg13g2_dl"))]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in design.driver:
            continue
        seen.add(net)
        inst, pin = design.driver[net]
        master = design.cells[inst]
        if re.match(r"^sg13g2_(buf|inv|dlygate)", master):
            pending.append(design.pin_net.get((inst, "A"), ""))
        elif re.match(r"^sg13g2_mux2", master):
            pending.extend(design.pin_net.get((inst, name), "") for name in ("A0", "A1"))
        elif re.match(r"^sg13g2_s?lgcp", master):
            pending.append(design.pin_net.get((inst, "CLK"), ""))
        else:
            continue
        found.add(inst)
    return found


def kind_of(name, master, clock):
    if master.startswith("sg13g2_sdf"):
        return "scan flops"
    if master.startswith("sg13g2_df"):
        return "other flops"
    if master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dlygate"):
        return "lockup latches" if name.startswith("scan_lockup") else "logic"
    if name.startswith("scan_input_buffer"):
        return "scan input buffers"
    if name in clock:
        return "clock tree"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if re.match(r"^hold\d+$", name):
        return "hold cells"
    if re.match(r"^sg13g2_(buf|inv|dlygate)", master) and not SYNTH_NAME.match(name):
        return "repair buffers"
    return "logic"


def block_by_name(name, blocks):
    for block, pattern in blocks:
        if re.match(pattern, name):
            return block
    if not blocks:
        match = re.match(r"^(u_[A-Za-z0-9_]+)\.", name)
        if match:
            return match.group(1)
    return None


def assign_blocks(design, names, blocks, limit=12):
    """Named cells by prefix, the rest by the named cells that they feed"""
    owner = {name: block_by_name(name, blocks) for name in names}
    unknown = [name for name in names if owner[name] is None]
    for name in unknown:
        votes = collections.Counter()
        frontier = [name]
        visited = {name}
        for _ in range(limit):
            following = []
            for inst in frontier:
                for net in design.outputs(inst):
                    for load, pin in design.loads[net]:
                        if pin == "SCD" or load.startswith("scan_") or load in visited or load not in owner:
                            continue
                        visited.add(load)
                        if owner[load] is not None and block_by_name(load, blocks):
                            votes[owner[load]] += 1
                        else:
                            following.append(load)
            if votes:
                break
            frontier = following
        owner[name] = votes.most_common(1)[0][0] if votes else "pads and partition pins"
    return owner


def hold_reading(design, names):
    """What each hold cell pads, by the pins that its chain of cells ends on"""
    reading = collections.Counter()
    for name in names:
        ends = set()
        frontier = [name]
        visited = {name}
        while frontier:
            inst = frontier.pop()
            for net in design.outputs(inst):
                for load, pin in design.loads[net]:
                    master = design.cells.get(load, "")
                    if re.match(r"^sg13g2_(buf|inv|dlygate)", master) and load not in visited:
                        visited.add(load)
                        frontier.append(load)
                    elif pin == "SCD" or (load.startswith("scan_lockup") and pin == "D"):
                        ends.add("scan data")
                    elif pin == "RESET_B":
                        ends.add("reset")
                    elif master.startswith("RM_") or master == "ecd_part":
                        ends.add("macro inputs")
                    elif pin == "D" and master.startswith("sg13g2_sdf"):
                        ends.add("flop data")
                    else:
                        ends.add("logic")
        reading[" and ".join(sorted(ends)) or "nothing"] += 1
    return reading


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--level", choices=["chip", "part"], default="chip")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files with pin directions")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + arguments.lef
    if not lefs:
        sys.exit(f"kinds: no LEF files under {platform}")
    directions = read_directions(lefs)
    print(f"kinds: read {len(lefs)} LEF files, {len(directions)} macros")
    if not os.path.isfile(arguments.def_file):
        sys.exit(f"kinds: no file {arguments.def_file}")
    cells, nets = read_def(arguments.def_file)
    print(f"kinds: read {arguments.def_file}, {len(cells)} components, {len(nets)} nets")
    if not cells or not nets:
        sys.exit("kinds: no components or no nets read")
    missing = sorted({master for master in cells.values() if master not in directions})
    if missing:
        sys.exit(f"kinds: no LEF for {', '.join(missing[:5])}")

    design = Design(cells, nets, directions)
    counted = [name for name, master in cells.items()
               if not EXCLUDED.match(master) and not master.startswith("RM_") and master != "ecd_part"]
    excluded = len(cells) - len(counted)
    clock = clock_cells(design)
    kinds = {name: kind_of(name, cells[name], clock) for name in counted}
    blocks = CHIP_BLOCKS if arguments.level == "chip" else []
    owner = assign_blocks(design, counted, blocks)

    # Kinds
    totals = collections.Counter(kinds.values())
    print(f"kinds: {len(counted)} standard cells counted, {excluded} fill, pads, macros and partitions left out")
    for kind in KINDS:
        print(f"  {kind:<20} {totals[kind]:>7}")
    print(f"  {'total':<20} {len(counted):>7}")

    # Kinds by block
    table = collections.defaultdict(collections.Counter)
    for name in counted:
        table[owner[name]][kinds[name]] += 1
    order = [block for block, _ in blocks] + sorted(set(table) - {block for block, _ in blocks})
    header = "".join(f"{heading:>8}" for heading in HEADINGS)
    print(f"kinds by block:\n  {'block':<22}{header}{'total':>8}")
    for block in order:
        if block not in table:
            continue
        row = "".join(f"{table[block][kind]:>8}" for kind in KINDS)
        print(f"  {block:<22}{row}{sum(table[block].values()):>8}")

    # Hold cells by what they pad
    hold = [name for name in counted if kinds[name] == "hold cells"]
    print(f"hold cells by the pins they pad ({len(hold)} cells):")
    for reading, count in hold_reading(design, hold).most_common():
        print(f"  {reading:<30} {count:>6}")


if __name__ == "__main__":
    main()
