# Run as: klayout -zz -rd platform=DIR -rd in_def=FILE -rd out_gds=FILE -rd top=NAME -r stream.py
import glob
import os
import re
import sys

import pya

platform = os.path.abspath(platform)  # noqa: F821 (set by -rd)

# TECHNOLOGY
# The technology's LEF paths count from the DEF's folder, so they are given in full.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    + [os.path.join(platform, "lef", f"fakeram_{size}.lef") for size in ("256x128", "256x64")]
)

# DEF
layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.exit(f"stream: no cell {top} in {in_def}")  # noqa: F821

# Cell views from the DEF reader are emptied so that the kit's layouts replace them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
for flavour in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)  # noqa: F821

# CHECKS
# The SRAMs have no layout in the kit and stay black boxes.
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not re.match(r"fakeram_", cell.name):
        print(f"stream: {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream: {cell.name} is not placed in the tile")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out_gds)  # noqa: F821
print(f"stream: {out_gds}, {sum(1 for _ in merged.each_cell())} cells")  # noqa: F821
