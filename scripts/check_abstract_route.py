#!/usr/bin/env python3
# ============================================================================
# check_abstract_route.py
# Router trial of the block abstract
# ============================================================================

import argparse
import re
import sys

SUMMARY_KEYS = ("signal_pins", "nets", "routed_nets", "unrouted_nets", "drc_markers",
                "drc_check_entries")
ITERATION = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
ENTRY_LINES = (re.compile(r"violation type: \S.*"), re.compile(r"\tsrcs: .*"),
               re.compile(r"\tcongestion information: .*"),
               re.compile(r"\tbbox = \( *[-\d.]+, *[-\d.]+ *\) - \( *[-\d.]+, *[-\d.]+ *\) "
                          r"on Layer \S+"))


class Verdict:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def expect(self, condition, text):
        self.lines.append(("PASS " if condition else "FAIL ") + text)
        self.failures += 0 if condition else 1
        return condition


def read_drc_report(path, verdict):
    """Number of entries, or None where a line is not understood."""
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        verdict.expect(False, f"{path}: {error}")
        return None
    entries = 0
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if not any(pattern.fullmatch(line) for pattern in ENTRY_LINES):
            verdict.expect(False, f"{path}:{number}: line not understood: {line.strip()[:80]}")
            return None
        entries += line.startswith("violation type:")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--route-report", required=True)
    parser.add_argument("--check-report", required=True)
    arguments = parser.parse_args()
    verdict = Verdict()

    # Router log
    try:
        with open(arguments.log) as source:
            log = source.read()
    except OSError as error:
        verdict.expect(False, f"{arguments.log}: {error}")
        log = ""
    counts = [int(found) for found in ITERATION.findall(log)]
    if verdict.expect(counts, f"router log gives the violations of {len(counts)} iterations"):
        verdict.expect(counts[-1] == 0, f"router ends with {counts[-1]} violations")
    verdict.expect("abstract route complete" in log, "router session ran to its end")

    # Summary of the routed top
    values = {}
    try:
        with open(arguments.summary) as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if len(words) == 2 and words[0] in SUMMARY_KEYS and words[1].isdigit():
                    values[words[0]] = int(words[1])
                elif len(words) == 2 and words[0] == "unrouted":
                    continue
                else:
                    verdict.expect(False, f"{arguments.summary}:{number}: line not understood")
    except OSError as error:
        verdict.expect(False, f"{arguments.summary}: {error}")
    missing = [key for key in SUMMARY_KEYS if key not in values]
    if verdict.expect(not missing, f"summary gives {', '.join(SUMMARY_KEYS)}"
                                   + (f" (missing {', '.join(missing)})" if missing else "")):
        verdict.expect(values["signal_pins"] > 0 and values["nets"] == values["signal_pins"],
                       f"{values['nets']} nets for {values['signal_pins']} signal pins")
        verdict.expect(values["routed_nets"] == values["nets"] and values["unrouted_nets"] == 0,
                       f"{values['routed_nets']} of {values['nets']} nets routed")
        verdict.expect(values["drc_markers"] == 0,
                       f"design rule check of the routed top finds {values['drc_markers']} "
                       f"violations")

    # Design rule reports
    route_entries = read_drc_report(arguments.route_report, verdict)
    if route_entries is not None:
        verdict.expect(route_entries == 0, f"router's last report lists {route_entries} violations")
        if counts:
            verdict.expect(route_entries == counts[-1],
                           f"router's report agrees with its log ({route_entries} and "
                           f"{counts[-1]})")
    check_entries = read_drc_report(arguments.check_report, verdict)
    if check_entries is not None and not missing:
        verdict.expect(check_entries == values["drc_check_entries"] == values["drc_markers"],
                       f"check report lists {check_entries} violations, "
                       f"{values.get('drc_markers')} markers")

    print("\n".join(verdict.lines))
    total = len(verdict.lines)
    print(f"{'PASS' if verdict.failures == 0 else 'FAIL'} abstract-route: "
          f"{total - verdict.failures} of {total} checks passed")
    return 0 if verdict.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
