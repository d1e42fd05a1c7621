#!/usr/bin/env python3
"""List the DRC windows that sign-off runs covered, from the window clips in their drc folders."""
import argparse
import math
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

# The die is cut into windows of at most 10 um a side, all of one size.
WINDOW_UM = 10.0
VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)]


# A clip holds every shape that touches its window, so long wires reach far past it, but vias
# are short. The window that holds the most via centres is the clip's own.
def clip_window(clip, width, height):
    layout = db.Layout()
    layout.read(str(clip))
    top = layout.top_cell()
    votes = Counter()
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            centre = polygon.bbox().to_dtype(layout.dbu).center()
            votes[(int(centre.x // width), int(centre.y // height))] += 1
    if not votes:
        sys.exit(f"drc windows: no via in {clip}")
    return votes.most_common(1)[0][0]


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
    covered = {clip_window(clip, width, height) for clip in clips}
    if len(covered) != len(clips):
        sys.exit(f"drc windows: {len(clips)} clips in {folder} fall on {len(covered)} windows")
    union |= covered
    print(f"{folder}: {len(covered)} windows (column,row): " + " ".join(f"{x},{y}" for x, y in sorted(covered)))
print(f"together: {len(union)} of {columns * rows} windows of {width:.3f} x {height:.3f} um "
      f"({100.0 * len(union) / (columns * rows):.1f}%)")
