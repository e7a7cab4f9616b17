#!/usr/bin/env python3
import argparse
import hashlib
import struct
import sys

# The GDS merge writes the time of the run into every library and structure header, so two builds of
# one layout differ in those bytes alone. The digest is taken with those dates set to zero.
DATED_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        if kind in DATED_RECORDS:
            data[offset + 4:offset + length] = bytes(length - 4)
            dated += 1
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    if dated == 0:
        raise ValueError(f"{path}: no library header")
    return hashlib.sha256(data[:offset]).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of GDS files with their dates set to zero.")
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
