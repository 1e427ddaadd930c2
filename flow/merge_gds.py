import re
import sys

import pya

# the layer map and options of the platform's technology, with the LEF files given in full
# because the technology names its LEF relative to the DEF
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"merge: {def_file} has no cell {design}")

# cell views from the LEF give way to the cells' own layout, vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# keep the design's own tree alone, and stop on any cell with no layout but the black boxes
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)
black_box = re.compile(allow_empty)
missing = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and not black_box.fullmatch(cell.name))
if missing:
    sys.exit(f"merge: no layout for {', '.join(missing)}")
boxes = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
print(f"merge: {merged.cells()} cells, black boxes {', '.join(boxes)}")
merged.write(out_file)
