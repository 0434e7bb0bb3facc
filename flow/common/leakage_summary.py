#!/usr/bin/env python3
"""Leakage and flavour mix of one level from its per-corner leakage reports.

Each report is written by flow/common/leakage_report.tcl at one corner with
no clock and no switching. A top counts each tile from the tile's own
report, since the tile's timing view as the router writes it carries no
leakage. The last table's 'level in all' row is what the level's hand-off
Liberty carries at each corner.
"""

import argparse
import re
import sys

# Corners in the order of the report's columns: the kit's only hot library
# first (hot idle), then typical and fast
CORNERS = (("slow", "hot_idle_mw", "SS 0.63 V 100 C"), ("typical", "tt_mw", "TT 0.70 V 25 C"),
           ("fast", "ff_mw", "FF 0.77 V 0 C"))
ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\d+)\s+([-0-9.eE+]+)$")


class Unreadable(Exception):
    pass


def read_report(path):
    rows = []
    total = None
    corner = None
    with open(path) as report:
        lines = report.read().splitlines()
    for line in lines:
        if line.startswith("corner "):
            corner = line.split()[1]
        elif line.startswith("total "):
            total = float(line.split()[1])
        elif line.startswith(("level ", "database ", "class ")):
            continue
        else:
            match = ROW.match(line)
            if not match:
                raise Unreadable(f"{path}: unread line: {line}")
            rows.append((match.group(1), match.group(2), match.group(3), int(match.group(4)), float(match.group(5))))
    if total is None or corner is None:
        raise Unreadable(f"{path}: no corner or total")
    if abs(sum(row[4] for row in rows) - total) > 1e-5:
        raise Unreadable(f"{path}: rows do not add up to the total")
    return corner, rows, total


def corner_paths(pairs, what):
    paths = {}
    for pair in pairs or []:
        corner, sep, path = pair.partition("=")
        if not sep or corner not in dict((c[0], c) for c in CORNERS):
            raise Unreadable(f"{what} '{pair}': expected CORNER=PATH with CORNER one of slow, typical, fast")
        paths[corner] = path
    missing = [corner for corner, _, _ in CORNERS if corner not in paths]
    if missing:
        raise Unreadable(f"no {what} at the corner(s) {', '.join(missing)}")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--state", required=True)
    parser.add_argument("--report", action="append", help="CORNER=PATH, the level's report at each corner")
    parser.add_argument("--tile-report", action="append", help="CORNER=PATH, the tile's own report, for a top")
    parser.add_argument("--command", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        reports = {}
        for corner, path in corner_paths(args.report, "report").items():
            read_corner, rows, total = read_report(path)
            if read_corner != corner:
                raise Unreadable(f"{path}: corner {read_corner}, expected {corner}")
            reports[corner] = (rows, total)
        tiles = {}
        if args.tile_report:
            for corner, path in corner_paths(args.tile_report, "tile report").items():
                read_corner, _, total = read_report(path)
                if read_corner != corner:
                    raise Unreadable(f"{path}: corner {read_corner}, expected {corner}")
                tiles[corner] = total
    except (OSError, Unreadable) as error:
        print(f"leakage summary: {error}", file=sys.stderr)
        return 1

    corners = [corner for corner, _, _ in CORNERS]
    heads = " ".join(f"{head:>12}" for _, head, _ in CORNERS)
    out = [f"Leakage and flavour mix of {args.level}, {args.state}",
           f"Written by: {args.command}",
           "Leakage is the router's power report with no clock and no switching (mW), at "
           + ", ".join(f"{name} ({head})" for _, head, name in CORNERS) + ".", ""]

    # CELLS BY CLASS AND FLAVOUR
    rows, _ = reports["slow"]
    by_key = {corner: {row[:3]: row[4] for row in reports[corner][0]} for corner in corners}
    cells = sum(row[3] for row in rows if row[0] not in ("physical", "macro"))
    out.append(f"{'class':<9} {'flavour':<7} {'macro':<16} {'cells':>7} {'share':>7} {heads}")
    for row in rows:
        share = f"{100.0 * row[3] / cells:.1f}%" if row[0] not in ("physical", "macro") else "-"
        values = " ".join(f"{by_key[corner].get(row[:3], float('nan')):>12.6f}" for corner in corners)
        out.append(f"{row[0]:<9} {row[1]:<7} {row[2]:<16} {row[3]:>7} {share:>7} {values}")
    for vt in ("L", "R", "SL"):
        count = sum(row[3] for row in rows if row[1] == vt and row[0] not in ("physical", "macro"))
        out.append(f"{vt}VT share of logic, register, clock and spare cells: {100.0 * count / cells:.1f}% ({count} of {cells})")
    out.append("")

    # TOTALS
    def line(label, value):
        return f"{label:<40} " + " ".join(f"{value[corner]:>12.6f}" for corner in corners)

    out.append(f"{'term':<40} {heads}")
    if tiles:
        level = {corner: sum(row[4] for row in reports[corner][0] if row[0] != "macro") for corner in corners}
        out.append(line("own cells", level))
        for macro in sorted({row[2] for row in rows if row[0] == "macro"}):
            count = sum(row[3] for row in rows if row[2] == macro)
            value = {corner: sum(row[4] for row in reports[corner][0] if row[2] == macro) for corner in corners}
            if macro == "vdsp_tile":
                if any(value.values()):
                    print("leakage summary: the tile's view in the top's run carries leakage; count it once",
                          file=sys.stderr)
                    return 1
                value = {corner: count * tiles[corner] for corner in corners}
                label = f"{count} x vdsp_tile (own report)"
            else:
                label = f"{count} x {macro} (typical view)"
            out.append(line(label, value))
            level = {corner: level[corner] + value[corner] for corner in corners}
        out.append(line("level in all", level))
    else:
        out.append(line("level in all", {corner: reports[corner][1] for corner in corners}))

    with open(args.output, "w") as summary:
        summary.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
