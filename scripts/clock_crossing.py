#!/usr/bin/env python3
"""Report the slack of the paths between core_clk and axi_clk in the hand-off views.

The two clocks come from one source, and the block times the paths between them as
synchronous ones with the two clock ports aligned. A skew between the two ports at the top
moves every crossing path by that much, so the worst crossing slacks bound the offset that the
top may leave between its two clock pins. For each corner the views' netlist, parasitics and
functional SDC are read in a plain timer with that corner's cell Liberty, and the worst setup
and hold slack is reported for each direction and for each clock within itself. The script
fails if the timer does not run, if a group has no path, or if a slack line does not parse.
"""
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

STA = "sta"
TIMEOUT_S = 1800
GROUPS = (("core_clk", "axi_clk"), ("axi_clk", "core_clk"), ("core_clk", "core_clk"), ("axi_clk", "axi_clk"))


def fail(message):
    print(f"clock crossing: FAIL: {message}")
    sys.exit(1)


def corner_slacks(corner, top, netlist, spef, sdc, liberty):
    lines = [f"read_liberty {{{path.resolve()}}}" for path in liberty]
    lines += [
        f"read_verilog {{{netlist.resolve()}}}",
        f"link_design {top}",
        f"read_spef {{{spef.resolve()}}}",
        f"read_sdc {{{sdc.resolve()}}}",
    ]
    for launch, capture in GROUPS:
        for check in ("max", "min"):
            lines += [
                f"puts {{crossing: {launch} {capture} {check}}}",
                f"report_checks -from [get_clocks {launch}] -to [get_clocks {capture}] -path_delay {check} "
                "-format end -digits 4",
            ]
    lines.append("exit 0")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as stream:
        stream.write("\n".join(lines) + "\n")
        stream.flush()
        try:
            run = subprocess.run([STA, "-no_init", "-exit", stream.name], stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{corner}: the timer did not run: {error}")
    if run.returncode != 0:
        fail(f"{corner}: the timer ended with exit {run.returncode}: {run.stdout.splitlines()[-3:]}")
    slacks = {}
    section = None
    for line in run.stdout.splitlines():
        heading = re.fullmatch(r"crossing: (\w+) (\w+) (max|min)", line.strip())
        if heading:
            section = heading.groups()
            continue
        if section is None or section in slacks:
            continue
        if line.strip() == "No paths found.":
            fail(f"{corner}: no {section[2]} path from {section[0]} to {section[1]}")
        # end format: endpoint (cell), required, arrival, slack (MET or VIOLATED)
        if line.rstrip().endswith(("(MET)", "(VIOLATED)")):
            match = re.fullmatch(r"\S+ \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line.strip())
            if match is None:
                fail(f"{corner}: unparsed path line '{line.strip()}'")
            slacks[section] = float(match.group(3))
    for launch, capture in GROUPS:
        for check in ("max", "min"):
            if (launch, capture, check) not in slacks:
                fail(f"{corner}: no {check} path from {launch} to {capture}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the cell name of the block")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("NAME", "SDC"),
                        help="a corner's name and its functional SDC; its Liberty follows in --liberty")
    parser.add_argument("--liberty", type=Path, nargs="+", action="append", required=True)
    parser.add_argument("--least-offset", type=float, default=0.0,
                        help="fail unless the axi_clk pin may lag and lead core_clk by this much (ps) at every corner")
    args = parser.parse_args()
    if len(args.corner) != len(args.liberty):
        fail("each --corner needs one --liberty list")
    for path in [args.netlist, args.spef, *(Path(sdc) for _, sdc in args.corner), *sum(args.liberty, [])]:
        if not path.is_file():
            fail(f"{path} is missing")

    short = []
    print("clock crossing: worst slack in ps, from the views' netlist, SPEF and functional SDC")
    print(f"{'corner':8}{'launch':10}{'capture':10}{'setup':>10}{'hold':>10}")
    for (corner, sdc), liberty in zip(args.corner, args.liberty):
        slacks = corner_slacks(corner, args.top, args.netlist, args.spef, Path(sdc), liberty)
        for launch, capture in GROUPS:
            print(f"{corner:8}{launch:10}{capture:10}{slacks[(launch, capture, 'max')]:10.1f}"
                  f"{slacks[(launch, capture, 'min')]:10.1f}")
        # A later axi_clk pin delays the capture of core-to-axi paths (hold loses) and the
        # launch of axi-to-core paths (setup loses); an earlier one does the reverse.
        later = min(slacks[("core_clk", "axi_clk", "min")], slacks[("axi_clk", "core_clk", "max")])
        earlier = min(slacks[("core_clk", "axi_clk", "max")], slacks[("axi_clk", "core_clk", "min")])
        print(f"{corner:8}axi_clk pin may lag core_clk by {later:.1f} ps and lead it by {earlier:.1f} ps")
        if min(later, earlier) < args.least_offset:
            short.append(corner)
    if short:
        fail(f"the offset allowed at {', '.join(short)} is under {args.least_offset:.1f} ps")
    print(f"clock crossing: PASS, at least {args.least_offset:.1f} ps each way at every corner")


if __name__ == "__main__":
    main()
