#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# MUTANTS
# Each edit reproduces one change of the sign-off draw, or a bad input of a project check, on a copy
# of rtl/. The old text must stand exactly once on the given line, so an RTL change stops the run.
# An entry of "also" edits the same file, or the file it names first.
MUTANTS = {
    "draw-13": {
        "file": "cnu.sv", "line": 147,
        "old": "(|stage[14:7])", "new": "(|{stage[14:13], 1'b1, stage[11:7]})",
        "test": "cnu", "expect": r"[1-9]\d* message change\(s\) without a shift",
        "about": "stage[12] stuck at 1 in the shift enable of the bubble check",
    },
    "draw-17": {
        "file": "cnu_feed.sv", "line": 66,
        "old": ".clk       (clk),", "new": ".clk       (~clk),",
        "test": "feed", "expect": r"[1-9]\d* change\(s\) while the clock is low",
        "about": "clock inverted at the upper feed clock gate",
    },
    "draw-26": {
        "file": "vn_lane.sv", "line": 81,
        "old": "(k == 0 || !(|(match & SLOTS'((1 << k) - 1))))",
        "new": "(k == 0 || (COLUMN == 3 && i == 3 && k == 4) || !(|(match & SLOTS'((1 << k) - 1))))",
        "test": "cnu", "expect": r"cnu_tb: [1-9]\d* failed record\(s\)",
        "about": "lane 3, candidate 3: the lower-slot match term of slot 4 stuck at 0",
    },
    "draw-98": {
        "file": "wb_lane.sv", "line": 87,
        "old": "!next_matched[i]", "new": "!(next_matched[i] && !(COLUMN == 8 && i == 2))",
        "test": "cnu", "expect": r"cnu_tb: [1-9]\d* failed record\(s\)",
        "about": "lane 8: bit 2 of next_matched stuck at 0 in the match condition",
    },
    "order-costliest": {
        "file": "bubble_cn.sv", "line": 80,
        "old": "row_cost[other][0] <= row_cost[row][0]", "new": "row_cost[other][0] >= row_cost[row][0]",
        "test": "order", "expect": r"SYNDROME ORDER check \d+: slot",
        "about": "selection prefers a costlier head over an earlier row",
        "also": [(83, "row_cost[other][0] < row_cost[row][0]", "row_cost[other][0] > row_cost[row][0]")],
    },
    "order-duplicates": {
        "file": "bubble_cn.sv", "line": 40,
        "old": "kept[a] = 1'b0;", "new": "kept[a] = 1'b1;",
        "test": "order", "expect": r"SYNDROME ORDER check \d+: slot",
        "about": "duplicate removal keeps every grid entry",
    },
    "dual-18": {
        "file": "event_pulse.sv", "line": 15,
        "old": "pulse <= first | (event_in & rst_n);", "new": "pulse <= first | (event_in & (rst_n | MUTATED));",
        "test": "top", "expect": r"MISMATCH reset drop.*FRAMES_DROPPED rose by \d+, expected 1",
        "about": "dropped-event pulse: rst_n stuck at 1 in the pulse term",
        "also": [(2, "module event_pulse (", "module event_pulse #(parameter bit MUTATED = 1'b0) ("),
                 ("ldpc_dec.sv", 509, "event_pulse u_dropped_pulse (",
                  "event_pulse #(.MUTATED(1'b1)) u_dropped_pulse (")],
    },
    "dual-94": {
        "file": "ram_1r1w_128x64.sv", "line": 28,
        "old": "read_enable_q <= read_enable;", "new": "read_enable_q <= 1'b1;",
        "test": "bank", "expect": r"MISMATCH at \d+: read strobe 1, write strobe [01], expected 0",
        "about": "read_enable_q stuck at 1, in every bank of the copy",
        "also": [(25, "read_enable_q <= 1'b0;", "read_enable_q <= 1'b1;")],
    },
    "dual-99": {
        "file": "cnu.sv", "line": 184,
        "old": "if (stage[CNU_LATENCY-1]) begin", "new": "if (!stage[CNU_LATENCY-1]) begin",
        "test": "hold", "expect": r"MISMATCH at \d+: check_ok changed from [01] to [01] outside the write-back",
        "about": "stage[17] inverted as the load condition of check_ok, in every unit of the copy",
    },
    "dual-105": {
        "file": "sched.sv", "line": 261,
        "old": "unit0_write_marker <= wb_valid[0];", "new": "unit0_write_marker <= 1'b1;",
        "test": "top", "expect": r"MISMATCH round trip: PERF_ROUND_TRIP after frame 0 \d+, expected 22",
        "about": "unit0_write_marker stuck at 1",
        "also": [(256, "unit0_write_marker <= 1'b0;", "unit0_write_marker <= 1'b1;")],
    },
    "dual-108": {
        "file": "cnu.sv", "line": 174,
        "old": "(|stage[15:8])", "new": "(|stage[15:8] || j == 10)",
        "test": "hold", "expect": r"MISMATCH at \d+: write-back word 10 changed from \w+ to \w+ outside the merge",
        "about": "lane 10: merge stuck at 1, in every unit of the copy",
    },
}


def edit(path, line, old, new):
    lines = path.read_text().splitlines(keepends=True)
    if line > len(lines) or lines[line - 1].count(old) != 1:
        sys.exit(f"mutant tests: {path.name}:{line} does not hold '{old}' once")
    lines[line - 1] = lines[line - 1].replace(old, new)
    path.write_text("".join(lines))


def make_copy(name, folder):
    mutant = MUTANTS[name]
    rtl = folder / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    edit(rtl / mutant["file"], mutant["line"], mutant["old"], mutant["new"])
    files = [mutant["file"]]
    for extra in mutant.get("also", []):
        file = extra[0] if len(extra) == 4 else mutant["file"]
        line, old, new = extra[-3:]
        edit(rtl / file, line, old, new)
        if file not in files:
            files.append(file)
    diff = "".join(subprocess.run(["diff", "-u", str(ROOT / "rtl" / file), str(rtl / file)],
                                  capture_output=True, text=True).stdout for file in files)
    (folder / "mutant.diff").write_text(diff)
    return rtl


def command(test, rtl, folder):
    if test == "cnu":
        return ["bash", "tests/cnu/run.sh"], {"CNU_RTL": str(rtl), "CNU_BUILD": str(folder / "cnu")}
    if test == "feed":
        return ["bash", "tests/feed/run.sh"], {"FEED_RTL": str(rtl), "FEED_BUILD": str(folder / "feed")}
    if test == "order":
        return [sys.executable, "tests/order/run.py", "--rtl", str(rtl), "--build", str(folder / "order")], {}
    if test == "bank":
        return ["bash", "tests/bank/run.sh"], {"BANK_RTL": str(rtl), "BANK_BUILD": str(folder / "bank")}
    if test == "hold":
        return ["bash", "tests/hold/run.sh"], {"HOLD_RTL": str(rtl), "HOLD_BUILD": str(folder / "hold")}
    if test == "top":
        return ["bash", "tests/top/run.sh"], {"TOP_RTL": str(rtl), "TOP_BUILD": str(folder / "top")}
    raise ValueError(test)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="mutants to run (default: all)")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "mutant-tests")
    parser.add_argument("--jobs", type=int, default=1, help="mutants run side by side")
    arguments = parser.parse_args()

    names = arguments.names or list(MUTANTS)
    unknown = [name for name in names if name not in MUTANTS]
    if unknown:
        sys.exit(f"mutant tests: unknown mutant {', '.join(unknown)}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda name: run_one(name, arguments.build), names))

    # The lines are printed in the table's order, whatever order the runs ended in.
    missed = 0
    for name, caught, seconds, found in results:
        mutant = MUTANTS[name]
        missed += not caught
        verdict = "caught" if caught else "MISSED"
        print(f"{name:18s} {mutant['file']}:{mutant['line']:<4d} {mutant['test']:6s} {verdict:7s} {seconds:5.0f} s  "
              f"{mutant['about']}")
        if found:
            print(f"    {found[0].strip()[:200]}")

    print(f"mutant tests: {len(names) - missed} passed, {missed} failed")
    if missed:
        sys.exit(1)


def run_one(name, build):
    mutant = MUTANTS[name]
    folder = (build / name).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    rtl = make_copy(name, folder)
    program, variables = command(mutant["test"], rtl, folder)
    start = time.monotonic()
    result = subprocess.run(program, cwd=ROOT, env={**os.environ, **variables},
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    seconds = time.monotonic() - start
    (folder / "test.log").write_text(result.stdout)

    # Only the test's own verdict counts, so a copy that fails to build is not taken as caught.
    found = re.findall(f".*{mutant['expect']}.*", result.stdout)
    caught = result.returncode != 0 and bool(found)
    return name, caught, seconds, found


if __name__ == "__main__":
    main()
