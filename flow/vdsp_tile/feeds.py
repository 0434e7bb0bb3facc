import re
import sys

# The top's M7 straps cross the tile 10.8 um apart for each net, VDD and VSS
# alternating every 5.4 um, and land on the tile's M6 supply pins. Sign-off
# feeds the tile's grid at each such crossing.
STRAP_PITCH_UM = 10.8
FIRST_X_UM = {"VDD": 5.4, "VSS": 10.8}
MARK = "# Feed points: written by flow/vdsp_tile/feeds.py from the tile's M6 supply pins"


def read_def(path):
    units = None
    die = None
    pins = {"VDD": set(), "VSS": set()}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2], numbers[3]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                stripe = re.search(r"\bM6 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if stripe and net in pins:
                    y1, y2 = int(stripe.group(3)), int(stripe.group(5))
                    if y1 != y2:
                        raise SystemExit(f"M6 strap of {net} is not horizontal: {line.strip()}")
                    pins[net].add(y1)
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    for name, ys in pins.items():
        if not ys:
            raise SystemExit(f"{path}: no M6 supply pins on {name}")
    return units, die, {name: sorted(y / units for y in ys) for name, ys in pins.items()}


def main():
    def_path, toml_path = sys.argv[1:3]
    units, die, pins = read_def(def_path)
    width = die[0] / units
    lines = [MARK, "[power]"]
    counts = {}
    for rail in ("VDD", "VSS"):
        xs = []
        x = FIRST_X_UM[rail]
        while x < width - 1.0:
            xs.append(x)
            x += STRAP_PITCH_UM
        lines.append(f"sources.{rail} = [")
        for y in pins[rail]:
            lines.append("  " + ", ".join(f'["M6", {x:.1f}, {y:.3f}]' for x in xs) + ",")
        lines.append("]")
        counts[rail] = len(xs) * len(pins[rail])

    with open(toml_path) as handle:
        text = handle.read()
    start = text.find(MARK)
    if start < 0:
        start = text.find("[power]")
    if start < 0:
        raise SystemExit(f"{toml_path}: no [power] table")
    rest = text[start:].split("\n")
    end = len(rest)
    for index, line in enumerate(rest):
        if index > 1 and line.startswith("[") and not line.startswith("[power]"):
            end = index
            break
    tail = "\n".join(rest[end:])
    with open(toml_path, "w") as handle:
        handle.write(text[:start] + "\n".join(lines) + "\n" + ("\n" + tail if tail.strip() else ""))
    print(f"die {width:.1f} um wide: {counts['VDD']} VDD and {counts['VSS']} VSS feed points")


if __name__ == "__main__":
    main()
