#!/usr/bin/env python3
import argparse
import sys


class Unreadable(Exception):
    pass


# Report order, the key in the session report and the name in the tables.
INTERFACES = [
    ("core_in", "core inputs"),
    ("core_out", "core outputs"),
    ("crossbar_in", "crossbar into tiles"),
    ("crossbar_out", "crossbar out of tiles"),
    ("links_in", "other links into tiles"),
    ("links_out", "other links out of tiles"),
    ("west_in", "west and other inputs"),
    ("west_out", "west and other outputs"),
    ("registers", "top registers"),
    ("inside", "inside the tiles"),
]


# SESSION REPORT

class Session:
    def __init__(self, path):
        self.path = path
        self.mode = ""
        self.corner = ""
        self.top_parasitics = ""
        self.parasitics_files = []
        self.slack = {}
        self.total = {}
        self.paths = {}
        self.crossings = {}
        self.interfaces = {}
        self.unclassified = []
        self.cases = []
        self.seconds = None


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: '{line}' has no number where one belongs")


def read_session(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    session = Session(path)
    ended = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if ended:
            raise Unreadable(f"{path}: '{line}' after the end")
        if key == "end" and len(words) == 1:
            ended = True
        elif key in ("mode", "corner") and len(words) == 2:
            setattr(session, key, words[1])
        elif key == "top_parasitics" and len(words) == 3:
            session.top_parasitics = words[1]
            session.parasitics_files.append(f"top {words[1]} {words[2]}")
        elif key == "block_parasitics" and len(words) == 2:
            session.parasitics_files.append(f"blocks {words[1]}")
        elif key == "case" and len(words) == 5:
            block, pins = words[1], words[2]
            loads, held = int(number(words[3], path, line)), int(number(words[4], path, line))
            if held != loads or (pins == "SE" and loads == 0):
                session.cases.append(f"{block}: {held} of {loads} {pins} pins held")
        elif key in ("setup_wns", "hold_wns") and len(words) == 2:
            check = key.split("_")[0]
            session.slack[check] = None if words[1] == "none" else number(words[1], path, line)
        elif key in ("setup_tns", "hold_tns") and len(words) == 2:
            session.total[key.split("_")[0]] = number(words[1], path, line)
        elif key in ("setup_path", "hold_path") and len(words) == 3:
            session.paths[key.split("_")[0]] = (words[1], words[2])
        elif key == "crossing" and len(words) == 5:
            check, launch, capture, slack = words[1:]
            if check not in ("setup", "hold"):
                raise Unreadable(f"{path}: unknown check in '{line}'")
            session.crossings[(check, launch, capture)] = None if slack == "none" else number(slack, path, line)
        elif key == "interface" and (len(words) == 4 and words[3] == "none" or len(words) == 6):
            check, name = words[1:3]
            if check not in ("setup", "hold") or name not in dict(INTERFACES):
                raise Unreadable(f"{path}: unknown check or interface in '{line}'")
            if (check, name) in session.interfaces:
                raise Unreadable(f"{path}: '{line}' repeats an interface")
            slack = None if words[3] == "none" else number(words[3], path, line)
            session.interfaces[(check, name)] = (slack, " ".join(words[4:]))
        elif key == "unclassified" and len(words) >= 3:
            session.unclassified.append(" ".join(words[1:]))
        elif key == "seconds" and len(words) == 2:
            session.seconds = number(words[1], path, line)
        else:
            raise Unreadable(f"{path}: unparsed line '{line}'")
    if not ended:
        raise Unreadable(f"{path}: the session ended before its report did")
    if not session.mode or not session.corner or not session.top_parasitics:
        raise Unreadable(f"{path}: no mode, corner or top parasitics")
    if set(session.slack) != {"setup", "hold"}:
        raise Unreadable(f"{path}: setup or hold slack missing")
    missing = [f"{check} {name}" for name, _ in INTERFACES for check in ("setup", "hold")
               if (check, name) not in session.interfaces]
    if missing:
        raise Unreadable(f"{path}: no figure for the interfaces " + ", ".join(missing))
    if session.unclassified:
        raise Unreadable(f"{path}: fits no interface: " + "; ".join(session.unclassified))
    if session.cases:
        raise Unreadable(f"{path}: the mode's case analysis does not reach the blocks: " + "; ".join(session.cases))
    return session


# REPORT

def shown(slack):
    return "-" if slack is None else f"{slack:.1f}"


def interface_table(sessions, mode):
    chosen = sorted((session for session in sessions if session.mode == mode), key=lambda session: session.corner,
                    reverse=True)
    columns = [(session, check) for session in chosen for check in ("setup", "hold")]
    print(f"{mode}, worst slack by interface (ps):")
    print(f"{'':26}" + "".join(f"{session.corner + ' ' + check:>11}" for session, check in columns))
    for name, label in INTERFACES:
        cells = [shown(session.interfaces[(check, name)][0]) for session, check in columns]
        print(f"  {label:24}" + "".join(f"{cell:>11}" for cell in cells))


def crossing_table(session, check):
    blocks = sorted({launch for (_, launch, _) in session.crossings})
    print(f"{session.mode} {session.corner}, {check} slack of the crossings (ps), launching block down, "
          "capturing block across:")
    print(" " * 10 + "".join(f"{block:>10}" for block in blocks))
    for launch in blocks:
        cells = [shown(session.crossings.get((check, launch, capture))) for capture in blocks]
        print(f"{launch:10}" + "".join(f"{cell:>10}" for cell in cells))


def worst_crossing(session, check):
    found = [(slack, launch, capture) for (kind, launch, capture), slack in session.crossings.items()
             if kind == check and slack is not None]
    if not found:
        return "none"
    slack, launch, capture = min(found)
    return f"{slack:.1f} ps ({launch} to {capture})"


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of the flat timing sessions against a target slack.")
    parser.add_argument("reports", nargs="+", help="one session report for each mode and corner")
    parser.add_argument("--target", type=float, default=0.0, help="least slack, ps")
    parser.add_argument("--crossings", metavar="MODE", help="print the crossing slack of this mode in a table")
    parser.add_argument("--setup-corner", default="SS", help="the corner whose setup table is printed; hold at others")
    args = parser.parse_args()

    misses = []
    development = False
    try:
        sessions = [read_session(path) for path in args.reports]
        for text in sorted({text for session in sessions for text in session.parasitics_files}):
            print(f"parasitics: {text}")
        print(f"{'mode':6} {'corner':6} {'check':6} {'worst slack (ps)':>17} {'TNS (ps)':>12}   target    verdict")
        for session in sessions:
            for check in ("setup", "hold"):
                slack = session.slack[check]
                total = session.total.get(check, 0.0)
                verdict = "pass"
                if slack is None:
                    figure = "no path"
                else:
                    figure = f"{slack:.1f}"
                    if slack < args.target:
                        verdict = "MISS"
                        misses.append((f"flat-timing-{session.mode}-{session.corner}-{check}",
                                       f"{slack:.1f} ps, TNS {total:.1f} ps"))
                print(f"{session.mode:6} {session.corner:6} {check:6} {figure:>17} {total:>12.1f}   "
                      f">= {args.target:g}    {verdict}")
                if verdict == "MISS" and check in session.paths:
                    start, end = session.paths[check]
                    print(f"{'':22}worst path {start} to {end}")
        for mode in sorted({session.mode for session in sessions}):
            interface_table(sessions, mode)
        if any(session.crossings for session in sessions):
            print("worst crossing between blocks:")
            for session in sessions:
                print(f"  {session.mode} {session.corner}: setup {worst_crossing(session, 'setup')}, "
                      f"hold {worst_crossing(session, 'hold')}")
        for session in sessions:
            if session.top_parasitics == "estimated":
                development = True
            if args.crossings and session.crossings and session.mode == args.crossings:
                crossing_table(session, "setup" if session.corner == args.setup_corner else "hold")
        seconds = [session.seconds for session in sessions if session.seconds is not None]
        if seconds:
            print(f"sessions took {min(seconds):.1f} to {max(seconds):.1f} s each")
    except Unreadable as error:
        print(f"FLAT TIMING ERROR: {error}")
        return 2

    if development:
        print("note: development run, the top's parasitics are estimated from its placement, not extracted")
    for key, figure in misses:
        print(f"MISS {key} {figure}")
    if misses:
        print(f"FLAT TIMING FAIL ({len(misses)} missed)")
        return 1
    print("FLAT TIMING PASS")
    return 0


# A fault of the script itself must not read as a miss.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FLAT TIMING ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
