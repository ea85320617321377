#!/usr/bin/env python3
"""Toggles on each partition's clock in a SAIF file of the chip"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="chip netlist that instantiates the partitions")
parser.add_argument("saif", nargs="?", help="SAIF file cut to the chip's scope")
parser.add_argument("scope", nargs="?", help="instance path of the chip, such as ecd_chip_tb/dut")
parser.add_argument("--block", default="ecd_part")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--list", action="store_true", help="only print the partition instances")
args = parser.parse_args()
if not args.list and (args.saif is None or args.scope is None):
    parser.error("give the SAIF file and the scope, or --list")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# Find each partition instance and the net on its clock pin
text = open(args.netlist).read()
clocks = {}
pins = {}
for match in re.finditer(rf"^\s*{args.block}\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.M | re.S):
    pin = re.search(rf"\.{args.clock}\s*\(\s*(\\\S+\s|[^\s)]+)\s*\)", match.group(2))
    if not pin:
        fail(f"{plain(match.group(1))} has no {args.clock} connection in {args.netlist}")
    clocks[plain(match.group(1))] = plain(pin.group(1))
    pins[plain(match.group(1))] = set(re.findall(r"\.(\w+)\s*\(", match.group(2))) - {args.clock}
if not clocks:
    fail(f"no {args.block} instance in {args.netlist}")
if args.list:
    print("\n".join(sorted(clocks)))
    sys.exit(0)

# Read the toggles of the chip's own nets and of the partitions' ports
scope = args.scope.split("/")
entry = re.compile(r"\((\S+) \(T0 \d+\) \(T1 \d+\) .*\(TC (\d+)\)\)$")
path = []
group = []
nets = {}
ports = {name: {} for name in clocks}
for raw in open(args.saif):
    line = raw.strip()
    if line.startswith("(INSTANCE "):
        path.append(plain(line.split(None, 1)[1]))
        group.append("instance")
    elif line == "(NET" or line == "(SAIFILE":
        group.append(line)
    elif line == ")":
        if group and group.pop() == "instance":
            path.pop()
    elif (match := entry.match(line)) and group and group[-1] == "(NET":
        name, count = plain(match.group(1)), int(match.group(2))
        if path == scope:
            nets[name] = count
        elif len(path) == len(scope) + 1 and path[:-1] == scope and path[-1] in ports:
            ports[path[-1]][name] = count

# Each clock must be still at the pin and on the net that feeds it
quiet = True
for name, net in sorted(clocks.items()):
    if args.clock not in ports[name] or net not in nets:
        fail(f"{name}: no activity for pin {args.clock} or net {net} in {args.saif}")
    pin_count = ports[name][args.clock]
    net_count = nets[net]
    others = sum(count for port, count in ports[name].items() if re.sub(r"\[\d+\]$", "", port) in pins[name])
    print(f"{name}: {pin_count} toggles at {args.clock}, {net_count} on net {net}, "
          f"{others} on its other pins")
    quiet = quiet and pin_count == 0 and net_count == 0
if not quiet:
    fail("a partition clock toggles in this window")
print(f"PASS: {len(clocks)} partition clocks still")
