import pya


# KLayout ends with status 0 after SystemExit, so failures raise an error.
def fail(message):
    raise RuntimeError(f"merge_gds: {message}")


names = {key: globals().get(key, "") for key in ("tech", "def", "lefs", "gds", "out", "top", "open_cells")}
for key in ("tech", "def", "lefs", "gds", "out", "top"):
    if not names[key]:
        fail(f"-rd {key}= is missing")

# PLATFORM LAYER MAP
# The technology's own reader settings give the layer map and the pin and label
# datatypes. Its LEF paths count from the DEF's folder, so they are replaced by
# full ones, or the vias would be lost with only a warning.
technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = names["lefs"].split()
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(names["def"], options)
top = layout.cell(names["top"])
if top is None:
    fail(f"{names['def']} has no cell {names['top']}")

# CELL LAYOUTS
# Each cell takes its layout from the last GDS that holds it, in place of the
# LEF pins that the reader drew. A block's GDS carries its own copies of the
# standard cells, so a cell is cleared before each read that brings it again,
# or its shapes would be drawn twice.
macros = set()
for path in names["lefs"].split():
    with open(path) as lef:
        macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
provided = set()
for path in names["gds"].split():
    probe = pya.Layout()
    probe.read(path)
    brought = {cell.name for cell in probe.each_cell()}
    for name in brought:
        if layout.has_cell(name):
            layout.cell(name).clear()
    layout.read(path)
    provided |= brought
    print(f"merge_gds: read {path}")

# Every LEF macro that the DEF places needs a layout from some GDS, except those
# left open on purpose (a block whose GDS does not exist yet). The DEF's own vias
# are drawn by the reader.
allowed_open = set(names["open_cells"].split())
placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
missing = sorted(placed - provided - allowed_open)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")
for name in sorted((placed - provided) & allowed_open):
    print(f"merge_gds: {name} left open, with its LEF pins and outline only")

# Cells that the top does not use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for index in [cell.cell_index() for cell in layout.each_cell()]:
    if index not in used:
        layout.delete_cell(index)

layout.write(names["out"])
print(f"merge_gds: wrote {names['out']} with {len(used)} cells")
