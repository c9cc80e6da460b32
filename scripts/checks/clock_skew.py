#!/usr/bin/env python3
import argparse
import fnmatch
import math
import sys

CONVENTION = ("arrival of the rising edge at each flop and SRAM clock pin, midway between its early and "
              "late arrival, with the constraints' 5% derates on cells and wires, as sign-off takes clock latency")

GROUPS = ("tile", "sram", "gated", "ungated")
GROUP_NAMES = {"tile": "tile flops", "sram": "SRAM pins", "gated": "top gated", "ungated": "top ungated"}


class Unreadable(Exception):
    pass


class Sink:
    def __init__(self, kind, clock, group, pin, early, late):
        self.kind = kind
        self.clock = clock
        self.group = group
        self.pin = pin
        self.early = early
        self.late = late
        self.arrival = (early + late) / 2


def read_arrivals(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    sinks = []
    header = {}
    ended = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if ended:
            raise Unreadable(f"{path}: '{line}' after the end")
        if words == ["end"]:
            ended = True
        elif words[0] in ("corner", "top_parasitics") and len(words) == 2:
            if words[0] in header:
                raise Unreadable(f"{path}: a second {words[0]} line")
            header[words[0]] = words[1]
        elif words[0] == "falling" and len(words) == 3:
            if words[2] != "0":
                raise Unreadable(f"{path}: {words[2]} registers of {words[1]} take the falling edge, "
                                 "which this check does not measure")
        elif (words[0] == "flop" and len(words) == 6 and words[2] in GROUPS and words[2] != "sram") \
                or (words[0] == "sram" and len(words) == 5):
            if words[0] == "sram":
                words.insert(2, "sram")
            try:
                early, late = float(words[4]), float(words[5])
            except ValueError:
                raise Unreadable(f"{path}: unparsed line '{line}'")
            if not (math.isfinite(early) and math.isfinite(late)) or early > late:
                raise Unreadable(f"{path}: early after late, or not a number, in '{line}'")
            sinks.append(Sink(words[0], words[1], words[2], words[3], early, late))
        else:
            raise Unreadable(f"{path}: unparsed line '{line}'")
    if not ended:
        raise Unreadable(f"{path}: the session ended before its arrivals did")
    if len(header) != 2:
        raise Unreadable(f"{path}: no corner or top parasitics")
    if not sinks:
        raise Unreadable(f"{path}: no clock pins")
    return header, sinks


# FIGURES

def spread(sinks):
    first = min(sinks, key=lambda sink: sink.arrival)
    last = max(sinks, key=lambda sink: sink.arrival)
    return last.arrival - first.arrival, first, last


def mean(sinks):
    return sum(sink.arrival for sink in sinks) / len(sinks)


def histogram(pins, width):
    counts = {}
    for sink in pins:
        start = math.floor(sink.arrival / width)
        counts.setdefault(start, dict.fromkeys(GROUPS, 0))[sink.group] += 1
    print(f"{'from':>7} {'to':>7}" + "".join(f"{GROUP_NAMES[group]:>13}" for group in GROUPS))
    for start in range(min(counts), max(counts) + 1):
        row = counts.get(start, dict.fromkeys(GROUPS, 0))
        print(f"{start * width:7g} {(start + 1) * width:7g}" + "".join(f"{row[group]:13}" for group in GROUPS))


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay, skew and the core links' clock reference "
                                                 "from the flat timing sessions.")
    parser.add_argument("--arrivals", action="append", required=True,
                        help="clock arrivals written by a functional flat session, one a corner")
    parser.add_argument("--corner", action="append", help="a corner that must be judged, one a flag (SS and FF)")
    parser.add_argument("--block", action="append", default=[], help="instance of a hardened block, one a flag")
    parser.add_argument("--insertion", type=float, required=True, help="largest insertion delay, ps")
    parser.add_argument("--skew", type=float, required=True, help="largest skew across the design, ps")
    parser.add_argument("--block-skew", type=float, required=True, help="largest skew inside a block, ps")
    parser.add_argument("--reference", required=True,
                        help="pattern of the clock pins whose mean arrival is the reference (the tiles' core-port flops)")
    parser.add_argument("--reference-clock", default="clk_core", help="the clock of the reference")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest distance of the all-register and the top-register means from the reference, ps")
    parser.add_argument("--bin", type=float, default=20.0, help="width of a histogram bin, ps")
    args = parser.parse_args()
    corners = args.corner or ["SS", "FF"]

    sessions = {}
    try:
        for path in args.arrivals:
            header, sinks = read_arrivals(path)
            corner = header["corner"]
            if corner in sessions:
                raise Unreadable(f"{path}: a second file of arrivals at {corner}")
            if corner not in corners:
                raise Unreadable(f"{path}: arrivals at {corner}, which is not among {' '.join(corners)}")
            for sink in sinks:
                inside = any(sink.pin.startswith(block + "/") for block in args.block)
                if inside != (sink.group in ("tile", "sram")):
                    raise Unreadable(f"{path}: {sink.pin} is marked {sink.group} but lies "
                                     f"{'in' if inside else 'outside'} the blocks")
            for block in args.block:
                if not any(sink.pin.startswith(block + "/") for sink in sinks):
                    raise Unreadable(f"{path}: no clock pin in {block}")
            pins = [sink for sink in sinks if sink.clock == args.reference_clock and sink.kind == "flop"]
            reference = [sink for sink in pins if fnmatch.fnmatchcase(sink.pin, args.reference)]
            if not reference or any(sink.group != "tile" for sink in reference):
                raise Unreadable(f"{path}: the reference {args.reference} names no {args.reference_clock} flops, "
                                 "or some outside the blocks")
            if not any(sink.group in ("gated", "ungated") for sink in pins):
                raise Unreadable(f"{path}: no top register on {args.reference_clock}")
            sessions[corner] = (header, sinks, reference)
        missing = [corner for corner in corners if corner not in sessions]
        if missing:
            raise Unreadable(f"no arrivals at {' '.join(missing)}")
    except Unreadable as error:
        print(f"CLOCK SKEW ERROR: {error}")
        return 2

    print(f"clock pins: {CONVENTION}")
    rows = []
    misses = []

    def judge(key, name, value, target, note):
        verdict = "pass"
        if value > target:
            verdict = "MISS"
            misses.append((key, f"{value:.1f} ps, {note}"))
        rows.append((name, f"{value:.1f} ps", f"<= {target:g} ps", verdict, note))

    # INSERTION AND SKEW
    for corner in corners:
        header, sinks, reference = sessions[corner]
        for clock in sorted({sink.clock for sink in sinks}):
            pins = [sink for sink in sinks if sink.clock == clock]
            counts = ", ".join(f"{sum(1 for sink in pins if sink.group == group)} {GROUP_NAMES[group]}"
                               for group in GROUPS)
            print(f"{clock} at {corner}: {counts}")
            last = max(pins, key=lambda sink: sink.arrival)
            judge(f"clock-insertion-{clock}-{corner}", f"insertion {clock} {corner}", last.arrival, args.insertion,
                  f"latest {last.pin}")
            value, first, last = spread(pins)
            judge(f"clock-skew-{clock}-{corner}", f"skew {clock} {corner}, whole design", value, args.skew,
                  f"{first.pin} to {last.pin}")
            for block in args.block:
                inside = [sink for sink in pins if sink.pin.startswith(block + "/")]
                if not inside:
                    continue
                value, first, last = spread(inside)
                judge(f"clock-skew-{block}-{clock}-{corner}", f"skew {clock} {corner}, {block}", value,
                      args.block_skew, f"{first.pin} to {last.pin}")
            widest = max(sink.late for sink in pins) - min(sink.early for sink in pins)
            rows.append((f"late less early {clock} {corner}", f"{widest:.1f} ps", "not judged", "",
                         "latest late to earliest early"))

    for name, value, target, verdict, note in rows:
        print(f"{name:37} {value:>10}   {target:12} {verdict:5} {note}")

    # CLOCK REFERENCE
    # SRAM pins stay out of the means, as macros stay out of the mean that the port budgets count from.
    print(f"{args.reference_clock} reference R: mean arrival of the flops {args.reference}; "
          f"the all-register and top-register means must lie within {args.tolerance:g} ps of R")
    print(f"{'corner':6} {'mean over':28} {'flops':>7} {'arrival (ps)':>13} {'less R (ps)':>12}   verdict")
    for corner in corners:
        header, sinks, reference = sessions[corner]
        pins = [sink for sink in sinks if sink.clock == args.reference_clock and sink.kind == "flop"]
        top = [sink for sink in pins if sink.group in ("gated", "ungated")]
        center = mean(reference)
        print(f"{corner:6} {'R, reference flops':28} {len(reference):7} {center:13.1f} {'':>12}")
        offsets = []
        for name, group in (("every register", pins), ("top registers, in no tile", top)):
            offset = mean(group) - center
            verdict = "pass" if abs(offset) <= args.tolerance else "MISS"
            offsets.append((name, offset, verdict))
            print(f"{corner:6} {name:28} {len(group):7} {mean(group):13.1f} {offset:+12.1f}   {verdict}")
        for group in ("gated", "ungated"):
            members = [sink for sink in top if sink.group == group]
            if members:
                print(f"{corner:6} {GROUP_NAMES[group] + ', not judged':28} {len(members):7} {mean(members):13.1f} "
                      f"{mean(members) - center:+12.1f}")
        if any(verdict == "MISS" for _, _, verdict in offsets):
            figure = ", ".join(f"{name} {offset:+.1f} ps" for name, offset, _ in offsets)
            misses.append((f"clock-reference-{corner}",
                           f"{figure} from R {center:.1f} ps (tolerance {args.tolerance:g} ps)"))

    # HISTOGRAMS
    for corner in corners:
        header, sinks, reference = sessions[corner]
        for clock in sorted({sink.clock for sink in sinks}):
            print(f"{clock} at {corner}, clock pins by arrival, {args.bin:g} ps bins:")
            histogram([sink for sink in sinks if sink.clock == clock], args.bin)

    if any(header["top_parasitics"] == "estimated" for header, _, _ in sessions.values()):
        print("note: development run, the top's parasitics are estimated from its placement, not extracted")
    for key, figure in misses:
        print(f"MISS {key} {figure}")
    if misses:
        print(f"CLOCK SKEW FAIL ({len(misses)} missed)")
        return 1
    print("CLOCK SKEW PASS")
    return 0


# A fault of the script itself must not read as a miss.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"CLOCK SKEW ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
