#!/usr/bin/env python3
"""Clear the build dates in a GDS file, so that the same layout gives the same bytes.

A GDS stream stamps the library header (BGNLIB) and every structure header (BGNSTR) with the
time it was written. These fields are set to zero, as KLayout writes them with time stamps
switched off. No other byte changes. The file is rewritten in place, and the script fails on
a stream that does not parse from the header to ENDLIB.
"""
import argparse
import sys
from pathlib import Path

HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24  # two dates of six 2-byte integers


def fail(message):
    print(f"gds dates: FAIL: {message}")
    sys.exit(1)


def clear_dates(data):
    position = 0
    records = 0
    cleared = 0
    size = len(data)
    while position < size:
        if position + 4 > size:
            fail(f"record header cut off at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or position + length > size:
            fail(f"record of {length} bytes at byte {position} does not fit the file")
        if records == 0 and kind != HEADER:
            fail("the stream does not begin with a HEADER record")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                fail(f"date record of {length} bytes at byte {position}")
            data[position + 4:position + length] = bytes(DATE_BYTES)
            cleared += 1
        records += 1
        position += length
        if kind == ENDLIB:
            # Writers may pad the stream with zeros after ENDLIB.
            if any(data[position:]):
                fail(f"data after ENDLIB at byte {position}")
            return records, cleared
    fail("the stream ends without ENDLIB")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", type=Path)
    args = parser.parse_args()
    if not args.gds.is_file():
        fail(f"{args.gds} is missing")
    data = bytearray(args.gds.read_bytes())
    records, cleared = clear_dates(data)
    if cleared == 0:
        fail("no BGNLIB or BGNSTR record")
    args.gds.write_bytes(data)
    print(f"gds dates: {args.gds.name}: {cleared} dates cleared in {records} records")


if __name__ == "__main__":
    main()
