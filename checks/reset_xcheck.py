#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path

from kit_cells import cell_models

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "checks/reset_xcheck_tb.sv"
SIMULATE = ROOT / "tools/check_sim.sh"
MODELS = ROOT / "tb/models"
SIGNALS = ("s_axis_tready", "m_axis_tvalid", "m_axis_tlast")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", nargs="+", help="the cluster's RTL files, package first")
    source.add_argument("--netlist", help="the cluster's netlist")
    parser.add_argument("--tile-netlist", help="the tile's netlist, with --netlist")
    parser.add_argument("--case", action="append", required=True, help="traffic from tests/cases/CASE.in.hex")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a case")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        if args.rtl:
            files = [Path(path).resolve() for path in args.rtl] + [MODELS / "ICGx1_ASAP7_75t_R.sv"]
            options = []
        else:
            if not args.tile_netlist:
                raise FileNotFoundError("a cluster netlist needs --tile-netlist")
            files = [f"-v {model}" for model in cell_models(work / "cells")]
            files += [Path(args.tile_netlist).resolve(), Path(args.netlist).resolve()]
            options = ["--gates"]
        for path in files:
            if isinstance(path, Path) and not path.is_file():
                raise FileNotFoundError(f"no file {path}")
    except OSError as error:
        print(f"error: {error}")
        print("reset xcheck: FAIL")
        sys.exit(1)
    files += [MODELS / "fakeram_256x64.sv", BENCH]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))

    failed = False
    for case in args.case:
        log = work / f"{case}.log"
        with open(log, "w") as output:
            try:
                result = subprocess.run([str(SIMULATE), *options, str(work / "files.f"), "reset_xcheck_tb",
                                         str(args.timeout), f"+case={case}", f"+cases={Path(args.cases).resolve()}"],
                                        stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, timeout=args.timeout + 60)
                status = result.returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
        text = log.read_text()

        counts = re.search(r"^unknown cycles: " + ", ".join(rf"{signal} (\d+)" for signal in SIGNALS) + "$",
                           text, re.M)
        stuck = re.search(r"^handshake outputs not low in reset: (\d+) cycles$", text, re.M)
        runs = re.findall(r"^(first|second) run: .*$", text, re.M)
        wrong = re.search(r"^output beats unlike the case file: (\d+)$", text, re.M)
        passed = (status == 0 and counts and stuck and wrong and len(runs) == 2
                  and re.search(r"^reset xcheck bench: PASS$", text, re.M) is not None)
        if counts:
            print(f"{case}: unknown cycles " + ", ".join(f"{signal} {count}"
                                                        for signal, count in zip(SIGNALS, counts.groups())))
        if stuck:
            print(f"{case}: handshake outputs not low in reset for {stuck.group(1)} cycles")
        if wrong:
            print(f"{case}: {wrong.group(1)} output beats unlike the case file")
        for line in re.findall(r"^(?:first|second) run: .*$", text, re.M):
            print(f"{case}: {line}")
        for line in re.findall(r"^cycle \d+: .*$", text, re.M)[:3]:
            print(f"{case}: {line}")
        if not passed:
            print(f"{case}: FAIL (simulation ended with {status}; see {log})")
        failed = failed or not passed
    print(f"reset xcheck: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
