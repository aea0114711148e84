from collections import Counter

import pya

# The base layers of the block come only from its cell and SRAM instances, so the cells
# placed in two layouts of the block show where the base layers differ. Vias are left out.
# variables from klayout -rd: reference, candidate, areas (x0 y0 x1 y1 in um, with commas
# between areas)


def instances(path):
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise RuntimeError(f"{path}: more than one top cell")
    top = layout.top_cell()
    layers = [str(layout.get_info(index)) for index in layout.layer_indexes() if not top.shapes(index).is_empty()]
    found = Counter()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith("VIA"):
            continue
        box = inst.dbbox()
        found[(name, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))] += 1
    if not found:
        raise RuntimeError(f"{path}: no cell instances")
    return found, layers


old, old_layers = instances(reference)
new, new_layers = instances(candidate)
limits = [[float(value) for value in area.split()] for area in areas.split(",")]
removed = old - new
added = new - old

# shapes drawn in the top cell itself must be on the same layers in both
print(f"top cell layers: {' '.join(sorted(new_layers))}")
failed = sorted(old_layers) != sorted(new_layers)
if failed:
    print(f"FAIL top cell layers differ: {sorted(old_layers)} -> {sorted(new_layers)}")

outside = []
for sign, changes in (("-", removed), ("+", added)):
    for key in changes.elements():
        name, x0, y0, x1, y1 = key
        if not any(x0 >= ax0 and y0 >= ay0 and x1 <= ax1 and y1 <= ay1 for ax0, ay0, ax1, ay1 in limits):
            outside.append(f"{sign} {name} {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}")

count = lambda changes: ", ".join(f"{number} {name}" for name, number in sorted(Counter(key[0] for key in changes.elements()).items()))
print(f"removed {sum(removed.values())}: {count(removed)}")
print(f"added {sum(added.values())}: {count(added)}")
for line in outside:
    print(f"FAIL outside the areas: {line}")
if failed or outside:
    raise RuntimeError("GDS COMPARE FAIL")
print(f"GDS COMPARE PASS: {sum(removed.values()) + sum(added.values())} cell changes, all inside {len(limits)} areas")
