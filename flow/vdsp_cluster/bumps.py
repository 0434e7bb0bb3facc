import re
import sys

# Bumps stand on a 40 um array, VDD and VSS alternating like a chessboard.
# Each bump's 16 um pad meets the M9 straps of its rail that lie under it,
# and each such strap is fed at three points along the pad.
PITCH_UM = 40.0
PAD_UM = 16.0
POINTS_ALONG_UM = (-8.0, 0.0, 8.0)
MARK = "# Bump sources: written by flow/vdsp_cluster/bumps.py from the floorplan's M9 straps"


def read_def(path):
    units = None
    die = None
    straps = {"VDD": set(), "VSS": set()}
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
                stripe = re.search(r"\bM9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if stripe and net in straps:
                    x1, x2 = int(stripe.group(2)), int(stripe.group(4))
                    if x1 != x2:
                        raise SystemExit(f"M9 strap of {net} is not vertical: {line.strip()}")
                    straps[net].add(x1)
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    for name, xs in straps.items():
        if not xs:
            raise SystemExit(f"{path}: no M9 straps on {name}")
    return units, die, {name: sorted(x / units for x in xs) for name, xs in straps.items()}


def bump_sites(width, height):
    columns = int(width // PITCH_UM)
    rows = int(height // PITCH_UM)
    x0 = (width - (columns - 1) * PITCH_UM) / 2
    y0 = (height - (rows - 1) * PITCH_UM) / 2
    for row in range(rows):
        for column in range(columns):
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            yield rail, x0 + column * PITCH_UM, y0 + row * PITCH_UM


def main():
    def_path, toml_path = sys.argv[1:3]
    units, die, straps = read_def(def_path)
    width, height = die[0] / units, die[1] / units
    sources = {"VDD": [], "VSS": []}
    for rail, x, y in bump_sites(width, height):
        under = [strap for strap in straps[rail] if abs(strap - x) <= PAD_UM / 2]
        if not under:
            raise SystemExit(f"{rail} bump at ({x:.1f}, {y:.1f}) meets no M9 strap")
        for strap in under:
            for along in POINTS_ALONG_UM:
                sources[rail].append((strap, y + along))

    lines = [MARK, "[power]"]
    for rail in ("VDD", "VSS"):
        lines.append(f"sources.{rail} = [")
        for x, y in sources[rail]:
            lines.append(f'  ["M9", {x:.3f}, {y:.3f}],')
        lines.append("]")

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
    counts = {rail: sum(1 for site in bump_sites(width, height) if site[0] == rail) for rail in sources}
    print(f"die {width:.1f} x {height:.1f} um: {counts['VDD']} VDD and {counts['VSS']} VSS bumps, "
          f"{len(sources['VDD'])} and {len(sources['VSS'])} source points")


if __name__ == "__main__":
    main()
