#!/usr/bin/env python3
"""Test of scripts/drc_windows.py on window clips that this test draws.

A clip holds the wiring within 0.6 um of its window. The first clip is window 3,11 of the
derivative's die with long wires across it and three of its four vias in the margin west of it,
inside window 2,11, so a vote of via centres names the wrong window; the script must name 3,11.
The second clip has wiring across two whole windows, which fits no single window; the script must
fail on it."""
import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
DIE = (233.28, 164.16)          # ldpc_dec_dual
COLUMNS, ROWS = 24, 17           # windows of 9.720 x 9.656 um
WIRE, VIA, MARKER = 20, 21, 235  # two of the script's routing layers, and a layer that it ignores
SCRIPT = ROOT / "scripts" / "drc_windows.py"


def clip(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clip")
    # The die's corners, as a clip of the whole die carries them
    marker = layout.layer(MARKER, 0)
    top.shapes(marker).insert(db.DBox(0, 0, 0.1, 0.1))
    top.shapes(marker).insert(db.DBox(DIE[0] - 0.1, DIE[1] - 0.1, DIE[0], DIE[1]))
    for layer, box in boxes:
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(*box))
    layout.write(str(path))


def edge_wires(x, y, width, height):
    """Wires along the four edges of a box, each reaching 0.5 um past it."""
    return [
        (WIRE, (x - 0.5, y + 0.2, x + width + 0.5, y + 0.25)),
        (WIRE, (x - 0.5, y + height - 0.25, x + width + 0.5, y + height - 0.2)),
        (WIRE, (x + 0.2, y - 0.5, x + 0.25, y + height + 0.5)),
        (WIRE, (x + width - 0.25, y - 0.5, x + width - 0.2, y + height + 0.5)),
    ]


def run(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), "--die", str(DIE[0]),
                             str(DIE[1]), str(folder)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "drc-windows-test")
    parser.add_argument("--script", type=Path, default=ROOT / "scripts" / "drc_windows.py",
                        help="the script under test")
    arguments = parser.parse_args()
    build = arguments.build
    global SCRIPT
    SCRIPT = arguments.script
    width, height = DIE[0] / COLUMNS, DIE[1] / ROWS
    x0, y0 = 3 * width, 11 * height
    failures = []

    # Few vias, most of them in the margin on the west side
    few = build / "few_vias"
    few.mkdir(parents=True, exist_ok=True)
    for old in few.glob("*.gds"):
        old.unlink()
    clip(few / "window0.gds", edge_wires(x0, y0, width, height) + [
        (VIA, (x0 - 0.40, y0 + 4.0, x0 - 0.35, y0 + 4.1)),
        (VIA, (x0 - 0.30, y0 + 4.0, x0 - 0.25, y0 + 4.1)),
        (VIA, (x0 - 0.20, y0 + 4.0, x0 - 0.15, y0 + 4.1)),
        (VIA, (x0 + 5.0, y0 + 4.0, x0 + 5.05, y0 + 4.1)),
    ])
    status, text = run(few)
    print(text.strip())
    if status != 0 or "1 windows (column,row): 3,11" not in text:
        failures.append("the clip of window 3,11 with its vias in the west margin is not named 3,11")

    # Wiring across two whole windows fits none
    wide = build / "two_windows"
    wide.mkdir(parents=True, exist_ok=True)
    for old in wide.glob("*.gds"):
        old.unlink()
    clip(wide / "window0.gds", edge_wires(x0, y0, 2 * width, height) + [
        (VIA, (x0 + 5.0, y0 + 4.0, x0 + 5.05, y0 + 4.1)),
    ])
    status, text = run(wide)
    print(text.strip())
    if status == 0 or "not exactly one" not in text:
        failures.append("a clip across two windows does not fail")

    for failure in failures:
        print(f"drc windows test: FAIL: {failure}")
    print(f"drc windows test: {2 - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
