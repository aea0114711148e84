#!/usr/bin/env python3
"""List the nets whose parasitics differ between two SPEF files of the same block.

usage: spef_diff.py REFERENCE.spef CANDIDATE.spef

Nets are matched by name through each file's name map. A net differs when its total
capacitance or its count of resistors and capacitors differs. The nets with the largest
change of capacitance are listed first.
"""
import sys

SHOWN = 12


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*NAME_MAP":
                section = "map"
            elif section == "map" and keyword[1:].isdigit():
                names[keyword] = words[1]
            elif section == "map":
                section = None
            elif keyword == "*D_NET":
                section = None
                net = [names.get(words[1], words[1]), float(words[2]), 0, 0]
            elif keyword in ("*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                nets[net[0]] = tuple(net[1:])
                net = None
                section = None
            elif net is not None and section in ("*CAP", "*RES") and keyword.isdigit():
                net[2 if section == "*CAP" else 3] += 1
    if not nets:
        sys.exit(f"{path}: no nets read")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old = read_spef(sys.argv[1])
    new = read_spef(sys.argv[2])
    changed = []
    for name in set(old) & set(new):
        if old[name] != new[name]:
            changed.append((new[name][0] - old[name][0], name))
    changed.sort(key=lambda item: (-abs(item[0]), item[1]))
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    print(f"{sys.argv[2]} against {sys.argv[1]}: {len(new)} nets, {len(changed)} changed, "
          f"{len(added)} added, {len(removed)} removed")
    bands = [sum(1 for change, _ in changed if abs(change) > limit / 1000) for limit in (0.1, 1.0)]
    print(f"  changed by more than 0.1 fF: {bands[0]}, by more than 1 fF: {bands[1]}")
    for change, name in changed[:SHOWN]:
        before, after = old[name], new[name]
        print(f"  {name}: {before[0] * 1000:.2f} -> {after[0] * 1000:.2f} fF ({change * 1000:+.2f}), "
              f"capacitors {before[1]} -> {after[1]}, resistors {before[2]} -> {after[2]}")
    if len(changed) > SHOWN:
        print(f"  and {len(changed) - SHOWN} more, each within {abs(changed[SHOWN][0]) * 1000:.3f} fF")
    for name in added:
        print(f"  added {name}: {new[name][0] * 1000:.2f} fF")
    for name in removed:
        print(f"  removed {name}: {old[name][0] * 1000:.2f} fF")


if __name__ == "__main__":
    main()
