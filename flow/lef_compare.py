import sys
from collections import Counter

# Outline, pins and obstructions of two abstracts of the same block must be equal. The
# antenna figures of the pins are listed where they differ, but do not fail, because a
# change of the logic behind a pin changes them without moving any shape.


def nanometres(word):
    return round(float(word) * 1000)


def read_lef(path):
    macro = {"outline": {}, "pins": {}, "obstructions": Counter()}
    pin = None
    layer = None
    in_obstructions = False
    in_units = False
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        words = text.rstrip(";").split()
        keyword = words[0]

        # header and units
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if keyword == "UNITS":
            in_units = True
            continue
        if in_units:
            if keyword == "END" and words[1:] == ["UNITS"]:
                in_units = False
            elif keyword != "DATABASE":
                sys.exit(f"{path}:{number}: unparsed line in UNITS: {text}")
            continue

        # outline
        if keyword == "MACRO":
            macro["name"] = words[1]
            continue
        if keyword in ("FOREIGN", "ORIGIN", "SIZE", "CLASS", "SYMMETRY", "SITE") and pin is None:
            macro["outline"][keyword] = " ".join(words[1:])
            continue

        # pins
        if keyword == "PIN":
            pin = {"DIRECTION": None, "USE": None, "shapes": Counter(), "antenna": {}}
            macro["pins"][words[1]] = pin
            name = words[1]
            continue
        if keyword in ("DIRECTION", "USE", "SHAPE") and pin is not None:
            pin[keyword] = words[1]
            continue
        if keyword.startswith("ANTENNA") and pin is not None:
            key = " ".join([keyword] + words[2:])
            pin["antenna"][key] = words[1]
            continue
        if keyword == "PORT":
            layer = None
            continue
        if keyword == "OBS":
            in_obstructions = True
            layer = None
            continue
        if keyword == "LAYER":
            layer = words[1]
            continue
        if keyword == "RECT":
            if layer is None:
                sys.exit(f"{path}:{number}: RECT without a layer")
            box = (layer,) + tuple(nanometres(value) for value in words[1:5])
            if in_obstructions:
                macro["obstructions"][box] += 1
            elif pin is not None:
                pin["shapes"][box] += 1
            else:
                sys.exit(f"{path}:{number}: RECT outside a pin or OBS")
            continue
        if keyword == "END":
            if len(words) == 1:
                if in_obstructions:
                    in_obstructions = False
                layer = None
            elif pin is not None and words[1] == name:
                pin = None
            elif words[1] in ("LIBRARY", macro.get("name")):
                pass
            else:
                sys.exit(f"{path}:{number}: unexpected {text}")
            continue
        sys.exit(f"{path}:{number}: unparsed line: {text}")
    if "name" not in macro or not macro["pins"]:
        sys.exit(f"{path}: no macro with pins")
    return macro


def box_text(box):
    layer, *corners = box
    return f"{layer} " + " ".join(f"{value / 1000:.3f}" for value in corners)


reference_path, candidate_path = sys.argv[1:3]
reference = read_lef(reference_path)
candidate = read_lef(candidate_path)
differences = []
antenna_notes = []

for key in sorted(set(reference["outline"]) | set(candidate["outline"])):
    old = reference["outline"].get(key)
    new = candidate["outline"].get(key)
    if old != new:
        differences.append(f"outline {key}: {old} -> {new}")

for name in sorted(set(reference["pins"]) - set(candidate["pins"])):
    differences.append(f"pin {name}: missing")
for name in sorted(set(candidate["pins"]) - set(reference["pins"])):
    differences.append(f"pin {name}: added")
for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
    old = reference["pins"][name]
    new = candidate["pins"][name]
    for key in ("DIRECTION", "USE", "SHAPE"):
        if old.get(key) != new.get(key):
            differences.append(f"pin {name} {key}: {old.get(key)} -> {new.get(key)}")
    for box in sorted((old["shapes"] - new["shapes"]).elements()):
        differences.append(f"pin {name}: shape {box_text(box)} removed")
    for box in sorted((new["shapes"] - old["shapes"]).elements()):
        differences.append(f"pin {name}: shape {box_text(box)} added")
    for key in sorted(set(old["antenna"]) | set(new["antenna"])):
        if old["antenna"].get(key) != new["antenna"].get(key):
            antenna_notes.append(f"pin {name} {key}: {old['antenna'].get(key)} -> {new['antenna'].get(key)}")

for box in sorted((reference["obstructions"] - candidate["obstructions"]).elements()):
    differences.append(f"obstruction {box_text(box)} removed")
for box in sorted((candidate["obstructions"] - reference["obstructions"]).elements()):
    differences.append(f"obstruction {box_text(box)} added")

for line in differences:
    print(f"DIFF {line}")
for line in antenna_notes:
    print(f"antenna {line}")
shapes = sum(sum(pin["shapes"].values()) for pin in reference["pins"].values())
summary = (f"{len(reference['pins'])} pins with {shapes} shapes, "
           f"{sum(reference['obstructions'].values())} obstructions, outline {reference['outline'].get('SIZE')}")
changed_pins = len({note.split()[1] for note in antenna_notes})
print(f"antenna figures changed on {changed_pins} pins (not compared)")
if differences:
    sys.exit(f"LEF COMPARE FAIL: {len(differences)} differences between {reference_path} and {candidate_path}")
print(f"LEF COMPARE PASS: {candidate_path} equals {reference_path}: {summary}")
