# ============================================================================
# mask_changes.py
# Differing shapes per layer of two GDS files
# ============================================================================

# Every layer present in either file is listed with its count of differing
# shapes, base layers and metal alike. The report gives no verdict on a
# difference. It stops only when it cannot run.

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_layer_map(path):
    """Layer names by (layer, datatype) from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer map {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source", "")
        match = re.match(r"(\d+)/(\d+)", source)
        if not match:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).strip()
        names[(int(match.group(1)), int(match.group(2)))] = label or "(no name)"
    if not names:
        fail(f"the layer map {path} names no layer")
    return names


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


def content(layout):
    """Own shapes by layer and child instances of every cell, by cell name."""
    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}
    cells = {}
    for cell in layout.each_cell():
        shapes = {}
        for index, key in keys.items():
            found = Counter()
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    found[("text", shape.text.string, str(shape.text.trans))] += 1
                else:
                    found[shape.polygon] += 1
            if found:
                shapes[key] = found
        instances = Counter()
        for instance in cell.each_inst():
            instances[(instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
                       str(instance.a), str(instance.b))] += 1
        children = Counter()
        for (child, _, columns, rows, _, _), number in instances.items():
            children[child] += number * max(columns, 1) * max(rows, 1)
        cells[cell.name] = (shapes, instances, children)
    return cells, set(keys.values())


def flat_counter(cells):
    """Shapes of a cell and everything below it, on one layer."""
    memo = {}

    def count(name, key):
        if (name, key) not in memo:
            shapes, _, children = cells[name]
            total = sum(shapes.get(key, Counter()).values())
            for child, number in children.items():
                total += number * count(child, key)
            memo[(name, key)] = total
        return memo[(name, key)]

    return count


parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("edited")
parser.add_argument("--layer-map", required=True)
arguments = parser.parse_args()

for path in (arguments.reference, arguments.edited):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
names = read_layer_map(arguments.layer_map)
reference, reference_top = read_gds(arguments.reference)
edited, edited_top = read_gds(arguments.edited)
if reference.dbu != edited.dbu:
    fail(f"database units differ: {reference.dbu} against {edited.dbu}")
if reference_top.name != edited_top.name:
    fail(f"top cells differ: {reference_top.name} against {edited_top.name}")

# Shapes are compared cell by cell as exact polygons, and placements of
# child cells as name and transformation. A cell that differs counts its
# changed shapes once, and a placement that differs counts every shape
# below it.
reference_cells, reference_layers = content(reference)
edited_cells, edited_layers = content(edited)
reference_count, edited_count = flat_counter(reference_cells), flat_counter(edited_cells)
layers = sorted(reference_layers | edited_layers)

differing = Counter()
for name in set(reference_cells) & set(edited_cells):
    shapes_a, instances_a, _ = reference_cells[name]
    shapes_b, instances_b, _ = edited_cells[name]
    for key in layers:
        a, b = shapes_a.get(key, Counter()), shapes_b.get(key, Counter())
        differing[key] += sum(((a - b) + (b - a)).values())
    for side, count in (((instances_a - instances_b), reference_count),
                        ((instances_b - instances_a), edited_count)):
        for (child, _, columns, rows, _, _), number in side.items():
            for key in layers:
                differing[key] += number * max(columns, 1) * max(rows, 1) * count(child, key)

top = reference_top.name
print(f"Mask changes from {arguments.reference} to {arguments.edited}")
print()
print(f"{'layer':<10} {'name':<24} {'reference':>10} {'edited':>10} {'differing':>10}")
for key in layers:
    before = reference_count(top, key) if key in reference_layers else 0
    after = edited_count(top, key) if key in edited_layers else 0
    label = f"{key[0]}/{key[1]}"
    print(f"{label:<10} {names.get(key, '(not in the map)'):<24} {before:>10} {after:>10} {differing[key]:>10}")
print()
print(f"layers {len(layers)}, with differing shapes {sum(1 for key in layers if differing[key])}")
