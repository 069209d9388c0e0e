#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlation.py
# Estimate against extraction, per endpoint and pin
# ----------------------------------------------------------------------------
"""Compares the slack files that correlation.tcl writes.

Each difference is the extracted slack less the estimated one, so a
negative figure means that the routed block is worse than the estimate.
Endpoints within 60 ps of failing in either file are counted, by class
(flow/scripts/hold_classes.tcl), and all but the SRAM inputs together as
"other". With --slack, the hold slacks of one file by class.
"""
import statistics
import sys
from pathlib import Path


def load(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split('\t')
        if len(fields) != 3:
            sys.exit(f'correlation: unparsed line in {path}: {line!r}')
        if fields[1] not in CLASSES:
            sys.exit(f'correlation: unknown class in {path}: {line!r}')
        table[fields[0]] = (fields[1], float(fields[2]))
    if not table:
        sys.exit(f'correlation: {path} is empty')
    return table


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


CLASSES = ('sram', 'scan_leaf', 'scan_cross', 'data', 'port')
GROUPS = [(name, (name,)) for name in CLASSES] + [('other', CLASSES[1:])]


def slacks(paths):
    thresholds = (0, 10, 14, 18, 22, 26, 34)
    print(f'{"file":28s} {"class":10s} {"count":>6s} {"worst":>8s} {"1%":>8s} {"median":>8s} '
          + ' '.join(f'{"<" + str(limit):>6s}' for limit in thresholds))
    for path in paths:
        table = load(path)
        for name, members in GROUPS:
            values = [slack for cls, slack in table.values() if cls in members]
            if not values:
                continue
            print(f'{Path(path).stem:28s} {name:10s} {len(values):6d} {min(values):+8.2f} '
                  f'{percentile(values, 0.01):+8.2f} {statistics.median(values):+8.2f} '
                  + ' '.join(f'{sum(value < limit for value in values):6d}' for limit in thresholds))


def main():
    if sys.argv[1] == '--slack':
        slacks(sys.argv[2:])
        return
    folder, estimate, extracted = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    print(f'{"check":12s} {"endpoints":10s} {"count":>6s} {"median":>8s} {"1%":>8s} '
          f'{"0.1%":>8s} {"worst":>8s} {"est. worst":>10s} {"ext. worst":>10s}')
    for check, name in (('hold func', 'func_fast'), ('hold shift', 'shift_fast'),
                        ('setup func', 'func_slow')):
        first = load(folder / f'{estimate}_{name}.tsv')
        second = load(folder / f'{extracted}_{name}.tsv')
        for label, members in GROUPS:
            keys = [key for key in first if key in second and first[key][0] in members
                    and min(first[key][1], second[key][1]) < 60]
            if not keys:
                continue
            differences = [second[key][1] - first[key][1] for key in keys]
            print(f'{check:12s} {label:10s} {len(keys):6d} {statistics.median(differences):+8.2f} '
                  f'{percentile(differences, 0.01):+8.2f} {percentile(differences, 0.001):+8.2f} '
                  f'{min(differences):+8.2f} '
                  f'{min(first[key][1] for key in keys):+10.2f} '
                  f'{min(second[key][1] for key in keys):+10.2f}')
    first = dict((line.split('\t')[0], float(line.split('\t')[1])) for line in
                 (folder / f'{estimate}_func_slow.tsv.slew').read_text().splitlines())
    second = dict((line.split('\t')[0], float(line.split('\t')[1])) for line in
                  (folder / f'{extracted}_func_slow.tsv.slew').read_text().splitlines())
    ratios = [second[pin] / first[pin] for pin in first if pin in second and first[pin] > 100]
    if not ratios:
        sys.exit('correlation: no pin slew over 100 ps to compare')
    print(f'slew at SS, {len(ratios)} pins over 100 ps: extracted/estimate median '
          f'{statistics.median(ratios):.3f}, 99% under {percentile(ratios, 0.99):.3f}, '
          f'most {max(ratios):.3f}; highest extracted {max(second.values()):.1f} ps')


if __name__ == '__main__':
    main()
