# ============================================================================
# gds_base_layers.py
# Base-layer XOR of two GDS files
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_layers(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the layer list {path}: {error}")
    layers = []
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.fullmatch(r"(\S+)\s+(\d+)/(\d+)", text)
        if not match:
            fail(f"{path} line {number} is not understood: {text}")
        layers.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if not layers:
        fail(f"{path} lists no layer")
    return layers


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("edited")
parser.add_argument("--layers", default=os.path.join(os.path.dirname(__file__), "gds_base_layers.txt"))
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

layers = read_layers(arguments.layers)
reference, reference_top = read_gds(arguments.reference)
edited, edited_top = read_gds(arguments.edited)
if reference.dbu != edited.dbu:
    fail(f"database units differ: {reference.dbu} against {edited.dbu}")

# Deep regions keep the cell hierarchy, so identical cells are compared once
store = db.DeepShapeStore()
store.threads = arguments.threads

failed = 0
compared = 0
for name, number, datatype in layers:
    label = f"{name} {number}/{datatype}"
    index_a = reference.find_layer(number, datatype)
    index_b = edited.find_layer(number, datatype)
    if index_a is None and index_b is None:
        print(f"ABSENT {label}: in neither file")
        continue
    if index_a is None or index_b is None:
        print(f"FAIL {label}: only in {arguments.edited if index_a is None else arguments.reference}")
        failed += 1
        continue
    region_a = db.Region(reference_top.begin_shapes_rec(index_a), store)
    region_b = db.Region(edited_top.begin_shapes_rec(index_b), store)
    difference = region_a ^ region_b
    count = difference.count()
    compared += 1
    if count:
        box = difference.bbox().to_dtype(reference.dbu)
        print(f"FAIL {label}: {count} shapes differ, first within {box}")
        failed += 1
    else:
        print(f"PASS {label}: identical ({region_a.count()} shapes)")

if compared == 0 and failed == 0:
    fail("no base layer is present in either file")
if failed:
    fail(f"{failed} of {len(layers)} base layers differ or are missing")
print(f"PASS base layers: {compared} identical, {len(layers) - compared} absent in both")
