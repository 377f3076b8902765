#!/usr/bin/env python3
# ============================================================================
# saif_pins.py
# Net activity of a gate-level run onto cell pins
# ============================================================================

# The simulator records the nets of the netlist's top module but not the
# ports of the kit's cells, which are cell-defined modules. Every pin takes
# the activity of the net it is connected to, which is exact for a run
# without delays, and the pins are written under their instances, where the
# router's SAIF reader looks for them.

import argparse
import re
import sys

SAIF_TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PLAIN_NAME = re.compile(r"[A-Za-z0-9_]")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return "".join(char if PLAIN_NAME.match(char) else "\\" + char for char in name)


# ---------------------------------------------------------------- SAIF

def parse_saif(path, scope):
    with open(path) as handle:
        tokens = SAIF_TOKEN.findall(handle.read())
    header = {}
    nets = {}
    stack = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword == "INSTANCE":
                stack.append(unescape(tokens[position + 2]))
                position += 3
                continue
            if keyword in ("TIMESCALE", "DURATION") and not any(stack):
                end = tokens.index(")", position)
                header[keyword] = " ".join(tokens[position + 2:end])
                position = end + 1
                continue
            if keyword == "NET":
                position += 2
                while tokens[position] == "(":
                    name = unescape(tokens[position + 1])
                    position += 2
                    values = {}
                    while tokens[position] == "(":
                        values[tokens[position + 1]] = int(tokens[position + 2])
                        position += 4
                    position += 1
                    if [level for level in stack if level is not None] == scope:
                        nets[name] = values
                position += 1
                continue
            stack.append(None)
            position += 1
            continue
        if token == ")":
            if stack:
                stack.pop()
        position += 1
    if "DURATION" not in header or "TIMESCALE" not in header:
        sys.exit(f"saif_pins: {path} has no DURATION or TIMESCALE")
    if not nets:
        sys.exit(f"saif_pins: {path} has no net under {'/'.join(scope)}")
    return header, nets


# ---------------------------------------------------------------- netlist

def parse_expression(tokens, position):
    """Returns the bits of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width = int(token.split("'")[0])
        return [None] * width, position + 1
    name = unescape(token[1:]) if token.startswith("\\") else token
    position += 1
    if tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] != "]":
            raise ValueError(f"part select of {name} is not handled")
        return [f"{name}[{index}]"], position + 3
    return [name], position


def parse_netlist(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    tokens = VERILOG_TOKEN.findall(text)
    start = None
    for position in range(len(tokens) - 1):
        if tokens[position] == "module" and tokens[position + 1] == top:
            start = position
            break
    if start is None:
        sys.exit(f"saif_pins: no module {top} in {path}")
    position = tokens.index(";", start) + 1
    instances = []
    while tokens[position] != "endmodule":
        if tokens[position] in ("input", "output", "inout", "wire"):
            position = tokens.index(";", position) + 1
            continue
        cell = tokens[position]
        name = tokens[position + 1]
        name = unescape(name[1:]) if name.startswith("\\") else name
        if tokens[position + 2] != "(":
            sys.exit(f"saif_pins: unexpected text after {cell} {name}")
        position += 3
        pins = []
        while tokens[position] == ".":
            pin = tokens[position + 1]
            bits, position = parse_expression(tokens, position + 3)
            position += 1
            if len(bits) == 1:
                pins.append((pin, bits[0]))
            else:
                for index, bit in enumerate(bits):
                    pins.append((f"{pin}[{len(bits) - 1 - index}]", bit))
            if tokens[position] == ",":
                position += 1
        if tokens[position:position + 2] != [")", ";"]:
            sys.exit(f"saif_pins: cannot read the connections of {name}")
        position += 2
        instances.append((name, pins))
    return instances


# ---------------------------------------------------------------- output

def net_record(name, values):
    fields = " ".join(f"({key} {values[key]})" for key in ("T0", "T1", "TX", "TC", "IG") if key in values)
    return f"({escape(name)} {fields})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="efov")
    parser.add_argument("--scope", required=True, help="instance path of the netlist's top in the SAIF, with /")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    header, nets = parse_saif(args.saif, scope)
    instances = parse_netlist(args.netlist, args.top)

    written = 0
    unconnected = 0
    missing = set()
    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write('(PROGRAM_NAME "saif_pins.py")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE {header['TIMESCALE']})\n(DURATION {header['DURATION']})\n")
        for level in scope:
            out.write(f"(INSTANCE {escape(level)}\n")
        out.write("(NET\n")
        for name in sorted(nets):
            out.write(net_record(name, nets[name]) + "\n")
        out.write(")\n")
        for name, pins in instances:
            records = []
            for pin, net in pins:
                if net is None:
                    unconnected += 1
                elif net in nets:
                    records.append(net_record(pin, nets[net]))
                else:
                    missing.add(net)
            if records:
                out.write(f"(INSTANCE {escape(name)}\n(NET\n" + "\n".join(records) + "\n)\n)\n")
                written += len(records)
        out.write(")\n" * len(scope) + ")\n")

    print(f"saif_pins: {len(instances)} instances, {written} pins written, "
          f"{unconnected} tied pins, {len(missing)} nets not in the SAIF")
    if missing:
        print("saif_pins: first nets not in the SAIF: " + " ".join(sorted(missing)[:10]))


if __name__ == "__main__":
    main()
