#!/usr/bin/env python3
# ============================================================================
# efov_math_ref.py
# Math unit reference model and test vectors
# ============================================================================
# Usage: efov_math_ref.py FOLDER [SEED]

import math
import random
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def clamp(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Normalizer
# ----------------------------------------------------------------------------


def normalize(sp, sq, spp, sqq, spq):
    num = 256 * spq - sp * sq
    var_p = 256 * spp - sp * sp
    var_q = 256 * sqq - sq * sq
    assert 0 <= var_p < 1 << 30 and 0 <= var_q < 1 << 30
    if var_p == 0 or var_q == 0:
        return 1, 0
    root = math.isqrt(var_p * var_q)
    assert abs(num) <= root
    return 0, clamp((num << 15) // root, -32768, 32767)


def patch_sums(p, q):
    return (sum(p), sum(q), sum(a * a for a in p), sum(b * b for b in q),
            sum(a * b for a, b in zip(p, q)))


# ----------------------------------------------------------------------------
# Decay lookup
# ----------------------------------------------------------------------------


def decay(table, coef):
    rho = max(coef, 0)
    entry = table[rho >> 9]
    slope = signed(entry >> 16, 16)
    base = entry & 0xFFFF
    return clamp(base + (slope * (rho & 511)) // 512, 0, 65535)


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

ATAN = [round(math.atan(2.0 ** -i) * 65536) for i in range(16)]


def cordic(theta):
    x, y, z = 39797, 0, theta
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        assert fits(x, 18) and fits(y, 18) and fits(z, 19)
    return x, y


# ----------------------------------------------------------------------------
# Pose
# ----------------------------------------------------------------------------


class Pose:
    def __init__(self):
        self.x = 0
        self.y = 0
        self.theta = 0
        self.fit_count = 0
        self.elev_sum = 0
        self.warp = (0, 0, 0, 0)

    def write(self, mask, data):
        if mask & 1:
            self.x = signed(data, 32)
        if mask & 2:
            self.y = signed(data, 32)
        if mask & 4:
            self.theta = clamp(signed(data, 32), -32768, 32768)

    def warp_constants(self):
        cos, sin = cordic(self.theta)
        ku = (cos * self.x + sin * self.y) >> 16
        kv = (cos * self.y - sin * self.x) >> 16
        assert fits(ku, 34) and fits(kv, 34)
        self.warp = (cos, sin, ku, kv)

    def frame(self, records, min_coef, table, fit_en):
        """records: (patch, dy, dx, flat, coef). Returns fit_short."""
        short = 0
        if fit_en:
            used = [r for r in records if not r[3] and r[4] >= min_coef]
            n = len(used)
            self.fit_count = n
            self.elev_sum = sum(decay(table, r[4]) for r in used)
            if n < 3:
                short = 1
            else:
                self.fit(used)
        self.warp_constants()
        return short

    def fit(self, used):
        n = len(used)
        su = sv = sdu = sdv = a = b = 0
        for patch, dy, dx, _, _ in used:
            u = 26 * (patch // 8) + 37
            v = 64 * (patch % 8) + 31
            su += u
            sv += v
            sdu += dy
            sdv += dx
            a += u * dx - v * dy
            b += u * u + v * v
        num_w = n * a - (su * sdv - sv * sdu)
        den_w = n * b - (su * su + sv * sv)
        assert den_w > 0 and den_w < 1 << 32 and fits(num_w, 28)
        w = (num_w << 17) // den_w
        d0u = ((sdu << 17) + w * sv) // (2 * n)
        d0v = ((sdv << 17) - w * su) // (2 * n)
        assert fits(w, 20) and fits(d0u, 34) and fits(d0v, 34)
        cos, sin = cordic(self.theta)
        self.x = signed(self.x - ((cos * d0u - sin * d0v) >> 16), 32)
        self.y = signed(self.y - ((sin * d0u + cos * d0v) >> 16), 32)
        self.theta = clamp(self.theta - w, -32768, 32768)


# ----------------------------------------------------------------------------
# Normalizer vectors
# ----------------------------------------------------------------------------


def pixel_pairs(rng):
    flat = [rng.randrange(256)] * 256
    ramp = [(k * 255) // 255 for k in range(256)]
    extreme = [255 * (k & 1) for k in range(256)]
    yield "both flat", flat, [rng.randrange(256)] * 256
    yield "flat p", flat, [rng.randrange(256) for _ in range(256)]
    yield "flat q", [rng.randrange(256) for _ in range(256)], flat
    yield "zero patch", [0] * 256, [0] * 256
    yield "identical", ramp, ramp
    yield "inverted", ramp, [255 - v for v in ramp]
    yield "maximum variance", extreme, extreme
    yield "maximum variance inverted", extreme, [255 - v for v in extreme]
    yield "single pixel", [0] * 255 + [255], [0] * 255 + [255]
    yield "single pixel apart", [0] * 255 + [255], [255] + [0] * 255
    for _ in range(200):
        p = [rng.randrange(256) for _ in range(256)]
        yield "identical random", p, list(p)
        yield "inverted random", p, [255 - v for v in p]
    for _ in range(3000):
        kind = rng.randrange(5)
        p = [rng.randrange(256) for _ in range(256)]
        if kind == 0:
            q = [rng.randrange(256) for _ in range(256)]
        elif kind == 1:
            noise = rng.randrange(1, 64)
            q = [clamp(v + rng.randrange(-noise, noise + 1), 0, 255) for v in p]
        elif kind == 2:
            noise = rng.randrange(1, 64)
            q = [clamp(255 - v + rng.randrange(-noise, noise + 1), 0, 255) for v in p]
        elif kind == 3:
            low, high = sorted(rng.sample(range(256), 2))
            p = [rng.choice((low, high)) for _ in range(256)]
            q = [rng.choice((low, high)) for _ in range(256)]
        else:
            p = [rng.randrange(2) for _ in range(256)]
            q = [v ^ (rng.randrange(16) == 0) for v in p]
        yield "random", p, q


def normalizer_vectors(rng, folder):
    inputs = []
    outputs = []
    for index, (_, p, q) in enumerate(pixel_pairs(rng)):
        sp, sq, spp, sqq, spq = patch_sums(p, q)
        flat, coef = normalize(sp, sq, spp, sqq, spq)
        patch = index & 63
        dy = rng.randrange(-8, 8)
        dx = rng.randrange(-8, 8)
        gap = rng.choice((0, 0, 0, 1, 3))
        word = gap
        for value, bits in ((patch, 6), (dy & 31, 5), (dx & 31, 5), (sp, 16),
                            (sq, 16), (spp, 24), (sqq, 24), (spq, 24)):
            word = (word << bits) | value
        inputs.append(f"{word:031x}")
        outputs.append(f"{(patch << 27) | ((dy & 31) << 22) | ((dx & 31) << 17) | (flat << 16) | (coef & 0xFFFF):09x}")
    inputs.append("f" * 31)
    (folder / "normalizer_in.hex").write_text("\n".join(inputs) + "\n")
    (folder / "normalizer_out.hex").write_text("\n".join(outputs) + "\n")
    return len(inputs)


# ----------------------------------------------------------------------------
# CORDIC vectors
# ----------------------------------------------------------------------------


def cordic_vectors(folder):
    lines = []
    for theta in range(-32768, 32769):
        cos, sin = cordic(theta)
        lines.append(f"{((cos & 0x3FFFF) << 18) | (sin & 0x3FFFF):09x}")
    (folder / "cordic_out.hex").write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Pose vectors
# ----------------------------------------------------------------------------

# Command words: [99:96] opcode, fields below.
OP_TABLE, OP_POSE, OP_MIN, OP_RECORD, OP_GO, OP_CHECK, OP_END = 1, 2, 3, 4, 5, 6, 7


def command(op, value):
    return f"{(op << 96) | value:025x}"


def pose_vectors(rng, folder):
    model = Pose()
    table = [0] * 64
    min_coef = 0
    commands = []
    expects = []

    def expect(short):
        cos, sin, ku, kv = model.warp
        value = short
        for field, bits in ((model.fit_count, 7), (model.elev_sum, 22), (model.x, 32),
                            (model.y, 32), (model.theta, 32), (cos, 18), (sin, 18),
                            (ku, 34), (kv, 34)):
            value = (value << bits) | (field & ((1 << bits) - 1))
        expects.append(f"{value:058x}")

    def load_table(kind):
        for index in range(64):
            if kind == "linear":
                entry = ((rng.randrange(-2048, 2048) & 0xFFFF) << 16) | rng.randrange(65536)
            elif kind == "extreme":
                entry = (rng.choice((0x8000, 0x7FFF, 0xFFFF, 1)) << 16) | rng.choice((0, 1, 65534, 65535))
            else:
                entry = rng.getrandbits(32)
            table[index] = entry
            commands.append(command(OP_TABLE, (index << 32) | entry))

    def write_pose(mask, data):
        model.write(mask, data)
        commands.append(command(OP_POSE, (mask << 32) | (data & 0xFFFFFFFF)))
        commands.append(command(OP_CHECK, 0))
        expect(0)

    def set_min(value):
        nonlocal min_coef
        min_coef = value
        commands.append(command(OP_MIN, value & 0xFFFF))

    def send(records, partial=None):
        for patch, dy, dx, flat, coef in (partial or []) + records:
            gap = rng.choice((0, 0, 0, 1, 2, 5))
            value = (gap << 40) | (patch << 32) | ((dy & 31) << 24) | ((dx & 31) << 16) | (coef & 0xFFFF)
            value |= flat << 48
            commands.append(command(OP_RECORD, value))

    def frame(records, fit_en=1, partial=None, go_delay=None):
        if fit_en:
            send(records, partial)
        delay = rng.choice((0, 0, 3, 40)) if go_delay is None else go_delay
        commands.append(command(OP_GO, (fit_en << 16) | delay))
        expect(model.frame(records, min_coef, table, fit_en))

    def random_records(flat_share=0.1, motion=None, spread=None):
        records = []
        angle = rng.uniform(-0.02, 0.02) if motion is None else motion
        shift_u = rng.uniform(-5, 5)
        shift_v = rng.uniform(-5, 5)
        for patch in range(64):
            u = 13 * (patch // 8) + 18.5
            v = 32 * (patch % 8) + 15.5
            du = shift_u - angle * v
            dv = shift_v + angle * u
            if spread is None:
                dy = clamp(round(du + rng.gauss(0, 0.7)), -8, 7)
                dx = clamp(round(dv + rng.gauss(0, 0.7)), -8, 7)
            else:
                dy = rng.randrange(-spread, spread)
                dx = rng.randrange(-spread, spread)
            flat = int(rng.random() < flat_share)
            coef = 0 if flat else rng.randrange(-32768, 32768)
            records.append((patch, dy, dx, flat, coef))
        return records

    # Reset state, then a first frame at the reset pose
    commands.append(command(OP_CHECK, 0))
    expect(0)
    frame([], fit_en=0)

    # Decay table and pose registers
    load_table("linear")
    write_pose(1, rng.getrandbits(32))
    write_pose(2, rng.getrandbits(32))
    for value in (40000, -40000, 32768, -32768, 32769, -32769, 0x7FFFFFFF, -0x80000000, 1234):
        write_pose(4, value & 0xFFFFFFFF)
    write_pose(7, 0)

    # Ordinary frames
    set_min(-32768)
    for _ in range(6):
        frame(random_records())
    set_min(8000)
    for _ in range(6):
        frame(random_records(flat_share=0.2))

    # Few patches: short fits and the three-patch edge
    for keep in (0, 1, 2, 3, 4):
        records = random_records(flat_share=0.0)
        chosen = set(rng.sample(range(64), keep))
        records = [(p, dy, dx, 0, 20000 if p in chosen else -5) for p, dy, dx, _, _ in records]
        set_min(10)
        frame(records)
    records = [(p, dy, dx, 1, 32767) for p, dy, dx, _, _ in random_records()]
    frame(records)

    # Decay saturation and table extremes
    load_table("extreme")
    set_min(-32768)
    for _ in range(3):
        frame(random_records(flat_share=0.05))
    load_table("random")
    frame(random_records())

    # Aborted frame: a partial record set before the next frame opens
    partial = random_records()[:rng.randrange(5, 60)]
    frame(random_records(), partial=partial)

    # Large and extreme motion, angle clamps and pose wrap
    for angle in (0.4, -0.4, 0.6, -0.6):
        frame(random_records(motion=angle, flat_share=0.0))
    write_pose(1, 0x7FFF0000)
    write_pose(2, 0x80010000)
    for _ in range(4):
        frame(random_records(spread=8))
    set_min(-32768)
    extreme = [(p, 7 if p % 2 else -8, -8 if p % 3 else 7, 0, 0) for p in range(64)]
    frame(extreme)
    column = [(p, (7 if p // 8 > 3 else -8) if p % 8 == 0 else 0, 0, int(p % 8 != 0), 0) for p in range(64)]
    frame(column)
    for start, angle in ((32700, 0.03), (32700, -0.03), (-32700, 0.03), (-32700, -0.03)):
        write_pose(4, start & 0xFFFFFFFF)
        frame(random_records(motion=angle, flat_share=0.0))
        frame(random_records(motion=angle, flat_share=0.0))
    for _ in range(3):
        frame(random_records(), fit_en=0)
    for _ in range(8):
        set_min(rng.randrange(-32768, 32768))
        frame(random_records(flat_share=rng.random() * 0.5, spread=rng.choice((None, 8))))

    commands.append(command(OP_END, 0))
    (folder / "pose_cmd.hex").write_text("\n".join(commands) + "\n")
    (folder / "pose_expect.hex").write_text("\n".join(expects) + "\n")
    return len(expects)


def main():
    folder = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed)
    records = normalizer_vectors(rng, folder)
    cordic_vectors(folder)
    checks = pose_vectors(rng, folder)
    print(f"seed {seed}: {records} normalizer records, 65537 angles, {checks} pose checks")


if __name__ == "__main__":
    main()
