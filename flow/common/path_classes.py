#!/usr/bin/env python3
"""Groups the setup endpoints of flow/common/path_classes.tcl by class.

Each endpoint goes to the first class whose pattern matches its endpoint or,
for ports, its startpoint. The table gives, per class, the worst slack, the
endpoints under the limit and those below zero; a second table gives the
same per register bus (indices dropped). An endpoint that no class takes is
counted under 'other' and listed, so nothing is left out.
"""

import argparse
import re
import sys
from collections import OrderedDict

# (class, pattern on the endpoint) in order; 'port in' and 'port out' look
# at the startpoint and the endpoint being a port.
CLASSES = OrderedDict([
    ("multiply", r"\.cmac\.(digit_|partial|product_|mul)"),
    ("accumulate", r"\.cmac\.accumulator|\.cmac\.acc"),
    ("rounding", r"rounding|round\."),
    ("result buffer", r"^buffer\.|\.buffer\."),
    ("bank read", r"bank|regbank|operand"),
    ("result merge", r"merge_"),
    ("broadcast", r"u_bcast\.|^bc_|\.bc_|stage2_data|row_data|foot_"),
    ("collector", r"u_collect\."),
    ("sequencer", r"u_sequencer\.|u_agu\.|u_arbiter\.|u_config\.|u_axis_in\."),
    ("SRAM", r"u_sram_.*u_macro"),
    ("reset", r"rst_n|reset"),
])


def klass(endpoint, startpoint):
    if "/" not in endpoint:
        return "port out"
    if "/" not in startpoint:
        return "reset" if startpoint == "rst_n" else "port in"
    for name, pattern in CLASSES.items():
        if re.search(pattern, endpoint):
            return name
    return "other"


def bus(name):
    name = name.split("/")[0]
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--buses", type=int, default=25, help="how many buses to list")
    args = parser.parse_args()
    worst = None
    count = None
    paths = []
    with open(args.report) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "path" and len(fields) == 4:
                paths.append((float(fields[1]), fields[2], fields[3]))
            elif fields[0] == "worst" and len(fields) == 2:
                worst = float(fields[1])
            elif fields[0] == "endpoints" and len(fields) == 2:
                count = int(fields[1])
            elif fields[0] != "database":
                print(f"path classes: unread line: {line.strip()}", file=sys.stderr)
                return 1
    if worst is None or count is None or count != len(paths):
        print("path classes: the report is cut short", file=sys.stderr)
        return 1
    print(f"worst setup slack {worst:.1f} ps; {count} endpoints under the limit")
    groups = {}
    for slack, end, start in paths:
        for key, table in ((klass(end, start), "class"), (bus(end), "bus")):
            entry = groups.setdefault((table, key), [None, 0, 0])
            entry[0] = slack if entry[0] is None else min(entry[0], slack)
            entry[1] += 1
            entry[2] += slack < 0
    for table, limit in (("class", None), ("bus", args.buses)):
        rows = sorted(((v[0], k[1], v[1], v[2]) for k, v in groups.items() if k[0] == table))
        print(f"\n{table:<40} {'worst_ps':>9} {'endpoints':>9} {'failing':>8}")
        for slack, key, n, failing in rows[:limit]:
            print(f"{key:<40} {slack:>9.1f} {n:>9} {failing:>8}")
    others = [p for p in paths if klass(p[1], p[2]) == "other"]
    for slack, end, start in others[:10]:
        print(f"other: {slack:.1f} {end} <- {start}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
