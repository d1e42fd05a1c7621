#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOP = "ldpc_dec"
CLOCK_PORTS = ("core_clk", "axi_clk")
HOLD_PATTERNS = ("hold*",)
# The placer's remap* cells are gates that replaced synthesized logic, not added buffers,
# so they stay with the logic.
REPAIR_PATTERNS = ("rebuffer*", "split*", "wire*", "load_slew*")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|^scan_out_(gate|buffer)_\d+$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ("registers", "clock gates", "clock tree", "memories", "hold repair", "timing repair",
          "port buffers", "flop output inverters", "tie cells", "other logic")
DRIVE_CLASSES = ("scan input", "flop data", "memory input", "output port", "clock gate enable", "other",
                 "several")
TYPE_COLUMNS = ["type", "cells", "by flavour", "area um2"]
CONE_LEAVES = 10
CONE_DEPTH = 4


def fail(message):
    print(f"cell breakdown: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} does not exist")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


# LEF
class Master:
    def __init__(self, name, width, height, kind):
        self.name = name
        self.area = width * height
        self.kind = kind
        self.direction = {}
        self.clock_pins = set()
        self.function = {}
        self.described = False


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        found = 0
        for block in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M):
            name, body = block.group(1), block.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, flags=re.M)
            master = Master(name, float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
                base = pin.group(1).split("[")[0]
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                master.direction[base] = direction.group(1).lower() if direction else "inout"
                if use and use.group(1) == "CLOCK":
                    master.clock_pins.add(base)
            previous = masters.get(name)
            if previous and abs(previous.area - master.area) > 1e-9:
                fail(f"{path}: macro {name} has another size than in an earlier LEF")
            masters.setdefault(name, master)
            found += 1
        if found == 0:
            fail(f"{path} holds no MACRO")
    return masters


# LIBERTY
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*&+|^']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(tree, values, mask):
    operator = tree[0]
    if operator == "pin":
        return values[tree[1]]
    if operator == "const":
        return mask if tree[1] else 0
    if operator == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if operator == "and":
        return left & right
    if operator == "or":
        return left | right
    return left ^ right


def read_liberty(paths, masters):
    cells = {}
    token = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
                       r'|\b(direction|function|clock)\s*:\s*"?([^";\n]*?)"?\s*;'
                       r"|([{}])")
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
        stack = []
        found = 0
        for match in token.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2)))
                if match.group(1) == "cell":
                    cells.setdefault(match.group(2), {})
                    found += 1
            elif match.group(5) == "{":
                stack.append(("group", None))
            elif match.group(5) == "}":
                if not stack:
                    fail(f"{path}: unbalanced braces")
                stack.pop()
            elif len(stack) >= 2 and stack[-1][0] in ("pin", "bus") and stack[-2][0] == "cell":
                pin = cells[stack[-2][1]].setdefault(stack[-1][1], {})
                pin[match.group(3)] = match.group(4).strip()
        if stack:
            fail(f"{path}: unbalanced braces")
        if found == 0:
            fail(f"{path} holds no cell")

    # Functions do not change with the threshold voltage, so a master found only under
    # another flavour takes that flavour's pins.
    by_base = {}
    for name in cells:
        by_base.setdefault(re.sub(r"_(R|L|SL|SRAM)$", "", name), name)
    for master in masters.values():
        source = cells.get(master.name) or cells.get(by_base.get(re.sub(r"_(R|L|SL|SRAM)$", "", master.name)))
        if source is None:
            continue
        master.described = True
        for pin, attributes in source.items():
            if attributes.get("clock") == "true":
                master.clock_pins.add(pin)
            if attributes.get("direction") == "output" and attributes.get("function"):
                try:
                    master.function[pin] = parse_function(attributes["function"])
                except ValueError:
                    fail(f"{master.name}/{pin}: cannot read the function '{attributes['function']}'")
    return cells


# NETLIST
class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.names = []
        self.masters = []
        self.pins = []
        self.aliases = []


def bits(expression, ranges, where):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"{where}: cannot read '{expression[:80]}'")
        result = []
        for part in expression[1:-1].split(","):
            result += bits(part, ranges, where)
        return result
    if expression.startswith("\\"):
        if re.search(r"\s", expression):
            fail(f"{where}: cannot read '{expression[:80]}'")
        return [expression]
    if re.fullmatch(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+", expression):
        return [None]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", expression)
    if not match:
        fail(f"{where}: cannot read '{expression[:80]}'")
    name, first, last = match.groups()
    if first is None:
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]
    if last is None:
        return [f"{name}[{first}]"]
    first, last = int(first), int(last)
    step = -1 if first >= last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def read_netlist(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    statements = text.split(";")
    line = 1
    inside = False
    finished = False
    instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", flags=re.S)
    connection = re.compile(r"\s*\.\s*([A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^()\\])*)\)\s*(?:,|$)", flags=re.S)
    declaration = re.compile(r"\s*(input|output|inout|wire|tri|supply0|supply1)\b"
                             r"\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)", flags=re.S)
    for statement in statements:
        leading = len(statement) - len(statement.lstrip())
        where = f"{path}:{line + statement[:leading].count(chr(10))}"
        line += statement.count("\n")
        body = statement.strip()
        if finished:
            if body and body != "endmodule":
                fail(f"{where}: statement after endmodule '{body[:80]}'")
            continue
        if body.endswith("endmodule"):
            body = body[: -len("endmodule")].strip()
            finished = True
            if not inside:
                fail(f"{where}: endmodule before module {top}")
        if not body:
            continue
        if not inside:
            match = re.fullmatch(r"module\s+([A-Za-z_][\w$]*)\s*(\(.*\))?\s*", body, flags=re.S)
            if not match or match.group(1) != top:
                fail(f"{where}: expected 'module {top}', found '{body[:80]}'")
            inside = True
            continue
        match = declaration.fullmatch(body)
        if match:
            kind, msb, lsb, names = match.groups()
            for name in names.split(","):
                name = name.strip()
                if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", name):
                    fail(f"{where}: cannot read the declaration '{body[:80]}'")
                if msb is not None:
                    netlist.ranges[name] = (int(msb), int(lsb))
                if kind in ("input", "output", "inout"):
                    netlist.ports[name] = kind
            continue
        match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", body, flags=re.S)
        if match:
            left = bits(match.group(1), netlist.ranges, where)
            right = bits(match.group(2), netlist.ranges, where)
            if len(left) != len(right) or None in left:
                fail(f"{where}: cannot read the assignment '{body[:80]}'")
            netlist.aliases += zip(left, right)
            continue
        match = instance.fullmatch(body)
        if not match:
            fail(f"{where}: cannot read '{body[:80]}'")
        master, name, connections = match.groups()
        if name.startswith("\\"):
            name = name[1:]
        pins = []
        end = 0
        for link in connection.finditer(connections):
            if link.start() != end:
                break
            end = link.end()
            pins.append((link.group(1), bits(link.group(2), netlist.ranges, where)))
        if end != len(connections) and connections.strip():
            fail(f"{where}: cannot read the connections of {name}: '{connections[end:end + 80].strip()}'")
        netlist.names.append(name)
        netlist.masters.append(master)
        netlist.pins.append(pins)
    if not inside:
        fail(f"{path} has no module {top}")
    if not finished:
        fail(f"{path}: module {top} has no endmodule")
    if not netlist.names:
        fail(f"{path}: module {top} has no instances")
    return netlist


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, masters):
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            if right is None:
                continue
            a, b = root(left), root(right)
            if a != b:
                parent[a] = b

        self.masters = netlist.masters
        self.names = netlist.names
        self.ports = netlist.ports
        self.index = {name: position for position, name in enumerate(netlist.names)}
        if len(self.index) != len(netlist.names):
            repeated = [name for name, count in Counter(netlist.names).items() if count > 1]
            fail(f"instance names used twice: {', '.join(repeated[:5])}")
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = []
        self.outputs = []
        self.port_nets = {}

        for name, kind in netlist.ports.items():
            for net in bits(name, netlist.ranges, "ports"):
                net = root(net)
                self.port_nets[net] = kind
                if kind == "input":
                    self.driver[net] = (-1, name)

        for position, (master_name, pins) in enumerate(zip(netlist.masters, netlist.pins)):
            master = masters.get(master_name)
            if master is None:
                fail(f"instance {netlist.names[position]}: master {master_name} is in no LEF")
            inputs = []
            outputs = []
            for pin, nets in pins:
                direction = master.direction.get(pin)
                if direction is None:
                    fail(f"instance {netlist.names[position]}: {master_name} has no pin {pin}")
                for net in nets:
                    if net is None:
                        continue
                    net = root(net)
                    if direction == "output":
                        if net in self.driver:
                            other = self.driver[net]
                            fail(f"net {net} is driven by {netlist.names[position]}/{pin} and by "
                                 f"{self.describe(other)}")
                        self.driver[net] = (position, pin)
                        outputs.append((pin, net))
                    elif direction == "input":
                        self.loads[net].append((position, pin))
                        inputs.append((pin, net))
            self.inputs.append(inputs)
            self.outputs.append(outputs)

    def describe(self, end):
        position, pin = end
        return f"port {pin}" if position < 0 else f"{self.names[position]}/{pin}"


# CLOCK TREE
def clock_tree(graph, kinds, masters, clock_ports):
    for port in clock_ports:
        if graph.ports.get(port) != "input":
            fail(f"clock port {port} is not a port of the netlist")

    # forward from the clock ports
    reached = set()
    frontier = [net for net, driver in graph.driver.items() if driver[0] < 0 and driver[1] in clock_ports]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for position, pin in graph.loads.get(net, ()):
            kind = kinds[position]
            if kind in ("registers", "memories", "tie cells", "physical"):
                continue
            if kind == "clock gates" and pin not in masters[graph.masters[position]].clock_pins:
                continue
            reached.add(position)
            for _, output in graph.outputs[position]:
                if output not in seen:
                    seen.add(output)
                    frontier.append(output)

    # back from the clock pins
    sinks = []
    for position, inputs in enumerate(graph.inputs):
        if kinds[position] in ("registers", "memories", "clock gates"):
            clock_pins = masters[graph.masters[position]].clock_pins
            sinks += [net for pin, net in inputs if pin in clock_pins]
    tree = set()
    untraced = set()
    frontier = list(set(sinks))
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        driver = graph.driver.get(net)
        if driver is None or driver[0] < 0:
            continue
        position = driver[0]
        kind = kinds[position]
        if kind == "clock gates":
            clock_pins = masters[graph.masters[position]].clock_pins
            nets = [input_net for pin, input_net in graph.inputs[position] if pin in clock_pins]
        elif kind is None:
            tree.add(position)
            if position not in reached:
                untraced.add(position)
            nets = [input_net for _, input_net in graph.inputs[position]
                    if input_net in graph.driver and (graph.driver[input_net][0] < 0
                                                      or graph.driver[input_net][0] in reached)]
        else:
            continue
        for input_net in nets:
            if input_net not in seen:
                seen.add(input_net)
                frontier.append(input_net)
    return tree, untraced


# HOLD CHAINS
def end_class(graph, kinds, masters, position, pin):
    kind = kinds[position]
    master = graph.masters[position]
    if kind == "registers":
        if pin == "SI" and master.startswith("SDF"):
            return "scan input"
        if pin == "D":
            return "flop data"
        return "other"
    if kind == "memories":
        return "memory input"
    if kind == "clock gates" and pin not in masters[master].clock_pins:
        return "clock gate enable"
    if kind == "port buffers":
        if any(graph.port_nets.get(net) == "output" for _, net in graph.outputs[position]):
            return "output port"
    return "other"


def hold_classes(graph, kinds, masters, hold):
    memory = {}
    other_ends = Counter()

    def classes(position, trail):
        if position in memory:
            return memory[position]
        if position in trail:
            fail(f"hold cells form a loop through {graph.names[position]}")
        trail.add(position)
        found = set()
        for _, net in graph.outputs[position]:
            if graph.port_nets.get(net) == "output":
                found.add("output port")
            for load, pin in graph.loads.get(net, ()):
                if load in hold:
                    found |= classes(load, trail)
                else:
                    drive = end_class(graph, kinds, masters, load, pin)
                    found.add(drive)
                    if drive == "other" and position not in memory:
                        other_ends[f"{kinds[load]} {pin}" if kinds[load] == "registers" else kinds[load]] += 1
        trail.discard(position)
        memory[position] = found
        return found

    sys.setrecursionlimit(max(10000, len(hold) * 2 + 100))
    result = {}
    combinations = Counter()
    for position in hold:
        found = classes(position, set())
        if not found:
            found = {"other"}
        result[position] = next(iter(found)) if len(found) == 1 else "several"
        if len(found) > 1:
            combinations[" + ".join(sorted(found))] += 1
    return result, combinations, other_ends


# LOAD ENABLES
def load_enable(graph, kinds, masters, position):
    qn = [net for pin, net in graph.outputs[position] if pin == "QN"]
    data = [net for pin, net in graph.inputs[position] if pin == "D"]
    if len(qn) != 1 or len(data) != 1:
        return False
    qn, data = qn[0], data[0]

    for depth in range(1, CONE_DEPTH + 1):
        leaves = []
        gates = []
        state = {}
        looped = False

        def expand(net, level):
            nonlocal looped
            if net in state:
                looped = looped or state[net] == "open"
                return
            driver = graph.driver.get(net)
            function = None
            if net != qn and driver and driver[0] >= 0 and kinds[driver[0]] not in ("registers", "memories"):
                function = masters[graph.masters[driver[0]]].function.get(driver[1])
            inputs = graph.inputs[driver[0]] if function else ()
            passes = len(inputs) == 1
            if function is None or (level == 0 and not passes):
                state[net] = "leaf"
                leaves.append(net)
                return
            state[net] = "open"
            for _, input_net in inputs:
                expand(input_net, level if passes else level - 1)
            state[net] = "gate"
            gates.append((net, function, inputs))

        expand(data, depth)
        if looped or len(leaves) > CONE_LEAVES:
            return False
        if qn not in leaves:
            continue

        size = 1 << len(leaves)
        mask = (1 << size) - 1
        variables = []
        for index in range(len(leaves)):
            block = (1 << (1 << index)) - 1
            pattern = 0
            for start in range(1 << index, size, 2 << index):
                pattern |= block << start
            variables.append(pattern)
        values = dict(zip(leaves, variables))
        for net, function, inputs in gates:
            values[net] = evaluate(function, {pin: values[input_net] for pin, input_net in inputs}, mask)
        table = values[data]

        def cofactor(function_table, index, value):
            shift = 1 << index
            if value:
                part = function_table & variables[index]
                return part | (part >> shift)
            part = function_table & ~variables[index] & mask
            return part | (part << shift)

        def depends(function_table, index):
            return cofactor(function_table, index, 0) != cofactor(function_table, index, 1)

        # The leaf is QN, so a kept value follows QN inverted. Under the select, D must
        # follow Q or a constant (a reset), and on the other side take in some other signal.
        q = leaves.index(qn)
        if not depends(table, q):
            continue
        for select in range(len(leaves)):
            if select == q:
                continue
            for value in (0, 1):
                kept = cofactor(table, select, value)
                loaded = cofactor(table, select, 1 - value)
                if kept == loaded or not depends(kept, q):
                    continue
                if cofactor(kept, q, 1) & ~cofactor(kept, q, 0) & mask:
                    continue
                if any(depends(loaded, other) for other in range(len(leaves)) if other not in (q, select)):
                    return True
    return False


# POWER
def read_power(path, graph):
    rows = {}
    physical = Counter()
    physical_power = Counter()
    total = 0.0
    with open_checked(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            fail(f"{path}: header is not '{' '.join(POWER_HEADER)}'")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 columns, found {len(fields)}")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read the figures '{line.strip()[:80]}'")
            name, cell = fields[0], fields[1]
            total += watts[3]
            if name in rows:
                fail(f"{path}:{number}: instance {name} is listed twice")
            position = graph.index.get(name)
            if position is None:
                if not PHYSICAL.match(cell):
                    fail(f"{path}:{number}: instance {name} ({cell}) is not in the netlist")
                physical[cell] += 1
                physical_power[cell] += watts[3]
                rows[name] = None
                continue
            if graph.masters[position] != cell:
                fail(f"{path}:{number}: {name} is {cell} here and {graph.masters[position]} in the netlist")
            rows[name] = watts[3]
    missing = [name for name in graph.names if name not in rows]
    if missing:
        fail(f"{path}: {len(missing)} netlist instances have no power row, such as {', '.join(missing[:3])}")
    return rows, physical, physical_power, total


def open_checked(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    return open(path)


# REPORT
def table(title, rows, columns):
    print(f"\n{title}")
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    for row in [columns] + rows:
        cells = [str(value).ljust(widths[index]) if index == 0 or columns[index] == "by flavour"
                 else str(value).rjust(widths[index]) for index, value in enumerate(row)]
        print("  " + "  ".join(cells))


def by_type(positions, graph, masters):
    count = defaultdict(Counter)
    area = Counter()
    for position in positions:
        master = graph.masters[position]
        match = re.fullmatch(r"(.+)_ASAP7_75t_(\w+)", master)
        cell_type, flavour = match.groups() if match else (master, "")
        count[cell_type][flavour] += 1
        area[cell_type] += masters[master].area
    rows = []
    for cell_type in sorted(count, key=lambda name: (-sum(count[name].values()), name)):
        split = count[cell_type]
        flavours = " ".join(f"{flavour or '-'} {number}" for flavour, number in split.most_common())
        rows.append((cell_type, sum(split.values()), flavours, f"{area[cell_type]:.2f}"))
    rows.append(("total", len(positions), "", f"{sum(area.values()):.2f}"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--hold-pattern", action="append")
    parser.add_argument("--repair-pattern", action="append")
    parser.add_argument("--clock-port", action="append")
    parser.add_argument("--max-hold", type=int)
    parser.add_argument("--top", default=TOP)
    args = parser.parse_args()
    hold_patterns = args.hold_pattern or list(HOLD_PATTERNS)
    repair_patterns = args.repair_pattern or list(REPAIR_PATTERNS)
    clock_ports = tuple(args.clock_port or CLOCK_PORTS)

    for path in [args.netlist, *args.lef, *args.liberty] + ([args.power] if args.power else []):
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    masters = read_lefs(args.lef)
    if args.liberty:
        read_liberty(args.liberty, masters)
    netlist = read_netlist(args.netlist, args.top)
    graph = Graph(netlist, masters)

    # Memory models often leave their clock pins as USE SIGNAL in LEF. Without a Liberty that
    # says otherwise, a block input named like a clock is taken as one.
    guessed = set()
    for name in set(graph.masters):
        master = masters[name]
        if master.kind == "BLOCK" and not master.described and not master.clock_pins:
            master.clock_pins = {pin for pin, direction in master.direction.items()
                                 if direction == "input" and re.search(r"clk|clock", pin, flags=re.I)}
            guessed.add(name)
    if guessed:
        print(f"cell breakdown: note: clock pins of {', '.join(sorted(guessed))} taken from pin names "
              "(give its Liberty to use the clock attribute)")

    # fixed kinds
    kinds = []
    for master_name in graph.masters:
        if masters[master_name].kind == "BLOCK":
            kinds.append("memories")
        elif REGISTER.match(master_name):
            kinds.append("registers")
        elif CLOCK_GATE.match(master_name):
            kinds.append("clock gates")
        elif TIE.match(master_name):
            kinds.append("tie cells")
        elif PHYSICAL.match(master_name):
            kinds.append("physical")
        else:
            kinds.append(None)

    tree, untraced = clock_tree(graph, kinds, masters, clock_ports)
    for position in tree:
        kinds[position] = "clock tree"

    for position, name in enumerate(graph.names):
        if kinds[position] is not None:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in hold_patterns):
            kinds[position] = "hold repair"
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in repair_patterns):
            kinds[position] = "timing repair"
        elif PORT_BUFFER.match(name):
            kinds[position] = "port buffers"

    for position, master_name in enumerate(graph.masters):
        if kinds[position] is not None:
            continue
        kind = "other logic"
        if INVERTER.match(master_name):
            for _, net in graph.inputs[position]:
                driver = graph.driver.get(net)
                if driver and driver[0] >= 0 and kinds[driver[0]] == "registers" and driver[1] == "QN":
                    kind = "flop output inverters"
        kinds[position] = kind

    if args.liberty:
        missing = sorted({graph.masters[position] for position, kind in enumerate(kinds)
                          if kind not in ("registers", "memories", "physical", "tie cells", "clock gates")
                          and not masters[graph.masters[position]].function})
        if missing:
            fail(f"no Liberty function for {', '.join(missing[:5])}")

    # group table
    power = None
    if args.power:
        power, physical, physical_power, file_total = read_power(args.power, graph)
    count = Counter()
    area = Counter()
    watts = Counter()
    for position, kind in enumerate(kinds):
        count[kind] += 1
        area[kind] += masters[graph.masters[position]].area
        if power is not None:
            watts[kind] += power[graph.names[position]]
    in_netlist = count["physical"]
    if power is None:
        physical = Counter()
        physical_power = Counter()
    for master_name, number in physical.items():
        if master_name not in masters:
            fail(f"physical cell master {master_name} is in no LEF")
        count["physical"] += number
        area["physical"] += number * masters[master_name].area
        watts["physical"] += physical_power[master_name]

    columns = ["group", "cells", "area um2"] + (["power mW"] if power is not None else [])
    rows = []
    for group in GROUPS:
        row = [group, count[group], f"{area[group]:.2f}"]
        if power is not None:
            row.append(f"{watts[group] * 1e3:.4f}")
        rows.append(row)
    total_cells = sum(count[group] for group in GROUPS)
    total_area = sum(area[group] for group in GROUPS)
    total_watts = sum(watts[group] for group in GROUPS)
    if total_cells + in_netlist != len(graph.names):
        fail(f"the groups hold {total_cells + in_netlist} cells and the netlist {len(graph.names)}")
    row = ["total", total_cells, f"{total_area:.2f}"]
    if power is not None:
        row.append(f"{total_watts * 1e3:.4f}")
    rows.append(row)
    if count["physical"] or power is not None:
        row = ["physical (apart)", count["physical"], f"{area['physical']:.2f}"]
        if power is not None:
            row.append(f"{watts['physical'] * 1e3:.4f}")
        rows.append(row)
    print(f"cell breakdown: {args.netlist}")
    table("groups", rows, columns)
    print(f"  standard cells without memories: {total_cells - count['memories']} cells, "
          f"{total_area - area['memories']:.2f} um2")
    if power is not None:
        summed = total_watts + watts["physical"]
        if abs(summed - file_total) > 1e-9 * max(1.0, abs(file_total)) + 1e-12:
            fail(f"the table sums to {summed * 1e3:.6f} mW and {args.power} to {file_total * 1e3:.6f} mW")
        print(f"  power table total {file_total * 1e3:.4f} mW, equal to the groups with the physical cells")

    # hold repair
    hold = {position for position, kind in enumerate(kinds) if kind == "hold repair"}
    classes, combinations, other_ends = hold_classes(graph, kinds, masters, hold)
    by_class = Counter(classes.values())
    class_area = Counter()
    for position, drive in classes.items():
        class_area[drive] += masters[graph.masters[position]].area
    rows = [(drive, by_class[drive], f"{class_area[drive]:.2f}") for drive in DRIVE_CLASSES]
    rows.append(("total", len(hold), f"{sum(class_area.values()):.2f}"))
    table("hold repair cells by what their chain drives", rows, ["drives", "cells", "area um2"])
    if other_ends:
        print("  other ends, by load: " + ", ".join(f"{load} {n}" for load, n in other_ends.most_common()))
    for combination, number in combinations.most_common():
        print(f"  several: {number} cells reach {combination}")
    table("hold repair cells by type", by_type(hold, graph, masters), TYPE_COLUMNS)

    # timing repair
    repair = [position for position, kind in enumerate(kinds) if kind == "timing repair"]
    prefixes = Counter(re.sub(r"\d+$", "", graph.names[position]) for position in repair)
    table("timing repair buffers by type", by_type(repair, graph, masters), TYPE_COLUMNS)
    print("  by name: " + ", ".join(f"{prefix}* {number}" for prefix, number in prefixes.most_common()))
    others = Counter()
    for position, kind in enumerate(kinds):
        name = graph.names[position]
        if kind in ("other logic", "flop output inverters") and re.fullmatch(r"[A-Za-z]\w*?\d+", name):
            others[re.sub(r"\d+$", "", name)] += 1
    if others:
        print("  left in logic, by name: " + ", ".join(f"{prefix}* {n}" for prefix, n in others.most_common(8)))

    # clock tree
    table("clock tree cells by type", by_type(tree, graph, masters), TYPE_COLUMNS)
    tree_names = Counter(re.sub(r"_?\d.*$", "", graph.names[position]) for position in tree)
    print("  by name: " + ", ".join(f"{prefix} {number}" for prefix, number in tree_names.most_common(8)))
    named_clock = [position for position in tree if any(fnmatch.fnmatchcase(graph.names[position], pattern)
                                                        for pattern in hold_patterns + repair_patterns)]
    if named_clock:
        print(f"  {len(named_clock)} cells named as repair cells sit on clock nets and count as clock tree")
    if untraced:
        print(f"  {len(untraced)} of them drive clock pins but are not reached from {', '.join(clock_ports)}, "
              f"such as {', '.join(sorted(graph.names[p] for p in untraced)[:3])}")

    # flop output inverters
    inverters = [position for position, kind in enumerate(kinds) if kind == "flop output inverters"]
    at_qn = 0
    for position in range(len(kinds)):
        if kinds[position] in ("hold repair", "timing repair") and INVERTER.match(graph.masters[position]):
            for _, net in graph.inputs[position]:
                driver = graph.driver.get(net)
                if driver and driver[0] >= 0 and kinds[driver[0]] == "registers" and driver[1] == "QN":
                    at_qn += 1
    table("flop output inverters by type", by_type(inverters, graph, masters), TYPE_COLUMNS)
    if at_qn:
        print(f"  {at_qn} further inverters at flop outputs are named as repair cells and counted there")

    # load enables
    registers = [position for position, kind in enumerate(kinds) if kind == "registers"]
    if args.liberty:
        enabled = {position for position in registers if load_enable(graph, kinds, masters, position)}
        named = {position for position in registers if re.search(r"\$_S?DFFC?E_", graph.names[position])}
        print(f"\nload enables: {len(enabled)} of {len(registers)} registers take D through a select that "
              "returns their own output")
        if named:
            print(f"  {len(named)} registers carry an enable name from synthesis ($_DFFE_, $_SDFFE_), "
                  f"{len(enabled & named)} of them found here; {len(enabled - named)} found here only")
    else:
        print(f"\nload enables: not counted (needs --liberty); {len(registers)} registers")

    if args.max_hold is not None and len(hold) > args.max_hold:
        fail(f"{len(hold)} hold repair cells, above the limit of {args.max_hold}")
    print(f"\ncell breakdown: done, {len(graph.names)} instances, {len(hold)} hold repair cells")


if __name__ == "__main__":
    main()
