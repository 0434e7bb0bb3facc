#!/usr/bin/env python3

import argparse
import re
import sys

TILE_ASPECT_MAX = 1.25
TILE_UTILIZATION_TARGET = 58.0
TILE_UTILIZATION_TOLERANCE = 2.0
PLAIN_CHANNEL_MAX_UM = 12.0
CHAIN_BALANCE = 0.10
TILE_CHAINS = 2
TOP_CHAINS = 16
SIGNAL_LAYERS = {"vdsp_tile": "M1-M6", "vdsp_cluster": "M1-M7"}

# Spare cells: share of the level's other logic cells, groups, and the grid
# cells of the core that must hold a group (tile) or the places that must
# (top: the output data registers' corner, both spines, the band)
SPARE_SHARE_MIN = 1.0
SPARE_SHARE_MAX = 2.5
SPARE_GROUP_CELLS = 18
SPARE_GRID = 4
SPARE_NAME = re.compile(r"^spare_(.+)_[a-z0-9]+_\d+$")

# tile number by (row from the south, column c0..c3)
TILE_GRID = [
    [0, 3, 1, 2],
    [5, 6, 4, 7],
    [8, 11, 9, 10],
    [13, 14, 12, 15],
]
MIRRORED_COLUMNS = {0, 2}

STREAM_ORDER = (
    [f"s_axis_tdata[{bit}]" for bit in range(128)]
    + ["s_axis_tvalid", "s_axis_tready", "s_axis_tuser", "s_axis_tlast"]
    + [f"m_axis_tdata[{bit}]" for bit in range(128)]
    + ["m_axis_tvalid", "m_axis_tready", "m_axis_tlast"]
)
WEST_PORTS = re.compile(r"^(clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        if not condition:
            self.items.append(text)
        return condition


# DEF AND LEF READING
def read_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"error: no {section} section")
    body = match.group(1)
    return [statement.strip() for statement in body.split(";") if statement.strip()]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count_x, step_x / units))
    components = {}
    for statement in read_statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name] = (master, int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, None, None, None)
    pins = {}
    for statement in read_statements(text, "PINS"):
        name = re.match(r"- (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }
    nets = {}
    for statement in read_statements(text, "NETS"):
        name = re.match(r"- (\S+)", statement).group(1)
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            directions[match.group(1)] = pins
    return directions


def box(design, name, sizes):
    master, x, y, orientation = design["components"][name]
    width, height, _ = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# SCAN CHAINS
def pin_nets(design):
    by_pin = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            by_pin[(component, pin)] = net
    return by_pin


def buffered_loads(design, by_pin, net):
    # A chain link may sit behind repair buffers or an inverter that functional logic shares
    loads = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for component, pin in design["nets"][current]:
            if component != "PIN" and pin == "A" and re.match(r"(BUF|HB|INV)", design["components"][component][0]):
                pending.append(by_pin.get((component, "Y")))
            else:
                loads.append((component, pin))
    return loads


def trace_chain(design, by_pin, start_port, end_port, tile_lengths, failures):
    net = by_pin.get(("PIN", start_port))
    flops = []
    tiles = []
    seen = set()
    while net is not None:
        if net in seen:
            failures.check(False, f"{start_port}: chain loops at net {net}")
            return flops, tiles
        seen.add(net)
        loads = buffered_loads(design, by_pin, net)
        if ("PIN", end_port) in loads:
            return flops, tiles
        scan_loads = [(component, pin) for component, pin in loads if pin == "SI"]
        tile_loads = [(component, pin) for component, pin in loads
                      if component != "PIN" and pin.startswith("scan_in[")]
        if len(scan_loads) + len(tile_loads) > 1:
            failures.check(False, f"{start_port}: chain forks at net {net}")
            return flops, tiles
        if scan_loads:
            component = scan_loads[0][0]
            failures.check(not component.startswith("spare_"), f"{start_port}: spare flop {component} on the chain")
            flops.append(component)
            net = by_pin.get((component, "QN")) or by_pin.get((component, "Q"))
        elif tile_loads:
            component, pin = tile_loads[0]
            chain = int(pin[len("scan_in["):-1])
            tiles.append((component, chain))
            flops.extend([f"{component}/chain{chain}/{index}" for index in range(tile_lengths[chain])])
            net = by_pin.get((component, f"scan_out[{chain}]"))
        else:
            failures.check(False, f"{start_port}: chain ends at net {net} before {end_port}")
            return flops, tiles
    failures.check(False, f"{start_port}: no net")
    return flops, tiles


def check_chains(design, count, tile_lengths, failures):
    by_pin = pin_nets(design)
    scan_flops = {name for name, (master, *_rest) in design["components"].items()
                  if master.startswith("SDF") and not name.startswith("spare_")}
    lengths = []
    passed = set()
    chains = []
    for index in range(count):
        flops, tiles = trace_chain(design, by_pin, f"scan_in[{index}]", f"scan_out[{index}]", tile_lengths, failures)
        lengths.append(len(flops))
        chains.append(tiles)
        for flop in flops:
            if "/chain" not in flop:
                failures.check(flop not in passed, f"flop {flop} is on two chains")
                passed.add(flop)
    missing = scan_flops - passed
    failures.check(not missing, f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        failures.check(spread <= CHAIN_BALANCE, f"chains unbalanced: {min(lengths)} to {max(lengths)}")
    return lengths, chains


# SPARE CELLS
def count_spare_use(design, spares, directions, failures):
    # A gate or flop is used once an input leaves its tie net or an output
    # drives a load. A tie cell always has loads, so it counts as used only
    # when it feeds a used cell or anything that is not a spare.
    components = design["components"]
    cell_pins = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN" or component in components:
                cell_pins.setdefault(component, []).append((pin, net))
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component in components and directions.get(components[component][0], {}).get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append(component)
    is_tie = {name: bool(re.match(r"TIE(HI|LO)", components[name][0])) for name in spares}
    tie_nets = {net for net, cells in drivers.items() if any(is_tie.get(cell) for cell in cells)}

    used = []
    for name in spares:
        if is_tie[name]:
            continue
        master = components[name][0]
        pins = directions.get(master)
        if not failures.check(pins is not None, f"spare cell {name}: no pin directions for {master}"):
            continue
        nets = dict(cell_pins.get(name, []))
        reasons = []
        for pin, direction in sorted(pins.items()):
            if direction == "INPUT":
                net = nets.get(pin)
                failures.check(net is not None, f"spare cell {name}: input {pin} on no net")
                if net is not None and net not in tie_nets:
                    reasons.append(f"{pin} on {net}")
            elif direction == "OUTPUT" and pin in nets:
                loads = [item for item in design["nets"][nets[pin]]
                         if (item[0] == "PIN" or item[0] in components) and item != (name, pin)]
                if loads:
                    reasons.append(f"{pin} drives {len(loads)}")
        if reasons:
            used.append((name, reasons))

    used_names = {name for name, _reasons in used}
    ties_used = 0
    for name in spares:
        if not is_tie[name]:
            continue
        loads = [component for pin, net in cell_pins.get(name, [])
                 for component, _pin in design["nets"][net]
                 if component != name and (component == "PIN" or component in components)]
        if any(component == "PIN" or not component.startswith("spare_") or component in used_names
               for component in loads):
            ties_used += 1
    gates = sum(1 for name in spares if not is_tie[name])
    ties = len(spares) - gates
    print(f"spare use {len(used)} used, {gates - len(used)} free of {gates} gates and flops; "
          f"{ties_used} of {ties} tie cells feed a used cell or other logic")
    by_group = {}
    for name, _reasons in used:
        match = SPARE_NAME.match(name)
        by_group.setdefault(match.group(1) if match else name, []).append(name)
    for group, cells in sorted(by_group.items()):
        print(f"spare use {group} {len(cells)} used")
    for name, reasons in used:
        print(f"spare used {name} {components[name][0]}: {', '.join(reasons)}")
    return len(used)


def check_spares(design, level, failures, directions):
    components = design["components"]
    logic = [name for name, (master, *_rest) in components.items()
             if "_ASAP7_" in master and not re.match(r"(TAPCELL|FILL|DECAP)", master)]
    spares = [name for name in logic if name.startswith("spare_")]
    groups = {}
    for name in spares:
        match = SPARE_NAME.match(name)
        failures.check(match is not None, f"spare cell {name} is not named as a group's")
        if match:
            groups.setdefault(match.group(1), []).append(name)
    functional = len(logic) - len(spares)
    share = 100.0 * len(spares) / functional if functional else 0.0
    print(f"spare cells {len(spares)} in {len(groups)} groups, {share:.2f}% of {functional} other logic cells")
    failures.check(spares, "no spare cells")
    failures.check(SPARE_SHARE_MIN <= share <= SPARE_SHARE_MAX,
                   f"spare cells {share:.2f}% of the logic, outside {SPARE_SHARE_MIN} to {SPARE_SHARE_MAX}%")
    for group, cells in sorted(groups.items()):
        failures.check(len(cells) == SPARE_GROUP_CELLS, f"spare group {group} has {len(cells)} cells")
        masters = [components[name][0] for name in cells]
        failures.check(any(master.startswith("TIEHI") for master in masters)
                       and any(master.startswith("TIELO") for master in masters),
                       f"spare group {group} lacks its own ties")
        failures.check(all(components[name][3] is not None for name in cells), f"spare group {group} is not placed")
    types = {}
    for name in spares:
        kind = re.sub(r"_ASAP7_75t_[A-Z]+$", "", components[name][0])
        types[kind] = types.get(kind, 0) + 1
    print("spare types " + " ".join(f"{kind}={count}" for kind, count in sorted(types.items())))
    count_spare_use(design, spares, directions, failures)

    # Spread: every cell of a grid over the die holds a group (tile), or
    # every place that the plan names (top)
    x0, y0, x1, y1 = design["die"]
    centres = {}
    for group, cells in groups.items():
        places = [(components[name][1], components[name][2]) for name in cells if components[name][1] is not None]
        if places:
            centres[group] = (sum(x for x, _y in places) / len(places), sum(y for _x, y in places) / len(places))
    if level == "vdsp_tile":
        occupied = {(int((x - x0) / (x1 - x0) * SPARE_GRID), int((y - y0) / (y1 - y0) * SPARE_GRID))
                    for x, y in centres.values()}
        empty = [(column, row) for column in range(SPARE_GRID) for row in range(SPARE_GRID)
                 if (column, row) not in occupied]
        print(f"spare spread {SPARE_GRID * SPARE_GRID - len(empty)} of {SPARE_GRID * SPARE_GRID} grid cells hold a group")
        failures.check(not empty, f"grid cells without a spare group (column, row): {empty}")
    else:
        named = {"output": 8, "west": 2, "east": 2, "band": 2}
        for prefix, least in named.items():
            count = sum(1 for group in groups if group.startswith(prefix + "_"))
            print(f"spare spread {prefix} {count} groups")
            failures.check(count >= least, f"{count} spare groups at {prefix}, at least {least} planned")
    return len(spares)


# LEVEL CHECKS
def check_layers(level, setup_path, failures):
    text = open(setup_path).read()
    match = re.search(r"set signal_layers (\S+)", text)
    failures.check(match is not None, f"{setup_path}: no signal_layers setting")
    if match:
        failures.check(match.group(1) == SIGNAL_LAYERS[level],
                       f"signal layers {match.group(1)}, target {SIGNAL_LAYERS[level]}")


def check_tile(design, sizes, args, failures):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = max(width, height) / min(width, height)
    failures.check(aspect <= TILE_ASPECT_MAX, f"tile aspect {aspect:.3f} above {TILE_ASPECT_MAX}")
    print(f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")

    if args.utilization:
        core = sum(count * step * 0.27 for _x, _y, count, step in design["rows"])
        areas = {True: 0.0, False: 0.0}
        for name, (master, *_rest) in design["components"].items():
            if sizes.get(master, (0, 0, ""))[2] == "CORE" and not master.startswith("TAPCELL"):
                areas[name.startswith("spare_")] += sizes[master][0] * sizes[master][1]
        area = areas[False]
        utilization = 100.0 * area / core
        print(f"utilization {utilization:.1f}% of {core:.0f} um2, spare cells {100.0 * areas[True] / core:.2f}% more")
        failures.check(abs(utilization - TILE_UTILIZATION_TARGET) <= TILE_UTILIZATION_TOLERANCE,
                       f"starting utilization {utilization:.1f}%, target {TILE_UTILIZATION_TARGET}%")

    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            failures.check(pin["layer"] == "M6", f"supply pin {name} on {pin['layer']}")
            continue
        failures.check(pin["x"] is not None and abs(pin["x"] - x0) < 0.1, f"pin {name} not on the west edge")
        failures.check(pin["layer"] in ("M4", "M6"), f"pin {name} on {pin['layer']}")

    if args.chains:
        lengths, _chains = check_chains(design, TILE_CHAINS, [], failures)
        print("chains " + " ".join(str(length) for length in lengths))


def check_cluster(design, sizes, args, failures):
    x0, y0, x1, y1 = design["die"]
    components = design["components"]

    # Tiles by grid position
    tiles = {name: box(design, name, sizes) for name, (master, *_rest) in components.items() if master == "vdsp_tile"}
    failures.check(len(tiles) == 16, f"{len(tiles)} tiles placed")
    columns = sorted({round(tile[0], 2) for tile in tiles.values()})
    rows = sorted({round(tile[1], 2) for tile in tiles.values()})
    failures.check(len(columns) == 4 and len(rows) == 4, f"tiles in {len(columns)} columns and {len(rows)} rows")
    if len(columns) == 4 and len(rows) == 4:
        for name, tile in tiles.items():
            column = columns.index(round(tile[0], 2))
            row = rows.index(round(tile[1], 2))
            expected = f"u_tile_{TILE_GRID[row][column]}"
            failures.check(name == expected, f"{name} at row {row} column {column}, plan has {expected}")
            orientation = components[name][3]
            wanted = "FN" if column in MIRRORED_COLUMNS else "N"
            failures.check(orientation == wanted, f"{name} in {orientation}, plan has {wanted}")
        width = tiles["u_tile_0"][2] - tiles["u_tile_0"][0]
        height = tiles["u_tile_0"][3] - tiles["u_tile_0"][1]
        channel = columns[2] - (columns[1] + width)
        failures.check(channel <= PLAIN_CHANNEL_MAX_UM, f"plain channel {channel:.2f} um")
        for row in range(3):
            gap = rows[row + 1] - (rows[row] + height)
            failures.check(gap <= PLAIN_CHANNEL_MAX_UM, f"channel above row {row} is {gap:.2f} um")
        print(f"plain channel {channel:.2f} um, row gaps "
              + " ".join(f"{rows[row + 1] - rows[row] - height:.2f}" for row in range(3)))
        # Keep-out of the plain channel
        strip = (columns[1] + width, columns[2])
        intruders = [name for name, (master, x, y, _o) in components.items()
                     if x is not None and sizes.get(master, (0, 0, ""))[2] == "CORE"
                     and strip[0] < x < strip[1] and y > rows[0]]
        failures.check(not intruders, f"{len(intruders)} cells in the plain channel, e.g. {intruders[:3]}")

    # SRAMs face in pairs
    srams = {name: box(design, name, sizes) for name, (master, *_rest) in components.items()
             if master == "fakeram_256x64"}
    failures.check(len(srams) == 8, f"{len(srams)} SRAMs placed")
    for name, sram in srams.items():
        failures.check(x0 <= sram[0] and sram[2] <= x1 and y0 <= sram[1] and sram[3] <= y1, f"{name} outside the die")
        if name.endswith("_a.u_macro"):
            partner = name.replace("_a.u_macro", "_b.u_macro")
            failures.check(components[name][3] == "FN" and components.get(partner, ("", 0, 0, ""))[3] == "N",
                           f"{name} pair does not face its partner")
            if partner in srams:
                failures.check(srams[name][2] < srams[partner][0], f"{name} is not west of its partner")
    macros = list(tiles.values()) + list(srams.values())
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            overlap = first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]
            failures.check(not overlap, "two macros overlap")

    # Pins
    band_top = min(tile[1] for tile in tiles.values()) if tiles else y1
    stream = [design["pins"].get(name) for name in STREAM_ORDER]
    failures.check(all(pin is not None for pin in stream), "a stream pin is missing")
    if all(pin is not None for pin in stream):
        failures.check(all(abs(pin["y"] - y0) < 0.1 for pin in stream), "a stream pin is off the south edge")
        positions = [pin["x"] for pin in stream]
        failures.check(positions == sorted(positions) and len(set(positions)) == len(positions),
                       "stream pins out of the stated order")
    for name, pin in design["pins"].items():
        if WEST_PORTS.match(name):
            failures.check(abs(pin["x"] - x0) < 0.1 and pin["y"] < band_top, f"pin {name} not on the west edge in the band")

    if args.chains:
        tile_lengths = [int(length) for length in args.tile_chains.split(",")]
        lengths, chains = check_chains(design, TOP_CHAINS, tile_lengths, failures)
        for index, tiles_passed in enumerate(chains):
            failures.check(tiles_passed == [(f"u_tile_{index}", 0), (f"u_tile_{index}", 1)],
                           f"chain {index} passes {tiles_passed}")
        print("chains " + " ".join(str(length) for length in lengths))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["vdsp_tile", "vdsp_cluster"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--setup", required=True)
    parser.add_argument("--utilization", action="store_true", help="judge the starting utilization")
    parser.add_argument("--chains", action="store_true", help="trace the scan chains")
    parser.add_argument("--tile-chains", default="", help="flops in each tile chain")
    parser.add_argument("--spares", action="store_true", help="count the spare cells, their spread and their use")
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    failures = Failures()
    check_layers(args.level, args.setup, failures)
    if args.level == "vdsp_tile":
        check_tile(design, sizes, args, failures)
    else:
        check_cluster(design, sizes, args, failures)

    if args.spares:
        check_spares(design, args.level, failures, read_lef_directions(args.lef))

    for item in failures.items:
        print(f"FAIL {item}")
    print(f"{args.level}: {'FLOORPLAN FAIL' if failures.items else 'FLOORPLAN PASS'}")
    sys.exit(1 if failures.items else 0)


if __name__ == "__main__":
    main()
