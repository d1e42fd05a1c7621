#!/usr/bin/env python3
"""List the DRC windows that sign-off runs covered, from the window clips in their drc folders."""
import argparse
import math
import sys
from pathlib import Path

import klayout.db as db

# The die is cut into windows of at most 10 um a side, all of one size.
WINDOW_UM = 10.0
MARGIN_UM = 0.6  # clips reach this far past their window
ROUTING_LAYERS = [20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95]  # M2 to M9, V1 to V9


def fail(message):
    sys.exit(f"drc windows: {message}")


# A clip holds every wire and via that touches its window grown by the margin, whole, so each
# of them reaches into that box. The smallest box that all of them reach into (the clip's core)
# therefore lies inside it, and inside no other window's grown box unless it is narrower than
# twice the margin. Cells are left out, because a clip also holds cells from further away.
def clip_window(clip, die_width, die_height, columns, rows):
    layout = db.Layout()
    try:
        layout.read(str(clip))
    except RuntimeError as error:
        fail(f"cannot read {clip}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{clip} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    if top.bbox().empty():
        fail(f"{clip} is empty")

    # Die check
    extent = top.dbbox()
    if max(abs(extent.left), abs(extent.bottom), abs(extent.right - die_width), abs(extent.top - die_height)) > layout.dbu:
        fail(f"{clip} spans {extent}, not the die of {die_width:.3f} x {die_height:.3f} um")

    # Core of the wiring
    west = south = math.inf
    east = north = -math.inf
    for number in ROUTING_LAYERS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            box = polygon.bbox()
            west = min(west, box.right)
            east = max(east, box.left)
            south = min(south, box.top)
            north = max(north, box.bottom)
    if west == math.inf:
        fail(f"{clip} holds no wire or via")
    if west >= east or south >= north:
        fail(f"{clip} holds too few wires to bound a window")
    core = db.Box(west, south, east, north).to_dtype(layout.dbu)

    # Window
    width = die_width / columns
    height = die_height / rows
    reach = MARGIN_UM + layout.dbu
    fits_x = [x for x in range(columns) if x * width - reach <= core.left and core.right <= (x + 1) * width + reach]
    fits_y = [y for y in range(rows) if y * height - reach <= core.bottom and core.top <= (y + 1) * height + reach]
    if len(fits_x) != 1 or len(fits_y) != 1:
        windows = " ".join(f"{x},{y}" for x in fits_x for y in fits_y) or "none"
        fail(f"core {core} of {clip} fits {windows} of the windows of {width:.3f} x {height:.3f} um "
             f"with {MARGIN_UM} um around each, not exactly one")
    return fits_x[0], fits_y[0]


parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("folders", nargs="+", type=Path)
args = parser.parse_args()
if min(args.die) <= 0:
    fail(f"die of {args.die[0]} x {args.die[1]} um")

columns = math.ceil(args.die[0] / WINDOW_UM)
rows = math.ceil(args.die[1] / WINDOW_UM)
width = args.die[0] / columns
height = args.die[1] / rows
union = set()
for folder in args.folders:
    clips = sorted(folder.glob("window*.gds"))
    if not clips:
        fail(f"no window clips in {folder}")
    covered = {}
    for clip in clips:
        window = clip_window(clip, args.die[0], args.die[1], columns, rows)
        if window in covered:
            fail(f"{covered[window].name} and {clip.name} in {folder} both fall on window {window[0]},{window[1]}")
        covered[window] = clip
    union |= set(covered)
    print(f"{folder}: {len(covered)} windows (column,row): " + " ".join(f"{x},{y}" for x, y in sorted(covered)))
print(f"together: {len(union)} of {columns * rows} windows of {width:.3f} x {height:.3f} um "
      f"({100.0 * len(union) / (columns * rows):.1f}%)")
