#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_long_run.py
# Kalman resolution and field wrap over a long run
# ----------------------------------------------------------------------------

import argparse
import sys

import agadir_model as model
import fp32

SETTLE = 200
TOLERANCE = 2


# ----------------------------------------------------------------------------
# FP32-only phase, used to show the check fails
# ----------------------------------------------------------------------------

def recentre_never(track):
    pass


def output_fp32_only(track):
    return fp32.int32(fp32.rint(fp32.mul(track.phase, model.FP_65536)))


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def run(occasions, rate, start):
    """Feeds phase differences with a steady rate; returns the error in Q16.16 steps per occasion."""
    settings = model.Settings()
    tracks = [model.Track() for _ in range(8)]
    reference = model.StationResult(0, npaths=1, delay=0, phase=0)
    errors = []
    outputs = []
    for occasion in range(occasions):
        truth = start + rate * occasion
        measured = model.StationResult(1, npaths=1, delay=0, phase=round(truth * 65536) & 0xFFFF)
        words = model.run_occasion(tracks, {0: reference, 1: measured}, settings)
        output = words[1] & 0xFFFFFFFF
        expected = round(truth * 65536) & 0xFFFFFFFF
        errors.append(((output - expected + (1 << 31)) & 0xFFFFFFFF) - (1 << 31))
        outputs.append(output)
    return errors, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--occasions", type=int, default=100000)
    parser.add_argument("--fp32-only", action="store_true", help="keep the whole phase in FP32")
    arguments = parser.parse_args()
    if arguments.fp32_only:
        model.Track.recentre = recentre_never
        model.Track.output = output_fp32_only

    failures = 0
    for rate, start in ((0.4377, 0.25), (-0.3711, 0.6)):
        errors, outputs = run(arguments.occasions, rate, start)
        settled = errors[SETTLE:]
        worst = max(abs(error) for error in settled)
        tail = max(abs(error) for error in settled[-1000:])
        crossings = sum(1 for a, b in zip(outputs, outputs[1:]) if (a ^ b) >> 31)
        travel = rate * (arguments.occasions - 1)
        good = worst <= TOLERANCE and crossings > 0
        failures += not good
        print("rate %+.4f: %.0f cycles, final field %08x, sign-bit crossings %d, worst error %d, last 1000 %d "
              "(limit %d): %s" % (rate, travel, outputs[-1], crossings, worst, tail, TOLERANCE,
                                  "pass" if good else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
