#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py
# SLVT share of the standard cells in a layout
# ============================================================================

import argparse
import re

from check_common import Summary, read_components

SLVT_SHARE_MAX = 0.28
MACRO_MASTERS = ("fakeram7_256x256", "fakeram_256x64")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
summary = Summary("vt-share")

try:
    masters, declared = read_components(arguments.def_file)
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
unknown = []
for master in masters:
    if master in MACRO_MASTERS:
        excluded["macros"] += 1
    elif master.startswith("TAPCELL"):
        excluded["taps"] += 1
    elif master.startswith("FILLER"):
        excluded["fillers"] += 1
    elif master.startswith("DECAP"):
        excluded["decaps"] += 1
    elif FLAVOUR.search(master):
        counts[FLAVOUR.search(master).group(1)] += 1
    else:
        unknown.append(master)

cells = sum(counts.values())
summary.report("INFO", "counted", "every component of the DEF except macros, TAPCELL, FILLER and DECAP masters")
summary.report("INFO", "excluded", ", ".join(f"{count} {kind}" for kind, count in excluded.items()))
for flavour, count in counts.items():
    share = count / cells if cells else 0.0
    summary.report("INFO", f"flavour_{flavour}", f"{count} cells ({100 * share:.2f}%)")

if unknown:
    summary.report("FAIL", "unknown_masters", f"{len(unknown)} components of no known flavour, such as {unknown[0]}")
if cells == 0:
    summary.report("FAIL", "slvt_share", "no standard cell counted")
else:
    share = counts["SL"] / cells
    status = "PASS" if share <= SLVT_SHARE_MAX else "FAIL"
    summary.report(status, "slvt_share",
                   f"{counts['SL']} of {cells} standard cells are SLVT ({100 * share:.2f}%), limit {100 * SLVT_SHARE_MAX:.0f}%")

summary.finish(arguments.out)
