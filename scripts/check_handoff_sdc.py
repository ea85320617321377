#!/usr/bin/env python3
"""Hand-off constraints against the project's

python3 scripts/check_handoff_sdc.py [--handoff DIR] [--out DIR] [--levels ...] [--modes ...] [--corners ...]
"""

import argparse
import os
import re
import subprocess
import sys
import threading
import time

CORNERS = ["slow", "typ", "fast"]

# The partition's port budgets name the register nearest the mean clock
# arrival at every corner that the session holds, and the hand-off names the
# one over all three. Its project sessions therefore load all three corners
# and report one. The chip's sessions load one corner each, because with
# several the timer takes the slow corner's source latency of out_clk at
# every corner.
PROJECT_LOAD = {"ecd_part": CORNERS}
FIGURES = ["setup", "hold", "port_setup", "port_hold"]
TOLERANCE_NS = 0.001
SESSION_LIMIT_S = 1800

# Commands a hand-off SDC may hold, as words and in brackets
ALLOWED = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_case_analysis", "set_input_delay", "set_output_delay",
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_load",
    "set_driving_cell", "set_input_transition", "set_timing_derate", "set_max_fanout",
    "set_max_transition", "set_max_capacitance",
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "list",
}

faults = []


def fault(text):
    print(f"FAIL: handoff sdc: {text}", flush=True)
    faults.append(text)


def stop(text):
    fault(text)
    print(f"FAIL: handoff sdc: stopped after {len(faults)} faults", flush=True)
    sys.exit(1)


def read_alone(path):
    """Name the first command that would need anything beyond the timer."""
    with open(path) as handle:
        text = handle.read()

    # Take names in braces out first, since pin names hold brackets and $
    bare = re.sub(r"\{[^{}]*\}", "{}", text)
    for command in re.sub(r"\\\n", " ", bare).split("\n"):
        command = command.strip()
        if not command or command.startswith("#"):
            continue
        words = [command.split()[0]] + [word[1:] for word in re.findall(r"\[\w+", command)]
        for word in words:
            if word not in ALLOWED:
                return f"it calls {word} ({command[:60]})"
        if re.search(r"[$/]", command):
            return f"it reads a variable or a path ({command[:60]})"
    return None


def libraries(level, corner, handoff, kit):
    """Take a level's Liberty files of a corner from the environment."""
    name = f"HANDOFF_LIBS_{level}_{corner}"
    files = os.environ.get(name, "").split()
    if not files:
        stop(f"{name} is not set; run make check-handoff-sdc")
    for path in files:
        inside = [os.path.commonpath([os.path.abspath(path), os.path.abspath(root)]) == os.path.abspath(root)
                  for root in (handoff, *kit)]
        if not any(inside):
            fault(f"{path} is neither in {handoff} nor in the kit or the flow platform")
        if not os.path.isfile(path):
            fault(f"cannot read {path}")
    return files


def pump(stream, handle):
    """Keep the session's output in its log and show its progress."""
    for line in stream:
        handle.write(line)
        if line.startswith(("timing ", "FAIL")):
            print(line, end="", flush=True)


def session(level, mode, corner, kind, sdc, args, libs):
    """Time a level, mode and corner in one timer session and read its figures."""
    name = f"{level} {mode} {corner} {kind}"
    report = os.path.join(args.out, f"{level}_{mode}_{corner}_{kind}.rpt")
    log = os.path.join(args.out, f"{level}_{mode}_{corner}_{kind}.log")
    if os.path.exists(report):
        os.remove(report)
    loaded = PROJECT_LOAD.get(level, [corner]) if kind == "project" else [corner]
    env = dict(os.environ, TIMING_LEVEL=level, TIMING_MODE=mode, TIMING_CORNER=corner,
               TIMING_LOAD_CORNERS=" ".join(loaded), TIMING_DIR=args.handoff, TIMING_SDC=sdc,
               TIMING_KIND=kind, TIMING_OUT=report)
    for one in loaded:
        env[f"TIMING_LIBS_{one}"] = " ".join(libs[one])
    command = args.sta.split() + ["-no_init", "-no_splash", "-threads", str(args.threads),
                                  "-exit", "scripts/handoff_timing.tcl"]
    started = time.time()
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            stop(f"cannot run {args.sta}: {error}")
        reader = threading.Thread(target=pump, args=(process.stdout, handle), daemon=True)
        reader.start()
        try:
            status = process.wait(timeout=SESSION_LIMIT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            status = None
        reader.join()
    if status is None:
        fault(f"{name}: timed out after {SESSION_LIMIT_S} s, see {log}")
        return None
    if status != 0:
        fault(f"{name}: the timer ended with {status}, see {log}")
        return None
    if not os.path.isfile(report):
        fault(f"{name}: no report {report}")
        return None

    # Read the line of figures, the endpoints left unconstrained and other warnings
    figures = None
    warnings = []
    pattern = re.compile(rf"corner {corner} setup (\S+) hold (\S+) port_setup (\S+) port_hold (\S+) "
                         r"listed (\d+) unconstrained (\d+)$")
    with open(report) as handle:
        for line in handle.read().splitlines():
            match = pattern.match(line)
            if match and figures is None:
                try:
                    values = [None if value == "none" else float(value) for value in match.group(1, 2, 3, 4)]
                except ValueError:
                    fault(f"{name}: cannot read '{line}' in {report}")
                    return None
                figures = dict(zip(FIGURES, values), listed=int(match.group(5)), unconstrained=int(match.group(6)))
            elif line.startswith("open "):
                print(f"{name}: unconstrained {line[5:]}")
            elif line.startswith("warning "):
                warnings.append(line[8:])
            else:
                fault(f"{name}: cannot read '{line}' in {report}")
    if figures is None:
        fault(f"{name}: {report} has no figures")
        return None
    figures["warnings"] = warnings
    for warning in warnings:
        print(f"{name}: check_setup: {warning}")
    return figures


def text(value):
    return "none" if value is None else f"{value:+.4f}"


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off constraints against the project's")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--project-sdc", default="sdc")
    parser.add_argument("--out", default="build/handoff_sdc_check")
    parser.add_argument("--levels", nargs="+", default=["ecd_part", "ecd_chip"])
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "2")))
    args = parser.parse_args()
    if not os.environ.get("PDK_ROOT") or not os.environ.get("FLOW_HOME"):
        stop("PDK_ROOT or FLOW_HOME is not set")
    kit = (os.environ["PDK_ROOT"], os.path.join(os.environ["FLOW_HOME"], "platforms"))
    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    print(f"handoff sdc: {', '.join(args.levels)} in {', '.join(args.modes)} at {', '.join(args.corners)} "
          f"from {args.handoff}, {args.threads} threads", flush=True)

    # Check the inputs of every level and mode before any timing
    for level in args.levels:
        for path in [f"{level}.v"] + [f"{level}_{corner}.spef" for corner in CORNERS]:
            if not os.path.isfile(os.path.join(args.handoff, path)):
                fault(f"cannot read {os.path.join(args.handoff, path)}; run make handoff first")
        for mode in args.modes:
            handoff_sdc = os.path.join(args.handoff, f"{level}_{mode}.sdc")
            if not os.path.isfile(handoff_sdc):
                fault(f"cannot read {handoff_sdc}; run make handoff first")
                continue
            reason = read_alone(handoff_sdc)
            if reason:
                fault(f"{handoff_sdc} does not read alone: {reason}")
            else:
                print(f"handoff sdc: {handoff_sdc} holds constraint commands only")
    libs = {level: {corner: libraries(level, corner, args.handoff, kit) for corner in CORNERS} for level in args.levels}
    if faults:
        stop("inputs missing or not self-contained")

    # Time each level, mode and corner with both sets of constraints
    rows = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                before = session(level, mode, corner, "project",
                                 os.path.join(args.project_sdc, f"{level}_{mode}.sdc"), args, libs[level])
                after = session(level, mode, corner, "handoff",
                                os.path.join(args.handoff, f"{level}_{mode}.sdc"), args, libs[level])
                if before is None or after is None:
                    continue
                problems = []
                for figure in FIGURES:
                    if before[figure] is None and after[figure] is None:
                        if figure in ("setup", "hold"):
                            problems.append(f"no {figure} path")
                        continue
                    if before[figure] is None or after[figure] is None or \
                            abs(before[figure] - after[figure]) > TOLERANCE_NS + 1e-9:
                        problems.append(f"{figure} {text(before[figure])} against {text(after[figure])} ns")
                if before["listed"] != after["listed"] or before["warnings"] != after["warnings"]:
                    problems.append(f"check_setup lists {before['listed']} against {after['listed']} items")
                for side, figures in (("project", before), ("hand-off", after)):
                    if figures["unconstrained"]:
                        problems.append(f"{figures['unconstrained']} ports or endpoints left unconstrained "
                                        f"by the {side} constraints")
                for problem in problems:
                    fault(f"{level} {mode} {corner}: {problem}")
                rows.append((level, mode, corner, before, after, "differs" if problems else "same"))

    # Print the table
    lines = [f"{'level':9} {'mode':6} {'corner':6} {'setup (ns)':>19} {'hold (ns)':>19} "
             f"{'port setup (ns)':>19} {'port hold (ns)':>19} {'listed':>11} {'unconstr.':>9}  result",
             f"{'':23} {'project  hand-off':>19} {'project  hand-off':>19} {'project  hand-off':>19} "
             f"{'project  hand-off':>19}"]
    for level, mode, corner, before, after, result in rows:
        cells = " ".join(f"{text(before[figure]):>9} {text(after[figure]):>9}" for figure in FIGURES)
        counts = " ".join(f"{before[count]:>5} {after[count]:>4}" for count in ("listed", "unconstrained"))
        lines.append(f"{level:9} {mode:6} {corner:6} {cells} {counts}  {result}")
    summary = os.path.join(args.out, "summary.rpt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    expected = len(args.levels) * len(args.modes) * len(args.corners)
    if len(rows) != expected:
        fault(f"{len(rows)} of {expected} rows were timed")
    elapsed = time.time() - started
    if faults:
        print(f"FAIL: handoff sdc: {len(faults)} faults in {elapsed:.0f} s, summary in {summary}")
        sys.exit(1)
    print(f"pass: handoff sdc: {len(rows)} {'row' if len(rows) == 1 else 'rows'} within {TOLERANCE_NS * 1000:.0f} ps, every endpoint constrained, "
          f"{elapsed:.0f} s, summary in {summary}")


if __name__ == "__main__":
    main()
