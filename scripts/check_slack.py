#!/usr/bin/env python3
"""Placed setup slack and timing-setup check of each level, and routed slack of a level."""

import argparse
import os
import re
import sys


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print("%s: %s (%s)" % ("pass" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_pending(path):
    """Rows of the project's own keys, those without a colon, with their figure."""
    rows = {}
    if not path or not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if not words or ":" in words[0]:
                continue
            figure = None
            if len(words) > 1:
                try:
                    figure = float(words[1])
                except ValueError:
                    pass
            rows[words[0]] = figure
    return rows


def read_text(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return handle.read()


def check_level(level, prefix, pending, report):
    print("check: %s from %s.*.rpt" % (level, prefix))

    # Worst setup slack, against a pending row if there is one
    text = read_text(prefix + ".slack.rpt")
    worst = re.search(r"^worst slack max (-?[\d.]+)", text or "", re.M)
    total = re.search(r"^tns max (-?[\d.]+)", text or "", re.M)
    key = "placed_setup_" + level
    if not worst or not total:
        report.check("%s placed setup slack" % level, False, "no worst slack or TNS in %s.slack.rpt" % prefix)
    else:
        wns = float(worst.group(1))
        tns = float(total.group(1))
        detail = "WNS %.3f ns, TNS %.3f ns" % (wns, tns)
        if key in pending:
            figure = pending[key]
            if figure is None:
                report.check("%s placed setup slack" % level, False, "%s, pending row %s has no figure" % (detail, key))
            elif wns >= 0.0:
                report.check("%s placed setup slack" % level, False, "%s, met: remove the pending row %s" % (detail, key))
            else:
                report.check("%s placed setup slack" % level, wns >= figure,
                             "%s, pending %s at %.3f ns" % (detail, key, figure))
        else:
            report.check("%s placed setup slack" % level, wns >= 0.0, detail)

    # Constraints that match nothing, as the SDC was read
    text = read_text(prefix + ".sdc.rpt")
    if text is None:
        report.check("%s constraints all match" % level, False, "no %s.sdc.rpt" % prefix)
    else:
        warnings = [line.strip() for line in text.splitlines() if re.match(r"\s*\[(WARNING|ERROR)", line)]
        report.check("%s constraints all match" % level, not warnings,
                     "%d warnings as the SDC was read%s" % (len(warnings), ", such as " + warnings[0] if warnings else ""))

    # Gaps that check_setup finds, less what exceptions bound
    text = read_text(prefix + ".constraints.rpt")
    traced = re.search(r"^left unconstrained: (\d+)$", text or "", re.M)
    if text is None or not traced:
        report.check("%s every endpoint constrained" % level, False, "no traced gaps in %s.constraints.rpt" % prefix)
    else:
        bounded = re.search(r"^bounded by exceptions or forwarded clocks: (\d+)$", text, re.M)
        left = re.findall(r"^  (.*)$", text[traced.end():], re.M)
        report.check("%s every endpoint constrained" % level, int(traced.group(1)) == 0,
                     "%s left unconstrained%s, %s bounded by exceptions or forwarded clocks"
                     % (traced.group(1), " such as " + left[0] if left else "", bounded.group(1) if bounded else "none"))
        others = [line.strip() for line in text.splitlines() if line.startswith("Warning")
                  and not re.search(r"missing set_(input|output)_delay|unconstrained endpoint", line)]
        report.check("%s clocks, loops and generated clocks sound" % level, not others,
                     "; ".join(others) if others else "check_setup finds no other gap")

    # Legal cells and macros, supply pins on a net
    text = read_text(prefix + ".legal.rpt")
    if text is None:
        report.check("%s placement legal" % level, False, "no %s.legal.rpt" % prefix)
        return
    placement = re.search(r"^check_placement: (.*)$", text, re.M)
    report.check("%s cells legally placed" % level, bool(placement) and placement.group(1) == "clean",
                 "check_placement %s" % (placement.group(1) if placement else "not reported"))
    macros = re.search(r"^macros: (\d+) placed, (\d+) illegal$", text, re.M)
    faults = re.findall(r"^  (.*)$", text[macros.end():] if macros else "", re.M)
    report.check("%s macros legally placed" % level, bool(macros) and int(macros.group(2)) == 0,
                 ("%s placed, %s illegal" % macros.groups() if macros else "not reported")
                 + (", such as " + faults[0] if macros and int(macros.group(2)) and faults else ""))
    supplies = re.search(r"^unconnected supply pins: (\d+)$", text, re.M)
    report.check("%s supply pins connected" % level, bool(supplies) and int(supplies.group(1)) == 0,
                 "%s unconnected" % (supplies.group(1) if supplies else "not reported"))


ROUTED_SCENES = ("slow", "fast", "slow_shift", "fast_shift")


def worst_path_slack(path):
    """Least slack of a path report, with the number of paths, or None."""
    text = read_text(path)
    if text is None:
        return None
    slacks = [float(value) for value in re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)]
    return (min(slacks), len(slacks)) if slacks else None


def check_routed_level(level, prefix, pending, report):
    """Setup and hold slack of every scene of a level from its routed path reports."""
    print("check: %s from %s.{setup,hold}.*.rpt, routed" % (level, prefix))
    for kind in ("setup", "hold"):
        for scene in ROUTED_SCENES:
            name = "%s routed %s slack, %s" % (level, kind, scene)
            found = worst_path_slack("%s.%s.%s.rpt" % (prefix, kind, scene))
            if found is None:
                report.check(name, False, "no path slack in %s.%s.%s.rpt" % (prefix, kind, scene))
                continue
            worst, paths = found
            detail = "worst %.3f ns over %d paths" % (worst, paths)
            key = "routed_%s_%s" % (kind, level)
            if key in pending and pending[key] is not None and worst < 0.0:
                report.check(name, worst >= pending[key], "%s, pending %s at %.3f ns" % (detail, key, pending[key]))
            else:
                report.check(name, worst >= 0.0, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", metavar="LEVEL=PREFIX",
                        help="a design name and its placed reports' common prefix, such as ecd_part=build/part/5_place")
    parser.add_argument("--routed", action="append", default=[], metavar="LEVEL=PREFIX",
                        help="a level judged on its routed path reports, "
                             "such as ecd_chip=build/chip/6_final")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    if not args.levels and not args.routed:
        parser.error("no level to check")

    pending = read_pending(args.pending)
    report = Report()
    for item in args.levels:
        level, _, prefix = item.partition("=")
        if not prefix:
            parser.error("expected LEVEL=PREFIX, got %s" % item)
        check_level(level, prefix, pending, report)
    for item in args.routed:
        level, _, prefix = item.partition("=")
        if not prefix:
            parser.error("expected LEVEL=PREFIX, got %s" % item)
        check_routed_level(level, prefix, pending, report)

    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
