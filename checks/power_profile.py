#!/usr/bin/env python3
"""Logic power of the cluster from sign-off power runs of tile 0, tile 8 and the top.

The figure is 8 x tile 0 + 8 x tile 8 + the top's own cells, with the SRAMs
given apart. It is broken down by unit, by cell class and by register group.
Run with --selftest to check the script on small generated runs.
"""

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict

TILE_COPIES = 8
SUM_TOLERANCE = 0.005
MIN_WINDOW_NS = 1000.0
MIN_TAIL_WINDOW_NS = 300.0
MIN_TILE_ROWS = 10000
MIN_TOP_ROWS = 20000
GROUPS_SHOWN = 40

PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
ICG_CELL = re.compile(r"^ICG")
REPEATER_CELL = re.compile(r"^(BUF|INV|HB)")
STD_CELL = re.compile(r"_ASAP7_75t_[RLS]L?$")
STD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
MACRO_OUTPUTS = {"rd_out", "res_valid", "res_data", "scan_out"}
MACRO_CLOCKS = {"clk", "CLK", "clock"}

# UNITS
TILE_UNITS = [
    (r"^bank\.", "register bank"),
    (r"^mac\[(\d+)\]\.cmac\.(accumulator|kept_)", "accumulators, CMAC {0}"),
    (r"^mac\[(\d+)\]\.cmac\.", "multiply, CMAC {0}"),
    (r"^rounding\[", "rounding"),
    (r"^buffer\.", "result buffer"),
    (r"^(op\[|lane\[|op_valid\$|tile_number\[|input_gate\.)", "input registers"),
    (r"^(own_operand\[|operand_gate\.)", "operand registers"),
    (r"^own_", "own registers"),
    (r"(_step\[|_setting\[|_setting_gate\.|^kept_|^shifted_valid|^readout_count)", "control pipeline"),
    (r"^spare_", "spares"),
    (r"^scan_", "scan"),
]
TOP_UNITS = [
    (r"^u_bcast\.g_spine\[0\]\.(g_row\[\d+\]\.)?(merge_|u_merge_gate)", "west spine, merge"),
    (r"^u_bcast\.g_spine\[0\]\.", "west spine, broadcast"),
    (r"^u_bcast\.g_spine\[1\]\.(g_row\[\d+\]\.)?(merge_|u_merge_gate)", "east spine, merge"),
    (r"^u_bcast\.g_spine\[1\]\.", "east spine, broadcast"),
    (r"^u_bcast\.", "broadcast"),
    (r"^u_collect\.", "collector"),
    # The walker schedules tile readouts and output credits, not SRAM traffic.
    (r"^u_sequencer\.u_readout\.", "readout walker"),
    (r"^u_(sequencer|agu|config)\.", "sequencer"),
    (r"^(u_arbiter\.|sram_clock_)", "SRAM interface"),
    (r"^u_axis_in\.", "input stream"),
    (r"^(rst_|in_rst_|out_rst_|released)", "reset"),
    (r"^tile_\d+_clock", "tile clocks"),
    (r"^spare_", "spares"),
    (r"^scan_", "scan"),
]
TILE_MACRO_CLOCK_UNIT = "tile clocks"
SRAM_MACRO_CLOCK_UNIT = "SRAM interface"
SCAN = "scan"
UNATTRIBUTED = "unattributed"
OTHERS = "others"
CLASSES = ["clock tree", "registers", "logic"]


class RunError(Exception):
    pass


def need_file(path, role):
    if not os.path.isfile(path):
        raise RunError(f"{role}: {path} is missing")
    return path


# REPORT
def read_report(folder, role):
    path = need_file(os.path.join(folder, "report.json"), role)
    try:
        report = json.load(open(path))
    except ValueError:
        raise RunError(f"{role}: {path} cannot be read")
    power = report.get("checks", {}).get("power")
    if not power:
        raise RunError(f"{role}: {folder}/report.json has no power check")
    if power.get("status") != "pass":
        raise RunError(f"{role}: power check is {power.get('status')!r}, not 'pass'")
    figures = {name: entry["value"] for name, entry in power.get("figures", {}).items()}
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "macro_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise RunError(f"{role}: power check has no figure {name}")
    notes = power.get("notes", [])
    window = None
    tile_note = None
    for note in notes:
        found = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if found:
            window = (float(found.group(1)), float(found.group(2)))
        found = re.search(r"each \S+ counts with the ([\d.]+) mW of its own run", note)
        if found:
            tile_note = float(found.group(1))
        # Without a passing tile run the top counts its tiles at their
        # Liberty's power, which the tile's views leave at none
        if tile_note is None and re.search(r"the power of .*\bvdsp_tile\b.* is only what Liberty", note):
            tile_note = 0.0
    if window is None:
        window = (0.0, figures["workload_ns"])
    period = None
    for item in power.get("items", []):
        found = re.search(r"runs clk at ([\d.]+) ns", item.get("text", ""))
        if found:
            period = float(found.group(1))
    if period is None:
        raise RunError(f"{role}: power check states no clock period")
    return {"top": report.get("top"), "verdict": report.get("verdict"), "figures": figures,
            "window": window, "tile_note_mw": tile_note, "period_ns": period}


# INSTANCE TABLE
def read_instances(folder, role):
    path = need_file(os.path.join(folder, "power", "instances.tsv"), role)
    rows = {}
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise RunError(f"{role}: {path} has an unexpected header")
        for number, row in enumerate(reader, start=2):
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                raise RunError(f"{role}: {path} line {number} cannot be read")
            rows[row[0]] = (row[1], internal, switching, leakage, total)
    if not rows:
        raise RunError(f"{role}: {path} has no rows")
    return rows


# ACTIVITY
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder, role):
    path = need_file(os.path.join(folder, "activity", "activity.tcl"), role)
    rates = {}
    with open(path) as lines:
        for line in lines:
            found = ACTIVITY_LINE.match(line)
            if found:
                rates[re.sub(r"\\(.)", r"\1", found.group(1))] = float(found.group(2))
    return rates


def read_bench_instance(folder, role):
    path = need_file(os.path.join(folder, "activity", "flat.sv"), role)
    with open(path) as text:
        for line in text:
            found = re.search(r'so_here = \$sformatf\("%m"\) == "([^"]+)"', line)
            if found:
                return found.group(1)
    raise RunError(f"{role}: {path} does not name the tile instance")


# NETLIST
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


class Netlist:
    def __init__(self):
        self.cells = {}
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.driver = {}
        self.sinks = defaultdict(list)
        self.input_ports = set()
        self.output_ports = set()


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    return [part.strip().lstrip("\\").strip() for part in parts if part.strip()]


def read_macro_outputs(folder):
    outputs = set(MACRO_OUTPUTS)
    power = os.path.join(folder, "power")
    if os.path.isdir(power):
        for name in sorted(os.listdir(power)):
            if name.endswith(".lib"):
                text = open(os.path.join(power, name)).read()
                pattern = r'(?:pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)\s*\{[^{}]*?direction\s*:\s*output'
                for found in re.finditer(pattern, text):
                    outputs.add(found.group(1).split("[")[0])
    return outputs


def read_netlist(folder, role):
    path = need_file(os.path.join(folder, "layout", "final.v"), role)
    text = open(path).read()
    macro_outputs = read_macro_outputs(folder)
    netlist = Netlist()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule")):
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            names = re.sub(r"^\s*\[[^\]]*\]", "", statement.split(None, 1)[1])
            ports = netlist.input_ports if keyword == "input" else netlist.output_ports
            ports.update(name.strip().lstrip("\\") for name in names.split(",") if name.strip())
            continue
        if keyword == "module":
            continue
        found = STATEMENT.match(statement)
        if not found:
            raise RunError(f"{role}: {path} has a statement that cannot be read: {statement[:60]}")
        cell_type, name, body = found.group(1), found.group(2).lstrip("\\"), found.group(3)
        standard = bool(STD_CELL.search(cell_type))
        netlist.cells[name] = cell_type
        for pin, expression in PIN.findall(body):
            output = pin in STD_OUTPUTS if standard else pin in macro_outputs
            for net in net_names(expression):
                if output:
                    netlist.outputs[name].append(net)
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.inputs[name].append((pin, net))
                    netlist.sinks[net].append((name, pin))
    return netlist


def port_name(net):
    return net.split("[")[0]


# ATTRIBUTION
def kind_of(cell_type):
    if FLOP_CELL.match(cell_type):
        return "flop"
    if ICG_CELL.match(cell_type):
        return "icg"
    if not STD_CELL.search(cell_type):
        return "macro"
    return "comb"


def unit_by_name(name, rules):
    for pattern, unit in rules:
        found = re.search(pattern, name)
        if found:
            return unit.format(*found.groups())
    return None


def macro_clock_unit(cell_type):
    return TILE_MACRO_CLOCK_UNIT if cell_type == "vdsp_tile" else SRAM_MACRO_CLOCK_UNIT


def find_clock_tree(netlist, kinds):
    clock_tree = set()
    for cell, pins in netlist.inputs.items():
        for pin, net in pins:
            is_sink = (kinds[cell] in ("flop", "icg") and pin == "CLK") or \
                      (kinds[cell] == "macro" and pin in MACRO_CLOCKS)
            while is_sink and net in netlist.driver:
                driver = netlist.driver[net][0]
                if driver in clock_tree:
                    break
                if kinds[driver] == "icg":
                    clock_tree.add(driver)
                    net = next((n for p, n in netlist.inputs[driver] if p == "CLK"), None)
                elif kinds[driver] == "comb" and REPEATER_CELL.match(netlist.cells[driver]):
                    clock_tree.add(driver)
                    net = netlist.inputs[driver][0][1] if netlist.inputs[driver] else None
                else:
                    break
    return clock_tree


def memoized_walk(start_cells, children, combine):
    # Iterative depth-first walk, so that long adder chains do not reach the
    # interpreter's recursion limit. A loop back into a cell on the stack
    # counts as nothing.
    result = {}
    for start in start_cells:
        if start in result:
            continue
        stack = [(start, False)]
        on_stack = set()
        while stack:
            cell, ready = stack.pop()
            if ready:
                on_stack.discard(cell)
                result[cell] = combine(cell, result)
                continue
            if cell in result or cell in on_stack:
                continue
            on_stack.add(cell)
            stack.append((cell, True))
            for child in children(cell):
                if child not in result and child not in on_stack:
                    stack.append((child, False))
    return result


def attribute(netlist, rules):
    kinds = {cell: kind_of(cell_type) for cell, cell_type in netlist.cells.items()}
    named = {cell: unit_by_name(cell, rules) for cell in netlist.cells}
    clock_tree = find_clock_tree(netlist, kinds)

    # Spare gates that an ECO has wired in count with the logic they now
    # serve. Only those that reach no register stay with the spares.
    fallback = {}
    for cell, unit in named.items():
        if unit == "spares" and kinds[cell] == "comb":
            fallback[cell] = unit
            named[cell] = None

    # Clock tree cells go to the units of the registers they clock, in
    # proportion to the number of registers of each unit.
    def clock_children(cell):
        return [sink for net in netlist.outputs[cell] for sink, _ in netlist.sinks[net]
                if sink in clock_tree]

    def clock_combine(cell, done):
        counts = Counter()
        for net in netlist.outputs[cell]:
            for sink, pin in netlist.sinks[net]:
                if sink in clock_tree:
                    counts.update(done.get(sink, {}))
                elif kinds[sink] == "flop" and pin == "CLK":
                    counts[named[sink] or OTHERS] += 1
                elif kinds[sink] == "macro" and pin in MACRO_CLOCKS:
                    counts[macro_clock_unit(netlist.cells[sink])] += 1
        return counts

    clock_sinks = memoized_walk(clock_tree, clock_children, clock_combine)

    # Logic goes to the units of the registers it feeds. Scan-only fanout
    # (SE and SI) goes to scan, and logic that feeds only ports or macro pins
    # goes to the registers that drive it.
    PORT, MACRO, SCAN_BIT = 1, 2, 4
    unit_bits = {}

    def bit(unit):
        if unit not in unit_bits:
            unit_bits[unit] = 8 << len(unit_bits)
        return unit_bits[unit]

    def logic(cell):
        return kinds[cell] == "comb" and cell not in clock_tree and named[cell] is None

    def forward_children(cell):
        return [sink for net in netlist.outputs[cell] for sink, _ in netlist.sinks[net] if logic(sink)]

    def forward_combine(cell, done):
        mask = 0
        for net in netlist.outputs[cell]:
            if port_name(net) in netlist.output_ports:
                mask |= PORT
            for sink, pin in netlist.sinks[net]:
                kind = kinds[sink]
                if kind == "flop":
                    mask |= bit(named[sink] or OTHERS) if pin == "D" else SCAN_BIT if pin in ("SE", "SI") else 0
                elif kind == "icg":
                    mask |= bit(icg_unit(sink)) if pin == "ENA" else SCAN_BIT if pin == "SE" else 0
                elif kind == "macro":
                    mask |= MACRO
                elif logic(sink):
                    mask |= done.get(sink, 0)
                elif kind == "comb" and sink not in clock_tree:
                    mask |= bit(named[sink])
        return mask

    def backward_children(cell):
        return [netlist.driver[net][0] for _, net in netlist.inputs[cell]
                if net in netlist.driver and logic(netlist.driver[net][0])]

    def backward_combine(cell, done):
        mask = 0
        for _, net in netlist.inputs[cell]:
            if net not in netlist.driver:
                mask |= PORT if port_name(net) in netlist.input_ports else 0
                continue
            driver = netlist.driver[net][0]
            kind = kinds[driver]
            if kind == "flop":
                mask |= bit(named[driver] or OTHERS)
            elif kind == "macro":
                mask |= MACRO
            elif logic(driver):
                mask |= done.get(driver, 0)
            elif kind == "comb" and driver not in clock_tree:
                mask |= bit(named[driver])
        return mask

    def icg_unit(cell):
        if named[cell]:
            return named[cell]
        counts = clock_sinks.get(cell)
        return counts.most_common(1)[0][0] if counts else UNATTRIBUTED

    logic_cells = [cell for cell in netlist.cells if logic(cell)]
    forward = memoized_walk(logic_cells, forward_children, forward_combine)
    backward = {}

    def units_in(mask):
        return [unit for unit, value in unit_bits.items() if mask & value]

    shares = {}
    cell_class = {}
    for cell, cell_type in netlist.cells.items():
        kind = kinds[cell]
        if kind == "macro":
            cell_class[cell] = "macro"
            continue
        cell_class[cell] = "clock tree" if cell in clock_tree else "registers" if kind == "flop" else "logic"
        if cell in clock_tree:
            counts = clock_sinks.get(cell)
            if counts:
                total = sum(counts.values())
                shares[cell] = {unit: count / total for unit, count in counts.items()}
            else:
                shares[cell] = {named[cell] or UNATTRIBUTED: 1.0}
        elif named[cell] or kind == "flop":
            shares[cell] = {named[cell] or OTHERS: 1.0}
        else:
            units = units_in(forward[cell])
            if not units and forward[cell] & SCAN_BIT:
                units = [SCAN]
            if not units:
                if not backward:
                    backward.update(memoized_walk(logic_cells, backward_children, backward_combine))
                units = units_in(backward[cell])
            units = units or [fallback.get(cell, UNATTRIBUTED)]
            shares[cell] = {unit: 1.0 / len(units) for unit in units}
    return shares, cell_class, kinds


# REGISTER GROUPS
def group_name(instance):
    head, _, last = instance.rpartition(".")
    last = re.sub(r"\$.*$", "", last)
    last = re.sub(r"(\[\d+\])+", "[*]", last)
    return f"{head}.{last}" if head else last


def register_groups(netlist, kinds, rows, rates, role):
    groups = {}
    for cell, kind in kinds.items():
        if kind != "flop":
            continue
        clock = rates.get(f"{cell}.CLK")
        value = rates.get(f"{cell}.QN", rates.get(f"{cell}.Q"))
        if clock is None:
            raise RunError(f"{role}: activity has no CLK pin of register {cell}")
        if value is None:
            raise RunError(f"{role}: activity has no Q or QN pin of register {cell}")
        if cell.startswith("spare_"):
            continue
        entry = groups.setdefault(group_name(cell), {"bits": 0, "edges": 0.0, "changes": 0.0, "power_w": 0.0})
        entry["bits"] += 1
        entry["edges"] += clock / 2
        entry["changes"] += value
        entry["power_w"] += rows[cell][4] if cell in rows else 0.0
    return groups


# ONE RUN
class Run:
    def __init__(self, role, folder, level, tail=False):
        self.role, self.folder, self.level = role, folder, level
        if not os.path.isdir(folder):
            raise RunError(f"{role}: folder {folder} is missing")
        self.report = read_report(folder, role)
        expected_top = "vdsp_cluster" if level == "top" else "vdsp_tile"
        if self.report["top"] != expected_top:
            raise RunError(f"{role}: run is of {self.report['top']}, not {expected_top}")
        self.rows = read_instances(folder, role)
        rates = read_activity(folder, role)
        started = time.time()
        netlist = read_netlist(folder, role)
        self.netlist_seconds = time.time() - started

        if level != "top":
            # The report names only the design file. The bench's instance
            # path is written into the activity model, so it is read there.
            instance = read_bench_instance(folder, role)
            wanted = "u_tile_0" if level == "tile0" else "u_tile_8"
            if instance.split(".")[-1] != wanted:
                raise RunError(f"{role}: run reads {instance}, not {wanted}")

        start, end = self.report["window"]
        self.window = (start, end)
        minimum = MIN_TAIL_WINDOW_NS if tail else MIN_WINDOW_NS
        if end - start < minimum:
            raise RunError(f"{role}: window of {end - start:.1f} ns is shorter than {minimum:.0f} ns")
        logic_rows = sum(1 for cell_type, *_ in self.rows.values() if not PHYSICAL_CELL.match(cell_type))
        least = MIN_TOP_ROWS if level == "top" else MIN_TILE_ROWS
        if logic_rows < least:
            raise RunError(f"{role}: instance table has {logic_rows} cells, fewer than {least}")
        for instance, (cell_type, *_rest) in self.rows.items():
            if not PHYSICAL_CELL.match(cell_type) and instance not in netlist.cells:
                raise RunError(f"{role}: {instance} of the instance table is not in the netlist")

        self.sram_rows = {name: row for name, row in self.rows.items() if row[0].startswith("fakeram")}
        table_mw = 1e3 * sum(row[4] for row in self.rows.values())
        sram_mw = 1e3 * sum(row[4] for row in self.sram_rows.values())
        figures = self.report["figures"]
        # The top's power_mw adds to its own rows every tile at the power of
        # the tile's own run (the note) and power.macro_mw for each SRAM. Both
        # are counted in macro_power_mw together with the SRAMs' Liberty rows,
        # so the rows sum to power_mw - macro_power_mw + the SRAM rows.
        expected_mw = figures["power_mw"] - figures["macro_power_mw"] + sram_mw
        if abs(table_mw - expected_mw) > SUM_TOLERANCE * expected_mw:
            raise RunError(f"{role}: instance table sums to {table_mw:.3f} mW "
                           f"against {expected_mw:.3f} mW of the report")
        self.own_mw = figures["power_mw"] - figures["macro_power_mw"]
        self.sram_liberty_mw = sram_mw
        self.sram_macro_mw = 0.0
        if level == "top":
            tiles = sum(1 for row in self.rows.values() if row[0] == "vdsp_tile")
            if self.report["tile_note_mw"] is None and tiles:
                raise RunError(f"{role}: power check does not state the tiles' power")
            self.sram_macro_mw = figures["macro_power_mw"] - sram_mw - tiles * (self.report["tile_note_mw"] or 0.0)

        shares, self.cell_class, kinds = attribute(netlist, TOP_UNITS if level == "top" else TILE_UNITS)
        self.units = defaultdict(float)
        self.unit_cells = Counter()
        self.unit_classes = defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
        self.classes = {name: [0.0, 0.0, 0.0] for name in CLASSES}
        for instance, (cell_type, internal, switching, leakage, total) in self.rows.items():
            if PHYSICAL_CELL.match(cell_type) or self.cell_class.get(instance) == "macro":
                continue
            for unit, share in shares[instance].items():
                self.units[unit] += 1e3 * total * share
                self.unit_cells[unit] += share
                self.unit_classes[unit][self.cell_class[instance]] += 1e3 * total * share
            parts = self.classes[self.cell_class[instance]]
            parts[0] += 1e3 * internal
            parts[1] += 1e3 * switching
            parts[2] += 1e3 * leakage
        self.groups = register_groups(netlist, kinds, self.rows, rates, role)
        self.edges_per_second = 1e9 / self.report["period_ns"]


def same_window(first, second):
    return all(abs(a - b) <= 0.005 + 1e-5 * abs(a) for a, b in zip(first, second))


def window_text(window):
    return f"{window[0]:.3f} to {window[1]:.3f} ns"


def load_set(folders, tail, prefix=None):
    prefix = prefix if prefix is not None else ("tail-" if tail else "")
    runs = {}
    for level in ("tile0", "tile8", "top"):
        runs[level] = Run(prefix + level, folders[level], level, tail)
    if not same_window(runs["tile0"].window, runs["tile8"].window):
        raise RunError(f"{prefix}tile8: window {window_text(runs['tile8'].window)} differs from "
                       f"tile 0's {window_text(runs['tile0'].window)}")
    if not same_window(runs["top"].window, runs["tile0"].window):
        raise RunError(f"{prefix}top: window {window_text(runs['top'].window)} differs from "
                       f"the tiles' {window_text(runs['tile0'].window)}")
    periods = {run.report["period_ns"] for run in runs.values()}
    if len(periods) > 1:
        raise RunError(f"{prefix}runs: clock periods differ ({', '.join(map(str, sorted(periods)))} ns)")
    return runs


# PROFILE
def profile(runs):
    tile0, tile8, top = runs["tile0"], runs["tile8"], runs["top"]
    figure = {
        "tile0_mw": tile0.report["figures"]["power_mw"],
        "tile8_mw": tile8.report["figures"]["power_mw"],
        "top_own_mw": top.own_mw,
    }
    figure["logic_mw"] = TILE_COPIES * (figure["tile0_mw"] + figure["tile8_mw"]) + figure["top_own_mw"]
    figure["sram_liberty_mw"] = top.sram_liberty_mw
    figure["sram_macro_mw"] = top.sram_macro_mw
    figure["srams"] = len(top.sram_rows)
    figure["window_ns"] = list(top.window)
    figure["period_ns"] = top.report["period_ns"]

    units = {}
    for level, runs_of_level in (("tile", (tile0, tile8)), ("top", (top,))):
        names = set().union(*(run.units for run in runs_of_level))
        for name in names:
            if level == "tile":
                first, second = tile0.units.get(name, 0.0), tile8.units.get(name, 0.0)
                entry = {"level": "tile", "tile0_mw": first, "tile8_mw": second,
                         "cluster_mw": TILE_COPIES * (first + second),
                         "cells": tile0.unit_cells.get(name, 0.0),
                         "classes_mw": {kind: TILE_COPIES * (tile0.unit_classes[name][kind]
                                                             + tile8.unit_classes[name][kind])
                                        for kind in CLASSES}}
            else:
                entry = {"level": "top", "top_mw": top.units[name], "cluster_mw": top.units[name],
                         "cells": top.unit_cells[name], "classes_mw": dict(top.unit_classes[name])}
            units[f"{level}: {name}"] = entry

    classes = {}
    for name in CLASSES:
        parts = [TILE_COPIES * (tile0.classes[name][i] + tile8.classes[name][i]) + top.classes[name][i]
                 for i in range(3)]
        classes[name] = {"internal_mw": parts[0], "switching_mw": parts[1], "leakage_mw": parts[2],
                         "total_mw": sum(parts),
                         "tile0_mw": sum(tile0.classes[name]), "tile8_mw": sum(tile8.classes[name]),
                         "top_mw": sum(top.classes[name])}

    groups = []
    for name in set(tile0.groups) | set(tile8.groups):
        entry = {"group": name, "level": "tile", "bits": 0, "cluster_mw": 0.0}
        for key, run in (("tile0", tile0), ("tile8", tile8)):
            group = run.groups.get(name)
            if group:
                entry["bits"] = group["bits"]
                entry["cluster_mw"] += TILE_COPIES * 1e3 * group["power_w"]
                entry[key] = share_figures(group, run.edges_per_second)
        groups.append(entry)
    for name, group in top.groups.items():
        groups.append({"group": name, "level": "top", "bits": group["bits"],
                       "cluster_mw": 1e3 * group["power_w"], "top": share_figures(group, top.edges_per_second)})
    groups.sort(key=lambda entry: -entry["cluster_mw"])
    return {"figure": figure, "units": units, "classes": classes, "groups": groups}


def share_figures(group, edges_per_second):
    clocked = group["edges"] / (group["bits"] * edges_per_second)
    idle = 1.0 - group["changes"] / group["edges"] if group["edges"] > 0 else None
    return {"power_mw": 1e3 * group["power_w"], "clocked": clocked,
            "idle": None if idle is None else min(1.0, max(0.0, idle))}


# OUTPUT
def table(header, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]

    def line(cells):
        return "  ".join(str(cell).ljust(width) if align == "<" else str(cell).rjust(width)
                         for cell, width, align in zip(cells, widths, aligns)).rstrip()

    return "\n".join([line(header), line(["-" * width for width in widths])] + [line(row) for row in rows])


def percent(value):
    return "-" if value is None else f"{100 * value:.1f}"


def print_figure(name, result):
    figure = result["figure"]
    logic = figure["logic_mw"]
    print(f"{name}: window {window_text(figure['window_ns'])}, clk {figure['period_ns']} ns")
    rows = [
        ["tile 0", f"{figure['tile0_mw']:.3f}", TILE_COPIES, f"{TILE_COPIES * figure['tile0_mw']:.3f}"],
        ["tile 8", f"{figure['tile8_mw']:.3f}", TILE_COPIES, f"{TILE_COPIES * figure['tile8_mw']:.3f}"],
        ["top's own cells", f"{figure['top_own_mw']:.3f}", 1, f"{figure['top_own_mw']:.3f}"],
        ["logic figure", "", "", f"{logic:.3f}"],
        [f"SRAM Liberty rows ({figure['srams']})", "", "", f"{figure['sram_liberty_mw']:.3f}"],
        ["SRAM macro_mw", "", "", f"{figure['sram_macro_mw']:.3f}"],
    ]
    print(table(["part", "mW", "x", "cluster mW"], rows, "<>>>"))


def print_profile(result):
    logic = result["figure"]["logic_mw"]
    print()
    units = result["units"]
    order = sorted(units, key=lambda name: (units[name]["level"] != "tile", -units[name]["cluster_mw"]))
    rows = []
    for name in order:
        entry = units[name]
        if entry["level"] == "tile":
            rows.append([name, f"{entry['tile0_mw']:.3f}", f"{entry['tile8_mw']:.3f}", "",
                         f"{entry['cluster_mw']:.3f}", f"{100 * entry['cluster_mw'] / logic:.1f}"])
        else:
            rows.append([name, "", "", f"{entry['top_mw']:.3f}",
                         f"{entry['cluster_mw']:.3f}", f"{100 * entry['cluster_mw'] / logic:.1f}"])
    print(table(["unit", "tile 0 mW", "tile 8 mW", "top mW", "cluster mW", "%"], rows, "<>>>>>"))
    unattributed = [entry for name, entry in units.items() if name.endswith(UNATTRIBUTED)]
    power = sum(entry["cluster_mw"] for entry in unattributed)
    cells = " and ".join(f"{entry['cells']:.0f} cells of the {entry['level']}" for entry in unattributed) or "no cells"
    print(f"unattributed: {cells}, {power:.4f} mW, {100 * power / logic:.3f} % of the logic figure")

    print()
    rows = []
    for name, entry in result["classes"].items():
        rows.append([name, f"{entry['internal_mw']:.3f}", f"{entry['switching_mw']:.3f}",
                     f"{entry['leakage_mw']:.3f}", f"{entry['total_mw']:.3f}",
                     f"{100 * entry['total_mw'] / logic:.1f}",
                     f"{entry['tile0_mw']:.3f}", f"{entry['tile8_mw']:.3f}", f"{entry['top_mw']:.3f}"])
    print(table(["class", "internal", "switching", "leakage", "cluster mW", "%", "tile 0", "tile 8", "top"],
                rows, "<>>>>>>>>"))

    print()
    rows = []
    for entry in result["groups"][:GROUPS_SHOWN]:
        if entry["level"] == "tile":
            first, second = entry.get("tile0", {}), entry.get("tile8", {})
            clocked = f"{percent(first.get('clocked'))}/{percent(second.get('clocked'))}"
            idle = f"{percent(first.get('idle'))}/{percent(second.get('idle'))}"
            name = f"tile: {entry['group']}"
        else:
            clocked, idle = percent(entry["top"]["clocked"]), percent(entry["top"]["idle"])
            name = f"top: {entry['group']}"
        rows.append([name, entry["bits"], f"{entry['cluster_mw']:.3f}", clocked, idle])
    print(table(["register group", "bits", "cluster mW", "clocked %", "idle %"], rows, "<>>>>"))
    print("tile groups give tile 0/tile 8; clocked is the share of clock edges that reach the group, "
          "idle the share of those edges with no change of value")


def print_baseline(result, baseline):
    print()
    before, now = baseline["workload"], result
    rows = []
    for kind in ("units", "classes"):
        for name in sorted(set(before[kind]) | set(now[kind])):
            old = before[kind].get(name, {}).get("cluster_mw" if kind == "units" else "total_mw", 0.0)
            new = now[kind].get(name, {}).get("cluster_mw" if kind == "units" else "total_mw", 0.0)
            change = f"{100 * (new - old) / old:+.1f}" if old else "-"
            rows.append([name if kind == "units" else f"class: {name}", f"{old:.3f}", f"{new:.3f}",
                         f"{new - old:+.3f}", change])
    old, new = before["figure"]["logic_mw"], now["figure"]["logic_mw"]
    rows.append(["logic figure", f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}", f"{100 * (new - old) / old:+.2f}"])
    label = baseline.get("label") or "baseline"
    print(table(["against " + label, "before mW", "now mW", "change mW", "%"], rows, "<>>>>"))


# SELF-TEST
def write_case(root, name, windows, tile_mw=(2.0, 1.5), top_own_mw=3.0, drop=None):
    folders = {}
    for level in ("tile0", "tile8", "top"):
        folder = os.path.join(root, name, level)
        for part in ("power", "activity", "layout"):
            os.makedirs(os.path.join(folder, part), exist_ok=True)
        window = windows[level]
        if level == "top":
            cells, rows, rates = synthetic_top(top_own_mw)
            sram_mw = 1.0
            figures = {"power_mw": top_own_mw + sram_mw + 16 * tile_mw[0] + 2 * 5.0,
                       "macro_power_mw": sram_mw + 16 * tile_mw[0] + 2 * 5.0}
            notes = [f"each vdsp_tile counts with the {tile_mw[0]:.3f} mW of its own run"]
            top = "vdsp_cluster"
        else:
            power = tile_mw[0] if level == "tile0" else tile_mw[1]
            cells, rows, rates = synthetic_tile(power)
            figures = {"power_mw": power, "macro_power_mw": 0.0}
            notes = []
            top = "vdsp_tile"
            with open(os.path.join(folder, "activity", "flat.sv"), "w") as text:
                instance = "u_tile_0" if level == "tile0" else "u_tile_8"
                text.write(f'bit so_here = $sformatf("%m") == "vdsp_cluster_tb.dut.{instance}";\n')
        notes.append(f"activity is counted from {window[0]} to {window[1]} ns of the run's 2105.64")
        figures.update({"internal_power_mw": figures["power_mw"], "switching_power_mw": 0.0,
                        "leakage_power_mw": 0.0, "workload_ns": window[1] - window[0]})
        report = {"top": top, "verdict": "PARTIAL", "checks": {"power": {
            "status": "pass", "notes": notes,
            "items": [{"name": "period/clk", "text": "the workload runs clk at 1.0 ns"}],
            "figures": {key: {"value": value} for key, value in figures.items()}}}}
        with open(os.path.join(folder, "report.json"), "w") as text:
            json.dump(report, text)
        with open(os.path.join(folder, "power", "instances.tsv"), "w") as text:
            text.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
            for instance, cell_type, watts in rows:
                text.write(f"{instance}\t{cell_type}\t{watts!r}\t0.0\t0.0\t{watts!r}\n")
            text.write("FILLER_0_1\tFILLERxp5_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0\n")
        with open(os.path.join(folder, "activity", "activity.tcl"), "w") as text:
            for pin, rate in rates.items():
                escaped = pin.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
                text.write(f'set "::so::activity({escaped})" {{{rate:g} 0.5}}\n')
        with open(os.path.join(folder, "layout", "final.v"), "w") as text:
            text.write(cells)
        folders[level] = folder
    if drop:
        os.remove(os.path.join(folders[drop[0]], drop[1]))
    return folders


def verilog(module, ports, cells):
    lines = [f"module {module} ({', '.join(name for _, name in ports)});"]
    lines += [f" {direction} {name};" for direction, name in ports]
    for cell_type, name, pins in cells:
        escaped = f"\\{name} " if re.search(r"[^\w]", name) else name
        lines.append(f" {cell_type} {escaped} (" + ",\n    ".join(f".{pin}({net})" for pin, net in pins) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def synthetic_tile(power_mw):
    # clock: port, root buffer, input gate, leaf buffer, two lane registers
    # logic: NAND of the lanes into the result register, output buffer to the port
    clock = 2e9
    cells = [
        ("BUFx4_ASAP7_75t_R", "clkbuf_0_clk", [("A", "clk"), ("Y", "clknet_0")]),
        ("ICGx1_ASAP7_75t_R", "input_gate.gate_cell",
         [("ENA", "valid_buffered"), ("SE", "scan_en"), ("CLK", "clknet_0"), ("GCLK", "input_clk")]),
        ("BUFx4_ASAP7_75t_R", "clkbuf_leaf_1", [("A", "input_clk"), ("Y", "clknet_leaf_1")]),
        ("BUFx2_ASAP7_75t_R", "input1", [("A", "bc_valid"), ("Y", "valid_buffered")]),
        ("BUFx2_ASAP7_75t_R", "input2", [("A", "bc_data"), ("Y", "data_buffered")]),
        ("SDFHx1_ASAP7_75t_R", "lane[0]$_DFF_P_",
         [("CLK", "clknet_leaf_1"), ("D", "data_buffered"), ("SE", "scan_en"), ("SI", "scan_in"), ("QN", "lane0")]),
        ("BUFx2_ASAP7_75t_R", "hold1", [("A", "lane0"), ("Y", "chain1")]),
        ("SDFHx1_ASAP7_75t_R", "lane[1]$_DFF_P_",
         [("CLK", "clknet_leaf_1"), ("D", "data_buffered"), ("SE", "scan_en"), ("SI", "chain1"), ("QN", "lane1")]),
        ("NAND2xp33_ASAP7_75t_R", "_101_", [("A", "lane0"), ("B", "lane1"), ("Y", "result_next")]),
        ("SDFHx1_ASAP7_75t_R", "buffer.res_data[0]$_DFF_P_",
         [("CLK", "clknet_0"), ("D", "result_next"), ("SE", "scan_en"), ("SI", "lane1"), ("QN", "result")]),
        ("BUFx2_ASAP7_75t_R", "output1", [("A", "result"), ("Y", "res_data")]),
    ]
    cells += [("TIELOx1_ASAP7_75t_R", f"spare_fill_{index}", [("L", f"spare_fill_{index}_low")])
              for index in range(MIN_TILE_ROWS)]
    ports = [("input", "clk"), ("input", "bc_valid"), ("input", "bc_data"), ("input", "scan_en"),
             ("input", "scan_in"), ("output", "res_data")]
    power = {"clkbuf_0_clk": 0.2, "input_gate.gate_cell": 0.1, "clkbuf_leaf_1": 0.1, "input1": 0.1,
             "input2": 0.1, "lane[0]$_DFF_P_": 0.3, "hold1": 0.1, "lane[1]$_DFF_P_": 0.3, "_101_": 0.2,
             "buffer.res_data[0]$_DFF_P_": 0.4, "output1": 0.1}
    scale = power_mw / sum(power.values()) * 1e-3
    rows = [(name, cell_type, power.get(name, 0.0) * scale) for cell_type, name, _ in cells]
    rates = {}
    for cell_type, name, pins in cells:
        for pin, _ in pins:
            rates[f"{name}.{pin}"] = clock if pin == "CLK" else clock / 4
    return verilog("vdsp_tile", ports, cells), rows, rates


def synthetic_top(own_mw):
    clock = 2e9
    cells = [
        ("BUFx4_ASAP7_75t_R", "clkbuf_0_clk", [("A", "clk"), ("Y", "clknet_0")]),
        ("BUFx12_ASAP7_75t_R", "tile_0_clock_buffer", [("A", "clknet_0"), ("Y", "tile_0_clock")]),
        ("BUFx12_ASAP7_75t_R", "sram_clock_ch0_buffer", [("A", "clknet_0"), ("Y", "sram_clock")]),
        ("SDFHx1_ASAP7_75t_R", "u_bcast.stage1_valid$_SDFF_PP0_",
         [("CLK", "clknet_0"), ("D", "valid_in"), ("SE", "scan_en"), ("SI", "scan_in"), ("QN", "stage1")]),
        ("INVx1_ASAP7_75t_R", "_201_", [("A", "stage1"), ("Y", "tile_valid")]),
        ("SDFHx1_ASAP7_75t_R", "u_collect.m_axis_tdata[0]$_DFF_P_",
         [("CLK", "clknet_0"), ("D", "tile_result"), ("SE", "scan_en"), ("SI", "stage1"), ("QN", "out")]),
        ("BUFx2_ASAP7_75t_R", "output1", [("A", "out"), ("Y", "m_axis_tdata")]),
        ("SDFHx1_ASAP7_75t_R", "u_arbiter.sram_ce[0]$_SDFF_PP0_",
         [("CLK", "clknet_0"), ("D", "valid_in"), ("SE", "scan_en"), ("SI", "out"), ("QN", "ce")]),
        ("fakeram_256x64", "u_sram_ch0_a.u_macro", [("clk", "sram_clock"), ("ce_in", "ce"), ("rd_out", "{rd_a1, rd_a0}")]),
        ("fakeram_256x64", "u_sram_ch0_b.u_macro", [("clk", "sram_clock"), ("ce_in", "ce"), ("rd_out", "{rd_b1, rd_b0}")]),
    ]
    cells += [("vdsp_tile", f"u_tile_{index}", [("clk", "tile_0_clock"), ("bc_valid", "tile_valid"),
                                                 ("res_data", "tile_result" if index == 0 else f"unused_{index}")])
              for index in range(16)]
    cells += [("TIEHIx1_ASAP7_75t_R", f"spare_fill_{index}", [("H", f"spare_fill_{index}_high")])
              for index in range(MIN_TOP_ROWS)]
    ports = [("input", "clk"), ("input", "valid_in"), ("input", "scan_en"), ("input", "scan_in"),
             ("output", "m_axis_tdata")]
    power = {"clkbuf_0_clk": 0.4, "tile_0_clock_buffer": 0.3, "sram_clock_ch0_buffer": 0.3,
             "u_bcast.stage1_valid$_SDFF_PP0_": 0.5, "_201_": 0.3, "u_collect.m_axis_tdata[0]$_DFF_P_": 0.6,
             "output1": 0.2, "u_arbiter.sram_ce[0]$_SDFF_PP0_": 0.4}
    scale = own_mw / sum(power.values()) * 1e-3
    rows = [(name, cell_type, power.get(name, 0.0) * scale) for cell_type, name, _ in cells]
    rows = [(name, cell_type, 0.5e-3 if cell_type.startswith("fakeram") else watts) for name, cell_type, watts in rows]
    rates = {}
    for cell_type, name, pins in cells:
        for pin, _ in pins:
            rates[f"{name}.{pin}"] = clock if pin in ("CLK", "clk") else clock / 4
    return verilog("vdsp_cluster", ports, cells), rows, rates


def selftest():
    good = {"tile0": (254.476, 1653.868), "tile8": (254.476, 1653.868), "top": (254.476, 1653.868)}
    short = {level: (100.0, 900.0) for level in good}
    moved = dict(good, top=(250.0, 1650.0))
    failures = 0
    with tempfile.TemporaryDirectory() as root:
        cases = [
            ("good", write_case(root, "good", good), None),
            ("no instance table", write_case(root, "missing", good, drop=("tile8", "power/instances.tsv")),
             f"FAIL tile8: {root}/missing/tile8/power/instances.tsv is missing"),
            ("short window", write_case(root, "short", short),
             "FAIL tile0: window of 800.0 ns is shorter than 1000 ns"),
            ("top window differs", write_case(root, "moved", moved),
             "FAIL top: window 250.000 to 1650.000 ns differs from the tiles' 254.476 to 1653.868 ns"),
        ]
        for name, folders, expected in cases:
            output = os.path.join(root, f"{name.replace(' ', '_')}.json")
            command = [sys.executable, os.path.abspath(__file__), "--tile0", folders["tile0"],
                       "--tile8", folders["tile8"], "--top", folders["top"], "--json", output]
            done = subprocess.run(command, capture_output=True, text=True)
            lines = done.stdout.strip().splitlines()
            if expected is None:
                # 8 x 2.0 + 8 x 1.5 + 3.0 mW, with 2 x 0.5 mW of SRAM rows and 2 x 5 mW of macro_mw apart
                ok = done.returncode == 0 and os.path.isfile(output)
                if ok:
                    figure = json.load(open(output))["workload"]["figure"]
                    units = json.load(open(output))["workload"]["units"]
                    ok = (math.isclose(figure["logic_mw"], 31.0, abs_tol=1e-9)
                          and math.isclose(figure["sram_liberty_mw"], 1.0, abs_tol=1e-9)
                          and math.isclose(figure["sram_macro_mw"], 10.0, abs_tol=1e-9)
                          and any(line.startswith("logic figure") and line.endswith("31.000") for line in lines)
                          and UNATTRIBUTED not in " ".join(units)
                          and math.isclose(units["tile: scan"]["tile0_mw"], 2.0 * 0.1 / 2.0, abs_tol=1e-9))
            else:
                ok = done.returncode == 1 and lines == [expected]
            failures += not ok
            print(f"{'pass' if ok else 'FAIL'}  {name}")
            if not ok:
                print("   " + "\n   ".join(lines[-5:] + done.stderr.strip().splitlines()[-5:]))
    print("self-test " + ("passed" if failures == 0 else f"failed in {failures} case(s)"))
    return 1 if failures else 0


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile0")
    parser.add_argument("--tile8")
    parser.add_argument("--top")
    parser.add_argument("--tail-tile0")
    parser.add_argument("--tail-tile8")
    parser.add_argument("--tail-top")
    parser.add_argument("--gram-tile0")
    parser.add_argument("--gram-tile8")
    parser.add_argument("--gram-top")
    parser.add_argument("--label")
    parser.add_argument("--json")
    parser.add_argument("--baseline")
    parser.add_argument("--saving", type=float,
                        help="least saving of the logic figure against --baseline, in percent; fails below it")
    parser.add_argument("--selftest", action="store_true")
    options = parser.parse_args()
    if options.selftest:
        return selftest()
    if not (options.tile0 and options.tile8 and options.top):
        parser.error("--tile0, --tile8 and --top are needed")
    tails = [options.tail_tile0, options.tail_tile8, options.tail_top]
    if any(tails) and not all(tails):
        parser.error("give all three tail runs or none")
    grams = [options.gram_tile0, options.gram_tile8, options.gram_top]
    if any(grams) and not all(grams):
        parser.error("give all three Gram runs or none")

    started = time.time()
    try:
        runs = load_set({"tile0": options.tile0, "tile8": options.tile8, "top": options.top}, tail=False)
        tail_runs = load_set(dict(zip(("tile0", "tile8", "top"), tails)), tail=True) if all(tails) else None
        if tail_runs and tail_runs["top"].report["period_ns"] != runs["top"].report["period_ns"]:
            raise RunError("tail-runs: clock period differs from the workload runs'")
        # The Gram part starts with the workload's window and ends inside it,
        # so the matched-filter part is the window's energy less the Gram's.
        gram_runs = load_set(dict(zip(("tile0", "tile8", "top"), grams)), True, "gram-") if all(grams) else None
        if gram_runs:
            start, end = runs["top"].window
            gram_start, gram_end = gram_runs["top"].window
            if not same_window((gram_start,), (start,)) or not start < gram_end < end - 1.0:
                raise RunError(f"gram-runs: window {window_text(gram_runs['top'].window)} does not start "
                               f"the workload's {window_text(runs['top'].window)} and end inside it")
            if gram_runs["top"].report["period_ns"] != runs["top"].report["period_ns"]:
                raise RunError("gram-runs: clock period differs from the workload runs'")
        baseline = json.load(open(need_file(options.baseline, "baseline"))) if options.baseline else None
    except RunError as error:
        print(f"FAIL {error}")
        return 1

    result = profile(runs)
    tail = profile(tail_runs) if tail_runs else None
    gram = profile(gram_runs) if gram_runs else None
    parts = None
    if gram:
        (start, end), split = result["figure"]["window_ns"], gram["figure"]["window_ns"][1]
        parts = {}
        for key in ("tile0_mw", "tile8_mw", "top_own_mw", "logic_mw"):
            whole, first = result["figure"][key], gram["figure"][key]
            parts[key] = {"gram": first, "filter": (whole * (end - start) - first * (split - start)) / (end - split)}
        parts["gram_ns"] = [start, split]
        parts["filter_ns"] = [split, end]
    print_figure(options.label or "workload", result)
    if parts:
        print()
        print("Gram and matched-filter parts of the window (the second is the window's energy less the Gram's):")
        rows = [[key.replace("_mw", "").replace("_", " "), f"{parts[key]['gram']:.3f}", f"{parts[key]['filter']:.3f}"]
                for key in ("tile0_mw", "tile8_mw", "top_own_mw", "logic_mw")]
        print(table([f"mW, Gram {window_text(parts['gram_ns'])}", "Gram", "matched filter"], rows, "<>>"))
    if tail:
        print()
        print_figure("tail", tail)
    print_profile(result)
    if baseline:
        print_baseline(result, baseline)
        if baseline["workload"]["figure"]["window_ns"] != result["figure"]["window_ns"]:
            print(f"FAIL the baseline's window {window_text(baseline['workload']['figure']['window_ns'])} "
                  f"is not the runs' {window_text(result['figure']['window_ns'])}")
            return 1
    if options.json:
        document = {"label": options.label,
                    "runs": {run.role: os.path.normpath(run.folder)
                             for run in list(runs.values()) + list((tail_runs or {}).values())
                             + list((gram_runs or {}).values())},
                    "workload": result, "tail": tail, "parts": parts}
        with open(options.json, "w") as text:
            json.dump(document, text, indent=1)
    if options.saving is not None:
        if not baseline:
            print("FAIL --saving needs --baseline")
            return 1
        old, new = baseline["workload"]["figure"]["logic_mw"], result["figure"]["logic_mw"]
        saving = 100 * (old - new) / old
        verdict = "PASS" if saving >= options.saving else "FAIL"
        print(f"{verdict} logic figure {new:.3f} mW, {saving:.2f}% below the baseline's {old:.3f} mW "
              f"(at least {options.saving:g}%)")
        if verdict == "FAIL":
            return 1
    netlists = max(run.netlist_seconds for run in list(runs.values()) + list((tail_runs or {}).values()))
    print(f"\nrun time {time.time() - started:.1f} s (slowest netlist read {netlists:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
