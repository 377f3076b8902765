#!/usr/bin/env python3
# ============================================================================
# hold_paths.py
# Hold buffers of a layout netlist by the paths they sit on
# ============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--prefix", default="hold", help="instance name prefix of hold buffers")
args = parser.parse_args()

cell_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]+)\s*\)")
net_pattern = re.compile(r"\\\S+\s|[^\s,{}]+")

with open(args.netlist) as source:
    text = source.read()

# Instances and the loads of every net
drivers = {}
loads = collections.defaultdict(list)
buffers = set()
output_pins = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
count = 0
for match in cell_pattern.finditer(text):
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    if master in ("module", "input", "output", "wire"):
        continue
    count += 1
    pins = {}
    buses = {}
    for pin, net in pin_pattern.findall(body):
        if net.startswith("{"):
            buses[pin] = [bit.strip() for bit in net_pattern.findall(net[1:-1])]
        else:
            pins[pin] = net.strip()
    for pin, nets in buses.items():
        if not pin.startswith("rd_out"):
            for net in nets:
                loads[net].append((name, master, pin))
    is_buffer = master.startswith(("BUF", "HB")) and set(pins) == {"A", "Y"}
    if is_buffer:
        buffers.add(name)
        drivers[name] = pins["Y"]
    for pin, net in pins.items():
        if pin in output_pins or pin.startswith("rd_out"):
            continue
        loads[net].append((name, master, pin))

if count == 0:
    sys.exit(f"hold_paths: no instance read from {args.netlist}")

hold = sorted(name for name in buffers if re.match(re.escape(args.prefix) + r"\d+$", name.lstrip("\\")))


def ends(name):
    found = set()
    queue = [drivers[name]]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if not loads[net]:
            found.add("port")
        for load, master, pin in loads[net]:
            if load in buffers:
                queue.append(drivers[load])
            elif master.startswith("SDF") and pin == "SI":
                found.add("shift")
            elif master.startswith("SDF") and pin == "D":
                found.add("functional")
            elif master.startswith("SDF") and pin == "SE":
                found.add("scan enable")
            elif master.startswith("ICG"):
                found.add("clock gate")
            elif master.startswith("fakeram"):
                found.add("macro input")
            else:
                found.add("through logic")
    return found


# Each buffer is counted once, under the first kind of end it reaches in
# the order below, and the mixed ones are listed apart. A chain that ends
# at a logic gate's input is counted as through logic, without following
# the logic to its registers.
order = ["macro input", "clock gate", "functional", "shift", "scan enable", "through logic", "port"]
kinds = collections.Counter()
mixed = 0
for name in hold:
    reached = ends(name)
    if len(reached) > 1:
        mixed += 1
    for kind in order:
        if kind in reached:
            kinds[kind] += 1
            break

print(f"{'paths':<14} {'buffers':>8}")
for kind in order:
    print(f"{kind:<14} {kinds[kind]:>8}")
print(f"{'total':<14} {len(hold):>8}")
print(f"{'reaching two kinds':<14} {mixed:>8}")
