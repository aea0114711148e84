#!/usr/bin/env python3
"""Compare two timing models of the block, group by group, arc by arc and table by table.

usage: liberty_compare.py FIRST.lib SECOND.lib

Groups are matched by name and arguments, and timing groups by their related pin, type,
sense and condition. Every attribute and every table value must be equal. A number may
differ by one unit in its fifth significant digit, the last one the model writer prints,
and each such number is counted. Exits 1 on any other difference.
"""
import math
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.|\\\n)*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]')
TIMING_KEYS = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.attributes = []
        self.groups = []


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    for match in TOKEN.finditer(text):
        if text[position:match.start()].strip():
            sys.exit(f"{path}: cannot read {text[position:match.start()].strip()[:40]!r}")
        position = match.end()
        yield match.group(0)
    if text[position:].strip():
        sys.exit(f"{path}: cannot read {text[position:].strip()[:40]!r}")


def parse(path):
    stream = list(tokens(path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            sys.exit(f"{path}: ends inside a group")
        token = stream[index]
        if expected is not None and token != expected:
            sys.exit(f"{path}: {expected!r} expected, found {token!r} at token {index}")
        index += 1
        return token

    def body(group):
        while stream[index] != "}":
            name = take()
            if stream[index] == ":":
                take(":")
                value = []
                while stream[index] != ";":
                    value.append(take())
                take(";")
                group.attributes.append((name, " ".join(value)))
                continue
            take("(")
            args = []
            while stream[index] != ")":
                token = take()
                if token != ",":
                    args.append(token.strip('"'))
            take(")")
            if index < len(stream) and stream[index] == "{":
                take("{")
                child = Group(name, args)
                body(child)
                take("}")
                group.groups.append(child)
            else:
                if index < len(stream) and stream[index] == ";":
                    take(";")
                group.attributes.append((name, args))

    root = Group("file", [])
    stream.append("}")
    body(root)
    if index != len(stream) - 1:
        sys.exit(f"{path}: text after the last group")
    return root


def key(group):
    if group.name == "timing":
        attributes = dict(group.attributes)
        return ("timing",) + tuple(str(attributes.get(name, "")).strip('"') for name in TIMING_KEYS)
    return (group.name,) + tuple(group.args)


def numbers(value):
    words = [word for text in (value if isinstance(value, list) else [value]) for word in re.split(r"[,\s]+", text) if word]
    try:
        return [float(word) for word in words]
    except ValueError:
        return None


class Comparison:
    def __init__(self):
        self.differences = []
        self.rounded = []
        self.counts = {"pin": 0, "bus": 0, "timing": 0, "table": 0, "value": 0}

    def differ(self, where, text):
        self.differences.append(f"{where}: {text}")

    def value(self, where, first, second):
        if first == second:
            self.counts["value"] += 1
            return
        largest = max(abs(first), abs(second))
        unit = 10.0 ** (math.floor(math.log10(largest)) - 4) if largest > 0 else 0.0
        if abs(first - second) <= unit * (1 + 1e-9):
            self.counts["value"] += 1
            self.rounded.append(f"{where}: {first:g} and {second:g}")
        else:
            self.differ(where, f"{first:g} and {second:g}")

    def attributes(self, where, first, second):
        names = [name for name, _ in first]
        if names != [name for name, _ in second]:
            self.differ(where, f"attributes {names} and {[name for name, _ in second]}")
            return
        for (name, one), (_, other) in zip(first, second):
            place = f"{where}/{name}"
            one_numbers, other_numbers = numbers(one), numbers(other)
            if one_numbers is not None and other_numbers is not None:
                if len(one_numbers) != len(other_numbers):
                    self.differ(place, f"{len(one_numbers)} and {len(other_numbers)} numbers")
                    continue
                for position, (a, b) in enumerate(zip(one_numbers, other_numbers)):
                    self.value(f"{place}[{position}]" if len(one_numbers) > 1 else place, a, b)
            elif one != other:
                self.differ(place, f"{one} and {other}")

    def group(self, where, first, second):
        if first.name in self.counts:
            self.counts[first.name] += 1
        if any(name == "values" for name, _ in first.attributes):
            self.counts["table"] += 1
        self.attributes(where, first.attributes, second.attributes)
        children = {}
        for side, group in ((0, first), (1, second)):
            for child in group.groups:
                entry = children.setdefault(key(child), [[], []])
                entry[side].append(child)
        for child_key, (ones, others) in children.items():
            label = "(" + ", ".join(part for part in child_key[1:] if part) + ")"
            place = f"{where}/{child_key[0]}{label}"
            if len(ones) != len(others):
                self.differ(place, f"{len(ones)} in the first model, {len(others)} in the second")
                continue
            for one, other in zip(ones, others):
                self.group(place, one, other)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = sys.argv[1], sys.argv[2]
    comparison = Comparison()
    comparison.group("", parse(first), parse(second))
    counts = comparison.counts
    names = f"{first.split('/')[-1]} and {second.split('/')[-1]}"
    if counts["timing"] == 0 or counts["table"] == 0:
        comparison.differ("", "no timing arc or table found")
    for line in comparison.rounded:
        print(f"last digit  {line}")
    if comparison.differences:
        for line in comparison.differences[:20]:
            print(f"DIFFERENT   {line}")
        if len(comparison.differences) > 20:
            print(f"and {len(comparison.differences) - 20} more differences")
        print(f"LIBERTY COMPARE FAIL: {names}: {len(comparison.differences)} differences")
        sys.exit(1)
    print(f"LIBERTY COMPARE PASS: {names}: equal in {counts['pin']} pins, {counts['bus']} buses, "
          f"{counts['timing']} arcs, {counts['table']} tables and {counts['value']} numbers, "
          f"{len(comparison.rounded)} of them in the last digit only")


if __name__ == "__main__":
    main()
