# ----------------------------------------------------------------------------
# handoff_compare.py
# Port slacks: mode SDC, plain SDC and timing model
# ----------------------------------------------------------------------------

import pathlib
import sys

reports = pathlib.Path(sys.argv[1])

# The plain SDC must time the flat design exactly as the mode SDC does. The
# slacks are written to 0.01 ps.
TOLERANCE = 0.015


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split() + ["", ""]
        slacks[(fields[0], fields[1])] = {"slack": fields[2], "port": fields[3], "sram": fields[4]}
    return slacks


failed = []
for mode, with_model in (("func", True), ("shift", False)):
    for corner in ("ss", "ff"):
        stem = f"slack_{mode}_{corner}"
        source = read_slacks(reports / f"{stem}_source.txt")
        plain = read_slacks(reports / f"{stem}_plain.txt")
        model = read_slacks(reports / f"{stem}_model.txt") if with_model else {}
        if source.keys() != plain.keys():
            failed.append(f"{mode} {corner}: the two SDCs report different groups")
        rows = [f"{'group':<10} {'check':<5} {'mode SDC':>9} {'plain SDC':>9} {'model':>9} "
                f"{'model-flat':>10} {'SRAM':>4}  port (flat / model)"]
        for key, flat in source.items():
            other = plain.get(key, {"slack": "missing"})
            mark = "est" if flat["sram"] == "sram" else ""
            if "unconstrained" in (flat["slack"], other["slack"]):
                if flat["slack"] != other["slack"]:
                    failed.append(f"{mode} {corner} {key}: {flat['slack']} against {other['slack']}")
                rows.append(f"{key[0]:<10} {key[1]:<5} {flat['slack']:>9} {other['slack']:>9}")
                continue
            if other["slack"] == "missing" or abs(float(other["slack"]) - float(flat["slack"])) > TOLERANCE:
                failed.append(f"{mode} {corner} {key}: {flat['slack']} with the mode SDC, "
                              f"{other['slack']} with the plain SDC")
                continue
            timed = model.get(key, {"slack": "", "port": ""})
            difference = ""
            if timed["slack"] not in ("", "unconstrained"):
                difference = f"{float(timed['slack']) - float(other['slack']):+.2f}"
            elif with_model and key[0] != "design":
                failed.append(f"{mode} {corner} {key}: no path through the model")
            port = flat["port"] if timed["port"] in ("", flat["port"]) else f"{flat['port']} / {timed['port']}"
            rows.append(f"{key[0]:<10} {key[1]:<5} {flat['slack']:>9} {other['slack']:>9} {timed['slack']:>9} "
                        f"{difference:>10} {mark:>4}  {port}")
        (reports / f"compare_{mode}_{corner}.txt").write_text("\n".join(rows) + "\n")

if failed:
    print("handoff: FAIL\n  " + "\n  ".join(failed))
    sys.exit(1)
print("handoff: the plain SDCs time the flat design as the mode SDCs do")
