#!/usr/bin/env python3
import csv
import re
import sys
from pathlib import Path

# moves the first slice register of slices.tsv one site east in a copy of a DEF
slices, source, target = sys.argv[1:4]
with open(slices) as record:
    name = next(csv.DictReader(record, delimiter="\t"))["instance"]

text = Path(source).read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
site = round(0.48 * units)
pattern = re.compile(r"(- " + re.escape(name) + r" \S+ \+ (?:FIXED|PLACED) \( )(\d+) ")
moved, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + site} ", text, count=1)
if count != 1:
    sys.exit(f"no placed instance {name} in {source}")
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(moved)
print(f"{name} moved {site / units:.2f} um east in {target}")
