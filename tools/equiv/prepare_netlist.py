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

text = "".join(kept)

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------

# The layout gives a unit's clock gate a copy for each further register
# region (NAME_region1, ...). The prover finds no partner for the registers
# behind a copy, so each copy is merged back into its gate here, once its
# clock, enable and test enable are shown to come from the same nets as the
# gate's, through buffers and inverters of the same parity (for the clock,
# through the tree's buffers to the clock port). Both are ICG cells, which
# differ only in drive, so a copy then gives its gate's clock in every
# cycle, the latches' state included once the clock has been low. A copy
# with other inputs stops the check.
cell_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)")

buffer_input = {}
symmetric_cells = {}
gates = {}
gate_spans = {}
for match in cell_pattern.finditer(text):
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    # HB cells are the kit's delay buffers, which the hold repair may put
    # on a gate's scan enable
    if master.startswith(("BUF", "INV", "HB")) and "A" in pins and "Y" in pins:
        buffer_input[pins["Y"]] = (pins["A"], master.startswith("INV"))
    elif master.startswith(("AND", "OR", "NAND", "NOR", "XOR", "XNOR")) and "Y" in pins:
        symmetric_cells[pins["Y"]] = (master, sorted(net for pin, net in pins.items() if pin != "Y"))
    elif master.startswith("ICG"):
        gates[name] = pins
        gate_spans[name] = match.span()


def root_net(net):
    seen = set()
    inverted = False
    while net in buffer_input and net not in seen:
        seen.add(net)
        net, flips = buffer_input[net]
        inverted ^= flips
    # A repair can clone a gate's enable logic. Clones of a symmetric cell
    # on the same input nets give one net.
    if net in symmetric_cells:
        net = clone_names.setdefault(symmetric_cells_key(net), net)
    return (net, inverted)


clone_names = {}


def symmetric_cells_key(net):
    master, inputs = symmetric_cells[net]
    return (master, tuple(inputs))


renames = {}
removed = []
for name, pins in gates.items():
    copy = re.match(r"^(.*)_region\d+$", name)
    if copy is None:
        continue
    base = copy.group(1)
    if base not in gates:
        sys.exit(f"prepare_netlist: clock gate copy {name} has no gate {base}")
    roots = []
    for pin in ("CLK", "ENA", "SE"):
        if pins.get(pin) is None or gates[base].get(pin) is None:
            sys.exit(f"prepare_netlist: clock gate copy {name} or its gate {base} has no {pin} net")
        ours, theirs = root_net(pins.get(pin)), root_net(gates[base].get(pin))
        if ours != theirs:
            described = ["%s%s" % (net, " inverted" if inverted else "") for net, inverted in (ours, theirs)]
            sys.exit(f"prepare_netlist: clock gate copy {name} takes {pin} from {described[0]}, "
                     f"its gate {base} from {described[1]}")
        roots.append("%s from %s%s" % (pin, ours[0], " inverted" if ours[1] else ""))
    print(f"prepare_netlist: {name} merged into {base}: " + ", ".join(roots))
    renames[pins["GCLK"]] = gates[base]["GCLK"]
    removed.append(name)

for name in sorted(removed, key=lambda gate: gate_spans[gate][0], reverse=True):
    start, end = gate_spans[name]
    text = text[:start] + text[end:]

if renames:
    for net in renames:
        text, count = re.subn(r"^\s*wire\s+" + re.escape(net) + r"\s*;\n", "", text, count=1, flags=re.M)
    def net_token(net):
        if net.startswith("\\"):
            return re.escape(net) + r"(?=\s)"
        return r"(?<![\w$\\])" + re.escape(net) + r"(?![\w$\[])"
    pattern = re.compile("|".join(net_token(net) for net in renames))
    text = pattern.sub(lambda found: renames[found.group(0)], text)

with open(args.output, "w") as output:
    output.write(text)

print(f"prepare_netlist: {len(args.remove_port)} ports removed, {dropped} layout cells dropped, "
      f"{len(removed)} clock gate copies merged")
