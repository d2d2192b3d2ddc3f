#!/usr/bin/env python3
import math
import random
import sys

# SIZES
TILES = 16
LANES = 2
MAX_PARTICLES = 4096
MAX_WAVEVECTORS = 256
AMPLITUDE = (1 << 17) - 1
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
QUARTER = 1 << 22
OFFSET_MASK = QUARTER - 1

# Stated widths: (bits, signed)
WIDTHS = {
    "coordinate": (24, False),
    "charge": (16, True),
    "index": (6, True),
    "coefficient": (16, True),
    "phase": (24, False),
    "slope": (12, False),
    "magnitude": (17, False),
    "sincos": (18, True),
    "charge_product": (34, True),
    "accumulator": (46, True),
    "rounded": (32, True),
    "scaled_product": (46, True),
    "scaled": (24, True),
    "difference": (42, True),
    "truncated": (37, True),
    "term": (43, True),
    "tile_sum": (43 + max(1, (LANES - 1).bit_length()), True),
    "total_sum": (48, True),
    "force": (32, True),
}

# Width observer, off unless the self-check installs one
observer = None


def claim(name, value):
    if observer is not None:
        observer(name, value)
    return value


def fits(value, bits, signed):
    if signed:
        return -(1 << (bits - 1)) <= value < (1 << (bits - 1))
    return 0 <= value < (1 << bits)


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# SINE TABLE
def sine_table():
    table = [math.floor(AMPLITUDE * math.sin(math.pi * i / 128) + 0.5) for i in range(64)]
    table.append(AMPLITUDE)
    return table


TABLE = sine_table()


def wave(p):
    quadrant = p >> 22
    offset = p & OFFSET_MASK
    mirrored = OFFSET_MASK - offset if quadrant & 1 else offset
    i = mirrored >> 16
    fraction = mirrored & 0xFFFF
    slope = claim("slope", TABLE[i + 1] - TABLE[i])
    magnitude = claim("magnitude", TABLE[i] + ((slope * fraction) >> 16))
    return claim("sincos", -magnitude if quadrant & 2 else magnitude)


def sin_cos(theta):
    return wave(theta), wave((theta + QUARTER) & PHASE_MASK)


# PHASE
def phase(kx, ky, kz, x, y, z):
    total = ((kx * x) & PHASE_MASK) + ((ky * y) & PHASE_MASK) + ((kz * z) & PHASE_MASK)
    return claim("phase", total & PHASE_MASK)


# TURNAROUND
def round_sf(accumulator):
    return claim("rounded", (accumulator + (1 << 13)) >> 14)


def scale(rounded, g):
    return claim("scaled", claim("scaled_product", rounded * g) >> 22)


# PASS TWO
def lane_terms(sin, cos, re_scaled, im_scaled, kx, ky, kz):
    d = claim("difference", sin * re_scaled - cos * im_scaled)
    t = claim("truncated", d >> 5)
    return claim("term", t * kx), claim("term", t * ky), claim("term", t * kz)


def charge_multiply(total, q):
    return claim("force", (total * q) >> 31)


# WORDS
def particle_word(x, y, z, q, ident):
    return (to_unsigned(ident, 16) << 88) | (to_unsigned(q, 16) << 72) | (z << 48) | (y << 24) | x


def split_particle(word):
    x = word & PHASE_MASK
    y = (word >> 24) & PHASE_MASK
    z = (word >> 48) & PHASE_MASK
    q = to_signed(word >> 72, 16)
    ident = (word >> 88) & 0xFFFF
    return x, y, z, q, ident


def coef_word(kx, ky, kz, g):
    return (to_unsigned(g, 16) << 18) | (to_unsigned(kz, 6) << 12) | (to_unsigned(ky, 6) << 6) | to_unsigned(kx, 6)


def split_coef(word):
    return (to_signed(word, 6), to_signed(word >> 6, 6), to_signed(word >> 12, 6), to_signed(word >> 18, 16))


def sf_word(re, im):
    return (to_unsigned(im, 32) << 32) | to_unsigned(re, 32)


def force_word(ident, fx, fy, fz):
    return (to_unsigned(fz, 32) << 80) | (to_unsigned(fy, 32) << 48) | (to_unsigned(fx, 32) << 16) | ident


# RUN
def batch_count(k, lanes=LANES):
    slots = TILES * lanes
    return (k + slots - 1) // slots


def run(particles, coefs, n, k, lanes=LANES):
    """Returns ({entry: (re, im)} for entries below k, [(id, fx, fy, fz)] in port order)."""
    if not 1 <= n <= MAX_PARTICLES or not 1 <= k <= MAX_WAVEVECTORS:
        raise ValueError("N or K out of range")
    slots = TILES * lanes
    fields = [split_particle(word) for word in particles[:n]]
    for x, y, z, q, _ in fields:
        claim("coordinate", x)
        claim("coordinate", y)
        claim("coordinate", z)
        claim("charge", q)
    structure = {}
    forces = []
    for batch in range(batch_count(k, lanes)):

        # index load
        lane_index = []
        for slot in range(slots):
            entry = batch * slots + slot
            if entry < k:
                kx, ky, kz, g = split_coef(coefs[entry])
                claim("index", kx)
                claim("index", ky)
                claim("index", kz)
                claim("coefficient", g)
                lane_index.append((kx, ky, kz, g))
            else:
                lane_index.append((0, 0, 0, 0))

        # pass one
        waves = []
        factors = []
        for slot, (kx, ky, kz, g) in enumerate(lane_index):
            re_acc = 0
            im_acc = 0
            lane_waves = []
            for x, y, z, q, _ in fields:
                sin, cos = sin_cos(phase(kx, ky, kz, x, y, z))
                lane_waves.append((sin, cos))
                re_acc = claim("accumulator", re_acc + claim("charge_product", cos * q))
                im_acc = claim("accumulator", im_acc + claim("charge_product", sin * q))
            waves.append(lane_waves)

            # readback, rounding and scaling
            re_round = round_sf(re_acc)
            im_round = round_sf(im_acc)
            entry = batch * slots + slot
            if entry < k:
                structure[entry] = (re_round, im_round)
                factors.append((scale(re_round, g), scale(im_round, g)))
            else:
                factors.append((0, 0))

        # pass two
        for j, (_, _, _, q, ident) in enumerate(fields):
            total = [0, 0, 0]
            for tile in range(TILES):
                tile_sum = [0, 0, 0]
                for lane in range(lanes):
                    slot = tile * lanes + lane
                    kx, ky, kz, _ = lane_index[slot]
                    sin, cos = waves[slot][j]
                    re_scaled, im_scaled = factors[slot]
                    terms = lane_terms(sin, cos, re_scaled, im_scaled, kx, ky, kz)
                    for axis in range(3):
                        tile_sum[axis] = claim("tile_sum", tile_sum[axis] + terms[axis])
                for axis in range(3):
                    total[axis] = claim("total_sum", total[axis] + tile_sum[axis])
            fx, fy, fz = (charge_multiply(total[axis], q) for axis in range(3))
            forces.append((ident, fx, fy, fz))
    return structure, forces


def run_words(particles, coefs, n, k, lanes=LANES):
    """Returns the SF window words {im, re} of entries below k and the force records as port words."""
    structure, forces = run(particles, coefs, n, k, lanes)
    return [sf_word(*structure[e]) for e in range(k)], [force_word(*record) for record in forces]


# SELF-CHECK OF WIDTHS
class WidthRecord:
    def __init__(self):
        self.low = {}
        self.high = {}
        self.failures = []

    def __call__(self, name, value):
        bits, signed = WIDTHS[name]
        if value < self.low.get(name, value + 1):
            self.low[name] = value
        if value > self.high.get(name, value - 1):
            self.high[name] = value
        if not fits(value, bits, signed) and len(self.failures) < 20:
            self.failures.append("%s = %d does not fit %s%d" % (name, value, "s" if signed else "u", bits))


def random_particles(rng, n, extreme=False):
    words = []
    for j in range(n):
        if extreme:
            x, y, z = (rng.choice((0, 1, QUARTER - 1, QUARTER, PHASE_MASK)) for _ in range(3))
            q = rng.choice((-32768, 32767))
        else:
            x, y, z = (rng.getrandbits(24) for _ in range(3))
            q = to_signed(rng.getrandbits(16), 16)
        words.append(particle_word(x, y, z, q, j & 0xFFFF))
    return words


def random_coefs(rng, k, extreme=False):
    words = []
    for _ in range(k):
        if extreme:
            kx, ky, kz = (rng.choice((-32, -1, 0, 1, 31)) for _ in range(3))
            g = rng.choice((-32768, 32767))
        else:
            kx, ky, kz = (rng.randint(-32, 31) for _ in range(3))
            g = rng.randint(-32768, 32767)
        words.append(coef_word(kx, ky, kz, g))
    return words


def check_table(record):
    problems = []
    for i in range(64):
        exact = AMPLITUDE * math.sin(math.pi * i / 128)
        if abs(exact - math.floor(exact) - 0.5) < 1e-6:
            problems.append("table entry %d is too close to a rounding tie" % i)
    for i in range(64):
        if TABLE[i + 1] < TABLE[i]:
            problems.append("table is not monotonic at %d" % i)
        record("slope", TABLE[i + 1] - TABLE[i])
    if max(TABLE[i + 1] - TABLE[i] for i in range(64)) != 3217:
        problems.append("largest table step is not 3217")
    if wave(QUARTER) != AMPLITUDE - 1:
        problems.append("cos 0 does not read A - 1")
    return problems


def check_corners():
    # Every step is a sum or product of its inputs, so its extremes lie at the corners of their ranges.
    sincos = (-(AMPLITUDE - 1), AMPLITUDE - 1, -AMPLITUDE, AMPLITUDE)
    charges = (-32768, 32767)
    coefficient = (-32768, 32767)
    indices = (-32, 31)
    accumulators = (MAX_PARTICLES * -32768 * AMPLITUDE, MAX_PARTICLES * 32768 * AMPLITUDE)
    for acc in accumulators:
        rounded = round_sf(acc)
        for g in coefficient:
            scale(rounded, g)
    scaled_range = (-(1 << 23), (1 << 23) - 1)
    for sin in sincos:
        for cos in sincos:
            for re_scaled in scaled_range:
                for im_scaled in scaled_range:
                    for kx in indices:
                        terms = lane_terms(sin, cos, re_scaled, im_scaled, kx, kx, kx)
                        tile_sum = claim("tile_sum", terms[0] * LANES)
                        total = claim("total_sum", tile_sum * TILES)
                        for q in charges:
                            charge_multiply(total, q)


def self_check(seed=1, quick=False):
    global observer
    record = WidthRecord()
    observer = record
    problems = check_table(record)
    for p in range(1 << 12):
        wave(p << 12 | (p & 0xFFF))
    for p in (0, 1, QUARTER - 1, QUARTER, QUARTER + 1, 2 * QUARTER, 3 * QUARTER, PHASE_MASK):
        sin_cos(p)
    check_corners()
    rng = random.Random(seed)
    for trial in range(2 if quick else 6):
        n = rng.randint(1, 40)
        k = rng.randint(1, 80)
        run(random_particles(rng, n, trial % 2 == 1), random_coefs(rng, k, trial % 2 == 1), n, k)

    # Identical particles at phase zero drive the pass-one sums to their limit.
    for q in (-32768, 32767):
        same = [particle_word(0, 0, 0, q, 0)] * MAX_PARTICLES
        coefs = [coef_word(-32, -32, -32, -32768), coef_word(31, 31, 31, 32767)] * (TILES * LANES // 2)
        run(same, coefs, MAX_PARTICLES if not quick else 256, TILES * LANES)
    observer = None
    for name in sorted(WIDTHS):
        bits, signed = WIDTHS[name]
        if name in record.low:
            print("%-15s %s%-2d  %16d .. %d" % (name, "s" if signed else "u", bits, record.low[name], record.high[name]))
        else:
            problems.append("%s was never exercised" % name)
    problems.extend(record.failures)
    return problems


if __name__ == "__main__":
    failures = self_check(quick="--quick" in sys.argv)
    for line in failures:
        print("WIDTH FAIL", line)
    print("model width check", "failed" if failures else "passed")
    sys.exit(1 if failures else 0)
