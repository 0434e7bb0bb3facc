#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

FLAVOURS = ("L", "R", "SL")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NETLIST_KEYWORDS = {"wire", "input", "output", "inout", "assign", "supply0", "supply1", "tri", "reg"}


class Unreadable(Exception):
    pass


# MASTERS BY INSTANCE
def def_masters(text):
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise Unreadable("no COMPONENTS section")
    masters = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        component = re.match(r"- (\S+) (\S+)", statement)
        if not component:
            raise Unreadable(f"unread component: {statement[:80]}")
        masters.append(component.group(2))
    if len(masters) != int(match.group(1)):
        raise Unreadable(f"{len(masters)} components read of {match.group(1)} declared")
    return masters


def netlist_masters(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;#]", text)
    if len(modules) != 1:
        raise Unreadable(f"{len(modules)} modules, a flat netlist of one module was expected")
    body = re.search(r"\bmodule\b.*?\);(.*)\bendmodule\b", text, re.S)
    if not body:
        raise Unreadable("no module body")
    masters = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in NETLIST_KEYWORDS:
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)\s*\(", statement)
        if not instance:
            raise Unreadable(f"unread statement: {statement[:80]}")
        masters.append(instance.group(1))
    return masters


# SHARES
def count_flavours(masters, macros):
    counts = Counter()
    unknown = set()
    for master in masters:
        if master in macros or PHYSICAL_ONLY.match(master):
            continue
        cell = KIT_CELL.match(master)
        if cell:
            counts[cell.group(2)] += 1
        else:
            unknown.add(master)
    if unknown:
        raise Unreadable(f"cells of no known flavour and no listed macro: {', '.join(sorted(unknown)[:5])}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="DEF files or flat netlists, LABEL=PATH or PATH")
    parser.add_argument("--macro", action="append", default=[], help="master left out of the count")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="percent")
    parser.add_argument("--min-rvt", type=float, help="percent, the leakage target")
    parser.add_argument("--report", help="also write the table here")
    args = parser.parse_args()

    layouts = [(label or path, path) for label, _, path in (item.rpartition("=") for item in args.layouts)]
    width = max(len("layout"), *(len(label) for label, _path in layouts))
    lines = [f"{'layout':<{width}} {'cells':>7} " + " ".join(f"{flavour + 'VT %':>7}" for flavour in FLAVOURS)
             + "  verdict"]
    failed = False
    for label, path in layouts:
        try:
            text = open(path).read()
            masters = def_masters(text) if re.search(r"^DESIGN ", text, re.M) else netlist_masters(text)
            counts = count_flavours(masters, set(args.macro))
            total = sum(counts.values())
            if total == 0:
                raise Unreadable("no logic cells")
        except (OSError, UnicodeDecodeError, Unreadable) as error:
            lines.append(f"{label:<{width}} FAIL cannot be read: {error}")
            failed = True
            continue

        shares = {flavour: 100.0 * counts[flavour] / total for flavour in FLAVOURS}
        faults = []
        if shares["SL"] > args.max_slvt:
            faults.append(f"SLVT {shares['SL']:.1f}% over {args.max_slvt:g}%")
        if args.min_rvt is not None and shares["R"] < args.min_rvt:
            faults.append(f"RVT {shares['R']:.1f}% under {args.min_rvt:g}%")
        failed = failed or bool(faults)
        lines.append(f"{label:<{width}} {total:>7} " + " ".join(f"{shares[flavour]:>7.1f}" for flavour in FLAVOURS)
                     + "  " + ("FAIL " + "; ".join(faults) if faults else "PASS"))

    lines.append(f"vt mix: {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
