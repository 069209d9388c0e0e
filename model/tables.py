# ----------------------------------------------------------------------------
# tables.py
# Constant tables: phasor, Gram kernel, reciprocal seed, arctangent
# ----------------------------------------------------------------------------

import math

import numpy


def float32_bits(value):
    return int(numpy.array(value, dtype=numpy.float64).astype(numpy.float32).view(numpy.uint32))


# ----------------------------------------------------------------------------
# Quarter-wave sine, 257 entries of 9 bits
# ----------------------------------------------------------------------------

QUARTER_WAVE = [min(511, int(math.floor(512.0 * math.sin(2.0 * math.pi * m / 1024.0) + 0.5)))
                for m in range(257)]


def phasor(m):
    """Q1.9 (cos, sin) of the angle 2*pi*m/1024."""
    m &= 1023
    quadrant = m >> 8
    i = m & 0xFF
    if quadrant == 0:
        return QUARTER_WAVE[256 - i], QUARTER_WAVE[i]
    if quadrant == 1:
        return -QUARTER_WAVE[i], QUARTER_WAVE[256 - i]
    if quadrant == 2:
        return -QUARTER_WAVE[256 - i], -QUARTER_WAVE[i]
    return QUARTER_WAVE[i], -QUARTER_WAVE[256 - i]


# ----------------------------------------------------------------------------
# Normalized Gram kernel Gn(m) = D(m)/256, m = -63..63
# ----------------------------------------------------------------------------

def gram_exact(m):
    """D(m)/256 in double precision from the closed form of the geometric sum."""
    if m == 0:
        return 1.0, 0.0
    if m % 4 == 0:
        # 256 terms span whole turns, so the sum is exactly zero
        return 0.0, 0.0
    magnitude = math.sin(math.pi * m / 4.0) / (256.0 * math.sin(math.pi * m / 1024.0))
    angle = math.pi * 255.0 * m / 1024.0
    return magnitude * math.cos(angle), magnitude * math.sin(angle)


GRAM = {m: tuple(float32_bits(part) for part in gram_exact(m)) for m in range(-63, 64)}


# ----------------------------------------------------------------------------
# Reciprocal seed, 16 entries indexed by the top fraction bits
# ----------------------------------------------------------------------------

RECIP_SEED = [float32_bits(2.0 / (1.0 + (i + 0.5) / 16.0)) for i in range(16)]


# ----------------------------------------------------------------------------
# CORDIC arctangent in units of 2^-20 cycle
# ----------------------------------------------------------------------------

ATAN = [int(math.floor(math.atan(2.0 ** -i) / (2.0 * math.pi) * (1 << 20) + 0.5)) for i in range(18)]
