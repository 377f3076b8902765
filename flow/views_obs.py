#!/usr/bin/env python3
# ============================================================================
# views_obs.py
# Abstract OBS cut back from the pin shapes
# ============================================================================

import argparse
import re
import sys

# Every pin shape is cut out of the OBS on its own layer, grown by the
# spacing that the layer's table asks beside a wide shape, because the OBS
# that is left beside the cut-out is itself wider than every row of the
# table. The run length is the longest side of a pin shape on the layer.
# Beside the signal pins of M4 and M5 this gives 0.072 um and beside the
# 1.6 um supply straps of M8 and M9 1.0 um, where the minimum spacing is
# 0.024 and 0.04 um. Cut back by the minimum spacing, the abstract left
# the router spacing faults against the OBS at the signal pins.

STATEMENT = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"]+')


def fail(text):
    print(f"views_obs: {text}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def spacing_rules(path):
    """Returns {routing layer: (plain spacings, table rows)}, in microns.

    A table row is (width above which it applies, [(run length above which
    a column applies, spacing)]).
    """
    with open(path) as source:
        text = source.read()
    rules = {}
    for found in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        layer, body = found.groups()
        tokens = [token for token in STATEMENT.findall(body) if token[0] not in '"#']
        statements = [[]]
        for token in tokens:
            if token == ";":
                statements.append([])
            else:
                statements[-1].append(token)
        if ["TYPE", "ROUTING"] not in statements:
            continue
        plain = []
        rows = []
        for words in statements:
            if len(words) == 2 and words[0] == "SPACING":
                plain.append(float(words[1]))
            elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                rows = table_rows(words, f"{path}: {layer}")
            elif words and words[0] == "SPACINGTABLE":
                fail(f"{path}: {layer} has a spacing table of kind {words[1]}")
        if not plain and not rows:
            fail(f"{path}: routing layer {layer} has no spacing rule")
        rules[layer] = (plain, rows)
    if not rules:
        fail(f"{path}: no routing layer")
    return rules


def table_rows(words, where):
    try:
        first = words.index("WIDTH")
        lengths = [float(word) for word in words[2:first]]
        rows = []
        position = first
        while position < len(words):
            if words[position] != "WIDTH":
                fail(f"{where}: spacing table word '{words[position]}' not understood")
            values = [float(word) for word in words[position + 1:position + 2 + len(lengths)]]
            if len(values) != len(lengths) + 1:
                fail(f"{where}: spacing table row of {len(values) - 1} values, "
                     f"{len(lengths)} run lengths")
            rows.append((values[0], list(zip(lengths, values[1:]))))
            position += 2 + len(lengths)
    except ValueError:
        fail(f"{where}: spacing table not understood")
    if not lengths or not rows:
        fail(f"{where}: empty spacing table")
    return rows


def clearance(rules, length):
    """Spacing beside a wide shape along a run of this length.

    The last row of the table applies to the OBS, and of its columns the
    first always and the others when the run exceeds their value, as in
    the LEF.
    """
    plain, rows = rules
    spacing = max(plain, default=0.0)
    if rows:
        columns = rows[-1][1]
        spacing = max(spacing, max(value for index, (run, value) in enumerate(columns)
                                   if index == 0 or length > run))
    return spacing


# ----------------------------------------------------------------------------
# Rectangle arithmetic in database units
# ----------------------------------------------------------------------------

def to_units(word, scale, where):
    value = float(word) * scale
    units = round(value)
    if abs(value - units) > 1e-6:
        fail(f"{where}: {word} is off the database grid")
    return units


def to_microns(units, scale):
    text = f"{units / scale:.6f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def subtract_slabs(region, holes):
    """Region minus holes as rectangles, in slabs along y merged upwards."""
    edges = sorted({y for x1, y1, x2, y2 in region + holes for y in (y1, y2)})
    finished = []
    running = {}
    for bottom, top in zip(edges, edges[1:]):
        def spans(rects):
            return sorted((x1, x2) for x1, y1, x2, y2 in rects if y1 <= bottom and y2 >= top)

        kept = []
        for x1, x2 in spans(region):
            if kept and x1 <= kept[-1][1]:
                kept[-1][1] = max(kept[-1][1], x2)
            else:
                kept.append([x1, x2])
        for x1, x2 in spans(holes):
            pieces = []
            for left, right in kept:
                if x2 <= left or x1 >= right:
                    pieces.append([left, right])
                    continue
                if left < x1:
                    pieces.append([left, x1])
                if x2 < right:
                    pieces.append([x2, right])
            kept = pieces

        present = {}
        for left, right in kept:
            start = running.get((left, right), bottom)
            present[(left, right)] = start
        for (left, right), start in running.items():
            if (left, right) not in present:
                finished.append((left, start, right, bottom))
        running = present
    for (left, right), start in running.items():
        finished.append((left, start, right, edges[-1]))
    return finished


def subtract(region, holes):
    """The fewer rectangles of slabs along y or along x."""
    def flip(rects):
        return [(y1, x1, y2, x2) for x1, y1, x2, y2 in rects]

    across = subtract_slabs(region, holes)
    along = flip(subtract_slabs(flip(region), flip(holes)))
    best = across if len(across) <= len(along) else along
    return sorted(best, key=lambda rect: (rect[1], rect[0], rect[3], rect[2]))


# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

def read_abstract(lines, path):
    scale = None
    size = None
    pins = {}
    obs = None
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            scale = int(words[2])
        elif words[0] == "SIZE" and section is None:
            size = (words[1], words[3])
        elif words[0] == "PIN" and section is None:
            section = "pin"
        elif words[0] == "OBS" and section is None:
            if obs is not None:
                fail(f"{where}: a second OBS")
            section = "obs"
            obs = {"start": number - 1, "layers": []}
        elif section is None:
            continue
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "obs":
                obs["layers"].append((layer, []))
        elif words[0] == "RECT":
            if scale is None or len(words) != 6 or words[5] != ";":
                fail(f"{where}: cannot read '{line.strip()}'")
            rect = tuple(to_units(word, scale, where) for word in words[1:5])
            if section == "pin":
                pins.setdefault(layer, []).append(rect)
            else:
                obs["layers"][-1][1].append(rect)
        elif section == "obs" and words == ["END"]:
            obs["end"] = number
            section = None
        elif section == "pin" and words[0] == "END" and len(words) == 2:
            section = None
        elif section == "obs" or words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
            fail(f"{where}: cannot read '{line.strip()}'")
    if scale is None or size is None or obs is None or "end" not in obs:
        fail(f"{path}: no UNITS, SIZE or complete OBS")
    return scale, pins, obs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("abstract")
    parser.add_argument("output")
    args = parser.parse_args()

    rules = spacing_rules(args.tech_lef)
    with open(args.abstract) as source:
        lines = source.readlines()
    scale, pins, obs = read_abstract(lines, args.abstract)

    section = ["  OBS\n"]
    for layer, rects in obs["layers"]:
        if layer in rules and pins.get(layer):
            length = max(max(x2 - x1, y2 - y1) for x1, y1, x2, y2 in pins[layer]) / scale
            margin = to_units(f"{clearance(rules[layer], length):.6f}", scale, args.tech_lef)
            holes = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin)
                     for x1, y1, x2, y2 in pins[layer]]
            rects = subtract(rects, holes)
            print(f"views_obs: {layer} cut {len(pins[layer])} pin shapes by "
                  f"{to_microns(margin, scale)} um (run {length:g} um), {len(rects)} OBS rectangles")
        if not rects:
            continue
        section.append(f"    LAYER {layer} ;\n")
        for rect in rects:
            section.append("     RECT  " + " ".join(to_microns(value, scale) for value in rect)
                           + " ;\n")
    section.append("  END\n")

    with open(args.output, "w") as target:
        target.writelines(lines[:obs["start"]] + section + lines[obs["end"]:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
