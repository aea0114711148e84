#!/usr/bin/env python3
"""Copies a block abstract with its TopMetal2 obstruction cut back from the supply straps.

usage: open_straps.py BLOCK.lef OUT.lef [SPACING_UM]

Each TopMetal2 OBS rectangle is split into the parts that keep SPACING (default 2.0 um, the
layer's spacing) from every TopMetal2 shape of the POWER and GROUND pins, across the full
width of the rectangle, so that the chip's TopMetal2 can run onto the strap ends.
"""
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    spacing = float(sys.argv[3]) if len(sys.argv) == 4 else 2.0
    text = open(source).read()

    # supply strap bands on TopMetal2
    bands = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        if not re.search(r"USE (POWER|GROUND)", body):
            continue
        for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", body):
            if layer != "TopMetal2":
                continue
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shapes):
                x0, y0, x1, y1 = map(float, rect)
                bands.append((y0 - spacing, y1 + spacing))
    if not bands:
        sys.exit(f"{source}: no supply shape on TopMetal2")
    bands.sort()

    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obs:
        sys.exit(f"{source}: no OBS")
    match = re.search(r"(    LAYER TopMetal2 ;\n)((?:\s+RECT [^;]+;\n)+)", obs.group(1))
    if not match:
        sys.exit(f"{source}: no TopMetal2 obstruction")

    pieces = []
    for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(2)):
        x0, y0, x1, y1 = map(float, rect)
        bottom = y0
        for low, high in bands:
            if high <= bottom or low >= y1:
                continue
            if low > bottom:
                pieces.append((x0, bottom, x1, low))
            bottom = max(bottom, high)
        if bottom < y1:
            pieces.append((x0, bottom, x1, y1))
    rects = "".join("     RECT  %.3f %.3f %.3f %.3f ;\n" % piece for piece in pieces)
    new_obs = obs.group(1).replace(match.group(0), match.group(1) + rects)
    text = text[: obs.start(1)] + new_obs + text[obs.end(1):]
    open(target, "w").write(text)
    print(f"{target}: TopMetal2 obstruction in {len(pieces)} parts, {len(bands)} straps left open")


if __name__ == "__main__":
    main()
