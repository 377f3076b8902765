#!/usr/bin/env python3
# ============================================================================
# spare_reach.py
# Distance from every cell to the nearest spare
# ============================================================================

import argparse
import os
import re
import sys

import numpy as np

from congestion_map import LAYERS, read_guides

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_common import read_pin_directions, used_spares  # noqa: E402

KINDS = ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "oai22", "ao32", "dff", "tiehi", "tielo")
SPARE_NAME = re.compile(r"^spare_c(\d+)_(\d+)_([a-z0-9]+?)(?:_\d+)?$")
EXCLUDED_MASTERS = ("TAPCELL", "FILLER", "DECAP")


def fail(text):
    print(f"FAIL {text}")
    print("spare-reach: FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_widths(paths):
    widths = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    widths[master] = (float(words[1]), float(words[3]))
                    master = None
    return widths


def read_components(path):
    """Name, master and placed origin of every component, in database units."""
    components = []
    units = None
    declared = None
    record = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            record += " " + line.strip()
            if not record.rstrip().endswith(";"):
                continue
            entry = record.split()
            record = ""
            if len(entry) < 3 or entry[0] != "-":
                fail(f"unparsed component record: {' '.join(entry)[:80]}")
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(entry))
            position = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None
            components.append((entry[1], entry[2], position))
        else:
            fail(f"{path} has no complete COMPONENTS section")
    if units is None:
        fail(f"{path} has no UNITS statement")
    if len(components) != declared:
        fail(f"COMPONENTS declares {declared} entries, {len(components)} read")
    return units, components


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

def nearest(points, targets, chunk=4096):
    """Distance from each point to the nearest target."""
    best = np.empty(len(points))
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        delta = block[:, None, :] - targets[None, :, :]
        best[start:start + chunk] = np.sqrt((delta ** 2).sum(axis=2)).min(axis=1)
    return best


def report_congestion(args, units, clusters):
    """Guide demand in the gcells around each cluster against the whole block."""
    gcell = int(round(args.gcell * units))
    demand = read_guides(args.guide, units, gcell)
    usage = {}
    for layer, grid in demand.items():
        tracks = args.gcell / LAYERS[layer][0]
        for cell, count in grid.items():
            usage[cell] = max(usage.get(cell, 0.0), count / tracks)
    values = np.array(list(usage.values()))
    print(f"INFO demand: {len(values)} gcells used, mean {values.mean():.2f}, "
          f"above 0.9 of nominal tracks {int((values > 0.9).sum())}, largest share over the layers")
    rows = []
    for key, (x1, y1, x2, y2) in sorted(clusters.items()):
        gx1, gy1 = int((x1 - args.window) / args.gcell), int((y1 - args.window) / args.gcell)
        gx2, gy2 = int((x2 + args.window) / args.gcell), int((y2 + args.window) / args.gcell)
        window = [usage.get((gx, gy), 0.0) for gx in range(gx1, gx2 + 1) for gy in range(gy1, gy2 + 1)]
        rows.append((max(window), float(np.mean(window)), sum(value > 0.9 for value in window), key))
    means = np.array([row[1] for row in rows])
    busy = sum(row[2] for row in rows)
    print(f"INFO cluster_demand: {len(rows)} clusters with {args.window:.1f} um around each, mean {means.mean():.2f}, "
          f"gcells above 0.9 of nominal tracks {busy}")
    for peak, mean, above, (column, row) in sorted(rows, reverse=True)[:5]:
        print(f"INFO busiest cluster c{column}_{row}: largest {peak:.2f}, mean {mean:.2f}, {above} gcells above 0.9")


def main():
    parser = argparse.ArgumentParser(description="Reach of the spare cells in a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="standard cell LEFs, for the cell centres")
    parser.add_argument("--limit", type=float, default=25.0, help="largest distance allowed, um")
    parser.add_argument("--report", action="store_true",
                        help="list the kinds beyond the limit without failing, for the spares left by an ECO")
    parser.add_argument("--guide", help="global route guides, for the demand around the clusters")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--window", type=float, default=3.0, help="margin around a cluster, um")
    args = parser.parse_args()

    try:
        sizes = read_lef_widths(args.lef)
        units, components = read_components(args.def_file)
        masters = {name: master for name, master, _ in components}
        used = used_spares(args.def_file, masters, read_pin_directions(args.lef))
    except (OSError, ValueError) as error:
        fail(str(error))

    cells = []
    spares = {kind: [] for kind in KINDS}
    clusters = {}
    revision = 0
    unplaced = []
    for name, master, position in components:
        if "_ASAP7_75t_" not in master or master.startswith(EXCLUDED_MASTERS):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        if position is None:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        centre = (position[0] / units + width / 2, position[1] / units + height / 2)
        if name.startswith("spare_") and name not in used:
            match = SPARE_NAME.match(name)
            if not match or match.group(3) not in spares:
                fail(f"spare {name} has no known kind")
            spares[match.group(3)].append(centre)
            box = clusters.setdefault(match.group(1, 2), [centre[0], centre[1], centre[0], centre[1]])
            box[:] = [min(box[0], centre[0]), min(box[1], centre[1]), max(box[2], centre[0]), max(box[3], centre[1])]
        elif "gen_revision" in name:
            revision += 1
        else:
            cells.append(centre)

    if unplaced:
        fail(f"{len(unplaced)} cells have no place, such as {unplaced[0]}")
    if not cells:
        fail("no standard cell in the DEF")
    spare_count = sum(len(found) for found in spares.values())
    if spare_count == 0:
        fail(f"no spare cell (spare_*) in the DEF that an ECO has not used ({len(used)} used)")

    points = np.array(cells)
    print(f"INFO def: {args.def_file}")
    print(f"INFO cells: {len(cells)} functional standard cells, {revision} revision ties")
    print(f"INFO spares: {spare_count} in {len(clusters)} clusters ({len(used)} used by an ECO, counted as "
          f"functional), {100 * spare_count / (len(cells) + spare_count + revision):.2f}% of the placed standard cells")
    for name, load in sorted(used.items())[:5]:
        print(f"INFO used spare: {name} drives {load}")
    print(f"{'kind':8} {'spares':>7} {'largest_um':>11} {'p99_um':>8}")
    worst = {}
    for kind in KINDS:
        if not spares[kind]:
            print(f"{kind:8} {0:7d} {'-':>11} {'-':>8}")
            worst[kind] = None
            continue
        reach = nearest(points, np.array(spares[kind]))
        worst[kind] = reach.max()
        print(f"{kind:8} {len(spares[kind]):7d} {reach.max():11.2f} {np.percentile(reach, 99):8.2f}")

    if args.guide:
        report_congestion(args, units, clusters)

    missing = [kind for kind, value in worst.items() if value is None]
    far = [kind for kind, value in worst.items() if value is not None and value > args.limit]
    label = "INFO" if args.report else "FAIL"
    if missing:
        print(f"{label} kinds: no spare of kind {', '.join(missing)}")
    if far:
        print(f"{label} reach: {', '.join(far)} farther than {args.limit:.1f} um from some cell")
    if (missing or far) and args.report:
        print("spare-reach: REPORT, the spares left by an ECO are not judged")
        return
    if missing or far:
        print("spare-reach: FAIL")
        sys.exit(1)
    print(f"PASS reach: every cell within {args.limit:.1f} um of a spare of each kind")
    print("spare-reach: PASS")


if __name__ == "__main__":
    main()
