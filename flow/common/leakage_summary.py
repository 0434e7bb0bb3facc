#!/usr/bin/env python3

import argparse
import re
import sys

CORNERS = (("slow", "hot idle, SS 0.63 V 100 C"), ("typical", "TT 0.70 V 25 C"))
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--state", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--tile-slow", help="the tile's own report at the slow corner, for a top")
    parser.add_argument("--tile-typical", help="the tile's own report at the typical corner, for a top")
    parser.add_argument("--command", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        reports = {}
        for corner, path in (("slow", args.slow), ("typical", args.typical)):
            read_corner, rows, total = read_report(path)
            if read_corner != corner:
                raise Unreadable(f"{path}: corner {read_corner}, expected {corner}")
            reports[corner] = (rows, total)
        tiles = {}
        if args.tile_slow or args.tile_typical:
            for corner, path in (("slow", args.tile_slow), ("typical", args.tile_typical)):
                if not path:
                    raise Unreadable(f"no tile report at the {corner} corner")
                tiles[corner] = read_report(path)[2]
    except (OSError, Unreadable) as error:
        print(f"leakage summary: {error}", file=sys.stderr)
        return 1

    out = [f"Leakage and flavour mix of {args.level}, {args.state}",
           f"Written by: {args.command}",
           "Leakage is the router's power report with no clock and no switching (mW).", ""]

    # CELLS BY CLASS AND FLAVOUR
    rows, _ = reports["slow"]
    typical = {(row[0], row[1], row[2]): row[4] for row in reports["typical"][0]}
    cells = sum(row[3] for row in rows if row[0] not in ("physical", "macro"))
    out.append(f"{'class':<9} {'flavour':<7} {'macro':<16} {'cells':>7} {'share':>7} {'hot_idle_mw':>12} {'tt_mw':>10}")
    for row in rows:
        share = f"{100.0 * row[3] / cells:.1f}%" if row[0] not in ("physical", "macro") else "-"
        out.append(f"{row[0]:<9} {row[1]:<7} {row[2]:<16} {row[3]:>7} {share:>7} {row[4]:>12.6f} "
                   f"{typical.get(row[:3], float('nan')):>10.6f}")
    for vt in ("L", "R", "SL"):
        count = sum(row[3] for row in rows if row[1] == vt and row[0] not in ("physical", "macro"))
        out.append(f"{vt}VT share of logic, register and clock cells: {100.0 * count / cells:.1f}% ({count} of {cells})")
    out.append("")

    # TOTALS
    out.append(f"{'term':<40} {'hot_idle_mw':>12} {'tt_mw':>10}")
    if tiles:
        own = {corner: sum(row[4] for row in reports[corner][0] if row[0] != "macro") for corner in reports}
        out.append(f"{'own cells':<40} {own['slow']:>12.6f} {own['typical']:>10.6f}")
        for macro in sorted({row[2] for row in rows if row[0] == "macro"}):
            count = sum(row[3] for row in rows if row[2] == macro)
            value = {corner: sum(row[4] for row in reports[corner][0] if row[2] == macro) for corner in reports}
            if macro == "vdsp_tile":
                if any(value.values()):
                    print("leakage summary: the tile's view now carries leakage; count it once", file=sys.stderr)
                    return 1
                value = {corner: count * tiles[corner] for corner in reports}
                label = f"{count} x vdsp_tile (own report)"
            else:
                label = f"{count} x {macro} (typical view)"
            out.append(f"{label:<40} {value['slow']:>12.6f} {value['typical']:>10.6f}")
            own = {corner: own[corner] + value[corner] for corner in reports}
        out.append(f"{'level in all':<40} {own['slow']:>12.6f} {own['typical']:>10.6f}")
    else:
        out.append(f"{'level in all':<40} {reports['slow'][1]:>12.6f} {reports['typical'][1]:>10.6f}")

    with open(args.output, "w") as summary:
        summary.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
