#!/usr/bin/env python3
"""Draw a placed or routed DEF with the cells of each unit in a colour of their own."""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

# Units by instance name, first match wins; any level of hierarchy may stand above them.
UNITS = [
    ("CNU0", re.compile(r"g_cnu\\?\[0\\?\]"), (214, 39, 40)),
    ("CNU1", re.compile(r"g_cnu\\?\[1\\?\]"), (31, 119, 180)),
    ("soft input", re.compile(r"u_llr_gen|u_load_ctrl"), (44, 160, 44)),
    ("decisions", re.compile(r"u_dec_out"), (255, 127, 14)),
    ("schedule, ports, registers", re.compile(r"u_sched|u_axil_regs|u_sym_port|u_msg_port"), (148, 103, 189)),
]
MEMORY = ("memories", (90, 90, 90))
OTHER = ("other cells", (200, 200, 200))
BACKGROUND = (255, 255, 255)


def read_def(path, sizes):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if body is None:
        sys.exit(f"unit picture: no COMPONENTS in {path}")
    cells = []
    for item in body.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
        if match is None:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"unit picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, int(x) / units, int(y) / units, width, height))
    return die, cells


def read_nets(path):
    text = Path(path).read_text()
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if body is None:
        sys.exit(f"unit picture: no NETS in {path}")
    nets = []
    for item in body.group(1).split(";"):
        members = re.findall(r"\( (\S+) \S+ \)", item)
        members = [member for member in members if member != "PIN"]
        if 1 < len(members) <= FANOUT_LIMIT:
            nets.append(members)
    return nets


# Synthesis names only the registers after their module. Other cells take the unit that most of
# their neighbours on nets of up to FANOUT_LIMIT pins have, in a few rounds out from the registers.
FANOUT_LIMIT = 24
ROUNDS = 6


def spread_units(cells, nets):
    unit = {}
    for name, master, *_ in cells:
        for index, (_, pattern, _) in enumerate(UNITS):
            if pattern.search(name):
                unit[name] = index
                break
    neighbours = {}
    for members in nets:
        for member in members:
            neighbours.setdefault(member, []).extend(members)
    for _ in range(ROUNDS):
        found = {}
        for name, master, *_ in cells:
            if name in unit or master.startswith("fakeregfile"):
                continue
            votes = {}
            for other in neighbours.get(name, []):
                if other in unit:
                    votes[unit[other]] = votes.get(unit[other], 0) + 1
            if votes:
                found[name] = max(votes, key=votes.get)
        if not found:
            break
        unit.update(found)
    return unit


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def colour_of(name, master, unit):
    if master.startswith("fakeregfile"):
        return MEMORY[1]
    if name in unit:
        return UNITS[unit[name]][2]
    return OTHER[1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, cells = read_def(args.def_path, read_sizes(args.lef))
    if not cells:
        sys.exit(f"unit picture: no placed cells in {args.def_path}")
    unit = spread_units(cells, read_nets(args.def_path))
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (args.width * height))
    counts = {}
    # Memories first, so that the cells in their halos stay visible.
    for name, master, x, y, w, h in sorted(cells, key=lambda cell: not cell[1].startswith("fakeregfile")):
        colour = colour_of(name, master, unit)
        counts[colour] = counts.get(colour, 0) + 1
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + w - die[0]) * scale))
        top = height - max(int((y + h - die[1]) * scale), int((y - die[1]) * scale) + 1)
        bottom = height - int((y - die[1]) * scale)
        for row in range(max(top, 0), min(bottom, height)):
            start = (row * args.width + max(left, 0)) * 3
            end = (row * args.width + min(right, args.width)) * 3
            pixels[start:end] = bytes(colour) * ((end - start) // 3)
    write_png(args.out, args.width, height, pixels)
    legend = [(label, colour) for label, _, colour in UNITS] + [MEMORY, OTHER]
    for label, colour in legend:
        print(f"unit picture: {label:28} rgb{colour} {counts.get(colour, 0)} cells")


if __name__ == "__main__":
    main()
