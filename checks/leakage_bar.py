#!/usr/bin/env python3
"""Hot-idle leakage of the recovered cluster against its bar and release 1.3.

Reads two summaries that make leakage-report writes (release 1.3's and the
one just built), prints each class and flavour side by side, and fails when
the built level's 'level in all' at hot idle lies above the bar, compared
unrounded.
"""

import argparse
import os
import re
import sys
import tempfile

ROW = re.compile(r"^(clock|logic|macro|physical|register|spare)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+([-0-9.eE+]+)\s+")
TERM = re.compile(r"^(own cells|\d+ x \S+ \([^)]*\)|level in all)\s+([-0-9.eE+]+)\s+")


class Unreadable(Exception):
    pass


def read_summary(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    classes, terms = {}, {}
    for line in open(path).read().splitlines():
        if match := ROW.match(line):
            classes[(match[1], match[2], match[3])] = (int(match[4]), float(match[6]))
        elif match := TERM.match(line):
            terms[match[1]] = float(match[2])
    if "level in all" not in terms or not classes:
        raise Unreadable(f"{path} has no class rows or no 'level in all' row")
    return classes, terms


def compare(release_path, built_path, bar):
    release, built = read_summary(release_path), read_summary(built_path)
    print(f"{'class':9} {'flavour':7} {'macro':16} {'cells 1.3':>9} {'cells':>7} {'1.3 mW':>10} {'mW':>10}")
    for key in sorted(set(release[0]) | set(built[0])):
        old_cells, old_mw = release[0].get(key, (0, 0.0))
        new_cells, new_mw = built[0].get(key, (0, 0.0))
        print(f"{key[0]:9} {key[1]:7} {key[2]:16} {old_cells:9d} {new_cells:7d} {old_mw:10.6f} {new_mw:10.6f}")
    print()
    for term in sorted(set(release[1]) | set(built[1]), key=lambda name: name == "level in all"):
        old, new = release[1].get(term), built[1].get(term)
        print(f"{term:40} {'-' if old is None else f'{old:.6f}':>10} {'-' if new is None else f'{new:.6f}':>10}")
    level = built[1]["level in all"]
    verdict = "PASS" if level <= bar else "FAIL"
    print(f"{verdict} hot-idle leakage {level:.6f} mW against at most {bar} mW "
          f"(release 1.3: {release[1]['level in all']:.6f} mW)")
    return verdict == "PASS"


def selftest():
    text = ("class     flavour macro              cells   share  hot_idle_mw        tt_mw        ff_mw\n"
            "logic     R       -                  100   50.0%     {logic:.6f}     0.000100     0.000100\n"
            "macro     -       fakeram_256x64         8       -     1.000000     1.000000     1.000000\n\n"
            "term                                      hot_idle_mw        tt_mw        ff_mw\n"
            "own cells                                    {logic:.6f}     0.000100     0.000100\n"
            "level in all                                 {level:.6f}     1.000100     1.000100\n")
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        release, good, high, broken = (os.path.join(folder, name) for name in ("release", "good", "high", "broken"))
        open(release, "w").write(text.format(logic=0.5, level=1.5))
        open(good, "w").write(text.format(logic=0.505, level=1.505))
        open(high, "w").write(text.format(logic=0.52, level=1.52))
        open(broken, "w").write("level in all 1.0\n")
        for name, path, wanted in (("within the bar", good, True), ("over the bar", high, False)):
            passed = compare(release, path, 1.515)
            failures += passed != wanted
            print(f"{'pass' if passed == wanted else 'FAIL'}  {name}\n")
        try:
            compare(release, broken, 1.515)
            failures += 1
            print("FAIL  unreadable summary was read")
        except Unreadable as error:
            print(f"pass  unreadable summary: {error}")
    print("self-test " + ("passed" if not failures else f"failed in {failures} case(s)"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", help="release 1.3's summary of the recovered cluster")
    parser.add_argument("--built", help="the summary just built")
    parser.add_argument("--max-mw", type=float, help="the bar at hot idle, mW")
    parser.add_argument("--selftest", action="store_true")
    options = parser.parse_args()
    if options.selftest:
        return selftest()
    if not (options.release and options.built and options.max_mw):
        parser.error("--release, --built and --max-mw are needed")
    try:
        return 0 if compare(options.release, options.built, options.max_mw) else 1
    except Unreadable as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
