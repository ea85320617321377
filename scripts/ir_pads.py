#!/usr/bin/env python3
# Current of each core supply pad

import argparse
import os
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_current_density as layout
import ir_report

NETS = ("VDD", "VSS")
# The pad currents must add up to the rail's current, which the solver gives to three digits.
SUM_TOLERANCE = 0.01


class PadError(Exception):
    pass


def bond_pin(macro):
    """Name the pin whose port reaches the macro's outer edge, which faces the bond pad."""
    for pin, rects in macro["pins"].items():
        if any(rect[1] <= 1e-6 for _, rect in rects):
            return pin
    return None


def supply_pads(sections, macros, connections):
    """Give each core supply pad's rail: a power pad whose bond pin is on VDD or VSS."""
    pads = {}
    for words in sections.get("COMPONENTS", []):
        if words[0] != "-" or len(words) < 3 or words[2] not in macros:
            continue
        macro = macros[words[2]]
        if macro.get("class") != "PAD POWER":
            continue
        pin = bond_pin(macro)
        for net in NETS:
            if ("*", pin) in connections[net] or (words[1], pin) in connections[net]:
                pads[words[1]] = net
    return pads


def inside(rect, x, y):
    tolerance = layout.TOLERANCE_UM
    return rect[0] - tolerance <= x <= rect[2] + tolerance and rect[1] - tolerance <= y <= rect[3] + tolerance


def feed_currents(path, feeds):
    """Add up, for each feed, the rows that leave its pin, in A."""
    amps = defaultdict(float)
    rows = defaultdict(int)
    for layer0, x0, y0, layer1, x1, y1, current in layout.read_currents(path):
        for feed in feeds:
            rect, layer = feed["rect"], feed["layer"]
            first = layer0 == layer and inside(rect, x0, y0)
            second = layer1 == layer and inside(rect, x1, y1)
            if first != second:
                amps[feed["name"]] += current
                rows[feed["name"]] += 1
    return amps, rows


def main():
    parser = argparse.ArgumentParser(description="current of each core supply pad and the density near it")
    parser.add_argument("run", help="a sign-off run or an own analysis folder of the chip, with ir/ and layout/")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of the pads and blocks")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--scale", type=float, default=1.25, help="margin power over peak power")
    parser.add_argument("--reach", type=float, default=150.0, help="um from a pad cell within which density is judged")
    parser.add_argument("--min-share", type=float, default=0.5, help="least share of the rail's mean pad current")
    args = parser.parse_args()

    try:
        # Read the run and its layout
        name, report, power_mw, pad_mw = ir_report.read_run(args.run)
        kind = f"own analysis '{report['analysis']['case']}'" if "analysis" in report else "sign-off run"
        print(f"ir_pads: {name} from {args.run} ({kind})", flush=True)
        tech = layout.read_tech_lef(args.lef)
        def_file = os.path.join(args.run, "layout", "final.def")
        if not os.path.isfile(def_file):
            raise PadError(f"layout {def_file} is missing")
        print(f"ir_pads: reading {def_file}", flush=True)
        sections = layout.def_sections(def_file)
        dbu = sections.get("UNITS")
        if not dbu or "DIEAREA" not in sections or "SPECIALNETS" not in sections:
            raise PadError(f"{def_file} has no UNITS, DIEAREA or SPECIALNETS")
        die = tuple(value / dbu for value in sections["DIEAREA"])
        macros = {}
        for path in args.macro_lef:
            macros.update(layout.read_macro_lef(path))
        connections = layout.def_connections(sections["SPECIALNETS"], NETS)
        rails = supply_pads(sections, macros, connections)
        outlines = dict(layout.pad_outlines(sections, macros, dbu))
        if not rails:
            raise PadError("no --macro-lef gives a power pad whose bond pin is on VDD or VSS")
        ports = layout.def_pins(sections.get("PINS", []), dbu, NETS)
        cut_layers = {layer for layer in tech[0] if tech[1].get(layer) == "CUT"}
        vias = layout.def_vias(sections.get("VIAS", []), dbu, tech[3], cut_layers)
        wires, wire_shapes, placed = layout.def_special_wires(sections["SPECIALNETS"], dbu, NETS, vias)
        pins = layout.def_macro_pins(sections.get("COMPONENTS", []), macros, connections, dbu)
        pad_ring = {macro for macro, entry in macros.items() if entry.get("class", "").startswith("PAD")}

        # Name each feed after its pad, which must be a core supply pad of the rail
        feeds = {}
        for net in NETS:
            supply = {pad: outlines[pad] for pad, rail in rails.items() if rail == net}
            if not ports[net]:
                raise PadError(f"{def_file} has no {net} pin, so the feeds are unknown")
            feeds[net] = layout.feeds_of(ports[net], list(supply.items()), die)
            named = [feed["name"] for feed in feeds[net]]
            if sorted(named) != sorted(supply):
                raise PadError(f"the {net} pins lie at {', '.join(sorted(named))}, and its pads are "
                               f"{', '.join(sorted(supply))}")

        # Take each pad's current from the solver's rows that leave its pin
        # The VSS log gives its own rail's 0 V as the supply, so both rails take VDD's.
        results = {}
        logs = {net: ir_report.read_solver_log(os.path.join(args.run, "ir", f"{net}.log"), net)[0] for net in NETS}
        supply_v = logs["VDD"]["Supply voltage"]
        for net in NETS:
            analysed_mw = logs[net]["Total power"] * 1000.0
            peak_mw = power_mw - pad_mw
            if analysed_mw <= 0 or supply_v <= 0 or peak_mw <= 0:
                raise PadError(f"{args.run}/ir/{net}.log gives {analysed_mw} mW at {supply_v} V, "
                               f"against a peak of {peak_mw} mW")
            factor = args.scale * peak_mw / analysed_mw
            if abs(analysed_mw / peak_mw - 1.0) <= ir_report.LOG_TOLERANCE:
                factor = args.scale
            path = os.path.join(args.run, "ir", f"{net}.current.csv")
            print(f"ir_pads: {net}: reading {path}", flush=True)
            amps, rows = feed_currents(path, feeds[net])
            missing = [feed["name"] for feed in feeds[net] if rows[feed["name"]] == 0]
            if missing:
                raise PadError(f"no row of {path} leaves the pin of {', '.join(missing)}")
            total = sum(amps.values())
            expected = analysed_mw / 1000.0 / supply_v
            if abs(total / expected - 1.0) > SUM_TOLERANCE:
                raise PadError(f"the {net} pads deliver {total * 1e3:.3f} mA, and the solver's "
                               f"{analysed_mw:.2f} mW at {supply_v:g} V need {expected * 1e3:.3f} mA")

            # Judge the supply wiring near each pad
            for layer, rect in ports[net]:
                wires[net][layer].append(rect)
                wire_shapes[net][layer].append("PIN")
            _, items, _ = layout.check_net(net, args.run, tech, wires[net], wire_shapes[net], pins[net],
                                           placed[net], 1.0, pad_ring)
            grid = [item for item in items if item["structure"] != "pad ring"]
            results[net] = {"amps": amps, "factor": factor, "supply": supply_v, "items": grid,
                            "total": total, "rows": rows}
            print(f"ir_pads: {net}: {len(feeds[net])} pads deliver {total * 1e3:.3f} mA at the analysed power, "
                  f"{sum(rows.values())} rows leave their pins; {len(grid)} items of the grid judged", flush=True)
    except (PadError, ir_report.ReportError, layout.CheckError) as error:
        print(f"FAIL: {error}")
        return 1

    # Report each pad
    print()
    print(f"Core supply pads at {args.scale:g} x peak, with the worst density of the supply grid within "
          f"{args.reach:g} um of the pad cell (pad cells' own pins left out)")
    print(f"{'rail':<4} {'pad':<18} {'side':<5} {'mA':>7} {'share':>6}  {'density':>7}  worst item near the pad")
    failures = []
    for net in NETS:
        entry = results[net]
        currents = {pad: amps * 1e3 * entry["factor"] for pad, amps in entry["amps"].items()}
        mean = sum(currents.values()) / len(currents)
        for feed in sorted(feeds[net], key=lambda feed: (feed["side"], feed["name"])):
            pad = feed["name"]
            share = currents[pad] / mean
            outline = outlines[pad]
            near = [item for item in entry["items"] if layout.distance_to(outline, item["place"]) <= args.reach]
            if near:
                item = max(near, key=lambda candidate: candidate["ratio"])
                worst = f"{item['ratio']:>7.1%}  {item['structure']} {item['layer']} {item['where']}"
                if item["ratio"] > layout.BUDGET:
                    failures.append(f"{net} {pad}: {item['ratio']:.1%} of the DC limit on {item['layer']} "
                                    f"{item['where']}")
            else:
                worst = f"{'none':>7}  no judged item within reach"
            print(f"{net:<4} {pad:<18} {feed['side']:<5} {currents[pad]:>7.2f} {share:>6.0%}  {worst}")
            if share < args.min_share:
                failures.append(f"{net} {pad} delivers {currents[pad]:.2f} mA, {share:.0%} of the rail's mean "
                                f"{mean:.2f} mA")
        print(f"{net:<4} {'all pads':<18} {'':<5} {sum(currents.values()):>7.2f}  mean {mean:.2f} mA at "
              f"{entry['supply']:g} V")

    print()
    for text in failures:
        print(f"OVER: {text}")
    summary = (f"{sum(len(feeds[net]) for net in NETS)} pads, each at least {args.min_share:.0%} of its rail's "
               f"mean and under {layout.BUDGET:.0%} of the DC limit within {args.reach:g} um")
    if failures:
        print(f"FAIL: not all of {summary}")
        return 1
    print(f"PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
