#!/usr/bin/env python3

import argparse
import hashlib
import json
import math
import sys

ROWS = 4080
CORES = 6
BUFFER_ENTRIES = 16
BORDER_WORDS = 19
CONTEXT_WORDS = 8
MAX_WIDTH = 180
BORDER_ORDER = [0, 15, 1, 16, 2, 17, 3, 18] + list(range(4, 15))

READ_CREDIT_LOOP = 8       # cycles from one read acceptance to the one its entry allows
WRITE_CREDIT_LOOP = 8      # cycles from one write acceptance to the one its ack allows
LINK_CYCLES = BORDER_WORDS  # one word per cycle on a link
PRODUCT_LIMIT = 180         # cycles per border times OUTSTANDING

CASE_ERROR = 3              # exit status for a malformed case

KIND_BORDER = 0
KIND_CONTEXT = 1

FIELDS = {
    "name": str,
    "width": int,
    "rows": int,
    "outstanding": int,
    "depends": (int, list),
    "reads_border": (int, list),
    "start_row": int,
    "flush_before": list,
    "core_cycles_per_column": int,
    "comment": str,
}
REQUIRED = ("name", "width", "rows", "outstanding", "depends")


class CaseError(Exception):
    pass


# TEST DATA
def lane(key, index):
    x = (key * 0x9E3779B1 + index * 0x85EBCA77) & 0xFFFFFFFF
    return x ^ (x >> 15)


def word_data(kind, row, column, word):
    key = (kind << 25) | (row << 13) | (column << 5) | word
    lanes = [lane(key, i) for i in range(8)]
    return "".join("%08x" % value for value in reversed(lanes))


# CASE FILE
def flag_list(case, field, default):
    value = case.get(field, default)
    rows = case["rows"]
    if isinstance(value, int) and not isinstance(value, bool):
        value = [value] * rows
    if not isinstance(value, list) or len(value) != rows:
        raise CaseError("%s must be 0, 1 or a list of %d flags" % (field, rows))
    for flag in value:
        if flag not in (0, 1) or isinstance(flag, bool):
            raise CaseError("%s holds %r, not 0 or 1" % (field, flag))
    return value


def load(path):
    try:
        with open(path) as handle:
            case = json.load(handle)
    except (OSError, ValueError) as error:
        raise CaseError("cannot read %s: %s" % (path, error))
    if not isinstance(case, dict):
        raise CaseError("a case is a JSON object")

    for field in case:
        if field not in FIELDS:
            raise CaseError("unknown field %r" % field)
    for field in REQUIRED:
        if field not in case:
            raise CaseError("missing field %r" % field)
    for field, kind in FIELDS.items():
        if field in case:
            value = case[field]
            if isinstance(value, bool) or not isinstance(value, kind):
                raise CaseError("field %r has the wrong type" % field)

    if not 1 <= case["width"] <= MAX_WIDTH:
        raise CaseError("width %d is outside 1 to %d" % (case["width"], MAX_WIDTH))
    if not 1 <= case["rows"] <= 4 * ROWS:
        raise CaseError("rows %d is outside 1 to %d" % (case["rows"], 4 * ROWS))
    if not 2 <= case["outstanding"] <= 8:
        raise CaseError("outstanding %d is outside 2 to 8" % case["outstanding"])
    start = case.get("start_row", 0)
    if not 0 <= start < ROWS:
        raise CaseError("start_row %d is outside 0 to %d" % (start, ROWS - 1))
    if case.get("core_cycles_per_column", 0) < 0:
        raise CaseError("core_cycles_per_column is negative")
    for index in case.get("flush_before", []):
        if not isinstance(index, int) or isinstance(index, bool) or not 0 <= index < case["rows"]:
            raise CaseError("flush_before holds %r, not a row index inside the case" % index)

    case["depends"] = flag_list(case, "depends", 1)
    case["reads_border"] = flag_list(case, "reads_border", case["depends"])
    for index in range(case["rows"]):
        if case["depends"][index] and not case["reads_border"][index]:
            raise CaseError("row index %d depends on the row above but reads no border" % index)
    return case


# ROWS AND READS
def plan_rows(case):
    """Yield one record per row in dispatch order."""
    flushes = set(case.get("flush_before", []))
    row = case.get("start_row", 0)
    first = True
    for index in range(case["rows"]):
        if index in flushes:
            first = True
        depends = case["depends"][index] and not first
        reads_border = case["reads_border"][index] and not first
        yield {
            "index": index,
            "row": row,
            "core": row % CORES,
            "entry": row % BUFFER_ENTRIES,
            "first": first,
            "depends": depends,
            "reads_border": reads_border,
            "release": not depends and not first,
        }
        first = False
        row = (row + 1) % ROWS


def row_reads(record, width):
    """Reads of one row in the order its core sends them."""
    above = (record["row"] - 1) % ROWS
    reads = []
    if record["depends"]:
        for word in range(CONTEXT_WORDS):
            reads.append((KIND_CONTEXT, above, 0, word))
    if record["reads_border"]:
        for column in range(width):
            for word in BORDER_ORDER:
                reads.append((KIND_BORDER, above, column, word))
    return reads


# THROUGHPUT
def bounds(case):
    outstanding = case["outstanding"]
    read = max(LINK_CYCLES, math.ceil(BORDER_WORDS * READ_CREDIT_LOOP / outstanding))
    write = max(LINK_CYCLES, math.ceil(BORDER_WORDS * WRITE_CREDIT_LOOP / outstanding))
    core = case.get("core_cycles_per_column", 0)
    limit = PRODUCT_LIMIT // outstanding
    return {
        "border_read_cycles": (read, max(read, core), limit),
        "border_write_cycles": (write, max(write, core), limit),
    }


def main():
    parser = argparse.ArgumentParser(description="Birzai-RDE reference model")
    parser.add_argument("case", help="traffic description (JSON)")
    parser.add_argument("--reads", action="store_true", help="print every read and its data")
    arguments = parser.parse_args()

    try:
        case = load(arguments.case)
    except CaseError as error:
        print("MODEL ERROR %s: %s" % (arguments.case, error), file=sys.stderr)
        return CASE_ERROR

    width = case["width"]
    digest = hashlib.sha256()
    read_count = 0
    release_count = 0
    display = []

    print("CASE %s width %d rows %d outstanding %d" % (case["name"], width, case["rows"], case["outstanding"]))
    for record in plan_rows(case):
        print("START row %d core %d depends %d first %d release %d" % (
            record["row"], record["core"], record["depends"], record["first"], record["release"]))
        release_count += record["release"]
        for kind, row, column, word in row_reads(record, width):
            data = word_data(kind, row, column, word)
            digest.update(data.encode())
            read_count += 1
            if arguments.reads:
                print("READ core %d row %d kind %d of_row %d column %d word %d data %s" % (
                    record["core"], record["row"], kind, row, column, word, data))
        display.append(record["row"])

    print("DISPLAY %s" % " ".join(str(row) for row in display))
    print("READS %d releases %d digest %s" % (read_count, release_count, digest.hexdigest()[:16]))
    for name, (bound, expect, limit) in bounds(case).items():
        print("BOUND %s %d" % (name, bound))
        print("EXPECT %s %d" % (name, expect))
        print("LIMIT %s %d" % (name, limit))
        if bound > limit:
            print("MODEL ERROR %s: %s bound %d exceeds the limit %d" % (
                arguments.case, name, bound, limit), file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
