#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

# M7 RESERVE OF THE TOP
TRACK_OFFSET = Decimal("0.016")
TRACK_PITCH = Decimal("0.192")
KEEP_OUT = Decimal("0.048")      # from each reserved centre to the nearest block shape
PROPERTY = "LDPC_M7_RESERVED_TRACKS"


def fail(message):
    print(f"abstract reserve: FAIL: {message}")
    sys.exit(1)


def reserved_centres(width):
    centres = []
    centre = TRACK_OFFSET
    while centre < width:
        centres.append(centre)
        centre += TRACK_PITCH
    return centres


def blockage_rects(width, height, centres):
    # The top's tracks go on beyond the block, and the first one past the east edge keeps shapes
    # back from it too.
    reach = centres + [centres[-1] + TRACK_PITCH]
    edges = [Decimal(0)]
    for centre in reach:
        edges += [max(Decimal(0), centre - KEEP_OUT), min(width, centre + KEEP_OUT)]
    edges.append(width)
    rects = []
    for left, right in zip(edges[0::2], edges[1::2]):
        if right > left:
            rects.append(f"     RECT  {left} 0 {right} {height} ;")
    return rects


def main():
    parser = argparse.ArgumentParser(description="Open the top's reserved M7 tracks in a block abstract")
    parser.add_argument("source", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    text = args.source.read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{args.source} has no SIZE")
    width, height = Decimal(size.group(1)), Decimal(size.group(2))
    whole = re.compile(rf"^(\s*LAYER M7 ;\n)\s*RECT\s+0 0 {re.escape(size.group(1))} {re.escape(size.group(2))} ;\n", re.M)
    found = whole.findall(text)
    if len(found) != 1:
        fail(f"expected one M7 blockage over the whole die in {args.source}, found {len(found)}")

    centres = reserved_centres(width)
    rects = blockage_rects(width, height, centres)
    text = whole.sub(lambda match: match.group(1) + "\n".join(rects) + "\n", text)

    # The reserve also stands as a property, so that a top script can read it back.
    last = len(centres) - 1
    definition = f"PROPERTYDEFINITIONS\n  MACRO {PROPERTY} STRING ;\nEND PROPERTYDEFINITIONS\n\n"
    text, count = re.subn(r"^(MACRO \S+\n)", definition + r"\1", text, count=1, flags=re.M)
    if count != 1:
        fail(f"{args.source} has no MACRO")
    value = (f'M7 centres x = {TRACK_OFFSET} + {TRACK_PITCH} * m um for m = 0 to {last}, '
             f'no block shape within {KEEP_OUT} um')
    text, count = re.subn(r"^(\s*SIZE .*\n)", rf'\1  PROPERTY {PROPERTY} "{value}" ;\n', text, count=1, flags=re.M)
    if count != 1:
        fail(f"{args.source} has no SIZE line to follow")

    args.output.write_text(text)
    print(f"abstract reserve: {len(centres)} reserved M7 tracks left open, {len(rects)} M7 blockages in {args.output}")


if __name__ == "__main__":
    main()
