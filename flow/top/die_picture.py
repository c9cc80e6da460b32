import re

import pya


# KLayout ends with status 0 after SystemExit, so failures raise an error.
def fail(message):
    raise RuntimeError(f"die_picture: {message}")


names = {key: globals().get(key, "") for key in ("def", "lefs", "tile_lef", "out", "width")}
for key in names:
    if not names[key]:
        fail(f"-rd {key}= is missing")

# SHADES
# Kinds in drawing order, the last on top, so that the few clock cells are not
# buried under the logic around them.
KINDS = [
    ("empty", 0xebebe4, "no cells (channels and tile halos)"),
    ("fill", 0xcfcfcf, "fill, decap and tap cells"),
    ("logic", 0x4e79a7, "other logic"),
    ("buffer", 0xf5a742, "buffers and inverters (repair, hold, ports)"),
    ("register", 0xd62728, "registers"),
    ("clock", 0x00a651, "clock tree buffers and clock gates"),
    ("macro", 0x8c564b, "SRAM macros"),
    ("tile", 0x9fb0c4, "hardened tiles (rde_tile), drawn as blocks"),
]
INK_COLOR = 0x202020

# Pixels beside the die for the band labels, and around it.
LABEL_WIDTH = 86
MARGIN = 4
TOP_MARGIN = 26
LEGEND_GAP = 16
LEGEND_ROW = 18

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"}
REGISTER = re.compile(r"^(A?SYNC_)?S?DF|^DHL|^DLL")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")


# LIBRARY
def read_macros(path, macros):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": None, "file": path}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:] == [name]:
                name = None


macros = {}
for path in names["lefs"].split() + [names["tile_lef"]]:
    read_macros(path, macros)
if not any(macro["file"] == names["tile_lef"] for macro in macros.values()):
    fail(f"{names['tile_lef']} holds no macro")


# Clock gates are kept apart from the clock tree's buffers until the tree is
# traced, because their clock input is where a branch of the tree ends.
def master_kind(master):
    macro = macros[master]
    if macro["file"] == names["tile_lef"]:
        return "tile"
    if macro["class"].startswith("BLOCK"):
        return "macro"
    if macro["class"] in PHYSICAL_CLASSES:
        return "fill"
    if master.startswith("ICG"):
        return "gate"
    if REGISTER.match(master):
        return "register"
    if BUFFER.match(master):
        return "buffer"
    return "logic"


# DESIGN
# Components and the nets' members are read from the DEF, and the routing is
# skipped.
placement = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
member = re.compile(r"\( (\S+) (\S+) \)")
boxes = {kind: [] for kind, _, _ in KINDS}
boxes["gate"] = []
masters = {}
kinds = {}
buffer_boxes = {}
tiles = []
clock_nets = set()
drivers = {}
inputs = {}
die = None
dbu = None
section = None
net = None


def add_component(instance, master, x, y, orient):
    if master not in masters:
        if master not in macros or macros[master]["size"] is None:
            fail(f"{instance}: no LEF size for {master}")
        masters[master] = (master_kind(master), *(round(value * dbu) for value in macros[master]["size"]))
    kind, width, height = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    if kind == "buffer":
        buffer_boxes[instance] = (y, x, x + width, y + height)
    else:
        boxes[kind].append((y, x, x + width, y + height))
    if kind != "fill":
        kinds[instance] = kind
    if kind == "tile":
        tiles.append((instance, pya.Box(x, y, x + width, y + height)))


# A net is a clock net if it is marked so or reaches the clock pin of a
# register, clock gate or block.
def add_net(name, pins, use):
    if use == "CLOCK":
        clock_nets.add(name)
    for instance, pin in pins:
        kind = kinds.get(instance)
        if kind == "buffer":
            if pin == "Y":
                drivers[name] = instance
            elif pin == "A":
                inputs[instance] = name
        elif kind in ("register", "gate", "tile", "macro") and pin.lower().startswith("clk"):
            clock_nets.add(name)


with open(names["def"]) as design:
    for line in design:
        if section == "nets":
            if net is None and not line.lstrip().startswith("- "):
                if line.startswith("END NETS"):
                    section = None
                continue

            # The members stand before the first attribute, possibly over several lines.
            text = line.strip()
            if net is None:
                _, name, text = (text.split(None, 2) + [""])[:3]
                net = (name, [])
            head, mark, tail = text.partition("+")
            net[1].extend(member.findall(head))
            if mark or text.endswith(";"):
                use = re.match(r"\s*USE (\w+)", tail)
                add_net(net[0], net[1], use.group(1) if use else "")
                net = None
            continue

        if section == "components":
            found = placement.match(line)
            if found:
                instance, master, x, y, orient = found.groups()
                add_component(instance, master, int(x), int(y), orient)
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.strip():
                fail(f"unplaced or unparsed component: {line.strip()}")
            continue

        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(numbers) != 4:
                fail(f"die area is not a rectangle: {line.strip()}")
            die = pya.Box(*numbers)
        elif line.startswith("COMPONENTS "):
            if dbu is None or die is None:
                fail(f"{names['def']} gives no units or die area before its components")
            section = "components"
        elif line.startswith("NETS "):
            section = "nets"

if section is not None:
    fail(f"{names['def']} ends inside its {section}")
if not tiles:
    fail(f"{names['def']} places no tile")
if not clock_nets:
    fail(f"{names['def']} has no clock net")

# CLOCK TREE
# A buffer or inverter that drives a clock net belongs to the tree, and so
# does the net at its input, back to the clock ports.
tree = set()
pending = list(clock_nets)
while pending:
    instance = drivers.get(pending.pop())
    if instance is None or instance in tree:
        continue
    tree.add(instance)
    if instance in inputs:
        pending.append(inputs[instance])

for instance, box in buffer_boxes.items():
    boxes["clock" if instance in tree else "buffer"].append(box)
boxes["clock"].extend(boxes.pop("gate"))
boxes["empty"].append((die.bottom, die.left, die.right, die.top))
print("die_picture: " + ", ".join(f"{kind} {len(boxes[kind])}" for kind, _, _ in KINDS))

# Abutting fillers of a row are joined into one box, which leaves about a
# fiftieth as many shapes to draw.
runs = []
for bottom, left, right, upper in sorted(boxes["fill"]):
    if runs and runs[-1][0] == bottom and runs[-1][3] == upper and runs[-1][2] == left:
        runs[-1][2] = right
    else:
        runs.append([bottom, left, right, upper])
boxes["fill"] = runs

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("die")
layers = {kind: layout.layer(number, 0) for number, (kind, _, _) in enumerate(KINDS, start=1)}
ink_layer = layout.layer(len(KINDS) + 1, 0)
for kind, kind_boxes in boxes.items():
    shapes = top.shapes(layers[kind])
    for bottom, left, right, upper in kind_boxes:
        shapes.insert(pya.Box(left, bottom, right, upper))


# FLOORPLAN BANDS
# The port bands, the spine and the channels follow from the tiles' places.
def label(text, x, y, halign=pya.HAlign.HAlignLeft, valign=pya.VAlign.VAlignCenter):
    shape = pya.Text(text, pya.Trans(x, y))
    shape.halign = halign
    shape.valign = valign
    top.shapes(ink_layer).insert(shape)


for instance, box in tiles:
    label(instance, box.center().x, box.center().y, pya.HAlign.HAlignCenter)
north = [box for _, box in tiles if box.center().y > die.center().y]
south = [box for _, box in tiles if box.center().y <= die.center().y]
if len(north) < 2 or len(south) < 2:
    fail(f"{len(north)} tiles in the north row and {len(south)} in the south, two rows of two or more expected")
bands = [
    ("port band", min(box.top for box in north), die.top),
    ("tiles", min(box.bottom for box in north), min(box.top for box in north)),
    ("spine", max(box.top for box in south), min(box.bottom for box in north)),
    ("tiles", max(box.bottom for box in south), max(box.top for box in south)),
    ("port band", die.bottom, max(box.bottom for box in south)),
]
width = int(names["width"])
pixel = round(die.width() / (width - LABEL_WIDTH - 2 * MARGIN))
bar = die.right + 3 * pixel
for text, low, high in bands:
    top.shapes(ink_layer).insert(pya.Box(bar, low + pixel, bar + 2 * pixel, high - pixel))
    label(text, bar + 6 * pixel, (low + high) // 2)

row = sorted(north, key=lambda box: box.left)
for left, right in zip(row, row[1:]):
    top.shapes(ink_layer).insert(pya.Box(left.right, die.top + 3 * pixel, right.left, die.top + 5 * pixel))
    label("channel", (left.right + right.left) // 2, die.top + 8 * pixel, pya.HAlign.HAlignCenter, pya.VAlign.VAlignBottom)


# LEGEND
shown = [(kind, text) for kind, _, text in KINDS if boxes[kind]]
columns = 2
column_width = (die.width() + LABEL_WIDTH * pixel) // columns
legend_top = die.bottom - LEGEND_GAP * pixel
for number, (kind, text) in enumerate(shown):
    x = die.left + (number % columns) * column_width
    y = legend_top - (number // columns) * LEGEND_ROW * pixel
    top.shapes(layers[kind]).insert(pya.Box(x, y - 10 * pixel, x + 10 * pixel, y))
    label(text, x + 16 * pixel, y - 5 * pixel)
legend_bottom = legend_top - ((len(shown) + columns - 1) // columns) * LEGEND_ROW * pixel


# RENDERING
# Three samples a pixel each way blend the cells of a pixel into its shade.
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, color in enumerate([color for _, color, _ in KINDS] + [INK_COLOR], start=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("drawing-workers", "2")
view.max_hier()

area = pya.DBox(
    (die.left - MARGIN * pixel) / dbu, (legend_bottom - MARGIN * pixel) / dbu,
    (die.right + (LABEL_WIDTH + MARGIN) * pixel) / dbu, (die.top + TOP_MARGIN * pixel) / dbu)
height = round(width * area.height() / area.width())
view.save_image_with_options(names["out"], width, height, 0, 3, 0, area, False)
print(f"die_picture: wrote {names['out']}, {width} x {height} pixels")
