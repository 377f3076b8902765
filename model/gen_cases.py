#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Writes the testbench cases into tests/cases
# ============================================================================

import argparse
import os
import sys

# one thread for NumPy's libraries
os.environ.setdefault('OMP_NUM_THREADS', '1')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')

import numpy as np

import efov_model as model

COMMAND = 'python3 model/gen_cases.py'
CASE_FILES = ['regs_init.hex', 'frames.hex', 'mosaic_init.hex', 'expect_dsc.hex',
              'expect_tlo.hex', 'expect_regs.hex', 'case.txt']
ACCESS_CYCLES = 45
CHECK_CYCLES = 9 * ACCESS_CYCLES
MAX_CASE_BYTES = 1 << 20

# Worst pose of check_rotation.py (51 tiles at -0.5 rad), moved by whole
# tiles toward the mosaic origin, which leaves the tile count unchanged.
WORST_X_FRACTION = 0x0412D000 - (1024 << 16)
WORST_Y_FRACTION = 0x04000000 - (1024 << 16)
WORST_THETA      = -32768
WORST_COUNT      = 51


# ----------------------------------------------------------------------------
# Deterministic integer image source
# ----------------------------------------------------------------------------

MASK64 = np.uint64(0xFFFFFFFFFFFFFFFF)


def hash_field(shape, seed):
    y, x = np.indices(shape, dtype=np.uint64)
    with np.errstate(over='ignore'):
        v = (y * np.uint64(0x9E3779B97F4A7C15) + x * np.uint64(0xC2B2AE3D27D4EB4F)
             + np.uint64(seed) * np.uint64(0x165667B19E3779F9)) & MASK64
        v ^= v >> np.uint64(30)
        v = (v * np.uint64(0xBF58476D1CE4E5B9)) & MASK64
        v ^= v >> np.uint64(27)
        v = (v * np.uint64(0x94D049BB133111EB)) & MASK64
        v ^= v >> np.uint64(31)
    return v


def box_mean(field, size):
    padded = np.pad(field, (size // 2, size - 1 - size // 2), mode='wrap')
    sums = np.lib.stride_tricks.sliding_window_view(padded, (size, size)).sum(axis=(2, 3))
    return sums // (size * size)


def make_scene(seed, height=320, width=448):
    """Speckle on a smooth tissue structure, 8-bit, integer arithmetic only."""
    grain = box_mean((hash_field((height, width), seed) & np.uint64(255)).astype(np.int64), 2)
    coarse = box_mean((hash_field((height, width), seed + 1) & np.uint64(255)).astype(np.int64), 15)
    structure = np.clip((coarse - 128) * 10 + 128, 24, 255)
    return np.clip((grain * structure) >> 7, 0, 255)


def sample_frame(scene, shift_y, shift_x, theta, noise_seed, noise=4):
    """Frame at a Q16.16 offset and angle in the scene, bilinear, plus noise."""
    cos, sin = model.cordic(theta)
    lines, samples = np.indices((model.LINES, model.SAMPLES), dtype=np.int64)
    half_l = 2 * lines - (model.LINES - 1)
    half_s = 2 * samples - (model.SAMPLES - 1)
    centre_y = (scene.shape[0] // 2 << 16) + shift_y
    centre_x = (scene.shape[1] // 2 << 16) + shift_x
    scene_y = (centre_y + ((half_l * cos - half_s * sin) >> 1)) >> 8
    scene_x = (centre_x + ((half_l * sin + half_s * cos) >> 1)) >> 8
    iy, fy = scene_y >> 8, scene_y & 255
    ix, fx = scene_x >> 8, scene_x & 255
    value = ((256 - fy) * (256 - fx) * scene[iy, ix] + (256 - fy) * fx * scene[iy, ix + 1] +
             fy * (256 - fx) * scene[iy + 1, ix] + fy * fx * scene[iy + 1, ix + 1] + 32768) >> 16
    jitter = (hash_field(value.shape, noise_seed) % np.uint64(2 * noise + 1)).astype(np.int64) - noise
    return np.clip(value + jitter, 0, 255)


# ----------------------------------------------------------------------------
# Register set-up
# ----------------------------------------------------------------------------

def decay_table():
    entries = []
    for index in range(64):
        base = 40000 - 600 * index
        slope = -600
        if index == 63:
            base, slope = 65000, 2000
        entries.append(((slope & 0xFFFF) << 16) | base)
    return entries


def setup_writes(cols, rows, x, y, theta, min_coef=0x2000, base=0x12_0040_0000,
                 decay_entries=range(64), table=None):
    writes = [(model.REG_IRQ_ENABLE, model.IRQ_FRAME_DONE | model.IRQ_FRAME_ERROR),
              (model.REG_MIN_COEF, min_coef & 0xFFFF),
              (model.REG_MOSAIC_BASE_LO, base & 0xFFFFF800),
              (model.REG_MOSAIC_BASE_HI, base >> 32),
              (model.REG_MOSAIC_SIZE, cols | (rows << 16)),
              (model.REG_POSE_X, x & 0xFFFFFFFF),
              (model.REG_POSE_Y, y & 0xFFFFFFFF),
              (model.REG_POSE_THETA, theta & 0xFFFFFFFF)]
    table = table or decay_table()
    for index in decay_entries:
        writes.append((model.REG_DECAY_FIRST + index, table[index]))
    return writes


# ----------------------------------------------------------------------------
# Case run
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, cols, rows, writes, beats, latency=40, back_to_back=0,
                 idle=0, mosaic_tiles=None, pause=None, toggles=(), notes=''):
        self.name = name
        self.cols = cols
        self.rows = rows
        self.writes = writes
        self.beats = beats
        self.latency = latency
        self.back_to_back = back_to_back
        self.idle = idle
        self.mosaic_tiles = mosaic_tiles
        self.pause = pause
        self.toggles = list(toggles)
        self.notes = notes
        self.run()

    def run(self):
        initial = {k: list(v) for k, v in (self.mosaic_tiles or {}).items()}
        self.engine = model.Engine(model.Mosaic(self.cols, self.rows, initial))
        for address, data in self.writes:
            assert address != model.REG_CTRL
            self.engine.write_reg(address, data)
        self.engine.write_reg(model.REG_CTRL, 1)

        self.checks = []
        self.check_reads = []
        self.events = []
        self.prev_valid = []
        for count, (tlast, tuser, data) in enumerate(self.beats, start=1):
            events = self.engine.offer_beat(tlast, tuser, data)
            if count in self.toggles:
                assert self.engine.in_frame and not events
                self.engine.write_reg(model.REG_CTRL, 0)
                self.engine.write_reg(model.REG_CTRL, 1)
            if not events:
                continue
            self.checks.append(count)
            self.events.append(events)
            self.check_reads.extend(self.engine.check_reads())
            self.prev_valid.append(self.engine.read_reg(model.REG_STATUS) >> 5 & 1)
            self.engine.write_reg(model.REG_IRQ_STATUS, model.IRQ_ALL)
        assert not self.engine.irq_status & model.IRQ_WRITE_IGNORED

    @property
    def passes(self):
        return self.engine.passes

    def cycles(self):
        total = len(self.beats) + len(self.checks) * CHECK_CYCLES + self.idle
        if self.pause:
            total += self.pause[1]
        total += (len(self.writes) + 1) * ACCESS_CYCLES
        total += 8192 * len(self.engine.records)
        for result in self.passes:
            if result.listed:
                total += 1024 * len(result.listed) + self.latency + 64
        return total

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        for name in CASE_FILES:
            path = os.path.join(folder, name)
            if os.path.exists(path):
                os.remove(path)

        write_hex(folder, 'regs_init.hex', 10, [(a << 32) | d for a, d in self.writes])
        write_hex(folder, 'frames.hex', 33,
                  [(tlast << 129) | (tuser << 128) | data for tlast, tuser, data in self.beats])
        if self.mosaic_tiles:
            lines = []
            for index in range(self.cols * self.rows):
                pixels = self.mosaic_tiles.get(index, [0] * model.TILE_PIXELS)
                lines.extend(model.tile_to_beats(pixels))
            write_hex(folder, 'mosaic_init.hex', 32, lines)
        write_hex(folder, 'expect_dsc.hex', 16, self.engine.descriptors)
        write_hex(folder, 'expect_tlo.hex', 32, self.engine.tlo_beats)
        write_hex(folder, 'expect_regs.hex', 10, [(a << 32) | d for a, d in self.check_reads])

        base = self.engine.base
        frames = sum(1 for events in self.events if 'done' in events)
        text = [
            '# generated by %s, do not edit' % COMMAND,
            'generator    = %s' % COMMAND,
            'frames       = %d' % frames,
            'beats        = %d' % len(self.beats),
            'cols         = %d' % self.cols,
            'rows         = %d' % self.rows,
            'base         = 0x%010x' % base,
            'latency      = %d' % self.latency,
            'checks       = %s' % ' '.join(str(c) for c in self.checks),
            'back_to_back = %d' % self.back_to_back,
            'passes       = %s' % ' '.join(str(len(p.listed)) for p in self.passes),
            'clipped      = %s' % ' '.join(str(int(p.clipped)) for p in self.passes),
            'searched     = %s' % ' '.join(str(int(p.searched)) for p in self.passes),
            'prev_valid   = %s' % ' '.join(str(v) for v in self.prev_valid),
            'descriptors  = %d' % len(self.engine.descriptors),
            'tlo_beats    = %d' % len(self.engine.tlo_beats),
            'idle         = %d' % self.idle,
        ]
        if self.pause:
            text.append('pause        = %d %d' % self.pause)
        if self.toggles:
            text.append('toggles      = %s' % ' '.join(str(t) for t in self.toggles))
        text += [
            'cycles       = %d' % self.cycles(),
            'notes        = %s' % self.notes,
        ]
        with open(os.path.join(folder, 'case.txt'), 'w') as handle:
            handle.write('\n'.join(text) + '\n')

        size = sum(os.path.getsize(os.path.join(folder, n)) for n in os.listdir(folder))
        assert size < MAX_CASE_BYTES, (self.name, size)
        return size

    def summary(self):
        lines = ['%-9s checks %-2d passes %-14s fit %-10s cycles %d' % (
            self.name, len(self.checks),
            ' '.join(str(len(p.listed)) for p in self.passes),
            ' '.join(str(sum(1 for r in records if not r.flat and r.coef >= self.engine.min_coef))
                     for records in self.engine.records),
            self.cycles())]
        for events, count in zip(self.events, self.checks):
            lines.append('    beat %-6d %s' % (count, '+'.join(events)))
        return '\n'.join(lines)


def write_hex(folder, name, digits, values):
    with open(os.path.join(folder, name), 'w') as handle:
        for value in values:
            assert 0 <= value < 1 << (4 * digits)
            handle.write('%0*x\n' % (digits, value))


def beats_of(frame):
    return model.frame_to_beats(frame)


def with_flags(beats, index, tlast=None, tuser=None):
    old_tlast, old_tuser, data = beats[index]
    beats[index] = (old_tlast if tlast is None else tlast,
                    old_tuser if tuser is None else tuser, data)
    return beats


def q16(pixels):
    return int(round(pixels * 65536))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def workload_case():
    scene = make_scene(11)
    first = sample_frame(scene, 0, 0, 0, 101)
    second = sample_frame(scene, q16(2), q16(-3), -1311, 102)
    beats = beats_of(first) + beats_of(second)

    # place the worst pose so that both passes stay inside the mosaic
    x = (1 << 21) + WORST_X_FRACTION
    y = (3 << 21) + WORST_Y_FRACTION
    trial = Case('workload', 64, 64, setup_writes(64, 64, x, y, WORST_THETA), beats)
    cols = 1 + max(col for p in trial.passes for col, _ in p.listed)
    rows = 1 + max(row for p in trial.passes for _, row in p.listed)
    assert not any(p.clipped for p in trial.passes)

    case = Case('workload', cols, rows, setup_writes(cols, rows, x, y, WORST_THETA), beats,
                latency=600, back_to_back=1, idle=20000,
                notes='frames offered back to back, first pass at the largest tile count, '
                      'second fit clamped at -0.5 rad')
    assert len(case.passes[0].listed) == WORST_COUNT
    assert not any(p.clipped for p in case.passes)

    # the second fit turns further than -0.5 rad and must stop at the clamp
    assert case.engine.pose_theta == WORST_THETA
    assert case.engine.pose_x != x
    return case


def malformed_case():
    scene = make_scene(21)
    first = sample_frame(scene, 0, 0, 0, 201)
    second = sample_frame(scene, q16(-1.5), q16(2.25), -655, 202)
    junk = sample_frame(scene, q16(5), q16(5), 0, 203)

    early = with_flags(beats_of(junk)[:1001], 1000, tlast=1)
    stray = [(0, 0, beats_of(junk)[5][2]), (0, 0, beats_of(junk)[6][2])]
    unterminated = with_flags(beats_of(junk), 2047, tlast=0)
    restarted = beats_of(junk)[:700]
    beats = beats_of(first) + early + stray + unterminated + restarted + beats_of(second)

    x, y = q16(16.5), q16(20.75)
    case = Case('malformed', 3, 4, setup_writes(3, 4, x, y, 0), beats,
                notes='valid frame, early tlast at beat 1000, two stray beats, '
                      'no tlast at beat 2047 during a search, tuser at beat 700, valid frame')
    assert [e for e in case.events] == [['done'], ['error'], ['error'], ['error'], ['error'],
                                        ['error'], ['done']]
    return case


RAMP_COLUMNS = (2, 3, 4)


def opposing_ramp(frame, patch):
    y0, x0 = model.patch_origin(patch)
    p = frame[y0:y0 + 16, x0:x0 + 16].astype(np.int64)
    rows, cols = np.indices((16, 16), dtype=np.int64)
    centred = 16 * p - int(p.sum()) // 16
    slope_r = int((centred * (2 * rows - 15)).sum())
    slope_c = int((centred * (2 * cols - 15)).sum())
    rows, cols = np.indices((32, 32), dtype=np.int64)
    ramp = slope_r * (2 * rows - 31) + slope_c * (2 * cols - 31)
    scale = int(np.abs(ramp).max())
    return 128 - (ramp * 100) // scale


def flat_case():
    scene = make_scene(31)
    first = sample_frame(scene, 0, 0, 0, 301)
    second = sample_frame(scene, q16(1), q16(-2), 655, 302)

    # flat corner and flat band in both frames: patches 0-2, 8-10 and 40-55
    for frame in (first, second):
        frame[0:50, 0:110] = 90
        frame[76:105, :] = 90
    third = second.copy()

    # Fourth frame: flat, except the bottom patch row, whose windows reach no
    # patch above the flat band. Two windows match. Three hold a plain ramp
    # against the patch's own gradient, so every candidate correlates negatively.
    fourth = np.full_like(third, 140)
    window = slice(94, 126)
    for j in (0, 7):
        fourth[window, 32 * j:32 * j + 32] = third[window, 32 * j:32 * j + 32]
    for j in RAMP_COLUMNS:
        fourth[window, 32 * j:32 * j + 32] = opposing_ramp(third, 56 + j)

    beats = beats_of(first) + beats_of(second) + beats_of(third) + beats_of(fourth)
    x, y, theta = q16(4.5), q16(2.25), -6554
    case = Case('flat', 2, 2, setup_writes(2, 2, x, y, theta, min_coef=0), beats,
                notes='MIN_COEF 0, flat region in frames 1 and 2, frame 3 equal to frame 2, '
                      'frame 4 flat except two matching patches and three opposing ramps')

    first_fit, equal_fit, short_fit = case.engine.records
    flat_patches = [r.patch for r in first_fit if r.flat]
    assert len(flat_patches) >= 4
    assert all(r.coef == 0 for r in first_fit if r.flat)
    assert all(r.coef == 32767 for r in equal_fit if not r.flat)
    assert [r.patch for r in short_fit if not r.flat and r.coef >= 0] == [56, 63]
    assert [r.patch for r in short_fit if not r.flat and r.coef < 0] == [58, 59, 60]
    return case


def bounds_tiles(cols, rows):
    tiles = {}
    field = hash_field((cols * rows, model.TILE_PIXELS), 41)
    for index in range(cols * rows):
        pixels = []
        for k in range(model.TILE_PIXELS):
            intensity = int(field[index, k] % np.uint64(4096))
            if k % 97 == 0:
                intensity = 4095
            elif k % 89 == 0:
                intensity = 0
            if index == 0:
                count = k % 16
            else:
                count = 14 + (((k >> 5) + k) & 1)
            pixels.append((intensity << 4) | count)
        tiles[index] = pixels
    return tiles


def bounds_case():
    scene = make_scene(51)
    first = sample_frame(scene, 0, 0, 0, 501)
    second = sample_frame(scene, q16(-2), q16(1), -983, 502)
    beats = beats_of(first) + beats_of(second)

    cols, rows = 3, 4
    x, y, theta = q16(25.25) + 0x3000, -q16(76.5), 19661
    case = Case('bounds', cols, rows, setup_writes(cols, rows, x, y, theta), beats,
                mosaic_tiles=bounds_tiles(cols, rows),
                notes='negative pose, footprint across all four mosaic edges, '
                      'preloaded counts 14 and 15 (tile 0 holds every count)')

    # every edge must have a touched tile beyond it in every pass
    poses = [(x, y, theta), (case.engine.pose_x, case.engine.pose_y, case.engine.pose_theta)]
    for pose in poses:
        warp = model.WarpParameters(*pose)
        touched = [(c, r) for r in range(-12, 16) for c in range(-12, 16)
                   if model.tile_touched(warp, c, r)]
        assert any(c < 0 for c, _ in touched) and any(c >= cols for c, _ in touched)
        assert any(r < 0 for _, r in touched) and any(r >= rows for _, r in touched)
    assert all(p.clipped and len(p.listed) == cols * rows for p in case.passes)
    return case


def small_case():
    scene = make_scene(61)
    first = sample_frame(scene, 0, 0, 0, 601)
    second = sample_frame(scene, q16(1.25), q16(-0.75), 328, 602)
    beats = beats_of(first) + beats_of(second)
    x, y, theta = q16(10.25), q16(3.5), 3277
    writes = setup_writes(2, 2, x, y, theta, decay_entries=range(56, 64))
    return Case('small', 2, 2, writes, beats,
                notes='short frame pair for reset and back-pressure runs')


# ----------------------------------------------------------------------------
# Exact ties and low-contrast patches
# ----------------------------------------------------------------------------

# Every row of a patch column repeats with the column's period across the
# patch, and the next frame holds the column moved by one offset (dy, dx)
# per search. The window at (dy, dx + period) then matches exactly as well,
# and the lower index (dy, dx) must win. The four searches give every offset
# with dx from -8 to 6, dy odd and even, the winning side of some tie, which
# at 32 lanes is one candidate of 30 of them.
# Offsets dx of 4 and above come last, because the chain cannot continue
# from them without a tie on their lower side.
TIE_PERIODS = (1, 1, 2, 2, 3, 3, 4, 4)
TIE_OFFSETS = (
    ((-3, -8), (-2, -7), (1, -5), (0, -4), (3, -2), (2, -1), (-1, 1), (2, 2)),
    ((2, -8), (-1, -6), (-2, -5), (1, -3), (0, -2), (-3, 0), (0, 1), (-1, 3)),
    ((1, -7), (0, -6), (3, -4), (-2, -3), (-1, -1), (2, 0), (1, 2), (0, 3)),
    ((-1, 6), (2, 6), (1, 5), (-2, 5), (3, 4), (0, 4), (-1, 3), (1, 2)),
)
TIE_PAUSE_SEARCH = 2
TIE_PAUSE_BEAT   = 2040
# longer than the search at 8 lanes (32,768 cycles) and the bench's slack
TIE_PAUSE_CYCLES = 34000

# A pair after the chain in which every patch column moves by (dy, 7). A
# diagonal column holds a value for each x + y, so (dy+k, 7-k) matches as
# well, and a column whose lines repeat every 8 also matches at (dy+8, 7).
# No lower index lies in either set, so dx = 7 wins the tie. The columns
# give both parities of dy, with the other side of the tie in the same pass
# or a later one at 32 lanes.
TIE_EDGE_COLUMNS = (('diagonal', -8), ('diagonal', -3), ('lines', -6), ('lines', -1),
                    ('diagonal', 4), ('diagonal', 5), ('diagonal', 6), ('lines', -5))
TIE_EDGE_DX      = 7


def tie_decay_table():
    """Steep positive slopes, so that each step of a coefficient moves ELEV_SUM."""
    return [((20000 + 123 * index) << 16) | (1000 + 397 * index) for index in range(64)]


def random_frame(seed):
    return (hash_field((model.LINES, model.SAMPLES), seed) & np.uint64(255)).astype(np.int64)


def low_contrast_frame(seed, density=30, amplitude=3):
    """Level 100 with sparse steps of 1 to amplitude, for small patch variances."""
    field = hash_field((model.LINES, model.SAMPLES), seed)
    sparse = (field % np.uint64(1000)).astype(np.int64) < density
    step = ((field >> np.uint64(20)) % np.uint64(amplitude)).astype(np.int64) + 1
    return 100 + np.where(sparse, step, 0)


def tie_chain(seed):
    """Frames whose searches each end in one exact tie per patch column."""
    patterns = []
    frame = random_frame(seed)
    for j, period in enumerate(TIE_PERIODS):
        x0 = 8 + 32 * j
        pattern = random_frame(seed + 1 + j)[:, :period]
        for x in range(x0, x0 + 16):
            frame[:, x] = pattern[:, (x - x0) % period]
        patterns.append(pattern)
    frames = [frame]

    for search, offsets in enumerate(TIE_OFFSETS):
        frame = random_frame(seed + 100 * (search + 1))
        for j, (period, (dy, dx)) in enumerate(zip(TIE_PERIODS, offsets)):
            x0 = 8 + 32 * j
            moved = random_frame(seed + 100 * (search + 1) + 1 + j)[:, :period]
            for y in range(model.LINES):
                if 0 <= y - dy < model.LINES:
                    moved[y] = [patterns[j][y - dy][(k - dx) % period] for k in range(period)]
            # the pattern also covers the frame's own patches, except in the last
            start, end = x0 + dx, x0 + dx + 16 + period
            if search < len(TIE_OFFSETS) - 1:
                start, end = min(start, x0), max(end, x0 + 16)
            for x in range(start, end):
                frame[:, x] = moved[:, (x - x0) % period]
            patterns[j] = moved
        frames.append(frame)
    return frames


def tie_edge_pair(seed):
    """Two frames whose search ends in a tie won by dx = 7 in every patch column."""
    previous = random_frame(seed)
    current = random_frame(seed + 1)
    y, x = np.indices((model.LINES, 32))
    for j, (kind, dy) in enumerate(TIE_EDGE_COLUMNS):
        if kind == 'diagonal':
            values = (hash_field((1, 512), seed + 2 + j)[0] & np.uint64(255)).astype(np.int64)
            previous[:, 32 * j:32 * j + 32] = values[64 + x + y]
            current[:, 32 * j:32 * j + 32] = values[64 + x + y - dy - TIE_EDGE_DX]
        else:
            values = (hash_field((8, 64), seed + 2 + j) & np.uint64(255)).astype(np.int64)
            previous[:, 32 * j:32 * j + 32] = values[y % 8, 16 + x]
            current[:, 32 * j:32 * j + 32] = values[(y - dy) % 8, 16 + x - TIE_EDGE_DX]
    return [previous, current]


def tie_edge_partners(kind, dy):
    if kind == 'diagonal':
        return [(dy + k, TIE_EDGE_DX - k) for k in range(1, 16) if dy + k <= 7]
    return [(dy + 8, TIE_EDGE_DX)]


def candidate_sads(previous, current, patch):
    y0, x0 = model.patch_origin(patch)
    reference = previous[y0:y0 + 16, x0:x0 + 16]
    window = current[y0 - 8:y0 + 23, x0 - 8:x0 + 23]
    candidates = np.lib.stride_tricks.sliding_window_view(window, (16, 16))
    return np.abs(candidates - reference).sum(axis=(2, 3))


def ties_case():
    first = low_contrast_frame(71)
    second = np.clip(np.roll(first, (1, -2), axis=(0, 1)) + low_contrast_frame(72, 15, 2) - 100,
                     0, 255)
    chain = tie_chain(73)
    edge = tie_edge_pair(81)
    frames = [first, second] + chain + edge
    beats = [beat for frame in frames for beat in beats_of(frame)]
    pause = ((3 + TIE_PAUSE_SEARCH) * model.BEATS + TIE_PAUSE_BEAT, TIE_PAUSE_CYCLES)

    # each tie search: (dy, dx) wins with SAD 0, and (dy, dx + period) is 0 too
    lanes = set()
    for search, offsets in enumerate(TIE_OFFSETS):
        previous, current = chain[search], chain[search + 1]
        for patch in range(64):
            dy, dx = offsets[patch % 8]
            period = TIE_PERIODS[patch % 8]
            sads = candidate_sads(previous, current, patch)
            assert int(np.argmin(sads)) == (dy + 8) * 16 + dx + 8, (search, patch)
            assert sads[dy + 8, dx + 8] == 0 and sads[dy + 8, dx + 8 + period] == 0
            lanes.add((dy & 1, dx))
    assert len(lanes) == 30

    # the pair after the chain: (dy, 7) wins, and every partner is 0 too
    for patch in range(64):
        kind, dy = TIE_EDGE_COLUMNS[patch % 8]
        sads = candidate_sads(edge[0], edge[1], patch)
        assert int(np.argmin(sads)) == (dy + 8) * 16 + TIE_EDGE_DX + 8, patch
        ties = [(row - 8, col - 8) for row, col in zip(*np.nonzero(sads == 0))]
        assert sorted(ties) == sorted([(dy, TIE_EDGE_DX)] + tie_edge_partners(kind, dy)), patch
        lanes.add((dy & 1, TIE_EDGE_DX))
    assert len(lanes) == 32

    # MIN_COEF equal to a coefficient of the low-contrast search
    x, y, theta = q16(6.75), q16(9.5), 1311
    table = tie_decay_table()
    trial = Case('ties', 2, 2, setup_writes(2, 2, x, y, theta, min_coef=0, table=table),
                 beats, pause=pause)
    coefficients = sorted(r.coef for r in trial.engine.records[0] if not r.flat)
    min_coef = coefficients[len(coefficients) // 2]
    writes = setup_writes(2, 2, x, y, theta, min_coef=min_coef, table=table)
    case = Case('ties', 2, 2, writes, beats, pause=pause,
                notes='low-contrast pair with MIN_COEF at a coefficient, four searches '
                      'that each end in an exact tie per patch column, source pause '
                      'after beat %d of the fifth frame, then a pair whose ties are won '
                      'by dx = 7' % TIE_PAUSE_BEAT)
    low = case.engine.records[0]
    assert not any(r.flat for r in low)
    assert any(r.coef == min_coef for r in low) and any(r.coef < min_coef for r in low)
    for search in range(4):
        records = case.engine.records[2 + search]
        assert all(r.coef == 32767 for r in records)
    edge_records = case.engine.records[-1]
    assert all(r.coef == 32767 for r in edge_records)
    assert [(r.dy, r.dx) for r in edge_records] == \
        [(TIE_EDGE_COLUMNS[n % 8][1], TIE_EDGE_DX) for n in range(64)]
    return case


# ----------------------------------------------------------------------------
# ENABLE set again with a frame in flight
# ----------------------------------------------------------------------------

# ENABLE goes 0 and back to 1 this many beats into a frame. The writes take
# about 100 cycles, so they land well before the restart beat below.
TOGGLE_BEAT  = 256
RESTART_BEAT = 1200


def enable_midframe_case():
    scene = make_scene(91)
    frames = [sample_frame(scene, q16(0.5 * k), q16(-0.75 * k), 164 * k, 901 + k)
              for k in range(7)]
    aborted = beats_of(frames[4])[:RESTART_BEAT]
    beats = [beat for frame in frames[:4] for beat in beats_of(frame)] + aborted + \
        beats_of(frames[5]) + beats_of(frames[6])
    x, y, theta = q16(7.5), q16(5.25), -1638
    writes = setup_writes(2, 2, x, y, theta, decay_entries=range(56, 64))
    case = Case('enable_midframe', 2, 2, writes, beats,
                toggles=[model.BEATS + TOGGLE_BEAT, 4 * model.BEATS + TOGGLE_BEAT],
                notes='ENABLE set from 0 to 1 during the second frame, which is still '
                      'searched, so the third frame is a first frame and the fourth '
                      'is searched against the third; set again during the fifth '
                      'frame, which a tuser restart then aborts, so the restarted '
                      'frame is a first frame and its pass makes the next frame a '
                      'searched one')
    assert [e for e in case.events] == \
        [['done'], ['done'], ['done'], ['done'], ['error'], ['done'], ['done']]
    assert [p.searched for p in case.passes] == [False, True, False, True, False, True]
    assert case.prev_valid == [1, 0, 1, 1, 0, 1, 1]

    # the first frame after the rise keeps the pose and fit results
    second, third = case.check_reads[7:14], case.check_reads[14:21]
    assert [v for a, v in second if a != model.REG_IRQ_STATUS and a != model.REG_FRAME_COUNT] == \
        [v for a, v in third if a != model.REG_IRQ_STATUS and a != model.REG_FRAME_COUNT]
    return case


CASES = {
    'workload':  workload_case,
    'malformed': malformed_case,
    'flat':      flat_case,
    'bounds':    bounds_case,
    'small':     small_case,
    'ties':      ties_case,
    'enable_midframe': enable_midframe_case,
}


def main():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
    parser = argparse.ArgumentParser(description='write the testbench cases')
    parser.add_argument('--out', default=root, help='case folder')
    parser.add_argument('cases', nargs='*', default=list(CASES))
    args = parser.parse_args()

    for name in args.cases:
        case = CASES[name]()
        size = case.write(args.out)
        print(case.summary())
        print('    %d bytes' % size)
    return 0


if __name__ == '__main__':
    sys.exit(main())
