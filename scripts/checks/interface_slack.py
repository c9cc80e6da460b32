#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from flat_timing import INTERFACES, Unreadable, read_session, shown

# Line kinds of sign-off's endpoint table. Only slack and worst are read.
KNOWN_KINDS = {"call", "cell", "cell_arc", "clock", "loaded", "macro_pin", "nearest", "port", "reference",
               "register", "sdc", "sink", "width"}
CHECKS = {"setup": "setup", "output setup": "setup", "hold": "hold", "output hold": "hold"}


class Unsorted(Exception):
    pass


def matcher(patterns):
    expressions = [re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")
                   for pattern in patterns]
    return lambda name: any(expression.match(name) for expression in expressions)


# SORTING
# The same order as the flat session's: port paths, then paths into a tile,
# out of a tile and between the top's registers.

class Sorter:
    def __init__(self, args):
        self.core = matcher(args.core_ports.split())
        self.west = matcher(args.west_ports.split())
        self.blocks = set(args.blocks.split())
        self.crossing_inputs = matcher(args.crossing_inputs.split())
        self.crossing_outputs = matcher(args.crossing_outputs.split())

    def port(self, name, core, west):
        if self.core(name):
            return core
        if self.west(name):
            return west
        raise Unsorted(f"port {name}")

    def block_pin(self, name):
        parts = name.split("/")
        if len(parts) == 2 and parts[0] in self.blocks:
            return parts[1]
        return None

    def interface(self, start, end):
        if "/" not in start:
            return self.port(start, "core_in", "west_in")
        if "/" not in end:
            return self.port(end, "core_out", "west_out")
        pin = self.block_pin(end)
        if pin is not None:
            return "crossbar_in" if self.crossing_inputs(pin) else "links_in"
        pin = self.block_pin(start)
        if pin is not None:
            return "crossbar_out" if self.crossing_outputs(pin) else "links_out"
        if start.split("/")[0] in self.blocks or end.split("/")[0] in self.blocks:
            raise Unsorted(f"path {start} to {end} reaches inside a tile")
        return "registers"


# SIGN-OFF'S FIGURES

def item_figures(path, mode, corner):
    try:
        report = json.load(open(path))
        items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no slack items ({type(error).__name__}: {error})")
    figures = {}
    for name in ("setup", "hold", "output_setup", "output_hold"):
        key = f"{name}/{mode}/{corner}"
        found = re.match(r"(-?[0-9.]+) ns", items.get(key, ""))
        if not found:
            raise Unreadable(f"{path}: no figure for {key}")
        figures[name] = float(found.group(1)) * 1000
    return figures


def read_signoff(path, sorter):
    worst = {}
    stated = {}
    by_item = {}
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        kind = fields[0]
        if ended:
            raise Unreadable(f"{path}: '{line}' after the end")
        if kind == "end" and len(fields) == 1:
            ended = True
        elif kind == "slack" and len(fields) == 7 and fields[2] in CHECKS:
            try:
                slack = float(fields[4]) * 1000
            except ValueError:
                raise Unreadable(f"{path}: '{line}' has no number where one belongs")
            end, start = fields[5], fields[6]
            check = CHECKS[fields[2]]
            try:
                name = sorter.interface(start, end)
            except Unsorted as error:
                raise Unreadable(f"{path}: fits no interface: {error}")
            key = (check, name)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, start, end)
            # The report's items part the ends by kind: a port ends an output item, whatever the
            # table calls its check (an output under set_max_delay is a plain setup there).
            item = check if "/" in end else f"output_{check}"
            by_item[item] = min(by_item.get(item, slack), slack)
        elif kind == "worst" and len(fields) == 3 and fields[1] in ("max", "min"):
            stated[fields[1]] = float(fields[2]) * 1000
        elif kind not in KNOWN_KINDS:
            raise Unreadable(f"{path}: unparsed line '{line[:120]}'")
    if not ended:
        raise Unreadable(f"{path}: the table ended before its last line")
    for delay, check in (("max", "setup"), ("min", "hold")):
        own = [slack for (kind, _), (slack, _, _) in worst.items() if kind == check]
        if delay not in stated or not own or abs(min(own) - stated[delay]) > 0.05:
            raise Unreadable(f"{path}: the worst {check} of its endpoints is not the one it states")
    return worst, by_item


# TABLE

def table(session, flat, signoff):
    print(f"{session.mode} {session.corner}, worst slack by interface (ps):")
    print(f"{'':26}{'flat setup':>12}{'sign-off':>10}{'flat hold':>12}{'sign-off':>10}")
    for name, label in INTERFACES:
        cells = []
        for check in ("setup", "hold"):
            cells.append(f"{shown(flat[(check, name)][0]):>12}")
            cells.append(f"{shown(signoff.get((check, name), (None,))[0]):>10}")
        print(f"  {label:24}" + "".join(cells))
    for check in ("setup", "hold"):
        for name, label in INTERFACES:
            slack, path = flat[(check, name)]
            if slack is not None and slack < 0:
                print(f"  flat {check} of {label}: {path}")
            if (check, name) in signoff and signoff[(check, name)][0] < 0:
                _, start, end = signoff[(check, name)]
                print(f"  sign-off {check} of {label}: {start} {end}")


def main():
    parser = argparse.ArgumentParser(description="The flat check's worst slack by interface beside sign-off's.")
    parser.add_argument("reports", nargs="+", help="flat session reports, one for each mode and corner")
    parser.add_argument("--signoff", required=True, help="a sign-off run's output folder, with timing/ and report.json")
    parser.add_argument("--core-ports", required=True)
    parser.add_argument("--west-ports", required=True)
    parser.add_argument("--blocks", required=True)
    parser.add_argument("--crossing-inputs", required=True)
    parser.add_argument("--crossing-outputs", required=True)
    args = parser.parse_args()

    sorter = Sorter(args)
    try:
        sessions = [read_session(path) for path in args.reports]
        rows = []
        for session in sessions:
            folder = os.path.join(args.signoff, "timing", session.mode, session.corner)
            signoff, by_item = read_signoff(os.path.join(folder, "sta.tsv"), sorter)
            figures = item_figures(os.path.join(args.signoff, "report.json"), session.mode, session.corner)
            for name, figure in figures.items():
                if name not in by_item or abs(by_item[name] - figure) > 0.05:
                    raise Unreadable(f"{folder}: {name} differs from the report's {figure:.2f} ps")
            rows.append((session, {key: session.interfaces[key] for key in session.interfaces}, signoff))
    except Unreadable as error:
        print(f"INTERFACE SLACK ERROR: {error}")
        return 2

    print(f"sign-off run: {args.signoff}")
    for session, flat, signoff in rows:
        table(session, flat, signoff)
    print("note: sign-off gives the worst path of each endpoint, so an interface shows only at endpoints "
          "where it is the worst; '-' is no such endpoint, or for the tiles' inside no view of it")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"INTERFACE SLACK ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
