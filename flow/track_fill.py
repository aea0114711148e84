#!/usr/bin/env python3
"""Tracks that the routed wires fill in each gcell of a box, by layer.

usage: track_fill.py FINAL.def X0 Y0 X1 Y1

A wire counts along its layer's direction only (Metal2 and Metal4 upright,
Metal3 and Metal5 across), as its length within the gcell over the gcell's
side, so a track that crosses the whole gcell counts one. The gcell is the
global router's, 7.2 um, and each layer has 15 tracks in it.
"""

import collections
import re
import sys

GCELL_UM = 7.2
UPRIGHT = {"Metal2": True, "Metal3": False, "Metal4": True, "Metal5": False}
TRACKS = 15
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(Metal\d)\s+(?:\d+\s+)?(.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fill(path):
    filled = collections.defaultdict(float)
    in_nets = False
    units = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS "):
            if units is None:
                sys.exit(f"track_fill: no UNITS ahead of NETS in {path}")
            gcell = round(GCELL_UM * units)
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        match = SEGMENT.search(line) if in_nets else None
        if not match or match.group(1) not in UPRIGHT:
            continue
        layer = match.group(1)
        points = []
        for x, y in POINT.findall(match.group(2)):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (ax, ay), (bx, by) in zip(points, points[1:]):
            if UPRIGHT[layer] and ax == bx and ay != by:
                low, high = sorted((ay, by))
                for row in range(low // gcell, (high - 1) // gcell + 1):
                    inside = min(high, (row + 1) * gcell) - max(low, row * gcell)
                    filled[(layer, ax // gcell, row)] += inside / gcell
            elif not UPRIGHT[layer] and ay == by and ax != bx:
                low, high = sorted((ax, bx))
                for column in range(low // gcell, (high - 1) // gcell + 1):
                    inside = min(high, (column + 1) * gcell) - max(low, column * gcell)
                    filled[(layer, column, ay // gcell)] += inside / gcell
    if not in_nets:
        sys.exit(f"track_fill: no NETS section in {path}")
    return filled, units, gcell


def main(arguments):
    if len(arguments) != 5:
        sys.exit(__doc__)
    filled, units, gcell = fill(arguments[0])
    x0, y0, x1, y1 = (round(float(value) * units) for value in arguments[1:])
    columns = range(x0 // gcell, x1 // gcell)
    rows = range(y0 // gcell, y1 // gcell)
    print("layer   gcells  mean   p90    p99    most   of")
    for layer in UPRIGHT:
        tracks = sorted(filled[(layer, column, row)] for column in columns for row in rows)
        if not tracks:
            sys.exit("track_fill: the box holds no gcell")
        count = len(tracks)
        print(f"{layer:7} {count:6} {sum(tracks) / count:5.2f}  {tracks[int(0.9 * count)]:5.2f}  "
              f"{tracks[int(0.99 * count)]:5.2f}  {tracks[-1]:5.2f}  {TRACKS}")


if __name__ == "__main__":
    main(sys.argv[1:])
