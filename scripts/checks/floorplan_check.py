#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MAX_CHAIN_FLOPS = 1200
MAX_CHANNEL_UM = 12.0
MAX_PORT_BAND_UM = 5.0
PIN_EDGE_UM = 0.5
ROW_HEIGHT = 0.27


class Unreadable(Exception):
    pass


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(path, macros):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    macro = None
    pin = None
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = Macro(words[1])
            macros[macro.name] = macro
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
            macro = None
        elif words[0] == "CLASS" and pin is None:
            macro.kind = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            try:
                macro.width = float(words[1])
                macro.height = float(words[3])
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: bad SIZE")
        elif words[0] == "PIN" and len(words) > 1:
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            macro.pins[words[1]] = pin
        elif pin is not None and words[0] == "END" and len(words) > 1:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            numbers = [word for word in words[1:] if word not in (";", "MASK")]
            try:
                x0, y0, x1, y1 = (float(value) for value in numbers[-4:])
            except ValueError:
                raise Unreadable(f"{path}:{number}: bad RECT")
            pin["shapes"].append((layer, x0, y0, x1, y1))


# DEF

class Component:
    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status
        self.halo = None
        self.box = None


class Design:
    def __init__(self):
        self.name = ""
        self.units = 0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_layers = set()
        self.special_layers = {}
        self.scan_chains = {}


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*(?=-|\Z)", body) if part.strip()]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    design = Design()
    match = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (match and units and die):
        raise Unreadable(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    design.name = match.group(1)
    design.units = int(units.group(1))
    scale = 1.0 / design.units
    design.die = tuple(int(value) * scale for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        design.rows.append((int(x) * scale, int(y) * scale, int(count_x), int(count_y),
                            int(step_x) * scale, int(step_y) * scale))

    components = statements(text, "COMPONENTS")
    if components is None:
        raise Unreadable(f"{path}: no COMPONENTS section")
    for entry in components:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: bad component '{entry[:60]}'")
        placement = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if placement:
            status, x, y, orient = placement.groups()
            component = Component(words[1], words[2], int(x) * scale, int(y) * scale, orient, status)
        else:
            component = Component(words[1], words[2], 0.0, 0.0, "N", "UNPLACED")
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
        if halo:
            component.halo = tuple(int(value) * scale for value in halo.groups())
        design.components[component.name] = component

    pins = statements(text, "PINS")
    if pins is None:
        raise Unreadable(f"{path}: no PINS section")
    for entry in pins:
        name = entry.split()[1]
        shapes = []
        for port in re.split(r"\+ PORT", entry):
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers:
                continue
            if not place:
                raise Unreadable(f"{path}: pin {name} is not placed")
            origin_x, origin_y = int(place.group(2)), int(place.group(3))
            orient = place.group(4)
            for layer, x0, y0, x1, y1 in layers:
                box = turn((int(x0), int(y0), int(x1), int(y1)), orient)
                shapes.append((layer, (origin_x + box[0]) * scale, (origin_y + box[1]) * scale,
                               (origin_x + box[2]) * scale, (origin_y + box[3]) * scale))
        net = re.search(r"\+ NET (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        design.pins[name] = {"net": net.group(1) if net else name,
                             "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    blockages = statements(text, "BLOCKAGES") or []
    for entry in blockages:
        if "PLACEMENT" in entry:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                design.blockages.append(tuple(int(value) * scale for value in box))

    nets = statements(text, "NETS")
    if nets is None:
        raise Unreadable(f"{path}: no NETS section")
    for entry in nets:
        words = entry.split()
        head = entry.split("+", 1)[0]
        design.nets[words[1]] = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", head)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d|Pad)\b", entry):
            design.net_layers.add(layer)

    for entry in statements(text, "SPECIALNETS") or []:
        name = entry.split()[1]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+) (M\d|Pad)\b", entry):
            design.special_layers.setdefault(layer, set()).add(name)
        for layer in re.findall(r"\+ (?:RECT|POLYGON) (M\d|Pad)\b", entry):
            design.special_layers.setdefault(layer, set()).add(name)

    for entry in statements(text, "SCANCHAINS") or []:
        name = entry.split()[1]
        flops = 0
        for part in re.findall(r"\+ (?:ORDERED|FLOATING)(.*?)(?=\+ (?:ORDERED|FLOATING|START|STOP|PARTITION|COMMONSCANPINS)|\Z)",
                               entry, re.S):
            flops += len(re.findall(r"\b(\S+) \( IN \S+ \)", part)) or len(re.findall(r"^\s*(\S+)", part, re.M))
        design.scan_chains[name] = flops
    return design


def turn(box, orient):
    x0, y0, x1, y1 = box
    corners = {
        "N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0),
        "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
        "E": (y0, -x1, y1, -x0), "W": (-y1, x0, -y0, x1),
        "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0),
    }
    if orient not in corners:
        raise Unreadable(f"unknown orientation {orient}")
    return corners[orient]


def place_box(component, macro):
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def master_point(component, macro, x, y):
    """A point of the master's frame in the design's frame."""
    width, height = macro.width, macro.height
    orient = component.orient
    if orient == "N":
        return component.x + x, component.y + y
    if orient == "FS":
        return component.x + x, component.y + height - y
    if orient == "FN":
        return component.x + width - x, component.y + y
    if orient == "S":
        return component.x + width - x, component.y + height - y
    raise Unreadable(f"{component.name}: orientation {orient} is not handled")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# REPORT

class Report:
    def __init__(self, level):
        self.level = level
        self.misses = 0

    def figure(self, name, value, target, passed):
        verdict = "ok" if passed else "MISS"
        print(f"{self.level:10} {name:34} {value:>22}   target {target:24} {verdict}")
        if not passed:
            self.misses += 1

    def detail(self, text):
        print(f"{'':10}   {text}")


# CHECKS

def sort_components(design, macros):
    blocks, cells, taps, filler = [], [], [], []
    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            raise Unreadable(f"no LEF for {component.master} ({component.name})")
        component.box = place_box(component, macro)
        if macro.kind.startswith("BLOCK"):
            blocks.append(component)
        elif "WELLTAP" in macro.kind or component.master.startswith("TAPCELL"):
            taps.append(component)
        elif component.master.startswith(("FILLER", "DECAP")):
            filler.append(component)
        else:
            cells.append(component)
    return blocks, cells, taps, filler


def core_box(design):
    if not design.rows:
        raise Unreadable("no ROW statements")
    boxes = [(x, y, x + count_x * step_x, y + ROW_HEIGHT) for x, y, count_x, count_y, step_x, step_y in design.rows]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_placed(report, design, cells, taps):
    unplaced = [component.name for component in cells + taps if component.status == "UNPLACED"]
    report.figure("unplaced cells", len(unplaced), "0", not unplaced)
    for name in unplaced[:5]:
        report.detail(f"unplaced {name}")


def check_utilization(report, design, macros, blocks, cells, taps, target, tolerance):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(macros[c.master].width * macros[c.master].height for c in blocks + cells + taps)
    percent = 100.0 * used / core_area
    low, high = target - tolerance, target + tolerance
    report.figure("utilization (cells, taps, macros)", f"{percent:.1f}%", f"{low:g} to {high:g}%",
                  low <= percent <= high)
    report.detail(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
                  f"{used:.0f} of {core_area:.0f} um2")


def halo_box(component, macros):
    if component.halo is None:
        return None
    left, bottom, right, top = component.halo
    if component.orient in ("FS", "S"):
        bottom, top = top, bottom
    if component.orient in ("FN", "S"):
        left, right = right, left
    box = component.box
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def check_keepouts(report, design, macros, blocks, cells, minimum):
    without = [block.name for block in blocks if block.halo is None or max(block.halo) < minimum]
    report.figure("macros with a keep-out", f"{len(blocks) - len(without)} of {len(blocks)}",
                  f"all, at least {minimum:g} um", not without)
    for name in without[:6]:
        report.detail(f"no keep-out of {minimum:g} um around {name}")
    intruders = []
    for block in blocks:
        keepout = halo_box(block, macros) or block.box
        for cell in cells:
            if cell.status != "UNPLACED" and overlap(cell.box, keepout):
                intruders.append((cell.name, block.name))
    report.figure("cells inside keep-outs", len(intruders), "0", not intruders)
    for cell, block in intruders[:5]:
        report.detail(f"{cell} inside the keep-out of {block}")


def edge_of(shapes, die):
    x0, y0, x1, y1 = die
    edges = set()
    for layer, a, b, c, d in shapes:
        if abs(d - y1) <= PIN_EDGE_UM:
            edges.add("north")
        if abs(b - y0) <= PIN_EDGE_UM:
            edges.add("south")
        if abs(a - x0) <= PIN_EDGE_UM:
            edges.add("west")
        if abs(c - x1) <= PIN_EDGE_UM:
            edges.add("east")
    return edges


def check_pin_sides(report, design, rules):
    """rules: (pattern, edge, low, high) with low and high bounding the position along the edge."""
    misplaced = []
    checked = 0
    signal = [name for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    for name in signal:
        pin = design.pins[name]
        for pattern, edge, low, high in rules:
            if re.match(pattern, name):
                checked += 1
                edges = edge_of(pin["shapes"], design.die)
                along = [((s[1] + s[3]) / 2 if edge in ("north", "south") else (s[2] + s[4]) / 2)
                         for s in pin["shapes"]]
                if edge not in edges or not along or not all(low <= value <= high for value in along):
                    misplaced.append((name, edge, sorted(edges)))
                break
        else:
            misplaced.append((name, "a rule", []))
    report.figure("pins on their side", f"{len(signal) - len(misplaced)} of {len(signal)}",
                  "all", not misplaced and checked > 0)
    for name, edge, edges in misplaced[:8]:
        report.detail(f"{name} expected on {edge}, found on {', '.join(edges) or 'no edge'}")


def check_routing(report, design, settings, limits, supply_limit):
    top = limits.get("routing", {}).get("top_layer")
    if top not in LAYERS:
        raise Unreadable("limits have no routing.top_layer")
    lowest, highest = settings.split("-")
    if lowest not in LAYERS or highest not in LAYERS:
        raise Unreadable(f"routing layers '{settings}' are not layer names")
    report.figure("signal routing layers (flow)", settings, f"within M1-{top}",
                  LAYERS.index(lowest) <= LAYERS.index(highest) <= LAYERS.index(top))
    pin_layers = {shape[0] for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND")
                  for shape in pin["shapes"]}
    used = sorted(pin_layers | design.net_layers, key=LAYERS.index)
    above = [layer for layer in used if LAYERS.index(layer) > LAYERS.index(top)]
    report.figure("signal pin and wire layers", ",".join(used) or "none", f"up to {top}", not above)
    supply_top = limits.get("routing", {}).get("top_supply_layer", top) if supply_limit else top
    special = sorted(design.special_layers, key=LAYERS.index)
    above = [layer for layer in special if LAYERS.index(layer) > LAYERS.index(supply_top)]
    report.figure("supply wire layers", ",".join(special) or "none", f"up to {supply_top}", not above)
    if supply_limit:
        signal_only = [layer for layer in special if LAYERS.index(layer) > LAYERS.index(top)]
        leaking = [layer for layer in design.net_layers if LAYERS.index(layer) > LAYERS.index(top)]
        report.figure("layers above the signal top", ",".join(signal_only) or "none", "supply only",
                      not leaking)


# SCAN

def is_flop(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL"))


def is_scan_flop(master):
    return master.startswith("SDF")


def trace_chains(design, macros):
    """Follows each scan_in port through scan inputs and flop outputs to a scan_out port."""
    net_of = {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net

    def outputs(component):
        macro = macros[design.components[component].master]
        return [net_of[(component, name)] for name, data in macro.pins.items()
                if data["direction"] == "OUTPUT" and data["use"] == "SIGNAL" and (component, name) in net_of]

    def next_stop(net):
        """The scan input or scan output that a net reaches, directly or through buffers, inverters and lockup latches."""
        level = [net]
        seen = set()
        for depth in range(16):
            following = []
            for current in level:
                if current in seen:
                    continue
                seen.add(current)
                for component, pin in design.nets.get(current, []):
                    if component == "PIN":
                        if pin.startswith("scan_out"):
                            return "end", pin
                        continue
                    master = design.components[component].master
                    if macros[master].kind.startswith("BLOCK"):
                        # A chain enters a block only at its scan input; other block pins are functional loads.
                        if pin.startswith("scan_in"):
                            return "block", component
                        continue
                    if pin == "SI" and is_scan_flop(master):
                        return "flop", component
                    if re.match(r"(BUF|INV|HB|DLL|DHL)", master):
                        following.extend(outputs(component))
            level = following
        return None, None

    chains = {}
    for port in sorted(design.pins):
        if not re.match(r"scan_in(\[\d+\])?$", port):
            continue
        net = design.pins[port]["net"]
        flops = 0
        end = None
        visited = set()
        while net is not None:
            kind, stop = next_stop(net)
            if kind in ("end", "block"):
                end = stop if kind == "end" else f"block {stop}"
                break
            if kind != "flop" or stop in visited:
                break
            visited.add(stop)
            flops += 1
            net = (outputs(stop) or [None])[0]
        chains[port] = (flops, end)
    return chains


def check_scan(report, design, macros, cells):
    flops = [cell for cell in cells if is_flop(cell.master)]
    scan = [cell for cell in flops if is_scan_flop(cell.master)]
    report.detail(f"{len(flops)} flops, {len(scan)} of them scan flops")
    if design.scan_chains:
        chains = {name: (count, name) for name, count in design.scan_chains.items()}
        source = "SCANCHAINS"
    else:
        chains = trace_chains(design, macros)
        source = "traced in the nets"
    # A chain that enters a hardened block is stitched inside it and checked at its own level.
    blocks = [name for name, (count, end) in chains.items() if str(end).startswith("block") and count == 0]
    stitched = {name: count for name, (count, end) in chains.items()
                if count > 0 and end is not None and not str(end).startswith("block")}
    broken = [name for name in chains if name not in stitched and name not in blocks]
    longest = max(stitched.values(), default=0)
    on_chains = sum(stitched.values())
    shown = f"{len(stitched)} stitched" + (f", {len(blocks)} into blocks" if blocks else "")
    report.figure(f"scan chains ({source})", shown, "every scan input",
                  bool(stitched) and not broken)
    for name in broken[:4]:
        report.detail(f"chain from {name} reaches no scan output")
    tied = []
    for name, pin in design.pins.items():
        if not re.match(r"scan_out(\[\d+\])?$", name):
            continue
        net = pin["net"]
        source = None
        for depth in range(16):
            drivers = [component for component, pin_name in design.nets.get(net, []) if component != "PIN"
                       and macros[design.components[component].master].pins.get(pin_name, {}).get("direction")
                       in ("OUTPUT", "INOUT")]
            if not drivers:
                break
            source = design.components[drivers[0]].master
            if not re.match(r"(BUF|HB)", source):
                break
            inputs = [pin_name for pin_name, data in macros[source].pins.items()
                      if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
            following = [other for other, connections in design.nets.items()
                         if (drivers[0], inputs[0]) in connections] if inputs else []
            if not following:
                break
            net = following[0]
        if source is None or source.startswith("TIE"):
            tied.append(name)
    report.figure("scan outputs driven by a chain", f"{len(tied)} tied or open", "0", not tied)
    for name in tied[:4]:
        report.detail(f"{name} is tied or open")
    report.figure("longest chain", f"{longest} flops", f"at most {MAX_CHAIN_FLOPS}", longest <= MAX_CHAIN_FLOPS)
    report.figure("scan flops on chains", f"{on_chains} of {len(scan)}", "all", on_chains == len(scan))


# LEVELS

def check_top(report, design, macros, args, limits):
    blocks, cells, taps, filler = sort_components(design, macros)
    check_placed(report, design, cells, taps)
    tiles = {}
    for block in blocks:
        match = re.match(r"u_tile(\d)$", block.name)
        if match:
            tiles[int(match.group(1))] = block
    report.figure("tiles", len(tiles), "6 (u_tile0 to u_tile5)", sorted(tiles) == list(range(6)))
    if sorted(tiles) != list(range(6)):
        return
    x0, y0, x1, y1 = design.die
    wrong = []
    bands = []
    for index, tile in tiles.items():
        north = index < 3
        expected = "N" if north else "FS"
        band = y1 - tile.box[3] if north else tile.box[1] - y0
        bands.append(band)
        if tile.orient != expected or not -0.01 < band <= MAX_PORT_BAND_UM + 0.001:
            wrong.append(f"u_tile{index} {tile.orient} at y {tile.box[1]:.3f}, expected {expected} "
                         f"at most {MAX_PORT_BAND_UM:g} um from the {'north' if north else 'south'} edge")
    report.figure("tile orientation and edge", f"{6 - len(wrong)} of 6", "north R0, south MX", not wrong)
    for text in wrong:
        report.detail(text)
    report.figure("port bands", f"{min(bands):.3f} to {max(bands):.3f} um",
                  f"one width, at most {MAX_PORT_BAND_UM:g} um", max(bands) - min(bands) < 0.001)
    order = all(tiles[k].box[2] <= tiles[k + 1].box[0] + 0.01 for k in (0, 1, 3, 4))
    report.figure("tile order west to east", "0,1,2 / 3,4,5" if order else "other", "0,1,2 / 3,4,5", order)
    channels = [tiles[k + 1].box[0] - tiles[k].box[2] for k in (0, 1, 3, 4)]
    report.figure("widest channel between tiles", f"{max(channels):.3f} um", f"at most {MAX_CHANNEL_UM:g} um",
                  max(channels) <= MAX_CHANNEL_UM and min(channels) >= 0)
    spine_low = max(tiles[k].box[3] for k in (3, 4, 5))
    spine_high = min(tiles[k].box[1] for k in (0, 1, 2))
    report.detail(f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, spine {spine_high - spine_low:.3f} um, "
                  f"channels {', '.join(f'{value:.3f}' for value in channels)} um")
    check_keepouts(report, design, macros, blocks, cells, args.keepout)
    band_low = min(tiles[k].box[1] for k in (3, 4, 5))
    band_high = max(tiles[k].box[3] for k in (0, 1, 2))
    channel_cells = []
    for cell in cells:
        if cell.status == "UNPLACED" or spine_low <= cell.box[1] and cell.box[3] <= spine_high:
            continue
        in_band = cell.box[3] <= band_low + 0.001 or cell.box[1] >= band_high - 0.001
        if not (in_band and cell.master.startswith("BUF")):
            channel_cells.append(cell.name)
    report.figure("cells outside the spine, port buffers aside", len(channel_cells), "0", not channel_cells)

    rules = []
    for index, tile in tiles.items():
        edge = "north" if index < 3 else "south"
        rules.append((rf"core{index}_", edge, tile.box[0], tile.box[2]))
    rules.append((r"(row_start_|disp_|ahb_|clk_|rst_)", "west", spine_low, spine_high))
    rules.append((r"(scan_|test_mode$)", "east", spine_low, spine_high))
    check_pin_sides(report, design, rules)

    lined_up = 0
    apart = []
    for index, tile in tiles.items():
        tile_macro = macros[tile.master]
        for pin_name, pin in tile_macro.pins.items():
            if not pin_name.startswith("core_") or not pin["shapes"]:
                continue
            port = f"core{index}_{pin_name[5:]}"
            if port not in design.pins or not design.pins[port]["shapes"]:
                apart.append(port)
                continue
            layer, a, b, c, d = pin["shapes"][0]
            px, py = master_point(tile, tile_macro, (a + c) / 2, (b + d) / 2)
            shape = design.pins[port]["shapes"][0]
            if shape[0] == layer and abs((shape[1] + shape[3]) / 2 - px) < 0.01:
                lined_up += 1
            else:
                apart.append(port)
    report.figure("core ports over their tile pins", f"{lined_up} of {lined_up + len(apart)}", "all",
                  not apart and lined_up > 0)
    for name in apart[:5]:
        report.detail(f"{name} is not over its tile pin")
    check_routing(report, design, args.routing_layers, limits, True)
    check_scan(report, design, macros, cells)


def check_tile(report, design, macros, args, limits):
    blocks, cells, taps, filler = sort_components(design, macros)
    check_placed(report, design, cells, taps)
    check_utilization(report, design, macros, blocks, cells, taps, args.utilization, args.tolerance)
    check_keepouts(report, design, macros, blocks, cells, args.keepout)
    x0, y0, x1, y1 = design.die
    rows = round((y1 - y0) / ROW_HEIGHT, 3)
    report.figure("rows in the tile height", f"{rows:g}", "an even number (MX copies)",
                  rows == int(rows) and int(rows) % 2 == 0)

    facing = {}
    for block in blocks:
        macro = macros[block.master]
        signal = [shape for pin in macro.pins.values() if pin["use"] == "SIGNAL" for shape in pin["shapes"]]
        if not signal:
            raise Unreadable(f"{block.master} has no signal pins")
        middle = sum((s[1] + s[3]) / 2 for s in signal) / len(signal)
        edge_x = 0.0 if middle < macro.width / 2 else macro.width
        px, _ = master_point(block, macro, edge_x, macro.height / 2)
        side = "west" if abs(px - block.box[0]) < abs(px - block.box[2]) else "east"
        facing[block.name] = (side, px)
    unpaired = []
    for block in blocks:
        side, px = facing[block.name]
        partners = [other for other in blocks if other is not block and other.master == block.master
                    and facing[other.name][0] != side
                    and overlap((block.box[0] - 1e6, block.box[1], block.box[2] + 1e6, block.box[3]),
                                other.box)
                    and ((side == "east" and other.box[0] >= block.box[2])
                         or (side == "west" and other.box[2] <= block.box[0]))]
        if not partners:
            unpaired.append(f"{block.name} ({block.master}, {block.orient}) pins face {side} with no partner")
    report.figure("SRAMs facing a partner across a channel", f"{len(blocks) - len(unpaired)} of {len(blocks)}",
                  "all", blocks != [] and not unpaired)
    for text in unpaired:
        report.detail(text)

    rules = [(r"core_", "north", x0, x1),
             (r"(pwr_|prd_|pret_|pack|bwr_|brd_|bret_|back|tok_|ctl_|stat_|clk_|rst_|tile_id|scan_|test_mode)",
              "south", x0, x1)]
    check_pin_sides(report, design, rules)
    clock = design.pins.get("clk_core")
    if clock and clock["shapes"]:
        middle = (clock["shapes"][0][1] + clock["shapes"][0][3]) / 2
        centred = abs(middle - (x0 + x1) / 2) <= 0.1 * (x1 - x0)
        report.figure("clock pin from the inner edge middle", f"{middle - (x0 + x1) / 2:+.1f} um",
                      "within 10% of the width", centred)
    check_routing(report, design, args.routing_layers, limits, False)
    check_scan(report, design, macros, cells)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level.")
    parser.add_argument("--level", choices=("top", "tile"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--limits", required=True, help="the level's signoff limits file")
    layers = parser.add_mutually_exclusive_group(required=True)
    layers.add_argument("--routing-layers", help="the flow's signal layers, such as M2-M7")
    layers.add_argument("--flow-script", help="a flow script whose set_routing_layers -signal gives them")
    parser.add_argument("--keepout", type=float, default=1.0, help="least halo around a macro, um")
    parser.add_argument("--utilization", type=float, default=62.0, help="tile utilization target, percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="points either side of the target")
    args = parser.parse_args()

    report = Report(args.level)
    try:
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
        if args.flow_script:
            with open(args.flow_script) as handle:
                settings = re.findall(r"^\s*set_routing_layers\b.*?-signal\s+(M\d-M\d)\b", handle.read(), re.M)
            if len(settings) != 1:
                raise Unreadable(f"{args.flow_script}: expected one set_routing_layers -signal with layer names")
            args.routing_layers = settings[0]
        macros = {}
        for path in args.lef:
            read_lef(path, macros)
        design = read_def(args.def_file)
        print(f"{design.name}: {args.def_file}")
        if args.level == "top":
            check_top(report, design, macros, args, limits)
        else:
            check_tile(report, design, macros, args, limits)
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FLOORPLAN CHECK ERROR ({args.level}): {error}")
        return 2
    if report.misses:
        print(f"FLOORPLAN CHECK FAIL ({args.level}: {report.misses} missed)")
        return 1
    print(f"FLOORPLAN CHECK PASS ({args.level})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
