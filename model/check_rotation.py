#!/usr/bin/env python3
# ============================================================================
# check_rotation.py
# Exhaustive tile-count check over the pose grid
# ============================================================================

import argparse
import os
import sys

# one thread for NumPy's libraries
os.environ.setdefault('OMP_NUM_THREADS', '1')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')

import numpy as np

import efov_model as model

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The tile list repeats exactly when the pose moves by one tile (32 pixels),
# because Ku and Kv then move by whole multiples of c' and s'. One tile period
# of offsets therefore covers every position at a given angle.
ORIGIN       = 1024
SUBPIXEL     = 16
OFFSETS      = model.TILE * SUBPIXEL
OFFSET_STEP  = 1 << 12
U_LIMIT      = 127 * 16 * 4096
V_LIMIT      = 255 * 16 * 4096
CHUNK        = 64


def scan_window():
    first = (ORIGIN - model.SCAN_REACH) // model.TILE
    last = (ORIGIN + model.TILE - 1 + model.SCAN_REACH) // model.TILE
    assert first == (ORIGIN + model.TILE - 1 - model.SCAN_REACH) // model.TILE
    assert last == (ORIGIN + model.SCAN_REACH) // model.TILE
    return np.arange(first, last + 1, dtype=np.int64)


def tile_bounds(cos, sin, window):
    cols, rows = np.meshgrid(window, window, indexing='xy')
    cols = cols.ravel()
    rows = rows.ravel()
    a = []
    b = []
    for dx, dy in ((0, 0), (31, 0), (0, 31), (31, 31)):
        x = 32 * cols + dx
        y = 32 * rows + dy
        a.append(cos * x + sin * y)
        b.append(cos * y - sin * x)
    a = np.stack(a)
    b = np.stack(b)
    return a.max(axis=0), a.min(axis=0), b.max(axis=0), b.min(axis=0), cols, rows


# ----------------------------------------------------------------------------
# Counts at one angle
# ----------------------------------------------------------------------------

def counts_at(theta):
    """Touched-tile count for every offset at one angle, shape (y, x)."""
    cos, sin = model.cordic(theta)
    a_max, a_min, b_max, b_min, _, _ = tile_bounds(cos, sin, scan_window())

    offsets = (ORIGIN << 16) + OFFSET_STEP * np.arange(OFFSETS, dtype=np.int64)
    counts = np.zeros((OFFSETS, OFFSETS), dtype=np.int64)
    for first in range(0, OFFSETS, CHUNK):
        y = offsets[first:first + CHUNK, None]
        x = offsets[None, :]
        ku = (cos * x + sin * y) >> 16
        kv = (cos * y - sin * x) >> 16
        ku = ku.reshape(-1, 1)
        kv = kv.reshape(-1, 1)
        touched = ((a_max >= ku) & (a_min - ku < U_LIMIT) &
                   (b_max >= kv) & (b_min - kv < V_LIMIT))
        counts[first:first + CHUNK] = touched.sum(axis=1).reshape(-1, OFFSETS)
    return counts


def pose_of(index):
    y_index, x_index = index
    return ((ORIGIN << 16) + OFFSET_STEP * x_index,
            (ORIGIN << 16) + OFFSET_STEP * y_index)


def model_count(x, y, theta):
    warp = model.WarpParameters(x, y, theta)
    listed, clipped = model.tile_scan(warp, 256, 256)
    assert not clipped
    return len(listed)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def angles(step):
    values = list(range(-model.THETA_LIMIT, model.THETA_LIMIT + 1, step))
    if values[-1] != model.THETA_LIMIT:
        values.append(model.THETA_LIMIT)
    return values


def main():
    parser = argparse.ArgumentParser(description='tile count over the pose grid')
    parser.add_argument('--step', type=int, default=256,
                        help='angle step in Q16.16 (256 is 0.0039 rad)')
    parser.add_argument('--limit', type=int, default=54)
    parser.add_argument('--spot-checks', type=int, default=8,
                        help='grid points per angle compared with the model scan')
    args = parser.parse_args()
    assert 0 < args.step <= 327, 'angle step must stay at or below 0.005 rad'

    rng = np.random.default_rng(7)
    worst = (-1, None)
    worst_by_angle = {}
    spot_checked = 0
    for theta in angles(args.step):
        counts = counts_at(theta)
        index = np.unravel_index(int(np.argmax(counts)), counts.shape)
        worst_by_angle[theta] = int(counts[index])

        # the vectorized count must agree with the model's own scan
        picks = [index] + [tuple(rng.integers(0, OFFSETS, size=2))
                           for _ in range(args.spot_checks)]
        for pick in picks:
            x, y = pose_of(pick)
            assert model_count(x, y, theta) == counts[pick], (theta, x, y)
            spot_checked += 1

        if counts[index] > worst[0]:
            worst = (int(counts[index]), (theta,) + pose_of(index))

    count, (theta, x, y) = worst
    print('angles            %d (step %d, |theta| up to %d)'
          % (len(worst_by_angle), args.step, model.THETA_LIMIT))
    print('offsets per angle %d x %d (1/%d pixel over one tile)'
          % (OFFSETS, OFFSETS, SUBPIXEL))
    print('spot checks       %d against tile_scan' % spot_checked)
    print('largest count     %d' % count)
    print('worst pose        POSE_X = 0x%08x  POSE_Y = 0x%08x  POSE_THETA = 0x%08x (%d)'
          % (x & 0xFFFFFFFF, y & 0xFFFFFFFF, theta & 0xFFFFFFFF, theta))
    print('count at 0 rad    %d' % worst_by_angle.get(0, -1))

    for value in sorted(worst_by_angle):
        print('theta %7d  %.4f rad  %d' % (value, value / 65536, worst_by_angle[value]))

    if count > args.limit:
        keeping = 0
        for value in range(0, model.THETA_LIMIT + 1, args.step):
            if worst_by_angle.get(value, 0) > args.limit or worst_by_angle.get(-value, 0) > args.limit:
                break
            keeping = value
        print('FAIL: %d tiles exceed the limit of %d; largest |theta| keeping it: %d (%.4f rad)'
              % (count, args.limit, keeping, keeping / 65536))
        return 1
    print('PASS: at most %d tiles, limit %d' % (count, args.limit))
    return 0


if __name__ == '__main__':
    sys.exit(main())
