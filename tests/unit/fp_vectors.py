#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fp_vectors.py
# Expected values for the FP32 unit testbenches
# ----------------------------------------------------------------------------

import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import numpy  # noqa: E402

import agadir_model as model  # noqa: E402
import fp32  # noqa: E402
import gen_cases  # noqa: E402

MASK40 = (1 << 40) - 1


# ----------------------------------------------------------------------------
# Extra FMA corners
# ----------------------------------------------------------------------------

def fma_corner(rng):
    """Operands aimed at the alignment window, the sticky path and the flush limits."""
    kind = rng.randrange(6)
    a = fp32.random_normal(rng, 100, 154)
    b = fp32.random_normal(rng, 100, 154)
    product_exponent = fp32.exponent_of(a) + fp32.exponent_of(b) - 127
    if kind == 0:
        # addend anywhere from far below to far above the product
        c_exponent = min(254, max(1, product_exponent + rng.randint(-80, 80)))
        c = (rng.getrandbits(1) << 31) | (c_exponent << 23) | rng.getrandbits(23)
    elif kind == 1:
        # subtraction near the window edges
        c_exponent = min(254, max(1, product_exponent + rng.choice([-26, -25, -24, -23, -2, -1, 0, 1, 2, 24, 25, 26, 27])))
        c = ((fp32.sign_of(a) ^ fp32.sign_of(b) ^ 1) << 31) | (c_exponent << 23) | rng.getrandbits(23)
    elif kind == 2:
        # addend a power of two just above a tiny product of the other sign
        c_exponent = min(254, max(1, product_exponent + rng.randint(20, 30)))
        c = ((fp32.sign_of(a) ^ fp32.sign_of(b) ^ 1) << 31) | (c_exponent << 23)
    elif kind == 3:
        # result near the overflow threshold
        a = fp32.random_normal(rng, 180, 200)
        b = (rng.getrandbits(1) << 31) | ((381 - fp32.exponent_of(a) + rng.randint(-1, 0)) << 23) | rng.getrandbits(23)
        c = fp32.random_normal(rng, 250, 254)
    elif kind == 4:
        # result near 2^-126 after cancellation
        a = fp32.random_normal(rng, 60, 66)
        b = (rng.getrandbits(1) << 31) | ((127 + 1 - fp32.exponent_of(a) + rng.randint(0, 2)) << 23) | rng.getrandbits(23)
        c = fp32.neg(fp32.mul(a, b))
        c = (c + rng.randint(-40, 40)) & fp32.MASK32
    else:
        # exact products of short integers against close addends
        x = fp32.from_int(rng.randint(-4095, 4095))
        y = fp32.from_int(rng.randint(-4095, 4095))
        a, b = x, y
        c = fp32.from_int(rng.randint(-(1 << 24), 1 << 24))
    return a, b, c


def write_fma(count, seed, path):
    rng = random.Random(seed)
    with open(path, "w") as out:
        for _ in range(count):
            a, b, c = fma_corner(rng)
            out.write("%08x %08x %08x %08x\n" % (a, b, c, fp32.fma(a, b, c)))


# ----------------------------------------------------------------------------
# Refit: solve and select commands
# ----------------------------------------------------------------------------

def solve_line(delays, correlations, gains):
    n = len(delays)
    fields = ["0", "%x" % n]
    fields += ["%02x" % (delays[p] if p < n else 0) for p in range(4)]
    for p in range(4):
        corr_i, corr_q = correlations[p] if p < n else (0, 0)
        fields += ["%010x" % (corr_i & MASK40), "%010x" % (corr_q & MASK40)]
    for p in range(4):
        gain = gains[p] if p < n else (0, 0)
        fields += ["%08x" % gain[0], "%08x" % gain[1]]
    fixed = [model.gain_fixed(gains[p]) if p < n else (0, 0) for p in range(4)]
    fields += ["%04x" % (fixed[p][0] & 0xFFFF) for p in range(4)]
    fields += ["%04x" % (fixed[p][1] & 0xFFFF) for p in range(4)]
    return " ".join(fields)


def select_line(delays, gains, ratio):
    first = model.first_path(delays, gains, ratio)
    return "1 %08x %x %08x %08x" % (ratio, first, gains[first][0], gains[first][1])


def station_commands(delays, correlation_sets, ratio):
    """Solves for n = 1..len(delays) and one select, from correlations per iteration."""
    lines = []
    gains = []
    for n in range(1, len(delays) + 1):
        gains = model.refit(delays[:n], correlation_sets[n - 1], gains)
        lines.append(solve_line(delays[:n], correlation_sets[n - 1], gains))
    lines.append(select_line(delays, gains, ratio))
    return lines


def scene_station(rng):
    """Paths extracted from a synthetic channel, as the engine would see them."""
    count = rng.randint(1, 4)
    paths = []
    for index in range(count):
        amplitude = rng.uniform(0.05, 0.6)
        paths.append((amplitude, rng.random(), rng.uniform(0.0, 63.0)))
    samples = gen_cases.channel(paths, rng.random(), rng.choice([0.0, 0.002, 0.02]), rng)
    original_i = numpy.asarray(samples[0], dtype=numpy.int64)
    original_q = numpy.asarray(samples[1], dtype=numpy.int64)
    residual_i, residual_q = original_i, original_q
    delays = []
    correlation_sets = []
    gains = []
    for iteration in range(4):
        if iteration:
            fixed = [model.gain_fixed(g) for g in gains]
            residual_i, residual_q = model.update_residual(original_i, original_q, delays, fixed)
        corr_i, corr_q = model.sweep(residual_i, residual_q)
        metrics = [model.path_metric(corr_i[d], corr_q[d]) for d in range(64)]
        best = model.pick(metrics, delays)
        if metrics[best] < 0x100 and delays:
            break
        delays.append(best)
        correlation_sets.append([(corr_i[d], corr_q[d]) for d in delays])
        gains = model.refit(delays, correlation_sets[-1], gains)
    return delays, correlation_sets


def random_correlation(rng):
    width = rng.choice([0, 1, 8, 20, 30, 36, 39, 40, 40])
    value = rng.getrandbits(width) if width else 0
    if rng.random() < 0.5:
        value = -value
    if rng.random() < 0.02:
        value = rng.choice([-(1 << 39), (1 << 39) - 1])
    return value


def random_station(rng):
    n = rng.randint(1, 4)
    if rng.random() < 0.3:
        start = rng.randint(0, 60)
        delays = rng.sample(range(start, start + 4), n)
    else:
        delays = rng.sample(range(64), n)
    correlation_sets = [[(random_correlation(rng), random_correlation(rng)) for _ in range(m + 1)] for m in range(n)]
    return delays, correlation_sets


RATIOS = [0x3E800000, 0x3F800000, 0x00000000, 0x3F000000, 0x3DCCCCCD, 0x00800000, 0x3F7FFFFF]


def write_refit(count, seed, path):
    rng = random.Random(seed)
    with open(path, "w") as out:
        for index in range(count):
            if index % 2 == 0:
                delays, correlation_sets = scene_station(rng)
            else:
                delays, correlation_sets = random_station(rng)
            ratio = rng.choice(RATIOS) if rng.random() < 0.7 else rng.getrandbits(30)
            for line in station_commands(delays, correlation_sets, ratio):
                out.write(line + "\n")


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def random_gain_pair(rng):
    kind = rng.randrange(8)
    if kind == 0:
        exponent = rng.randint(100, 140)
        return ((rng.getrandbits(1) << 31) | (exponent << 23) | 0x7FFFFF,
                (rng.getrandbits(1) << 31) | (exponent << 23) | 0x7FFFFF)
    if kind == 1:
        special = [0x00000000, 0x80000000, 0x00400000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x3F800000, 0xBF800000]
        return rng.choice(special), rng.choice(special + [fp32.random_normal(rng)])
    if kind == 2:
        exponent = rng.randint(90, 130)
        return (fp32.random_normal(rng, exponent, exponent),
                fp32.random_normal(rng, max(1, exponent - rng.randint(20, 30)), max(1, exponent - 20)))
    if kind == 3:
        exponent = rng.randint(90, 130)
        return (fp32.random_normal(rng, max(1, exponent - rng.randint(20, 30)), max(1, exponent - 20)),
                fp32.random_normal(rng, exponent, exponent))
    if kind == 4:
        return fp32.random_normal(rng), fp32.random_normal(rng)
    exponent = rng.randint(100, 130)
    return (fp32.random_normal(rng, exponent - 2, exponent + 2), fp32.random_normal(rng, exponent - 2, exponent + 2))


def write_cordic(count, seed, path):
    rng = random.Random(seed)
    with open(path, "w") as out:
        for _ in range(count):
            gain_re, gain_im = random_gain_pair(rng)
            delay = rng.randrange(64)
            phase = model.referred_phase(model.cordic(gain_re, gain_im), delay)
            out.write("%08x %08x %02x %04x\n" % (gain_re, gain_im, delay, phase))


# ----------------------------------------------------------------------------
# Kalman: result stream and words
# ----------------------------------------------------------------------------

class Result:
    def __init__(self, npaths, delay, phase):
        self.npaths = npaths
        self.delay = delay
        self.phase = phase


def noise_value(rng):
    if rng.random() < 0.7:
        return rng.choice([0x3727C5AC, 0x358637BD, 0x3A83126F, 0x00800000, 0x3F800000])
    return model.clamp_noise(fp32.random_normal(rng, 90, 135) & 0x7FFFFFFF)


def write_kalman(occasions, seed, path, mode="random"):
    """Lines: R slot npaths delay phase | M ref q_phase q_rate r_meas | W word | X (reset)."""
    rng = random.Random(seed)
    steady = mode != "random"
    tracks = [model.Track() for _ in range(8)]
    phases = [rng.random() for _ in range(8)]
    rates = [rng.uniform(-0.45, 0.45) for _ in range(8)]
    ref = rng.randrange(8)
    if mode == "wrap":
        # 0.45 cycle per occasion against a still reference passes 2^16 cycles after 146,000 occasions
        rates[ref] = 0.0
        rates[(ref + 1) % 8] = 0.45
    settings = model.Settings()
    with open(path, "w") as out:
        for occasion in range(occasions):
            if mode == "random" and occasion and rng.random() < 0.02:
                tracks = [model.Track() for _ in range(8)]
                out.write("X\n")
            if not steady:
                if rng.random() < 0.05:
                    ref = rng.randrange(8)
                if rng.random() < 0.1:
                    settings.q_phase = noise_value(rng)
                    settings.q_rate = noise_value(rng)
                    settings.r_meas = noise_value(rng)
            settings.ref_slot = ref
            if steady:
                slots = [ref, (ref + 1) % 8]
            else:
                slots = [slot for slot in range(8) if rng.random() < 0.6]
                if rng.random() < 0.8 and ref not in slots:
                    slots.append(ref)
                if not slots:
                    slots = [rng.randrange(8)]
                rng.shuffle(slots)
            results = {}
            for slot in slots:
                phases[slot] += rates[slot]
                npaths = rng.choice([1, 1, 2, 3, 4]) if steady or rng.random() > 0.1 else 0
                cycle = phases[slot] if steady else phases[slot] + rng.gauss(0.0, 0.01)
                phase = int(round(cycle * 65536.0)) & 0xFFFF if npaths else 0
                delay = rng.randrange(64) if npaths else 0
                if not steady and npaths and rng.random() < 0.05:
                    phase = rng.getrandbits(16)
                results[slot] = Result(npaths, delay, phase)
                out.write("R %x %x %02x %04x\n" % (slot, npaths, delay, phase))
            out.write("M %x %08x %08x %08x\n" % (ref, settings.q_phase, settings.q_rate, settings.r_meas))
            for word in model.run_occasion(tracks, results, settings):
                out.write("W %016x\n" % word)


# ----------------------------------------------------------------------------
# Bad input: one expected value changed
# ----------------------------------------------------------------------------

# Field holding an expected value, by vector kind: (line tag or None, field index)
EXPECTED_FIELD = {"fma": (None, 3), "cordic": (None, 3), "refit": ("0", 14), "kalman": ("W", 1)}


def corrupt(kind, source, target):
    """Copies a vector file with the lowest bit of its last expected value inverted."""
    tag, position = EXPECTED_FIELD[kind]
    lines = open(source).read().splitlines()
    candidates = [index for index, line in enumerate(lines) if tag is None or line.split()[0] == tag]
    index = candidates[-1]
    fields = lines[index].split()
    width = len(fields[position])
    fields[position] = "%0*x" % (width, int(fields[position], 16) ^ 1)
    lines[index] = " ".join(fields)
    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv):
    if len(argv) == 5 and argv[1] == "corrupt":
        corrupt(argv[2], argv[3], argv[4])
        return 0
    if len(argv) == 5 and argv[1] in ("fma", "refit", "cordic", "kalman", "kalman-steady", "kalman-wrap"):
        count, seed, path = int(argv[2]), int(argv[3]), argv[4]
        if argv[1] == "fma":
            write_fma(count, seed, path)
        elif argv[1] == "refit":
            write_refit(count, seed, path)
        elif argv[1] == "cordic":
            write_cordic(count, seed, path)
        else:
            write_kalman(count, seed, path, argv[1][7:] if argv[1] != "kalman" else "random")
        return 0
    print("usage: fp_vectors.py fma|refit|cordic|kalman|kalman-steady|kalman-wrap COUNT SEED OUT\n"
          "       fp_vectors.py corrupt fma|refit|cordic|kalman IN OUT", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
