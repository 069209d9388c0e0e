#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_referral.py
# Raw phase continuity across a delay grid boundary
# ----------------------------------------------------------------------------

import argparse
import sys

import agadir_model as model
from gen_cases import channel

STEP_LIMIT = 0.01


def phase_step(a, b):
    step = ((b - a + 32768) & 0xFFFF) - 32768
    return step / 65536.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unreferred", action="store_true", help="report the phase at subcarrier 0")
    arguments = parser.parse_args()

    settings = model.Settings(max_paths=1)
    delays = [10.30 + 0.01 * i for i in range(41)]
    phases = []
    for delay in delays:
        samples_i, samples_q = channel([(0.5, 0.0, delay)], 0.6, 0.0, None)
        result = model.measure_station(1, samples_i, samples_q, settings, referral=not arguments.unreferred)
        phases.append((result.delay, result.phase))

    worst = 0.0
    for (delay_a, phase_a), (delay_b, phase_b), t in zip(phases, phases[1:], delays[1:]):
        step = phase_step(phase_a, phase_b)
        worst = max(worst, abs(step))
        if delay_a != delay_b:
            print("t %.2f: grid delay %d -> %d, phase step %+.4f cycle" % (t, delay_a, delay_b, step))
    good = worst <= STEP_LIMIT
    print("worst phase step %.4f cycle over t = 10.30..10.70 (limit %.2f): %s"
          % (worst, STEP_LIMIT, "pass" if good else "FAIL"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
