#!/usr/bin/env python3
# ============================================================================
# hold_drift.py
# Hold slack lost from the global-route estimate to routing
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--grt", required=True, help="endpoint hold report after global route")
parser.add_argument("--routed", required=True, help="endpoint hold report with extracted parasitics")
parser.add_argument("--bin", type=float, default=2.0, help="histogram bin in ps")
args = parser.parse_args()

group_line = re.compile(r"^min_delay/hold group (\S+)")
endpoint_line = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def read(path):
    slacks = {}
    group = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip()
            found = group_line.match(line)
            if found:
                group = found.group(1)
                continue
            if group is None or not line or line.startswith(("-", "Endpoint", " ")):
                continue
            if line.startswith(("max_delay", "min_delay")):
                group = None
                continue
            found = endpoint_line.match(line)
            if found is None:
                sys.exit(f"hold_drift: line {number} of {path} not read: {line}")
            slacks[(group, found.group(1))] = float(found.group(4))
    if not slacks:
        sys.exit(f"hold_drift: no hold endpoint in {path}")
    return slacks


def kind(endpoint):
    pin = endpoint.rsplit("/", 1)[-1]
    if "/" not in endpoint:
        return "port"
    if pin == "SI":
        return "shift (SI)"
    if pin == "D":
        return "functional (D)"
    if pin in ("SE",):
        return "scan enable (SE)"
    if re.match(r"(addr_in|wd_in|we_in|ce_in|w_mask_in)", pin):
        return "macro input"
    return "other"


grt = read(args.grt)
routed = read(args.routed)
common = sorted(set(grt) & set(routed))
if not common:
    sys.exit("hold_drift: the two reports share no endpoint")

losses = sorted(grt[key] - routed[key] for key in common)


def percentile(values, fraction):
    return values[min(len(values) - 1, int(fraction * (len(values) - 1) + 0.5))]


print(f"endpoints in both reports  {len(common)} (global route {len(grt)}, routed {len(routed)})")
print(f"loss = global-route slack - routed slack, ps")
for label, fraction in (("median", 0.5), ("90%", 0.9), ("99%", 0.99), ("99.9%", 0.999)):
    print(f"  {label:<8} {percentile(losses, fraction):8.2f}")
print(f"  {'largest':<8} {losses[-1]:8.2f}")
print(f"  {'smallest':<8} {losses[0]:8.2f}")
print()

# Histogram of the loss
low = int(losses[0] // args.bin)
high = int(losses[-1] // args.bin)
counts = {}
for value in losses:
    counts[int(value // args.bin)] = counts.get(int(value // args.bin), 0) + 1
print(f"{'loss (ps)':<18} {'endpoints':>9}")
for index in range(low, high + 1):
    if counts.get(index):
        print(f"{index * args.bin:7.1f} to {(index + 1) * args.bin:7.1f} {counts[index]:9d}")
print()

# By kind of endpoint, with the tight ones apart
print(f"{'endpoint kind':<18} {'count':>7} {'99% loss':>9} {'largest':>8} {'routed < 0':>10} {'routed < 10':>11}")
kinds = {}
for key in common:
    kinds.setdefault(kind(key[1]), []).append(key)
for name in sorted(kinds):
    keys = kinds[name]
    values = sorted(grt[key] - routed[key] for key in keys)
    negative = sum(1 for key in keys if routed[key] < 0)
    tight = sum(1 for key in keys if routed[key] < 10)
    print(f"{name:<18} {len(keys):7d} {percentile(values, 0.99):9.2f} {values[-1]:8.2f} {negative:10d} {tight:11d}")
