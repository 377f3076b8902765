#!/usr/bin/env python3
# ============================================================================
# prepare_netlist.py
# Copy of a layout netlist for the equivalence check
# ============================================================================

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--drop-cell", action="append", default=[])
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# A removed output stays as a wire, so that the cells that drive it keep a
# net, and leaves the module's port list.
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"prepare_netlist: no module header in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]

for name in args.remove_port:
    if name not in ports:
        sys.exit(f"prepare_netlist: port {name} is not in {args.netlist}")
    ports.remove(name)
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"prepare_netlist: no output declaration of {name}")

start, end = header.span(1)
text = text[:start] + ",\n    ".join(ports) + text[end:]

# ----------------------------------------------------------------------------
# Physical cells
# ----------------------------------------------------------------------------

instance = re.compile(r"^\s*(\S+)\s+\S+\s*\(")
kept = []
dropped = 0
skipping = False
for line in text.splitlines(keepends=True):
    if not skipping:
        match = instance.match(line)
        if match and any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in args.drop_cell):
            skipping = True
            dropped += 1
    if skipping:
        if line.rstrip().endswith(";"):
            skipping = False
        continue
    kept.append(line)

if skipping:
    sys.exit("prepare_netlist: the netlist ends inside a dropped instance")

with open(args.output, "w") as output:
    output.writelines(kept)

print(f"prepare_netlist: {len(args.remove_port)} ports removed, {dropped} layout cells dropped")
