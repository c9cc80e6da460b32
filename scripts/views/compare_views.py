#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{')
TEMPLATE = re.compile(r'^\s*lu_table_template\((\w+)\)\s*\{')
INDEX = re.compile(r'^\s*(index_[12])\("([^"]*)"\)')
TABLE = re.compile(r'^\s*(\w+)\((\w+)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]*)"?\s*;')
NUMBERS = re.compile(r'-?[0-9.]+(?:[eE][-+]?[0-9]+)?')

TABLE_NAMES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition"}


def read_view(path):
    templates = {}
    arcs = {}
    lines = open(path).read().splitlines()
    template = pin = None
    arc = {}
    count = defaultdict(int)
    row = 0
    while row < len(lines):
        line = lines[row]
        row += 1
        match = TEMPLATE.match(line)
        if match:
            template = templates.setdefault(match.group(1), {})
            continue
        match = INDEX.match(line)
        if match and template is not None and pin is None:
            template[match.group(1)] = [float(value) for value in NUMBERS.findall(match.group(2))]
            continue
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            continue
        if line.strip().startswith("timing()"):
            arc = {}
            continue
        match = ATTRIBUTE.match(line)
        if match:
            arc[match.group(1)] = match.group(2)
            continue
        match = TABLE.match(line)
        if match and match.group(1) in TABLE_NAMES and pin is not None:
            # The table runs to its closing brace, values split over lines.
            text = []
            while "}" not in lines[row]:
                text.append(lines[row])
                row += 1
            body = " ".join(text)
            values = [float(value) for value in NUMBERS.findall(body.split("values", 1)[1])]
            axes = templates.get(match.group(2), {})
            own = {name: [float(value) for value in NUMBERS.findall(found)]
                   for name, found in re.findall(r'(index_[12])\("([^"]*)"\)', body)}
            axes = {**axes, **own}
            # The early clock-to-output arcs are the ones with an sdf_cond.
            kind = arc.get("timing_type", "")
            side = "early" if arc.get("sdf_cond") else "late" if kind == "rising_edge" else "-"
            key = (pin, arc.get("related_pin", ""), kind, side, match.group(1))
            count[key] += 1
            arcs[key if count[key] == 1 else key + (count[key],)] = (axes, values)
    return arcs


def interpolate(axis, value):
    if len(axis) < 2:
        return 0, 0, 0.0
    place = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return place, place + 1, (value - axis[place]) / (axis[place + 1] - axis[place])


def lookup(axes, values, first, second):
    first_axis = axes.get("index_1", [])
    second_axis = axes.get("index_2", [])
    if not first_axis:
        return values[0]
    columns = max(len(second_axis), 1)
    low, high, weight = interpolate(first_axis, first)
    if not second_axis:
        return values[low] + weight * (values[high] - values[low])
    left, right, share = interpolate(second_axis, second)

    def at(line, column):
        return values[line * columns + column]
    near = at(low, left) + share * (at(low, right) - at(low, left))
    far = at(high, left) + share * (at(high, right) - at(high, left))
    return near + weight * (far - near)


def group_of(pin):
    return pin.split("[", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Compares two Liberty views of one block table by table, "
                                                 "in the tables' own values and at one point of the check.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--clock-slew", type=float, default=25.0)
    parser.add_argument("--input-slew", type=float, default=20.0)
    parser.add_argument("--load", type=float, default=10.0)
    parser.add_argument("--floor", type=float, default=0.005, help="smallest change counted (ps)")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    old = read_view(args.old)
    new = read_view(args.new)
    if not old or not new:
        print("compare_views: no tables read", file=sys.stderr)
        return 2
    only = sorted(set(old) ^ set(new))
    if only:
        for key in only:
            print(f"only in {'the old' if key in old else 'the new'} view: {' '.join(map(str, key))}")
        return 1

    changes = []
    for key in sorted(old):
        (old_axes, old_values), (new_axes, new_values) = old[key], new[key]
        if old_axes != new_axes or len(old_values) != len(new_values):
            print(f"axes differ: {' '.join(map(str, key))}")
            return 1
        table = max(abs(b - a) for a, b in zip(old_values, new_values))
        second = args.input_slew if key[4].endswith("constraint") else args.load
        point = lookup(new_axes, new_values, args.clock_slew, second) - lookup(old_axes, old_values, args.clock_slew, second)
        changes.append((key, table, point))

    summary = defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
    for (pin, related, kind, side, name), table, point in changes:
        line = summary[(kind, side, name)]
        line[0] += 1
        if table >= args.floor:
            line[1] += 1
        if abs(point) >= 1.0:
            line[2] += 1
        line[3] = max(line[3], table)
        line[4] = min(line[4], point)
        line[5] = max(line[5], point)
    print(f"{'arc':<19} {'side':<5} {'table':<16} {'tables':>6} {'moved':>6} {'1 ps at point':>13} "
          f"{'most in table':>14} {'at point, least':>16} {'most':>8}")
    for (kind, side, name), (total, moved, over, table, least, most) in sorted(summary.items()):
        print(f"{kind:<19} {side:<5} {name:<16} {total:>6} {moved:>6} {over:>13} {table:>14.2f} {least:>+16.2f} {most:>+8.2f}")

    pins = defaultdict(set)
    for (pin, related, kind, side, name), table, point in changes:
        if table >= args.floor:
            pins[group_of(pin)].add(pin)
    print("ports with a moved table: " + ", ".join(f"{group} {len(found)}" for group, found in sorted(pins.items())))

    print(f"largest moves at the point (clock slew {args.clock_slew:g} ps, input slew {args.input_slew:g} ps, load {args.load:g} fF):")
    for (pin, related, kind, side, name), table, point in sorted(changes, key=lambda item: -abs(item[2]))[:args.worst]:
        print(f"  {pin:<22} {kind:<13} {name:<16} {point:+8.2f} ps (table {table:.2f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
