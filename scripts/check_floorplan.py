#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UTILIZATION_TOLERANCE = 0.025   # absolute, on the starting figure
ASPECT_TOLERANCE = 0.02         # relative
WIDTH_STEP = 1.728
HEIGHT_STEP = 8.64
RESERVE_OFFSET = 0.016
RESERVE_PITCH = 0.192
RESERVE_CLEARANCE = 0.048
MEMORY = "fakeregfile_128x64"
PAIR_GAP = 1.0                  # a back-to-back pair is at most this far apart (um)
NORTH_BANKS = {f"u_sym_bank_{j}" for j in range(6)} | {"u_msg_bank_0"}
SOUTH_BANKS = {f"u_sym_bank_{j}" for j in range(6, 12)} | {"u_msg_bank_1"}
PIN_SIDES = [
    (re.compile(r"^s_axis_llr_"), "west", "M4"),
    (re.compile(r"^m_axis_dec_"), "east", "M4"),
    (re.compile(r"^(s_axil_|irq$|core_clk$|axi_clk$|core_rst_n$|axi_rst_n$|scan_en$|scan_in|scan_out)"),
     "south", "M5"),
]
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


# READERS
def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [s.strip() for s in re.split(r";\s*\n", body) if s.strip().startswith("-")]


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = [(float(m.group(1)) / self.units, float(m.group(2)) / self.units, int(m.group(3)))
                     for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1", text, re.M)]
        self.vias = self._vias(statements(text, "VIAS") or [])
        self.components = {}
        for item in statements(text, "COMPONENTS") or []:
            match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                words = item.split()
                self.components[words[1]] = (words[2], "UNPLACED", None, None, None)
        self.pins = []
        for item in statements(text, "PINS") or []:
            name = item.split()[1]
            net = re.search(r"\+ NET (\S+)", item).group(1)
            use = re.search(r"\+ USE (\S+)", item)
            for port in re.split(r"\+ PORT", item)[1:] or [item]:
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    if place is None:
                        continue
                    px, py = int(place.group(1)), int(place.group(2))
                    corners = [ORIENTATIONS[place.group(3)](int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                    xs, ys = sorted(c[0] for c in corners), sorted(c[1] for c in corners)
                    self.pins.append((name, net, use.group(1) if use else "SIGNAL", layer,
                                      (px + xs[0]) / self.units, (py + ys[0]) / self.units,
                                      (px + xs[1]) / self.units, (py + ys[1]) / self.units))
        self.special = self._special(statements(text, "SPECIALNETS") or [])
        self.nets = {}
        for item in statements(text, "NETS") or []:
            name = item.split()[1]
            head = item.split("+")[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        self.region_lines = statements(text, "REGIONS")
        self.groups = statements(text, "GROUPS") or []

    def _vias(self, items):
        vias = {}
        for item in items:
            name = item.split()[1]
            shapes = []
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
                shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
            rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) (\S+) (\S+).*\+ CUTSPACING (\d+) (\d+)"
                             r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", item, re.S)
            if rule:
                cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty = rule.groups()
                rows, columns = 1, 1
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", item)
                if rowcol:
                    rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
                origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", item)
                ox, oy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
                width = columns * int(cut_x) + (columns - 1) * int(space_x)
                height = rows * int(cut_y) + (rows - 1) * int(space_y)
                x1, y1 = ox - width // 2, oy - height // 2
                shapes.append((cut, x1, y1, x1 + width, y1 + height))
                shapes.append((top, x1 - int(tx), y1 - int(ty), x1 + width + int(tx), y1 + height + int(ty)))
                shapes.append((bottom, x1 - int(bx), y1 - int(by), x1 + width + int(bx), y1 + height + int(by)))
            vias[name] = shapes
        return vias

    def _special(self, items):
        shapes = []
        for item in items:
            net = item.split()[1]
            for piece in re.split(r"\+ ROUTED|\bNEW\b", item)[1:]:
                match = re.match(r"\s*(\S+) (\d+)(.*)", piece, re.S)
                if not match:
                    continue
                layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
                rect = re.search(r"\+ RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest)
                via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
                if rect:
                    x, y = [int(v) for v in points[0]] if points else (0, 0)
                    x1, y1, x2, y2 = (int(v) for v in rect.groups())
                    shapes.append((net, layer, x + x1, y + y1, x + x2, y + y2))
                    continue
                resolved, last = [], None
                for px, py in points:
                    x = last[0] if px == "*" else int(px)
                    y = last[1] if py == "*" else int(py)
                    last = (x, y)
                    resolved.append(last)
                if via and via.group(1) in self.vias and resolved:
                    vx, vy = resolved[-1]
                    for via_layer, x1, y1, x2, y2 in self.vias[via.group(1)]:
                        shapes.append((net, via_layer, vx + x1, vy + y1, vx + x2, vy + y2))
                for (xa, ya), (xb, yb) in zip(resolved, resolved[1:]):
                    half = width // 2
                    shapes.append((net, layer, min(xa, xb) - (half if xa == xb else 0), min(ya, yb) - (half if ya == yb else 0),
                                   max(xa, xb) + (half if xa == xb else 0), max(ya, yb) + (half if ya == yb else 0)))
        return [(net, layer, x1 / self.units, y1 / self.units, x2 / self.units, y2 / self.units)
                for net, layer, x1, y1, x2, y2 in shapes]


# CHECKS
class Report:
    def __init__(self):
        self.misses = 0

    def line(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.misses += 1


def near_multiple(value, step, tolerance=0.0005):
    return abs(value / step - round(value / step)) * step < tolerance


def bank_of(name):
    match = re.search(r"(?:^|[./])(u_(?:sym|msg)_bank_\d+)[./]", name)
    return match.group(1) if match else None


def check_die(report, design, settings, outline):
    die, core_outline = tuple(outline[:4]), tuple(outline[4:])
    x1, y1, x2, y2 = design.die
    width, height = x2 - x1, y2 - y1
    ok = all(abs(a - b) < 0.0005 for a, b in zip(design.die, die))
    report.line("die", ok, f"({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um, "
                           "frozen outline ({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*die))
    core = core_box(design)
    ok = all(abs(a - b) < 0.0005 for a, b in zip(core, core_outline))
    report.line("core", ok, "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um, ".format(*core)
                            + "frozen core ({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*core_outline))
    config_outline = [float(v) for v in settings.get("DIE_AREA", "").split()] + \
                     [float(v) for v in settings.get("CORE_AREA", "").split()]
    ok = len(config_outline) == 8 and all(abs(a - b) < 0.0005 for a, b in zip(config_outline, die + core_outline))
    report.line("outline settings", ok, f"DIE_AREA {settings.get('DIE_AREA')}, CORE_AREA {settings.get('CORE_AREA')}")
    aspect = float(settings.get("FLOORPLAN_ASPECT", "nan"))
    ok = abs(width / height / aspect - 1) <= ASPECT_TOLERANCE
    report.line("aspect", ok, f"die {width:.3f} x {height:.3f} um, ratio {width / height:.3f} "
                          f"(target {aspect} +/- {ASPECT_TOLERANCE:.0%})")
    ok = near_multiple(width, WIDTH_STEP) and near_multiple(height, HEIGHT_STEP)
    report.line("die grid", ok, f"width {width / WIDTH_STEP:.3f} x {WIDTH_STEP} um, "
                                f"height {height / HEIGHT_STEP:.3f} x {HEIGHT_STEP} um")


def core_box(design):
    if not design.rows:
        return None
    left = min(x for x, y, n in design.rows)
    bottom = min(y for x, y, n in design.rows)
    return left, bottom, design.die[2] - left, design.die[3] - bottom


def check_utilization(report, design, sizes, settings, synthesized):
    x1, y1, x2, y2 = core_box(design)
    core = (x2 - x1) * (y2 - y1)
    target = float(settings.get("FLOORPLAN_UTILIZATION", "nan"))
    missing = sorted({master for master in synthesized if master not in sizes})
    if missing:
        report.line("starting utilization", False, f"no LEF size for {', '.join(missing[:5])}")
    else:
        start = sum(sizes[m][0] * sizes[m][1] for m in synthesized) / core
        report.line("starting utilization", abs(start - target) <= UTILIZATION_TOLERANCE,
                    f"{start:.1%} of the {core:.0f} um2 core (target {target:.0%} +/- {UTILIZATION_TOLERANCE:.1%})")
    placed = 0.0
    for master, status, *_ in design.components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            report.line("placed utilization", False, f"no LEF size for {master}")
            return
        placed += sizes[master][0] * sizes[master][1]
    report.line("placed utilization", placed / core < 1.0, f"{placed / core:.1%} (cells, taps and memories)")


def memories(design):
    found = {}
    for name, (master, status, x, y, orient) in design.components.items():
        if master == MEMORY:
            found[bank_of(name) or name] = (name, status, x, y, orient)
    return found


def check_macros(report, design, sizes, settings):
    banks = memories(design)
    width, height = sizes[MEMORY]
    core = core_box(design)
    report.line("memory count", len(banks) == 14 and set(banks) == NORTH_BANKS | SOUTH_BANKS,
                f"{len(banks)} memories found")
    faults = []
    for bank, (name, status, x, y, orient) in sorted(banks.items()):
        if status not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{bank} is {status}")
            continue
        if bank in NORTH_BANKS and abs(y + height - core[3]) > 0.0005:
            faults.append(f"{bank} is not flush with the north core edge")
        if bank in SOUTH_BANKS and abs(y - core[1]) > 0.0005:
            faults.append(f"{bank} is not flush with the south core edge")
        if x < core[0] or x + width > core[2]:
            faults.append(f"{bank} leaves the core")
    report.line("memory rows", not faults, "; ".join(faults) or "north row flush with the north core edge, "
                                                             "south row with the south one")

    # Each memory stands upright: R0 has its pins on the west edge, MY on the east edge.
    faults = []
    for bank, (name, status, x, y, orient) in banks.items():
        if orient not in ("N", "FN"):
            faults.append(f"{bank} in {orient}")
    for row in (NORTH_BANKS, SOUTH_BANKS):
        placed = sorted((banks[b][2], b) for b in row if b in banks)
        for (xa, a), (xb, b) in zip(placed, placed[1:]):
            if xb - (xa + width) < PAIR_GAP and not (banks[a][4] == "N" and banks[b][4] == "FN"):
                faults.append(f"{a} and {b} are paired, but not back to back")
    report.line("memory orientation", not faults, "; ".join(faults) or "all upright, pairs back to back")

    channel = float(settings.get("MACRO_CHANNEL", "nan"))
    narrowest, faults = None, []
    for row in (NORTH_BANKS, SOUTH_BANKS):
        placed = sorted((banks[b][2], b) for b in row if b in banks)
        for index, (x, bank) in enumerate(placed):
            if banks[bank][4] == "N":
                neighbour = placed[index - 1][0] + width if index > 0 else core[0]
                gap = x - neighbour
            else:
                neighbour = placed[index + 1][0] if index + 1 < len(placed) else core[2]
                gap = neighbour - (x + width)
            narrowest = gap if narrowest is None else min(narrowest, gap)
            if gap < channel:
                faults.append(f"{bank} pin edge faces {gap:.2f} um")
    report.line("pin channels", not faults and narrowest is not None,
                "; ".join(faults) or f"narrowest channel in front of a pin edge {narrowest:.2f} um (at least {channel} um)")
    return banks


def check_keepouts(report, design, sizes, settings, banks):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "nan"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "nan"))
    width, height = sizes[MEMORY]
    boxes = [(x - halo_x, y - halo_y, x + width + halo_x, y + height + halo_y) for _, _, x, y, _ in banks.values()]
    intruders = []
    for name, (master, status, x, y, orient) in design.components.items():
        if master == MEMORY or x is None or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        for bx1, by1, bx2, by2 in boxes:
            if x < bx2 - 0.0005 and x + cell_width > bx1 + 0.0005 and y < by2 - 0.0005 and y + cell_height > by1 + 0.0005:
                intruders.append(name)
                break
    report.line("keep-outs", not intruders,
                f"{len(intruders)} cells inside the {halo_x} x {halo_y} um memory halos"
                + (f", first {intruders[0]}" if intruders else ""))


def check_pins(report, design):
    x1, y1, x2, y2 = design.die
    faults, counts = [], defaultdict(int)
    for name, net, use, layer, px1, py1, px2, py2 in design.pins:
        if use in ("POWER", "GROUND"):
            continue
        side, wanted = None, None
        for pattern, pin_side, pin_layer in PIN_SIDES:
            if pattern.search(name):
                side, wanted = pin_side, pin_layer
                break
        edges = {"west": abs(px1 - x1) < 0.0005, "east": abs(px2 - x2) < 0.0005,
                 "south": abs(py1 - y1) < 0.0005, "north": abs(py2 - y2) < 0.0005}
        if side is None:
            faults.append(f"{name} has no planned side")
        elif not edges[side] or layer != wanted:
            actual = ",".join(edge for edge, on in edges.items() if on) or "inside"
            faults.append(f"{name} on {actual} {layer}, planned {side} {wanted}")
        counts[side] += 1
    names = {pin[0] for pin in design.pins if pin[2] not in ("POWER", "GROUND")}
    report.line("pin sides", not faults and len(names) > 0,
                "; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
                or f"{len(names)} pins: west {counts['west']}, east {counts['east']}, south {counts['south']}")

    faults = []
    supply = [pin for pin in design.pins if pin[2] in ("POWER", "GROUND")]
    for name, net, use, layer, px1, py1, px2, py2 in supply:
        if layer != "M7" or not (abs(py1 - y1) < 0.0005 or abs(py2 - y2) < 0.0005):
            faults.append(f"{name} pin on {layer} at ({px1:.3f}, {py1:.3f})")
    report.line("supply pins", not faults and len(supply) > 0,
                "; ".join(faults[:5]) or f"{len(supply)} M7 pin shapes, all at the north or south edge")


def reserve_distance(x1, x2):
    # Distance from the x extent of a shape to the nearest reserved M7 track centre
    first = int((x1 - RESERVE_OFFSET) // RESERVE_PITCH) - 1
    best = None
    for m in range(first, first + int((x2 - x1) / RESERVE_PITCH) + 4):
        centre = RESERVE_OFFSET + m * RESERVE_PITCH
        distance = 0.0 if x1 <= centre <= x2 else min(abs(centre - x1), abs(centre - x2))
        best = distance if best is None else min(best, distance)
    return best


def check_reserve(report, design):
    shapes = [(net, layer, x1, x2) for net, layer, x1, y1, x2, y2 in design.special if layer in ("M7", "V6")]
    shapes += [(name, layer, x1, x2) for name, net, use, layer, x1, y1, x2, y2 in design.pins if layer == "M7"]
    worst, faults = None, []
    for net, layer, x1, x2 in shapes:
        distance = reserve_distance(x1, x2)
        worst = distance if worst is None else min(worst, distance)
        if distance < RESERVE_CLEARANCE - 0.0005:
            faults.append(f"{net} {layer} at x {x1:.3f}-{x2:.3f} is {distance * 1000:.0f} nm from a reserved track")
    m7 = sum(1 for s in shapes if s[1] == "M7")
    report.line("M7 reserve", not faults and m7 > 0,
                "; ".join(faults[:3]) + (f" and {len(faults) - 3} more" if len(faults) > 3 else "")
                or f"{len(shapes)} M7/V6 shapes, nearest {worst * 1000:.0f} nm from a reserved centre "
                   f"(at least {RESERVE_CLEARANCE * 1000:.0f} nm)")


def check_layers(report, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.line("routing layers", (low, high) == ("M2", "M6"), f"signals on {low} to {high} (planned M2 to M6)")


def check_scan(report, design, lef_pins, chains):
    # Connectivity: net -> (component, pin) and component pin -> net
    pin_net = {}
    for net, terms in design.nets.items():
        for component, pin in terms:
            pin_net[(component, pin)] = net
    masters = {name: item[0] for name, item in design.components.items()}

    def driver(net):
        for component, pin in design.nets.get(net, []):
            if component == "PIN":
                continue
            if lef_pins.get(masters.get(component), {}).get(pin) == "OUTPUT":
                return component, pin
        return None

    def clock_port(component):
        net = pin_net.get((component, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for c, pin in design.nets.get(net, []) if c == "PIN"]
            if ports:
                return ports[0]
            source = driver(net)
            if source is None:
                return None
            cell = source[0]
            inputs = ["CLK"] if masters[cell].startswith("ICG") else \
                [p for p, d in lef_pins.get(masters[cell], {}).items() if d == "INPUT"]
            if len(inputs) != 1:
                return None
            net = pin_net.get((cell, inputs[0]))
        return None

    def next_scan_inputs(net, seen):
        # Follow buffers and inverter pairs from a net to the scan inputs it reaches
        found = []
        for component, pin in design.nets.get(net, []):
            master = masters.get(component, "")
            if pin == "SI" and master.startswith("SDF"):
                found.append(component)
            elif re.match(r"^(BUF|INV|HB|CKINV)", master) and pin == "A" and component not in seen:
                seen.add(component)
                out = pin_net.get((component, "Y"))
                if out:
                    found += next_scan_inputs(out, seen)
        return found

    def reaches_port(net, port, seen):
        # The port gate is an AND with scan_en, which passes the chain in shift mode
        if ("PIN", port) in design.nets.get(net, []):
            return True
        for component, pin in design.nets.get(net, []):
            if re.match(r"^(BUF|INV|HB|CKINV|AND2)", masters.get(component, "")) and pin == "A" and component not in seen:
                seen.add(component)
                out = pin_net.get((component, "Y"))
                if out and reaches_port(out, port, seen):
                    return True
        return False

    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    plain_flops = {name for name, master in masters.items() if master.startswith(("DFF", "DHL", "DLL"))}
    chained, lengths, faults = set(), [], []
    for chain in range(chains):
        start = pin_net.get(("PIN", f"scan_in[{chain}]"))
        members, clocks = [], set()
        current = next_scan_inputs(start, set()) if start else []
        while len(current) == 1 and current[0] not in chained:
            flop = current[0]
            chained.add(flop)
            members.append(flop)
            clocks.add(clock_port(flop))
            output = pin_net.get((flop, "QN"))
            current = next_scan_inputs(output, set()) if output else []
        if len(current) > 1:
            faults.append(f"chain {chain} forks after {len(members)} flops")
        last_net = pin_net.get((members[-1], "QN")) if members else None
        if not last_net or not reaches_port(last_net, f"scan_out[{chain}]", set()):
            faults.append(f"chain {chain} does not end on scan_out[{chain}]")
        wanted = {"axi_clk"} if chain == chains - 1 else {"core_clk"}
        if members and clocks != wanted:
            faults.append(f"chain {chain} clocks {sorted(str(c) for c in clocks)}, planned {sorted(wanted)}")
        lengths.append(len(members))
    left_out = scan_flops - chained
    if left_out:
        faults.append(f"{len(left_out)} scan flops in no chain, first {sorted(left_out)[0]}")
    core_lengths = lengths[:-1]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"core chains unbalanced ({min(core_lengths)} to {max(core_lengths)})")
    if 0 in lengths:
        faults.append("an empty chain")
    report.line("scan chains", not faults and len(lengths) == chains,
                "; ".join(faults) or f"{chains} chains, lengths {' '.join(str(n) for n in lengths)}")
    report.line("scan flops", not plain_flops,
                f"{len(scan_flops)} scan flops, {len(plain_flops)} flops without a scan twin")

    # Every clock gate opens in shift, by scan_en through buffers and inverter pairs
    enable_nets, pending = set(), [(pin_net.get(("PIN", "scan_en")), False)]
    while pending:
        net, inverted = pending.pop()
        if net is None or (net, inverted) in enable_nets:
            continue
        enable_nets.add((net, inverted))
        for component, pin in design.nets.get(net, []):
            master = masters.get(component, "")
            if re.match(r"^(BUF|HB|INV|CKINV)", master) and pin == "A":
                pending.append((pin_net.get((component, "Y")), inverted != master.startswith(("INV", "CKINV"))))
    gates = sorted(name for name, master in masters.items() if master.startswith("ICG"))
    off_scan = [name for name in gates if (pin_net.get((name, "SE")), False) not in enable_nets]
    report.line("clock gate test enables", gates and not off_scan,
                f"{len(off_scan)} of {len(gates)} clock gates not enabled by scan_en"
                + (f", first {off_scan[0]}" if off_scan else ""))


def synthesized_masters(path):
    masters = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s+([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\($", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="the flow's settings and the design's")
    parser.add_argument("--outline", nargs=8, type=float, required=True,
                        metavar=("DIE_X1", "DIE_Y1", "DIE_X2", "DIE_Y2", "CORE_X1", "CORE_Y1", "CORE_X2", "CORE_Y2"))
    parser.add_argument("--synth-netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sources")
    arguments = parser.parse_args()

    report = Report()
    for path in [arguments.def_file, arguments.synth_netlist] + arguments.config + arguments.lef:
        if not Path(path).is_file():
            report.line("inputs", False, f"{path} is missing")
    if report.misses:
        return 1

    settings = {}
    for path in arguments.config:
        settings.update(read_config(path))
    sizes, lef_pins = read_lef_sizes(arguments.lef)
    design = Def(arguments.def_file)
    if not design.rows or not design.components:
        report.line("inputs", False, f"{arguments.def_file} has no rows or components")
        return 1

    check_die(report, design, settings, arguments.outline)
    check_utilization(report, design, sizes, settings, synthesized_masters(arguments.synth_netlist))
    banks = check_macros(report, design, sizes, settings)
    check_keepouts(report, design, sizes, settings, banks)
    check_pins(report, design)
    check_layers(report, settings)
    check_reserve(report, design)
    check_scan(report, design, lef_pins, int(settings.get("SCAN_CHAINS", "8")))
    if arguments.sources:
        lines = Path(arguments.sources).read_text().split() if Path(arguments.sources).is_file() else []
        report.line("feed points", len(lines) > 0, f"{len(lines) // 4} M7 feed points in {arguments.sources}")

    print(f"{'FAIL' if report.misses else 'PASS'} floorplan check: {report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
