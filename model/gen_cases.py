#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Writes the testbench cases under tests/cases
# ----------------------------------------------------------------------------

import argparse
import cmath
import math
import os
import random
import sys

import numpy

import agadir_model as model
from agadir_model import (ADDR_CAPABILITY, ADDR_ID, ADDR_MAX_PATHS, ADDR_Q_PHASE, ADDR_Q_RATE, ADDR_R_MEAS,
                          ADDR_RATIO, ADDR_RECORD, ADDR_REF_SLOT, ADDR_THRESHOLD)

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")
RECORD_SETTLE = 2000


# ----------------------------------------------------------------------------
# Synthetic channels
# ----------------------------------------------------------------------------

def quantize(value):
    return max(-32768, min(32767, int(math.floor(value * 32768.0 + 0.5))))


def channel(paths, phase, noise, rng):
    """Per-subcarrier Q1.15 estimates of paths [(amplitude, phase, delay)] plus noise."""
    samples_i = []
    samples_q = []
    for k in range(256):
        value = complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise)) if noise else 0j
        for amplitude, path_phase, delay in paths:
            value += amplitude * cmath.exp(2j * math.pi * (phase + path_phase - k * delay / 1024.0))
        samples_i.append(quantize(value.real))
        samples_q.append(quantize(value.imag))
    return samples_i, samples_q


class Station:
    """One base station of a scene: fixed paths, phase drifting by a steady rate."""

    def __init__(self, slot, paths, phase=0.0, rate=0.0, noise=0.002):
        self.slot = slot
        self.paths = paths
        self.phase = phase
        self.rate = rate
        self.noise = noise

    def samples(self, occasion, rng):
        return channel(self.paths, self.phase + self.rate * occasion, self.noise, rng)


# ----------------------------------------------------------------------------
# Pick metrics and flat stations
# ----------------------------------------------------------------------------

# A flat channel correlates at delay 0 with the phasor 511 + 0j, so its
# 80-bit square there is 511^2 * (S_I^2 + S_Q^2) for the channel sums S.
FLAT_GAIN = 511 * 511
SUM_LIMIT = 256 * 32767
METRIC_SPAN = 1 << 48


def pick_metrics(samples, picks):
    """Metrics of the first picks of a station when every pick is accepted, by the model's own steps."""
    original_i = numpy.asarray(samples[0], dtype=numpy.int64)
    original_q = numpy.asarray(samples[1], dtype=numpy.int64)
    residual_i, residual_q = original_i, original_q
    delays = []
    gains = []
    metrics = []
    for _ in range(picks):
        if delays:
            fixed = [model.gain_fixed(gain) for gain in gains]
            residual_i, residual_q = model.update_residual(original_i, original_q, delays, fixed)
        corr_i, corr_q = model.sweep(residual_i, residual_q)
        values = [model.path_metric(corr_i[d], corr_q[d]) for d in range(model.DELAYS)]
        best = model.pick(values, delays)
        metrics.append(values[best])
        delays.append(best)
        gains = model.refit(delays, [(corr_i[d], corr_q[d]) for d in delays], gains)
    return metrics


def two_squares(total):
    """Some (a, b) with a^2 + b^2 = total and both within SUM_LIMIT, or None."""
    high = min(math.isqrt(total), SUM_LIMIT)
    low = math.isqrt(max(0, total - SUM_LIMIT * SUM_LIMIT))
    first = numpy.arange(low, high + 1, dtype=numpy.int64)
    rest = total - first * first
    root = numpy.sqrt(rest.astype(numpy.float64)).astype(numpy.int64)
    for adjust in (-1, 0, 1):
        second = root + adjust
        hits = numpy.nonzero((second >= 0) & (second <= SUM_LIMIT) & (second * second == rest))[0]
        if len(hits):
            index = hits[len(hits) // 2]
            return int(first[index]), int(second[index])
    return None


def flat_sums(metric, top, window_bits=24):
    """Channel sums of a flat station whose square lies within 2^window_bits of the top or bottom of the metric.

    Bits 47 down to window_bits of the square are then all ones or all zeros, so a carry lost or added
    anywhere above window_bits in the squarer moves the metric by one.
    """
    if top:
        low, high = (metric + 1) * METRIC_SPAN - (1 << window_bits), (metric + 1) * METRIC_SPAN - 1
    else:
        low, high = metric * METRIC_SPAN, metric * METRIC_SPAN + (1 << window_bits) - 1
    for total in range(-(-low // FLAT_GAIN), high // FLAT_GAIN + 1):
        sums = two_squares(total)
        if sums:
            return sums
    raise ValueError("no flat station with metric %d" % metric)


def flat_samples(sum_i, sum_q):
    """256 estimates, equal to within one LSB, with the given sums."""
    samples = []
    for total in (sum_i, sum_q):
        base, extra = divmod(total, 256)
        samples.append([base + int(k < extra) for k in range(256)])
    return samples[0], samples[1]


# ----------------------------------------------------------------------------
# Stream encoding
# ----------------------------------------------------------------------------

def chan_word(sample_i, sample_q, index, slot, last_subcarrier, last_station, reserved=0):
    return ((sample_i & 0xFFFF) | ((sample_q & 0xFFFF) << 16) | ((index & 0xFF) << 32) | ((slot & 7) << 40)
            | (last_subcarrier << 43) | (last_station << 44) | ((reserved & 7) << 45))


def station_beats(slot, samples, last_station):
    samples_i, samples_q = samples
    return [dict(i=samples_i[k], q=samples_q[k], index=k, slot=slot, last_subcarrier=int(k == 255),
                 last_station=int(last_station), reserved=0) for k in range(256)]


def encode(beat):
    return chan_word(beat["i"], beat["q"], beat["index"], beat["slot"], beat["last_subcarrier"],
                     beat["last_station"], beat["reserved"])


class Case:
    def __init__(self, name, lanes, seed):
        self.name = name
        self.model = model.AgadirModel(lanes)
        self.rng = random.Random(seed)
        self.script = []
        self.traffic_since_drain = False
        self.stations_sent = 0

    # operations
    def beats(self, beats):
        for beat in beats:
            word = encode(beat)
            self.script.append((model.OP_BEAT << 60) | word)
            self.model.beat(word)
        self.traffic_since_drain = True

    def station(self, station, occasion, last=False):
        self.stations_sent += 1
        self.beats(station_beats(station.slot, station.samples(occasion, self.rng), last))

    def fixed_occasion(self, stations):
        """One occasion of stations given as (slot, samples); returns the model's path counts by slot."""
        measured = len(self.model.station_results)
        for position, (slot, samples) in enumerate(stations):
            self.stations_sent += 1
            self.beats(station_beats(slot, samples, position == len(stations) - 1))
        return {result.slot: result.npaths for result in self.model.station_results[measured:]}

    def occasion(self, stations, occasion):
        for position, station in enumerate(stations):
            self.station(station, occasion, last=position == len(stations) - 1)

    def idle(self, cycles):
        self.script.append((model.OP_IDLE << 60) | cycles)

    def drain(self):
        self.script.append(model.OP_DRAIN << 60)
        self.traffic_since_drain = False

    def write(self, address, data):
        # A write must reach the next occasion only, so no station may be waiting in an open occasion.
        assert not self.model.occasion_open() and not self.model.ingest.accepted
        if self.traffic_since_drain:
            self.drain()
        self.script.append((model.OP_WRITE << 60) | (address << 32) | data)
        self.model.write(address, data)

    def read(self, address):
        value = self.model.read(address)
        self.script.append((model.OP_READ << 60) | (address << 32) | value)
        return value

    def read_records(self, slots):
        # Records cross to the control clock after the word is queued, so they settle after the drain.
        self.drain()
        self.idle(RECORD_SETTLE)
        for slot in slots:
            self.read(ADDR_RECORD + 8 * slot)
            self.read(ADDR_RECORD + 8 * slot + 4)

    # output
    def finish(self):
        self.drain()
        self.script.append(model.OP_END << 60)
        directory = os.path.join(CASES, self.name)
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "stream.hex"), "w") as out:
            out.writelines("%016x\n" % word for word in self.script)
        with open(os.path.join(directory, "expect.hex"), "w") as out:
            out.writelines("%016x\n" % word for word in self.model.words)
            out.write("%016x\n" % model.END_WORD)

        results = self.model.station_results
        cycles = sum(4100 * r.sweeps + 520 * max(0, r.sweeps - 1) + 1000 * r.npaths + 100 for r in results)
        cycles += sum(1 for word in self.script if word >> 60 == model.OP_BEAT)
        cycles += sum(word & 0xFFFFFFFF for word in self.script if word >> 60 == model.OP_IDLE)
        updates = sum(max(0, r.sweeps - 1) for r in results)
        print("%-10s stations %2d sent, %2d measured, occasions %d, words %2d, script %4d lines, "
              "updates %2d, about %d cycles" % (self.name, self.stations_sent, len(results), self.model.occasions,
                                                len(self.model.words), len(self.script), updates, cycles))
        return self.model


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload(lanes):
    case = Case("workload", lanes, 11)
    stations = [
        Station(0, [(0.45, 0.0, 7.3), (0.30, 0.21, 15.6), (0.20, 0.57, 26.2), (0.12, 0.83, 41.7)], 0.10, 0.013),
        Station(1, [(0.40, 0.0, 12.8), (0.35, 0.44, 19.1), (0.18, 0.12, 33.5), (0.15, 0.65, 50.9)], 0.62, -0.021),
        Station(2, [(0.50, 0.0, 3.4), (0.25, 0.33, 9.9), (0.20, 0.71, 22.4), (0.10, 0.05, 58.2)], 0.35, 0.034),
    ]
    for occasion in range(3):
        case.occasion(stations, occasion)
    return case.finish()


def case_basic(lanes):
    case = Case("basic", lanes, 12)
    stations = {
        # one path on the grid at delay 0 near 45 degrees, the largest CORDIC magnitude
        0: Station(0, [(0.64, 0.0, 0.0)], 0.125, 0.002),
        # two fractional paths, the first weaker than the second but above the ratio
        5: Station(5, [(0.30, 0.0, 12.3), (0.50, 0.4, 30.75)], 0.71, -0.017),
        # four paths, the earliest below the ratio, one near the end of the grid
        2: Station(2, [(0.12, 0.0, 4.0), (0.45, 0.2, 18.5), (0.30, 0.6, 37.25), (0.25, 0.9, 62.6)], 0.2, 0.027),
        # strong on-grid paths that saturate the estimates, last path at delay 63
        7: Station(7, [(0.80, 0.0, 21.0), (0.45, 0.5, 63.0), (0.20, 0.25, 44.0)], 0.9, 0.006),
    }
    case.read(ADDR_ID)
    case.read(ADDR_CAPABILITY)
    case.occasion([stations[5], stations[0], stations[2]], 0)
    case.idle(300)
    case.occasion([stations[2], stations[7], stations[0]], 1)
    case.read_records([0, 2, 5, 7])
    return case.finish()


def framing_station(case, slot, occasion, last=False):
    station = Station(slot, [(0.5, 0.1 * slot, 6.0 + 5.5 * slot)], 0.13 * slot, 0.01 * (slot + 1))
    return station_beats(slot, station.samples(occasion, case.rng), last)


def case_framing(lanes):
    case = Case("framing", lanes, 13)
    case.write(ADDR_MAX_PATHS, 1)

    # resume mid-station after reset, then good, short, good, skipped index, good last
    case.beats(framing_station(case, 3, 0)[100:])
    case.beats(framing_station(case, 0, 0))
    case.beats(framing_station(case, 1, 0)[:200])
    # the short station's successor starts at index 0 out of turn, so it is lost too
    case.beats(framing_station(case, 2, 0))
    case.beats(framing_station(case, 4, 0))
    skipped = framing_station(case, 5, 0)
    case.beats(skipped[:100] + skipped[101:])
    case.beats(framing_station(case, 6, 0, last=True))
    case.stations_sent += 7

    # reserved bits, bit 43 early, then a repeated slot closes the occasion
    case.beats(framing_station(case, 0, 1))
    reserved = framing_station(case, 1, 1)
    reserved[50]["reserved"] = 4
    case.beats(reserved)
    early = framing_station(case, 2, 1)
    early[128]["last_subcarrier"] = 1
    case.beats(early)
    case.beats(framing_station(case, 3, 1))
    case.idle(100)
    case.beats(framing_station(case, 3, 2))
    case.stations_sent += 5

    # long station without bit 43, then a dropped last station still closes the occasion
    case.beats(framing_station(case, 0, 2))
    long = framing_station(case, 5, 2)
    long[255]["last_subcarrier"] = 0
    long.append(dict(long[0], last_subcarrier=1))
    case.beats(long)
    dropped_last = framing_station(case, 7, 2, last=True)
    dropped_last[200]["reserved"] = 1
    case.beats(dropped_last)
    case.stations_sent += 4

    # bit 44 set only on the final beat of the last station
    case.beats(framing_station(case, 0, 3))
    case.beats(framing_station(case, 1, 3))
    late = framing_station(case, 2, 3)
    late[255]["last_station"] = 1
    case.beats(late)
    case.stations_sent += 3

    # a clean occasion afterwards
    case.beats(framing_station(case, 4, 4))
    case.beats(framing_station(case, 0, 4, last=True))
    case.stations_sent += 2
    return case.finish()


def case_registers(lanes):
    case = Case("registers", lanes, 14)

    # defaults
    for address in (ADDR_ID, ADDR_CAPABILITY, ADDR_REF_SLOT, ADDR_MAX_PATHS, ADDR_THRESHOLD, ADDR_RATIO,
                    ADDR_Q_PHASE, ADDR_Q_RATE, ADDR_R_MEAS, 0x040, 0xFFC, ADDR_RECORD, ADDR_RECORD + 4):
        case.read(address)

    # out-of-range writes
    case.write(ADDR_ID, 0x12345678)
    case.read(ADDR_ID)
    for value in (0, 5, 6, 7, 3, 0):
        case.write(ADDR_MAX_PATHS, value)
        case.read(ADDR_MAX_PATHS)
    for value in (0x40000000, 0x7F800000, 0x3F800001, 0x3F000000, 0x7FC00000):
        case.write(ADDR_RATIO, value)
        case.read(ADDR_RATIO)
    for address, values in ((ADDR_Q_PHASE, (0x00000000, 0x3A000000, 0x007FFFFF)),
                            (ADDR_Q_RATE, (0x80000000, 0xBF800000)),
                            (ADDR_R_MEAS, (0x7FC00000, 0x00800000, 0xFF800001))):
        for value in values:
            case.write(address, value)
            case.read(address)
    case.write(ADDR_REF_SLOT, 0xFFFFFFF8)
    case.read(ADDR_REF_SLOT)

    zero = Station(0, [], noise=0.0)
    stations = [
        Station(0, [(0.55, 0.0, 9.0)], 0.20, 0.015),
        Station(1, [(0.45, 0.0, 14.7)], 0.45, -0.031),
        Station(2, [(0.50, 0.0, 27.2)], 0.80, 0.022),
    ]

    # clamped settings, reference 0
    case.occasion(stations, 0)
    case.occasion(stations, 1)

    # reference moves to 1, then to an absent slot
    case.write(ADDR_REF_SLOT, 1)
    case.occasion(stations, 2)
    case.write(ADDR_REF_SLOT, 5)
    case.occasion(stations, 3)

    # reference 0 without a path, then absent, then back
    case.write(ADDR_REF_SLOT, 0)
    case.occasion([zero, stations[1], stations[2]], 4)
    case.occasion(stations[1:], 5)
    case.occasion(stations, 6)

    # noise settings above 1.0 store 1.0 and are used
    for address in (ADDR_Q_PHASE, ADDR_Q_RATE, ADDR_R_MEAS):
        for value in (0x40000000, 0x7F7FFFFF, 0x7F800000):
            case.write(address, value)
            case.read(address)
    reference = Station(0, [(0.50, 0.0, 6.0)], 0.10, 0.0, noise=0.0)
    drifting = Station(1, [(0.50, 0.0, 21.0)], 0.30, 0.2, noise=0.0)

    # slot 6 carries the reference's own channel, so its track starts at phase 0 and predicts
    # add(0, 0); it coasts while slot 1 is the reference and then updates on a moved channel
    twin = Station(6, reference.paths, reference.phase, reference.rate, noise=0.0)
    moved = Station(6, reference.paths, reference.phase + 0.3, reference.rate, noise=0.0)
    case.occasion([reference, drifting, twin], 20)

    # slot 1 is the reference for one occasion, so its track restarts against 0
    case.write(ADDR_Q_PHASE, 0x3727C5AC)
    case.write(ADDR_Q_RATE, 0x358637BD)
    case.write(ADDR_R_MEAS, 0x3A83126F)
    case.occasion([reference, drifting, twin], 21)
    assert case.model.words[-1] & 0xFFFFFFFF == 0
    case.write(ADDR_REF_SLOT, 1)
    case.occasion([reference, drifting], 22)
    case.write(ADDR_REF_SLOT, 0)
    case.occasion([reference, drifting, moved], 23)
    assert case.model.words[-1] & 0xFFFFFFFF != 0

    # upper limits with the joint solve
    case.write(ADDR_MAX_PATHS, 7)
    case.write(ADDR_RATIO, 0x3F000000)
    case.write(ADDR_THRESHOLD, 0x40)
    rich = [
        Station(0, [(0.35, 0.0, 9.0), (0.30, 0.3, 16.4), (0.20, 0.7, 40.1)], 0.20, 0.015),
        Station(1, [(0.20, 0.0, 11.5), (0.45, 0.6, 14.7), (0.25, 0.1, 55.0)], 0.45, -0.031),
    ]
    case.occasion(rich, 7)

    # threshold at the exact metric of a strong second pick, then one above it, with flat stations
    # whose squares lie just below and just above the same metric boundary
    two_path = Station(5, [(0.7, 0.0, 17.0), (0.6, 0.95, 41.3)], 0.6, 0.0, noise=0.0).samples(8, case.rng)
    first, second = pick_metrics(two_path, 2)
    assert first > second
    boundary = [(5, two_path), (3, flat_samples(*flat_sums(second, True))),
                (4, flat_samples(*flat_sums(second, False)))]
    case.write(ADDR_MAX_PATHS, 2)
    case.write(ADDR_THRESHOLD, second)
    assert case.fixed_occasion(boundary) == {5: 2, 3: 1, 4: 1}
    case.write(ADDR_THRESHOLD, second + 1)
    assert case.fixed_occasion(boundary) == {5: 1, 3: 0, 4: 0}

    case.read_records(range(8))
    return case.finish()


def case_fraction(lanes):
    case = Case("fraction", lanes, 15)
    case.write(ADDR_MAX_PATHS, 1)
    # the reference drifts, so no two of its words are equal
    reference = Station(0, [(0.5, 0.0, 5.0)], 0.3, 0.02, noise=0.0)
    for occasion, delay in enumerate((10.45, 10.49, 10.51, 10.55)):
        moving = Station(1, [(0.5, 0.0, delay)], 0.6, 0.0, noise=0.0)
        case.occasion([reference, moving], occasion)
    return case.finish()


def case_snapshot(lanes):
    case = Case("snapshot", lanes, 16)

    # Two noise-free stations, each with two paths 16 delays apart, whose Gram term is exactly zero.
    # They are chosen so that the first path's delay and phase are the same at every MAX_PATHS, and
    # with a fixed channel every track restarts or updates with a zero innovation. The words of an
    # occasion therefore depend only on its own REF_SLOT and MAX_PATHS, never on earlier occasions.
    stations = [
        Station(0, [(0.50, 0.0, 12.0), (0.30, 0.35, 28.0)], 0.15, 0.0, noise=0.0),
        Station(1, [(0.45, 0.0, 31.0), (0.35, 0.60, 43.0)], 0.70, 0.0, noise=0.0),
    ]
    occasion = [(station.slot, station.samples(0, case.rng)) for station in stations]
    case.fixed_occasion(occasion)

    # words of one occasion at each reference slot, with one path and with two
    alternatives = {}
    for ref_slot in range(len(stations)):
        for paths in (1, 2):
            alone = Case("snapshot", lanes, 16)
            alone.write(ADDR_REF_SLOT, ref_slot)
            alone.write(ADDR_MAX_PATHS, paths)
            alone.fixed_occasion(occasion)
            alternatives[ref_slot, paths] = alone.model.words
            assert len(set(alone.model.words)) == len(stations)

    # only the path count follows MAX_PATHS
    count = ~(7 << 57)
    for ref_slot in range(len(stations)):
        assert [word & count for word in alternatives[ref_slot, 1]] == \
            [word & count for word in alternatives[ref_slot, 2]]

    # any sequence of settings, MAX_PATHS 4 included, gives the same words per occasion
    history = Case("snapshot", lanes, 16)
    for _ in range(40):
        ref_slot = history.rng.randrange(len(stations))
        paths = history.rng.choice((1, 2, 4))
        history.write(ADDR_REF_SLOT, ref_slot)
        history.write(ADDR_MAX_PATHS, paths)
        measured = len(history.model.words)
        history.fixed_occasion(occasion)
        assert history.model.words[measured:] == alternatives[ref_slot, min(paths, 2)]
    assert len(set(tuple(words) for words in alternatives.values())) == len(alternatives)

    model_run = case.finish()
    with open(os.path.join(CASES, case.name, "alternatives.hex"), "w") as out:
        for key in sorted(alternatives):
            out.writelines("%016x\n" % word for word in alternatives[key])
        out.write("%016x\n" % model.END_WORD)
    return model_run


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

CASE_LIST = {
    "workload": case_workload,
    "basic": case_basic,
    "framing": case_framing,
    "registers": case_registers,
    "fraction": case_fraction,
    "snapshot": case_snapshot,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASE_LIST))
    parser.add_argument("--lanes", type=int, default=None)
    arguments = parser.parse_args()
    lanes = arguments.lanes or model.default_lanes()
    print("LANES %d (CAPABILITY reads)" % lanes)
    for name in arguments.cases:
        CASE_LIST[name](lanes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
