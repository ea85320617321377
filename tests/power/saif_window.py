#!/usr/bin/env python3
"""Cut a simulator SAIF file down to its dump window and one scope"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("start_ns", type=float)
parser.add_argument("end_ns", type=float)
parser.add_argument("scope", help="instance path kept, such as ecd_chip_tb/dut")
args = parser.parse_args()

start = round(args.start_ns * 1000)
window = round((args.end_ns - args.start_ns) * 1000)
scope = args.scope.split("/")

header = re.compile(r'\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DESIGN|DATE) .*\)$')
instance = re.compile(r"\(INSTANCE (\S+)$")
net = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def fail(text):
    sys.exit(f"saif_window: {args.source}: {text}")


# Copy the scope line by line and refuse a line of any other form
# The simulator writes DURATION from time zero and books the time before
# $dumpvars as T0, with one toggle for every net that is high when the dump
# opens. Both are taken back, or the rates are diluted by the lead-in. A net
# that is high at the start and toggles later keeps its extra toggle.
path = []
frames = []
nets = 0
toggles = 0
renamed = 0
found = False
with open(args.source) as reader, open(args.target, "w") as writer:
    for number, raw in enumerate(reader, 1):
        line = raw.strip()
        indent = " " * len(frames)
        if not line or line.startswith("//"):
            continue
        if not frames and line != "(SAIFILE":
            fail(f"line {number} stands outside SAIFILE: {line}")
        if line == "(SAIFILE" and not frames:
            frames.append(("file", True))
            writer.write("(SAIFILE\n")
        elif header.match(line) and len(frames) == 1:
            writer.write(f"{line}\n")
        elif line.startswith("(TIMESCALE") and len(frames) == 1:
            if line != "(TIMESCALE 1ps)":
                fail(f"line {number} is not in ps: {line}")
            writer.write(f"{line}\n")
        elif line.startswith("(DURATION") and len(frames) == 1:
            if line != f"(DURATION {round(args.end_ns * 1000)})":
                fail(f"line {number} does not end at {args.end_ns} ns: {line}")
            writer.write(f"(DURATION {window})\n")
        elif match := instance.match(line):
            name = match.group(1)
            path.append(name)
            kept = frames[-1][1] and path[:len(scope)] == scope[:len(path)]
            frames.append(("instance", kept))
            if kept:
                found = found or path == scope
                if "/" in name:
                    name = name.replace("/", "_")
                    renamed += 1
                writer.write(f"{indent}(INSTANCE {name}\n")
        elif line == "(NET":
            kept = frames[-1] == ("instance", True) and len(path) >= len(scope)
            frames.append(("net", kept))
            if kept:
                writer.write(f"{indent}(NET\n")
        elif match := net.match(line):
            if frames[-1][0] != "net":
                fail(f"line {number} is a net outside a NET group")
            if not frames[-1][1]:
                continue
            name = match.group(1)
            low, high, count = int(match.group(2)), int(match.group(3)), int(match.group(7))
            if low < start:
                fail(f"line {number} is held low for less than the lead-in: {line}")
            low -= start
            if high == window and count == 1:
                count = 0
            if "/" in name:
                name = name.replace("/", "_")
                renamed += 1
            writer.write(f"{indent}({name} (T0 {low}) (T1 {high}) (TZ {match.group(4)}) (TX {match.group(5)})"
                         f" (TB {match.group(6)}) (TC {count}))\n")
            nets += 1
            toggles += count
        elif line == ")":
            if not frames:
                fail(f"line {number} closes more than it opened")
            kind, kept = frames.pop()
            if kind == "instance":
                path.pop()
            if kept:
                writer.write(f"{indent[:-1]})\n")
        else:
            fail(f"line {number} is not understood: {line}")

if frames:
    fail("the file ends inside a group")
if not found:
    fail(f"no instance {args.scope}")
if nets == 0:
    fail(f"no nets under {args.scope}")
print(f"saif_window: {nets} nets under {args.scope}, {toggles} toggles over {window / 1000:.1f} ns"
      + (f", {renamed} names with '/' renamed" if renamed else ""))
