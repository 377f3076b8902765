#!/usr/bin/env python3
# ============================================================================
# efov_model.py
# Bit-exact reference model of the efov data path
# ============================================================================

import argparse
import os
import math
import sys

# one thread for NumPy's libraries
os.environ.setdefault('OMP_NUM_THREADS', '1')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

LINES          = 128
SAMPLES        = 256
BEATS          = 2048
PATCH          = 16
PATCH_ROWS     = 8
PATCH_COLS     = 8
OFFSET_MIN     = -8
OFFSET_COUNT   = 16
TILE           = 32
TILE_PIXELS    = 1024
TILE_BEATS     = 128
TILE_BYTES     = 2048
SCAN_REACH     = 288
THETA_LIMIT    = 32768
COEF_MAX       = 32767
COEF_MIN       = -32768
CORDIC_GAIN    = 39797
CORDIC_ATAN    = [51472, 30386, 16055, 8150, 4091, 2047, 1024, 512,
                  256, 128, 64, 32, 16, 8, 4, 2]

# register addresses
REG_CTRL            = 0x00
REG_STATUS          = 0x01
REG_IRQ_STATUS      = 0x02
REG_IRQ_ENABLE      = 0x03
REG_MIN_COEF        = 0x04
REG_MOSAIC_BASE_LO  = 0x05
REG_MOSAIC_BASE_HI  = 0x06
REG_MOSAIC_SIZE     = 0x07
REG_POSE_X          = 0x08
REG_POSE_Y          = 0x09
REG_POSE_THETA      = 0x0A
REG_FIT_COUNT       = 0x0B
REG_ELEV_SUM        = 0x0C
REG_SEARCH_CYCLES   = 0x0D
REG_PASS_CYCLES     = 0x0E
REG_WARP_LATENCY    = 0x0F
REG_FRAME_COUNT     = 0x10
REG_ID              = 0x11
REG_DECAY_FIRST     = 0x40
REG_DECAY_LAST      = 0x7F

# ID register
ID_CODE             = 0xEF0A
REVISION            = 0x01

# IRQ_STATUS bits
IRQ_FRAME_DONE      = 0x01
IRQ_FRAME_ERROR     = 0x02
IRQ_FIT_SHORT       = 0x04
IRQ_WRITE_IGNORED   = 0x08
IRQ_TILE_CLIPPED    = 0x10
IRQ_ALL             = 0x1F

# reads checked after every frame event, in order
CHECK_REGISTERS = [REG_POSE_X, REG_POSE_Y, REG_POSE_THETA, REG_FIT_COUNT,
                   REG_ELEV_SUM, REG_IRQ_STATUS, REG_FRAME_COUNT]


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def floor_div(numerator, divisor):
    assert divisor > 0
    return numerator // divisor


def saturate(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Frame stream and frame banks
# ----------------------------------------------------------------------------

def frame_to_beats(frame):
    beats = []
    for beat in range(BEATS):
        line = beat // 16
        first = 16 * (beat % 16)
        data = 0
        for k in range(16):
            data |= int(frame[line][first + k]) << (8 * k)
        beats.append((int(beat == BEATS - 1), int(beat == 0), data))
    return beats


def beats_to_frame(datas):
    frame = np.zeros((LINES, SAMPLES), dtype=np.int64)
    for beat, data in enumerate(datas):
        line = beat // 16
        first = 16 * (beat % 16)
        for k in range(16):
            frame[line][first + k] = (data >> (8 * k)) & 0xFF
    return frame


def bank_location(line, sample):
    position = 2 * (line & 1) + (sample & 1)
    address = ((line >> 1) << 2) | (sample >> 6)
    lane = (sample >> 1) & 31
    return position, address, lane


def frame_to_banks(frame):
    banks = [[0] * 256 for _ in range(4)]
    for line in range(LINES):
        for sample in range(SAMPLES):
            position, address, lane = bank_location(line, sample)
            banks[position][address] |= int(frame[line][sample]) << (8 * lane)
    return banks


def banks_to_frame(banks):
    frame = np.zeros((LINES, SAMPLES), dtype=np.int64)
    for line in range(LINES):
        for sample in range(SAMPLES):
            position, address, lane = bank_location(line, sample)
            frame[line][sample] = (banks[position][address] >> (8 * lane)) & 0xFF
    return frame


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def patch_origin(patch):
    i, j = divmod(patch, PATCH_COLS)
    return 11 + 13 * i, 8 + 32 * j


def search_patch(previous, current, patch):
    y0, x0 = patch_origin(patch)
    reference = np.asarray(previous[y0:y0 + PATCH, x0:x0 + PATCH], dtype=np.int64)
    window = np.asarray(current[y0 - 8:y0 + 23, x0 - 8:x0 + 23], dtype=np.int64)
    candidates = np.lib.stride_tricks.sliding_window_view(window, (PATCH, PATCH))
    sads = np.abs(candidates - reference).sum(axis=(2, 3))

    # argmin returns the first minimum, which is the lowest (dy+8)*16 + (dx+8)
    best = int(np.argmin(sads))
    dy = best // OFFSET_COUNT + OFFSET_MIN
    dx = best % OFFSET_COUNT + OFFSET_MIN
    return dy, dx, int(sads.flat[best])


def search(previous, current):
    return [search_patch(previous, current, patch)[:2]
            for patch in range(PATCH_ROWS * PATCH_COLS)]


# ----------------------------------------------------------------------------
# Correlation sums
# ----------------------------------------------------------------------------

def correlation_sums(previous, current, patch, dy, dx):
    y0, x0 = patch_origin(patch)
    p = np.asarray(previous[y0:y0 + PATCH, x0:x0 + PATCH], dtype=np.int64)
    q = np.asarray(current[y0 + dy:y0 + dy + PATCH, x0 + dx:x0 + dx + PATCH], dtype=np.int64)
    return (int(p.sum()), int(q.sum()), int((p * p).sum()),
            int((q * q).sum()), int((p * q).sum()))


# ----------------------------------------------------------------------------
# Normalizer
# ----------------------------------------------------------------------------

def normalize(sp, sq, spp, sqq, spq):
    num = 256 * spq - sp * sq
    var_p = 256 * spp - sp * sp
    var_q = 256 * sqq - sq * sq
    if var_p == 0 or var_q == 0:
        return 0, var_p, var_q

    root = math.isqrt(var_p * var_q)
    coef = floor_div((1 << 15) * num, root)
    return saturate(coef, COEF_MIN, COEF_MAX), var_p, var_q


# ----------------------------------------------------------------------------
# Decay table
# ----------------------------------------------------------------------------

def decay_lookup(table, coef):
    rho = max(coef, 0)
    index = rho >> 9
    fraction = rho & 0x1FF
    entry = table[index]
    slope = signed(entry >> 16, 16)
    base = entry & 0xFFFF
    return saturate(base + ((slope * fraction) >> 9), 0, 65535)


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def cordic(theta):
    x, y, z = CORDIC_GAIN, 0, theta
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ATAN[i]
    return x, y


# ----------------------------------------------------------------------------
# Patch records and fit
# ----------------------------------------------------------------------------

class PatchRecord:
    def __init__(self, patch, dy, dx, sums, coef, var_p, var_q, disp):
        self.patch = patch
        self.dy = dy
        self.dx = dx
        self.sums = sums
        self.coef = coef
        self.var_p = var_p
        self.var_q = var_q
        self.disp = disp

    @property
    def flat(self):
        return self.var_p == 0 or self.var_q == 0


def register_frames(previous, current, table):
    records = []
    for patch, (dy, dx) in enumerate(search(previous, current)):
        sums = correlation_sums(previous, current, patch, dy, dx)
        coef, var_p, var_q = normalize(*sums)
        disp = decay_lookup(table, coef)
        records.append(PatchRecord(patch, dy, dx, sums, coef, var_p, var_q, disp))
    return records


def select_patches(records, min_coef):
    return [r for r in records if not r.flat and r.coef >= min_coef]


def fit_pose(used, x, y, theta):
    count = len(used)
    if count < 3:
        return x, y, theta

    # patch centres in half pixels, displacements in pixels
    su = sv = sdu = sdv = a = b = 0
    for record in used:
        i, j = divmod(record.patch, PATCH_COLS)
        u = 26 * i + 37
        v = 64 * j + 31
        du = record.dy
        dv = record.dx
        su += u
        sv += v
        sdu += du
        sdv += dv
        a += u * dv - v * du
        b += u * u + v * v

    num_w = count * a - (su * sdv - sv * sdu)
    den_w = count * b - (su * su + sv * sv)
    w = floor_div((1 << 17) * num_w, den_w)
    d0u = floor_div((1 << 17) * sdu + w * sv, 2 * count)
    d0v = floor_div((1 << 17) * sdv - w * su, 2 * count)

    c, s = cordic(theta)
    x_new = wrap32(x - ((c * d0u - s * d0v) >> 16))
    y_new = wrap32(y - ((s * d0u + c * d0v) >> 16))
    theta_new = saturate(theta - w, -THETA_LIMIT, THETA_LIMIT)
    return x_new, y_new, theta_new


# ----------------------------------------------------------------------------
# Warp parameters and inverse map
# ----------------------------------------------------------------------------

class WarpParameters:
    def __init__(self, x, y, theta):
        self.x = x
        self.y = y
        self.theta = theta
        self.cos, self.sin = cordic(theta)
        self.ku = (self.cos * x + self.sin * y) >> 16
        self.kv = (self.cos * y - self.sin * x) >> 16


def inverse_map(warp, x, y):
    u = (warp.cos * x + warp.sin * y - warp.ku) >> 12
    v = (warp.cos * y - warp.sin * x - warp.kv) >> 12
    return u, v


# ----------------------------------------------------------------------------
# Tile scan
# ----------------------------------------------------------------------------

def tile_touched(warp, col, row):
    us = []
    vs = []
    for x, y in ((32 * col, 32 * row), (32 * col + 31, 32 * row),
                 (32 * col, 32 * row + 31), (32 * col + 31, 32 * row + 31)):
        u, v = inverse_map(warp, x, y)
        us.append(u)
        vs.append(v)
    return (max(us) >= 0 and min(us) < 127 * 16 and
            max(vs) >= 0 and min(vs) < 255 * 16)


def tile_scan(warp, cols, rows):
    xi = warp.x >> 16
    yi = warp.y >> 16
    listed = []
    clipped = False
    for row in range((yi - SCAN_REACH) // TILE, (yi + SCAN_REACH) // TILE + 1):
        for col in range((xi - SCAN_REACH) // TILE, (xi + SCAN_REACH) // TILE + 1):
            if not tile_touched(warp, col, row):
                continue
            if 0 <= col < cols and 0 <= row < rows:
                listed.append((col, row))
            else:
                clipped = True
    return listed, clipped


# ----------------------------------------------------------------------------
# Warp and blend
# ----------------------------------------------------------------------------

def bilinear(frame, u, v):
    ui, fu = u >> 4, u & 15
    vi, fv = v >> 4, v & 15
    a = int(frame[ui][vi])
    b = int(frame[ui][vi + 1])
    c = int(frame[ui + 1][vi])
    d = int(frame[ui + 1][vi + 1])
    total = ((16 - fu) * (16 - fv) * a + (16 - fu) * fv * b +
             fu * (16 - fv) * c + fu * fv * d)
    return (total + 8) >> 4


def running_average(pixel, intensity):
    old = pixel >> 4
    count = pixel & 15
    if count < 15:
        new = (2 * (count * old + intensity) + count + 1) // (2 * (count + 1))
        return (new << 4) | (count + 1)
    new = (2 * (15 * old + intensity) + 16) // 32
    return (new << 4) | 15


def warp_tile(warp, frame, col, row, pixels):
    blended = list(pixels)
    for k in range(TILE_PIXELS):
        x = TILE * col + (k % TILE)
        y = TILE * row + (k // TILE)
        u, v = inverse_map(warp, x, y)
        if 0 <= (u >> 4) <= 126 and 0 <= (v >> 4) <= 254:
            blended[k] = running_average(pixels[k], bilinear(frame, u, v))
    return blended


# ----------------------------------------------------------------------------
# Tile packing and descriptors
# ----------------------------------------------------------------------------

def tile_to_beats(pixels):
    beats = []
    for t in range(TILE_BEATS):
        data = 0
        for m in range(8):
            data |= (pixels[8 * t + m] & 0xFFFF) << (16 * m)
        beats.append(data)
    return beats


def beats_to_tile(beats):
    pixels = []
    for data in beats:
        for m in range(8):
            pixels.append((data >> (16 * m)) & 0xFFFF)
    return pixels


def descriptor(base, cols, col, row, write):
    address = (base + (row * cols + col) * TILE_BYTES) & ((1 << 40) - 1)
    return address | (col << 40) | (row << 48) | (int(write) << 63)


def descriptor_order(count):
    """Yields ('read' | 'write', t) in the order the descriptors go out."""
    order = [('read', t) for t in range(min(count, 2))]
    for t in range(count):
        order.append(('write', t))
        if t + 2 < count:
            order.append(('read', t + 2))
    return order


# ----------------------------------------------------------------------------
# Mosaic memory and pass
# ----------------------------------------------------------------------------

class Mosaic:
    def __init__(self, cols, rows, tiles=None):
        self.cols = cols
        self.rows = rows
        self.tiles = tiles if tiles is not None else {}

    def read(self, col, row):
        return list(self.tiles.get(row * self.cols + col, [0] * TILE_PIXELS))

    def write(self, col, row, pixels):
        self.tiles[row * self.cols + col] = list(pixels)


class PassResult:
    def __init__(self, listed, clipped, descriptors, tlo_beats):
        self.searched = False
        self.listed = listed
        self.clipped = clipped
        self.descriptors = descriptors
        self.tlo_beats = tlo_beats


def mosaic_pass(warp, frame, mosaic, base, cols, rows):
    listed, clipped = tile_scan(warp, cols, rows)
    blended = []
    for col, row in listed:
        blended.append(warp_tile(warp, frame, col, row, mosaic.read(col, row)))

    descriptors = []
    tlo_beats = []
    for kind, t in descriptor_order(len(listed)):
        col, row = listed[t]
        descriptors.append(descriptor(base, cols, col, row, kind == 'write'))
        if kind == 'write':
            tlo_beats.extend(tile_to_beats(blended[t]))
            mosaic.write(col, row, blended[t])
    return PassResult(listed, clipped, descriptors, tlo_beats)


# ----------------------------------------------------------------------------
# Engine: registers, frame writer rules and sequencing
# ----------------------------------------------------------------------------

class Engine:
    def __init__(self, mosaic, revision=REVISION):
        self.mosaic = mosaic
        self.revision = revision & 0xFF
        self.reset()

    def reset(self):
        self.enable = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.min_coef = 0
        self.base = 0
        self.cols = 0
        self.rows = 0
        self.pose_x = 0
        self.pose_y = 0
        self.pose_theta = 0
        self.fit_count = 0
        self.elev_sum = 0
        self.frame_count = 0
        self.decay = [0] * 64
        self.previous = None
        self.frame_previous = None
        self.restart = False
        self.in_frame = False
        self.beat_index = 0
        self.frame_data = []
        self.descriptors = []
        self.tlo_beats = []
        self.passes = []
        self.records = []

    # register port

    def write_reg(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CTRL:
            # A rise in mid-frame leaves that frame's decision, and only keeps
            # its pass from setting PREV_VALID.
            if data & 1 and not self.enable:
                self.previous = None
                self.restart = self.in_frame
            self.enable = data & 1
            return
        if address == REG_IRQ_STATUS:
            self.irq_status &= ~data & IRQ_ALL
            return
        if address == REG_IRQ_ENABLE:
            self.irq_enable = data & IRQ_ALL
            return

        configuration = (REG_MIN_COEF <= address <= REG_POSE_THETA or
                         REG_DECAY_FIRST <= address <= REG_DECAY_LAST)
        if not configuration:
            return
        if self.enable:
            self.irq_status |= IRQ_WRITE_IGNORED
            return

        if address == REG_MIN_COEF:
            self.min_coef = signed(data, 16)
        elif address == REG_MOSAIC_BASE_LO:
            self.base = (self.base & ~0xFFFFFFFF) | (data & 0xFFFFF800)
        elif address == REG_MOSAIC_BASE_HI:
            self.base = (self.base & 0xFFFFFFFF) | ((data & 0xFF) << 32)
        elif address == REG_MOSAIC_SIZE:
            self.cols = data & 0xFF
            self.rows = (data >> 16) & 0xFF
        elif address == REG_POSE_X:
            self.pose_x = wrap32(data)
        elif address == REG_POSE_Y:
            self.pose_y = wrap32(data)
        elif address == REG_POSE_THETA:
            self.pose_theta = saturate(wrap32(data), -THETA_LIMIT, THETA_LIMIT)
        else:
            self.decay[address - REG_DECAY_FIRST] = data

    def read_reg(self, address):
        values = {
            REG_CTRL:           self.enable,
            REG_STATUS:         int(self.previous is not None) << 5,
            REG_IRQ_STATUS:     self.irq_status,
            REG_IRQ_ENABLE:     self.irq_enable,
            REG_MIN_COEF:       self.min_coef & 0xFFFF,
            REG_MOSAIC_BASE_LO: self.base & 0xFFFFF800,
            REG_MOSAIC_BASE_HI: self.base >> 32,
            REG_MOSAIC_SIZE:    self.cols | (self.rows << 16),
            REG_POSE_X:         self.pose_x & 0xFFFFFFFF,
            REG_POSE_Y:         self.pose_y & 0xFFFFFFFF,
            REG_POSE_THETA:     self.pose_theta & 0xFFFFFFFF,
            REG_FIT_COUNT:      self.fit_count,
            REG_ELEV_SUM:       self.elev_sum,
            REG_FRAME_COUNT:    self.frame_count & 0xFFFFFFFF,
            REG_ID:             (ID_CODE << 16) | self.revision,
        }
        if REG_DECAY_FIRST <= address <= REG_DECAY_LAST:
            return self.decay[address - REG_DECAY_FIRST]
        if address in (REG_SEARCH_CYCLES, REG_PASS_CYCLES, REG_WARP_LATENCY):
            raise ValueError('register 0x%02x depends on timing' % address)
        return values.get(address, 0)

    # frame writer

    def offer_beat(self, tlast, tuser, data):
        """Returns the events of one accepted beat: 'error', 'done' or both."""
        assert self.enable, 'beats are only accepted while enabled'
        events = []
        if self.in_frame and tuser:
            self.abort_frame(events)
        if not self.in_frame:
            if not tuser:
                self.irq_status |= IRQ_FRAME_ERROR
                events.append('error')
                return events
            self.in_frame = True
            self.beat_index = 0
            self.frame_data = []
            self.frame_previous = self.previous
            self.restart = False

        self.frame_data.append(data)
        last_beat = self.beat_index == BEATS - 1
        if tlast != last_beat:
            self.abort_frame(events)
        elif last_beat:
            self.in_frame = False
            self.complete_frame(beats_to_frame(self.frame_data))
            events.append('done')
        else:
            self.beat_index += 1
        return events

    def abort_frame(self, events):
        self.in_frame = False
        self.frame_data = []
        self.irq_status |= IRQ_FRAME_ERROR
        events.append('error')

    # frame sequencing

    def complete_frame(self, frame):
        searched = self.frame_previous is not None
        if searched:
            records = register_frames(self.frame_previous, frame, self.decay)
            used = select_patches(records, self.min_coef)
            self.records.append(records)
            self.fit_count = len(used)
            self.elev_sum = sum(r.disp for r in used) & 0x3FFFFF
            if len(used) < 3:
                self.irq_status |= IRQ_FIT_SHORT
            self.pose_x, self.pose_y, self.pose_theta = fit_pose(
                used, self.pose_x, self.pose_y, self.pose_theta)

        warp = WarpParameters(self.pose_x, self.pose_y, self.pose_theta)
        result = mosaic_pass(warp, frame, self.mosaic, self.base, self.cols, self.rows)
        result.searched = searched
        self.passes.append(result)
        self.descriptors.extend(result.descriptors)
        self.tlo_beats.extend(result.tlo_beats)
        if result.clipped:
            self.irq_status |= IRQ_TILE_CLIPPED

        self.irq_status |= IRQ_FRAME_DONE
        self.frame_count += 1
        self.previous = None if self.restart else frame
        self.frame_previous = None
        self.restart = False

    def check_reads(self):
        return [(address, self.read_reg(address)) for address in CHECK_REGISTERS]


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def selftest():
    # atan table and gain
    assert CORDIC_ATAN == [round(math.atan(2.0 ** -i) * 65536) for i in range(16)]
    assert CORDIC_GAIN == round(0.6072529350088813 * 65536)

    # integer square root
    assert math.isqrt(0) == 0
    assert math.isqrt(15) == 3
    assert math.isqrt(16) == 4
    assert math.isqrt((1 << 60) - 1) == (1 << 30) - 1

    # floor division rounds toward minus infinity
    assert floor_div(7, 2) == 3
    assert floor_div(-7, 2) == -4
    assert floor_div(-8, 2) == -4
    assert (-1) >> 16 == -1

    # normalizer: perfect match saturates, anti-match reaches the floor
    ramp = list(range(256))
    sp = sum(ramp)
    spp = sum(p * p for p in ramp)
    assert normalize(sp, sp, spp, spp, spp)[0] == 32767
    inverse = [255 - p for p in ramp]
    spq = sum(p * q for p, q in zip(ramp, inverse))
    assert normalize(sp, sum(inverse), spp, sum(q * q for q in inverse), spq)[0] == -32768
    assert normalize(256 * 7, 256 * 9, 256 * 49, 256 * 81, 256 * 63)[0] == 0

    # normalizer floor on a negative quotient: 2^15 * -1 / 3
    assert floor_div((1 << 15) * -1, 3) == -10923

    # decay: base 100, slope -512 at frac 256 gives 100 - 256, saturated to 0
    table = [0] * 64
    table[0] = ((-512 & 0xFFFF) << 16) | 100
    assert decay_lookup(table, 256) == 0
    table[1] = (3 << 16) | 1000
    assert decay_lookup(table, 512 + 171) == 1000 + 1
    assert decay_lookup(table, -5) == 100

    # CORDIC of 0 and of +-0.5 rad
    assert cordic(0) == (65536, 2)
    assert cordic(32768) == (57513, 31419)
    assert cordic(-32768) == (57512, -31420)
    for theta in range(-THETA_LIMIT, THETA_LIMIT + 1, 512):
        c, s = cordic(theta)
        assert abs(c - math.cos(theta / 65536) * 65536) < 16
        assert abs(s - math.sin(theta / 65536) * 65536) < 16

    # running average, count below 15 and at 15
    assert running_average((10 << 4) | 1, 11) == (11 << 4) | 2
    assert running_average((1600 << 4) | 15, 1608) == (1601 << 4) | 15
    assert running_average((1600 << 4) | 15, 1607) == (1600 << 4) | 15
    assert running_average(0, 4080) == (4080 << 4) | 1

    # bilinear weights sum to 256
    frame = np.full((LINES, SAMPLES), 255, dtype=np.int64)
    assert bilinear(frame, 7 * 16 + 5, 9 * 16 + 11) == 255 * 16

    # descriptor order for five tiles
    assert descriptor_order(5) == [('read', 0), ('read', 1), ('write', 0), ('read', 2),
                                   ('write', 1), ('read', 3), ('write', 2), ('read', 4),
                                   ('write', 3), ('write', 4)]
    assert descriptor(0x12_3456_7800, 3, 2, 1, True) == (
        (1 << 63) | (1 << 48) | (2 << 40) | (0x12_3456_7800 + 5 * 2048))

    # beats and banks round trip
    rng = np.random.default_rng(1)
    frame = rng.integers(0, 256, size=(LINES, SAMPLES))
    beats = frame_to_beats(frame)
    assert beats[0][:2] == (0, 1) and beats[-1][:2] == (1, 0)
    assert (beats_to_frame([b[2] for b in beats]) == frame).all()
    assert (banks_to_frame(frame_to_banks(frame)) == frame).all()
    assert bank_location(3, 131) == (3, 6, 1)

    print('selftest passed')


def main():
    parser = argparse.ArgumentParser(description='efov reference model')
    parser.add_argument('--selftest', action='store_true', help='run the self-test')
    args = parser.parse_args()
    if args.selftest:
        selftest()
        return 0
    parser.print_help()
    return 1


if __name__ == '__main__':
    sys.exit(main())
