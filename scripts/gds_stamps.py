#!/usr/bin/env python3
# ==============================================================================
# gds_stamps.py : fixed time stamps in a GDS stream
# ==============================================================================
"""Sets the modification and access times of BGNLIB and of every BGNSTR to
1 January 1970, 00:00:00, in place, so that two builds of one layout are
equal byte for byte. Exits 1 if the stream has no BGNLIB or a record of
those types has not the twelve two-byte values of a time stamp."""

import sys

STAMPED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
FIXED = (1970, 1, 1, 0, 0, 0) * 2


def main(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    body = b"".join(value.to_bytes(2, "big") for value in FIXED)
    counts = {name: 0 for name in STAMPED.values()}
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            print(f"gds_stamps: record of length {length} at byte {offset}")
            return 1
        kind = data[offset + 2]
        if kind in STAMPED:
            if length != 4 + len(body) or data[offset + 3] != 0x02:
                print(f"gds_stamps: {STAMPED[kind]} at byte {offset} holds no time stamp")
                return 1
            data[offset + 4:offset + length] = body
            counts[STAMPED[kind]] += 1
        if kind == 0x04:
            break
        offset += length
    if counts["BGNLIB"] != 1:
        print(f"gds_stamps: {counts['BGNLIB']} BGNLIB records")
        return 1
    with open(path, "wb") as stream:
        stream.write(data)
    print(f"gds_stamps: {path}: BGNLIB and {counts['BGNSTR']} BGNSTR records set to 1970-01-01 00:00:00")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
