#!/usr/bin/env python3
"""Flow's final slack against the sign-off command's, scene by scene."""

import argparse
import json
import re
import sys

# Flow scene, its mode and sign-off corner
SCENES = (
    ("slow", "func", "slow_1p08V_125C"),
    ("fast", "func", "fast_1p32V_m40C"),
    ("slow_shift", "shift", "slow_1p08V_125C"),
    ("fast_shift", "shift", "fast_1p32V_m40C"),
)


def worst_path_slack(path):
    """Least slack in a path report."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit("FAIL: cannot read %s (%s)" % (path, error))
    slacks = [float(value) for value in re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)]
    if not slacks:
        raise SystemExit("FAIL: no path slack in %s" % path)
    return min(slacks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="the flow's final path reports, such as build/chip/6_final")
    parser.add_argument("report", help="the sign-off run's report.json")
    parser.add_argument("--optimism", type=float, default=0.010,
                        help="how far, in ns, the flow may read above sign-off")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit("FAIL: cannot read the figures of %s (%s)" % (args.report, error))

    # List each scene's worst setup and hold beside sign-off's
    print("prediction: %s against %s, the flow's worst setup and hold may read at most %.3f ns above sign-off's"
          % (args.prefix, args.report, args.optimism))
    print("%-6s %-6s %-16s %9s %9s %9s" % ("check", "mode", "corner", "flow", "sign-off", "gap"))
    failed = 0
    worst = {"setup": None, "hold": None}
    for scene, mode, corner in SCENES:
        for check in ("setup", "hold"):
            key = "%s_slack_%s_%s_ns" % (check, mode, corner)
            if key not in figures:
                print("FAIL: %s gives no figure %s" % (args.report, key))
                failed += 1
                continue
            flow = worst_path_slack("%s.%s.%s.rpt" % (args.prefix, check, scene))
            signoff = float(figures[key])
            print("%-6s %-6s %-16s %+9.3f %+9.3f %+9.3f" % (check, mode, corner, flow, signoff, flow - signoff))
            if worst[check] is None or flow < worst[check]:
                worst[check] = flow

    # Judge the worst of each kind, which the goals and margins take
    # A scene far from its limit, such as hold at the slow corner, may read
    # apart without moving what the flow closes.
    for check in ("setup", "hold"):
        key = "%s_slack_ns" % check
        if key not in figures or worst[check] is None:
            print("FAIL: no worst %s to compare (%s)" % (check, key))
            failed += 1
            continue
        signoff = float(figures[key])
        gap = worst[check] - signoff
        over = gap > args.optimism
        failed += over
        print("%s: worst %+.3f ns in the flow, %+.3f ns in sign-off, %+.3f ns apart%s"
              % (check, worst[check], signoff, gap, ", flow optimistic" if over else ""))
    if failed:
        print("FAIL: the flow does not predict sign-off in %d figures" % failed)
        return 1
    print("PASS: the flow's final slack predicts sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
