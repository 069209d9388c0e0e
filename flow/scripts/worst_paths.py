# ----------------------------------------------------------------------------
# worst_paths.py
# Worst path of each mode, corner and check
# ----------------------------------------------------------------------------

import os
import re
import sys

# Reads the sign-off run's timing/MODE/CORNER/{setup,hold}.rpt. With a third
# argument MODE/CORNER/CHECK it prints that report's worst path in full.
root = sys.argv[1]
detail = sys.argv[2] if len(sys.argv) > 2 else None


def paths(report):
    text = open(report).read()
    for block in text.split("Startpoint: ")[1:]:
        slack = re.search(r"\n\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            sys.exit(f"no slack line in a path of {report}")
        end = re.search(r"Endpoint: (\S+)", block)
        yield float(slack.group(1)), block.split("\n")[0].strip(), end.group(1), block


if detail:
    mode, corner, check = detail.split("/")
    worst = min(paths(os.path.join(root, mode, corner, check + ".rpt")))
    print("Startpoint: " + worst[3].split("\n\n\n")[0])
    sys.exit(0)

print(f"{'mode':6s} {'corner':6s} {'check':6s} {'slack (ps)':>10s}  path")
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        for check in ("setup", "hold"):
            report = os.path.join(root, mode, corner, check + ".rpt")
            if not os.path.exists(report):
                sys.exit(f"missing {report}")
            slack, start, end, _ = min(paths(report))
            print(f"{mode:6s} {corner:6s} {check:6s} {slack * 1000:10.1f}  {start} -> {end}")
