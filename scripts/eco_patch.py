#!/usr/bin/env python3
"""Functional patch of a routed netlist from two synthesized netlists."""

import argparse
import collections
import gzip
import hashlib
import json
import re
import sys

import numpy

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)|fakeregfile")
BUFFER = re.compile(r"^(BUFx|HB\dxp)")
BLOCK = 4096
BIASES = [0.03, 0.2, 0.5, 0.8, 0.97]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STATEMENT = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def read_directions(lef_files):
    outputs = collections.defaultdict(set)
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].upper().startswith("OUTPUT"):
                    outputs[macro].add(pin)
    return outputs


def liberty_expression(text):
    """A Liberty function as a fully bracketed Python expression on integers.

    Liberty binds ! tightest, then ^, then AND (* & or a space), then OR (+ |)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!^*&+|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            return f"(mask ^ {atom()})"
        if token in ("0", "1"):
            return "mask" if token == "1" else "0"
        if token == "(":
            inner = disjunction()
            take()
            value = f"({inner})"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(mask ^ {value})"
        return value

    def exclusive():
        value = atom()
        while peek() == "^":
            take()
            value = f"({value} ^ {atom()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {conjunction()})"
        return value

    result = disjunction()
    if position != len(tokens):
        raise SystemExit(f"eco patch: cannot read the function {text}")
    return result


def read_functions(liberty_files):
    """Output functions of the combinational cells, as Python expressions over pin names."""
    functions = collections.defaultdict(dict)
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    expression = liberty_expression(match.group(1))
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Simulator:
    """Bit-parallel random simulation of the logic that drives a net, from shared leaf values."""

    def __init__(self, netlist, functions, leaves, hasher, mask, generator):
        self.random = generator
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.hasher = hasher
        self.mask = mask
        self.memo = {}

    def leaf_value(self, key):
        if key.startswith("const "):
            return self.mask if key.endswith("1") else 0
        if key not in self.leaves:
            # Blocks of vectors with a bias drawn for each leaf, so that wide AND and OR terms
            # (an address decode, say) are exercised as well as balanced ones.
            width = self.mask.bit_length()
            biases = self.random.choice(BIASES, size=width // BLOCK)
            bits = self.random.random(width) < numpy.repeat(biases, BLOCK)
            self.leaves[key] = int.from_bytes(numpy.packbits(bits).tobytes(), "big")
        return self.leaves[key]

    def net(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.hasher._leaf(top)
            if leaf is not None:
                self.memo[top] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[top]
            cell = self.netlist.cells[name]
            inputs = {p: n for p, n in cell["pins"].items() if p not in cell["outputs"] and n is not None}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(cell["master"], {}).get(pin)
            if function is None:
                raise SystemExit(f"eco patch: no function for {cell['master']}/{pin}")
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[top] = eval(function, {"v": values, "mask": self.mask}) & self.mask
            stack.pop()
        return self.memo[net]


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat structural netlist: instances with their pins, and the nets between them."""

    def __init__(self, path, outputs):
        self.cells = {}
        self.inputs = set()
        self.output_ports = set()
        self.assigns = {}
        text = open(path).read()
        body = text[text.index("module "):]
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = plain(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.output_ports).update(bits)
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.assigns[plain(left)] = plain(right)
        keywords = ("module", "input", "output", "wire", "assign", "endmodule", "inout")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(keywords):
                continue
            match = STATEMENT.match(statement)
            if match:
                self._add(match.group(1), match.group(2), match.group(3), outputs)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if net is None:
                    continue
                if pin in cell["outputs"]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def _add(self, master, name, connections, outputs):
        pins = {}
        for pin, net in PIN.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
                continue
            pins[pin] = plain(net) if net else None
        self.cells[plain(name)] = {"master": master, "pins": pins, "outputs": outputs.get(master, set())}

    def sequential(self, name):
        return bool(SEQUENTIAL.search(self.cells[name]["master"]))


def register_key(name):
    """The RTL register of a flop, without the suffix that records its mapped type."""
    return name.split("$", 1)[0]


class ConeHash:
    """A structural hash of the logic that drives each net, down to registers and ports."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self._leaf(top)
            if leaf is not None:
                self.memo[top] = leaf
                stack.pop()
                continue
            name, pin = self.netlist.drivers[top]
            cell = self.netlist.cells[name]
            inputs = [(p, n) for p, n in sorted(cell["pins"].items()) if p not in cell["outputs"]]
            missing = [n for _, n in inputs if n is not None and n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            words = [cell["master"], pin] + [f"{p}={self.memo.get(n, 'open')}" for p, n in inputs]
            self.memo[top] = hashlib.sha1(" ".join(words).encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def _leaf(self, net):
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return "const " + net
        if net in self.netlist.inputs:
            return "port " + net
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return "undriven " + net
        name, pin = driver
        if self.netlist.sequential(name):
            return f"reg {register_key(name)} {pin}"
        return None


def endpoints(netlist):
    """Every input pin of a sequential cell or macro, and every output port, with its net."""
    points = {}
    for name, cell in netlist.cells.items():
        if not netlist.sequential(name):
            continue
        for pin, net in cell["pins"].items():
            if pin in cell["outputs"] or pin in ("CLK", "SE", "SI") or net is None:
                continue
            points[(register_key(name), pin)] = net
    for port in netlist.output_ports:
        net = netlist.assigns.get(port, port)
        points[("port", port)] = net
    return points


def cone(netlist, nets, stop):
    """Combinational cells in the fan-in of the nets, down to the leaves that stop() names."""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or stop(driver[0]):
            continue
        cells.add(driver[0])
        for pin, source in netlist.cells[driver[0]]["pins"].items():
            if pin not in netlist.cells[driver[0]]["outputs"]:
                stack.append(source)
    return cells


def buffer_root(netlist, net):
    """The net at the start of a chain of plain buffers, and the chain's length."""
    depth = 0
    while True:
        driver = netlist.drivers.get(net)
        if driver is None or not BUFFER.match(netlist.cells[driver[0]]["master"]):
            return net, depth
        net = netlist.cells[driver[0]]["pins"]["A"]
        depth += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed release database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scope", nargs="+", required=True, help="register name prefixes of the patched modules")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries, for the cells' functions")
    parser.add_argument("--blocks", type=int, default=64, help="blocks of random vectors for each endpoint")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True, help="patch for the layout script")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--frozen", help="sign-off table of the cells that the ECO may remove or add to the clock tree")
    parser.add_argument("--frozen-start", default="")
    parser.add_argument("--frozen-keep", nargs="*", default=[])
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    routed = Netlist(args.routed, outputs)

    # CHANGED ENDPOINTS
    old_hash = ConeHash(old)
    new_hash = ConeHash(new)
    old_points = endpoints(old)
    new_points = endpoints(new)
    # Only the registers of the patched module are rebuilt. Synthesis of the whole design can
    # restructure logic far from the change, which equivalence then has to prove the same.
    in_scope = [key for key in new_points if key[0].startswith(tuple(args.scope))]
    changed = sorted(key for key in in_scope
                     if key not in old_points or new_hash.net(new_points[key]) != old_hash.net(old_points[key]))

    # Endpoints whose logic was only restructured keep their routed logic. Random simulation
    # from shared leaf values decides it here; the equivalence check proves the result later.
    functions = read_functions(args.liberty)
    generator = numpy.random.default_rng(1)
    mask = (1 << (args.blocks * BLOCK)) - 1
    leaves = {}
    old_sim = Simulator(old, functions, leaves, old_hash, mask, generator)
    new_sim = Simulator(new, functions, leaves, new_hash, mask, generator)
    restructured = [key for key in changed
                    if key in old_points and old_sim.net(old_points[key]) == new_sim.net(new_points[key])]
    changed = [key for key in changed if key not in restructured]
    vanished = sorted(set(old_points) - set(new_points))
    if vanished:
        print("eco patch: endpoints of the released netlist that the patched one lacks:", vanished)
        return 1

    routed_registers = {register_key(name): name for name in routed.cells if routed.sequential(name)}
    new_registers = {register_key(name): name for name in new.cells if new.sequential(name)}
    added_registers = sorted(key for key in new_registers if key not in routed_registers)
    missing = [key for key in new_registers if key not in routed_registers and key not in added_registers]
    if missing:
        print("eco patch: registers missing in the routed netlist:", missing)
        return 1

    # NEW LOGIC
    changed_nets = [new_points[key] for key in changed]
    new_cells = sorted(cone(new, changed_nets, new.sequential))

    # OLD LOGIC IN THE ROUTED NETLIST
    # A cell goes when every load of its outputs goes or is a replaced endpoint. Buffer chains
    # that start at a register or a port stay, so the new logic reads the same delayed copies.
    def is_root_buffer(name):
        cell = routed.cells[name]
        if not BUFFER.match(cell["master"]):
            return False
        root, _ = buffer_root(routed, cell["pins"]["A"])
        driver = routed.drivers.get(root)
        return driver is None or routed.sequential(driver[0])

    replaced_pins = set()
    for key in changed:
        if key[0] == "port":
            continue
        if key[0] in routed_registers:
            replaced_pins.add((routed_registers[key[0]], key[1]))
    start_nets = [routed.cells[name]["pins"][pin] for name, pin in replaced_pins]
    candidates = cone(routed, start_nets, lambda name: routed.sequential(name) or is_root_buffer(name))
    removed = set()
    progress = True
    while progress:
        progress = False
        for name in sorted(candidates - removed):
            cell = routed.cells[name]
            ok = True
            for pin in cell["outputs"]:
                net = cell["pins"].get(pin)
                if net is None:
                    continue
                if net in routed.output_ports or net in routed.assigns.values():
                    ok = False
                    break
                for load in routed.loads.get(net, []):
                    if load not in replaced_pins and load[0] not in removed:
                        ok = False
                        break
                if not ok:
                    break
            if ok:
                removed.add(name)
                progress = True

    # Nets that the old logic read, by the root of their buffer chain, deepest first.
    read_by_old = {}
    for name in removed:
        cell = routed.cells[name]
        for pin, net in cell["pins"].items():
            if pin in cell["outputs"] or net is None:
                continue
            driver = routed.drivers.get(net)
            if driver is not None and driver[0] in removed:
                continue
            root, depth = buffer_root(routed, net)
            if root not in read_by_old or depth > read_by_old[root][1]:
                read_by_old[root] = (net, depth)

    # LEAVES OF THE NEW LOGIC IN THE ROUTED DATABASE
    def routed_output(name, pin):
        return routed.cells[name]["pins"][pin]

    def leaf(net):
        """Where a leaf of the new logic is found: ('pin', inst, pin), ('new', flop) or ('tie', value)."""
        if net in new.inputs:
            root = net
        else:
            driver = new.drivers[net]
            key = register_key(driver[0])
            if key in added_registers:
                return ("new", key, driver[1])
            root = routed_output(routed_registers[key], driver[1])
        if root in read_by_old:
            chosen = read_by_old[root][0]
        else:
            chosen = root
            loads = routed.loads.get(root, [])
            if root in routed.inputs and len(loads) == 1 and BUFFER.match(routed.cells[loads[0][0]]["master"]):
                chosen = routed_output(loads[0][0], "Y")
        driver = routed.drivers.get(chosen)
        if driver is None:
            return ("port", chosen)
        return ("pin", driver[0], driver[1])

    # PATCH
    prefix = args.prefix
    cell_names = {name: f"{prefix}_cell_{index}" for index, name in enumerate(new_cells)}
    new_nets = {}

    def net_ref(net):
        driver = new.drivers.get(net)
        if driver is not None and driver[0] in cell_names:
            if net not in new_nets:
                new_nets[net] = f"{prefix}_net_{len(new_nets)}"
            return ("net", new_nets[net])
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            raise SystemExit(f"eco patch: constant {net} in the new logic has no tie cell")
        return leaf(net)

    lines = []
    for name in new_cells:
        cell = new.cells[name]
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            if net is None:
                continue
            pins.append((pin, net_ref(net)))
        lines.append(("cell", cell_names[name], cell["master"], pins))
    for key in added_registers:
        name = new_registers[key]
        cell = new.cells[name]
        pins = [(pin, net_ref(net)) for pin, net in sorted(cell["pins"].items())
                if net is not None and pin not in cell["outputs"] and pin != "CLK"]
        lines.append(("flop", name, cell["master"], pins))
    for key in changed:
        if key[0] == "port":
            print(f"eco patch: output port {key[1]} changed, which the patch does not handle")
            return 1
        if key[0] in added_registers:
            continue
        lines.append(("connect", routed_registers[key[0]], key[1], net_ref(new_points[key])))

    # Clock and scan neighbour of each new flop: the existing register of the same module
    # whose name is closest.
    donors = {}
    for key in added_registers:
        module = key.rsplit(".", 1)[0]
        best = None
        for other in sorted(routed_registers):
            if not other.startswith(module + ".") or other in added_registers:
                continue
            shared = 0
            for a, b in zip(key, other):
                if a != b:
                    break
                shared += 1
            index = re.search(r"\[(\d+)\]", key)
            same_index = bool(index) and f"[{index.group(1)}]" in other
            score = (shared, same_index)
            if best is None or score > best[0]:
                best = (score, other)
        donors[key] = routed_registers[best[1]]

    def tcl_name(name):
        return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"

    def tcl_ref(ref):
        kind = ref[0]
        if kind == "net":
            return f"{{net {ref[1]}}}"
        if kind == "new":
            return f"{{new {tcl_name(new_registers[ref[1]])} {ref[2]}}}"
        if kind == "port":
            return f"{{port {tcl_name(ref[1])}}}"
        return f"{{pin {tcl_name(ref[1])} {ref[2]}}}"

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py from the two synthesized netlists and the routed one.\n")
        for name in sorted(removed):
            out.write(f"eco_remove {tcl_name(name)}\n")
        for kind, name, master, pins in lines:
            if kind == "cell":
                refs = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in pins)
                out.write(f"eco_cell {name} {master} {{{refs}}}\n")
            elif kind == "flop":
                refs = " ".join(f"{pin} {tcl_ref(ref)}" for pin, ref in pins)
                donor = donors[register_key(name)]
                out.write(f"eco_flop {tcl_name(name)} {master} {tcl_name(donor)} {{{refs}}}\n")
        for kind, *rest in lines:
            if kind == "connect":
                name, pin, ref = rest
                out.write(f"eco_connect {tcl_name(name)} {pin} {tcl_ref(ref)}\n")

    if args.frozen:
        names = sorted(removed) + [new_registers[key] for key in added_registers]
        listed = ",\n".join(f'  "{name}"' for name in names)
        with open(args.frozen, "w") as out:
            out.write("# Generated by scripts/eco_patch.py (make eco1-frozen) from the released and patched netlists.\n"
                      "# make eco1-frozen-check fails when this file and a new one differ.\n"
                      "[frozen]\n"
                      f'start = "{args.frozen_start}"\n'
                      f"keep = [{', '.join(repr(kind).replace(chr(39), chr(34)) for kind in args.frozen_keep)}]\n"
                      f"except = [\n{listed}\n]\n"
                      f'reason = "ECO 1 removes the {len(removed)} cells of the released logic that fed only the '
                      f'registers whose next state the patched RTL changes, and adds {len(added_registers)} flops '
                      f'of the new interrupt bit, its enable and the failed-frame counter to the axi_clk tree"\n')

    summary = {
        "changed_endpoints": [" ".join(key) for key in changed],
        "restructured_endpoints": [" ".join(key) for key in restructured],
        "added_registers": [new_registers[key] for key in added_registers],
        "new_cells": len(new_cells),
        "new_cells_by_master": dict(collections.Counter(new.cells[n]["master"] for n in new_cells).most_common()),
        "removed_cells": len(removed),
        "removed": sorted(removed),
        "removed_cells_by_master": dict(collections.Counter(routed.cells[n]["master"] for n in removed).most_common()),
        "donors": {new_registers[key]: donors[key] for key in added_registers},
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"eco patch: {len(changed)} changed endpoints ({len(restructured)} more only restructured), {len(added_registers)} new registers, "
          f"{len(new_cells)} new cells, {len(removed)} cells removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
