#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# delay_cells.py
# Delay per area of hold buffer candidates
# ----------------------------------------------------------------------------

import gzip
import os
import re
import sys

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
slew = float(sys.argv[1]) if len(sys.argv) > 1 else 15.0
wire = float(sys.argv[2]) if len(sys.argv) > 2 else 2.0

# ----------------------------------------------------------------------------
# Liberty and LEF readers
# ----------------------------------------------------------------------------


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block(text, header):
    start = text.index(header)
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position]
    sys.exit(f"unbalanced braces after {header}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def table(cell, name):
    body = block(cell, name + " (")
    slews = numbers(re.search(r'index_1 \("([^"]*)"', body).group(1))
    loads = numbers(re.search(r'index_2 \("([^"]*)"', body).group(1))
    values = numbers(re.search(r"values \((.*?)\);", body, re.S).group(1))
    return slews, loads, [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]


def bracket(axis, value):
    upper = next((index for index, point in enumerate(axis) if point >= value), len(axis) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(cell, name, load):
    slews, loads, values = table(cell, name)
    row, next_row, row_weight = bracket(slews, slew)
    column, next_column, column_weight = bracket(loads, load)
    top = values[row][column] * (1 - column_weight) + values[row][next_column] * column_weight
    bottom = values[next_row][column] * (1 - column_weight) + values[next_row][next_column] * column_weight
    return top * (1 - row_weight) + bottom * row_weight


def pin_capacitance(cell, pin):
    return float(re.search(r"capacitance : ([\d.]+);", block(cell, f"pin ({pin})")).group(1))


def leakage(cell):
    for entry in re.findall(r"leakage_power \(\) \{(.*?)\}", cell, re.S):
        if "when" not in entry and "VDD" in entry:
            return float(re.search(r"value : ([\d.]+);", entry).group(1))
    sys.exit("no leakage_power without a state")


def lef_sizes(vt):
    text = read(os.path.join(platform, f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef"))
    return {name: float(width) * float(height)
            for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)}


# ----------------------------------------------------------------------------
# Load of one scan input
# ----------------------------------------------------------------------------

# Signal wire capacitance from setRC.tcl in fF per um.
wire_capacitance = 0.173323

# ----------------------------------------------------------------------------
# Table by corner and threshold voltage
# ----------------------------------------------------------------------------

lib_dir = os.path.join(platform, "lib/NLDM")
print(f"input slew {slew:.0f} ps, load SDFHx1 SI plus {wire:.1f} um of wire")
print(f"{'corner':6s} {'cell':22s} {'area':>7s} {'load':>5s} {'rise':>6s} {'fall':>6s} {'mean':>6s} "
      f"{'ps/um2':>7s} {'cap A':>6s} {'leak':>7s}")
print(f"{'':6s} {'':22s} {'(um2)':>7s} {'(fF)':>5s} {'(ps)':>6s} {'(ps)':>6s} {'(ps)':>6s} "
      f"{'':>7s} {'(fF)':>6s} {'(pW)':>7s}")
for corner in ("FF", "SS"):
    for vt, suffix in (("RVT", "R"), ("LVT", "L")):
        sizes = lef_sizes(suffix)
        sequential = read(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"))
        scan_input = pin_capacitance(block(sequential, f"cell (SDFHx1_ASAP7_75t_{suffix})"), "SI")
        load = scan_input + wire * wire_capacitance
        library = read(os.path.join(lib_dir, f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz"))
        for base in ("BUFx2", "HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67"):
            name = f"{base}_ASAP7_75t_{suffix}"
            cell = block(library, f"cell ({name})")
            rise = lookup(cell, "cell_rise", load)
            fall = lookup(cell, "cell_fall", load)
            mean = (rise + fall) / 2
            area = sizes[name]
            print(f"{corner:6s} {name:22s} {area:7.4f} {load:5.2f} {rise:6.1f} {fall:6.1f} {mean:6.1f} "
                  f"{mean / area:7.0f} {pin_capacitance(cell, 'A'):6.3f} {leakage(cell):7.1f}")
    print()
