#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py
# SLVT share of the standard cells in a layout
# ============================================================================

import argparse
import re

from check_common import Summary, metal_fix_kind, read_components, read_pin_directions, used_spares

SLVT_SHARE_MAX = 0.28
PLACED_CELLS_MAX = 95760
MACRO_MASTERS = ("fakeram7_256x256", "fakeram_256x64")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the pin directions")
parser.add_argument("--out", required=True)
parser.add_argument("--max-cells", type=int, default=PLACED_CELLS_MAX)
arguments = parser.parse_args()
summary = Summary("vt-share")

names = []
try:
    masters, declared = read_components(arguments.def_file, names=names)
    used = used_spares(arguments.def_file, dict(zip(names, masters)), read_pin_directions(arguments.lef))
except (OSError, ValueError) as error:
    summary.report("FAIL", "input", f"{arguments.def_file}: {error}")
    summary.finish(arguments.out)

if len(masters) != declared:
    summary.report("FAIL", "input", f"COMPONENTS declares {declared} entries, {len(masters)} read")

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

counts = {"R": 0, "L": 0, "SL": 0}
excluded = {"macros": 0, "taps": 0, "fillers": 0, "decaps": 0}
metal_fix = {"spares": {"R": 0, "L": 0, "SL": 0}, "revision_ties": {"R": 0, "L": 0, "SL": 0}}
used_slvt = 0
unknown = []
for name, master in zip(names, masters):
    flavour = FLAVOUR.search(master)
    if master in MACRO_MASTERS:
        excluded["macros"] += 1
    elif master.startswith("TAPCELL"):
        excluded["taps"] += 1
    elif master.startswith("FILLER"):
        excluded["fillers"] += 1
    elif master.startswith("DECAP"):
        excluded["decaps"] += 1
    elif not flavour:
        unknown.append(master)
    elif metal_fix_kind(name, used):
        metal_fix[metal_fix_kind(name, used)][flavour.group(1)] += 1
    else:
        counts[flavour.group(1)] += 1
        used_slvt += name in used and flavour.group(1) == "SL"

cells = sum(counts.values())
summary.report("INFO", "counted", "every component of the DEF except macros, TAPCELL, FILLER and DECAP masters, "
               "spare cells (spare_*) whose outputs drive no load and revision ties (*gen_revision*)")
summary.report("INFO", "excluded", ", ".join(f"{count} {kind}" for kind, count in excluded.items()))
for kind, flavours in metal_fix.items():
    summary.report("INFO", kind, f"{sum(flavours.values())} cells, "
                   + ", ".join(f"{count} {flavour}VT" for flavour, count in flavours.items())
                   + (f" ({len(used)} used by an ECO, counted as functional)" if kind == "spares" else ""))
for name, load in sorted(used.items())[:5]:
    summary.report("INFO", "used_spare", f"{name} drives {load}")
for flavour, count in counts.items():
    share = count / cells if cells else 0.0
    summary.report("INFO", f"flavour_{flavour}", f"{count} cells ({100 * share:.2f}%)")

if unknown:
    summary.report("FAIL", "unknown_masters", f"{len(unknown)} components of no known flavour, such as {unknown[0]}")
# An ECO can't change a master, so a used spare is held to the rule too
spare_slvt = metal_fix["spares"]["SL"] + used_slvt
if spare_slvt:
    summary.report("FAIL", "spare_slvt", f"{spare_slvt} spare cells ({used_slvt} of them used) are SLVT, "
                   "where spares must be RVT or LVT")
summary.report("PASS" if cells <= arguments.max_cells else "FAIL", "placed_cells",
               f"{cells} functional standard cells, limit {arguments.max_cells}")
if cells == 0:
    summary.report("FAIL", "slvt_share", "no standard cell counted")
else:
    share = counts["SL"] / cells
    status = "PASS" if share <= SLVT_SHARE_MAX else "FAIL"
    summary.report(status, "slvt_share",
                   f"{counts['SL']} of {cells} standard cells are SLVT ({100 * share:.2f}%), limit {100 * SLVT_SHARE_MAX:.0f}%")

summary.finish(arguments.out)
