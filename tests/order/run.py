#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "tests" / "order" / "syndrome_order_check.sv"
MODELS = [ROOT / "tests" / "models" / "ICGx1_ASAP7_75t_R.sv", ROOT / "rtl" / "models" / "fakeregfile_128x64.sv"]
SUMMARY = re.compile(r"^SYNDROME ORDER (\S+): (\d+) checks, (\d+) failed$", re.MULTILINE)
RUN_SECONDS = 300


def sources(design, rtl):
    files = [str(path) for path in MODELS]
    files += [str(rtl / Path(name).relative_to("rtl")) for name in design["files"]]
    files += [str(CHECKER)] + [str(ROOT / name) for name in design["bench"]["files"]]
    return files


def build(design, rtl, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
               "--top-module", bench["top"], "--Mdir", str(folder / "obj"), "-o", "bench"]
    command += sources(design, rtl)
    log = folder / "build.log"
    with log.open("w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.stdout.write(log.read_text()[-4000:])
        sys.exit("syndrome order: the testbench did not build")
    return folder / "obj" / "bench"


def run(simulate, folder, plusargs, period):
    name = plusargs.lstrip("+").replace(" +", ",")
    log = folder / f"{name}.log"
    command = simulate + plusargs.split() + [f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_SECONDS)
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text, status = (expired.stdout or b"").decode(errors="replace"), "time-out"
    log.write_text(text)

    summaries = SUMMARY.findall(text)
    checks = sum(int(count) for _, count, _ in summaries)
    failed = sum(int(count) for _, _, count in summaries)
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        problems.append("no BENCH PASS")
    if not summaries:
        problems.append("no checker summary")
    elif checks == 0:
        problems.append("no check seen")
    if failed:
        problems.append(f"{failed} failed")
    errors = [line for line in text.splitlines() if "%Error" in line][:3]
    return name, checks, failed, problems, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "order")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder, or an edited copy of it")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--simulator", help="command that compiles and runs one run, with {files}, {top} and "
                                            "{timescale} in it; without it, one Verilator build serves every run")
    arguments = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    rtl = arguments.rtl.resolve()
    if arguments.simulator:
        arguments.build.mkdir(parents=True, exist_ok=True)
        bench = design["bench"]
        simulate = shlex.split(arguments.simulator.format(files=" ".join(sources(design, rtl)), top=bench["top"],
                                                          timescale=bench.get("timescale", "1ns/1ps")))
    else:
        simulate = [str(build(design, rtl, arguments.build, arguments.jobs))]
    period = design["clocks"][0]["period_ns"]

    plusargs = design["bench"]["plusargs"]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda entry: run(simulate, arguments.build, entry, period), plusargs))

    total = 0
    bad = 0
    for name, checks, failed, problems, errors in results:
        total += checks
        verdict = "ok" if not problems else "FAIL (" + ", ".join(problems) + ")"
        print(f"{name:24s} {checks:6d} checks  {verdict}")
        for line in errors:
            print(f"    {line}")
        bad += bool(problems)

    print(f"syndrome order: {total} checks in {len(results)} runs, {bad} runs failed")
    if bad or total == 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
