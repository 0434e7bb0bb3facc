#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


# LAYER NAMES
def read_layer_names(path):
    """{(layer, datatype): name} from the kit's KLayout layer properties."""
    names = {}
    text = open(path).read()
    for entry in re.finditer(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*(.*?)\s*</name>", entry.group(1))
        source = re.search(r"<source>\s*(\d+)/(\d+)", entry.group(1))
        if name and source:
            # the kit's names repeat the numbers: "20   / 0     M2 drawing"
            label = re.sub(r"^\d+\s*/\s*\d+\s*", "", name.group(1))
            if label:
                names[(int(source.group(1)), int(source.group(2)))] = re.sub(r"\s+", " ", label)
    return names


def layer_label(key, names):
    return f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}"


def allowed_keys(entries, names):
    # M2 names the drawn layer; 20/0 names any layer and datatype exactly
    keys = set()
    for entry in entries:
        number = re.fullmatch(r"(\d+)/(\d+)", entry)
        if number:
            keys.add((int(number.group(1)), int(number.group(2))))
            continue
        found = [key for key, name in names.items() if name.split()[0] == entry and name.split()[1:2] == ["drawing"]]
        if not found:
            raise SystemExit(f"error: layer {entry} is not in the layer map as a drawn layer")
        keys.update(found)
    return keys


# CONTENT OF ONE CELL
def cell_shapes(layout, cell):
    """{(layer, datatype): Counter of shape texts} of the cell's own shapes."""
    shapes = {}
    for index in layout.layer_indexes():
        own = cell.shapes(index)
        if own.is_empty():
            continue
        info = layout.get_info(index)
        shapes[(info.layer, info.datatype)] = Counter(str(shape) for shape in own.each())
    return shapes


def cell_instances(layout, cell):
    """Counter of (child, transformation, array) of the cell's own instances."""
    instances = Counter()
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
        instances[(layout.cell(instance.cell_index).name, str(instance.dcplx_trans), array)] += 1
    return instances


def wiring_layers(layout, cell, cache):
    """Layers that a cell holds with its children, for a via cell's placements."""
    if cell.name not in cache:
        layers = set()
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                layers.add((info.layer, info.datatype))
        for child in cell.each_child_cell():
            layers |= wiring_layers(layout, layout.cell(child), cache)
        cache[cell.name] = layers
    return cache[cell.name]


# COMPARISON
def compare(before, after, allowed, names):
    lines = []
    changed = {}
    placements = []
    cells_before = {cell.name: cell for cell in before.each_cell()}
    cells_after = {cell.name: cell for cell in after.each_cell()}
    layers_before, layers_after = {}, {}

    for name in sorted(set(cells_before) - set(cells_after)):
        layers = wiring_layers(before, cells_before[name], layers_before)
        lines.append(f"cell {name} only in the first layout, layers {sorted(layers)}")
        for key in layers:
            changed.setdefault(key, []).append(f"{name} removed")
    for name in sorted(set(cells_after) - set(cells_before)):
        layers = wiring_layers(after, cells_after[name], layers_after)
        lines.append(f"cell {name} only in the second layout, layers {sorted(layers)}")
        for key in layers:
            changed.setdefault(key, []).append(f"{name} added")

    for name in sorted(set(cells_before) & set(cells_after)):
        first = cell_shapes(before, cells_before[name])
        second = cell_shapes(after, cells_after[name])
        for key in sorted(set(first) | set(second)):
            removed = first.get(key, Counter()) - second.get(key, Counter())
            added = second.get(key, Counter()) - first.get(key, Counter())
            if removed or added:
                count_removed, count_added = sum(removed.values()), sum(added.values())
                changed.setdefault(key, []).append(f"{name} -{count_removed} +{count_added} shapes")

        # A via cell's placements are wiring on its own layers; any other
        # cell's placements are the base layers and must stay.
        first = cell_instances(before, cells_before[name])
        second = cell_instances(after, cells_after[name])
        moved = Counter()
        for sign, difference in (("-", first - second), ("+", second - first)):
            for (child, transformation, array), count in difference.items():
                child_cell = cells_before.get(child) or cells_after.get(child)
                source = before if child in cells_before else after
                cache = layers_before if child in cells_before else layers_after
                layers = wiring_layers(source, child_cell, cache)
                if layers and layers <= allowed:
                    for key in layers:
                        moved[(key, name)] += count
                else:
                    placements.append(f"{name}: {sign}{count} x {child} at {transformation}")
        for (key, parent), count in moved.items():
            changed.setdefault(key, []).append(f"{parent} {count} via placements")
    return lines, changed, placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="the GDS before the change")
    parser.add_argument("second", help="the GDS after the change")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--allow", nargs="*", default=[], help="layers that may differ: M2, V1 or 20/0")
    parser.add_argument("--report", help="also write the result here")
    args = parser.parse_args()

    names = read_layer_names(args.layer_map)
    allowed = allowed_keys(args.allow, names)
    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"error: {path} cannot be read: {error}")
            print("gds layers: FAIL")
            return 1
        layouts.append(layout)
    before, after = layouts

    out = [f"first {args.first}", f"second {args.second}",
           "allowed " + " ".join(layer_label(key, names) for key in sorted(allowed))]
    failures = []
    if before.dbu != after.dbu:
        failures.append(f"database units differ: {before.dbu} and {after.dbu}")
    tops = [[cell.name for cell in layout.top_cells()] for layout in layouts]
    if tops[0] != tops[1]:
        failures.append(f"top cells differ: {tops[0]} and {tops[1]}")

    lines, changed, placements = compare(before, after, allowed, names)
    out += lines
    for key in sorted(changed):
        verdict = "allowed" if key in allowed else "NOT ALLOWED"
        out.append(f"layer {layer_label(key, names)} differs ({verdict}): " + "; ".join(changed[key][:6])
                   + (f"; and {len(changed[key]) - 6} more" if len(changed[key]) > 6 else ""))
        if key not in allowed:
            failures.append(f"layer {layer_label(key, names)} differs")
    for item in placements[:20]:
        out.append(f"placement differs {item}")
    if placements:
        failures.append(f"{len(placements)} instance placements differ")
    out.append("layers that differ: " + (", ".join(layer_label(key, names) for key in sorted(changed)) or "none"))
    for item in failures:
        out.append(f"FAIL {item}")
    out.append(f"gds layers: {'FAIL' if failures else 'PASS'}")

    print("\n".join(out))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(out) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
