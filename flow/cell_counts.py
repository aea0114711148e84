#!/usr/bin/env python3
"""Count the cells of a netlist by class, by the stage that named them, or by master.

usage: cell_counts.py [--origin | --masters] NETLIST.v [FINAL.def]

The classes are those of power_breakdown.py, with the leaf gate buffers (clk_leaf)
counted as clock buffers. Fill and decap cells are taken from the DEF, since the
routed netlist leaves them out. Stops on a cell of no known master.
"""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\(", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)

CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clk_trunk\d|clk_gate_feed\d|pclk_delay\d|clk_leaf\d)")
SPARE = re.compile(r"^spare_\d+_")
HOLD_NAME = re.compile(r"^hold\d+$")
FLOP = re.compile(r"^sg13g2_(s?dfrbpq?|dllrq|dlhq)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)_\d+$")
HOLD_CELL = re.compile(r"^sg13g2_dlygate4sd[13]_\d+$")
FILL_CELL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")
ANTENNA_CELL = re.compile(r"^sg13g2_antennanp$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
LOGIC = re.compile(
    r"^sg13g2_(inv|buf|nand[234]b?|nor[234]b?|and[234]|or[234]|xor2|xnor2|a21oi|a21o|a22oi|a221oi|"
    r"o21ai|mux2|mux4|ebufn|einvn)_\d+$")

CLASSES = ["logic cells", "of which buffers", "flip-flops", "clock gates", "clock buffers", "hold buffers",
           "spares, ties included", "tie cells", "antenna diodes", "SRAMs", "fill and decap"]

ORIGINS = [
    ("synthesis", re.compile(r"^(_\d+_|u_|\S+\$_)")),
    ("repair buffers and inverters", re.compile(r"^rebuffer\d+$")),
    ("resynthesis", re.compile(r"^(remap|split)\d+$")),
    ("fan-out buffers", re.compile(r"^fanout\d+$")),
    ("port buffers", re.compile(r"^(input|output|port_buffer)\d+$")),
    ("slew buffers", re.compile(r"^load_slew\d+$")),
    ("capacitance buffers", re.compile(r"^max_cap\d+$")),
    ("wire and length buffers", re.compile(r"^(wire|max_length)\d+$")),
    ("scan output gates", re.compile(r"^scan_out_gate_\d+$")),
]


def cell_class(name, master):
    if master.startswith("RM_"):
        return "SRAMs"
    if SPARE.match(name):
        return "spares, ties included"
    if TIE_CELL.match(master):
        return "tie cells"
    if FILL_CELL.match(master):
        return "fill and decap"
    if ANTENNA_CELL.match(master):
        return "antenna diodes"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if FLOP.match(master):
        return "flip-flops"
    if HOLD_CELL.match(master) or (HOLD_NAME.match(name) and LOGIC.match(master)):
        return "hold buffers"
    if not LOGIC.match(master):
        sys.exit(f"cell_counts: no class for {name} ({master})")
    if CLOCK_NAME.match(name):
        return "clock buffers"
    return "logic cells"


def origin(name):
    for label, pattern in ORIGINS:
        if pattern.match(name):
            return label
    sys.exit(f"cell_counts: no origin for the name {name}")


def print_counts(counts, order):
    for key in order:
        print(f"{key:30} {counts[key]:7}")


def main(arguments):
    mode = arguments.pop(0) if arguments and arguments[0].startswith("--") else "--classes"
    if mode not in ("--classes", "--origin", "--masters") or len(arguments) not in (1, 2):
        sys.exit(__doc__)
    cells = [(master, name) for master, name in INSTANCE.findall(open(arguments[0]).read())]
    if not cells:
        sys.exit(f"cell_counts: no cell in {arguments[0]}")

    if mode == "--masters":
        counts = Counter(master for master, _ in cells)
        print_counts(counts, sorted(counts))
        print(f"{len(cells)} instances of {len(counts)} masters")
        return

    if mode == "--origin":
        counts = Counter(origin(name) for master, name in cells if cell_class(name, master) == "logic cells")
        print_counts(counts, [label for label, _ in ORIGINS if counts[label]])
        print(f"{'logic cells':30} {sum(counts.values()):7}")
        return

    counts = Counter()
    names = set()
    for master, name in cells:
        kind = cell_class(name, master)
        counts[kind] += 1
        names.add(name)
        if kind == "logic cells" and BUFFER.match(master):
            counts["of which buffers"] += 1
    if len(arguments) == 2:
        text = open(arguments[1]).read()
        start, end = text.find("\nCOMPONENTS"), text.find("\nEND COMPONENTS")
        if start < 0 or end < 0:
            sys.exit(f"cell_counts: no COMPONENTS section in {arguments[1]}")
        for name, master in COMPONENT.findall(text[start:end]):
            if FILL_CELL.match(master) and name.replace("\\", "") not in names:
                counts["fill and decap"] += 1
    print_counts(counts, CLASSES)
    print(f"{'total':30} {sum(counts[key] for key in CLASSES if key != 'of which buffers'):7}")


if __name__ == "__main__":
    main(sys.argv[1:])
