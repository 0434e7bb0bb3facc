#!/usr/bin/env python3

import argparse
import gzip
import re
import sys


class Unreadable(Exception):
    pass


# LIBERTY GROUPS
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Unreadable(f"group at offset {start} is not closed")


def pins(text):
    """Each pin group of the view's cell: name, direction, timing types."""
    found = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text):
        body = text[match.end() - 1:group_end(text, match.end() - 1) + 1]
        direction = re.search(r"\bdirection\s*:\s*(\w+)\s*;", body)
        if not direction:
            raise Unreadable(f"pin {match.group(1)} has no direction")
        found[match.group(1)] = {
            "direction": direction.group(1),
            "types": set(re.findall(r"\btiming_type\s*:\s*(\w+)\s*;", body)),
            "clock": re.search(r"\bclock\s*:\s*true\s*;", body) is not None,
        }
    if not found:
        raise Unreadable("no pin groups")
    return found


# CHECK
def check(path, clocks):
    view = pins(read_text(path))
    missing = []
    for name, pin in sorted(view.items()):
        if pin["direction"] != "input" or pin["clock"] or name in clocks:
            continue
        has_setup = any(kind.startswith("setup_") for kind in pin["types"])
        has_hold = any(kind.startswith("hold_") for kind in pin["types"])
        if not (has_setup and has_hold):
            lacks = [kind for kind, present in (("setup", has_setup), ("hold", has_hold)) if not present]
            missing.append(f"{name} ({' and '.join(lacks)})")
    inputs = sum(1 for name, pin in view.items()
                 if pin["direction"] == "input" and not pin["clock"] and name not in clocks)
    return inputs, missing


def main():
    parser = argparse.ArgumentParser(description="Every data input of a timing view has setup and hold")
    parser.add_argument("views", nargs="+", help="Liberty views")
    parser.add_argument("--clock", action="append", default=["clk"], help="clock pins, left out")
    parser.add_argument("--require", action="append", default=[],
                        help="a pin that must be in every view (scan_en, say)")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.views:
        try:
            inputs, missing = check(path, set(arguments.clock))
            view = pins(read_text(path))
        except (OSError, Unreadable) as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        absent = [name for name in arguments.require if name not in view]
        if absent:
            print(f"FAIL {path}: no pin {', '.join(absent)}")
            failed = True
        if missing:
            print(f"FAIL {path}: {len(missing)} of {inputs} inputs without setup or hold: {', '.join(missing[:8])}"
                  + (" ..." if len(missing) > 8 else ""))
            failed = True
        elif not absent:
            print(f"ok   {path}: setup and hold on all {inputs} inputs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
