#!/usr/bin/env python3
"""Compare the hand-off SDCs of two releases of the same layout, line by line.

usage: sdc_compare.py REFERENCE_DIR CANDIDATE_DIR FILE.sdc...

Every line must be the same, but for the numbers of the port delays, which carry the clock
insertion delay of each layout. Their largest move is given. Exits 1 on any other difference.
"""
import os
import re
import sys

NUMBER = re.compile(r"(?<![\w.\[])-?\d+(?:\.\d+)?(?![\w\]])")
PORT_DELAYS = ("set_input_delay", "set_output_delay")


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    reference, candidate, names = sys.argv[1], sys.argv[2], sys.argv[3:]
    faults = 0
    for name in names:
        old = open(os.path.join(reference, name)).read().splitlines()
        new = open(os.path.join(candidate, name)).read().splitlines()
        if len(old) != len(new):
            print(f"DIFFERENT {name}: {len(old)} lines and {len(new)}")
            faults += 1
            continue
        equal = 0
        moves = []
        for number, (old_line, new_line) in enumerate(zip(old, new), 1):
            if old_line == new_line:
                equal += 1
                continue
            command = old_line.split()[0] if old_line.split() else ""
            if command in PORT_DELAYS and NUMBER.sub("N", old_line) == NUMBER.sub("N", new_line):
                changes = [float(b) - float(a) for a, b in zip(NUMBER.findall(old_line), NUMBER.findall(new_line))]
                moves.append((max(changes, key=abs), number, old_line))
                continue
            print(f"DIFFERENT {name}:{number}: {old_line!r} and {new_line!r}")
            faults += 1
        largest = max(moves, key=lambda move: abs(move[0]), default=None)
        text = f"{name}: {len(old)} lines, {equal} equal, {len(moves)} port delays moved"
        if largest:
            text += f", largest {largest[0] * 1000:+.1f} ps at line {largest[1]}"
        print(text)
    if faults:
        print(f"SDC COMPARE FAIL: {faults} lines differ beyond a port delay")
        sys.exit(1)
    print(f"SDC COMPARE PASS: {len(names)} SDCs with the same commands and exceptions")


if __name__ == "__main__":
    main()
