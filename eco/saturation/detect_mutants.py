#!/usr/bin/env python3
"""Runs the saturation case on hand-made mutants of the patched detect.

Each mutant is a copy of the patched RTL with one edit in the collector's
detect. The saturation run must pass on the copy as patched and fail on
every mutant.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

COLLECT = "rtl/vdsp_collect.sv"
DETECT = "result[16*part] = beat[16*part] | (beat[16*part +: 16] == 16'h8000);"


def mutants():
    for bit in range(16):
        yield f"constant bit {bit} inverted", "16'h8000)", f"16'h{0x8000 ^ (1 << bit):04x})"

    # A detect that ignores bit 0 fires on 0x8001, where the OR changes
    # nothing, so that bit has no mutant of this kind.
    for bit in range(1, 16):
        mask = 0xFFFF ^ (1 << bit)
        yield (f"bit {bit} left out of the compare", "(beat[16*part +: 16] == 16'h8000)",
               f"((beat[16*part +: 16] & 16'h{mask:04x}) == 16'h{0x8000 & mask:04x})")
    yield "first part left out", "int part = 0;", "int part = 1;"
    yield "last part left out", "part < 2 * LANES;", "part < 2 * LANES - 1;"
    yield "OR made an AND", "beat[16*part] | (", "beat[16*part] & ("
    yield "compare inverted", "== 16'h8000", "!= 16'h8000"
    yield "detect of the next part", "(beat[16*part +: 16]", "(beat[(16*part+16)%128 +: 16]"


def mutate(source, old, new):
    """The collector with one edit, in the detect line where the text is found there."""
    if old in DETECT:
        return source.replace(DETECT, DETECT.replace(old, new, 1))
    if source.count(old) == 1:
        return source.replace(old, new)
    return None


def run(name, folder, args, collect):
    copy = Path(args.copy)
    folder.mkdir(parents=True)
    shutil.copytree(copy / "rtl", folder / "rtl")
    (folder / COLLECT).write_text(collect)

    # DESIGN AND CONFIGURATION
    description = json.loads(Path(args.design).read_text())
    description["files"] = [str(folder / Path(path).relative_to(copy)) for path in description["files"]]
    runs = [plusargs for plusargs in description["bench"]["plusargs"] if f"+test={args.test} " in plusargs + " "]
    if len(runs) != 1:
        raise SystemExit(f"{args.design} has {len(runs)} runs of {args.test}")
    description["bench"]["plusargs"] = runs
    (folder / "design.json").write_text(json.dumps(description, indent=2) + "\n")
    config = Path(args.config).read_text()
    config = re.sub(r"(?m)^design = .*$", f'design = "{folder}/design.json"', config)
    config = re.sub(r"(?m)^name = .*$", f'name = "satf_detect_{name}"', config)
    (folder / "signoff.toml").write_text(config)

    out = folder / "signoff"
    result = subprocess.run(["signoff", "run", str(folder / "signoff.toml"), "--only", "bench",
                             "-j", str(args.threads), "--out", str(out)], capture_output=True, text=True)
    (folder / "signoff.log").write_text(result.stdout + result.stderr)
    failures = []
    for log in sorted((out / "bench").glob("run.*.log")):
        failures += [line.strip() for line in log.read_text().splitlines() if "BENCH FAIL" in line]
    return result.returncode, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", default="build/saturation")
    parser.add_argument("--out", default="build/saturation_mutants")
    parser.add_argument("--design", default="designs/vdsp_cluster_saturation.json")
    parser.add_argument("--config", default="signoff/vdsp_cluster_saturation.toml")
    parser.add_argument("--test", default="saturation")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    source = (Path(args.copy) / COLLECT).read_text()
    if source.count(DETECT) != 1:
        print(f"{args.copy}/{COLLECT} does not hold the detect line once")
        return 1

    # PATCHED DETECT
    status, failures = run("patched", out / "patched", args, source)
    print(f"patched: exit {status}" + "".join(f", {line}" for line in failures[:1]))
    if status or failures:
        print("the saturation run fails on the patched copy, so the mutants show nothing")
        return 1

    # MUTANTS
    survivors = []
    total = 0
    for index, (label, old, new) in enumerate(mutants()):
        collect = mutate(source, old, new)
        if collect is None or collect == source:
            print(f"mutant {index} ({label}): the edit matches nothing")
            return 1
        status, failures = run(f"mutant_{index}", out / f"mutant_{index}", args, collect)
        caught = status != 0 and bool(failures)
        total += 1
        if not caught:
            survivors.append(index)
        print(f"mutant {index} ({label}): {'caught' if caught else 'SURVIVED'}, exit {status}"
              + "".join(f", {line}" for line in failures[:1]), flush=True)
    print(f"{total - len(survivors)} of {total} detect mutants caught")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
