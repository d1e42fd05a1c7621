#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

MACRO = "fakeregfile_128x64"

# Power analysis adds the specification's 2 mW for each memory instance, so the
# view's own clock energy and leakage are taken out to avoid counting them twice.
GROUPS = ("internal_power", "leakage_power")
ATTRIBUTES = ("cell_leakage_power",)


def kit_view():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("memory_lib: FLOW_HOME is not set")
    return Path(flow_home) / "platforms/asap7/lib/NLDM" / f"{MACRO}.lib"


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced braces in the group at offset {start}")


def strip_power(text):
    removed = {name: 0 for name in GROUPS + ATTRIBUTES}

    # GROUPS
    head = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(GROUPS), re.MULTILINE)
    kept = []
    position = 0
    for match in head.finditer(text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        if text[end:end + 1] == "\n":
            end += 1
        kept.append(text[position:match.start()])
        removed[match.group(1)] += 1
        position = end
    kept.append(text[position:])
    text = "".join(kept)

    # ATTRIBUTES
    for name in ATTRIBUTES:
        text, count = re.subn(r"^[ \t]*%s\s*:[^;]*;[ \t]*\n" % name, "", text, flags=re.MULTILINE)
        removed[name] += count

    return text, removed


def read_back(path):
    script = f"""
if {{[catch {{read_liberty {path}}} message]}} {{
    puts "read_liberty failed: $message"
    exit 1
}}
if {{[llength [get_lib_cells {MACRO}/{MACRO}]] != 1}} {{
    puts "no cell {MACRO} in the copy"
    exit 1
}}
exit 0
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, timeout=120)
    finally:
        os.unlink(handle.name)
    log = result.stdout + result.stderr
    if result.returncode != 0 or re.search(r"\b(Error|ERROR|Warning)\b", log):
        sys.exit(f"memory_lib: {path} does not read back\n{log}")


def main():
    parser = argparse.ArgumentParser(description="Copy the register file's Liberty view without power.")
    parser.add_argument("folder", type=Path, help="output folder")
    parser.add_argument("--source", type=Path, default=None, help="Liberty view to copy (default: the kit's)")
    arguments = parser.parse_args()

    source = arguments.source or kit_view()
    text, removed = strip_power(source.read_text())
    missing = [name for name in ("internal_power", "cell_leakage_power") if removed[name] == 0]
    if missing:
        sys.exit(f"memory_lib: found no {', '.join(missing)} in {source}")

    arguments.folder.mkdir(parents=True, exist_ok=True)
    target = arguments.folder / f"{MACRO}.lib"
    target.write_text(text)
    read_back(target)

    counts = ", ".join(f"{count} {name}" for name, count in removed.items())
    print(f"memory_lib: wrote {target} without {counts}")


if __name__ == "__main__":
    main()
