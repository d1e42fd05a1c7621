#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from decimal import Decimal
from pathlib import Path

TOP = "ldpc_dec"
TRACK_OFFSET = Decimal("0.016")
TRACK_PITCH = Decimal("0.192")
KEEP_OUT = Decimal("0.048")
SIGNAL_LAYERS = {"M4", "M5"}
SUPPLY_LAYER = "M7"
STA = "sta"
STA_TIMEOUT_S = 900
OPENROAD = "openroad"
TOP_SCRIPT_SUFFIXES = ("orient", "x_step", "y_step", "halo", "ir_budget_mv")

SDC_COMMANDS = {
    "set", "expr", "list", "current_design", "current_instance", "set_hierarchy_separator", "set_units",
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
    "create_clock", "create_generated_clock", "group_path", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_false_path", "set_ideal_latency", "set_ideal_network",
    "set_ideal_transition", "set_input_delay", "set_max_delay", "set_max_time_borrow", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load", "set_input_transition", "set_load",
    "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_fanout",
    "set_max_transition", "set_min_capacitance", "set_operating_conditions", "set_port_fanout_number",
    "set_resistance", "set_timing_derate", "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
}
FILE_COMMANDS = {
    "source", "read_sdc", "include", "open", "exec", "load", "file", "glob", "cd", "package", "auto_load",
    "read_liberty", "read_verilog", "read_spef", "read_sdf", "read_db", "read_lef", "read_def",
}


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


# HAND-OFF CONSTRAINTS
def tcl_commands(text, line=1):
    """Return (line, command) for every command of a Tcl script, nested ones included."""
    found = []
    position = 0
    while position < len(text):
        character = text[position]
        if character in " \t;\n" or text.startswith("\\\n", position):
            line += character == "\n" or text.startswith("\\\n", position)
            position += 2 if text.startswith("\\\n", position) else 1
            continue
        if character == "#":
            while position < len(text) and text[position] != "\n":
                if text.startswith("\\\n", position):
                    line += 1
                    position += 1
                position += 1
            continue
        first = True
        while position < len(text) and text[position] not in ";\n":
            if text[position] in " \t":
                position += 1
                continue
            if text.startswith("\\\n", position):
                line += 1
                position += 2
                continue
            start_line = line
            word, position, line, nested = tcl_word(text, position, line)
            if first:
                found.append((start_line, word))
                first = False
            found.extend(nested)
    return found


def tcl_word(text, position, line):
    nested = []
    if text[position] == "{":
        depth = 0
        start = position
        while position < len(text):
            character = text[position]
            if character == "\\":
                line += text[position + 1:position + 2] == "\n"
                position += 2
                continue
            line += character == "\n"
            depth += {"{": 1, "}": -1}.get(character, 0)
            position += 1
            if depth == 0:
                return text[start + 1:position - 1], position, line, nested
        raise ValueError(f"unmatched brace from line {line}")
    quoted = text[position] == '"'
    position += quoted
    word = []
    while position < len(text):
        character = text[position]
        if quoted and character == '"':
            return "".join(word), position + 1, line, nested
        if not quoted and character in " \t;\n":
            break
        if character == "\\":
            word.append(text[position:position + 2])
            line += text[position + 1:position + 2] == "\n"
            position += 2
            continue
        if character == "[":
            end = closing_bracket(text, position)
            nested.extend(tcl_commands(text[position + 1:end], line))
            line += text.count("\n", position, end)
            word.append(text[position:end + 1])
            position = end + 1
            continue
        line += character == "\n"
        word.append(character)
        position += 1
    if quoted:
        raise ValueError(f"unmatched quote at line {line}")
    return "".join(word), position, line, nested


def closing_bracket(text, position):
    depth = 0
    braces = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            position += 2
            continue
        if character == "{":
            braces += 1
        elif character == "}":
            braces -= 1
        elif braces == 0 and character == "[":
            depth += 1
        elif braces == 0 and character == "]":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise ValueError("unmatched bracket")


def sdc_faults(path):
    """Every command of a hand-off SDC must be an SDC command, and none may read another file."""
    faults = []
    commands = tcl_commands(path.read_text())
    for line, command in commands:
        if command in FILE_COMMANDS:
            faults.append(f"{path.name} line {line}: {command} reads another file")
        elif command not in SDC_COMMANDS:
            faults.append(f"{path.name} line {line}: {command} is not an SDC command")
    names = {command for _, command in commands}
    for needed in ("create_clock", "set_input_delay", "set_output_delay"):
        if needed not in names:
            faults.append(f"{path.name} has no {needed}")
    return faults


def sta_read_faults(sdc, netlist, liberty):
    """Read one SDC in a plain timer with the netlist. Any message while it reads is a fault."""
    script = "\n".join([
        *(f"read_liberty {{{path.resolve()}}}" for path in liberty),
        f"read_verilog {{{netlist.resolve()}}}",
        f"link_design {TOP}",
        "puts {views check: sdc begin}",
        f"if {{[catch {{read_sdc {{{sdc.resolve()}}}}} message]}} {{ puts $message; exit 1 }}",
        "puts {views check: sdc end}",
        "puts \"views check: [llength [all_clocks]] clocks\"",
        "exit 0",
    ])
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as stream:
        stream.write(script + "\n")
        stream.flush()
        try:
            run = subprocess.run([STA, "-no_init", "-exit", stream.name], stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=STA_TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            return [f"{sdc.name}: the timer did not run: {error}"]
    output = run.stdout.splitlines()
    if "views check: sdc end" not in output:
        tail = [line for line in output if line.startswith(("Error", "Warning"))][-1:] or output[-1:]
        return [f"{sdc.name}: not read, exit {run.returncode}: {tail}"]
    read = output[output.index("views check: sdc begin") + 1:output.index("views check: sdc end")]
    messages = [line for line in read if re.match(r"(Warning|Error)\b", line)]
    clocks = [line for line in output if line.startswith("views check:") and line.endswith(" clocks")]
    print(f"views check: {sdc.name}: read in {STA} with {liberty[0].name} and the rest, {len(messages)} messages, "
          f"{clocks[0].split()[2] if clocks else 'no'} clocks")
    faults = [f"{sdc.name}: {message}" for message in messages[:5]]
    if run.returncode != 0:
        faults.append(f"{sdc.name}: the timer ended with exit {run.returncode}")
    return faults


def top_script_faults(script, views, tech_lef):
    """Source the top's set-up script from a copy of the views folder, as a top flow would, in a
    design of one block instance. Any error, warning or missing result is a fault."""
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        copy = folder / "views"
        copy.mkdir()
        for path in views:
            (copy / path.name).write_bytes(path.read_bytes())
        (folder / "views_top.v").write_text(
            f"module views_top (input core_clk, input axi_clk);\n"
            f"  {TOP} u_block (.core_clk(core_clk), .axi_clk(axi_clk));\nendmodule\n")
        lines = [
            "define_corners slow fast",
            f"read_lef {{{tech_lef.resolve()}}}",
            "puts {views check: script begin}",
            f"source {{{copy / script.name}}}",
            f"read_verilog {{{folder / 'views_top.v'}}}",
            "link_design views_top",
            f"{TOP}_connect_supply",
            "global_connect",
            "puts {views check: script end}",
            *(f"if {{![info exists {TOP}_{suffix}]}} {{ puts {{views check: no {TOP}_{suffix}}} }}"
              for suffix in TOP_SCRIPT_SUFFIXES),
            f"set master [[ord::get_db] findMaster {TOP}]",
            "puts \"views check: master [$master getName] [llength [$master getMTerms]] pins\"",
            f"puts \"views check: timing models [llength [get_lib_cells */{TOP}]]\"",
            "set supply 0",
            "foreach iterm [[ord::get_db_block] getITerms] {",
            "  if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne \"NULL\"} { incr supply }",
            "}",
            "puts \"views check: supply pins connected $supply\"",
            "exit 0",
        ]
        run_script = folder / "run.tcl"
        run_script.write_text("\n".join(lines) + "\n")
        try:
            run = subprocess.run([OPENROAD, "-no_init", "-no_splash", "-exit", str(run_script)], stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=STA_TIMEOUT_S, cwd=folder)
        except (OSError, subprocess.TimeoutExpired) as error:
            return [f"{script.name}: {OPENROAD} did not run: {error}"]
    output = run.stdout.splitlines()
    if "views check: script end" not in output:
        tail = [line for line in output if re.match(r"(\[?ERROR|Error)", line)][-1:] or output[-1:]
        return [f"{script.name}: not sourced, exit {run.returncode}: {tail}"]
    read = output[output.index("views check: script begin") + 1:output.index("views check: script end")]
    faults = [f"{script.name}: {line}" for line in read if re.match(r"(\[(WARNING|ERROR)|Warning|Error)", line)][:5]
    faults += [f"{script.name}: {line[len('views check: '):]}" for line in output if line.startswith("views check: no ")]
    found = {key: line.split() for line in output if line.startswith("views check: ")
             for key in ("master", "timing", "supply") if line.split()[2] == key}
    if found.get("master", [None] * 5)[4] is None or found["master"][3] != TOP:
        faults.append(f"{script.name}: the block's abstract was not read")
    if found.get("timing", [None] * 5)[4] != "2":
        faults.append(f"{script.name}: {found.get('timing', ['', '', '', '', 'no'])[4]} timing models read, not 2")
    if found.get("supply", [None] * 6)[5] != "2":
        faults.append(f"{script.name}: {found.get('supply', ['', '', '', '', '', 'no'])[5]} supply pins connected, not 2")
    if run.returncode != 0:
        faults.append(f"{script.name}: {OPENROAD} ended with exit {run.returncode}")
    print(f"views check: {script.name}: sourced from a copy of the views in {OPENROAD} with a one-block top, "
          f"{len(read)} lines of output, timing models {found.get('timing', ['?'] * 5)[4]}, "
          f"supply pins connected {found.get('supply', ['?'] * 6)[5]}")
    return faults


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
    global TOP
    parser = argparse.ArgumentParser(description="Check that the hand-off views of the block agree")
    parser.add_argument("--top", default=TOP, help="the cell name of the block")
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--lib", type=Path, nargs="+", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the final DEF, for the die")
    parser.add_argument("--sdc", type=Path, nargs="+", action="append", default=[],
                        help="hand-off SDC files of one corner; once for each corner")
    parser.add_argument("--top-script", type=Path, required=True, help="the set-up script for the top")
    parser.add_argument("--tech-lef", type=Path, required=True, help="the technology LEF that a top reads first")
    parser.add_argument("--sta-liberty", type=Path, nargs="+", action="append", default=[],
                        help="cell Liberty that the SDC files of the same place in the order are read with, in a "
                             "plain timer with the netlist")
    args = parser.parse_args()
    TOP = args.top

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

    # Hand-off constraints
    if len(args.sdc) != len(args.sta_liberty):
        faults.append(f"{len(args.sdc)} groups of SDC files but {len(args.sta_liberty)} of Liberty to read them with")
    for group, liberty in zip(args.sdc, args.sta_liberty):
        for sdc in group:
            try:
                found = sdc_faults(sdc)
            except (OSError, ValueError) as error:
                faults.append(f"{sdc}: {error}")
                continue
            faults.extend(found)
            print(f"views check: {sdc.name}: {len(found)} faults in its commands")
            if not found:
                faults.extend(sta_read_faults(sdc, args.netlist, liberty))

    # Set-up script for the top, with the abstract and the timing models beside it
    faults.extend(top_script_faults(args.top_script, [args.top_script, args.lef, *args.lib], args.tech_lef))

    for fault in faults:
        print(f"views check: FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("views check: PASS")


if __name__ == "__main__":
    main()
