#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Routing demand picture from the global route guides
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy as np

# Track pitch of each routing layer in um and its direction
LAYERS = {
    "M2": (0.039, "H"), "M3": (0.036, "V"), "M4": (0.048, "H"),
    "M5": (0.048, "V"), "M6": (0.064, "H"), "M7": (0.064, "V"),
}


def fail(text):
    print(f"ERROR {text}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            match = re.match(r"\s*- (\S+) (fakeram\S+) .*\+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                macros.append((match.group(2), int(match.group(4)), int(match.group(5)), match.group(6)))
            if line.startswith("NETS"):
                break
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    return units, die, macros


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"MACRO (\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_guides(path, units, gcell):
    """Gcells that each net covers on each layer, counted once a net."""
    demand = {}
    net_cells = {}

    def flush():
        for layer, cells in net_cells.items():
            grid = demand.setdefault(layer, {})
            for cell in cells:
                grid[cell] = grid.get(cell, 0) + 1
        net_cells.clear()

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                layer = words[4]
                if layer not in LAYERS:
                    continue
                x1, y1, x2, y2 = (int(value) for value in words[:4])
                gx1, gy1 = x1 // gcell, y1 // gcell
                gx2, gy2 = max(gx1, (x2 - 1) // gcell), max(gy1, (y2 - 1) // gcell)
                cells = net_cells.setdefault(layer, set())
                for gx in range(gx1, gx2 + 1):
                    for gy in range(gy1, gy2 + 1):
                        cells.add((gx, gy))
            elif words == [")"]:
                flush()
    flush()
    if not demand:
        fail(f"{path} holds no guides on {', '.join(LAYERS)}")
    return demand


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def colour(value):
    """Dark blue at no demand through green and yellow to red at full use."""
    stops = [(0.0, (20, 20, 90)), (0.5, (40, 170, 90)), (0.8, (240, 220, 40)), (1.0, (230, 30, 30))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Routing demand picture from route guides")
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the macro sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    args = parser.parse_args()

    units, die, macros = read_def(args.def_file)
    sizes = read_macro_sizes(args.lef)
    gcell = int(round(args.gcell * units))
    columns = (die[2] - die[0]) // gcell + 1
    rows = (die[3] - die[1]) // gcell + 1

    demand = read_guides(args.guide, units, gcell)

    # Share of the nominal tracks in use, the largest over the layers
    usage = np.zeros((columns, rows))
    for layer, grid in demand.items():
        tracks = args.gcell / LAYERS[layer][0]
        layer_usage = np.zeros((columns, rows))
        for (gx, gy), count in grid.items():
            if 0 <= gx < columns and 0 <= gy < rows:
                layer_usage[gx, gy] = count / tracks
        usage = np.maximum(usage, layer_usage)

    pixels = np.zeros((rows * args.scale, columns * args.scale, 3), dtype=np.uint8)
    palette = np.array([colour(index / 255.0) for index in range(256)], dtype=np.uint8)
    levels = np.clip((usage * 255).astype(int), 0, 255)
    image = palette[levels.T[::-1]]
    pixels[:] = np.repeat(np.repeat(image, args.scale, axis=0), args.scale, axis=1)

    # Macro outlines in white
    for master, x, y, orient in macros:
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x1 = int((x - die[0]) / gcell * args.scale)
        x2 = int((x + width * units - die[0]) / gcell * args.scale)
        y1 = pixels.shape[0] - 1 - int((y + height * units - die[1]) / gcell * args.scale)
        y2 = pixels.shape[0] - 1 - int((y - die[1]) / gcell * args.scale)
        pixels[y1:y2 + 1, [x1, min(x2, pixels.shape[1] - 1)]] = 255
        pixels[[y1, y2], x1:x2 + 1] = 255

    write_png(args.out, pixels)

    # Summary by layer and the busiest gcells
    for layer in sorted(demand):
        tracks = args.gcell / LAYERS[layer][0]
        values = np.array(list(demand[layer].values())) / tracks
        print(f"{layer}: {len(values)} gcells used, mean {values.mean():.2f}, "
              f"above 0.9 of nominal tracks {int((values > 0.9).sum())}")
    order = np.dstack(np.unravel_index(np.argsort(-usage, axis=None)[:10], usage.shape))[0]
    for gx, gy in order:
        print(f"busy gcell at ({gx * args.gcell:.1f}, {gy * args.gcell:.1f}) um: {usage[gx, gy]:.2f}")


if __name__ == "__main__":
    main()
