#!/usr/bin/env python3
"""Writes the fast grade's period-bound files from the standard grade's.

The two speed grades share the RTL, the outlines, the pins and every
constraint that does not follow the period. The standard grade's files are
the source; this script writes the fast grade's copies with the period and
what is derived from it changed, and nothing else:

  constraints/vdsp_tile_func.sdc     -> constraints/vdsp_tile_fast_func.sdc
  constraints/vdsp_cluster_func.sdc  -> constraints/vdsp_cluster_fast_func.sdc
  designs/vdsp_tile.json             -> designs/vdsp_tile_fast.json
  designs/vdsp_cluster.json          -> designs/vdsp_cluster_fast.json

It also writes the tile's power-run descriptions of tile 8, which differ
from tile 0's only in the instance whose power the tile's sign-off reads
(the tiles are counted as eight at tile 0's power and eight at tile 8's):

  designs/vdsp_tile.json             -> designs/vdsp_tile_8.json
  designs/vdsp_tile.json             -> designs/vdsp_tile_fast_8.json

The shift mode's constraints and the tile's driving cells do not follow the
functional period and are shared as they are. Each edit must match exactly
once, so a change to a source that moves what the edit expects stops this
script rather than passing through unchanged.

    python3 flow/common/grades.py           write the fast grade's files
    python3 flow/common/grades.py --check   fail if a written file differs
"""

import argparse
import json
import sys

STANDARD_PS = 904.2
FAST_PS = 813.8

HEADER = ("# Written by flow/common/grades.py from {source}, the standard grade's\n"
          "# file: the fast grade (1,228.8 MHz, {fast} ps) changes only what follows\n"
          "# the period. Edit the source and run the script again.\n")

# The fast tile's reset split (DR-20 of the design review): rst_n enters the
# tile's logic with no register at the pin, so it keeps 75% of the period
# less uncertainty inside the tile and leaves 25% to the top, whose side of
# the path starts at a reset register beside the row.
TILE_RESET = """
# Reset
# rst_n enters the tile's logic with no register at the pin, so at the fast
# grade's period it keeps 75% of the period less uncertainty inside the
# tile and leaves 25% outside, where the top's path starts at a reset
# register beside the row. The two sides still add to the period less
# uncertainty.
set reset_budget [expr {0.25 * ($period - $setup_uncertainty)}]
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
"""


class Mismatch(Exception):
    pass


def replace_once(text, old, new, source):
    count = text.count(old)
    if count != 1:
        raise Mismatch(f"{source}: expected one '{old.strip()[:60]}', found {count}")
    return text.replace(old, new)


def tile_sdc(text, source):
    text = replace_once(text, f"set period {STANDARD_PS}\n", f"set period {FAST_PS}\n", source)
    text = replace_once(text, "set inputs [get_ports {bc_valid bc_op[*] bc_data[*] rst_n tile_id[*]}]\n",
                        "set inputs [get_ports {bc_valid bc_op[*] bc_data[*] tile_id[*]}]\n", source)
    text = replace_once(text, "\n# Result outputs\n", TILE_RESET + "\n# Result outputs\n", source)
    text = replace_once(text, "# Ports get 65% of the period less uncertainty outside the tile and keep 35%\n"
                        "# inside, counted from the mean clock arrival at the registers.\n",
                        "# Ports get 65% of the period less uncertainty outside the tile and keep 35%\n"
                        "# inside, counted from the mean clock arrival at the registers; rst_n has\n"
                        "# its own split below.\n", source)
    return text


def cluster_sdc(text, source):
    return replace_once(text, f"create_clock -name clk -period {STANDARD_PS} [get_ports clk]\n",
                        f"create_clock -name clk -period {FAST_PS} [get_ports clk]\n", source)


def design_json(text, source):
    design = json.loads(text)
    clocks = design.get("clocks") or []
    if len(clocks) != 1 or clocks[0].get("period_ns") != STANDARD_PS / 1000 \
            or clocks[0].get("target_ns") != STANDARD_PS / 1000:
        raise Mismatch(f"{source}: expected one clock at {STANDARD_PS / 1000} ns")
    clocks[0]["period_ns"] = FAST_PS / 1000
    clocks[0]["target_ns"] = FAST_PS / 1000
    return json.dumps(design, indent=2) + "\n"


def tile_8_json(text, source):
    design = json.loads(text)
    if design.get("bench", {}).get("instance") != "dut.u_tile_0":
        raise Mismatch(f"{source}: expected the bench's instance dut.u_tile_0")
    design["bench"]["instance"] = "dut.u_tile_8"
    return json.dumps(design, indent=2) + "\n"


def fast_tile_8_json(text, source):
    return tile_8_json(design_json(text, source), source)


FILES = (
    ("constraints/vdsp_tile_func.sdc", "constraints/vdsp_tile_fast_func.sdc", tile_sdc, True),
    ("constraints/vdsp_cluster_func.sdc", "constraints/vdsp_cluster_fast_func.sdc", cluster_sdc, True),
    ("designs/vdsp_tile.json", "designs/vdsp_tile_fast.json", design_json, False),
    ("designs/vdsp_cluster.json", "designs/vdsp_cluster_fast.json", design_json, False),
    ("designs/vdsp_tile.json", "designs/vdsp_tile_8.json", tile_8_json, False),
    ("designs/vdsp_tile.json", "designs/vdsp_tile_fast_8.json", fast_tile_8_json, False),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if a written file differs")
    parser.add_argument("--root", default=".", help="the project's root")
    args = parser.parse_args()
    status = 0
    for source, target, edit, header in FILES:
        try:
            with open(f"{args.root}/{source}") as f:
                text = edit(f.read(), source)
        except (OSError, ValueError, Mismatch) as error:
            print(f"grades: {error}", file=sys.stderr)
            return 1
        if header:
            text = HEADER.format(source=source, fast=FAST_PS) + text
        if args.check:
            try:
                with open(f"{args.root}/{target}") as f:
                    if f.read() != text:
                        print(f"grades: {target} differs from what {source} gives; run flow/common/grades.py",
                              file=sys.stderr)
                        status = 1
                        continue
            except OSError as error:
                print(f"grades: {error}", file=sys.stderr)
                status = 1
                continue
            print(f"up to date: {target}")
        else:
            with open(f"{args.root}/{target}", "w") as f:
                f.write(text)
            print(f"wrote {target}")
    return status


if __name__ == "__main__":
    sys.exit(main())
