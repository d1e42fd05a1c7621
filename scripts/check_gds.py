#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print("gds check: FAIL: the klayout Python module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

FORBIDDEN = ("M8", "M9", "V7", "V8")
RESERVED = ("M7", "V6")
RESERVE_OFFSET_UM = 0.016
RESERVE_PITCH_UM = 0.192
RESERVE_CLEARANCE_UM = 0.048
OUTLINE = "DIEAREA"


def fail(message):
    print(f"gds check: FAIL: {message}")
    sys.exit(1)


# LAYER NUMBERS
def read_layer_map(path):
    text = Path(path).read_text()
    numbers = {}
    for body in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, flags=re.S):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", body):
            numbers[name] = (int(layer), int(datatype))
    for name in FORBIDDEN + RESERVED + (OUTLINE,):
        if name not in numbers:
            fail(f"{path} maps no layer {name}")
    return numbers


# ORIGIN
def die_origin(layout, top, outline):
    # The reserve is measured from the die corner, which must be the cell origin as well,
    # because the top places the GDS cell by its origin and the abstract by the die corner.
    index = layout.find_layer(*outline)
    if index is None or top.shapes(index).is_empty():
        fail(f"no die outline on {outline[0]}/{outline[1]} in {top.name}")
    box = db.Region(top.shapes(index)).bbox()
    if box.left != 0 or box.bottom != 0:
        fail(f"the die outline starts at ({box.left * layout.dbu:.4f}, {box.bottom * layout.dbu:.4f}) um, not at the cell origin")
    return box


# RESERVE DISTANCE
def reserve_distance(left, right, offset, pitch):
    # distance in database units from the x extent to the nearest reserved centre
    index = (left - offset) // pitch
    best = None
    for m in range(index - 1, (right - offset) // pitch + 2):
        centre = offset + m * pitch
        distance = 0 if left <= centre <= right else min(abs(centre - left), abs(centre - right))
        best = distance if best is None else min(best, distance)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="ldpc_dec")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--list", type=int, default=10, help="faults printed per kind")
    args = parser.parse_args()

    if not Path(args.gds).is_file():
        fail(f"{args.gds} does not exist")
    numbers = read_layer_map(args.layer_map)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    if [cell.name for cell in layout.top_cells()] != [args.top]:
        fail(f"top cells are {', '.join(cell.name for cell in layout.top_cells())}, expected {args.top} alone")
    dbu = layout.dbu
    die = die_origin(layout, top, numbers[OUTLINE])

    offset = round(RESERVE_OFFSET_UM / dbu)
    pitch = round(RESERVE_PITCH_UM / dbu)
    clearance = round(RESERVE_CLEARANCE_UM / dbu)
    if abs(offset * dbu - RESERVE_OFFSET_UM) > 1e-9 or abs(pitch * dbu - RESERVE_PITCH_UM) > 1e-9:
        fail(f"the reserve grid is off the database unit of {dbu} um")

    forbidden_layers = {numbers[name][0]: name for name in FORBIDDEN}
    reserved_layers = {numbers[name][0]: name for name in RESERVED}
    counts = Counter()
    nearest = {}
    faults = []

    # Every datatype of these layer numbers counts, pins and labels included. Labels on M7 and V6
    # have no extent, so they are left out of the distance check.
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in forbidden_layers:
            name = forbidden_layers[info.layer]
            for item in top.begin_shapes_rec(index).each():
                box = item.shape().bbox().transformed(item.trans())
                counts[name] += 1
                if counts[name] <= args.list:
                    faults.append(f"{name} shape ({info.layer}/{info.datatype}) at {box.to_dtype(dbu)} um")
        elif info.layer in reserved_layers:
            name = reserved_layers[info.layer]
            for item in top.begin_shapes_rec(index).each():
                shape = item.shape()
                if shape.is_text():
                    counts[f"{name} labels"] += 1
                    continue
                box = shape.bbox().transformed(item.trans())
                counts[name] += 1
                distance = reserve_distance(box.left, box.right, offset, pitch)
                nearest[name] = distance if name not in nearest else min(nearest[name], distance)
                if distance < clearance:
                    counts[f"{name} in reserve"] += 1
                    if counts[f"{name} in reserve"] <= args.list:
                        faults.append(f"{name} shape ({info.layer}/{info.datatype}) at {box.to_dtype(dbu)} um is "
                                      f"{distance * dbu * 1000:.2f} nm from a reserved M7 centre")

    # REPORT
    tracks = (die.right - offset) // pitch + 1
    print(f"gds check: {args.gds}, cell {args.top}, die {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um "
          f"at the origin, database unit {dbu} um")
    print(f"gds check: {tracks} reserved M7 centres at x = {RESERVE_OFFSET_UM} + {RESERVE_PITCH_UM} m um, "
          f"clearance {RESERVE_CLEARANCE_UM * 1000:.0f} nm")
    print("layer  shapes  in reserve  nearest to a centre (nm)")
    for name in RESERVED:
        closest = f"{nearest[name] * dbu * 1000:.2f}" if name in nearest else "-"
        print(f"{name:5s}  {counts[name]:6d}  {counts[name + ' in reserve']:10d}  {closest}")
    for name in FORBIDDEN:
        print(f"{name:5s}  {counts[name]:6d}  {'-':>10s}  -")
    print(f"gds check: {sum(counts[name + ' labels'] for name in RESERVED)} M7 and V6 labels not measured")
    if counts["M7"] == 0:
        faults.append("no M7 shape at all, so the GDS is not the block's")
    for fault in faults:
        print(f"gds check: {fault}")
    total = sum(counts[name] for name in FORBIDDEN) + sum(counts[name + " in reserve"] for name in RESERVED)
    if faults:
        fail(f"{total} shapes on a barred layer or in the M7 reserve")
    print("gds check: PASS")


if __name__ == "__main__":
    main()
