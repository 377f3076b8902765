#!/usr/bin/env python3
# ============================================================================
# check_utilization.py
# Starting and final utilization of the core
# ============================================================================

import argparse

from check_common import Summary, metal_fix_kind, read_components, read_pin_directions, used_spares

UTILIZATION_TARGET = 63.0
UTILIZATION_TOLERANCE = 0.5
ASPECT_TARGET = 1.50
ASPECT_TOLERANCE = 0.01

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_def(path, directions):
    design = {"rows": [], "names": []}

    def header(words):
        if words[:1] == ["UNITS"]:
            design["dbu"] = float(words[3])
        elif words[:1] == ["ROW"]:
            # ROW name site x y orient DO columns BY rows STEP dx dy ;
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))

    design["masters"], declared = read_components(path, header, design["names"])
    if "dbu" not in design or len(design["rows"]) < 2:
        raise ValueError("UNITS or ROW statements missing")
    if len(design["masters"]) != declared:
        raise ValueError(f"COMPONENTS declares {declared} entries, {len(design['masters'])} read")
    design["used"] = used_spares(path, dict(zip(design["names"], design["masters"])), directions)
    return design


def core_of(design):
    dbu = design["dbu"]
    heights = sorted({y for _, y, _, _ in design["rows"]})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    llx = min(x for x, _, _, _ in design["rows"])
    lly = heights[0]
    urx = max(x + columns * step for x, _, columns, step in design["rows"])
    ury = heights[-1] + row_height
    return (urx - llx) / dbu, (ury - lly) / dbu


def areas(design, sizes):
    total = {"cells": 0.0, "macros": 0.0, "taps": 0.0, "fillers": 0.0, "spares": 0.0, "revision_ties": 0.0}
    for name, master in zip(design["names"], design["masters"]):
        if master not in sizes:
            raise ValueError(f"no LEF size for master {master}")
        width, height = sizes[master]
        if master.startswith("TAPCELL"):
            kind = "taps"
        elif master.startswith(("FILLER", "DECAP")):
            kind = "fillers"
        elif metal_fix_kind(name, design["used"]):
            kind = metal_fix_kind(name, design["used"])
        elif "_ASAP7_75t_" in master:
            kind = "cells"
        else:
            kind = "macros"
        total[kind] += width * height
    return total


# Core size, areas and used spares of one DEF. A DEF that can't be read
# ends the check.
def measure(path, sizes, directions):
    try:
        design = read_def(path, directions)
        width, height = core_of(design)
        return width, height, areas(design, sizes), len(design["used"])
    except (OSError, ValueError) as error:
        summary.report("FAIL", "input", f"{path}: {error}")
        summary.finish(arguments.out)


parser = argparse.ArgumentParser()
parser.add_argument("--floorplan-def", required=True)
parser.add_argument("--final-def", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
summary = Summary("utilization")

try:
    sizes = read_lef_sizes(arguments.lef)
    directions = read_pin_directions(arguments.lef)
except OSError as error:
    summary.report("FAIL", "input", str(error))
    summary.finish(arguments.out)

# ----------------------------------------------------------------------------
# Starting utilization and aspect ratio
# ----------------------------------------------------------------------------

width, height, start, start_used = measure(arguments.floorplan_def, sizes, directions)
core = width * height
aspect = width / height
utilization = 100 * (start["cells"] + start["macros"]) / core
with_taps = 100 * (start["cells"] + start["macros"] + start["taps"]) / core

summary.report("INFO", "core", f"{width:.3f} x {height:.3f} um = {core:.1f} um2, from the rows of the floorplan DEF")
summary.report("INFO", "floorplan_area", f"cells {start['cells']:.1f} um2, macros {start['macros']:.1f} um2, "
               f"taps {start['taps']:.1f} um2, spares {start['spares']:.1f} um2 ({start_used} used by an ECO, "
               f"counted as cells) and revision ties {start['revision_ties']:.1f} um2, the last three not counted")
summary.report("PASS" if abs(aspect / ASPECT_TARGET - 1) <= ASPECT_TOLERANCE else "FAIL", "aspect_ratio",
               f"{aspect:.4f}, target {ASPECT_TARGET:.2f} within {100 * ASPECT_TOLERANCE:.0f}%")
summary.report("PASS" if abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE else "FAIL",
               "starting_utilization",
               f"{utilization:.2f}% (cells and macros), target {UTILIZATION_TARGET:.0f}% within "
               f"{UTILIZATION_TOLERANCE} points; {with_taps:.2f}% with the taps")

# ----------------------------------------------------------------------------
# Final utilization, reported only
# ----------------------------------------------------------------------------

final_width, final_height, end, end_used = measure(arguments.final_def, sizes, directions)
final_core = final_width * final_height
if abs(final_core - core) > 1e-3 * core:
    summary.report("FAIL", "final_core", f"{final_width:.3f} x {final_height:.3f} um differs from the floorplan core")
kept = end["cells"] + end["taps"] + end["spares"] + end["revision_ties"]
summary.report("INFO", "final_utilization",
               f"{100 * (kept + end['macros']) / final_core:.2f}% (cells, taps, spares and revision ties "
               f"{kept:.1f} um2, of them spares {end['spares']:.1f} um2, and macros {end['macros']:.1f} um2, "
               f"no FILLER or DECAP), {end_used} spare{'s' * (end_used != 1)} used by an ECO counted as cells, "
               "reported with no limit")

summary.finish(arguments.out)
