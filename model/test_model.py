# ----------------------------------------------------------------------------
# test_model.py
# Checks of the reference model, run by pytest
# ----------------------------------------------------------------------------

import cmath
import math
import os
import random
import sys
from fractions import Fraction

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import agadir_model as model  # noqa: E402
import fp32  # noqa: E402
import tables  # noqa: E402


# ----------------------------------------------------------------------------
# FP32
# ----------------------------------------------------------------------------

def test_fma_matches_rational_arithmetic():
    rng = random.Random(5)
    for index in range(4000):
        a, b, c = fp32.corner_vector(rng) if index % 3 == 0 else fp32.random_vector(rng)
        assert fp32.fma(a, b, c) == fp32.fma_reference(a, b, c), "%08x %08x %08x" % (a, b, c)


def test_fma_signed_zero_and_flush():
    assert fp32.add(0x80000000, 0x80000000) == 0x80000000
    assert fp32.add(0x00000000, 0x80000000) == 0x00000000
    assert fp32.mul(0xBF800000, 0x00000000) == 0x00000000
    assert fp32.add(0x3F800000, 0xBF800000) == 0x00000000
    assert fp32.mul(0x1F800000, 0x9F800000) == 0x80000000
    assert fp32.fma(0x00400000, 0x7F000000, 0x00000000) == 0x00000000
    assert fp32.fma(0x7F800000, 0x00000000, 0x3F800000) == fp32.NAN
    assert fp32.add(0x7F7FFFFF, 0x7F7FFFFF) == fp32.POS_INF


def test_reciprocal_within_one_unit():
    rng = random.Random(6)
    for _ in range(500):
        a = fp32.random_normal(rng, 2, 250)
        exact = 1 / fp32.to_fraction(a)
        assert abs(fp32.to_fraction(fp32.recip(a)) - exact) <= abs(exact) / (1 << 23)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def test_table_spot_values():
    assert tables.QUARTER_WAVE[0] == 0
    assert tables.QUARTER_WAVE[256] == 511
    assert tables.QUARTER_WAVE[128] == 362
    assert tables.GRAM[0] == (0x3F800000, 0x00000000)
    assert tables.GRAM[4] == (0x00000000, 0x00000000)
    assert tables.ATAN[0] == 131072
    assert len(tables.ATAN) == 18
    for m in range(1, 64):
        re, im = tables.GRAM[m]
        assert tables.GRAM[-m] == (re, fp32.neg(im) if im else im)


def test_recip_seed_is_rounded_rational():
    for i, seed in enumerate(tables.RECIP_SEED):
        assert seed == fp32.from_fraction(Fraction(64, 33 + 2 * i))


# ----------------------------------------------------------------------------
# Station
# ----------------------------------------------------------------------------

def one_path(delay, phase, amplitude=0.5):
    values = [amplitude * cmath.exp(2j * math.pi * (phase - k * delay / 1024.0)) for k in range(256)]
    return [round(v.real * 32768) for v in values], [round(v.imag * 32768) for v in values]


def test_one_path_on_grid():
    samples_i, samples_q = one_path(23, 0.3)
    result = model.measure_station(3, samples_i, samples_q, model.Settings())
    assert result.npaths == 1
    assert result.delay == 23
    expected = round(((0.3 - 127.5 * 23 / 1024.0) % 1.0) * 65536) & 0xFFFF
    step = ((result.phase - expected + 32768) & 0xFFFF) - 32768
    assert abs(step) <= 4


def test_residual_update_clears_bits():
    # 0x1400 minus a path worth 0x0FF8 must store 0x0408, never 0x1408
    original_i = numpy.full(256, 0x1400, dtype=numpy.int64)
    original_q = numpy.zeros(256, dtype=numpy.int64)
    new_i, new_q = model.update_residual(original_i, original_q, [0], [(0x1000, 0)])
    assert int(new_i[0]) == 0x0408
    assert int(new_q[0]) == 0
    assert 0x1400 & ~int(new_i[0]) == 0x1000


def test_short_station_drops_its_successor():
    ingest = model.Ingest()
    for index in range(200):
        ingest.beat((index << 32) | (1 << 40))
    for index in range(256):
        ingest.beat((index << 32) | (2 << 40) | (int(index == 255) << 43) | (1 << 44))
    assert [event[0] for event in ingest.events] == ["marker"]
    assert ingest.errors == 1
