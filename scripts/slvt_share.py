#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 0.32
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"slvt share: FAIL: {message}")
    sys.exit(1)


# READERS
def def_masters(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^-\s+\S+\s+(\S+)", statement)
        if not match:
            fail(f"{path}: cannot read '{statement[:80]}'")
        masters.append(match.group(1))
    if len(masters) != declared:
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters


def verilog_masters(path, top):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        fail(f"{path} has no module {top}")
    masters = []
    for statement in module.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg|assign|supply[01]|tri)\b", statement):
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|[\w$]+)\s*\(", statement)
        if not match:
            fail(f"{path}: cannot read '{statement[:80]}'")
        masters.append(match.group(1))
    return masters


# COUNT
def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path")
    source.add_argument("--netlist")
    parser.add_argument("--top", default="ldpc_dec")
    parser.add_argument("--macro", action="append", default=["fakeregfile_128x64"])
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    path = args.def_path or args.netlist
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    masters = def_masters(path) if args.def_path else verilog_masters(path, args.top)

    logic = Counter()
    physical = Counter()
    macros = Counter()
    unknown = Counter()
    for master in masters:
        match = CELL.match(master)
        if match:
            flavour = FLAVOURS[match.group(2)]
            (physical if PHYSICAL.match(match.group(1)) else logic)[flavour] += 1
        elif any(fnmatch.fnmatch(master, pattern) for pattern in args.macro):
            macros[master] += 1
        else:
            unknown[master] += 1
    if unknown:
        fail(f"masters of no known threshold voltage: {', '.join(f'{m} ({n})' for m, n in unknown.most_common(10))}")
    total = sum(logic.values())
    if total == 0:
        fail(f"no standard cells in {path}")

    # Tap, fill and decap cells carry no logic and their flavour is the platform's choice, so
    # the limit is taken over the other cells alone. Counting them would lower the share.
    everything = total + sum(physical.values())
    print(f"slvt share: {path}")
    print("flavour  logic cells  share    with tap, fill, decap  share")
    for flavour in ("SLVT", "LVT", "RVT"):
        with_physical = logic[flavour] + physical[flavour]
        print(f"{flavour:7s}  {logic[flavour]:11d}  {logic[flavour] / total:6.1%}  "
              f"{with_physical:21d}  {with_physical / everything:6.1%}")
    print(f"total    {total:11d}  {1:6.1%}  {everything:21d}  {1:6.1%}")
    print(f"slvt share: {sum(physical.values())} tap, fill and decap cells left out, "
          f"{sum(macros.values())} macros left out")

    share = logic["SLVT"] / total
    allowed = int(args.limit * total)
    if share > args.limit:
        fail(f"{logic['SLVT']} SLVT cells of {total} ({share:.3%}), above the limit of {args.limit:.0%} ({allowed} cells)")
    print(f"slvt share: PASS, {logic['SLVT']} SLVT cells of {total} ({share:.3%}), limit {args.limit:.0%} ({allowed} cells)")


if __name__ == "__main__":
    main()
