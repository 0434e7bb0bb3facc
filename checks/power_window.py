#!/usr/bin/env python3
"""Power window of the workload run, for each speed grade.

Runs the cluster's testbench (+test=workload) in the simulator with a probe
bound into the top, finds the clock edge that puts the first read address
on the SRAM pins, the edge that issues the first matched-filter read and
the edge that takes the last output beat, and writes
signoff/power/GRADE_workload.toml, GRADE_gram.toml and GRADE_tail.toml, or
with --check fails when the committed files differ from what the run
gives. The matched-filter part is the workload's energy less the Gram's.
"""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIMULATE = ROOT / "tools/check_sim.sh"
GRADES = {"standard": "designs/vdsp_cluster.json", "fast": "designs/vdsp_cluster_fast.json"}
WINDOW = re.compile(r"^WINDOW first_read_ns (\S+) filter_read_ns (\S+) last_beat_ns (\S+) period_ns (\S+) "
                    r"beats (\d+) end_ns (\S+)$", re.M)
EXPECTED_BEATS = 150
TAIL_CYCLES = 500

WORKLOAD = """\
# Written by checks/power_window.py: the power window of the {grade} grade's
# workload run, from the clock edge that puts the first read address on the
# SRAM pins to the edge that takes the last output beat (cycles {first} to {last}
# of the run, {cycles:,} cycles at the bench's {period} ns). The {tail} idle cycles
# that the bench adds after the last beat are left out; signoff/power/{grade}_tail.toml
# takes them alone.
[power]
from_ns = {start}
to_ns = {end}
"""

GRAM = """\
# Written by checks/power_window.py: the Gram part of the {grade} grade's
# workload window, from its first read address to the edge that issues the
# first matched-filter read (cycles {first} to {filter}, {gram_cycles:,} cycles at the
# bench's {period} ns). The matched-filter part is the rest of the window, up
# to cycle {last}. Run with -D power_window=gram.
[power]
from_ns = {start}
to_ns = {split}
"""

TAIL = """\
# Written by checks/power_window.py: the {grade} grade's idle tail, from the
# edge that takes the last output beat to the end of the workload run
# (cycle {last} to the end, at the bench's {period} ns). Run with -D power_window=tail.
[power]
from_ns = {end}
to_ns = {finish}
"""


def fmt(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def probe(grade, work):
    design = json.loads((ROOT / GRADES[grade]).read_text())
    period = design["clocks"][0]["period_ns"]
    files = [ROOT / path for path in design["files"]]
    files += [ROOT / "tb/models/ICGx1_ASAP7_75t_R.sv", ROOT / "tb/models/fakeram_256x64.sv"]
    files += [ROOT / path for path in design["bench"]["files"]]
    files += [ROOT / "checks/power_window_probe.sv"]
    listing = work / f"{grade}.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    result = subprocess.run([str(SIMULATE), str(listing), design["bench"]["top"], "600",
                             "+test=workload", f"+period_ns={period}"],
                            cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (work / f"{grade}.log").write_text(output)
    if result.returncode != 0 or "BENCH PASS" not in output:
        raise RuntimeError(f"{grade}: the workload run failed (exit {result.returncode}), see {work / grade}.log")
    found = WINDOW.findall(output)
    if len(found) != 1:
        raise RuntimeError(f"{grade}: expected one WINDOW line, found {len(found)}")
    first_read, filter_read, last_beat, edge, beats, finish = found[0]
    first_read, filter_read, last_beat, edge, finish = map(float, (first_read, filter_read, last_beat, edge, finish))
    if int(beats) != EXPECTED_BEATS or not 0 < first_read < filter_read < last_beat or edge <= 0:
        raise RuntimeError(f"{grade}: unexpected probe result {found[0]}")
    start = first_read - edge
    split = filter_read - edge
    filter_cycle = round((split - edge / 2) / edge)
    first = round((start - edge / 2) / edge)
    last = round((last_beat - edge / 2) / edge)
    tail = round((finish - last_beat) / edge)
    if tail != TAIL_CYCLES:
        raise RuntimeError(f"{grade}: the run ends {tail} cycles after the last beat, not {TAIL_CYCLES}")
    values = dict(grade=grade, first=first, last=last, cycles=last - first, period=fmt(edge), tail=tail,
                  filter=filter_cycle, gram_cycles=filter_cycle - first, start=fmt(start), split=fmt(split),
                  end=fmt(last_beat), finish=fmt(finish))
    return {f"signoff/power/{grade}_workload.toml": WORKLOAD.format(**values),
            f"signoff/power/{grade}_gram.toml": GRAM.format(**values),
            f"signoff/power/{grade}_tail.toml": TAIL.format(**values)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if a committed window differs")
    args = parser.parse_args()
    status = 0
    with tempfile.TemporaryDirectory(prefix="power_window_") as folder:
        for grade in GRADES:
            try:
                files = probe(grade, Path(folder))
            except (OSError, RuntimeError, KeyError, ValueError) as error:
                print(f"FAIL {error}")
                return 1
            for name, text in files.items():
                path = ROOT / name
                if not args.check:
                    path.write_text(text)
                    print(f"wrote {name}")
                elif not path.is_file() or path.read_text() != text:
                    print(f"FAIL {name} differs from the run's window")
                    status = 1
                else:
                    print(f"PASS {name}")
    return status


if __name__ == "__main__":
    sys.exit(main())
