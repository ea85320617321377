#!/usr/bin/env python3
# Static IR drop of both levels

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_current_density as layout

NETS = ("VDD", "VSS")
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LOG_KEYS = ("Net", "Corner", "Total power", "Supply voltage", "Worstcase voltage", "Average voltage",
            "Average IR drop", "Worstcase IR drop", "Percentage drop", "Maximum current", "Average current",
            "Number of resistors")
LOG_NEEDED = ("Net", "Total power", "Supply voltage", "Worstcase IR drop", "Percentage drop")
# The solver log rounds to three digits, so the file's worst drop is held to it within that.
LOG_TOLERANCE = 0.006


class ReportError(Exception):
    pass


def read_solver_log(path, net):
    """Read the solver's IR summary and refuse any line of another form."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    values, finished, warnings = {}, False, []
    for number, raw in enumerate(open(path), start=1):
        line = raw.strip()
        if not line or re.fullmatch(r"#+( [A-Za-z ]+ #+)?", line):
            continue
        if line == "SCRIPT FINISHED":
            finished = True
            continue
        if match := re.fullmatch(r"\[(INFO|WARNING) [A-Z]+-\d+\] .*", line):
            if match.group(1) == "WARNING":
                warnings.append(line)
            continue
        key, colon, value = line.partition(":")
        key, value = key.strip(), value.strip()
        if colon and key in LOG_KEYS:
            values[key] = value
            continue
        raise ReportError(f"{path} line {number} is not understood: {line}")
    if not finished:
        raise ReportError(f"{path} has no SCRIPT FINISHED, so the solver stopped early")
    missing = [key for key in LOG_NEEDED if key not in values]
    if missing:
        raise ReportError(f"{path} gives no {', '.join(missing)}")
    if values["Net"] != net:
        raise ReportError(f"{path} reports net {values['Net']}, not {net}")
    numbers = {}
    for key in ("Total power", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
        match = re.fullmatch(r"([-+0-9.eE]+)\s*(W|V|%)", values[key])
        if not match:
            raise ReportError(f"{path}: {key} '{values[key]}' is not a number with its unit")
        numbers[key] = float(match.group(1))
    return numbers, warnings


def read_voltages(path, net, supply):
    """Read every cell terminal's voltage and give the drop of each, in V."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        if header != VOLTAGE_COLUMNS:
            raise ReportError(f"{path} has columns {header}, not {VOLTAGE_COLUMNS}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(VOLTAGE_COLUMNS):
                    raise ValueError
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ReportError(f"{path} line {number} cannot be read: {','.join(row)}")
            drop = supply - volts if net == "VDD" else volts
            points.append((row[0], row[1], x, y, drop))
    if not points:
        raise ReportError(f"{path} holds no terminal")
    return points


def read_analysis(run):
    """Read an own analysis folder, laid out as a sign-off run, by its analysis.json."""
    path = os.path.join(run, "analysis.json")
    try:
        analysis = json.load(open(path))
        name = analysis["name"]
        power_mw, pad_mw = float(analysis["power_mw"]), float(analysis["pad_mw"])
        text = (f"own analysis '{analysis['case']}': the currents of {analysis['current_corner']} at "
                f"{float(analysis['supply_v']):g} V, the metal of {analysis['metal_corner']} "
                f"(resistance x {float(analysis['resistance_scale']):.3f})")
        float(analysis["judge_v"])
        dict(analysis["block_power_w"])
    except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        raise ReportError(f"{path} has no name, case, corners, supply, resistance, judged supply, power or "
                          f"block power ({error})")
    report = {"checks": {"ir": {"notes": [text]}, "power": {"notes": []}}, "analysis": analysis}
    return name, report, power_mw, pad_mw


def read_run(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path) and os.path.isfile(os.path.join(run, "analysis.json")):
        return read_analysis(run)
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing, so {run} is no sign-off run")
    try:
        report = json.load(open(path))
        name = report["name"]
        figures = report["figures"]
        checks = report["checks"]
        power_mw = float(figures["power_mw"])
        pad_mw = float(figures.get("pad_power_mw", 0.0))
    except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        raise ReportError(f"{path} has no name, power_mw or checks ({error})")
    for check in ("power", "ir"):
        status = checks.get(check, {}).get("status")
        if status != "pass":
            raise ReportError(f"{path}: check {check} is '{status}', so its figures do not count")
    return name, report, power_mw, pad_mw


def nearest_feed(feeds, point):
    return min(((layout.distance_to(feed["rect"], point), feed) for feed in feeds), key=lambda entry: entry[0])


def read_layout(run, macro_lefs):
    """Read the analysed layout: die, supply pins, pads and block instances."""
    def_file = os.path.join(run, "layout", "final.def")
    if not os.path.isfile(def_file):
        raise ReportError(f"layout {def_file} is missing")
    sections = layout.def_sections(def_file)
    dbu = sections.get("UNITS")
    if not dbu or "DIEAREA" not in sections:
        raise ReportError(f"{def_file} has no UNITS or DIEAREA")
    macros = {}
    for path in macro_lefs:
        macros.update(layout.read_macro_lef(path))
    ports = layout.def_pins(sections.get("PINS", []), dbu, NETS)
    pads = layout.pad_outlines(sections, macros, dbu)
    die = tuple(value / dbu for value in sections["DIEAREA"])
    feeds = {}
    for net in NETS:
        if not ports[net]:
            raise ReportError(f"{def_file} has no {net} pin, so the feed points are unknown")
        feeds[net] = layout.feeds_of(ports[net], pads, die)
    # Tell logic cells from fill, decap and antenna cells, to name the worst terminal as sign-off does
    cells = {}
    for words in sections.get("COMPONENTS", []):
        if words[0] == "-" and len(words) >= 3:
            cells[words[1]] = "fill" if re.search(r"fill|decap|antenna", words[2]) else "logic"
    return {"def": def_file, "sections": sections, "dbu": dbu, "die": die, "feeds": feeds, "pads": pads,
            "macros": macros, "cells": cells}


def block_instances(level, block_name, block_size):
    """Place each instance of the hardened block in the top."""
    found = []
    for words in level["sections"].get("COMPONENTS", []):
        if words[0] == "-" and len(words) >= 3 and words[2] == block_name:
            for status in ("PLACED", "FIXED"):
                if status in words:
                    at = words.index(status)
                    origin = (float(words[at + 2]) / level["dbu"], float(words[at + 3]) / level["dbu"])
                    found.append((words[1], origin, words[at + 5]))
    outlines = [(name, layout.place_rect((0.0, 0.0) + block_size, origin, orientation, block_size),
                 origin, orientation) for name, origin, orientation in found]
    return outlines


def block_powers(script, names, analysis=None):
    """Find the watts the top's analysis gives each block instance."""
    if analysis is not None:
        missing = [name for name in names if name not in analysis["block_power_w"]]
        if missing:
            raise ReportError(f"the analysis gives {', '.join(missing)} no power")
        return {name: float(analysis["block_power_w"][name]) for name in names}
    if not os.path.isfile(script):
        raise ReportError(f"{script} is missing")
    text = open(script).read()
    powers = {}
    for name in names:
        match = re.search(r'"' + re.escape(name) + r'" "([-+0-9.eE]+)"', text)
        if not match:
            raise ReportError(f"{script} gives {name} no power")
        powers[name] = float(match.group(1))
    return powers


def rows_inside(path, outlines):
    """Count the solver's current rows inside the block outlines, by layer pair."""
    counts = Counter()
    for layer0, x0, y0, layer1, x1, y1, _ in layout.read_currents(path):
        for _, rect, _, _ in outlines:
            if rect[0] < x0 < rect[2] and rect[1] < y0 < rect[3]:
                counts["-".join(sorted({layer0, layer1}))] += 1
                break
    return counts


def share_limit(path):
    if not os.path.isfile(path):
        raise ReportError(f"limits file {path} is missing")
    try:
        return float(tomllib.load(open(path, "rb"))["limits"]["ir_drop_pct"])
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"{path} has no [limits] ir_drop_pct ({error})")


def analyse(run, limits_file, macro_lefs, scale, judge_volts=None):
    """Read one level's sign-off IR outputs and give its worst drop per net."""
    name, report, power_mw, pad_mw = read_run(run)
    print(f"ir: {name} from {run}", flush=True)
    kind = "own" if "analysis" in report else "sign-off"
    for note in report["checks"]["ir"].get("notes", []):
        print(f"ir:   {kind} ir note: {note}")
    level = read_layout(run, macro_lefs)
    level.update({"name": name, "run": run, "report": report, "share": share_limit(limits_file),
                  "power_mw": power_mw, "pad_mw": pad_mw, "nets": {}})
    logs = {}
    for net in NETS:
        logs[net], warnings = read_solver_log(os.path.join(run, "ir", f"{net}.log"), net)
        for line in warnings:
            print(f"ir:   {net} solver warning: {line}")

    # Take the drop of both rails against the supply
    supply = logs["VDD"]["Supply voltage"]
    if supply <= 0:
        raise ReportError(f"{run}/ir/VDD.log gives a supply of {supply} V")
    if judge_volts is None:
        judge_volts = float(report["analysis"]["judge_v"]) if "analysis" in report else supply
    if judge_volts <= 0:
        raise ReportError(f"drops cannot be judged against {judge_volts} V")
    level["judge_volts"] = judge_volts
    for net in NETS:
        log = logs[net]
        points = read_voltages(os.path.join(run, "ir", f"{net}.voltage.csv"), net, supply)
        worst = max(points, key=lambda point: (round(point[4], 7), level["cells"].get(point[0]) == "logic"))
        if abs(worst[4] - log["Worstcase IR drop"]) > LOG_TOLERANCE * log["Worstcase IR drop"] + 1e-6:
            raise ReportError(f"{run}/ir/{net}: the voltage file's worst drop {worst[4] * 1000:.3f} mV "
                              f"differs from the log's {log['Worstcase IR drop'] * 1000:.3f} mV")
        analysed_mw = log["Total power"] * 1000.0
        peak_mw = power_mw - pad_mw
        if peak_mw <= 0:
            raise ReportError(f"{run}: peak power less pads is {peak_mw} mW")
        factor = scale * peak_mw / analysed_mw
        at_peak = abs(analysed_mw / peak_mw - 1.0) <= LOG_TOLERANCE
        if at_peak:
            factor = scale
        distance, feed = nearest_feed(level["feeds"][net], worst[2:4])
        level["nets"][net] = {"supply": supply, "points": points, "worst": worst, "analysed_mw": analysed_mw,
                              "peak_mw": peak_mw, "factor": factor, "feed": feed, "distance": distance,
                              "drop_pct": 100.0 * worst[4] / judge_volts, "own_pct": 100.0 * worst[4] / supply}
        basis = "the analysis ran at peak" if at_peak else "the analysis did not run at peak"
        print(f"ir:   {net}: {len(points)} terminals, {analysed_mw:.2f} mW in the solver log against a peak of "
              f"{peak_mw:.2f} mW without pads, so {basis} and drops scale by {factor:.4f}", flush=True)
    return level


def main():
    parser = argparse.ArgumentParser(description="static IR drop of both levels at margin power")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("RUN", "LIMITS"),
                        help="a sign-off run folder and its limits file, the block first and the top last")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of pads and blocks in a layout")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--scale", type=float, default=1.25, help="margin power over peak power")
    parser.add_argument("--budget", type=float, default=2.0, help="drop budget of both levels, in percent")
    parser.add_argument("--judge-volts", type=float,
                        help="judge drops in percent of this supply (default: the analysis's, else the solver's)")
    args = parser.parse_args()

    try:
        if len(args.level) != 2:
            raise ReportError("give exactly two levels, the block and then the top")
        block, top = (analyse(run, limits, args.macro_lef, args.scale, args.judge_volts)
                      for run, limits in args.level)
        if block["judge_volts"] != top["judge_volts"]:
            raise ReportError(f"the levels are judged against {block['judge_volts']:g} V and "
                              f"{top['judge_volts']:g} V")
        if abs((block["share"] + top["share"]) * args.scale - args.budget) > 1e-6:
            raise ReportError(f"the shares {block['share']}% and {top['share']}% at peak do not make "
                              f"{args.budget}% at {args.scale:g} x peak")

        # Find the block in the top and what the top's analysis gives it
        if block["name"] not in top["macros"]:
            raise ReportError(f"no --macro-lef gives {block['name']}, so it cannot be found in {top['name']}")
        block_size = top["macros"][block["name"]]["size"]
        instances = block_instances(top, block["name"], block_size)
        if not instances:
            raise ReportError(f"{top['def']} places no {block['name']}")
        powers = block_powers(os.path.join(top["run"], "ir", "VDD.tcl"), [entry[0] for entry in instances],
                              top["report"].get("analysis"))
        inside = rows_inside(os.path.join(top["run"], "ir", "VDD.current.csv"), instances)
        layer_order = layout.read_tech_lef(args.lef)[0]
        pin_layers = {layer for layer, _ in top["macros"][block["name"]]["pins"].get("VDD", [])}
        if not pin_layers:
            raise ReportError(f"the LEF of {block['name']} has no VDD pin")
        lowest_pin = min(layer_order.index(layer) for layer in pin_layers)
        power_notes = top["report"]["checks"]["power"].get("notes", [])
    except (ReportError, layout.CheckError) as error:
        print(f"FAIL: {error}")
        return 1

    # Report how the top takes the block's current
    print()
    print(f"How {top['name']} takes the current of {block['name']}")
    for name, rect, origin, orientation in instances:
        print(f"  {name:<16} {orientation:<3} at ({rect[0]:.2f}, {rect[1]:.2f}): {powers[name] * 1000:.3f} mW "
              f"in {top['name']}'s analysis, {block['name']}'s own run gives {block['power_mw']:.3f} mW")
    for note in power_notes:
        print(f"  sign-off power note: {note}")
    layers = ", ".join(f"{pair} {count}" for pair, count in sorted(inside.items()))
    print(f"  VDD current rows inside the {len(instances)} outlines: {layers or 'none'}")
    below = sorted({layer for pair in inside for layer in pair.split("-")
                    if layer in layer_order and layer_order.index(layer) < lowest_pin})
    if below:
        print(f"  The top's analysis has rows below the block's pin layers {', '.join(sorted(pin_layers))} inside "
              f"the outlines ({', '.join(below)}).")
    else:
        print(f"  No row lies below the block's pin layers {', '.join(sorted(pin_layers))} inside the outlines, so")
        print(f"  each instance is one current sink on its LEF supply pins, and the drop inside the block comes")
        print(f"  from {block['name']}'s own run, which feeds the block ideally at those pins.")

    # Report each level's worst drop and where it lies
    print()
    kind = "own" if "analysis" in top["report"] else "sign-off"
    print(f"Static IR drop at {args.scale:g} x peak power, scaled linearly from the {kind} analysis")
    print(f"Each level's limit is its share at peak ({block['share']:g}% and {top['share']:g}%) times {args.scale:g}.")
    judged = top["judge_volts"]
    own_supply = {level["nets"][net]["supply"] for level in (block, top) for net in NETS}
    if own_supply != {judged}:
        supplies = " and ".join(f"{volts:g} V" for volts in sorted(own_supply))
        print(f"Drops are judged in percent of {judged:g} V; the solver's supply is {supplies}, and the last "
              f"column gives each drop in percent of it.")
    print(f"{'level':<9} {'net':<4} {'analysed mW':>11} {'drop mV':>8} {'drop %':>7} {'at margin %':>11} "
          f"{'limit %':>7}  worst terminal, nearest feed of the rail")
    failures = []
    for level in (block, top):
        limit = level["share"] * args.scale
        for net in NETS:
            entry = level["nets"][net]
            margin_pct = entry["drop_pct"] * entry["factor"]
            entry["margin_pct"] = margin_pct
            feed = entry["feed"]
            where = f"{feed['name']} ({feed['side']})" if feed["name"] != "pin" else f"a {feed['layer']} pin"
            instance, _, x, y, _ = entry["worst"]
            own = (f", {entry['own_pct'] * entry['factor']:.3f}% of {entry['supply']:g} V at margin"
                   if own_supply != {judged} else "")
            print(f"{level['name']:<9} {net:<4} {entry['analysed_mw']:>11.2f} {entry['worst'][4] * 1000:>8.3f} "
                  f"{entry['drop_pct']:>7.3f} {margin_pct:>11.3f} {limit:>7.3f}  {instance} ({x:.1f}, {y:.1f}), "
                  f"{entry['distance']:.0f} um from {where}{own}")
            if margin_pct > limit:
                failures.append(f"{level['name']} {net} drops {margin_pct:.3f}% at {args.scale:g} x peak, "
                                f"over its {limit:.3f}%")

    # Place the block's worst point in each instance
    print()
    print(f"{block['name']}'s worst terminal in each instance, and the nearest pad of the rail")
    for net in NETS:
        _, _, x, y, _ = block["nets"][net]["worst"]
        for name, rect, origin, orientation in instances:
            spot = layout.place_rect((x, y, x, y), origin, orientation, block_size)
            distance, feed = nearest_feed(top["feeds"][net], spot[:2])
            print(f"  {net} {name:<16} ({spot[0]:.1f}, {spot[1]:.1f}), {distance:.0f} um from "
                  f"{feed['name']} ({feed['side']})")

    # Add the two levels
    # The top's worst terminal lies outside the blocks, so adding the two worst drops overstates the drop that
    # any one cell sees.
    print()
    print(f"Both levels added, at {args.scale:g} x peak, against {args.budget:g}% per rail")
    print(f"{'net':<4} {block['name'] + ' %':>11} {top['name'] + ' %':>11} {'sum %':>7} {'limit %':>7}")
    for net in NETS:
        total = block["nets"][net]["margin_pct"] + top["nets"][net]["margin_pct"]
        print(f"{net:<4} {block['nets'][net]['margin_pct']:>11.3f} {top['nets'][net]['margin_pct']:>11.3f} "
              f"{total:>7.3f} {args.budget:>7.3f}")
        if total > args.budget:
            failures.append(f"{net} drops {total:.3f}% over both levels, over {args.budget:g}%")

    print()
    worst_net = max(NETS, key=lambda net: block["nets"][net]["margin_pct"] + top["nets"][net]["margin_pct"])
    worst_total = block["nets"][worst_net]["margin_pct"] + top["nets"][worst_net]["margin_pct"]
    for text in failures:
        print(f"OVER: {text}")
    summary = (f"worst rail {worst_net} drops {worst_total:.3f}% over both levels at {args.scale:g} x peak, "
               f"budget {args.budget:g}%")
    if failures:
        print(f"FAIL: {summary}")
        return 1
    print(f"PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
