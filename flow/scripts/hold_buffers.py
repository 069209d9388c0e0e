#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffers.py
# Hold buffers by stage and endpoint class
# ----------------------------------------------------------------------------
"""Reads the files that hold_buffers.tcl writes, one per database in stage
order (LABEL=PATH), and prints the buffers that each database holds and
those that its stage added, by class, with their cell area."""
import sys
from pathlib import Path

CLASSES = ('scan_leaf', 'scan_cross', 'data', 'sram', 'port', 'none')


def load(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split('\t')
        if len(fields) != 4 or fields[3] not in CLASSES:
            sys.exit(f'hold_buffers: unparsed line in {path}: {line!r}')
        table[fields[0]] = (fields[1], float(fields[2]), fields[3])
    return table


def row(label, kind, table, names):
    counts = [sum(1 for name in names if table[name][2] == cls) for cls in CLASSES]
    area = sum(table[name][1] for name in names)
    print(f'{label:14s} {kind:6s} {len(names):7d} ' + ' '.join(f'{count:10d}' for count in counts)
          + f' {area:9.1f}')


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: hold_buffers.py LABEL=PATH ...')
    print(f'{"database":14s} {"":6s} {"buffers":>7s} ' + ' '.join(f'{cls:>10s}' for cls in CLASSES)
          + f' {"area um2":>9s}')
    previous = set()
    for argument in sys.argv[1:]:
        label, _, path = argument.partition('=')
        table = load(path)
        names = set(table)
        row(label, 'holds', table, names)
        row(label, 'added', table, names - previous)
        gone = len(previous - names)
        if gone:
            print(f'{label:14s} gone   {gone:7d}')
        previous = names


if __name__ == '__main__':
    main()
