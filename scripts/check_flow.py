#!/usr/bin/env python3
# ============================================================================
# check_flow.py
# Judge of the final layout's flow checks
# ============================================================================

import argparse
import fnmatch
import re

from check_common import Summary, read_keys

DESIGN = "efov"
COUNTS = ("placement_faults", "macro_unplaced", "macro_not_fixed", "macro_outside_core",
          "macro_off_grid", "macro_overlaps", "unrouted_nets", "drc_violations")
SUPPLIES = ("VDD", "VSS")

# Slack key, and the item under which the sign-off configuration lists it
SLACKS = {
    "setup_slack_slow": "setup/func/SS",
    "hold_slack_slow": "hold/func/SS",
    "setup_slack_fast": "setup/func/FF",
    "hold_slack_fast": "hold/func/FF",
}

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_pending(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            words = line.split(None, 1)
            # A key without a colon is a miss of one of the project's own
            # checks, which names no sign-off item.
            if len(words) < 2 or words[0].count(":") > 2:
                summary.report("FAIL", "pending", f"{path} line {number} is no 'item  reason' row: {line.strip()[:60]}")
                continue
            rows.append(words[0])
    return rows


def pending_row(rows, item):
    for key in rows:
        parts = key.split(":")
        if len(parts) < 2:
            continue
        if parts[0].startswith("early/") or not fnmatch.fnmatchcase(DESIGN, parts[0]):
            continue
        if parts[1] != "slack":
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return key
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--results", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--input", action="append", default=[], metavar="FILE")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
summary = Summary("flow-checks")

summary.require(arguments.input)
try:
    values, unparsed = read_keys(arguments.results)
    for number, text in unparsed:
        summary.report("FAIL", "results", f"{arguments.results} line {number} unparsed: {text[:60]}")
    rows = read_pending(arguments.pending)
except OSError as error:
    summary.report("FAIL", "input", str(error))
    summary.finish(arguments.out)

if values.get("router_status") != "0" or values.get("complete") != "1":
    summary.report("FAIL", "session", f"router exit status {values.get('router_status', 'missing')}, "
                   f"results {'complete' if values.get('complete') == '1' else 'incomplete'}")

# ----------------------------------------------------------------------------
# Counts that must be zero
# ----------------------------------------------------------------------------

for key in COUNTS:
    if not re.fullmatch(r"\d+", values.get(key, "")):
        summary.report("FAIL", key, f"missing or unreadable ({values.get(key)})")
        continue
    count = int(values[key])
    summary.report("PASS" if count == 0 else "FAIL", key, f"{count}")

if values.get("drc_violations") != values.get("drc_report_entries"):
    summary.report("FAIL", "drc_report", f"{values.get('drc_violations')} markers against "
                   f"{values.get('drc_report_entries')} report entries")
if not re.fullmatch(r"[1-9]\d*", values.get("macros", "")):
    summary.report("FAIL", "macros", f"no macro found ({values.get('macros')})")
else:
    summary.report("INFO", "macros", f"{values['macros']} macros, {values.get('signal_nets')} signal nets of two or more pins")

for supply in SUPPLIES:
    state = values.get(f"power_grid_{supply}")
    summary.report("PASS" if state == "connected" else "FAIL", f"power_grid_{supply}", f"{state}")

# ----------------------------------------------------------------------------
# Slack, negative only where the pending list names it
# ----------------------------------------------------------------------------

for key, item in SLACKS.items():
    check, _, corner = key.split("_")
    endpoint = values.get(f"{check}_endpoint_{corner}", "?")
    try:
        slack = float(values[key])
    except (KeyError, ValueError):
        summary.report("FAIL", key, f"missing or unreadable ({values.get(key)})")
        continue
    if slack >= 0:
        summary.report("PASS", key, f"{slack:.2f} ps at {endpoint}")
        continue
    row = pending_row(rows, item)
    if row:
        summary.report("PASS", key, f"{slack:.2f} ps at {endpoint}, listed in the pending file as {row}")
    else:
        summary.report("FAIL", key, f"{slack:.2f} ps at {endpoint}, and no pending row names {DESIGN}:slack:{item}")

summary.finish(arguments.out)
