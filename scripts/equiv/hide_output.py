"""Turns output ports of a flat gate-level netlist into internal wires."""
import argparse
import re
import sys


def hide(text, port):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise ValueError(f"{port} is not in the port list")
    names.remove(port)
    ports = ",\n    ".join(names)
    text = text[:header.start(1)] + ports + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)};", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
    if count != 1:
        raise ValueError(f"{port} is declared as an output {count} times")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    try:
        for port in args.port:
            text = hide(text, port)
    except ValueError as error:
        print(f"hide_output: {args.netlist}: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
