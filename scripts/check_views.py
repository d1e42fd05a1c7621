#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

TOP = "ldpc_dec"
TRACK_OFFSET = Decimal("0.016")
TRACK_PITCH = Decimal("0.192")
KEEP_OUT = Decimal("0.048")
SIGNAL_LAYERS = {"M4", "M5"}
SUPPLY_LAYER = "M7"


# ABSTRACT
def read_lef(path):
    text = path.read_text()
    macro = re.search(rf"^MACRO {TOP}\n(.*?)^END {TOP}\b", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": layer_rects(pin_body),
        }
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    if not obs:
        raise ValueError(f"{path} has no OBS")
    return (Decimal(size.group(1)), Decimal(size.group(2))), pins, layer_rects(obs.group(1))


def layer_rects(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT":
            if len(words) != 6 or layer is None:
                raise ValueError(f"cannot read '{line.strip()}'")
            shapes.append((layer, tuple(Decimal(value) for value in words[1:5])))
    return shapes


# TIMING VIEWS
def read_liberty(path):
    text = path.read_text()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not cell or cell.group(1) != TOP:
        raise ValueError(f"{path} has no cell {TOP}")
    pins = {}
    for name, direction in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)\s*;',
                                      text, re.M):
        pins[name] = direction
    if not pins:
        raise ValueError(f"{path} has no pins")
    return pins


# NETLIST
def read_ports(path):
    text = path.read_text()
    module = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"{path} has no module {TOP}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              module.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if not width:
                ports[name] = direction
                continue
            high, low = (int(value) for value in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_die(path):
    with open(path) as stream:
        head = "".join(line for _, line in zip(range(400), stream))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    area = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", head)
    if not units or not area:
        raise ValueError(f"{path} has no units or no die area at the origin")
    scale = Decimal(units.group(1))
    return (Decimal(area.group(1)) / scale).normalize(), (Decimal(area.group(2)) / scale).normalize()


def near_reserve(rect):
    # Distance test of a shape's x span against every reserved centre it could reach
    left, right = rect[0], rect[2]
    first = max(0, int((left - KEEP_OUT - TRACK_OFFSET) / TRACK_PITCH))
    centre = TRACK_OFFSET + TRACK_PITCH * first
    while centre <= right + KEEP_OUT:
        if left - KEEP_OUT < centre < right + KEEP_OUT:
            return centre
        centre += TRACK_PITCH
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views of the block agree")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--lib", type=Path, nargs="+", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the final DEF, for the die")
    args = parser.parse_args()

    faults = []
    try:
        die = read_die(args.def_path)
        size, lef_pins, blockages = read_lef(args.lef)
        libraries = {path.name: read_liberty(path) for path in args.lib}
        ports = read_ports(args.netlist)
    except (OSError, ValueError) as error:
        print(f"views check: FAIL: {error}")
        sys.exit(1)

    # Outline
    if size != die:
        faults.append(f"abstract size {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
    print(f"views check: abstract {size[0]} x {size[1]} um, {len(lef_pins)} pins, {len(blockages)} blockages")

    # Pins in every view
    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    views = {args.lef.name: {name: pin["direction"].lower() for name, pin in signals.items()}}
    views.update({name: {pin: direction.lower() for pin, direction in pins.items()} for name, pins in libraries.items()})
    views[args.netlist.name] = ports
    for name, pins in views.items():
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        turned = sorted(pin for pin in set(pins) & set(ports) if pins[pin] != ports[pin])
        if missing or extra or turned:
            faults.append(f"{name}: {len(missing)} ports missing {missing[:3]}, {len(extra)} extra {extra[:3]}, "
                          f"{len(turned)} with another direction {turned[:3]}")
        print(f"views check: {name}: {len(pins)} signal pins")

    # Pin layers and supply entry
    for name, pin in sorted(lef_pins.items()):
        layers = {layer for layer, _ in pin["shapes"]}
        if pin["use"] in ("POWER", "GROUND"):
            off_edge = [rect for layer, rect in pin["shapes"]
                        if layer != SUPPLY_LAYER or not (rect[1] == 0 or rect[3] == size[1])]
            if off_edge or not pin["shapes"]:
                faults.append(f"supply pin {name} has {len(off_edge)} shapes off the north and south M7 strap ends")
        elif not layers or not layers <= SIGNAL_LAYERS:
            faults.append(f"pin {name} on {sorted(layers)}, not on M4 or M5")

    # Reserved M7 tracks
    on_reserve = [(layer, rect) for layer, rect in blockages if layer == "M7" and near_reserve(rect) is not None]
    on_reserve += [(layer, rect) for pin in lef_pins.values() for layer, rect in pin["shapes"]
                   if layer == "M7" and near_reserve(rect) is not None]
    if on_reserve:
        layer, rect = on_reserve[0]
        faults.append(f"{len(on_reserve)} M7 shapes within {KEEP_OUT} um of a reserved centre, first at x "
                      f"{rect[0]} to {rect[2]} um")
    if not any(layer == "M7" for layer, _ in blockages):
        faults.append("the abstract has no M7 blockage")
    print(f"views check: {sum(layer == 'M7' for layer, _ in blockages)} M7 blockages, "
          f"{len(on_reserve)} within {KEEP_OUT} um of a reserved centre")

    for fault in faults:
        print(f"views check: FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("views check: PASS")


if __name__ == "__main__":
    main()
