#!/usr/bin/env python3
"""Partition floorplan and scan check on a placed DEF and the routed one beside it."""

import argparse
import glob
import os
import re
import sys

SETTINGS = "flow/common/part.tcl"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENT = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
# The routed cells may stray one point from the target before W moves. A point
# is about 6,800 um2, 1.6% of the cells, near what the hold cells alone take,
# so a change of repair or hold cells stays inside it.
ROUTED_TOLERANCE = 0.01


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(part_\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Sizes, classes and pin directions of every macro in the LEFs."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "spacer": False, "pins": {}}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                    masters[name]["spacer"] = len(words) > 2 and words[2] == "SPACER"
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(text, section):
    """Statements of a DEF section, each as a list of words."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["dbu"] for value in die.groups()]

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x, y, count_x, count_y, step_x))

    design["tracks"] = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"].setdefault(layer, {})[axis] = int(step) / design["dbu"]

    design["components"] = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        location = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]) / design["dbu"], int(words[index + 3]) / design["dbu"])
                orient = words[index + 5]
        design["components"][name] = {"master": master, "location": location, "orient": orient}

    design["pins"] = {}
    for words in statements(text, "PINS"):
        name = words[1]
        pin = {"layers": [], "location": None, "use": None, "net": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED") and pin["location"] is None:
                pin["location"] = (int(words[index + 2]) / design["dbu"], int(words[index + 3]) / design["dbu"])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "NET":
                pin["net"] = words[index + 1]
        design["pins"][name] = pin

    design["nets"] = {}
    for words in statements(text, "NETS"):
        name = words[1]
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = members
    return design


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print("%s: %s (%s)" % ("pass" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area_of(masters, name):
    width, height = masters[name]["size"]
    return width * height


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--routed", help="routed DEF; default 6_final.def beside def_file")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_*.lef")))
    print("check: reading %s" % args.def_file)
    settings = read_settings(args.settings)
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    report = Report()
    components = design["components"]
    die = design["die"]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    halo = float(settings["part_halo"])

    # Outline
    ratio = die_height / die_width
    target_ratio = float(settings["part_aspect"])
    report.check("outline ratio", abs(ratio - target_ratio) <= 0.001 * target_ratio,
                 "%.2f x %.2f um, ratio %.4f, target %.2f" % (die_width, die_height, ratio, target_ratio))

    # SRAMs
    macros = {name: c for name, c in components.items() if masters.get(c["master"], {}).get("class") == "BLOCK"}
    rows = design["rows"]
    core_y0 = min(y for x, y, n, m, s in rows) / design["dbu"] if rows else die[1]
    row_height = 3.78
    segment = [n for n, c in macros.items() if c["master"] == settings["part_segment_master"]]
    tables = [n for n, c in macros.items() if c["master"] == settings["part_table_master"]]
    report.check("three SRAMs", len(segment) == 1 and len(tables) == 2 and len(macros) == 3,
                 "%d segment, %d tables, %d macros" % (len(segment), len(tables), len(macros)))
    for name in segment:
        box = component_box(macros[name], masters)
        orient = ORIENT.get(macros[name]["orient"])
        north = die[3] - box[3] < 2 * row_height + float(settings["part_core_margin"]) + 0.01
        report.check("segment SRAM on the north edge, R0", orient == "R0" and north,
                     "%s %s, top %.2f of %.2f" % (name, orient, box[3], die[3]))
    for name in tables:
        box = component_box(macros[name], masters)
        orient = ORIENT.get(macros[name]["orient"])
        south = box[1] - die[1] < 2 * row_height + float(settings["part_core_margin"]) + 0.01
        report.check("table SRAM on the south edge, MX", orient == "MX" and south,
                     "%s %s, bottom %.2f" % (name, orient, box[1]))

    # Halos
    cells = {n: c for n, c in components.items() if n not in macros and c["location"] is not None}
    intruders = []
    for name, macro in macros.items():
        box = component_box(macro, masters)
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for cell_name, cell in cells.items():
            if cell["master"] not in masters:
                continue
            if overlap(component_box(cell, masters), keep_out):
                intruders.append(cell_name)
        for other_name, other in macros.items():
            if other_name != name and overlap(component_box(other, masters), keep_out):
                intruders.append(other_name)
    report.check("halos of %.1f um kept clear" % halo, not intruders,
                 "%d cells inside%s" % (len(intruders), ", such as " + intruders[0] if intruders else ""))

    # Utilization
    # Cells are every placed standard cell but the LEF's spacers (filler and
    # decap cells), over the area of the rows.
    def cell_utilization(layout):
        row_area = sum(n * m * step / layout["dbu"] * row_height for x, y, n, m, step in layout["rows"])
        area = 0.0
        for cell in layout["components"].values():
            master = masters.get(cell["master"])
            if cell["location"] is not None and master and master["class"] == "CORE" and not master["spacer"]:
                area += master["size"][0] * master["size"][1]
        return (area / row_area if row_area else 1.0), row_area, area

    target = float(settings["part_utilization"])
    utilization, core_area, cell_area = cell_utilization(design)
    print("info: placed utilization %.1f%% (%.0f um2 of cells in %.0f um2 of rows)"
          % (utilization * 100, cell_area, core_area))
    routed_file = args.routed or os.path.join(os.path.dirname(args.def_file), "6_final.def")
    if os.path.isfile(routed_file):
        print("check: reading %s" % routed_file)
        routed = read_def(routed_file)
        routed_utilization, routed_rows, routed_cells = cell_utilization(routed)
        same_outline = routed["die"] == design["die"]
        current = os.path.getmtime(routed_file) >= os.path.getmtime(args.def_file)
        report.check("routed utilization %.0f%% +- %.0f" % (target * 100, ROUTED_TOLERANCE * 100),
                     same_outline and current and abs(routed_utilization - target) <= ROUTED_TOLERANCE + 1e-9,
                     "%.1f%% of %.0f um2 of rows, %.0f um2 of cells%s%s"
                     % (routed_utilization * 100, routed_rows, routed_cells,
                        "" if same_outline else ", outline differs from the placed layout",
                        "" if current else ", routed layout older than the placed one"))
    else:
        report.check("routed utilization %.0f%% +- %.0f" % (target * 100, ROUTED_TOLERANCE * 100), False,
                     "no routed layout %s" % routed_file)

    # Before the clock tree, add one of sinks/7 buffers and a hold cell at each SRAM input
    clock_buffers = [n for n, c in cells.items() if c["master"] == "sg13g2_buf_8" and ("clkbuf" in n or "cts" in n)]
    if not clock_buffers:
        sinks = len(macros) + sum(1 for c in cells.values()
                                  if c["master"].startswith("sg13g2_sdf") or "lgcp" in c["master"])
        ties = {n for n, c in components.items() if c["master"].startswith("sg13g2_tie")}
        sram_inputs = 0
        for members in design["nets"].values():
            if any(inst in ties for inst, pin in members):
                continue
            for inst, pin in members:
                if inst in macros and masters[macros[inst]["master"]]["pins"].get(pin) == "INPUT":
                    sram_inputs += 1
        tree = -(-sinks // 7) * area_of(masters, "sg13g2_buf_8")
        hold = sram_inputs * area_of(masters, "sg13g2_dlygate4sd3_1")
        print("info: utilization with a clock tree and hold cells (%.1f%%, %.0f um2 for %d sinks and %.0f um2 for %d SRAM inputs, target %.0f%%)"
              % (100 * (cell_area + tree + hold) / core_area, tree, sinks, hold, sram_inputs, target * 100))

    # Ports
    off_edge = []
    wrong_layer = []
    supply_pins = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_pins.append(name)
            if any(layer != settings["part_strap_layer"] for layer in pin["layers"]):
                wrong_layer.append(name)
            continue
        if pin["location"] is None or abs(pin["location"][0] - die[2]) > 1.0:
            off_edge.append(name)
        if any(layer not in SIGNAL_LAYERS for layer in pin["layers"]):
            wrong_layer.append(name)
    signal_pins = len(design["pins"]) - len(supply_pins)
    report.check("every signal pin on the east (spine) edge", not off_edge and signal_pins > 0,
                 "%d pins, %d off the edge%s" % (signal_pins, len(off_edge), ", such as " + off_edge[0] if off_edge else ""))
    report.check("supply pins on %s, signal pins on Metal1 to Metal5" % settings["part_strap_layer"],
                 not wrong_layer and sorted(supply_pins) == ["VDD", "VSS"],
                 "supply pins %s%s" % (" ".join(sorted(supply_pins)), ", wrong layer on " + wrong_layer[0] if wrong_layer else ""))

    # Routing layers and tracks
    layers = (settings["part_min_layer"], settings["part_max_layer"])
    report.check("routing layers Metal1 to Metal5", layers == ("Metal1", "Metal5"), "settings give %s to %s" % layers)
    pitch = (float(settings["part_track_x_pitch"]), float(settings["part_track_y_pitch"]))
    bad_tracks = []
    for layer in SIGNAL_LAYERS:
        steps = design["tracks"].get(layer, {})
        if abs(steps.get("X", 0) - pitch[0]) > 1e-6 or abs(steps.get("Y", 0) - pitch[1]) > 1e-6:
            bad_tracks.append(layer)
    report.check("tracks at %.2f x %.2f um on Metal1 to Metal5" % pitch, not bad_tracks,
                 "off on %s" % " ".join(bad_tracks) if bad_tracks else "all five layers")

    # Scan chains
    nets = design["nets"]
    loads = {}
    for net, members in nets.items():
        for inst, pin in members:
            loads[(inst, pin)] = net

    def reached(net, pin_name):
        """Instances whose pin_name hangs on net, directly or behind buffers
        and pairs of inverters, and the ports that net reaches so."""
        found = []
        ports = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            net, inverted = frontier.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for inst, pin in nets.get(net, []):
                if inst == "PIN":
                    if not inverted:
                        ports.append(pin)
                    continue
                master = components.get(inst, {}).get("master", "")
                if pin == pin_name and master.startswith("sg13g2_sdf"):
                    if not inverted:
                        found.append(inst)
                elif BUFFER.match(master) and pin == "A" and (inst, "X") in loads:
                    frontier.append((loads[(inst, "X")], inverted))
                elif INVERTER.match(master) and pin == "A" and (inst, "Y") in loads:
                    frontier.append((loads[(inst, "Y")], 1 - inverted))
        return found, ports

    scan_flops = {n for n, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    chains = int(settings["part_scan_chains"])
    lengths = []
    chained = set()
    for chain in range(chains):
        start = design["pins"].get("scan_in[%d]" % chain, {}).get("net")
        problems = []
        length = 0
        last = None
        net = start
        while net is not None:
            flops, ports = reached(net, "SCD")
            if "scan_out[%d]" % chain in ports and not flops:
                break
            if len(flops) != 1:
                problems.append("%d scan inputs after %s" % (len(flops), last or "scan_in"))
                break
            last = flops[0]
            if last in chained:
                problems.append("%s twice" % last)
                break
            chained.add(last)
            length += 1
            net = loads.get((last, "Q"))
        if net is None:
            problems.append("no scan_in[%d] or an open Q" % chain)
        if last and "meta" in last:
            problems.append("ends on the synchronizer stage %s" % last)
        lengths.append(length)
        report.check("scan chain %d from scan_in[%d] to scan_out[%d]" % (chain, chain, chain), not problems and length > 0,
                     "%d flops%s" % (length, ", " + problems[0] if problems else ""))
    report.check("%d scan chains cover every scan flop" % chains, chained == scan_flops and len(lengths) == chains,
                 "%d of %d scan flops chained" % (len(chained), len(scan_flops)))
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        report.check("chains balanced within 5%", spread <= 0.05, "lengths %s" % " ".join(str(n) for n in lengths))

    # Scan enable
    enable_net = design["pins"].get("scan_en", {}).get("net")
    enabled, _ = reached(enable_net, "SCE") if enable_net else ([], [])
    report.check("scan_en reaches every scan flop", set(enabled) == scan_flops and scan_flops,
                 "%d of %d" % (len(set(enabled)), len(scan_flops)))
    direct = sum(1 for inst, pin in nets.get(enable_net, []) if inst != "PIN")
    report.check("scan_en drives a buffer tree", direct <= 8, "%d loads on the port net" % direct)

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
