#!/usr/bin/env python3
"""Write the block's pin map, by side and layer, from the LEF abstract of the hand-off views.

Each signal pin is placed on the die edge that its shape touches. Pins of one bus on one side
and layer form one row, with the span along the edge and the pitch. Supply pins are listed by
net, side and layer, with the number of shapes and their span. The output is a
reStructuredText fragment. The script fails on a pin with no shape, a shape that touches no
edge, a bus whose pins lie on more than one side or layer, or a LEF statement inside a pin that
it does not read.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIDES = ("west", "east", "south", "north")
EDGE_TOLERANCE = 1e-6


def fail(message):
    print(f"pin map: FAIL: {message}")
    sys.exit(1)


# LEF READING
def read_lef(path, cell):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}\b", text, flags=re.S | re.M)
    if macro is None:
        fail(f"{path} has no MACRO {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
    if size is None:
        fail(f"MACRO {cell} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, flags=re.S | re.M):
        pins.append(read_pin(match.group(1), match.group(2)))
    if not pins:
        fail(f"MACRO {cell} has no PIN")
    return width, height, pins


def read_pin(name, body):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("PORT", "END"):
            continue
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer is not None and len(words) == 5:
            pin["shapes"].append((layer, *map(float, words[1:])))
        else:
            fail(f"pin {name}: unread statement '{line.strip()}'")
    if not pin["shapes"]:
        fail(f"pin {name} has no shape")
    if pin["direction"] is None:
        fail(f"pin {name} has no direction")
    return pin


# SIDES
def side_of(shape, width, height, pin):
    _, x0, y0, x1, y1 = shape
    touched = []
    if abs(x0) < EDGE_TOLERANCE:
        touched.append("west")
    if abs(x1 - width) < EDGE_TOLERANCE:
        touched.append("east")
    if abs(y0) < EDGE_TOLERANCE:
        touched.append("south")
    if abs(y1 - height) < EDGE_TOLERANCE:
        touched.append("north")
    if len(touched) != 1:
        fail(f"pin {pin}: shape ({x0}, {y0}, {x1}, {y1}) touches {len(touched)} edges")
    return touched[0]


def position_along(shape, side):
    _, x0, y0, x1, y1 = shape
    if side in ("south", "north"):
        return (x0 + x1) / 2
    return (y0 + y1) / 2


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# TABLES
def signal_rows(pins, width, height):
    buses = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        side = side_of(shape, width, height, pin["name"])
        base, index = bus_of(pin["name"])
        buses[base].append((side, shape[0], pin["direction"], index, position_along(shape, side)))
    rows = []
    for base, members in buses.items():
        places = {(side, layer, direction) for side, layer, direction, _, _ in members}
        if len(places) != 1:
            fail(f"bus {base} lies on {sorted(places)}")
        side, layer, direction = places.pop()
        positions = sorted(position for *_, position in members)
        indices = sorted(index for _, _, _, index, _ in members if index is not None)
        lowest = min(members, key=lambda member: member[4])[3]
        steps = sorted({round(b - a, 4) for a, b in zip(positions, positions[1:])})
        name = f"{base}[{indices[-1]}:{indices[0]}]" if indices else base
        rows.append((SIDES.index(side), positions[0], side, layer, name, direction.lower(), len(members),
                     "" if lowest is None else f"[{lowest}]", positions[0], positions[-1],
                     steps[0] if steps else None))
    return sorted(rows)


def supply_rows(pins, width, height):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        groups = defaultdict(list)
        for shape in pin["shapes"]:
            side = side_of(shape, width, height, pin["name"])
            groups[(side, shape[0])].append(position_along(shape, side))
        for (side, layer), positions in sorted(groups.items()):
            positions.sort()
            steps = sorted({round(b - a, 4) for a, b in zip(positions, positions[1:])})
            rows.append((pin["name"], side, layer, len(positions), positions[0], positions[-1],
                         steps[0] if steps else None))
    if not rows:
        fail("no supply pin")
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def um(value):
    return "" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", type=Path)
    parser.add_argument("--cell", default="ldpc_dec")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if not args.lef.is_file():
        fail(f"{args.lef} is missing")
    width, height, pins = read_lef(args.lef, args.cell)
    signals = signal_rows(pins, width, height)
    supplies = supply_rows(pins, width, height)

    lines = [
        ".. Generated by scripts/pin_map.py from the abstract " + args.cell + ".lef of the hand-off views.",
        "   Do not edit: make pin-map writes it, and make pin-map-check compares it with the built views.",
        "",
        f"Signal pins of the abstract, {len([p for p in pins if p['use'] not in ('POWER', 'GROUND')])} in all."
        " Positions are pin centres in um from the block origin, along the edge (x on the south and"
        " north edges, y on the west and east edges); the first bit is the bus bit at the lowest position.",
        "",
    ]
    count = defaultdict(int)
    for row in signals:
        count[(row[2], row[3])] += row[6]
    lines += table(("side", "layer", "pins"), [(side, layer, number) for (side, layer), number in
                                               sorted(count.items(), key=lambda item: SIDES.index(item[0][0]))])
    lines.append("")
    lines += table(("side", "layer", "port", "direction", "pins", "first bit", "first", "last", "pitch"),
                   [(side, layer, f"``{name}``", direction, number, bit, um(first), um(last), um(pitch))
                    for _, _, side, layer, name, direction, number, bit, first, last, pitch in signals])
    lines += ["", "Supply pins of the abstract: the ends of the M7 straps on the north and south edges.", ""]
    lines += table(("net", "side", "layer", "shapes", "first x", "last x", "pitch"),
                   [(net, side, layer, number, um(first), um(last), um(pitch))
                    for net, side, layer, number, first, last, pitch in supplies])
    args.out.write_text("\n".join(lines) + "\n")
    print(f"pin map: {args.out}: {len(signals)} signal rows, {len(supplies)} supply rows")


if __name__ == "__main__":
    main()
