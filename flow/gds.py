import os
import re
import sys

import pya

# variables from klayout -rd: def_file, gds_file, platform, kit, sram
platform_dir = platform
kit_dir = kit

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options

# KLayout resolves the LEF and map files of a technology from the DEF's folder, and a DEF
# from elsewhere then loses its vias with a warning only, so every path is given in full.
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
lefdef.lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform_dir, "lef", sram + ".lef"),
]
lefdef.macro_layout_files = [
    os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit_dir, "sg13g2_sram", "gds", sram + ".gds"),
]
lefdef.macro_resolution_mode = 2
lefdef.produce_pin_names = True

layout = pya.Layout()
layout.read(def_file, options)

# every instantiated cell must have come from the kit's layout; the SRAM's own bit-cell
# corner, edge and tap cells are empty in the kit
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.parent_cells() > 0
         and not re.match(r"RM_IHPSG13_\dP_BITKIT_", cell.name)]
if empty:
    sys.stderr.write("cells without layout: %s\n" % " ".join(sorted(empty)[:20]))
    sys.exit(1)

top = layout.top_cells()
if len(top) != 1:
    sys.stderr.write("expected one top cell, found %d\n" % len(top))
    sys.exit(1)
layout.write(gds_file)
print("wrote %s, top cell %s, %d cells" % (gds_file, top[0].name, layout.cells()))
