#!/usr/bin/env python3
# ============================================================================
# scan_links.py
# Shift link hold slack by length and clock skew
# ============================================================================

import argparse
import csv
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("links", help="link table written by flow/scan_links.tcl")
parser.add_argument("--margin", type=float, required=True, help="hold repair margin in ps")
parser.add_argument("--title", required=True)
args = parser.parse_args()

columns = ["chain", "clock", "launch", "capture", "length_um", "fanout", "clock_difference_ps",
           "nominal_difference_ps", "hold_time_ps", "wire_delay_ps", "slack_ps", "hold_buffers",
           "other_buffers", "same_leaf"]
numbers = {"chain": int, "length_um": float, "fanout": int, "clock_difference_ps": float,
           "nominal_difference_ps": float, "hold_time_ps": float, "wire_delay_ps": float,
           "slack_ps": float, "hold_buffers": int, "other_buffers": int, "same_leaf": int}


def fail(message):
    sys.exit(f"scan_links: {message}")


# Link table
try:
    source = open(args.links, newline="")
except OSError as error:
    fail(f"cannot read {args.links}: {error.strerror}")
with source:
    reader = csv.reader(source)
    header = next(reader, None)
    if header != columns:
        fail(f"{args.links} has the header {header}, not {columns}")
    links = []
    captures = set()
    for number, row in enumerate(reader, start=2):
        if len(row) != len(columns):
            fail(f"line {number} of {args.links} has {len(row)} fields, not {len(columns)}")
        link = dict(zip(columns, row))
        try:
            for name, kind in numbers.items():
                link[name] = kind(link[name])
        except ValueError:
            fail(f"line {number} of {args.links} is not understood: {','.join(row)}")
        if (link["length_um"] < 0 or link["fanout"] < 1 or link["clock"] not in ("clk", "rclk")
                or link["same_leaf"] not in (0, 1)):
            fail(f"line {number} of {args.links} is out of range: {','.join(row)}")
        if link["capture"] in captures:
            fail(f"line {number} of {args.links} repeats the capture flop {link['capture']}")
        captures.add(link["capture"])
        links.append(link)
if not links:
    fail(f"no link in {args.links}")

# Bins
length_bins = [(0, 1), (1, 2), (2, 4), (4, 8), (8, 16), (16, None)]
clock_bins = [(None, -10), (-10, -5), (-5, -2), (-2, 0), (0, 2), (2, 5), (5, 10), (10, 20), (20, None)]
fanout_bins = [(1, 2), (2, 3), (3, 4), (4, 6), (6, None)]


def bin_label(low, high):
    if low is None:
        return f"below {high:g}"
    if high is None:
        return f"{low:g} and more"
    return f"{low:g} to {high:g}"


def in_bin(value, low, high):
    return (low is None or value >= low) and (high is None or value < high)


def percent(count, total):
    return f"{100.0 * count / total:.1f}" if total else "-"


def table(caption, heading, key, bins, subset, labels=None):
    rows = []
    for number, (low, high) in enumerate(bins):
        group = [link for link in subset if in_bin(link[key], low, high)]
        slacks = [link["slack_ps"] for link in group]
        rows.append([
            labels[number] if labels else bin_label(low, high),
            f"{len(group):,}",
            percent(sum(1 for link in group if link["hold_buffers"]), len(group)),
            percent(sum(1 for slack in slacks if slack < args.margin), len(group)),
            percent(sum(1 for slack in slacks if slack < 0), len(group)),
            f"{statistics.median(slacks):.1f}" if slacks else "-",
            f"{statistics.median(link['wire_delay_ps'] for link in group):.2f}" if group else "-",
        ])
    if sum(int(row[1].replace(",", "")) for row in rows) != len(subset):
        fail(f"the bins of '{caption}' do not hold every link")
    names = [heading, "Links", "Buffered (%)", f"< {args.margin:g} ps (%)", "< 0 ps (%)",
             "Median slack (ps)", "Median wire (ps)"]
    widths = [max(len(names[index]), *(len(row[index]) for row in rows)) for index in range(len(names))]
    rule = "  ".join("=" * width for width in widths)
    print(caption)
    print()
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(names, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def ranks(values):
    order = sorted(range(len(values)), key=values.__getitem__)
    result = [0.0] * len(values)
    start = 0
    while start < len(order):
        end = start
        while end + 1 < len(order) and values[order[end + 1]] == values[order[start]]:
            end += 1
        for index in order[start:end + 1]:
            result[index] = (start + end) / 2.0
        start = end + 1
    return result


def rank_correlation(key):
    first = ranks([link[key] for link in links])
    second = ranks([link["slack_ps"] for link in links])
    mean = (len(links) - 1) / 2.0
    product = sum((a - mean) * (b - mean) for a, b in zip(first, second))
    spread = (sum((a - mean) ** 2 for a in first) * sum((b - mean) ** 2 for b in second)) ** 0.5
    return product / spread if spread else 0.0


# Summary
slacks = [link["slack_ps"] for link in links]
print(args.title)
print("=" * len(args.title))
print()
print(f"links {len(links)}, hold buffers found on them {sum(link['hold_buffers'] for link in links)} "
      f"on {sum(1 for link in links if link['hold_buffers'])} links, "
      f"other buffers on {sum(1 for link in links if link['other_buffers'])} links")
print(f"slack below {args.margin:g} ps on {sum(1 for slack in slacks if slack < args.margin)} links, "
      f"below 0 ps on {sum(1 for slack in slacks if slack < 0)}, median {statistics.median(slacks):.2f} ps")
print("rank correlation with slack: " + ", ".join(
    f"{key} {rank_correlation(key):+.3f}" for key in ("length_um", "wire_delay_ps", "clock_difference_ps", "nominal_difference_ps", "fanout")))
print()

table("By wire length from QN to SI.", "Length (um)", "length_um", length_bins, links)
table("By the capturing flop's late clock arrival less the launching flop's early one, "
      "with the common path credit, as the hold check sees them.",
      "Clock difference (ps)", "clock_difference_ps", clock_bins, links)
table("By the same difference of the mean clock arrivals.",
      "Mean difference (ps)", "nominal_difference_ps", clock_bins, links)
table("By the clock net of the two flops.", "Clock pins", "same_leaf", [(1, 2), (0, 1)], links,
      ["same leaf net", "apart"])
table("By loads on the net of the SI pin, the SI pin included.", "SI net loads", "fanout", fanout_bins, links)
alike = [link for link in links if link["fanout"] == 2 and abs(link["clock_difference_ps"]) < 2]
table("By wire length, for links with two loads on QN and clocks within 2 ps.",
      "Length (um)", "length_um", length_bins, alike)
apart = [link for link in links if not link["same_leaf"]]
table("By wire length, for links whose flops hang on different leaf nets.",
      "Length (um)", "length_um", length_bins, apart)
