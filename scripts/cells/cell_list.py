#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
MAX_STACK = 3  # four or more series devices are barred
RAILS = {"VDD", "VSS"}


class KitError(Exception):
    pass


# KIT FILES

def liberty_files(platform, flavour_tag):
    library_dir = platform / "lib" / "NLDM"
    vt = "SRAM" if flavour_tag == "SRAM" else FLAVOURS[flavour_tag]
    files = []
    for group in LIBRARY_GROUPS:
        found = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
        if not found:
            raise KitError(f"no SS Liberty for {group} {vt} in {library_dir}")
        files.append(found[-1])
    return files


def lef_file(platform, flavour_tag):
    found = sorted((platform / "lef").glob(f"asap7sc7p5t_28_{flavour_tag}_1x_*.lef"))
    if not found:
        raise KitError(f"no cell LEF for flavour {flavour_tag} in {platform / 'lef'}")
    return found[-1]


def cdl_file(pdk, flavour_tag):
    found = sorted((pdk / "asap7").rglob(f"asap7sc7p5t_28_{flavour_tag}.cdl"))
    if not found:
        raise KitError(f"no CDL netlist for flavour {flavour_tag} under {pdk / 'asap7'}")
    return found[0]


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# LIBERTY

def liberty_cells(path):
    text = read_text(path)
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
    if not starts:
        raise KitError(f"no cells in {path}")
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if re.search(r"\bclock_gating_integrated_cell\b", body):
            kind = "clock"
        elif re.search(r"\bff\s*\(", body) or re.search(r"\bff_bank\s*\(", body):
            kind = "flop"
        elif re.search(r"\blatch\s*\(", body) or re.search(r"\blatch_bank\s*\(", body):
            kind = "latch"
        elif re.search(r"\bstatetable\s*\(", body):
            kind = "flop"
        else:
            kind = "comb"
        area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body)
        cells[name] = (kind, float(area.group(1)) if area else None)
    return cells


# LEF

def lef_classes(path):
    classes = {}
    sizes = {}
    macro = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
        elif words[0] == "CLASS" and macro and macro not in classes:
            classes[macro] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE" and macro and len(words) >= 4:
            sizes[macro] = float(words[1]) * float(words[3])
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    if not classes:
        raise KitError(f"no macros in {path}")
    return classes, sizes


# CDL AND STACK DEPTH

def read_cdl(path):
    subcircuits = {}
    current = None
    lines = []
    for raw in path.read_text().splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        head = words[0].upper()
        if head == ".SUBCKT":
            current = words[1]
            subcircuits[current] = {"pins": words[2:], "devices": []}
        elif head == ".ENDS":
            current = None
        elif head.startswith("M") and current:
            if len(words) < 6:
                raise KitError(f"{path}:{number}: short device line")
            drain, gate, source, _bulk, model = words[1:6]
            if model.lower().startswith("n"):
                polarity = "n"
            elif model.lower().startswith("p"):
                polarity = "p"
            else:
                raise KitError(f"{path}:{number}: unknown device model {model}")
            subcircuits[current]["devices"].append((polarity, drain, gate, source))
        elif current and not head.startswith("."):
            raise KitError(f"{path}:{number}: unexpected element {words[0]} in {current}")
    return subcircuits


def longest_series(edges, start, rail):
    best = 0
    stack = [(start, 0, frozenset([start]))]
    while stack:
        node, depth, visited = stack.pop()
        for neighbour in edges.get(node, ()):
            if neighbour == rail:
                best = max(best, depth + 1)
            elif neighbour not in RAILS and neighbour not in visited:
                stack.append((neighbour, depth + 1, visited | {neighbour}))
    return best


def stack_depth(subcircuit):
    """Deepest pull-down and pull-up chain from any stage output to its rail."""
    channels = {"n": {}, "p": {}}
    gate_nets = set()
    channel_nets = set()
    for polarity, drain, gate, source in subcircuit["devices"]:
        graph = channels[polarity]
        graph.setdefault(drain, []).append(source)
        graph.setdefault(source, []).append(drain)
        gate_nets.add(gate)
        channel_nets.update((drain, source))
    pins = set(subcircuit["pins"]) - RAILS
    stage_outputs = {net for net in channel_nets - RAILS if net in gate_nets or net in pins}
    pull_down = max((longest_series(channels["n"], net, "VSS") for net in stage_outputs), default=0)
    pull_up = max((longest_series(channels["p"], net, "VDD") for net in stage_outputs), default=0)
    return pull_down, pull_up


# DRIVE

def drive_strength(cell):
    base = cell.split("_ASAP7")[0]
    match = re.search(r"x(p?)(\d+)(?:p(\d+))?[A-Za-z]*$", base)
    if not match:
        return None
    below_one, whole, fraction = match.groups()
    if below_one:
        return float("0." + whole)
    return float(whole + "." + (fraction or "0"))


def flavour_of(cell):
    tag = cell.rsplit("_", 1)[-1]
    return FLAVOURS.get(tag)


# RULES

def classify(platform, pdk):
    cells = {}
    for tag in FLAVOURS:
        lef_kinds, lef_sizes = lef_classes(lef_file(platform, tag))
        liberty_kinds = {}
        for path in liberty_files(platform, tag):
            liberty_kinds.update(liberty_cells(path))
        netlist = cdl_file(pdk, tag) if tag != "SRAM" else None
        subcircuits = read_cdl(netlist) if netlist else {}

        for name in sorted(set(lef_kinds) | set(liberty_kinds)):
            # Fill, decap and tap cells hold no logic and tie cells drive no timed path, so the
            # drive rule does not apply to them. The flow needs FILLERxp5 to close rows.
            lef_class = lef_kinds.get(name, "")
            if "SPACER" in lef_class or "WELLTAP" in lef_class:
                kind = "physical"
            elif "TIEHIGH" in lef_class or "TIELOW" in lef_class:
                kind = "tie"
            elif name in liberty_kinds:
                kind = liberty_kinds[name][0]
            elif tag == "SRAM":
                kind = "physical"
            else:
                raise KitError(f"{name} has no timing view and is no physical cell")
            if kind == "comb" and name.startswith("CK"):
                kind = "clock"
            if name not in lef_kinds:
                raise KitError(f"{name} has a timing view but no LEF macro")

            record = {
                "name": name,
                "flavour": FLAVOURS[tag],
                "kind": kind,
                "drive": drive_strength(name),
                "area": liberty_kinds.get(name, (None, None))[1] or lef_sizes.get(name, 0.0),
                "pull_down": None,
                "pull_up": None,
                "reasons": [],
            }
            if tag == "SRAM":
                record["reasons"].append("SRAM flavour is not used")
                cells[name] = record
                continue

            if kind in ("comb", "tie", "clock"):
                if name not in subcircuits:
                    raise KitError(f"{name} is missing from {netlist}")
                record["pull_down"], record["pull_up"] = stack_depth(subcircuits[name])

            if kind != "physical" and record["drive"] is not None and record["drive"] < 1.0:
                if name.startswith("HB"):
                    record["reasons"].append(f"hold buffer below unit drive (x{record['drive']:g})")
                else:
                    record["reasons"].append(f"below unit drive (x{record['drive']:g})")
            if kind in ("comb", "tie") and max(record["pull_down"], record["pull_up"]) > MAX_STACK:
                record["reasons"].append(
                    f"series stack of {max(record['pull_down'], record['pull_up'])} "
                    f"(pull-down {record['pull_down']}, pull-up {record['pull_up']})")
            if record["flavour"] == "SLVT" and kind in ("flop", "latch", "clock"):
                record["reasons"].append(f"SLVT {kind} cell")
            cells[name] = record
    return cells


def reason_key(reason):
    if reason.startswith("hold buffer"):
        return "hold buffer"
    if reason.startswith("below unit"):
        return "below unit drive"
    if reason.startswith("series stack"):
        return "stack of four or more"
    if reason.startswith("SLVT"):
        return "SLVT sequential or clock"
    return reason


# OUTPUT

def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return
    temporary = path.with_name(path.name + ".tmp")
    temporary.write_text(text)
    temporary.replace(path)


def write_outputs(cells, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    allowed = sorted(name for name, record in cells.items() if not record["reasons"])
    removed = sorted(name for name, record in cells.items() if record["reasons"])

    write_if_changed(out_dir / "allowed.txt", "".join(f"{name}\n" for name in allowed))
    write_if_changed(out_dir / "dont_use.txt",
                     "".join(f"{name}  {'; '.join(cells[name]['reasons'])}\n" for name in removed))
    write_if_changed(out_dir / "dont_use_cells.txt", "".join(f"{name}\n" for name in removed))

    rows = ["cell\tflavour\tkind\tdrive\tarea_um2\tpull_down\tpull_up\tstatus"]
    for name in sorted(cells):
        record = cells[name]
        rows.append("\t".join([
            name,
            record["flavour"],
            record["kind"],
            "-" if record["drive"] is None else f"{record['drive']:g}",
            f"{record['area']:.5f}",
            "-" if record["pull_down"] is None else str(record["pull_down"]),
            "-" if record["pull_up"] is None else str(record["pull_up"]),
            "removed" if record["reasons"] else "allowed",
        ]))
    write_if_changed(out_dir / "cells.tsv", "\n".join(rows) + "\n")
    return allowed, removed


def print_counts(cells, allowed, removed):
    counts = {}
    for name in removed:
        for reason in cells[name]["reasons"]:
            key = reason_key(reason)
            counts[key] = counts.get(key, 0) + 1
    print(f"cells in kit       {len(cells)}")
    for key in ["SRAM flavour is not used", "below unit drive", "hold buffer",
                "stack of four or more", "SLVT sequential or clock"]:
        print(f"  removed, {key:28s} {counts.get(key, 0)}")
    print(f"removed            {len(removed)} (a cell may meet several reasons)")
    print(f"allowed            {len(allowed)}")
    kept = [name for name in allowed if cells[name]["kind"] in ("physical", "tie")]
    print(f"  kept physical and tie cells (fill, decap, tap, tie; no drive rule) {len(kept)}")
    for flavour in ["LVT", "RVT", "SLVT"]:
        by_kind = {}
        for name in allowed:
            if cells[name]["flavour"] == flavour:
                kind = cells[name]["kind"]
                by_kind[kind] = by_kind.get(kind, 0) + 1
        summary = ", ".join(f"{kind} {by_kind[kind]}" for kind in sorted(by_kind))
        print(f"  allowed {flavour:5s} {summary}")


def stack_report(paths):
    for path in paths:
        for name, subcircuit in read_cdl(Path(path)).items():
            pull_down, pull_up = stack_depth(subcircuit)
            verdict = "barred" if max(pull_down, pull_up) > MAX_STACK else "ok"
            print(f"{name} pull_down {pull_down} pull_up {pull_up} {verdict}")


def main():
    parser = argparse.ArgumentParser(description="Build the allowed ASAP7 cell list from the installed kit.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--out", default="build/cells")
    parser.add_argument("--stack-report", nargs="+", metavar="CDL",
                        help="print the stack depths of the subcircuits in these files and stop")
    args = parser.parse_args()

    try:
        if args.stack_report:
            stack_report(args.stack_report)
            return 0
        platform = Path(args.platform)
        pdk = Path(args.pdk)
        if not platform.is_dir() or not pdk.is_dir():
            raise KitError(f"kit not found (platform {platform}, PDK {pdk})")
        cells = classify(platform, pdk)
        allowed, removed = write_outputs(cells, Path(args.out))
        print_counts(cells, allowed, removed)
    except (KitError, OSError) as error:
        print(f"cell_list: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
