#!/usr/bin/env python3
import argparse
import os
import struct
import sys

# Record types whose data holds two time stamps (modification and access), six 16-bit fields each.
STAMPED = {0x01: "BGNLIB", 0x05: "BGNSTR"}
STAMP = struct.pack(">12h", 2000, 1, 1, 0, 0, 0, 2000, 1, 1, 0, 0, 0)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def stamp(path, out):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    offset = 0
    counts = {name: 0 for name in STAMPED.values()}
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            fail(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            fail(f"{path}: record of length {length} at byte {offset} runs past the end")
        if kind in STAMPED:
            if length != 4 + len(STAMP):
                fail(f"{path}: {STAMPED[kind]} at byte {offset} holds {length - 4} bytes, not {len(STAMP)}")
            data[offset + 4:offset + length] = STAMP
            counts[STAMPED[kind]] += 1
        offset += length
        if kind == 0x04:
            ended = True
            break
    if not ended:
        fail(f"{path}: no ENDLIB record")
    if counts["BGNLIB"] != 1:
        fail(f"{path}: {counts['BGNLIB']} BGNLIB records, not 1")
    temporary = out + ".part"
    with open(temporary, "wb") as handle:
        handle.write(data)
    os.replace(temporary, out)
    print(f"PASS {out}: {counts['BGNSTR']} structures and the library stamped 2000-01-01")


def main():
    parser = argparse.ArgumentParser(description="Sets every time stamp of a GDS file to one fixed date.")
    parser.add_argument("gds")
    parser.add_argument("--out", help="file to write; default: in place")
    options = parser.parse_args()
    if not os.path.isfile(options.gds):
        fail(f"{options.gds} is missing")
    stamp(options.gds, options.out or options.gds)


if __name__ == "__main__":
    main()
