#!/usr/bin/env python3
# ============================================================================
# efov_search_engine_ref.py
# Frame pair and expected search results for the unit testbench
# ============================================================================
# Usage: efov_search_engine_ref.py FOLDER
# best.hex holds {sad[15:0], index[7:0]} and corr.hex holds
# {sp[15:0], sq[15:0], spp[23:0], sqq[23:0], spq[23:0]}, a line per patch.

import os
import sys

import numpy as np

LINES = 128
SAMPLES = 256


def make_frames(seed):
    rng = np.random.default_rng(seed)

    # Textured previous frame, smoothed so that the search has a clear minimum
    noise = rng.integers(0, 256, size=(LINES + 8, SAMPLES + 8)).astype(np.int64)
    kernel = np.ones(3) / 3.0
    smooth = np.apply_along_axis(lambda r: np.convolve(r, kernel, mode="same"), 1, noise)
    smooth = np.apply_along_axis(lambda c: np.convolve(c, kernel, mode="same"), 0, smooth)
    smooth = (smooth - smooth.min()) * 255.0 / (smooth.max() - smooth.min())
    base = smooth.astype(np.int64)

    prev = base[4:4 + LINES, 4:4 + SAMPLES].copy()

    # Current frame: bands of lines moved by different offsets, plus noise
    cur = np.zeros_like(prev)
    for y in range(LINES):
        band = y // 32
        dy, dx = [(3, -5), (-2, 4), (6, 1), (-7, -8)][band]
        for x in range(SAMPLES):
            sy = min(max(y - dy, 0), LINES - 1)
            sx = min(max(x - dx, 0), SAMPLES - 1)
            cur[y, x] = prev[sy, sx]
    cur = np.clip(cur + rng.integers(-3, 4, size=cur.shape), 0, 255)

    # Flat corner in both frames: every offset of patch 0 ties at zero
    prev[0:46, 0:40] = 77
    cur[0:46, 0:40] = 77

    # Black and white patch 63 against its own inverse, for large sums
    y0, x0 = 11 + 13 * 7, 8 + 32 * 7
    binary = rng.integers(0, 2, size=(31, 31)) * 255
    prev[y0 - 8:y0 + 23, x0 - 8:x0 + 23] = binary
    cur[y0 - 8:y0 + 23, x0 - 8:x0 + 23] = 255 - binary

    return prev, cur


def search(prev, cur):
    best = []
    sums = []
    for n in range(64):
        i, j = n // 8, n % 8
        y0, x0 = 11 + 13 * i, 8 + 32 * j
        p = prev[y0:y0 + 16, x0:x0 + 16]
        best_sad = None
        best_index = 0
        for dy in range(-8, 8):
            for dx in range(-8, 8):
                q = cur[y0 + dy:y0 + dy + 16, x0 + dx:x0 + dx + 16]
                sad = int(np.abs(p - q).sum())
                if best_sad is None or sad < best_sad:
                    best_sad = sad
                    best_index = (dy + 8) * 16 + (dx + 8)
        best.append((best_sad, best_index))
        dy, dx = best_index // 16 - 8, best_index % 16 - 8
        q = cur[y0 + dy:y0 + dy + 16, x0 + dx:x0 + dx + 16]
        sums.append((int(p.sum()), int(q.sum()), int((p * p).sum()),
                     int((q * q).sum()), int((p * q).sum())))
    return best, sums


def beats(frame):
    out = []
    for b in range(2048):
        line, chunk = b // 16, b % 16
        data = 0
        for k in range(16):
            data |= int(frame[line, 16 * chunk + k]) << (8 * k)
        tuser = 1 if b == 0 else 0
        tlast = 1 if b == 2047 else 0
        out.append((tlast << 129) | (tuser << 128) | data)
    return out


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    prev, cur = make_frames(7)
    best, sums = search(prev, cur)

    # Previous frame first, then the current frame
    with open(os.path.join(folder, "frames.hex"), "w") as f:
        for value in beats(prev) + beats(cur):
            f.write(f"{value:033x}\n")
    with open(os.path.join(folder, "best.hex"), "w") as f:
        for sad, index in best:
            f.write(f"{(sad << 8) | index:06x}\n")
    with open(os.path.join(folder, "corr.hex"), "w") as f:
        for sp, sq, spp, sqq, spq in sums:
            value = (sp << 88) | (sq << 72) | (spp << 48) | (sqq << 24) | spq
            f.write(f"{value:026x}\n")

    offsets = sorted({index for _, index in best})
    print(f"reference: {len(best)} patches, {len(offsets)} distinct best offsets, "
          f"largest best sum {max(s for s, _ in best)}")


if __name__ == "__main__":
    main()
