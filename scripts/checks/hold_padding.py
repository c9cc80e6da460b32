#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


class Unreadable(Exception):
    pass


KINDS = ("tile", "register", "logic")


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    corner = None
    ports = None
    chains = {}
    ended = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if ended:
            raise Unreadable(f"{path}: '{line}' after the end")
        if words[0] == "end" and len(words) == 1:
            ended = True
        elif words[0] == "corner" and len(words) == 2:
            corner = words[1]
        elif words[0] == "ports" and len(words) == 2 and words[1].isdigit():
            ports = int(words[1])
        elif words[0] == "chain" and len(words) >= 5 and words[4].isdigit() \
                and len(words) == 5 + 3 * int(words[4]):
            port, kind, pin = words[1:4]
            if kind not in KINDS:
                raise Unreadable(f"{path}: {port} ends at {pin}, a pin of no known kind")
            steps = []
            for index in range(5, len(words), 3):
                name, cell, delay = words[index:index + 3]
                try:
                    steps.append((name, cell, float(delay)))
                except ValueError:
                    raise Unreadable(f"{path}: '{line}' has no number where one belongs")
            chains[(port, pin)] = (kind, steps)
        else:
            raise Unreadable(f"{path}: unparsed line '{line}'")
    if not ended:
        raise Unreadable(f"{path}: the session ended before its report did")
    if corner is None or not ports:
        raise Unreadable(f"{path}: no corner, or no port matched")
    if len({port for port, _ in chains}) != ports:
        raise Unreadable(f"{path}: {ports} ports, but chains from {len({port for port, _ in chains})}")
    return corner, chains


def group_of(port):
    return re.sub(r"\[[0-9]+\]$", "", re.sub(r"^core[0-9]+_", "core_", port))


def core_of(port):
    found = re.match(r"core([0-9]+)_", port)
    return f"core{found.group(1)}" if found else "other"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers between the top's core inputs and their first pins.")
    parser.add_argument("reports", nargs="+", help="chain reports, one for each corner")
    parser.add_argument("--hold-names", default="hold*", help="instance names of hold buffers")
    args = parser.parse_args()

    try:
        corners = dict(read_chains(path) for path in args.reports)
        shapes = {corner: {key: (kind, [step[0] for step in steps]) for key, (kind, steps) in chains.items()}
                  for corner, chains in corners.items()}
        first = next(iter(shapes.values()))
        if any(shape != first for shape in shapes.values()):
            raise Unreadable("the corners' reports trace different chains")
    except Unreadable as error:
        print(f"HOLD PADDING ERROR: {error}")
        return 2

    names = sorted(corners)
    chains = corners[names[0]]
    held = lambda name: fnmatch.fnmatchcase(name, args.hold_names)
    delays = {corner: {step[0]: step[2] for _, steps in corners[corner].values() for step in steps} for corner in names}

    # Each buffer counts once, though it may drive more than one end.
    groups = {}
    for (port, pin), (kind, steps) in chains.items():
        entry = groups.setdefault(group_of(port), {"ports": set(), "ends": 0, "kinds": {}, "hold": set(),
                                                   "other": set(), "per_end": []})
        entry["ports"].add(port)
        entry["ends"] += 1
        entry["kinds"][kind] = entry["kinds"].get(kind, 0) + 1
        buffers = [step[0] for step in steps if held(step[0])]
        entry["hold"].update(buffers)
        entry["other"].update(step[0] for step in steps if not held(step[0]))
        entry["per_end"].append(buffers)

    every_hold = set().union(*(entry["hold"] for entry in groups.values()))
    every_other = set().union(*(entry["other"] for entry in groups.values()))
    print(f"hold buffers ({args.hold_names}) between {sum(len(entry['ports']) for entry in groups.values())} "
          f"core inputs and their first pins: {len(every_hold)}")
    print(f"other buffers and inverters on the same nets: {len(every_other)}")
    delay_heads = "".join(f"{'delay ' + corner:>12}" for corner in names)
    print(f"{'input':20}{'ports':>7}{'ends':>7}{'hold buffers':>14}{'per end':>10}{delay_heads}   ends at")
    for group in sorted(groups):
        entry = groups[group]
        counts = [len(buffers) for buffers in entry["per_end"]]
        spread = f"{min(counts)}-{max(counts)}" if min(counts) != max(counts) else f"{counts[0]}"
        sums = "".join(f"{sum(delays[corner][name] for name in entry['hold']):>12.1f}" for corner in names)
        kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(entry["kinds"].items()))
        print(f"{group:20}{len(entry['ports']):>7}{entry['ends']:>7}{len(entry['hold']):>14}{spread:>10}{sums}   {kinds}")
    sums = "".join(f"{sum(delays[corner][name] for name in every_hold):>12.1f}" for corner in names)
    print(f"{'all':20}{'':>7}{'':>7}{len(every_hold):>14}{'':>10}{sums}")

    cores = {}
    for (port, _), (_, steps) in chains.items():
        cores.setdefault(core_of(port), set()).update(step[0] for step in steps if held(step[0]))
    print("hold buffers by core: " + ", ".join(f"{core} {len(buffers)}" for core, buffers in sorted(cores.items())))
    most = max(chains.items(), key=lambda item: sum(1 for step in item[1][1] if held(step[0])))
    (port, pin), (_, steps) = most
    print(f"longest padding: {port} to {pin}, {sum(1 for step in steps if held(step[0]))} hold buffers, "
          + ", ".join(f"{sum(step[2] for step in corners[corner][(port, pin)][1] if held(step[0])):.1f} ps at {corner}"
                      for corner in names))
    print("delays (ps) are the buffers' own cell delays, early at FF and late at SS, without their wires")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"HOLD PADDING ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
