#!/usr/bin/env python3
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

USAGE = "usage: mask_list.py BEFORE.gds AFTER.gds LAYERS.lyp REPORT.tsv"

# the layers of the metal and via masks, bottom up
METAL_MASKS = ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def kit_layers(path):
    purposes = {}
    layers = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"cannot read the layer table {path}: {error}")
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(?:@\d+)?", (entry.findtext("source") or "").strip())
        if not match or not name:
            continue
        number, datatype = int(match.group(1)), int(match.group(2))
        purposes.setdefault((number, datatype), name)
        layers.setdefault(number, name.split(".")[0])
    if not layers:
        sys.exit(f"no layer in the layer table {path}")
    return purposes, layers


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        sys.exit(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def text_layers(layout, top):
    found = set()
    for cell_index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(cell_index)
        for index in layout.layer_indexes():
            if index not in found and any(True for _ in cell.each_shape(index, db.Shapes.STexts)):
                found.add(index)
    return found


def texts(layout, top, index, labelled):
    if index is None or index not in labelled:
        return []
    # one call renders every placed label, which is far faster than a loop over them
    rendered = db.Texts(top.begin_shapes_rec(index)).to_s(1 << 40)
    return sorted(rendered.split(";")) if rendered else []


def main(before_path, after_path, table_path, report_path):
    purposes, layers = kit_layers(table_path)
    before, before_top = read_gds(before_path)
    after, after_top = read_gds(after_path)
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit(f"database units differ: {before.dbu} and {after.dbu} um")
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not any(number in layers for number, _ in keys):
        sys.exit(f"no layer of the two layouts is in the layer table {table_path}")

    layouts = [(before, before_top, text_layers(before, before_top)), (after, after_top, text_layers(after, after_top))]
    store = db.DeepShapeStore()
    store.threads = 4
    rows = []
    for number, datatype in keys:
        indexes = [layout.find_layer(number, datatype) for layout, _, _ in layouts]
        regions = [db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()
                   for (_, top, _), index in zip(layouts, indexes)]
        difference = regions[0] ^ regions[1]
        labels = [texts(layout, top, index, labelled) for (layout, top, labelled), index in zip(layouts, indexes)]
        mask = layers.get(number)
        rows.append({
            "gds": f"{number}/{datatype}",
            "name": purposes.get((number, datatype), f"{mask}.{datatype}" if mask else "unmapped"),
            "mask": mask,
            "area": difference.area() * before.dbu ** 2,
            "texts": [len(labels[0]), len(labels[1])],
            "differ": not difference.is_empty(),
            "labels_differ": labels[0] != labels[1],
        })
        print(f"{rows[-1]['gds']} {rows[-1]['name']}: shapes {'differ' if rows[-1]['differ'] else 'same'}, "
              f"labels {'differ' if rows[-1]['labels_differ'] else 'same'}", flush=True)

    with open(report_path, "w") as report:
        report.write("gds\tlayer\txor_area_um2\tshapes_differ\ttexts_before\ttexts_after\ttexts_differ\n")
        for row in rows:
            report.write(f"{row['gds']}\t{row['name']}\t{row['area']:.4f}\t{'yes' if row['differ'] else 'no'}\t"
                         f"{row['texts'][0]}\t{row['texts'][1]}\t{'yes' if row['labels_differ'] else 'no'}\n")

    changed = [row for row in rows if row["differ"]]
    relabelled = [row["gds"] for row in rows if row["labels_differ"]]
    metal = [name for name in METAL_MASKS if any(row["mask"] == name for row in changed)]
    other = sorted({row["mask"] or row["gds"] for row in changed if row["mask"] not in METAL_MASKS})
    unmapped = [row["gds"] for row in rows if not row["mask"]]
    print()
    print(f"{'gds':8} {'layer':20} {'xor um2':>10}")
    for row in changed:
        print(f"{row['gds']:8} {row['name']:20} {row['area']:10.3f}")
    print(f"{len(rows)} layer/datatype pairs compared, {len(changed)} differ in shape, written to {report_path}")
    print(f"unmapped layers: {', '.join(unmapped) or 'none'}")
    print(f"layers whose labels differ: {', '.join(relabelled) or 'none'}")
    print(f"other layers that differ: {', '.join(other) or 'none'}")
    print(f"metal and via masks that differ: {', '.join(metal) or 'none'}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(USAGE)
    main(*sys.argv[1:])
