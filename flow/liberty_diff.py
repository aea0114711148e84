#!/usr/bin/env python3
"""List the timing arcs that differ between the block's models in two hand-off folders.

usage: liberty_diff.py [--threshold PS] REFERENCE_DIR CANDIDATE_DIR MODEL.lib...

Arcs are matched by pin, related pin, type, sense and condition, and each table is compared
entry by entry on its own axes. Every arc whose largest change exceeds the threshold (1 ps)
is named with the range of its changes, table by table. Pin capacitances and limits that
moved are listed. Exits 1 if a pin or an arc is added or removed, or a table changes its
axes or its size, since the models then no longer describe the same block.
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
            axes = dict(group.attributes)
            templates[group.args[0]] = tuple(tuple(numbers(axes[index])) if index in axes else ()
                                             for index in ("index_1", "index_2"))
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
                axes = list(templates.get(table.args[0], ((), ()))) if table.args else [(), ()]
                own = dict(table.attributes)
                for position, index in enumerate(("index_1", "index_2")):
                    if index in own:
                        axes[position] = tuple(numbers(own[index]))
                tables[table.name] = (tuple(axes), numbers(values))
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
    for key in sorted(set(old_arcs) & set(new_arcs)):
        old_tables, new_tables = old_arcs[key], new_arcs[key]
        if set(old_tables) != set(new_tables):
            faults.append(f"arc {arc_name(key)}: tables {sorted(old_tables)} and {sorted(new_tables)}")
            continue
        ranges = []
        largest = 0.0
        for table in sorted(old_tables):
            (old_axes, old_values), (new_axes, new_values) = old_tables[table], new_tables[table]
            if old_axes != new_axes or len(old_values) != len(new_values):
                faults.append(f"arc {arc_name(key)}: {table} has other axes or size")
                continue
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
        print(f"LIBERTY DIFF FAIL: {faults} pins, arcs or tables added, removed or reshaped")
        sys.exit(1)
    print(f"LIBERTY DIFF PASS: the same pins, arcs and table axes in {len(arguments.models)} models")


if __name__ == "__main__":
    main()
