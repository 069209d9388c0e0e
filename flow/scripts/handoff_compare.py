# ----------------------------------------------------------------------------
# handoff_compare.py
# Port arcs: mode SDC, plain SDC and timing model
# ----------------------------------------------------------------------------

import pathlib
import re
import sys

reports = pathlib.Path(sys.argv[1])

# The plain SDC must time the flat design exactly as the mode SDC does. The
# slacks are written to 0.01 ps.
TOLERANCE = 0.015


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split() + ["", ""]
        slacks[tuple(fields[0:4])] = {"slack": fields[4], "sram": fields[5], "endpoint": fields[6]}
    return slacks


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


# Corners of the drive range, as set by drive_range in handoff_paths.tcl
DRIVES = ("sdc", "sharp", "sharp_clock", "sharp_data")

failed = []
summary = [f"{'mode':<6} {'corner':<6} {'drive':<11} {'group':<11} {'check':<5} {'arcs':>4} {'flat worst':>10} "
           f"{'model-flat':>21}"]
for mode in ("func", "shift"):
    for corner in ("ss", "ff"):
        stem = f"slack_{mode}_{corner}"
        source = read_slacks(reports / f"{stem}_source.txt")
        plain = read_slacks(reports / f"{stem}_plain_sdc.txt")
        where = f"{mode} {corner}"

        # Mode SDC against plain SDC
        for key in sorted(source.keys() ^ plain.keys()):
            failed.append(f"{where} {' '.join(key)}: timed under one SDC only")
        for key in sorted(source.keys() & plain.keys()):
            first, second = source[key]["slack"], plain[key]["slack"]
            if "unconstrained" in (first, second):
                if first != second:
                    failed.append(f"{where} {' '.join(key)}: {first} with the mode SDC, {second} with the plain SDC")
            elif abs(float(first) - float(second)) > TOLERANCE:
                failed.append(f"{where} {' '.join(key)}: {first} with the mode SDC, {second} with the plain SDC")

        # Model against flat timing, every arc at every drive
        rows = [f"{'port':<16} {'check':<5} {'edge':<4} {'clock':<8} {'drive':<11} {'mode SDC':>9} {'flat':>9} "
                f"{'model':>9} {'model-flat':>10} {'SRAM':>4}"]
        for drive in DRIVES:
            flat_slacks = read_slacks(reports / f"{stem}_plain_{drive}.txt")
            model = read_slacks(reports / f"{stem}_model_{drive}.txt")
            at = f"{where} {drive}"
            arcs = {key: value for key, value in flat_slacks.items() if key[0] != "design"}
            for key in sorted(model.keys() - arcs.keys()):
                if model[key]["slack"] != "unconstrained":
                    failed.append(f"{at} {' '.join(key)}: timed by the model alone")
            groups = {}
            for key in sorted(arcs):
                flat = arcs[key]["slack"]
                timed = model.get(key, {"slack": "missing"})["slack"]
                mark = "est" if arcs[key]["sram"] == "sram" else ""
                difference = ""
                if flat == "unconstrained" or timed in ("unconstrained", "missing"):
                    if flat != timed:
                        failed.append(f"{at} {' '.join(key)}: {flat} flat, {timed} through the model")
                else:
                    excess = float(timed) - float(flat)
                    difference = f"{excess:+.2f}"
                    if excess > 0:
                        failed.append(f"{at} {' '.join(key)}: model optimistic by {excess:.2f} ps "
                                      f"({timed} against {flat} flat)")
                    entry = groups.setdefault((group(key[0]), key[1]), [0, float(flat), excess, excess])
                    entry[0] += 1
                    entry[1] = min(entry[1], float(flat))
                    entry[2] = min(entry[2], excess)
                    entry[3] = max(entry[3], excess)
                mode_sdc = source.get(key, {}).get("slack", "") if drive == "sdc" else ""
                rows.append(f"{key[0]:<16} {key[1]:<5} {key[2]:<4} {key[3]:<8} {drive:<11} {mode_sdc:>9} "
                            f"{flat:>9} {timed:>9} {difference:>10} {mark:>4}")

            for (name, check), (count, worst, low, high) in sorted(groups.items()):
                summary.append(f"{mode:<6} {corner:<6} {drive:<11} {name:<11} {check:<5} {count:>4} {worst:>10.2f} "
                               f"{low:>+10.2f} {high:>+10.2f}")
            for check in ("setup", "hold"):
                spans = [value for (name, kind), value in groups.items() if kind == check]
                if spans:
                    print(f"handoff: {at} {check}: {sum(s[0] for s in spans)} arcs, model against flat "
                          f"from {min(s[2] for s in spans):+.2f} to {max(s[3] for s in spans):+.2f} ps")
        (reports / f"compare_{mode}_{corner}.txt").write_text("\n".join(rows) + "\n")

(reports / "compare_summary.txt").write_text("\n".join(summary) + "\n")
if failed:
    print("handoff: FAIL\n  " + "\n  ".join(failed))
    sys.exit(1)
print("handoff: the plain SDCs time the flat design as the mode SDCs do, and no model arc is optimistic "
      "at any corner of the drive range")
