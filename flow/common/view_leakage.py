#!/usr/bin/env python3
"""Puts a level's leakage into its hand-off Liberty view, or checks it there.

The router's timing-model writer gives a level's Liberty no leakage. This
takes the 'level in all' row of the level's leakage summary (written by
flow/common/leakage_summary.py from reports with no clock and no switching)
at the view's own corner, and writes it as the cell's cell_leakage_power in
the library's leakage unit, with a note in the library's comment on where
it comes from. The writer's first-line stamp is left out.

    view_leakage.py write --lib IN --summary S --corner slow|typical|fast --output OUT
    view_leakage.py check --lib LIB --summary S --corner slow|typical|fast

'check' fails unless the view carries exactly one cell_leakage_power and it
equals the summary's figure.
"""

import argparse
import re
import sys

COLUMN = {"slow": 0, "typical": 1, "fast": 2}
NAMES = {"slow": "SS 0.63 V 100 C", "typical": "TT 0.70 V 25 C", "fast": "FF 0.77 V 0 C"}
UNITS = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}


class Unreadable(Exception):
    pass


def level_leakage_mw(summary, corner):
    """The summary's 'level in all' figure at a corner, in mW."""
    with open(summary) as text:
        lines = text.read().splitlines()
    head = [line for line in lines if line.startswith("term ")]
    rows = [line for line in lines if line.startswith("level in all ")]
    if len(head) != 1 or len(rows) != 1:
        raise Unreadable(f"{summary}: expected one 'term' head and one 'level in all' row")
    if head[0].split()[1:] != ["hot_idle_mw", "tt_mw", "ff_mw"]:
        raise Unreadable(f"{summary}: unexpected columns {head[0].split()[1:]}")
    values = rows[0].split()[3:]
    if len(values) != 3:
        raise Unreadable(f"{summary}: 'level in all' has {len(values)} figures, expected 3")
    return float(values[COLUMN[corner]]), summary


def leakage_unit(lib_text):
    match = re.search(r'^\s*leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW|W)"?\s*;', lib_text, re.M)
    if not match:
        raise Unreadable("no leakage_power_unit in the library")
    return match.group(1)


def corner_of(lib_text):
    match = re.search(r"^\s*nom_temperature\s*:\s*([-0-9.]+)\s*;", lib_text, re.M)
    if not match:
        raise Unreadable("no nom_temperature in the library")
    return {100.0: "slow", 25.0: "typical", 0.0: "fast"}.get(float(match.group(1)))


def write(args):
    with open(args.lib) as lib:
        text = lib.read()
    lines = text.splitlines(keepends=True)
    if lines and "generated-by" in lines[0]:
        lines = lines[1:]
    text = "".join(lines)
    if corner_of(text) != args.corner:
        raise Unreadable(f"{args.lib}: the library's temperature is not that of the {args.corner} corner")
    if "cell_leakage_power" in text:
        raise Unreadable(f"{args.lib}: already carries leakage")
    unit = leakage_unit(text)
    value_mw, source = level_leakage_mw(args.summary, args.corner)
    value = value_mw * 1e-3 / UNITS[unit]
    cells = list(re.finditer(r"^([ \t]*)cell[ \t]*\([ \t]*\"?(\w+)\"?[ \t]*\)[ \t]*\{[ \t]*\n", text, re.M))
    if len(cells) != 1:
        raise Unreadable(f"{args.lib}: expected one cell group, found {len(cells)}")
    cell = cells[0]
    indent = cell.group(1) + "  "
    text = (text[:cell.end()] + f"{indent}cell_leakage_power : {value:.1f};\n" + text[cell.end():])
    comment = re.search(r'^(\s*)comment\s*:\s*"([^"]*)"\s*;', text, re.M)
    note = (f"cell_leakage_power is the level's leakage with no clock and no switching at this corner "
            f"({NAMES[args.corner]}), "
            f"{value_mw:.6f} mW, from its leakage report ({args.command})")
    if comment:
        joined = (comment.group(2) + " " if comment.group(2) else "") + note
        text = text[:comment.start()] + f'{comment.group(1)}comment : "{joined}";' + text[comment.end():]
    else:
        raise Unreadable(f"{args.lib}: no library comment to carry the note")
    with open(args.output, "w") as out:
        out.write(text)
    print(f"{args.output}: cell_leakage_power {value:.1f} {unit} ({value_mw:.6f} mW) from {source}")


def check(args):
    with open(args.lib) as lib:
        text = lib.read()
    unit = leakage_unit(text)
    found = re.findall(r"^\s*cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;", text, re.M)
    if len(found) != 1:
        raise Unreadable(f"{args.lib}: {len(found)} cell_leakage_power lines, expected 1")
    value_mw, source = level_leakage_mw(args.summary, args.corner)
    view_mw = float(found[0]) * UNITS[unit] / 1e-3
    if abs(view_mw - value_mw) > 1e-9:
        raise Unreadable(f"{args.lib}: {view_mw:.6f} mW in the view, {value_mw:.6f} mW in {source}")
    print(f"agrees: {args.lib} {view_mw:.6f} mW = {source} ({args.corner})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--lib", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(COLUMN))
    parser.add_argument("--output")
    parser.add_argument("--command", default="make leakage-report")
    args = parser.parse_args()
    try:
        if args.action == "write":
            if not args.output:
                raise Unreadable("write needs --output")
            write(args)
        else:
            check(args)
    except (OSError, ValueError, Unreadable) as error:
        print(f"view leakage: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
