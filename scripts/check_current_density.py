#!/usr/bin/env python3
# Supply current density

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

SCALE = 1.25
BUDGET = 0.70
NETS = ("VDD", "VSS")
COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
STRUCTURES = {"RING": "ring", "STRIPE": "straps", "FOLLOWPIN": "rails", "DRCFILL": "fill", "PIN": "supply pins",
              "NONE": "wires"}
BIN_UM = 20.0
TOLERANCE_UM = 0.002
# The solver moves via nodes onto wire nodes up to 10 um away, so vias are matched within that reach.
VIA_REACH_UM = 12.0


class CheckError(Exception):
    pass


class Grid:
    """Bin rectangles so that a small window finds its neighbours quickly."""

    def __init__(self):
        self.bins = defaultdict(list)
        self.items = []

    def add(self, rect, item):
        index = len(self.items)
        self.items.append((rect, item))
        for key in self.keys(rect):
            self.bins[key].append(index)

    @staticmethod
    def keys(rect):
        x0, y0, x1, y1 = (math.floor(value / BIN_UM) for value in rect)
        return [(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)]

    def near(self, rect):
        found = set()
        for key in self.keys(rect):
            found.update(self.bins.get(key, ()))
        return [self.items[index] for index in sorted(found)]


def read_tech_lef(path):
    """Read layer order, DC limits, fixed vias and resistances from the technology LEF."""
    if not os.path.isfile(path):
        raise CheckError(f"technology LEF {path} is missing")
    layers, kinds, limits, vias, ohms = [], {}, {}, {}, {}
    block = via_layer = None
    for raw in open(path):
        line = raw.split("#")[0].strip()
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if block is None:
            if keyword in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") and len(words) >= 2:
                block = (keyword, words[1])
                if keyword == "LAYER":
                    layers.append(words[1])
                elif keyword == "VIA":
                    vias[words[1]] = {"cut": None, "cuts": 0, "rect": None}
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = (keyword, keyword)
            continue
        kind, name = block
        if keyword == "END" and len(words) == 2 and words[1] == name:
            block = via_layer = None
        elif kind == "LAYER" and keyword == "TYPE":
            kinds[name] = words[1].upper()
        # Take a cut layer's limit per cut, which is how the kit gives it
        elif kind == "LAYER" and keyword == "DCCURRENTDENSITY":
            if len(words) != 3 or words[1].upper() != "AVERAGE":
                raise CheckError(f"{name}: DCCURRENTDENSITY in a form this check does not read: {line}")
            limits[name] = float(words[2])
        # Take ohms per square of a routing layer and ohms per cut of a cut layer
        elif kind == "LAYER" and keyword == "RESISTANCE":
            ohms[name] = float(words[-1])
        elif kind == "VIA" and keyword == "LAYER":
            via_layer = words[1]
        elif kind == "VIA" and keyword == "RECT" and via_layer:
            rect = tuple(float(value) for value in words[1:5])
            if kinds.get(via_layer) == "CUT":
                vias[name]["cut"] = via_layer
                vias[name]["cuts"] += 1
            vias[name]["rect"] = union(vias[name]["rect"], rect)
    cut_between = {}
    for index, name in enumerate(layers):
        if kinds.get(name) != "CUT":
            continue
        below = [other for other in layers[:index] if kinds.get(other) == "ROUTING"]
        above = [other for other in layers[index + 1:] if kinds.get(other) == "ROUTING"]
        if below and above:
            cut_between[(below[-1], above[0])] = name
    return layers, kinds, limits, vias, cut_between, ohms


def union(first, second):
    if first is None:
        return second
    return (min(first[0], second[0]), min(first[1], second[1]),
            max(first[2], second[2]), max(first[3], second[3]))


def orient(point, orientation):
    x, y = point
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}[orientation]


def place_rect(rect, origin, orientation, size=None):
    """Move a rectangle from its owner's frame into the layout."""
    corners = [orient(point, orientation) for point in ((rect[0], rect[1]), (rect[2], rect[3]))]
    shift = (0.0, 0.0)
    if size is not None:
        outline = [orient(point, orientation) for point in ((0.0, 0.0), size)]
        shift = (-min(point[0] for point in outline), -min(point[1] for point in outline))
    xs = [origin[0] + shift[0] + point[0] for point in corners]
    ys = [origin[1] + shift[1] + point[1] for point in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_macro_lef(path):
    """Read each macro's size and the rectangles of its pins."""
    if not os.path.isfile(path):
        raise CheckError(f"macro LEF {path} is missing")
    macros = {}
    macro = pin = layer = None
    in_port = False
    for raw in open(path):
        words = raw.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if keyword == "MACRO":
            macro = words[1]
            macros[macro] = {"size": (0.0, 0.0), "pins": defaultdict(list)}
        elif macro and pin is None and keyword == "CLASS":
            macros[macro]["class"] = " ".join(words[1:])
        elif macro and keyword == "SIZE":
            macros[macro]["size"] = (float(words[1]), float(words[3]))
        elif macro and keyword == "PIN":
            pin = words[1]
        elif pin and keyword == "PORT":
            in_port = True
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword == "RECT" and layer:
            numbers = [float(value) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)][:4]
            macros[macro]["pins"][pin].append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
        elif keyword == "END" and len(words) == 1 and in_port:
            in_port, layer = False, None
        elif keyword == "END" and len(words) == 2 and words[1] == pin:
            pin = None
        elif keyword == "END" and len(words) == 2 and words[1] == macro:
            macro = None
    return macros


def def_macro_pins(statements, macros, connections, dbu):
    """Place the supply pin shapes of every instance of the given macros."""
    shapes = defaultdict(list)
    for words in statements:
        if words[0] != "-" or len(words) < 3 or words[2] not in macros:
            continue
        instance, macro = words[1], macros[words[2]]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                origin = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu)
                orientation = words[at + 5]
                break
        else:
            raise CheckError(f"{instance} ({words[2]}) is not placed")
        for net, pins in connections.items():
            for pin, rects in macro["pins"].items():
                if ("*", pin) not in pins and (instance, pin) not in pins:
                    continue
                for layer, rect in rects:
                    shapes[net].append((layer, place_rect(rect, origin, orientation, macro["size"]), words[2]))
    return shapes


def pad_outlines(sections, macros, dbu):
    """Give each pad cell's outline, by its macro LEF's CLASS PAD, spacers and corners left out."""
    pads = []
    for words in sections.get("COMPONENTS", []):
        if words[0] != "-" or len(words) < 3 or words[2] not in macros:
            continue
        macro = macros[words[2]]
        if not macro.get("class", "").startswith("PAD") or macro["class"] == "PAD SPACER":
            continue
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                origin = (float(words[at + 2]) / dbu, float(words[at + 3]) / dbu)
                pads.append((words[1], place_rect((0.0, 0.0) + macro["size"], origin, words[at + 5], macro["size"])))
                break
    return pads


def side_of(rect, die):
    """Name the die edge nearest to a rectangle."""
    centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
    gaps = {"west": centre[0] - die[0], "east": die[2] - centre[0],
            "south": centre[1] - die[1], "north": die[3] - centre[1]}
    return min(gaps, key=gaps.get)


def feeds_of(ports, pads, die):
    """Name each supply pin shape after the pad whose outline lies nearest its centre, or as a block pin."""
    feeds = []
    for layer, rect in ports:
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        if pads:
            name, outline = min(pads, key=lambda pad: distance_to(pad[1], centre))
            feeds.append({"name": name, "side": side_of(outline, die), "layer": layer, "rect": rect})
        else:
            feeds.append({"name": "pin", "side": side_of(rect, die), "layer": layer, "rect": rect})
    return feeds


def def_connections(statements, nets):
    """List the instance pins each supply net names, with * for every instance."""
    connections = {net: set() for net in nets}
    for words in statements:
        if words[0] != "-" or words[1] not in nets:
            continue
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections[words[1]].add((words[index + 1], words[index + 2]))
            index += 4
    return connections


def def_sections(path):
    """Split a DEF into its sections, each a list of statements."""
    sections, name, statement = {}, None, []
    for raw in open(path):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if name is None:
            if words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
                name = words[0]
                sections[name] = []
            elif words[0] == "UNITS":
                sections["UNITS"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                sections["DIEAREA"] = (min(xs), min(ys), max(xs), max(ys))
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
            continue
        statement.extend(words)
        if line.endswith(";"):
            sections[name].append(statement)
            statement = []
    return sections


def def_vias(statements, dbu, tech_vias, cut_layers):
    """Give each via its cut layer, cut count and footprint around its origin, in um."""
    vias = {name: dict(item) for name, item in tech_vias.items()}
    for words in statements:
        name = words[1]
        fields = defaultdict(list)
        key = None
        for word in words[2:]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields[key].append([])
            elif word not in ("(", ")", ";"):
                fields[key][-1].append(word)
        if "VIARULE" in fields:
            size_x, size_y = (float(value) / dbu for value in fields["CUTSIZE"][0])
            bottom, cut, top = fields["LAYERS"][0]
            space_x, space_y = (float(value) / dbu for value in fields["CUTSPACING"][0])
            bottom_x, bottom_y, top_x, top_y = (float(value) / dbu for value in fields["ENCLOSURE"][0])
            rows, columns = (int(value) for value in fields["ROWCOL"][0]) if "ROWCOL" in fields else (1, 1)
            origin_x, origin_y = (float(value) / dbu for value in fields["ORIGIN"][0]) if "ORIGIN" in fields else (0, 0)
            offsets = [float(value) / dbu for value in fields["OFFSET"][0]] if "OFFSET" in fields else [0, 0, 0, 0]
            half_x = (columns * size_x + (columns - 1) * space_x) / 2
            half_y = (rows * size_y + (rows - 1) * space_y) / 2
            rect = None
            for enclosure_x, enclosure_y, shift_x, shift_y in ((bottom_x, bottom_y, offsets[0], offsets[1]),
                                                               (top_x, top_y, offsets[2], offsets[3])):
                rect = union(rect, (origin_x + shift_x - half_x - enclosure_x, origin_y + shift_y - half_y - enclosure_y,
                                    origin_x + shift_x + half_x + enclosure_x, origin_y + shift_y + half_y + enclosure_y))
            vias[name] = {"cut": cut, "cuts": rows * columns, "rect": rect}
        elif "RECT" in fields:
            item = {"cut": None, "cuts": 0, "rect": None}
            for values in fields["RECT"]:
                layer = values[0]
                numbers = [float(value) / dbu for value in values[1:] if not value.startswith("MASK")][-4:]
                rect = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                        max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                item["rect"] = union(item["rect"], rect)
                if item["cut"] in (None, layer) and layer in cut_layers:
                    item["cut"] = layer
                    item["cuts"] += 1
            vias[name] = item
    return vias


def def_pins(statements, dbu, nets):
    """Collect the supply pins' shapes, placed, in um."""
    ports = defaultdict(list)
    for words in statements:
        if "NET" not in words or words[words.index("NET") + 1] not in nets:
            continue
        net = words[words.index("NET") + 1]
        groups, shapes = [], []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "PORT":
                if shapes:
                    groups.append((shapes, None))
                shapes = []
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = [float(value) / dbu for value in words[index + 2:index + 12]
                           if re.fullmatch(r"-?\d+(\.\d+)?", value)][:4]
                shapes.append((layer, numbers))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / dbu, float(words[index + 3]) / dbu, words[index + 5])
                groups.append((shapes, place))
                shapes = []
            index += 1
        for shapes, place in groups:
            if place is None:
                continue
            for layer, rect in shapes:
                ports[net].append((layer, place_rect(rect, place[:2], place[2])))
    return ports


def def_special_wires(statements, dbu, nets, vias):
    """Collect the supply nets' special wires and placed vias, in um, with the SHAPE of each wire."""
    wires = defaultdict(lambda: defaultdict(list))
    kinds = defaultdict(lambda: defaultdict(list))
    placed = defaultdict(list)
    for words in statements:
        if words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        layer, width, last, shape = None, 0.0, None, "NONE"
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, width, last, shape = words[index + 1], float(words[index + 2]) / dbu, None, "NONE"
                index += 3
                continue
            if word == "SHIELD":
                layer, width, last = words[index + 2], float(words[index + 3]) / dbu, None
                index += 4
                continue
            if word == "+" and index + 2 < len(words) and words[index + 1] == "SHAPE":
                shape = words[index + 2]
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("SHAPE", "STYLE", "MASK", "USE",
                                                                                "SOURCE", "WEIGHT", "ORIGINAL"):
                index += 3
                continue
            if word == "RECT" and words[index - 1] == "+":
                numbers = [float(value) / dbu for value in words[index + 2:index + 10] if value not in ("(", ")")][:4]
                wires[net][words[index + 1]].append((min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                     max(numbers[0], numbers[2]), max(numbers[1], numbers[3])))
                kinds[net][words[index + 1]].append(shape)
                index += 10
                continue
            if word == "(" and layer is not None:
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else float(values[0]) / dbu
                y = last[1] if values[1] == "*" else float(values[1]) / dbu
                if last is not None and width > 0:
                    half = width / 2
                    x0, x1 = sorted((last[0], x))
                    y0, y1 = sorted((last[1], y))
                    if y0 == y1:
                        wires[net][layer].append((x0 - half, y0 - half, x1 + half, y0 + half))
                        kinds[net][layer].append(shape)
                    elif x0 == x1:
                        wires[net][layer].append((x0 - half, y0 - half, x0 + half, y1 + half))
                        kinds[net][layer].append(shape)
                last = (x, y)
                index = close + 1
                continue
            if word in vias and last is not None:
                via = vias[word]
                repeat = (1, 1, 0.0, 0.0)
                if index + 1 < len(words) and words[index + 1] == "DO":
                    repeat = (int(words[index + 2]), int(words[index + 4]),
                              float(words[index + 6]) / dbu, float(words[index + 7]) / dbu)
                    index += 7
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        x = last[0] + column * repeat[2]
                        y = last[1] + row * repeat[3]
                        rect = via["rect"]
                        placed[net].append({"name": word, "cut": via["cut"], "cuts": via["cuts"],
                                            "rect": (x + rect[0], y + rect[1], x + rect[2], y + rect[3]),
                                            "current": 0.0, "rows": 0})
            index += 1
    return wires, kinds, placed


def clip(segment, rect):
    """Give the stretch of a segment, as fractions of its length, that lies in a rectangle."""
    (xa, ya), (xb, yb) = segment
    low, high = 0.0, 1.0
    for start, step, lower, upper in ((xa, xb - xa, rect[0], rect[2]), (ya, yb - ya, rect[1], rect[3])):
        if step == 0:
            if start < lower or start > upper:
                return None
            continue
        first, second = (lower - start) / step, (upper - start) / step
        low, high = max(low, min(first, second)), min(high, max(first, second))
    return (low, high) if low <= high else None


def covered_width(segment, shapes):
    """Give the narrowest conductor across a segment and whose shapes carry it, or None where it leaves them."""
    (xa, ya), (xb, yb) = segment
    window = (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))
    stretches = []
    for rect, source in shapes.near(window):
        grown = (rect[0] - TOLERANCE_UM, rect[1] - TOLERANCE_UM, rect[2] + TOLERANCE_UM, rect[3] + TOLERANCE_UM)
        part = clip(segment, grown)
        if not part:
            continue
        if ya == yb:
            width = rect[3] - rect[1]
        elif xa == xb:
            width = rect[2] - rect[0]
        else:
            width = min(rect[2] - rect[0], rect[3] - rect[1])
        stretches.append((part[0], part[1], width, source))
    if not stretches:
        return None, None, None
    cuts = sorted({0.0, 1.0} | {value for stretch in stretches for value in stretch[:2] if 0.0 < value < 1.0})
    narrowest, sources, limiting = math.inf, set(), None
    for low, high in zip(cuts, cuts[1:]):
        middle = (low + high) / 2
        here = [(width, source) for start, end, width, source in stretches if start <= middle <= end]
        if not here:
            return None, None, None
        width, source = max(here)
        if width < narrowest:
            narrowest, limiting = width, source
        sources.add(source)
    return narrowest, sources, limiting


def distance_to(rect, point):
    dx = max(rect[0] - point[0], 0.0, point[0] - rect[2])
    dy = max(rect[1] - point[1], 0.0, point[1] - rect[3])
    return math.hypot(dx, dy)


def read_currents(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise CheckError(f"{path} has no column {', '.join(repr(name) for name in missing)}")
        columns = [header.index(name) for name in COLUMNS]
        for number, row in enumerate(reader, start=2):
            try:
                values = [row[column] for column in columns]
                yield (values[0], float(values[1]), float(values[2]),
                       values[3], float(values[4]), float(values[5]), abs(float(values[6])))
            except (IndexError, ValueError):
                raise CheckError(f"{path} line {number} cannot be read: {','.join(row)}")


def structure_of(source, pad_ring):
    """Name what a wire item belongs to, from the shape that limits it."""
    order, name = source
    if order == 1:
        return "pad ring" if name in pad_ring else f"{name} pins"
    return STRUCTURES.get(name, name.lower())


def check_net(net, run, tech, wires, wire_shapes, pins, placed, limit_scale, pad_ring=()):
    limits, cut_between = tech[2], tech[4]
    # Sort a macro pin above a wire, so that it carries a segment that both cover at equal width
    grids = defaultdict(Grid)
    for layer, rects in wires.items():
        for rect, shape in zip(rects, wire_shapes[layer]):
            grids[layer].add(rect, (0, shape))
    for layer, rect, macro in pins:
        grids[layer].add(rect, (1, macro))
    via_grids = defaultdict(Grid)
    for via in placed:
        rect = via["rect"]
        reach = (rect[0] - VIA_REACH_UM, rect[1] - VIA_REACH_UM, rect[2] + VIA_REACH_UM, rect[3] + VIA_REACH_UM)
        via_grids[via["cut"]].add(reach, via)

    items, outside = [], defaultdict(lambda: [0, 0.0])
    rows = 0
    for layer0, x0, y0, layer1, x1, y1, amps in read_currents(os.path.join(run, "ir", f"{net}.current.csv")):
        rows += 1
        milliamps = amps * 1000.0 * SCALE
        if layer0 == layer1:
            if (x0, y0) == (x1, y1):
                outside[(layer0, "terminal")][0] += 1
                continue
            width, sources, limiting = (covered_width(((x0, y0), (x1, y1)), grids[layer0]) if layer0 in grids
                                        else (None, None, None))
            if width is None:
                entry = outside[(layer0, "pin")]
                entry[0] += 1
                entry[1] = max(entry[1], milliamps)
                continue
            owners = " ".join(sorted(name for order, name in sources if order == 1))
            items.append({"layer": layer0, "kind": "wire", "structure": structure_of(limiting, pad_ring),
                          "size": width, "milliamps": milliamps,
                          "place": ((x0 + x1) / 2, (y0 + y1) / 2),
                          "where": f"({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f})" + (f" on {owners} pin" if owners else "")})
            continue
        cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
        best = None
        if cut:
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            for _, via in via_grids[cut].near((middle[0], middle[1], middle[0], middle[1])):
                gap = distance_to(via["rect"], (x0, y0)) + distance_to(via["rect"], (x1, y1))
                if gap <= 2 * VIA_REACH_UM and (best is None or gap < best[0]):
                    best = (gap, via)
        if best is None:
            entry = outside[(cut or f"{layer0}-{layer1}", "pin")]
            entry[0] += 1
            entry[1] = max(entry[1], milliamps)
            continue
        best[1]["current"] += milliamps
        best[1]["rows"] += 1

    # Share each via's current evenly over its cuts
    for via in placed:
        if via["rows"] == 0:
            continue
        rect = via["rect"]
        place = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        items.append({"layer": via["cut"], "kind": "via", "structure": "vias", "size": via["cuts"],
                      "milliamps": via["current"],
                      "place": place, "where": f"({place[0]:.2f}, {place[1]:.2f}) {via['name']}"})

    # Hold each item to its layer's limit
    for item in items:
        if item["layer"] not in limits:
            raise CheckError(f"{net}: layer {item['layer']} carries supply current but has no DCCURRENTDENSITY")
        limit = limits[item["layer"]] * limit_scale
        item["density"] = item["milliamps"] / item["size"]
        item["ratio"] = item["density"] / limit
    return rows, items, outside


def main():
    parser = argparse.ArgumentParser(description="supply current density against the technology LEF's DC limits")
    parser.add_argument("run", help="a sign-off run's output folder, holding ir/ and layout/")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--def", dest="def_file", help="layout the run analysed (default: RUN/layout/final.def)")
    parser.add_argument("--pad-reach", type=float, default=0.0,
                        help="report the worst item within this many um of each supply pin (pads)")
    parser.add_argument("--macro-lef", action="append", default=[],
                        help="also judge the supply pins of this LEF's macros (pads, blocks)")
    parser.add_argument("--limit-scale", type=float, default=1.0, help="scale every DC limit (for test runs)")
    args = parser.parse_args()

    try:
        # Read limits and layout
        print(f"reading DC limits from {args.lef}", flush=True)
        tech = read_tech_lef(args.lef)
        layers, kinds, limits = tech[0], tech[1], tech[2]
        for layer in layers:
            if kinds.get(layer) in ("ROUTING", "CUT") and layer in limits:
                unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
                print(f"  {layer:<10} {limits[layer]:g} {unit}")
        if args.limit_scale != 1.0:
            print(f"  every limit scaled by {args.limit_scale:g}")
        analysis_file = os.path.join(args.run, "analysis.json")
        origin = "sign-off"
        if os.path.isfile(analysis_file):
            origin = "analysed"
            try:
                analysis = json.load(open(analysis_file))
                print(f"currents of the own analysis '{analysis['case']}': {analysis['current_corner']} at "
                      f"{float(analysis['supply_v']):g} V", flush=True)
            except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
                raise CheckError(f"{analysis_file} cannot be read ({error})")
        def_file = args.def_file or os.path.join(args.run, "layout", "final.def")
        if not os.path.isfile(def_file):
            raise CheckError(f"layout {def_file} is missing")
        print(f"reading supply wiring from {def_file}", flush=True)
        sections = def_sections(def_file)
        dbu = sections.get("UNITS")
        if not dbu or "SPECIALNETS" not in sections:
            raise CheckError(f"{def_file} has no UNITS or SPECIALNETS")
        cut_layers = {layer for layer in layers if kinds.get(layer) == "CUT"}
        vias = def_vias(sections.get("VIAS", []), dbu, tech[3], cut_layers)
        wires, wire_shapes, placed = def_special_wires(sections["SPECIALNETS"], dbu, NETS, vias)
        ports = def_pins(sections.get("PINS", []), dbu, NETS)
        macros = {}
        for path in args.macro_lef:
            print(f"reading macro pins from {path}", flush=True)
            macros.update(read_macro_lef(path))
        connections = def_connections(sections["SPECIALNETS"], NETS)
        pins = def_macro_pins(sections.get("COMPONENTS", []), macros, connections, dbu)

        # Name the pad under each supply pin
        pad_ring = {name for name, macro in macros.items() if macro.get("class", "").startswith("PAD")}
        pads = pad_outlines(sections, macros, dbu)
        if args.pad_reach > 0:
            if not pads or "DIEAREA" not in sections:
                raise CheckError(f"{def_file} has no pad of a --macro-lef with CLASS PAD, or no DIEAREA, "
                                 f"so the supply pins cannot be named")
            die = tuple(value / dbu for value in sections["DIEAREA"])
            feeds = {net: feeds_of(ports[net], pads, die) for net in NETS}
            named = Counter(feed["name"] for net in NETS for feed in feeds[net])
            doubled = sorted(name for name, count in named.items() if count > 1)
            if doubled:
                raise CheckError(f"more than one supply pin lies nearest to {', '.join(doubled)}")

        # Judge each net
        results = {}
        for net in NETS:
            for layer, rect in ports[net]:
                wires[net][layer].append(rect)
                wire_shapes[net][layer].append("PIN")
            shape_count = sum(len(rects) for rects in wires[net].values())
            if shape_count == 0:
                raise CheckError(f"{def_file} has no special wiring on {net}")
            print(f"{net}: {shape_count} wire shapes, {len(placed[net])} vias, {len(ports[net])} pin shapes, "
                  f"{len(pins[net])} macro pin shapes; reading {net}.current.csv", flush=True)
            rows, items, outside = check_net(net, args.run, tech, wires[net], wire_shapes[net], pins[net],
                                             placed[net], args.limit_scale, pad_ring)
            print(f"{net}: {rows} rows, {sum(1 for item in items if item['kind'] == 'wire')} wire segments and "
                  f"{sum(1 for item in items if item['kind'] == 'via')} vias judged", flush=True)
            results[net] = (items, outside)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # Report the worst item per layer
    order = {layer: index for index, layer in enumerate(layers)}
    print()
    print(f"Worst per layer, at {SCALE:g} x the {origin} currents, against {BUDGET:.0%} of the DC limit")
    print(f"{'net':<4} {'layer':<10} {'items':>7} {'width um / cuts':>16} {'mA':>9} {'density':>10} "
          f"{'limit':>7} {'ratio':>7}  place")
    over = []
    worst = None
    for net in NETS:
        items, _ = results[net]
        by_layer = defaultdict(list)
        for item in items:
            by_layer[item["layer"]].append(item)
            if item["ratio"] > BUDGET:
                over.append((net, item))
            if worst is None or item["ratio"] > worst[1]["ratio"]:
                worst = (net, item)
        for layer in sorted(by_layer, key=lambda name: order.get(name, 99)):
            item = max(by_layer[layer], key=lambda entry: entry["ratio"])
            size = f"{item['size']:.3f}" if item["kind"] == "wire" else f"{item['size']} cuts"
            unit = "mA/um" if item["kind"] == "wire" else "mA/cut"
            print(f"{net:<4} {layer:<10} {len(by_layer[layer]):>7} {size:>16} {item['milliamps']:>9.4f} "
                  f"{item['density']:>10.4f} {limits[layer] * args.limit_scale:>7g} {item['ratio']:>7.1%}  "
                  f"{item['where']} {unit}")

    # Report what lies outside the supply wiring
    print()
    print("Not judged: rows off the supply wiring (cell, block or pad pins) and zero-length terminal rows")
    for net in NETS:
        _, outside = results[net]
        for (layer, kind), (count, milliamps) in sorted(outside.items(), key=lambda entry: order.get(entry[0][0], 99)):
            figure = f", largest {milliamps:.4f} mA" if kind == "pin" else ""
            print(f"{net:<4} {layer:<10} {count:>7} {kind} rows{figure}")

    # Report the worst item per structure and layer against the budget
    print()
    print(f"Worst per structure and layer, at {SCALE:g} x the {origin} currents, as a share of {BUDGET:.0%} "
          f"of the DC limit, worst first")
    groups = defaultdict(list)
    for net in NETS:
        for item in results[net][0]:
            groups[(item["structure"], item["layer"])].append((net, item))
    column = max([len("structure")] + [len(structure) for structure, _ in groups])
    print(f"{'structure':<{column}} {'layer':<10} {'net':<4} {'items':>7} {'width um / cuts':>16} {'mA':>9} "
          f"{'density':>10} {'budget':>7} {'share':>7}  place")
    rows = [(max(entries, key=lambda entry: entry[1]["ratio"]), len(entries)) for entries in groups.values()]
    for (net, item), count in sorted(rows, key=lambda row: -row[0][1]["ratio"]):
        size = f"{item['size']:.3f}" if item["kind"] == "wire" else f"{item['size']} cuts"
        print(f"{item['structure']:<{column}} {item['layer']:<10} {net:<4} {count:>7} {size:>16} {item['milliamps']:>9.4f} "
              f"{item['density']:>10.4f} {limits[item['layer']] * args.limit_scale * BUDGET:>7.4g} "
              f"{item['ratio'] / BUDGET:>7.1%}  {item['where']}")

    # Report the worst item near each pad
    if args.pad_reach > 0:
        print()
        print(f"Worst within {args.pad_reach:g} um of each supply pin, with its pad")
        for net in NETS:
            items, _ = results[net]
            for feed in sorted(feeds[net], key=lambda entry: (entry["side"], entry["rect"])):
                layer, rect = feed["layer"], feed["rect"]
                near = [item for item in items if distance_to(rect, item["place"]) <= args.pad_reach]
                centre = f"({(rect[0] + rect[2]) / 2:.1f}, {(rect[1] + rect[3]) / 2:.1f})"
                label = f"{net:<4} {feed['name']:<18} {feed['side']:<5} pin {layer} {centre}"
                if not near:
                    print(f"{label}: no judged item within reach")
                    continue
                item = max(near, key=lambda entry: entry["ratio"])
                print(f"{label}: {item['ratio']:.1%} of the limit, {item['ratio'] / BUDGET:.1%} of {BUDGET:.0%}, "
                      f"on {item['structure']} {item['layer']} {item['where']}, {item['milliamps']:.3f} mA, "
                      f"{len(near)} items")

    # Sum up
    print()
    for net, item in over:
        print(f"OVER: {net} {item['layer']} {item['kind']} {item['where']} at {item['ratio']:.1%} of the limit")
    net, item = worst
    summary = (f"{len(over)} items over {BUDGET:.0%} of the DC limit; worst {item['ratio']:.1%} "
               f"on {net} {item['layer']} {item['where']}")
    if over:
        print(f"FAIL: {summary}")
        return 1
    print(f"PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
