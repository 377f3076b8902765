#!/usr/bin/env python3
# ============================================================================
# check_revision_ties.py
# Revision tie cells and bit nets of a netlist
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
TIE_NAME = re.compile(r'gen_revision\[(\d+)\]\.u_bit\.u_tie_(high|low)$')
TIE_PINS = {'high': ('TIEHI', 'H'), 'low': ('TIELO', 'L')}
BITS = 8


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f'FAIL cannot read {path}: {error.strerror}')
    text = re.sub(r'//[^\n]*', '', text)
    cells = {}
    for match in INSTANCE.finditer(text):
        ref, name, body = match.groups()
        if ref in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        cells[name.lstrip('\\')] = (ref, dict(PIN.findall(body)))
    if not cells:
        sys.exit(f'FAIL no cell instances understood in {path}')
    return cells


def loads_by_net(cells, skip):
    loads = {}
    for name, (_, pins) in cells.items():
        if name in skip:
            continue
        for pin, net in pins.items():
            loads.setdefault(net, []).append(f'{name}/{pin}')
    return loads


def check(cells, revision):
    faults = []
    ties = {}
    for name, (ref, pins) in cells.items():
        if 'gen_revision' not in name:
            continue
        match = TIE_NAME.search(name)
        if not match:
            faults.append(f'{name} ({ref}) is not a revision tie')
            continue
        bit, kind = int(match.group(1)), match.group(2)
        prefix, pin = TIE_PINS[kind]
        if not ref.startswith(prefix):
            faults.append(f'{name} is a {ref}, not a {prefix} cell')
        ties[(bit, kind)] = (name, pins.get(pin, ''))

    if len(ties) != 2 * BITS:
        faults.append(f'{len(ties)} revision tie cells, not {2 * BITS}')
    loads = loads_by_net(cells, {name for name, _ in ties.values()})

    lines = []
    for bit in range(BITS):
        chosen = 'high' if revision >> bit & 1 else 'low'
        other = 'low' if chosen == 'high' else 'high'
        if (bit, chosen) not in ties or (bit, other) not in ties:
            faults.append(f'bit {bit}: a tie cell is missing')
            continue
        name, net = ties[(bit, chosen)]
        if not net.endswith(f'gen_revision[{bit}].u_bit.value'):
            faults.append(f'bit {bit}: {name} drives {net or "nothing"}, not the bit net')
        if not loads.get(net):
            faults.append(f'bit {bit}: the bit net {net} has no load')
        spare_name, spare_net = ties[(bit, other)]
        if spare_net and loads.get(spare_net):
            faults.append(f'bit {bit}: the unused tie {spare_name} drives {", ".join(loads[spare_net])}')
        lines.append(f'bit {bit}  tie-{chosen:<4}  loads {len(loads.get(net, []))}  '
                     f'unused tie-{other} unloaded')
    return faults, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--revision', required=True, type=lambda text: int(text, 0))
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    faults, lines = check(cells, args.revision)
    for line in lines:
        print(line)
    for fault in faults:
        print(f'FAIL {fault}')
    if faults:
        return 1
    print(f'PASS revision 0x{args.revision:02X}: 16 tie cells, each bit net on its chosen tie')
    return 0


if __name__ == '__main__':
    sys.exit(main())
