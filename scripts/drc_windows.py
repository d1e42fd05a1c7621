#!/usr/bin/env python3
"""List the DRC windows that sign-off runs covered, from the window clips in their drc folders."""
import argparse
import math
import sys
from pathlib import Path

import klayout.db as db

# The die is cut into windows of at most 10 um a side, all of one size.
WINDOW_UM = 10.0


# Layers with a few shapes only, such as labels or a lone marker, can lie in a corner of the halo.
MIN_SHAPES = 50


# A clip holds every shape that touches its window, so each layer's box covers the window and
# long wires reach far past it. The boxes of all layers meet on the window and its halo.
def clip_centre(clip):
    layout = db.Layout()
    layout.read(str(clip))
    top = layout.top_cell()
    common = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() < MIN_SHAPES:
            continue
        box = region.bbox()
        common = box if common is None else common & box
    if common is None or common.empty():
        sys.exit(f"drc windows: no common box in {clip}")
    return common.to_dtype(layout.dbu).center()


parser = argparse.ArgumentParser()
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("folders", nargs="+", type=Path)
args = parser.parse_args()

columns = math.ceil(args.die[0] / WINDOW_UM)
rows = math.ceil(args.die[1] / WINDOW_UM)
width = args.die[0] / columns
height = args.die[1] / rows
union = set()
for folder in args.folders:
    clips = sorted(folder.glob("window*.gds"))
    if not clips:
        sys.exit(f"drc windows: no window clips in {folder}")
    covered = set()
    for clip in clips:
        centre = clip_centre(clip)
        covered.add((int(centre.x // width), int(centre.y // height)))
    if len(covered) != len(clips):
        sys.exit(f"drc windows: {len(clips)} clips in {folder} fall on {len(covered)} windows")
    union |= covered
    print(f"{folder}: {len(covered)} windows (column,row): " + " ".join(f"{x},{y}" for x, y in sorted(covered)))
print(f"together: {len(union)} of {columns * rows} windows of {width:.3f} x {height:.3f} um "
      f"({100.0 * len(union) / (columns * rows):.1f}%)")
