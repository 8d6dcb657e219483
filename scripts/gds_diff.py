#!/usr/bin/env python3
# ==============================================================================
# gds_diff.py : record-by-record difference of two GDS streams
# ==============================================================================
"""Prints how many records of each type differ between two GDS files, and
whether they differ only in the time stamps of BGNLIB and BGNSTR."""

import collections
import sys

RECORD_NAMES = {0x00: "HEADER", 0x01: "BGNLIB", 0x02: "LIBNAME", 0x03: "UNITS",
                0x04: "ENDLIB", 0x05: "BGNSTR", 0x06: "STRNAME", 0x07: "ENDSTR",
                0x08: "BOUNDARY", 0x09: "PATH", 0x0A: "SREF", 0x0B: "AREF",
                0x0C: "TEXT", 0x0D: "LAYER", 0x0E: "DATATYPE", 0x0F: "WIDTH",
                0x10: "XY", 0x11: "ENDEL", 0x12: "SNAME", 0x19: "STRING",
                0x1A: "STRANS", 0x1B: "MAG", 0x1C: "ANGLE"}
STAMPED = {0x01, 0x05}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        yield data[offset + 2], data[offset + 4:offset + length]
        offset += length


def main(first, second):
    changed = collections.Counter()
    total = 0
    for (kind_a, body_a), (kind_b, body_b) in zip(records(first), records(second)):
        total += 1
        if kind_a != kind_b:
            print(f"gds_diff: streams part at record {total}")
            return 1
        if body_a != body_b:
            changed[RECORD_NAMES.get(kind_a, hex(kind_a))] += 1
    counts = (sum(1 for _ in records(first)), sum(1 for _ in records(second)))
    if counts[0] != counts[1]:
        print(f"gds_diff: {counts[0]} records against {counts[1]}")
        return 1
    summary = ", ".join(f"{name} {count}" for name, count in sorted(changed.items()))
    only_stamps = set(changed) <= {RECORD_NAMES[kind] for kind in STAMPED}
    print(f"gds_diff: {total} records, {sum(changed.values())} differ ({summary or 'none'})"
          + ("; time stamps only" if only_stamps else "; shapes or names differ"))
    return 0 if only_stamps else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
