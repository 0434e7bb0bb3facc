#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path

from kit_cells import cell_models, pin_directions

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "checks/scan_shift_tb.sv"
SIMULATE = ROOT / "tools/check_sim.sh"
SRAM_MODEL = ROOT / "tb/models/fakeram_256x64.sv"
TILE = "vdsp_tile"
TAIL_SHIFTS = 128


class Broken(Exception):
    pass


# NETLIST READING
def strip_comments(text):
    return re.sub(r"//[^\n]*", " ", re.sub(r"/\*.*?\*/", " ", text, flags=re.S))


def declared_bits(declaration):
    match = re.match(r"(?:input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)", declaration, re.S)
    high, low, names = match.groups()
    names = [name.strip() for name in names.split(",") if name.strip()]
    if high is None:
        return {name: [name] for name in names}
    step = 1 if int(high) >= int(low) else -1
    return {name: [f"{name}[{bit}]" for bit in range(int(high), int(low) - step, -step)] for name in names}


def split_top_level(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def expression_bits(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for part in split_top_level(expression[1:-1]) for bit in expression_bits(part, widths)]
    constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
    if constant:
        return [f"1'b{digit}" for digit in constant.group(2).replace("_", "").zfill(int(constant.group(1)))]
    if expression.startswith("\\"):
        return [expression.split()[0]]
    select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
    if select:
        name, high, low = select.group(1), int(select.group(2)), select.group(3)
        if low is None:
            return [f"{name}[{high}]"]
        step = 1 if high >= int(low) else -1
        return [f"{name}[{bit}]" for bit in range(high, int(low) - step, -step)]
    if re.fullmatch(r"[A-Za-z_][\w$]*", expression):
        return widths.get(expression, [expression])
    raise Broken(f"unread expression {expression[:60]}")


def read_netlist(path):
    """{module: (ports {bit: direction}, widths {name: bits}, instances [(master, name, {pin: text})],
    assigns {bit: bit})}"""
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(3)
        ports, widths, instances, assigns = {}, {}, [], {}
        statements = [statement.strip() for statement in body.split(";") if statement.strip()]
        for statement in statements:
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout", "wire"):
                bits = declared_bits(statement)
                widths.update(bits)
                if keyword != "wire":
                    ports.update({bit: keyword for names in bits.values() for bit in names})
        for statement in statements:
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout", "wire"):
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(expression_bits(left, widths), expression_bits(right, widths), strict=True):
                    assigns[target] = source
                continue
            instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                raise Broken(f"{path}: unread statement {statement[:80]}")
            master, instance_name, connections = instance.groups()
            pins = {}
            for connection in split_top_level(connections):
                pin = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection, re.S)
                if not pin:
                    raise Broken(f"{path}: unread connection {connection[:60]} of {instance_name}")
                pins[pin.group(1)] = pin.group(2)
            instances.append((master, instance_name, pins))
        modules[name] = (ports, widths, instances, assigns)
    if not modules:
        raise Broken(f"{path}: no module")
    return modules


# CHAIN TRACE
def pin_bits(pins, pin, width, widths):
    bits = expression_bits(pins.get(pin, ""), widths)
    if len(bits) != width:
        raise Broken(f"pin {pin} has {len(bits)} bits connected, {width} expected")
    return bits


def trace_chains(module, chains, cells, tile_chains):
    """[(length, inverted, top flops, tile chains passed)] for each chain, walked back from scan_out."""
    ports, widths, instances, assigns = module
    drivers = dict(assigns)
    scan_flops = set()
    for master, name, pins in instances:
        if master == TILE and tile_chains:
            count = len(tile_chains)
            outputs = pin_bits(pins, "scan_out", count, widths)
            inputs = pin_bits(pins, "scan_in", count, widths)
            for chain, (output, input_bit) in enumerate(zip(reversed(outputs), reversed(inputs))):
                drivers[output] = ("tile", name, chain, input_bit)
            continue
        if master not in cells:
            continue
        directions = cells[master]
        # Spare flops stay off the chains
        if "SI" in directions and not name.lstrip("\\").startswith("spare_"):
            scan_flops.add(name)
        for pin, direction in directions.items():
            if direction == "output" and pin in pins:
                for bit in expression_bits(pins[pin], widths):
                    drivers[bit] = ("cell", name, master, pin, pins)

    traced = []
    passed = set()
    for chain in range(chains):
        start, net = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if ports.get(start) != "input" or ports.get(net) != "output":
            raise Broken(f"no ports {start} and {net}")
        length, inverted, flops, tiles, steps = 0, False, 0, [], 0
        while net != start:
            steps += 1
            if steps > len(drivers):
                raise Broken(f"scan_out[{chain}]: the chain loops")
            driver = drivers.get(net)
            if driver is None:
                raise Broken(f"scan_out[{chain}]: the chain breaks at net {net} after {length} flops")
            if isinstance(driver, str):
                net = driver
            elif driver[0] == "tile":
                _kind, name, tile_chain, net = driver
                tile_length, tile_inverted = tile_chains[tile_chain]
                length += tile_length
                inverted ^= tile_inverted
                tiles.append(f"{name}/{tile_chain}")
            else:
                _kind, name, master, pin, pins = driver
                if "SI" in cells[master]:
                    if name.lstrip("\\").startswith("spare_"):
                        raise Broken(f"scan_out[{chain}]: spare flop {name} is on the chain")
                    if name in passed:
                        raise Broken(f"scan_out[{chain}]: flop {name} is passed twice")
                    passed.add(name)
                    length += 1
                    flops += 1
                    # The kit's scan flops have QN alone
                    inverted ^= pin == "QN"
                    net = expression_bits(pins["SI"], widths)[0]
                elif re.match(r"(BUF|HB|INV)", master):
                    inverted ^= master.startswith("INV")
                    net = expression_bits(pins["A"], widths)[0]
                else:
                    raise Broken(f"scan_out[{chain}]: the chain runs into {name} ({master}) at net {net}")
        traced.append((length, inverted, flops, list(reversed(tiles))))
    missing = scan_flops - passed
    if missing:
        raise Broken(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")
    return traced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["vdsp_tile", "vdsp_cluster"])
    parser.add_argument("netlist", help="the level's netlist")
    parser.add_argument("--tile-netlist", help="the tile's netlist, for the cluster")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--expect", help="chain lengths from an independent trace, comma separated")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        models = cell_models(work / "cells")
        cells = pin_directions(models)

        tile_chains = None
        sources = [Path(args.netlist).resolve()]
        if args.level == "vdsp_cluster":
            if not args.tile_netlist:
                raise Broken("the cluster needs --tile-netlist")
            tile_module = read_netlist(args.tile_netlist).get(TILE)
            if tile_module is None:
                raise Broken(f"{args.tile_netlist} has no module {TILE}")
            tile_count = len([bit for bit in tile_module[0] if bit.startswith("scan_out[")])
            traced_tile = trace_chains(tile_module, tile_count, cells, None)
            tile_chains = [(length, inverted) for length, inverted, _f, _t in traced_tile]
            print("tile chains: " + ", ".join(f"{length} flops{' inverted' if inverted else ''}"
                                              for length, inverted in tile_chains))
            sources = [Path(args.tile_netlist).resolve(), SRAM_MODEL] + sources

        module = read_netlist(args.netlist).get(args.level)
        if module is None:
            raise Broken(f"{args.netlist} has no module {args.level}")
        traced = trace_chains(module, args.chains, cells, tile_chains)
        if tile_chains:
            passed = [tile for *_rest, tiles in traced for tile in tiles]
            tile_names = {name for master, name, _pins in module[2] if master == TILE}
            wanted = {f"{name}/{chain}" for name in tile_names for chain in range(len(tile_chains))}
            if sorted(passed) != sorted(wanted):
                raise Broken(f"the chains pass {len(passed)} tile chains, not each of the {len(wanted)} once")
        for chain, (length, inverted, flops, tiles) in enumerate(traced):
            print(f"chain {chain}: traced {length} flops ({flops} of the level's own"
                  + (f", then {' '.join(tiles)}" if tiles else "") + f"), {'inverted' if inverted else 'in phase'}")

        if args.expect is not None:
            expected = [int(length) for length in args.expect.split(",") if length.strip()]
            if expected != [length for length, *_rest in traced]:
                raise Broken(f"traced lengths differ from those expected: {expected}")
            print("traced lengths agree with those expected")
    except (Broken, OSError, ValueError) as error:
        print(f"error: {error}")
        print("scan shift: FAIL")
        sys.exit(1)

    # BENCH
    lengths = [length for length, *_rest in traced]
    shifts = max(lengths) + TAIL_SHIFTS
    (work / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {args.chains};\n"
        f"localparam int SHIFTS = {shifts};\n"
        f"localparam int LENGTHS [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(inverted)) for _l, inverted, *_r in traced)}}};\n")
    file_list = [f"+incdir+{work}", f"+define+SCAN_DUT={args.level}"]
    file_list += [f"-v {model}" for model in models]
    file_list += [str(source) for source in sources] + [str(BENCH)]
    (work / "files.f").write_text("\n".join(file_list) + "\n")

    # SIMULATION
    log = work / "sim.log"
    with open(log, "w") as output:
        try:
            result = subprocess.run([str(SIMULATE), "--gates", str(work / "files.f"), "scan_shift_tb",
                                     str(args.timeout)], stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=args.timeout + 60)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    text = log.read_text()

    failed = status != 0
    if failed:
        print(f"the simulation ended with {status}; see {log}")
    for chain in range(args.chains):
        line = re.search(rf"^chain {chain}: length (\d+), first known after (-?\d+) shifts, "
                         rf"(\d+) mismatches in (\d+) bits: (PASS|FAIL)$", text, re.M)
        if not line:
            print(f"chain {chain}: no result in the simulation")
            failed = True
            continue
        print(line.group(0))
        failed = failed or line.group(5) != "PASS" or int(line.group(1)) != lengths[chain]
    failed = failed or not re.search(r"^scan shift bench: PASS$", text, re.M)
    print(f"scan shift: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
