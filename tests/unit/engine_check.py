#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# engine_check.py
# Case writer and trace checker of the engine testbench
# ----------------------------------------------------------------------------

import math
import os
import sys
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import agadir_model  # noqa: E402
import fp32  # noqa: E402

RATIO_QUARTER = 0x3E800000

# ----------------------------------------------------------------------------
# Stations of the case
# ----------------------------------------------------------------------------

# Each path is (delay, amplitude, phase in radians), and delays may fall
# between grid points. Station 7 replays negated refit gains, so that its
# residual update runs past full scale and saturates.
STATIONS = [
    dict(slot=0, macro=0, noise=0.003, paths=[(5, 0.40, 0.3), (17, 0.30, 1.9), (30, 0.22, 4.0), (44, 0.15, 2.5)]),
    dict(slot=1, macro=1, noise=0.003, paths=[(2, 0.35, 5.1), (12, 0.33, 0.7), (27, 0.20, 3.3), (60, 0.18, 1.2)]),
    dict(slot=2, macro=2, noise=0.003, paths=[(0, 0.30, 2.2), (9, 0.36, 4.4), (40, 0.25, 0.1), (63, 0.20, 5.9)]),
    dict(slot=3, macro=3, noise=0.003, paths=[(8, 0.38, 1.1), (21, 0.31, 2.8), (35, 0.24, 6.0), (50, 0.17, 3.9)]),
    dict(slot=4, macro=4, noise=0.001, paths=[(20.5, 0.62, 0.9), (23.25, 0.35, 2.0)]),
    dict(slot=5, macro=5, noise=0.003, paths=[(14, 0.40, 3.0), (47, 0.30, 0.4)]),
    dict(slot=6, macro=6, noise=0.003, paths=[(33, 0.20, 1.0)]),
    dict(slot=7, macro=7, noise=0.003, paths=[(12, 0.90, 0.6), (40, 0.05, 2.0)], negate=True),
]

# Occasions in queue order: settings (max_paths, threshold, ratio) and
# stations. The empty occasion must not produce a marker.
OCCASIONS = [
    ((1, 0x100, RATIO_QUARTER), [0]),
    ((2, 0x100, RATIO_QUARTER), [1]),
    ((3, 0x100, RATIO_QUARTER), [2]),
    ((4, 0, RATIO_QUARTER), [3, 4]),
    (None, []),
    ((4, 2000, RATIO_QUARTER), [5]),
    ((4, 0xFFFFFFFF, RATIO_QUARTER), [6]),
    ((2, 0x100, RATIO_QUARTER), [7]),
]


def channel(station, seed):
    generator = numpy.random.default_rng(seed)
    k = numpy.arange(256)
    values = numpy.zeros(256, dtype=complex)
    for delay, amplitude, phase in station["paths"]:
        values += amplitude * numpy.exp(1j * (phase - 2.0 * math.pi * k * delay / 1024.0))
    values += station["noise"] * (generator.standard_normal(256) + 1j * generator.standard_normal(256))
    samples_i = numpy.clip(numpy.round(values.real * 32768.0), -32768, 32767).astype(numpy.int64)
    samples_q = numpy.clip(numpy.round(values.imag * 32768.0), -32768, 32767).astype(numpy.int64)
    return samples_i, samples_q


def signed16(value):
    return value - 65536 if value & 0x8000 else value


def station_samples(memory, macro):
    words = memory[macro * 256:(macro + 1) * 256]
    original_i = numpy.array([signed16(word >> 32 & 0xFFFF) for word in words], dtype=numpy.int64)
    original_q = numpy.array([signed16(word >> 48 & 0xFFFF) for word in words], dtype=numpy.int64)
    return original_i, original_q


# ----------------------------------------------------------------------------
# Reference sequence
# ----------------------------------------------------------------------------

def model_station(original_i, original_q, settings, negate=False):
    """The model's station sequence, keeping the gains of every refit."""
    residual_i, residual_q = original_i, original_q
    delays = []
    gains = []
    solves = []
    for iteration in range(1, agadir_model.MAX_PATHS + 1):
        if iteration > 1:
            gains_fx = [agadir_model.gain_fixed(g) for g in gains]
            residual_i, residual_q = agadir_model.update_residual(original_i, original_q, delays, gains_fx)
        corr_i, corr_q = agadir_model.sweep(residual_i, residual_q)
        metrics = [agadir_model.path_metric(corr_i[d], corr_q[d]) for d in range(64)]
        best = agadir_model.pick(metrics, delays)
        if metrics[best] < settings.threshold:
            break
        delays.append(best)
        gains = agadir_model.refit(delays, [(corr_i[d], corr_q[d]) for d in delays], gains)
        if negate:
            gains = [(fp32.neg(re), fp32.neg(im)) for re, im in gains]
        solves.append((len(delays), list(delays), [agadir_model.gain_fixed(g) for g in gains]))
        if len(delays) == settings.max_paths:
            break
    if not delays:
        return solves, None, None, (0, 0, 0)
    first = agadir_model.first_path(delays, gains, settings.ratio)
    phase16 = agadir_model.cordic(gains[first][0], gains[first][1])
    phase = agadir_model.referred_phase(phase16, delays[first])
    return (solves, (first, gains[first][0], gains[first][1]), (delays[first], gains[first][0], gains[first][1], phase),
            (len(delays), delays[first], phase))


def write_case(directory, refit):
    os.makedirs(directory, exist_ok=True)
    memory = [0] * 2048
    for index, station in enumerate(STATIONS):
        samples_i, samples_q = channel(station, 100 + index)
        for k in range(256):
            half = ((int(samples_q[k]) & 0xFFFF) << 16) | (int(samples_i[k]) & 0xFFFF)
            memory[station["macro"] * 256 + k] = (half << 32) | half
    with open(os.path.join(directory, "memory.hex"), "w") as out:
        out.writelines("%016x\n" % word for word in memory)

    # replay tables of the testbench refit and phase units
    queue = []
    settings = []
    solve_lines = []
    select_lines = []
    cordic_lines = []
    result_lines = []
    gain_lines = []
    for setting, members in OCCASIONS:
        for member in members:
            station = STATIONS[member]
            queue.append((station["macro"] << 3) | station["slot"])
            max_paths, threshold, ratio = setting
            original_i, original_q = station_samples(memory, station["macro"])
            model_settings = agadir_model.Settings(max_paths=max_paths, threshold=threshold, ratio=ratio)
            negate = station.get("negate", False) and refit == "standin"
            solves, select, cordic, result = model_station(original_i, original_q, model_settings, negate)
            result_lines.append("%d %d %d %d\n" % ((member,) + result))
            for count, delays, gains in solves:
                gain_lines.append("%d %d %s\n" % (member, count, " ".join("%d %d" % gain for gain in gains)))
                word = count << 160
                for path, delay in enumerate(delays):
                    word |= delay << (128 + 6 * path)
                for path, (gain_i, gain_q) in enumerate(gains):
                    word |= ((gain_q & 0xFFFF) << (32 * path + 16)) | ((gain_i & 0xFFFF) << (32 * path))
                solve_lines.append("%042x\n" % word)
            if select is not None:
                select_lines.append("%018x\n" % ((select[0] << 64) | (select[1] << 32) | select[2]))
                cordic_lines.append("%022x\n" % ((cordic[0] << 80) | (cordic[1] << 48) | (cordic[2] << 16)
                                                  | cordic[3]))
        queue.append(0x40)
        if members:
            max_paths, threshold, ratio = setting
            settings.append((max_paths << 64) | (threshold << 32) | ratio)
    with open(os.path.join(directory, "queue.hex"), "w") as out:
        out.writelines("%02x\n" % entry for entry in queue)
    with open(os.path.join(directory, "settings.hex"), "w") as out:
        out.writelines("%024x\n" % entry for entry in settings)
    with open(os.path.join(directory, "refit.txt"), "w") as out:
        out.write(refit + "\n")
    with open(os.path.join(directory, "results.txt"), "w") as out:
        out.writelines(result_lines)
    with open(os.path.join(directory, "gains.txt"), "w") as out:
        out.writelines(gain_lines)
    for name, lines in (("solve", solve_lines), ("select", select_lines), ("cordic", cordic_lines)):
        with open(os.path.join(directory, name + ".hex"), "w") as out:
            out.writelines(lines)
    return 0


# ----------------------------------------------------------------------------
# Trace check
# ----------------------------------------------------------------------------

class Station:
    def __init__(self, macro, slot):
        self.macro = macro
        self.slot = slot
        self.settings = None
        self.corr = defaultdict(list)
        self.metric = defaultdict(list)
        self.picks = []
        self.refits = []
        self.first = None
        self.writes = defaultdict(list)
        self.result = None


def read_trace(path):
    stations = []
    summary = None
    markers = 0
    releases = []
    lanes = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "lanes":
            lanes = int(fields[1])
        elif kind == "station":
            stations.append(Station(int(fields[3]), int(fields[5])))
        elif kind == "settings":
            stations[int(fields[1])].settings = (int(fields[3]), int(fields[5]), int(fields[7], 16))
        elif kind == "corr":
            station, sweep, delay, corr_i, corr_q = map(int, fields[1:6])
            stations[station].corr[sweep].append((delay, corr_i, corr_q))
        elif kind == "metric":
            station, sweep, delay, metric = map(int, fields[1:5])
            stations[station].metric[sweep].append((delay, metric))
        elif kind == "pick":
            station, sweep, delay, metric, accept = map(int, fields[1:6])
            stations[station].picks.append((sweep, delay, metric, accept))
        elif kind == "refit":
            values = list(map(int, fields[1:]))
            stations[values[0]].refits.append((values[1], [(values[2 + 2 * p], values[3 + 2 * p]) for p in range(4)]))
        elif kind == "first":
            stations[int(fields[1])].first = (int(fields[2]), int(fields[3], 16), int(fields[4], 16))
        elif kind == "write":
            station, sweep, address = map(int, fields[1:4])
            stations[station].writes[sweep].append((address, int(fields[4], 16)))
        elif kind == "result":
            values = [int(fields[i]) for i in (1, 3, 5, 7, 9, 11)]
            stations[values[0]].result = values[1:]
        elif kind == "marker":
            markers += 1
        elif kind == "release":
            releases.append(int(fields[1]))
        elif kind == "summary":
            summary = dict(zip(fields[1::2], map(int, fields[2::2])))
    return lanes, stations, markers, releases, summary


def check_station(index, station, memory, expected_result, expected_gains, negated, failures, notes):
    """Recomputes every sweep from the gains that the engine received."""
    def fail(message):
        failures.append("station %d: %s" % (index, message))

    original_i, original_q = station_samples(memory, station.macro)
    max_paths, threshold, ratio = station.settings
    settings = agadir_model.Settings(max_paths=max_paths, threshold=threshold, ratio=ratio)
    residual_i, residual_q = original_i, original_q
    delays = []
    gains = []
    saturated = 0

    sweep = 0
    while True:
        if sweep > 0:
            new_i, new_q = agadir_model.update_residual(original_i, original_q, delays, gains)
            expected = [(k, ((int(original_q[k]) & 0xFFFF) << 48) | ((int(original_i[k]) & 0xFFFF) << 32)
                         | ((int(new_q[k]) & 0xFFFF) << 16) | (int(new_i[k]) & 0xFFFF)) for k in range(256)]
            if station.writes[sweep] != expected:
                differ = sum(1 for a, b in zip(station.writes[sweep], expected) if a != b)
                fail("sweep %d update writes differ (%d words, %d expected, %d differ)"
                     % (sweep, len(station.writes[sweep]), len(expected), differ))
            for new in (new_i, new_q):
                saturated += int(numpy.count_nonzero((new == 32767) | (new == -32768)))
            residual_i, residual_q = new_i, new_q

        corr_i, corr_q = agadir_model.sweep(residual_i, residual_q)
        expected_corr = [(d, corr_i[d], corr_q[d]) for d in range(64)]
        if sorted(station.corr[sweep]) != expected_corr:
            differ = sum(1 for a, b in zip(sorted(station.corr[sweep]), expected_corr) if a != b)
            fail("sweep %d correlations differ (%d lines, %d differ)" % (sweep, len(station.corr[sweep]), differ))
        metrics = [agadir_model.path_metric(corr_i[d], corr_q[d]) for d in range(64)]
        if station.metric[sweep] != list(enumerate(metrics)):
            fail("sweep %d metrics differ or are out of delay order" % sweep)

        best = agadir_model.pick(metrics, delays)
        accept = int(metrics[best] >= threshold)
        if sweep >= len(station.picks):
            fail("sweep %d has no pick" % sweep)
            return saturated
        if station.picks[sweep] != (sweep, best, metrics[best], accept):
            fail("sweep %d pick %s, expected %s" % (sweep, station.picks[sweep], (sweep, best, metrics[best], accept)))
            return saturated
        if not accept:
            break
        delays.append(best)
        if len(station.refits) < len(delays):
            fail("refit %d missing" % len(delays))
            return saturated
        count, refit_gains = station.refits[len(delays) - 1]
        if count != len(delays):
            fail("refit %d run with %d paths" % (len(delays), count))
        gains = refit_gains[:len(delays)]
        if len(expected_gains) < len(delays) or gains != expected_gains[len(delays) - 1]:
            fail("refit %d gains %s differ from the model's" % (len(delays), gains))
        if len(delays) == max_paths:
            break
        sweep += 1

    if len(station.picks) != sweep + 1:
        fail("%d picks, %d expected" % (len(station.picks), sweep + 1))
    if len(station.refits) != len(delays):
        fail("%d refits, %d expected" % (len(station.refits), len(delays)))
    if set(station.writes) - set(range(1, sweep + 1)):
        fail("writes outside the update passes")

    # the result against the replayed sequence, and that against the model's
    # own station sequence where the gains were not altered
    if station.result is None:
        fail("no result")
        return saturated
    slot, npaths, delay, phase, cycles = station.result
    expected = (station.slot,) + expected_result
    if (slot, npaths, delay, phase) != expected:
        fail("result %s, expected %s" % ((slot, npaths, delay, phase), expected))
    if not negated:
        reference = agadir_model.measure_station(station.slot, original_i, original_q, settings)
        if (reference.npaths, reference.delay, reference.phase) != expected_result or delays != reference.delays:
            fail("model gives paths %s, result %s" % (reference.delays,
                                                      (reference.npaths, reference.delay, reference.phase)))
    notes.append("station %d: macro %d, %d sweeps, paths %s, %d cycles"
                 % (index, station.macro, sweep + 1, delays, cycles))
    return saturated


def check_trace(directory, trace_path):
    memory = [int(line, 16) for line in open(os.path.join(directory, "memory.hex"))]
    refit = open(os.path.join(directory, "refit.txt")).read().split()[0]
    expected_gains = defaultdict(list)
    for line in open(os.path.join(directory, "gains.txt")):
        values = list(map(int, line.split()))
        expected_gains[STATIONS[values[0]]["slot"]].append([(values[2 + 2 * p], values[3 + 2 * p])
                                                            for p in range(values[1])])
    expected_results = {}
    for line in open(os.path.join(directory, "results.txt")):
        member, npaths, delay, phase = map(int, line.split())
        expected_results[STATIONS[member]["slot"]] = (npaths, delay, phase)
    lanes, stations, markers, releases, summary = read_trace(trace_path)
    failures = []
    notes = []
    saturated = 0
    expected_stations = sum(len(members) for _, members in OCCASIONS)
    expected_markers = sum(1 for _, members in OCCASIONS if members)
    if len(stations) != expected_stations:
        failures.append("%d stations taken, %d queued" % (len(stations), expected_stations))
    if markers != expected_markers:
        failures.append("%d markers, %d expected" % (markers, expected_markers))
    if releases != [station.macro for station in stations]:
        failures.append("releases %s" % releases)
    if summary is None:
        failures.append("run did not end")
    elif summary["errors"] != 0:
        failures.append("testbench reported %d errors" % summary["errors"])
    for index, station in enumerate(stations):
        negated = STATIONS[station.slot].get("negate", False) and refit == "standin"
        saturated += check_station(index, station, memory, expected_results[station.slot],
                                   expected_gains[station.slot], negated, failures, notes)

    for note in notes:
        print(note)
    if summary is not None:
        bound = 4 * (16384 / lanes + 1600)
        print("lanes %d: largest station %d cycles, bound %.0f, longest write distance %d, saturated residuals %d"
              % (lanes, summary["largest_station"], bound, summary["longest_distance"], saturated))
        if summary["largest_station"] > bound:
            failures.append("station cycles over the bound")
    for failure in failures:
        print("FAIL " + failure)
    print("engine check, lanes %s, %s refit: %s" % (lanes, refit, "FAIL" if failures else "pass"))
    return 1 if failures else 0


def main(argv):
    if len(argv) == 4 and argv[1] == "case" and argv[3] in ("standin", "real"):
        return write_case(argv[2], argv[3])
    if len(argv) == 4 and argv[1] == "check":
        return check_trace(argv[2], argv[3])
    print("usage: engine_check.py case DIRECTORY standin|real | check DIRECTORY TRACE", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
