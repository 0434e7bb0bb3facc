#!/usr/bin/env python3

import argparse
import re
import shutil
import sys
from pathlib import Path

PART_BITS = 16
DATA_DIGITS = 32
OLD_PART = "8000"
NEW_PART = "8001"


# An output line holds tlast above the 128 data bits; only the data's
# 16-bit parts change.
def saturate(line):
    text = line.strip()
    if not text or text.startswith("//") or not re.fullmatch(r"[0-9a-fA-F]+", text):
        return line, 0
    head, data = text[:-DATA_DIGITS], text[-DATA_DIGITS:]
    parts = [data[index:index + PART_BITS // 4] for index in range(0, DATA_DIGITS, PART_BITS // 4)]
    changed = sum(1 for part in parts if part.lower() == OLD_PART)
    parts = [NEW_PART if part.lower() == OLD_PART else part for part in parts]
    return head + "".join(parts) + "\n", changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="folder of the release's case files")
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="+", help="cases to write")
    args = parser.parse_args()

    source, out = Path(args.cases), Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        inputs = sorted(source.glob(f"{name}.in.hex")) + sorted(source.glob(f"{name}_pre.in.hex"))
        expected = source / f"{name}.out.hex"
        if not inputs or not expected.is_file():
            print(f"error: case {name} is not in {source}")
            return 1
        for path in inputs:
            shutil.copyfile(path, out / path.name)
        total = 0
        with open(expected) as old, open(out / expected.name, "w") as new:
            for line in old:
                line, changed = saturate(line)
                new.write(line)
                total += changed
        print(f"{name}: {total} output parts of 0x{OLD_PART} expected as 0x{NEW_PART}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
