#!/usr/bin/env python3
"""Power of a sign-off power check by group, unit and cell class, as reStructuredText.

usage: power_breakdown.py INSTANCES_TSV NETLIST [TITLE]

INSTANCES_TSV is the per-instance table of the sign-off power check, NETLIST the
flat netlist of the same layout.
"""

import collections
import os
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLOCK_TRUNK = re.compile(r"^(clk_trunk|clk_gate_feed|pclk_delay)\d+$")
CLOCK_TREE = re.compile(r"^(clkbuf_|clk_leaf\d+$)")
FILL = re.compile(r"^(FILLER|DECAP|TAP|PHY|WELLTAP)_")
SPARE = re.compile(r"^spare_\d+_")
PORT = re.compile(r"^(input|output|port_buffer)\d+$")
# units one level inside the core, whose instance path CORE_PATH is empty at the top
CORE_PATH = os.environ.get("CORE_PATH", "")
UNIT = re.compile("^" + re.escape(CORE_PATH) + r"(u_[A-Za-z0-9_]+)[.\[]")

# instances named by the tools, placed by the netlist
TOOL_NAMES = re.compile(r"^(_\d+_|rebuffer\d+|fanout\d+|hold\d+|load_slew\d+|remap\d+|scan_out_gate_\d+|split\d+|wire\d+|max_length\d+|max_cap\d+)$")

LOGIC = re.compile(
    r"^sg13g2_(inv|buf|nand[234]b?|nor[234]b?|and[234]|or[234]|xor2|xnor2|a21oi|a21o|a22oi|a221oi|"
    r"o21ai|mux2|mux4|ebufn|einvn|dlygate4sd[123])_\d+$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$|^sg13g2_s?dfrbp_\d+$|^sg13g2_dllrq_\d+$|^sg13g2_dlhq_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)_\d+$")
HOLD_CELL = re.compile(r"^sg13g2_dlygate4sd[13]_\d+$")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}

CLASSES = ["SRAM", "clock buffers", "clock gates", "flip-flops", "hold buffers", "logic",
           "tie, fill, decap, spares"]


class BreakdownError(Exception):
    pass


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise BreakdownError(f"{path}:1: header {header} is not {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, not 6: {line.strip()!r}")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power that is not a number: {line.strip()!r}")
            if min(internal, switching, leakage, total) < 0:
                raise BreakdownError(f"{path}:{number}: a negative power: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-12) + 1e-15:
                raise BreakdownError(f"{path}:{number}: the parts do not add up to the total")
            if not name or not cell:
                raise BreakdownError(f"{path}:{number}: an empty instance or cell name")
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def cell_class(name, cell):
    if SRAM_CELL.match(cell):
        kind = "SRAM"
    elif CLOCK_GATE.match(cell):
        kind = "clock gates"
    elif FLOP.match(cell):
        kind = "flip-flops"
    elif HOLD_CELL.match(cell):
        kind = "hold buffers"
    elif FILL_CELL.match(cell) or TIE_CELL.match(cell):
        kind = "tie, fill, decap, spares"
    elif LOGIC.match(cell):
        kind = "logic"
    else:
        raise BreakdownError(f"no class for {name} ({cell})")

    if SPARE.match(name):
        return "tie, fill, decap, spares"
    if CLOCK_TRUNK.match(name) or CLOCK_TREE.match(name):
        if kind != "logic":
            raise BreakdownError(f"clock tree instance {name} is a {cell}")
        return "clock buffers"
    if re.match(r"^hold\d+$", name) and kind == "logic":
        return "hold buffers"
    return kind


def named_unit(name):
    if CLOCK_TRUNK.match(name):
        return "clock trunk"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if FILL.match(name):
        return "fill and decap"
    if SPARE.match(name):
        return "spares"
    if PORT.match(name):
        return "ports"
    match = UNIT.match(name)
    if match:
        return match.group(1)
    if TOOL_NAMES.match(name):
        return None
    raise BreakdownError(f"no unit for the name {name}")


def read_netlist(path):
    """Instances of a flat netlist with their input and output nets."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    statement = re.compile(r"\b(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\)\s*;", re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+|)\s*\)")
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\").strip()
        inputs, outputs = [], []
        for pin_name, net in pin.findall(body):
            net = net.lstrip("\\").strip()
            if not net or net.startswith("1'b"):
                continue
            if pin_name in OUTPUT_PINS or pin_name.startswith("A_DOUT"):
                outputs.append(net)
            else:
                inputs.append(net)
        instances[name] = (cell, inputs, outputs)
    if not instances:
        raise BreakdownError(f"{path}: no cell instances found")
    return instances


def place_tool_cells(units, netlist):
    """Give each tool-named cell the unit of the nearest named cell that it feeds,
    or failing that, of the nearest named cell that feeds it."""
    drivers, sinks = {}, collections.defaultdict(list)
    for name, (_, inputs, outputs) in netlist.items():
        for net in outputs:
            drivers[net] = name
        for net in inputs:
            sinks[net].append(name)

    # port buffers come last, so a cell between a port and a unit goes to the unit
    sources = [name for name, unit in units.items() if unit and unit.startswith("u_")]
    sources += [name for name, unit in units.items() if unit == "ports"]

    # backward from every unit cell through its fan-in
    queue = collections.deque(sources)
    while queue:
        name = queue.popleft()
        for net in netlist.get(name, ("", [], []))[1]:
            driver = drivers.get(net)
            if driver in units and units[driver] is None:
                units[driver] = units[name]
                queue.append(driver)

    # forward for what feeds nothing named
    queue = collections.deque(name for name, unit in units.items() if unit is not None)
    while queue:
        name = queue.popleft()
        for net in netlist.get(name, ("", [], []))[2]:
            for sink in sinks.get(net, []):
                if sink in units and units[sink] is None:
                    units[sink] = units[name]
                    queue.append(sink)

    left = sorted(name for name, unit in units.items() if unit is None)
    if left:
        raise BreakdownError(f"{len(left)} cells reach no unit, first {left[:5]}")


def table(title, rows, columns):
    widths = [max(len(str(row[index])) for row in rows + [columns]) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), "", rule,
             "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(value).ljust(width) if index == 0 else str(value).rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def summary(groups, order, total):
    rows = []
    for key in order:
        count, internal, switching, leakage, power = groups[key]
        rows.append((key, count, f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}",
                     f"{leakage * 1e3:.4f}", f"{power * 1e3:.3f}", f"{100 * power / total:.1f}"))
    sums = [sum(groups[key][index] for key in order) for index in range(5)]
    rows.append(("total", sums[0], f"{sums[1] * 1e3:.3f}", f"{sums[2] * 1e3:.3f}",
                 f"{sums[3] * 1e3:.4f}", f"{sums[4] * 1e3:.3f}", "100.0"))
    return rows


def main(arguments):
    if len(arguments) not in (2, 3):
        print(__doc__.strip(), file=sys.stderr)
        return 2
    rows = read_instances(arguments[0])
    netlist = read_netlist(arguments[1])
    title = arguments[2] if len(arguments) == 3 else arguments[0]

    classes = {name: cell_class(name, cell) for name, cell, *_ in rows}
    units = {name: named_unit(name) for name, *_ in rows}

    missing = [name for name, unit in units.items() if unit is None and name not in netlist]
    if missing:
        raise BreakdownError(f"{len(missing)} instances are not in {arguments[1]}, first {missing[:5]}")
    place_tool_cells(units, netlist)

    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_both = collections.defaultdict(float)
    for name, cell, internal, switching, leakage, total in rows:
        for group in (by_unit[units[name]], by_class[classes[name]]):
            group[0] += 1
            group[1] += internal
            group[2] += switching
            group[3] += leakage
            group[4] += total
        by_both[(units[name], classes[name])] += total
    total = sum(row[5] for row in rows)

    columns = ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "%"]
    unit_order = sorted((key for key in by_unit if key.startswith("u_")), key=lambda key: -by_unit[key][4])
    unit_order += [key for key in ("ports", "clock trunk", "clock tree", "spares", "fill and decap") if key in by_unit]
    class_order = [key for key in CLASSES if key in by_class]

    print(title)
    print("=" * len(title))
    print()
    print(f"Total {total * 1e3:.3f} mW over {len(rows)} instances.")
    print()
    print(table("By unit", summary(by_unit, unit_order, total), ["unit"] + columns[1:]))
    print(table("By cell class", summary(by_class, class_order, total), ["class"] + columns[1:]))
    cross = []
    for unit in unit_order:
        cross.append([unit] + [f"{by_both[(unit, key)] * 1e3:.3f}" for key in class_order])
    cross.append(["total"] + [f"{by_class[key][4] * 1e3:.3f}" for key in class_order])
    print(table("Unit by class (mW)", cross, ["unit"] + class_order))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
