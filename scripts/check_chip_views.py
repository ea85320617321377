#!/usr/bin/env python3
"""Chip abstract and timing models against the netlist and layout they come from."""

import argparse
import re
import sys

# Supply, temperature and process that each corner's model must state
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s: %s (%s)" % ("pass" if ok else "FAIL", name, detail))
        if not ok:
            self.failed += 1


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print("FAIL: cannot read %s: %s" % (path, error))
        sys.exit(1)


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def netlist_ports(text, top):
    """Bit-level ports of the top module, with their direction."""
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if not match:
        return None
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                               match.group(1), re.M):
        bits = None
        if width:
            bits = tuple(int(value) for value in width[1:-1].split(":"))
        for name in names.split(","):
            for bit in expand(name.strip(), bits):
                ports[bit] = direction
    return ports


def lef_pins(text, top):
    """Signal pins of the macro with their direction, and its size."""
    match = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (re.escape(top), re.escape(top)), text, re.M | re.S)
    if not match:
        return None, None
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        ports = len(re.findall(r"^\s*PORT\b", pin, re.M))
        pins[name] = (direction.group(1).lower() if direction else None, ports)
    return pins, (float(size.group(1)), float(size.group(2))) if size else None


def liberty_pins(text, top):
    """Pins of the cell with their direction and timing groups, and its conditions."""
    cell = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(top), text)
    if not cell:
        return None, None
    conditions = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(r"^\s*%s\s*:\s*(-?[\d.]+)\s*;" % key, text, re.M)
        conditions[key] = float(match.group(1)) if match else None
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)]
    starts = [entry for entry in starts if entry[0] > cell.start()]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = (direction.group(1) if direction else None, len(re.findall(r"\btiming\s*\(", body)))
    return pins, conditions


def def_die(text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match or not die:
        return None
    unit = float(match.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    return (x1 - x0) / unit, (y1 - y0) / unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="ecd_chip")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=PATH", required=True)
    args = parser.parse_args()
    report = Report()

    # Read the netlist's ports and the die
    ports = netlist_ports(read(args.netlist), args.top)
    report.check("netlist ports", bool(ports), "%d port bits of %s in %s" % (len(ports or {}), args.top, args.netlist))
    if not ports:
        sys.exit(1)
    die = def_die(read(args.def_file))
    report.check("die", die is not None, "%s from %s" % (die, args.def_file))
    print("views: %d inputs, %d outputs, %d bidirectional" % tuple(
        sum(1 for value in ports.values() if value == kind) for kind in ("input", "output", "inout")))

    # Hold the abstract to the netlist's ports and the die
    pins, size = lef_pins(read(args.lef), args.top)
    if pins is None:
        report.check("abstract", False, "no macro %s in %s" % (args.top, args.lef))
    else:
        report.check("abstract size", size is not None and die is not None
                     and all(abs(a - b) < 0.001 for a, b in zip(size, die)), "%s against the die %s" % (size, die))
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        report.check("abstract pins", not missing and not extra,
                     "%d pins; missing %s; not in the netlist %s" % (len(pins), missing[:5], extra[:5]))
        wrong = sorted(name for name in set(pins) & set(ports) if pins[name][0] != ports[name])
        report.check("abstract directions", not wrong, "differing: %s" % wrong[:5])
        shapeless = sorted(name for name, (direction, shapes) in pins.items() if shapes == 0)
        report.check("abstract shapes", not shapeless, "pins without a port shape: %s" % shapeless[:5])

    # Hold each corner's model to the ports and to its corner
    seen = set()
    for entry in args.lib:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            report.check("model %s" % entry, False, "give CORNER=PATH with a corner of %s" % sorted(CORNERS))
            continue
        seen.add(corner)
        cells, conditions = liberty_pins(read(path), args.top)
        if cells is None:
            report.check("model %s" % corner, False, "no cell %s in %s" % (args.top, path))
            continue
        volts, celsius = CORNERS[corner]
        report.check("model %s conditions" % corner,
                     conditions["nom_voltage"] == volts and conditions["nom_temperature"] == celsius,
                     "%s V, %s C against %s V, %s C" % (conditions["nom_voltage"], conditions["nom_temperature"],
                                                       volts, celsius))
        missing = sorted(set(ports) - set(cells))
        extra = sorted(set(cells) - set(ports))
        report.check("model %s pins" % corner, not missing and not extra,
                     "%d pins; missing %s; not in the netlist %s" % (len(cells), missing[:5], extra[:5]))
        wrong = sorted(name for name in set(cells) & set(ports) if cells[name][0] != ports[name])
        report.check("model %s directions" % corner, not wrong, "differing: %s" % wrong[:5])
        outputs = [name for name, direction in ports.items() if direction == "output"]
        untimed = sorted(name for name in outputs if name in cells and cells[name][1] == 0)
        report.check("model %s output arcs" % corner, not untimed,
                     "%d outputs; without a timing arc: %s" % (len(outputs), untimed[:5]))
    absent = sorted(set(CORNERS) - seen)
    report.check("model corners", not absent, "missing corners: %s" % absent)

    print("%s: chip views, %d checks failed" % ("FAIL" if report.failed else "PASS", report.failed))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
