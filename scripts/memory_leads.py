#!/usr/bin/env python3
"""Hold every memory's clock lead over its bank-side input registers to a window at the fast corner."""
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^final memory clock: (?:\S+[./])?(u_(?:sym|msg)_bank_\d+)[./]u_mem\s+(slow|fast) pin\s+(-?[\d.]+) ps, input registers\s+"
                  r"(-?[\d.]+) ps \((-?[\d.]+) to (-?[\d.]+)\), lead\s+(-?[\d.]+) ps$")
SUMMARY = re.compile(r"^final memory clock: (slow|fast) pins ")
MEMORIES = [f"u_msg_bank_{i}" for i in range(2)] + [f"u_sym_bank_{i}" for i in range(12)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=Path, help="the layout's final report log")
    parser.add_argument("--window", nargs=2, type=float, required=True, metavar=("LEAST", "MOST"))
    args = parser.parse_args()
    if not args.log.is_file():
        sys.exit(f"memory leads: FAIL: {args.log} is missing")

    leads = {}
    for line in args.log.read_text().splitlines():
        if line.startswith("final memory clock: ") and not SUMMARY.match(line):
            match = LINE.match(line.rstrip())
            if match is None:
                sys.exit(f"memory leads: FAIL: unparsed line '{line.strip()}'")
            leads[(match.group(1), match.group(2))] = float(match.group(7))

    misses = []
    print(f"{'memory':16}{'FF lead':>10}{'SS lead':>10}")
    for memory in MEMORIES:
        if (memory, "fast") not in leads or (memory, "slow") not in leads:
            sys.exit(f"memory leads: FAIL: no lead of {memory} at both corners in {args.log}")
        fast = leads[(memory, "fast")]
        print(f"{memory:16}{fast:10.1f}{leads[(memory, 'slow')]:10.1f}")
        if not args.window[0] <= fast <= args.window[1]:
            misses.append(f"{memory} {fast:.1f} ps")
    if misses:
        sys.exit(f"memory leads: FAIL: outside {args.window[0]:g} to {args.window[1]:g} ps at FF: {', '.join(misses)}")
    print(f"memory leads: PASS, every lead at FF within {args.window[0]:g} to {args.window[1]:g} ps")


if __name__ == "__main__":
    main()
