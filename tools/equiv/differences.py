#!/usr/bin/env python3
# ============================================================================
# differences.py
# Differences of a refused eqcheck proof, named
# ============================================================================

import argparse
import json
import re
import sys

PREFIX = re.compile(r'^\[[^]]*\] \[[^]]*\] \[eqcheck\] ')
OUTPUT = re.compile(r'^Found difference for PO: (\S+)')
POINTS = re.compile(r'^diagnosis: points that differ, with registers paired by name or behaviour \((\d+)\): (.*)$')
POINT = re.compile(r'^(_\d+_)\[(\d+)\]:data$')
REGISTER = re.compile(r'\)\s+(_\d+_)\s+\((.*?)\);', re.S)
WIDTH = re.compile(r'\.WIDTH\(32\'d(\d+)\)\s*\)\s*(_\d+_)\s*\(')
OUTPUT_NET = re.compile(r'\.Q\(\s*\\?([^\s()\[]+)\s*(?:\[(\d+)(?::(\d+))?\])?\s*\)')


def fail(message):
    print(f'FAIL differences: {message}')
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')


def register_names(reference):
    widths = {cell: int(width) for width, cell in WIDTH.findall(reference)}
    names = {}
    for cell, body in REGISTER.findall(reference):
        match = OUTPUT_NET.search(body)
        if match:
            net, high, low = match.groups()
            low = low if low is not None else high
            names[cell] = (net, int(low) if low is not None else 0, widths.get(cell, 1))
    return names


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
        verdict = json.load(open(f'{args.folder}/report.json'))['verdict']
    except (OSError, ValueError, KeyError) as error:
        fail(f'no verdict in {args.folder}/report.json ({error})')
    if verdict != 'NOT-EQUIVALENT':
        fail(f'the verdict is {verdict}, not NOT-EQUIVALENT')

    names = register_names(read(f'{args.folder}/in/ref.v'))
    found = []
    for line in read(f'{args.folder}/eqcheck.out').splitlines():
        line = PREFIX.sub('', line)
        match = OUTPUT.match(line)
        if match:
            found.append(('output', match.group(1)))
            continue
        match = POINTS.match(line)
        if match:
            points = [point.strip() for point in match.group(2).split(',')]
            if len(points) != int(match.group(1)):
                fail(f'{match.group(1)} points announced and {len(points)} listed: {line[:200]}')
            for point in points:
                name = point_name(point, names)
                if name is None:
                    fail(f'point {point} has no register of the reference')
                found.append(('register', name))
    if not found:
        fail('NOT-EQUIVALENT without a named difference')

    elsewhere = 0
    for kind, name in found:
        verdict = 'changed' if changed.fullmatch(name) else 'ELSEWHERE'
        elsewhere += verdict == 'ELSEWHERE'
        print(f'{kind:<9} {name:<28} {verdict}')
    if elsewhere:
        fail(f'{elsewhere} of {len(found)} differences lie outside the changed behaviour')
    print(f'PASS differences: {len(found)}, each on the changed behaviour')
    return 0


if __name__ == '__main__':
    sys.exit(main())
