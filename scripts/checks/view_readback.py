#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


class Unreadable(Exception):
    pass


# WRAPPER
def write_wrapper(netlist, top, path):
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise Unreadable(f"{netlist}: no module {top}")
    ports = [port.strip() for port in header.group(1).split(",") if port.strip()]
    body = text[header.end():text.index("endmodule", header.end())]
    declared = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*(\w+)\s*;", body, re.M):
        declared[name] = (direction, width)
    missing = [port for port in ports if port not in declared]
    if missing:
        raise Unreadable(f"{netlist}: ports without a declaration: {' '.join(missing)}")
    lines = [f"module {top}_wrapper ({', '.join(ports)});"]
    for port in ports:
        direction, width = declared[port]
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
    lines.append(f"  {top} u_view ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrapper {path}: {len(ports)} ports")


# TABLES
def read_table(path):
    table = {"ports": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "end" and len(words) == 1:
                ended = True
            elif words[0] in ("side", "corner") and len(words) == 2:
                table[words[0]] = words[1]
            elif words[0] == "period" and len(words) == 2:
                table["period"] = number_of(words[1], path, number)
            elif words[0] in ("input", "output") and len(words) == 5 and words[2] in ("rise", "fall"):
                late, early = (None if word == "none" else number_of(word, path, number) for word in words[3:])
                table["ports"][(words[1], words[2])] = (words[0], late, early)
            elif words[0] == "insertion" and words[1:] == ["none"]:
                table["insertion"] = None
            elif words[0] == "insertion" and len(words) == 3:
                table["insertion"] = tuple(number_of(word, path, number) for word in words[1:])
            else:
                raise Unreadable(f"{path}:{number}: unread line: {line.strip()}")
    if not ended:
        raise Unreadable(f"{path}: no end line, the session stopped early")
    for key in ("side", "corner", "period", "insertion"):
        if key not in table:
            raise Unreadable(f"{path}: no {key} line")
    if not table["ports"]:
        raise Unreadable(f"{path}: no ports")
    return table


def number_of(word, path, number):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{path}:{number}: not a number: {word}")


def group_of(port, groups):
    base = port.split("[")[0]
    for name, patterns in groups:
        if any(fnmatch.fnmatchcase(port, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return base


# COMPARISON
def compare(netlist, view, tolerance, groups):
    if netlist["corner"] != view["corner"]:
        raise Unreadable(f"corners differ: netlist {netlist['corner']}, view {view['corner']}")
    if netlist["period"] != view["period"]:
        raise Unreadable(f"periods differ: netlist {netlist['period']}, view {view['period']}")
    if set(netlist["ports"]) != set(view["ports"]):
        only = sorted(set(netlist["ports"]) ^ set(view["ports"]))
        raise Unreadable(f"port lists differ: {' '.join(f'{port}/{edge}' for port, edge in only[:8])}")

    rows = {}
    for (port, edge), (direction, late, early) in sorted(netlist["ports"].items()):
        seen_direction, view_late, view_early = view["ports"][(port, edge)]
        if seen_direction != direction:
            raise Unreadable(f"{port}: {direction} in the netlist, {seen_direction} in the view")
        key = (direction, group_of(port, groups))
        row = rows.setdefault(key, {"ports": set(), "late": None, "early": None, "missing": []})
        row["ports"].add(port)
        for kind, ours, theirs in (("late", late, view_late), ("early", early, view_early)):
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                row["missing"].append(f"{port}/{edge}/{kind}")
                continue
            difference = theirs - ours
            if row[kind] is None or abs(difference) > abs(row[kind][0]):
                row[kind] = (difference, port, edge, ours, theirs)

    misses = []
    names = {"input": ("setup", "hold"), "output": ("clock to output late", "clock to output early")}
    print(f"view against netlist at {netlist['corner']}, tolerance {tolerance:.1f} ps (view minus netlist, worst port)")
    for (direction, group), row in sorted(rows.items()):
        parts = []
        verdict = "ok"
        for kind, label in zip(("late", "early"), names[direction]):
            worst = row[kind]
            if worst is None:
                parts.append(f"{label} none")
                continue
            difference, port, edge, ours, theirs = worst
            parts.append(f"{label} {difference:+.2f} ps ({port} {edge}: {ours:.2f} / {theirs:.2f})")
            if abs(difference) > tolerance:
                verdict = "miss"
        if row["missing"]:
            verdict = "miss"
            parts.append(f"constrained on one side only: {' '.join(row['missing'][:4])}")
        if verdict == "miss":
            misses.append(f"{direction}-{group}")
        print(f"{verdict:4} {direction:6} {group:18} {len(row['ports']):4} ports  " + ", ".join(parts))

    ours, theirs = netlist["insertion"], view["insertion"]
    if ours is None or theirs is None:
        raise Unreadable("no clock insertion delay in " + ("the netlist" if ours is None else "the view"))
    early, late = theirs[0] - ours[0], theirs[1] - ours[1]
    verdict = "ok" if max(abs(early), abs(late)) <= tolerance else "miss"
    if verdict == "miss":
        misses.append("insertion")
    print(f"{verdict:4} clock  insertion          earliest {ours[0]:.2f} / {theirs[0]:.2f} ({early:+.2f}), "
          f"latest {ours[1]:.2f} / {theirs[1]:.2f} ({late:+.2f}) ps")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Compares a block's timing view with its netlist and parasitics.")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a module that holds the view as one instance")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare the two sessions' tables")
    check.add_argument("--netlist", required=True, help="table of the netlist session")
    check.add_argument("--view", required=True, help="table of the view session")
    check.add_argument("--tolerance", type=float, required=True, help="ps")
    check.add_argument("--name", default="view-readback", help="prefix of the miss keys")
    check.add_argument("--group", action="append", default=[],
                       help="NAME=PATTERN[,PATTERN...], ports printed as one line")
    args = parser.parse_args()

    if args.command == "wrapper":
        try:
            write_wrapper(args.netlist, args.top, args.out)
        except (OSError, Unreadable, ValueError) as error:
            print(f"VIEW READBACK ERROR: {error}")
            return 2
        return 0

    groups = []
    for entry in args.group:
        name, _, patterns = entry.partition("=")
        if not name or not patterns:
            parser.error(f"--group {entry}: want NAME=PATTERN")
        groups.append((name, patterns.split(",")))
    try:
        netlist = read_table(args.netlist)
        view = read_table(args.view)
        if netlist["side"] != "netlist" or view["side"] != "view":
            raise Unreadable("the tables are not one netlist session and one view session")
        misses = compare(netlist, view, args.tolerance, groups)
    except (OSError, Unreadable) as error:
        print(f"VIEW READBACK ERROR: {error}")
        return 2
    corner = netlist["corner"]
    if misses:
        for miss in misses:
            print(f"MISS {args.name}-{corner}-{miss}")
        print(f"VIEW READBACK FAIL at {corner}: {len(misses)} of the lines above over {args.tolerance:.1f} ps")
        return 1
    print(f"VIEW READBACK PASS at {corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
