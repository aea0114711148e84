#!/usr/bin/env python3
"""List the timing arcs that differ between the block's models in two hand-off folders.

usage: liberty_diff.py [--threshold PS] REFERENCE_DIR CANDIDATE_DIR MODEL.lib...

Arcs are matched by pin, related pin, type, sense and condition, and each table of the
candidate is read at the points of the reference table. The model writer starts the load
axis at the pin's own capacitance and may move a slew point, so where the axes differ the
candidate is interpolated linearly between its points, and beyond the last one extended
from its last two. Every arc whose largest change exceeds the threshold (1 ps) is named with
the range of its changes, table by table. Pin capacitances and limits that moved are
listed. Exits 1 if a pin, an arc or a table is added or removed, or a table changes its
variables, since the models then no longer describe the same block.
"""
import argparse
import os
import sys

from liberty_compare import parse

TIMING_KEYS = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")
PIN_LIMITS = ("capacitance", "rise_capacitance", "fall_capacitance", "max_transition", "max_capacitance")


def numbers(value):
    words = [word for text in (value if isinstance(value, list) else [value])
             for word in text.strip('"').replace(",", " ").split()]
    return [float(word) for word in words]


def read_model(path):
    root = parse(path)
    libraries = [group for group in root.groups if group.name == "library"]
    if len(libraries) != 1:
        sys.exit(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    units = dict(library.attributes)
    if units.get("time_unit") != '"1ns"':
        sys.exit(f"{path}: time unit {units.get('time_unit')}, not 1ns")
    templates = {}
    for group in library.groups:
        if group.name == "lu_table_template":
            fields = dict(group.attributes)
            variables = tuple(fields.get(name, "") for name in ("variable_1", "variable_2"))
            axes = [tuple(numbers(fields[index])) if index in fields else () for index in ("index_1", "index_2")]
            templates[group.args[0]] = (variables, axes)
    cells = [group for group in library.groups if group.name == "cell"]
    if len(cells) != 1:
        sys.exit(f"{path}: {len(cells)} cells")

    pins = {}
    arcs = {}

    def read_pin(pin):
        name = pin.args[0]
        attributes = dict(pin.attributes)
        pins[name] = {key: attributes[key] for key in PIN_LIMITS if key in attributes}
        for timing in pin.groups:
            if timing.name != "timing":
                continue
            fields = dict(timing.attributes)
            key = (name,) + tuple(str(fields.get(field, "")).strip('"') for field in TIMING_KEYS)
            if key in arcs:
                sys.exit(f"{path}: two arcs {arc_name(key)}")
            tables = {}
            for table in timing.groups:
                values = dict(table.attributes).get("values")
                if values is None:
                    continue
                variables, axes = templates.get(table.args[0], (("", ""), [(), ()])) if table.args else (("", ""), [(), ()])
                axes = list(axes)
                own = dict(table.attributes)
                for position, index in enumerate(("index_1", "index_2")):
                    if index in own:
                        axes[position] = tuple(numbers(own[index]))
                size = max(len(axes[0]), 1) * max(len(axes[1]), 1)
                if len(numbers(values)) != size:
                    sys.exit(f"{path}: {arc_name(key)} {table.name}: {len(numbers(values))} values on axes of {size}")
                tables[table.name] = (variables, tuple(axes), numbers(values))
            arcs[key] = tables

    for group in cells[0].groups:
        if group.name == "pin":
            read_pin(group)
        elif group.name == "bus":
            for child in group.groups:
                if child.name == "pin":
                    read_pin(child)
    if not pins or not arcs:
        sys.exit(f"{path}: no pins or no arcs")
    return pins, arcs


def segment(axis, point):
    if len(axis) < 2:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


def read_at(axes, values, first, second):
    width = max(len(axes[1]), 1)
    row, row_weight = segment(axes[0], first)
    column, column_weight = segment(axes[1], second)

    def at(i, j):
        return values[min(i, max(len(axes[0]), 1) - 1) * width + min(j, width - 1)]

    low = at(row, column) + (at(row, column + 1) - at(row, column)) * column_weight
    high = at(row + 1, column) + (at(row + 1, column + 1) - at(row + 1, column)) * column_weight
    return low + (high - low) * row_weight


def resample(old_axes, new_axes, new_values):
    if old_axes == new_axes:
        return new_values
    return [read_at(new_axes, new_values, first, second)
            for first in (old_axes[0] or (0.0,)) for second in (old_axes[1] or (0.0,))]


def arc_name(key):
    pin, related, timing_type, sense, when, condition = key
    early = " early" if condition else ""
    return f"{related} -> {pin} {timing_type or 'combinational'}{early}"


def picoseconds(value):
    return f"{value * 1000:+.1f}"


def compare(reference, candidate, model, threshold):
    old_pins, old_arcs = read_model(os.path.join(reference, model))
    new_pins, new_arcs = read_model(os.path.join(candidate, model))
    name = model.removesuffix(".lib")
    faults = []
    for pin in sorted(set(old_pins) ^ set(new_pins)):
        faults.append(f"pin {pin} {'removed' if pin in old_pins else 'added'}")
    for key in sorted(set(old_arcs) ^ set(new_arcs)):
        faults.append(f"arc {arc_name(key)} {'removed' if key in old_arcs else 'added'}")

    changed = []
    small = []
    moved_axes = 0
    axis_move = 0.0
    for key in sorted(set(old_arcs) & set(new_arcs)):
        old_tables, new_tables = old_arcs[key], new_arcs[key]
        if set(old_tables) != set(new_tables):
            faults.append(f"arc {arc_name(key)}: tables {sorted(old_tables)} and {sorted(new_tables)}")
            continue
        ranges = []
        largest = 0.0
        for table in sorted(old_tables):
            (old_variables, old_axes, old_values), (new_variables, new_axes, new_values) = old_tables[table], new_tables[table]
            if old_variables != new_variables or [len(axis) > 0 for axis in old_axes] != [len(axis) > 0 for axis in new_axes]:
                faults.append(f"arc {arc_name(key)}: {table} on {old_variables} and {new_variables}")
                continue
            if old_axes != new_axes:
                moved_axes += 1
                for old_axis, new_axis in zip(old_axes, new_axes):
                    if len(old_axis) == len(new_axis):
                        axis_move = max([axis_move] + [abs(b - a) for a, b in zip(old_axis, new_axis)])
                    else:
                        axis_move = float("inf")
            new_values = resample(old_axes, new_axes, new_values)
            changes = [new - old for old, new in zip(old_values, new_values)]
            low, high = min(changes), max(changes)
            largest = max(largest, abs(low), abs(high))
            if low or high:
                ranges.append((table, low, high, old_values[0], new_values[0]))
        if largest > threshold:
            changed.append((largest, key, ranges))
        elif largest > 0:
            small.append(largest)

    print(f"{name}: {len(new_arcs)} arcs, {len(changed)} changed by more than {threshold * 1000:g} ps, "
          f"{len(small)} by less"
          + (f" (largest {max(small) * 1000:.2f} ps)" if small else "")
          + f", {len(set(old_arcs) & set(new_arcs)) - len(changed) - len(small)} equal")
    if moved_axes:
        extent = "other points" if axis_move == float("inf") else f"points moved by up to {axis_move:.6f}"
        print(f"  {moved_axes} tables on {extent}, read at the reference's points")
    for largest, key, ranges in sorted(changed, key=lambda item: (-item[0], item[1])):
        print(f"  {arc_name(key)}: largest {largest * 1000:.1f} ps")
        for table, low, high, old_first, new_first in ranges:
            span = picoseconds(low) if low == high else f"{picoseconds(low)} to {picoseconds(high)}"
            print(f"    {table:16} {span} ps, first entry {old_first:.5f} -> {new_first:.5f} ns")
    for pin in sorted(set(old_pins) & set(new_pins)):
        for attribute in PIN_LIMITS:
            old, new = old_pins[pin].get(attribute), new_pins[pin].get(attribute)
            if old != new:
                print(f"  pin {pin} {attribute}: {old} -> {new}")
    for fault in faults:
        print(f"  DIFFERENT {fault}")
    pins = sorted({key[0] for _, key, _ in changed})
    return faults, pins


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1])
    parser.add_argument("--threshold", type=float, default=1.0, help="ps")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()
    print(f"timing models of {arguments.candidate} against {arguments.reference}, changes in ps")
    faults = 0
    pins = set()
    for model in arguments.models:
        model_faults, model_pins = compare(arguments.reference, arguments.candidate, model, arguments.threshold / 1000)
        faults += len(model_faults)
        pins.update(model_pins)
    print(f"pins whose arcs changed by more than {arguments.threshold:g} ps: {', '.join(sorted(pins)) or 'none'}")
    if faults:
        print(f"LIBERTY DIFF FAIL: {faults} pins, arcs or tables added or removed, or tables on other variables")
        sys.exit(1)
    print(f"LIBERTY DIFF PASS: the same pins, arcs and tables in {len(arguments.models)} models")


if __name__ == "__main__":
    main()
