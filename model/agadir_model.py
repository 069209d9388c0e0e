#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# agadir_model.py
# Bit-exact reference model of Agadir-CPM
# ----------------------------------------------------------------------------

import os
import re
import sys
from dataclasses import dataclass, field

import numpy

import fp32
import tables

SUBCARRIERS = 256
DELAYS = 64
MAX_PATHS = 4
MASK40 = (1 << 40) - 1
BAND_CENTRE_STEP = 8160
FP_65536 = 0x47800000
FP_NEG_ONE = fp32.NEG_ONE
FP_TWO = fp32.TWO


# ----------------------------------------------------------------------------
# Phasors
# ----------------------------------------------------------------------------

def phasor_matrices():
    cos = numpy.zeros((SUBCARRIERS, DELAYS), dtype=numpy.int64)
    sin = numpy.zeros((SUBCARRIERS, DELAYS), dtype=numpy.int64)
    for k in range(SUBCARRIERS):
        for d in range(DELAYS):
            cos[k, d], sin[k, d] = tables.phasor((k * d) & 1023)
    return cos, sin


PHASOR_COS, PHASOR_SIN = phasor_matrices()


# ----------------------------------------------------------------------------
# Delay lanes and metric
# ----------------------------------------------------------------------------

def wrap40(values):
    values = numpy.asarray(values, dtype=numpy.int64) & MASK40
    return numpy.where(values >= (1 << 39), values - (1 << 40), values)


def sweep(residual_i, residual_q):
    """Correlations c(d), d = 0..63, of the residual, 40-bit wrapped."""
    corr_i = residual_i @ PHASOR_COS - residual_q @ PHASOR_SIN
    corr_q = residual_i @ PHASOR_SIN + residual_q @ PHASOR_COS
    return [int(v) for v in wrap40(corr_i)], [int(v) for v in wrap40(corr_q)]


def path_metric(corr_i, corr_q):
    return ((corr_i * corr_i + corr_q * corr_q) >> 48) & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Peak picker
# ----------------------------------------------------------------------------

def pick(metrics, chosen):
    best = None
    for d in range(DELAYS):
        if d in chosen:
            continue
        if best is None or metrics[d] > metrics[best]:
            best = d
    return best


# ----------------------------------------------------------------------------
# Residual update
# ----------------------------------------------------------------------------

def update_residual(original_i, original_q, delays, gains_fx):
    sum_i = numpy.zeros(SUBCARRIERS, dtype=numpy.int64)
    sum_q = numpy.zeros(SUBCARRIERS, dtype=numpy.int64)
    for d, (gain_i, gain_q) in zip(delays, gains_fx):
        cos = PHASOR_COS[:, d]
        sin = PHASOR_SIN[:, d]
        sum_i += gain_i * cos + gain_q * sin
        sum_q += gain_q * cos - gain_i * sin
    new_i = numpy.clip(original_i - ((sum_i + 256) >> 9), -32768, 32767)
    new_q = numpy.clip(original_q - ((sum_q + 256) >> 9), -32768, 32767)
    return new_i, new_q


# ----------------------------------------------------------------------------
# Complex FP32 helpers
# ----------------------------------------------------------------------------

def cma(acc, x, y):
    fma, neg = fp32.fma, fp32.neg
    re = fma(neg(x[1]), y[1], fma(x[0], y[0], acc[0]))
    im = fma(x[1], y[0], fma(x[0], y[1], acc[1]))
    return re, im


def cms(acc, x, y):
    fma, neg = fp32.fma, fp32.neg
    re = fma(x[1], y[1], fma(neg(x[0]), y[0], acc[0]))
    im = fma(neg(x[1]), y[0], fma(neg(x[0]), y[1], acc[1]))
    return re, im


def cmsc(acc, x, y):
    fma, neg = fp32.fma, fp32.neg
    re = fma(neg(x[1]), y[1], fma(neg(x[0]), y[0], acc[0]))
    im = fma(x[0], y[1], fma(neg(x[1]), y[0], acc[1]))
    return re, im


def cmsh(acc, x, y):
    fma, neg = fp32.fma, fp32.neg
    re = fma(neg(x[1]), y[1], fma(neg(x[0]), y[0], acc[0]))
    im = fma(x[1], y[0], fma(neg(x[0]), y[1], acc[1]))
    return re, im


def scale(x, factor):
    return fp32.mul(x[0], factor), fp32.mul(x[1], factor)


# ----------------------------------------------------------------------------
# Refit: joint solve by LDL^H
# ----------------------------------------------------------------------------

def refit(delays, correlations, previous_gains):
    """Gains of all n = len(delays) paths; previous_gains holds n - 1 entries."""
    n = len(delays)
    gram = [[tables.GRAM[delays[p] - delays[q]] for q in range(n)] for p in range(n)]

    # right-hand side
    rhs = []
    for p in range(n):
        b = (fp32.cvt40(correlations[p][0]), fp32.cvt40(correlations[p][1]))
        for q in range(n - 1):
            b = cma(b, gram[p][q], previous_gains[q])
        rhs.append(b)

    # factorisation
    lower = [[None] * n for _ in range(n)]
    scaled = [[None] * n for _ in range(n)]
    reciprocal = [None] * n
    for j in range(n):
        a = gram[j][j]
        for k in range(j):
            a = cmsc(a, scaled[j][k], lower[j][k])
        reciprocal[j] = fp32.recip(a[0])
        for i in range(j + 1, n):
            a = gram[i][j]
            for k in range(j):
                a = cmsc(a, scaled[i][k], lower[j][k])
            scaled[i][j] = a
            lower[i][j] = scale(a, reciprocal[j])

    # forward substitution
    forward = []
    for i in range(n):
        y = rhs[i]
        for k in range(i):
            y = cms(y, lower[i][k], forward[k])
        forward.append(y)

    # diagonal scaling
    z = [scale(forward[i], reciprocal[i]) for i in range(n)]

    # back substitution
    gains = [None] * n
    for i in range(n - 1, -1, -1):
        g = z[i]
        for k in range(i + 1, n):
            g = cmsh(g, lower[k][i], gains[k])
        gains[i] = g
    return gains


def gain_fixed(gain):
    return fp32.to_q15(gain[0]), fp32.to_q15(gain[1])


# ----------------------------------------------------------------------------
# First path and CORDIC
# ----------------------------------------------------------------------------

def first_path(delays, gains, ratio):
    powers = [fp32.fma(g[0], g[0], fp32.mul(g[1], g[1])) for g in gains]
    strongest = powers[0]
    for power in powers[1:]:
        if fp32.greater(power, strongest):
            strongest = power
    threshold = fp32.mul(ratio, strongest)
    first = None
    for p, power in enumerate(powers):
        if fp32.greater_equal(power, threshold):
            if first is None or delays[p] < delays[first]:
                first = p
    return 0 if first is None else first


def cordic_operand(x, exponent_max):
    exponent = fp32.exponent_of(x)
    mantissa = fp32.significand(x) if exponent != 0 else 0
    shift = exponent_max - exponent
    magnitude = mantissa >> shift if shift < 24 else 0
    return -magnitude if fp32.sign_of(x) else magnitude


# largest |X| or |Y| seen, kept to size the CORDIC registers
CORDIC_LIMIT = [0]


def cordic(gain_re, gain_im):
    """Angle of a complex FP32 gain as a 16-bit fraction of a cycle."""
    exponent_max = max(fp32.exponent_of(gain_re), fp32.exponent_of(gain_im))
    x = cordic_operand(gain_re, exponent_max)
    y = cordic_operand(gain_im, exponent_max)
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 1 << 19
    for i in range(18):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + tables.ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - tables.ATAN[i]
        CORDIC_LIMIT[0] = max(CORDIC_LIMIT[0], abs(x), abs(y))
    angle &= (1 << 20) - 1
    return ((angle + 8) >> 4) & 0xFFFF


def referred_phase(phase16, delay):
    return (phase16 - BAND_CENTRE_STEP * delay) & 0xFFFF


# ----------------------------------------------------------------------------
# Station sequence
# ----------------------------------------------------------------------------

@dataclass
class Settings:
    ref_slot: int = 0
    max_paths: int = 4
    threshold: int = 0x100
    ratio: int = 0x3E800000
    q_phase: int = 0x3727C5AC
    q_rate: int = 0x358637BD
    r_meas: int = 0x3A83126F


@dataclass
class StationResult:
    slot: int
    npaths: int = 0
    delay: int = 0
    phase: int = 0
    delays: list = field(default_factory=list)
    gains: list = field(default_factory=list)
    sweeps: int = 0
    cleared_bits: int = 0


def measure_station(slot, original_i, original_q, settings, referral=True):
    original_i = numpy.asarray(original_i, dtype=numpy.int64)
    original_q = numpy.asarray(original_q, dtype=numpy.int64)
    result = StationResult(slot)
    residual_i, residual_q = original_i, original_q
    delays = []
    gains = []

    for iteration in range(1, MAX_PATHS + 1):
        if iteration > 1:
            gains_fx = [gain_fixed(g) for g in gains]
            new_i, new_q = update_residual(original_i, original_q, delays, gains_fx)
            old_words = ((residual_q & 0xFFFF) << 16) | (residual_i & 0xFFFF)
            new_words = ((new_q & 0xFFFF) << 16) | (new_i & 0xFFFF)
            result.cleared_bits += int(numpy.count_nonzero(old_words & ~new_words))
            residual_i, residual_q = new_i, new_q
        corr_i, corr_q = sweep(residual_i, residual_q)
        result.sweeps += 1

        metrics = [path_metric(corr_i[d], corr_q[d]) for d in range(DELAYS)]
        best = pick(metrics, delays)
        if metrics[best] < settings.threshold:
            break
        delays.append(best)
        correlations = [(corr_i[d], corr_q[d]) for d in delays]
        gains = refit(delays, correlations, gains)
        if len(delays) == settings.max_paths:
            break

    result.npaths = len(delays)
    result.delays = delays
    result.gains = gains
    if delays:
        first = first_path(delays, gains, settings.ratio)
        phase16 = cordic(gains[first][0], gains[first][1])
        result.delay = delays[first]
        result.phase = referred_phase(phase16, result.delay) if referral else phase16
    return result


# ----------------------------------------------------------------------------
# Kalman tracks
# ----------------------------------------------------------------------------

@dataclass
class Track:
    valid: bool = False
    ref: int = 0
    cycles: int = 0
    phase: int = 0
    rate: int = 0
    p11: int = 0
    p12: int = 0
    p22: int = 0

    def start(self, measured, ref, r_meas):
        self.valid = True
        self.ref = ref
        self.cycles = 0
        self.phase = measured
        self.rate = fp32.POS_ZERO
        self.p11 = r_meas
        self.p12 = fp32.POS_ZERO
        self.p22 = 0x3E800000

    def predict(self, q_phase, q_rate):
        add = fp32.add
        self.phase = add(self.rate, self.phase)
        t = fp32.fma(FP_TWO, self.p12, self.p11)
        t = add(self.p22, t)
        self.p11 = add(q_phase, t)
        self.p12 = add(self.p22, self.p12)
        self.p22 = add(q_rate, self.p22)

    def update(self, measured, r_meas):
        fma, mul, neg = fp32.fma, fp32.mul, fp32.neg
        error = fma(self.phase, FP_NEG_ONE, measured)
        whole = fp32.rint(error)
        error = fma(whole, FP_NEG_ONE, error)
        innovation = fp32.add(r_meas, self.p11)
        inverse = fp32.recip(innovation)
        gain_phase = mul(self.p11, inverse)
        gain_rate = mul(self.p12, inverse)
        self.phase = fma(gain_phase, error, self.phase)
        self.rate = fma(gain_rate, error, self.rate)
        self.p22 = fma(neg(gain_rate), self.p12, self.p22)
        self.p12 = fma(neg(gain_phase), self.p12, self.p12)
        self.p11 = fma(neg(gain_phase), self.p11, self.p11)

    def recentre(self):
        whole = fp32.floor(self.phase)
        self.phase = fp32.fma(whole, FP_NEG_ONE, self.phase)
        self.cycles = (self.cycles + fp32.int16(whole)) & 0xFFFF

    def output(self):
        fraction = fp32.rint(fp32.mul(self.phase, FP_65536))
        return (self.cycles * 65536 + fp32.int32(fraction)) & 0xFFFFFFFF


def measured_fraction(z):
    return fp32.round_pack(0, z, -16) if z else fp32.POS_ZERO


def run_occasion(tracks, results, settings):
    """Kalman update of one occasion; returns its words in slot order."""
    ref = settings.ref_slot
    ref_result = results.get(ref)
    ref_usable = ref_result is not None and ref_result.npaths > 0

    for slot in range(8):
        if slot == ref:
            # A slot is never measured against itself, so its track restarts when it is next measured.
            tracks[slot].valid = False
            continue
        track = tracks[slot]
        result = results.get(slot)
        if ref_usable and result is not None and result.npaths > 0:
            measured = measured_fraction((result.phase - ref_result.phase) & 0xFFFF)
            if not track.valid or track.ref != ref:
                track.start(measured, ref, settings.r_meas)
            else:
                track.predict(settings.q_phase, settings.q_rate)
                track.update(measured, settings.r_meas)
        elif track.valid:
            track.predict(settings.q_phase, settings.q_rate)
        if track.valid:
            track.recentre()

    words = []
    for slot in sorted(results):
        result = results[slot]
        track = tracks[slot]
        is_ref = slot == ref
        word = 0
        if not is_ref and track.valid:
            word |= track.output()
        if result.npaths:
            word |= result.phase << 32
            word |= result.delay << 48
        word |= slot << 54
        word |= result.npaths << 57
        word |= int(is_ref) << 60
        word |= int(not is_ref and track.valid) << 61
        word |= int(result.npaths == 0) << 62
        word |= int(not ref_usable) << 63
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ADDR_ID = 0x000
ADDR_CAPABILITY = 0x004
ADDR_REF_SLOT = 0x010
ADDR_MAX_PATHS = 0x014
ADDR_THRESHOLD = 0x018
ADDR_RATIO = 0x01C
ADDR_Q_PHASE = 0x020
ADDR_Q_RATE = 0x024
ADDR_R_MEAS = 0x028
ADDR_IRQ_ENABLE = 0x038
ADDR_RECORD = 0x100

ID_VALUE = 0x43504D01


def clamp_noise(value):
    if fp32.is_nan(value) or not fp32.greater_equal(value, fp32.SMALLEST_NORMAL):
        return fp32.SMALLEST_NORMAL
    if fp32.greater(value, fp32.ONE):
        return fp32.ONE
    return value


def clamp_ratio(value):
    if fp32.is_nan(value) or fp32.greater(value, fp32.ONE):
        return fp32.ONE
    return value


class Registers:
    def __init__(self, lanes):
        self.lanes = lanes
        self.settings = Settings()
        self.irq_enable = 0
        self.records = [0] * 8
        self.record_high = [0] * 8

    def write(self, address, data):
        data &= 0xFFFFFFFF
        live = self.settings
        if address == ADDR_REF_SLOT:
            live.ref_slot = data & 7
        elif address == ADDR_MAX_PATHS:
            live.max_paths = min(4, max(1, data))
        elif address == ADDR_THRESHOLD:
            live.threshold = data
        elif address == ADDR_RATIO:
            live.ratio = clamp_ratio(data)
        elif address == ADDR_Q_PHASE:
            live.q_phase = clamp_noise(data)
        elif address == ADDR_Q_RATE:
            live.q_rate = clamp_noise(data)
        elif address == ADDR_R_MEAS:
            live.r_meas = clamp_noise(data)
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & 7

    def read(self, address):
        live = self.settings
        fixed = {
            ADDR_ID: ID_VALUE,
            ADDR_CAPABILITY: (4 << 8) | (8 << 4) | self.lanes,
            ADDR_REF_SLOT: live.ref_slot,
            ADDR_MAX_PATHS: live.max_paths,
            ADDR_THRESHOLD: live.threshold,
            ADDR_RATIO: live.ratio,
            ADDR_Q_PHASE: live.q_phase,
            ADDR_Q_RATE: live.q_rate,
            ADDR_R_MEAS: live.r_meas,
            ADDR_IRQ_ENABLE: self.irq_enable,
        }
        if address in fixed:
            return fixed[address]
        if ADDR_RECORD <= address < ADDR_RECORD + 64 and address % 4 == 0:
            slot = (address - ADDR_RECORD) // 8
            if address % 8 == 0:
                self.record_high[slot] = self.records[slot] >> 32
                return self.records[slot] & 0xFFFFFFFF
            return self.record_high[slot]
        return 0

    def snapshot(self):
        return Settings(**vars(self.settings))


# ----------------------------------------------------------------------------
# Ingest framing
# ----------------------------------------------------------------------------

DISCARDING = "discarding"
IN_STATION = "in_station"


class Ingest:
    """Framing of the channel stream into stations and occasion markers."""

    def __init__(self):
        self.state = DISCARDING
        self.accepted = set()
        self.events = []
        self.errors = 0
        self.dropped = []

    def field(self, word):
        sample_i = word & 0xFFFF
        sample_q = (word >> 16) & 0xFFFF
        return {
            "i": sample_i - 0x10000 if sample_i & 0x8000 else sample_i,
            "q": sample_q - 0x10000 if sample_q & 0x8000 else sample_q,
            "index": (word >> 32) & 0xFF,
            "slot": (word >> 40) & 7,
            "last_subcarrier": (word >> 43) & 1,
            "last_station": (word >> 44) & 1,
            "reserved": (word >> 45) & 7,
        }

    def close_occasion(self):
        self.events.append(("marker",))
        self.accepted = set()

    def drop(self, last_station):
        self.errors += 1
        self.dropped.append(self.slot if self.state == IN_STATION else None)
        self.state = DISCARDING
        if last_station:
            self.close_occasion()

    def beat(self, word):
        beat = self.field(word)
        if self.state == DISCARDING:
            if beat["index"] == 0:
                self.first_beat(beat)
            return
        self.later_beat(beat)

    def first_beat(self, beat):
        if beat["reserved"] or beat["last_subcarrier"]:
            self.errors += 1
            self.dropped.append(None)
            if beat["last_station"]:
                self.close_occasion()
            return
        if beat["slot"] in self.accepted:
            self.close_occasion()
        self.state = IN_STATION
        self.slot = beat["slot"]
        self.last_station = beat["last_station"]
        self.expected = 1
        self.samples_i = [beat["i"]]
        self.samples_q = [beat["q"]]

    def later_beat(self, beat):
        index = beat["index"]
        good = (index == self.expected and beat["slot"] == self.slot
                and beat["last_station"] == self.last_station and beat["reserved"] == 0
                and beat["last_subcarrier"] == int(index == 255))
        if not good:
            self.drop(self.last_station or beat["last_station"])
            return
        self.samples_i.append(beat["i"])
        self.samples_q.append(beat["q"])
        self.expected += 1
        if index == 255:
            self.state = DISCARDING
            self.accepted.add(self.slot)
            self.events.append(("station", self.slot, self.samples_i, self.samples_q))
            if self.last_station:
                self.close_occasion()


# ----------------------------------------------------------------------------
# Whole unit
# ----------------------------------------------------------------------------

class AgadirModel:
    def __init__(self, lanes=4):
        self.registers = Registers(lanes)
        self.ingest = Ingest()
        self.tracks = [Track() for _ in range(8)]
        self.words = []
        self.occasion_settings = None
        self.occasion_results = {}
        self.station_results = []
        self.occasions = 0

    def beat(self, word):
        self.ingest.beat(word)
        self.engine()

    def write(self, address, data):
        self.registers.write(address, data)

    def read(self, address):
        return self.registers.read(address)

    def occasion_open(self):
        return self.occasion_settings is not None

    def engine(self):
        events, self.ingest.events = self.ingest.events, []
        for event in events:
            if event[0] == "station":
                _, slot, samples_i, samples_q = event
                if self.occasion_settings is None:
                    self.occasion_settings = self.registers.snapshot()
                result = measure_station(slot, samples_i, samples_q, self.occasion_settings)
                self.occasion_results[slot] = result
                self.station_results.append(result)
            elif self.occasion_settings is not None:
                words = run_occasion(self.tracks, self.occasion_results, self.occasion_settings)
                for word in words:
                    self.registers.records[(word >> 54) & 7] = word
                self.words.extend(words)
                self.occasions += 1
                self.occasion_settings = None
                self.occasion_results = {}


# ----------------------------------------------------------------------------
# Script runner
# ----------------------------------------------------------------------------

OP_BEAT = 0x0
OP_IDLE = 0x1
OP_WRITE = 0x2
OP_DRAIN = 0x3
OP_READ = 0x4
OP_END = 0xF
END_WORD = 0xFFFFFFFFFFFFFFFF


def run_script(script, lanes=4):
    """Runs a list of stream.hex words; returns (words, read mismatches)."""
    model = AgadirModel(lanes)
    mismatches = []
    for word in script:
        op = word >> 60
        if op == OP_BEAT:
            model.beat(word & ((1 << 48) - 1))
        elif op == OP_WRITE:
            model.write((word >> 32) & 0xFFF, word & 0xFFFFFFFF)
        elif op == OP_READ:
            address = (word >> 32) & 0xFFF
            value = model.read(address)
            if value != word & 0xFFFFFFFF:
                mismatches.append((address, value, word & 0xFFFFFFFF))
        elif op == OP_END:
            break
    return model.words, mismatches


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip()]


def describe(word):
    return ("%016x  slot %d  paths %d  delay %2d  phase %5d  unwrapped %08x  ref %d  valid %d  no path %d  "
            "no ref %d" % (word, (word >> 54) & 7, (word >> 57) & 7, (word >> 48) & 63, (word >> 32) & 0xFFFF,
                           word & 0xFFFFFFFF, (word >> 60) & 1, (word >> 61) & 1, (word >> 62) & 1, word >> 63))


def check_case(directory, lanes=4, show=False):
    script = read_hex(os.path.join(directory, "stream.hex"))
    expected = read_hex(os.path.join(directory, "expect.hex"))
    words, mismatches = run_script(script, lanes)
    if show:
        for word in words:
            print(describe(word))
    failures = 0
    if expected[-1] != END_WORD:
        print("%s: expect.hex does not end with the end word" % directory)
        failures += 1
    expected = expected[:-1]
    if words != expected:
        failures += 1
        print("%s: %d words from the model, %d expected" % (directory, len(words), len(expected)))
        for index, (got, want) in enumerate(zip(words, expected)):
            if got != want:
                print("%s: word %d is %016x, expected %016x" % (directory, index, got, want))
                break
    for address, value, want in mismatches:
        print("%s: read 0x%03x gives %08x, script expects %08x" % (directory, address, value, want))
        failures += 1
    print("%s: %d words, %s" % (directory, len(words), "pass" if failures == 0 else "FAIL"))
    return failures


def default_lanes():
    top = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "agadir_cpm.sv")
    if os.path.exists(top):
        with open(top) as source:
            match = re.search(r"parameter\s+(?:int\s+(?:unsigned\s+)?)?LANES\s*=\s*(\d+)", source.read())
            if match:
                return int(match.group(1))
    return 4


def main(argv):
    if len(argv) < 2:
        print("usage: agadir_model.py CASE_DIRECTORY... [--lanes N] [--show]", file=sys.stderr)
        return 2
    show = "--show" in argv
    argv = [argument for argument in argv if argument != "--show"]
    lanes = default_lanes()
    if "--lanes" in argv:
        position = argv.index("--lanes")
        lanes = int(argv[position + 1])
        argv = argv[:position] + argv[position + 2:]
    directories = [path for path in argv[1:] if os.path.isfile(os.path.join(path, "stream.hex"))]
    failures = sum(check_case(directory, lanes, show) for directory in directories)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
