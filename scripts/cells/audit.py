#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.25
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar", "integer", "logic"}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;:#.=+\-*/&|^~!<>?@])
""", re.S | re.X)


class ParseError(Exception):
    pass


# NETLIST READER

def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute", "directive"):
            if kind == "escaped":
                kind = "name"
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def statements(path):
    current = []
    for kind, value, line in tokens(Path(path).read_text(), path):
        if value == "endmodule" and kind == "name":
            if current:
                raise ParseError(f"{path}:{line}: statement not closed before endmodule")
            yield [(kind, value, line)]
            continue
        current.append((kind, value, line))
        if value == ";":
            yield current
            current = []
    if current:
        raise ParseError(f"{path}:{current[0][2]}: text after the last statement")


def read_netlist(path):
    """Return {module: {cell type: count}} for a structural Verilog netlist."""
    modules = {}
    module = None
    for statement in statements(path):
        kind, word, line = statement[0]
        if word == "module":
            if module is not None:
                raise ParseError(f"{path}:{line}: module inside module {module}")
            if len(statement) < 2 or statement[1][0] != "name":
                raise ParseError(f"{path}:{line}: module without a name")
            module = statement[1][1]
            modules[module] = {}
        elif word == "endmodule":
            if module is None:
                raise ParseError(f"{path}:{line}: endmodule without module")
            module = None
        elif module is None:
            raise ParseError(f"{path}:{line}: {word!r} outside a module")
        elif word in DECLARATIONS:
            continue
        elif kind == "name":
            cell_type = word
            index = 1
            if index < len(statement) and statement[index][1] == "#":
                index = skip_group(statement, index + 1, path)
            if index >= len(statement) or statement[index][0] != "name":
                raise ParseError(f"{path}:{line}: cannot read the statement starting {word!r}")
            index += 1
            if index < len(statement) and statement[index][1] == "[":
                index = skip_group(statement, index, path)
            if index >= len(statement) or statement[index][1] != "(":
                raise ParseError(f"{path}:{line}: instance of {cell_type} without connections")
            index = skip_group(statement, index, path)
            if statement[index][1] != ";":
                raise ParseError(f"{path}:{line}: one instance per statement is expected ({cell_type})")
            modules[module][cell_type] = modules[module].get(cell_type, 0) + 1
        else:
            raise ParseError(f"{path}:{line}: cannot read the statement starting {word!r}")
    if module is not None:
        raise ParseError(f"{path}: module {module} has no endmodule")
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules


def skip_group(statement, index, path):
    pairs = {"(": ")", "[": "]", "{": "}"}
    opening = statement[index][1]
    if opening not in pairs:
        raise ParseError(f"{path}:{statement[index][2]}: expected a bracket, found {opening!r}")
    depth = 0
    while index < len(statement):
        value = statement[index][1]
        if value in pairs:
            depth += 1
        elif value in pairs.values():
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ParseError(f"{path}:{statement[-1][2]}: bracket not closed")


# COUNTING

def flatten(modules, top, stops, path):
    counts = {}
    blocks = {}

    def walk(name, factor, trail):
        if name in trail:
            raise ParseError(f"{path}: module {name} instantiates itself")
        for cell_type, count in modules[name].items():
            if cell_type in modules and cell_type not in stops:
                walk(cell_type, factor * count, trail | {name})
            elif cell_type in stops:
                blocks[cell_type] = blocks.get(cell_type, 0) + factor * count
            else:
                counts[cell_type] = counts.get(cell_type, 0) + factor * count

    walk(top, 1, frozenset())
    return counts, blocks


def find_top(modules, wanted, path):
    if wanted:
        if wanted not in modules:
            raise ParseError(f"{path}: no module {wanted}")
        return wanted
    used = {cell_type for cells in modules.values() for cell_type in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError(f"{path}: cannot tell the top module among {sorted(tops)}; give it after a colon")
    return tops[0]


def read_cells(cell_dir):
    allowed = set()
    for line in (cell_dir / "allowed.txt").read_text().splitlines():
        if line.strip():
            allowed.add(line.strip())
    table = {}
    lines = (cell_dir / "cells.tsv").read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = dict(zip(header, line.split("\t")))
        if len(fields) != len(header):
            raise ParseError(f"{cell_dir / 'cells.tsv'}: short line {line!r}")
        table[fields["cell"]] = fields
    if not allowed or not table:
        raise ParseError(f"{cell_dir}: empty cell list")
    return allowed, table


def audit_level(level, path, top, allowed, table, macros, stops):
    modules = read_netlist(path)
    top = find_top(modules, top, path)
    counts, blocks = flatten(modules, top, stops, path)

    off_list = {}
    macro_count = 0
    combinational = 0
    slvt = 0
    total = 0
    area = 0.0
    by_kind = {}
    buffers = 0
    for cell_type, count in sorted(counts.items()):
        if any(fnmatch.fnmatchcase(cell_type, pattern) for pattern in macros):
            macro_count += count
            continue
        total += count
        if cell_type not in allowed:
            off_list[cell_type] = count
        info = table.get(cell_type)
        if not info:
            continue
        area += count * float(info["area_um2"])
        by_kind[info["kind"]] = by_kind.get(info["kind"], 0) + count
        if info["kind"] == "comb":
            combinational += count
            if info["flavour"] == "SLVT":
                slvt += count
            if cell_type.startswith(("BUF", "INV", "HB")):
                buffers += count

    share = slvt / combinational if combinational else 0.0
    off_total = sum(off_list.values())
    passed = off_total == 0 and share <= SLVT_LIMIT and total > 0

    print(f"level {level} ({top} in {path})")
    print(f"  standard cells       {total}")
    print(f"  area                 {area:.1f} um2")
    print(f"  flops                {by_kind.get('flop', 0)}")
    print(f"  latches              {by_kind.get('latch', 0)}")
    print(f"  clock cells          {by_kind.get('clock', 0)}")
    print(f"  buffers, inverters   {buffers}")
    print(f"  macros               {macro_count}")
    for block, count in sorted(blocks.items()):
        print(f"  hardened {block:12s} {count}")
    print(f"  off-list instances   {off_total}")
    for cell_type, count in sorted(off_list.items(), key=lambda item: -item[1]):
        reason = "not in the kit" if cell_type not in table else "removed from the list"
        print(f"    {cell_type:32s} {count:8d}  {reason}")
    print(f"  combinational        {combinational}")
    print(f"  SLVT combinational   {slvt} ({100 * share:.1f}%, limit {100 * SLVT_LIMIT:.0f}%)")
    if total == 0:
        print("  no standard cell found")
    print(f"  {'pass' if passed else 'FAIL'}")
    return passed, off_total, share, slvt, combinational, blocks


def main():
    parser = argparse.ArgumentParser(description="Count off-list cells and the SLVT share in netlists.")
    parser.add_argument("--cells", default="build/cells", help="folder written by cell_list.py")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=NETLIST[:TOP]",
                        help="a level and its netlist; the top defaults to NAME")
    parser.add_argument("--macro", action="append", default=[], metavar="PATTERN",
                        help="cell types that are macros, not standard cells")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE",
                        help="hardened blocks, audited at their own level")
    args = parser.parse_args()

    results = []
    try:
        allowed, table = read_cells(Path(args.cells))
        levels = []
        for item in args.level:
            if "=" not in item:
                raise ParseError(f"--level {item}: expected NAME=NETLIST")
            name, target = item.split("=", 1)
            top = name
            if ":" in target:
                target, top = target.rsplit(":", 1)
            levels.append((name, target, top))
        stops = {name for name, _target, _top in levels} | set(args.block)
        for name, target, top in levels:
            results.append((name,) + audit_level(name, target, top, allowed, table, args.macro, stops - {top}))
    except (ParseError, OSError, KeyError, UnicodeDecodeError) as error:
        print(f"audit: {error}", file=sys.stderr)
        print("AUDIT FAIL (input not read)")
        return 2

    # BLOCK
    # A level that holds audited hardened blocks is also counted with them.
    counted = {name: (slvt, comb) for name, _ok, _off, _share, slvt, comb, _blocks in results}
    for name, _ok, _off, _share, slvt, comb, blocks in results:
        inside = {block: count for block, count in blocks.items() if block in counted}
        if not inside:
            continue
        slvt += sum(count * counted[block][0] for block, count in inside.items())
        comb += sum(count * counted[block][1] for block, count in inside.items())
        parts = " and ".join(f"{count} x {block}" for block, count in sorted(inside.items()))
        print(f"block {name} with {parts}: SLVT combinational {slvt} of {comb} ({100 * slvt / comb if comb else 0.0:.1f}%)")

    figures = ", ".join(f"{name}: {off} off-list, SLVT {100 * share:.1f}%" for name, _ok, off, share, *_rest in results)
    if all(ok for _name, ok, *_rest in results):
        print(f"AUDIT PASS ({figures})")
        return 0
    print(f"AUDIT FAIL ({figures})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
