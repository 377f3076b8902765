# ============================================================================
# revision_edits.py
# Metal-only edits that change REVISION in a final DEF
# ============================================================================

# Each bit of REVISION is the output of one of two tie cells
# (gen_revision[i].u_bit.u_tie_high and u_tie_low). A bit is flipped by
# moving its loads from one tie's output to the other's: the two outputs
# trade nets, so the bit net keeps its name and its loads.

import argparse
import re
import sys

BITS = 8
TIE = re.compile(r"gen_revision\\?\[(\d+)\\?\]\.u_bit\.u_tie_(high|low)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
OUTPUT = {"high": "H", "low": "L"}


def fail(message):
    sys.exit(f"revision_edits: {message}")


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    ties = {}
    pins = {}
    section = None
    net = None
    routing = False
    for line in lines:
        if line.startswith(("COMPONENTS ", "NETS ", "SPECIALNETS ")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                tie = TIE.search(match.group(1))
                if tie:
                    key = (int(tie.group(1)), tie.group(2))
                    if key in ties:
                        fail(f"bit {key[0]} has two {key[1]} tie cells")
                    ties[key] = (match.group(1), match.group(2))
        elif section == "NETS":
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                net = match.group(1)
                routing = False
            # Wiring after the first + holds points, not pins
            if line.lstrip().startswith("+"):
                routing = True
            if net is not None and not routing:
                for instance, pin in PIN.findall(line):
                    pins.setdefault(net, []).append((instance, pin))
            if line.rstrip().endswith(";"):
                net = None
    return ties, pins


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--from", dest="old", required=True, type=lambda text: int(text, 0))
parser.add_argument("--to", dest="new", required=True, type=lambda text: int(text, 0))
arguments = parser.parse_args()
for value in (arguments.old, arguments.new):
    if not 0 <= value < 1 << BITS:
        fail(f"REVISION {value:#x} does not fit {BITS} bits")

ties, pins = read_def(arguments.def_file)
net_of = {}
for net, members in pins.items():
    for member in members:
        net_of[member] = net

edits = [f"# Written by flow/revision_edits.py: REVISION {arguments.old:#04x} to "
         f"{arguments.new:#04x} in {arguments.def_file}"]
for bit in range(BITS):
    outputs = {}
    for kind in ("high", "low"):
        if (bit, kind) not in ties:
            fail(f"bit {bit} has no {kind} tie cell")
        name, master = ties[(bit, kind)]
        expected = "TIEHI" if kind == "high" else "TIELO"
        if not master.startswith(expected):
            fail(f"{name} is a {master}, not a {expected} cell")
        pin = (name, OUTPUT[kind])
        net = net_of.get(pin)
        loads = len(pins[net]) - 1 if net else 0
        outputs[kind] = (name, OUTPUT[kind], net, loads)

    driving = [kind for kind in ("high", "low") if outputs[kind][3] > 0]
    if len(driving) != 1:
        fail(f"bit {bit}: {len(driving)} of its tie cells have loads, not exactly one")
    now = 1 if driving[0] == "high" else 0
    if now != (arguments.old >> bit) & 1:
        fail(f"bit {bit} reads {now} in the DEF, not as REVISION {arguments.old:#04x} has it")
    if now == (arguments.new >> bit) & 1:
        continue

    source = outputs[driving[0]]
    target = outputs["low" if driving[0] == "high" else "high"]
    edits.append(f"# bit {bit}: {now} to {1 - now}, net {source[2]}")
    edits.append(f"disconnect {source[0]} {source[1]}")
    if target[2]:
        edits.append(f"disconnect {target[0]} {target[1]}")
    edits.append(f"connect {target[0]} {target[1]} {source[2]}")
    if target[2]:
        edits.append(f"connect {source[0]} {source[1]} {target[2]}")

print("\n".join(edits))
