#!/usr/bin/env python3
# ============================================================================
# efov_mosaic_ctrl_tb.py
# Stimulus and expected streams for the mosaic unit test
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))
import efov_model as model  # noqa: E402

# ----------------------------------------------------------------------------
# Mosaic and passes
# ----------------------------------------------------------------------------

COLS  = 20
ROWS  = 20
BASE  = 0x12_3456_7800 & ~0x7FF

# x, y in pixels (Q16.16 given as float), theta in Q16.16, frame, stall mode
# (0 none, 1 random stalls, 2 reads and writes served apart).
# The first pass is the largest tile count found for this mosaic.
PASSES = [
    (308.0,    320.0,   -32768, 0, 0),
    (200.5,    150.25,    5000, 1, 0),
    (-60.0,    500.0,    20000, 0, 0),
    (-2000.0, -2000.0,       0, 1, 0),
    (-120.0,  -250.0,        0, 0, 0),
    (-120.0,  -218.0,        0, 1, 0),
    (-120.0,  -180.0,        0, 0, 0),
    (350.75,   260.5,   -12000, 1, 1),
    (430.0,    380.0,    32768, 0, 1),
    (250.0,    300.0,    -6000, 1, 2),
]


def to_fixed(value):
    return model.wrap32(int(round(value * 65536)))


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, 'w') as handle:
        for value in values:
            handle.write(f'{value & mask:0{digits}x}\n')


def random_mosaic(rng):
    tiles = {}
    for index in range(COLS * ROWS):
        intensity = rng.integers(0, 4096, size=model.TILE_PIXELS)
        count = rng.choice(list(range(16)) + [14, 15, 15, 15], size=model.TILE_PIXELS)
        tiles[index] = [int(i) << 4 | int(c) for i, c in zip(intensity, count)]
    return tiles


def main():
    parser = argparse.ArgumentParser(description='mosaic unit test vectors')
    parser.add_argument('out', help='output folder')
    parser.add_argument('--seed', type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    # Frames: a smooth ramp with noise, and plain noise
    lines = np.arange(model.LINES)[:, None]
    samples = np.arange(model.SAMPLES)[None, :]
    ramp = (lines * 2 + samples + rng.integers(0, 24, size=(model.LINES, model.SAMPLES))) % 256
    frames = [ramp, rng.integers(0, 256, size=(model.LINES, model.SAMPLES))]
    bank_words = []
    for frame in frames:
        for bank in model.frame_to_banks(frame):
            bank_words.extend(bank)
    write_hex(os.path.join(args.out, 'frames.hex'), bank_words, 64)

    tiles = random_mosaic(rng)
    mosaic = model.Mosaic(COLS, ROWS, {k: list(v) for k, v in tiles.items()})
    initial = []
    for index in range(COLS * ROWS):
        initial.extend(model.tile_to_beats(tiles[index]))
    write_hex(os.path.join(args.out, 'mosaic.hex'), initial, 32)

    params = []
    descriptors = []
    beats = []
    for x, y, theta, frame, stall in PASSES:
        warp = model.WarpParameters(to_fixed(x), to_fixed(y), theta)
        result = model.mosaic_pass(warp, frames[frame], mosaic, BASE, COLS, ROWS)
        params.extend([warp.cos, warp.sin, warp.ku, warp.kv, warp.x, warp.y, BASE,
                       COLS, ROWS, frame, int(result.clipped), len(result.descriptors),
                       len(result.tlo_beats), stall, len(result.listed), 0])
        descriptors.extend(result.descriptors)
        beats.extend(result.tlo_beats)
        print(f'pass x={x} y={y} theta={theta}: {len(result.listed)} tiles, '
              f'clipped {int(result.clipped)}')
    write_hex(os.path.join(args.out, 'passes.hex'), params, 16)
    write_hex(os.path.join(args.out, 'expect_dsc.hex'), descriptors, 16)
    write_hex(os.path.join(args.out, 'expect_tlo.hex'), beats, 32)
    with open(os.path.join(args.out, 'count.hex'), 'w') as handle:
        handle.write(f'{len(PASSES):08x}\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
