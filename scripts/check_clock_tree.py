#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py
# Clock skew and insertion delay against their limits
# ============================================================================

import argparse
import os

from check_common import Summary, read_keys

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "rclk")
SKEW_LIMIT = 35.0
LATENCY_LIMIT = 300.0


def number(values, key):
    return float(values[key])


parser = argparse.ArgumentParser()
parser.add_argument("--corner", action="append", required=True, metavar="CORNER=FILE")
parser.add_argument("--input", action="append", default=[], metavar="FILE")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
summary = Summary("clock-tree")

summary.require(arguments.input)

files = dict(item.split("=", 1) for item in arguments.corner)
results = {}
for corner in CORNERS:
    path = files.get(corner)
    if path is None or not os.path.isfile(path):
        summary.report("FAIL", f"session/{corner}", f"no result file for {corner}")
        continue
    values, unparsed = read_keys(path, comments=True)
    if unparsed:
        problems = ", ".join(f"line {number} unparsed" for number, _ in unparsed[:3])
        summary.report("FAIL", f"session/{corner}", f"{path}: {problems}")
    if values.get("router_status") != "0" or values.get("complete") != "1":
        summary.report("FAIL", f"session/{corner}", f"{path}: router exit status {values.get('router_status', 'missing')}, "
                       f"{'complete' if values.get('complete') == '1' else 'incomplete'}")
        continue
    if values.get("corner") != corner:
        summary.report("FAIL", f"session/{corner}", f"{path} holds corner {values.get('corner')}")
        continue
    results[corner] = values

# ----------------------------------------------------------------------------
# Figures by corner and clock
# ----------------------------------------------------------------------------

summary.lines.append("Register clock pins, rising edge, no derates (ps):")
summary.lines.append(f"  {'corner':6s} {'clock':5s} {'sinks':>6s} {'min':>8s} {'max':>8s} {'skew':>7s} "
                     f"{'report_clock_skew':>18s} {'max, late derate':>17s}")
for corner, values in results.items():
    for clock in CLOCKS:
        prefix = f"{clock}_register"
        try:
            sinks = int(values[f"{prefix}_sinks"])
            untimed = int(values[f"{prefix}_untimed"])
            falling = int(values[f"{clock}_fall_edge_registers"])
            low = number(values, f"{prefix}_latency_min")
            high = number(values, f"{prefix}_latency_max")
            skew = number(values, f"{prefix}_skew")
            timer_skew = number(values, f"{clock}_report_skew")
            derated = number(values, f"{clock}_latency_max_derated")
        except (KeyError, ValueError) as error:
            summary.report("FAIL", f"figures/{corner}/{clock}", f"missing or unreadable {error}")
            continue
        summary.lines.append(f"  {corner:6s} {clock:5s} {sinks:6d} {low:8.2f} {high:8.2f} {skew:7.2f} "
                             f"{timer_skew:18.2f} {derated:17.2f}")
        summary.lines.append(f"    min at {values[f'{prefix}_latency_min_pin']}")
        summary.lines.append(f"    max at {values[f'{prefix}_latency_max_pin']}")
        if f"{clock}_macro_sinks" in values and int(values[f"{clock}_macro_sinks"]) > 0:
            summary.lines.append(f"    {values[f'{clock}_macro_sinks']} macro clock pins, not judged: "
                                 f"{values[f'{clock}_macro_latency_min']} to {values[f'{clock}_macro_latency_max']}")
        if sinks == 0 or untimed or falling:
            summary.report("FAIL", f"sinks/{corner}/{clock}",
                           f"{sinks} register pins, {untimed} without an arrival, {falling} on the falling edge")
        if corner == "SS" and clock == "clk":
            summary.report("PASS" if skew <= SKEW_LIMIT else "FAIL", "skew/SS/clk",
                           f"{skew:.2f} ps between {sinks} register clock pins, limit {SKEW_LIMIT:.0f} ps")
            summary.report("PASS" if high <= LATENCY_LIMIT else "FAIL", "insertion_delay/SS/clk",
                           f"{high:.2f} ps, limit {LATENCY_LIMIT:.0f} ps ({derated:.2f} ps with the SDC's late derate, not judged)")
            if abs(timer_skew - skew) > 1.0:
                summary.report("INFO", "report_clock_skew/SS/clk",
                               f"{timer_skew:.2f} ps from {values['clk_report_skew_source']} to "
                               f"{values['clk_report_skew_target']}. The arrival spread is judged, because "
                               "report_clock_skew also pairs clock gate enables with their gate's clock pin and "
                               "adds uncertainty, derates and CRPR.")

if "SS" not in results:
    summary.report("FAIL", "skew/SS/clk", "no slow-corner result to judge")

summary.finish(arguments.out)
