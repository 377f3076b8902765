#!/usr/bin/env python3
# ============================================================================
# differences.py
# Differences of a refused eqcheck proof, named
# ============================================================================

import argparse
import json
import re
import sys

POINT = re.compile(r'^(_\d+_)\[(\d+)\]:data$')
REGISTER = re.compile(r'\)\s+(_\d+_)\s+\((.*?)\);', re.S)
WIDTH = re.compile(r'\.WIDTH\(32\'d(\d+)\)\s*\)\s*(_\d+_)\s*\(')
OUTPUT_NET = re.compile(r'\.Q\(\s*\\?([^\s()\[]+)\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)')


def fail(message):
    print(f'FAIL differences: {message}')
    sys.exit(1)


def register_names(path):
    try:
        reference = open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    widths = {cell: int(width) for width, cell in WIDTH.findall(reference)}
    names = {}
    for cell, body in REGISTER.findall(reference):
        match = OUTPUT_NET.search(body)
        if match:
            net, high, low = match.groups()
            low = low if low is not None else high
            names[cell] = (net, int(low) if low is not None else 0, widths.get(cell, 1))
    return names


# eqcheck names a register point by the cell of the reference that holds it,
# such as _8583_[3]:data, which is turned into the RTL name.
def point_name(point, names):
    match = POINT.match(point)
    if not match or match.group(1) not in names:
        return None
    net, offset, width = names[match.group(1)]
    bit = int(match.group(2))
    return net if width == 1 and offset == 0 else f'{net}[{offset + bit}]'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--changed', required=True,
                        help='pattern that every named difference must match in full')
    args = parser.parse_args()
    changed = re.compile(args.changed)

    try:
        report = json.load(open(f'{args.folder}/report.json'))
        verdict = report['verdict']
        if verdict != 'NOT-EQUIVALENT':
            fail(f'the verdict is {verdict}, not NOT-EQUIVALENT')
        outputs = [difference['golden'] for difference in report['comparison']['differences']]
        failing = report['diagnosis']['failing']
        failing_found = report['diagnosis']['failing_found']
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f'{args.folder}/report.json is not understood ({error!r})')

    names = register_names(f'{args.folder}/in/ref.v')
    found = [('output', name, name) for name in outputs]
    for point in failing:
        name = point_name(point.get('golden', ''), names)
        if name is None:
            fail(f'point {point.get("golden")} has no register of the reference')
        found.append(('register', name, point.get('candidate', '')))
    # A read data bit alone can come from any register that is read, so a
    # refusal counts only with a register point named.
    if not failing:
        fail('no differing register point is named, and outputs alone do not place the difference')

    elsewhere = 0
    for kind, name, candidate in found:
        verdict = 'changed' if changed.fullmatch(name) else 'ELSEWHERE'
        elsewhere += verdict == 'ELSEWHERE'
        print(f'{kind:<9} {name:<28} {verdict:<10} {candidate}')
    if elsewhere:
        fail(f'{elsewhere} of {len(found)} differences lie outside the changed behaviour')
    if len(failing) != failing_found:
        fail(f'{failing_found} differing points found and only {len(failing)} listed by name')
    print(f'PASS differences: {len(found)}, each on the changed behaviour')
    return 0


if __name__ == '__main__':
    sys.exit(main())
