#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
SHIFT_MHZ = 100.0
SETTLE = 64                 # cycles kept past the longest chain in each phase
FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
PORT_GATE = re.compile(r"^AND2\w*_ASAP7_75t_\w+$")
SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


# NETLIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression.split()[0]
    return re.sub(r"\s+", "", expression)


def read_netlist(path, top):
    text = strip_comments(Path(path).read_text())
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(1)

    instances = {}
    aliases = []
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg|supply[01]|tri)\b", statement):
            continue
        if statement.startswith("assign"):
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if not assign:
                fail(f"cannot read '{statement[:80]}'")
            aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
            continue
        head = re.match(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, flags=re.S)
        if not head:
            fail(f"cannot read '{statement[:80]}'")
        cell, name, connections = head.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            if expression and not expression.startswith("{"):
                pins[pin] = net_name(expression)
        instances[name] = (cell, pins)
    return instances, aliases


class Nets:
    # assign statements join nets, so every name resolves to one representative
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name


# TRACE
def trace(netlist, top):
    instances, aliases = read_netlist(netlist, top)
    nets = Nets(aliases)
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[nets.find(net)].append((name, pin))
    outputs = {nets.find(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
    flops = {name for name, (cell, _) in instances.items() if FLOP.match(cell)}
    plain = sorted(name for name, (cell, _) in instances.items() if SEQUENTIAL.match(cell) and name not in flops)

    def successors(net):
        # walk through buffers and inverters to the next SI pin or a scan output
        found = []
        stack = [(nets.find(net), 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("out", outputs[current], inversions))
            for name, pin in loads[current]:
                cell, pins = instances[name]
                if name in flops and pin == "SI":
                    found.append(("flop", name, inversions))
                elif pin == "A" and "Y" in pins and (BUFFER.match(cell) or INVERTER.match(cell)):
                    step = 1 if INVERTER.match(cell) else 0
                    stack.append((nets.find(pins["Y"]), inversions + step))
                elif pin == "A" and "Y" in pins and PORT_GATE.match(cell):
                    # the port gate ANDs the chain with scan_en, which is high in shift mode
                    stack.append((nets.find(pins["Y"]), inversions))
        return found

    chains = []
    stitched = set()
    errors = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        members = []
        inverters = 0
        while True:
            found = successors(net)
            if len(found) != 1:
                where = members[-1] if members else net
                what = ", ".join(f"{kind} {target}" for kind, target, _ in found) or "nothing"
                errors.append(f"chain {chain}: after {where} the chain reaches {what}")
                break
            kind, target, inversions = found[0]
            inverters += inversions
            if kind == "out":
                if target != chain:
                    errors.append(f"chain {chain}: ends on scan_out[{target}]")
                break
            if target in stitched:
                errors.append(f"chain {chain}: {target} is on a chain already")
                break
            stitched.add(target)
            members.append(target)
            net = instances[target][1].get("QN")
            if net is None:
                errors.append(f"chain {chain}: {target} drives nothing from QN")
                break
        chains.append({
            "chain": chain,
            "length": len(members),
            "inverters": inverters,
            "parity": (len(members) + inverters) % 2,
            "first": members[0] if members else None,
            "last": members[-1] if members else None,
        })
    loose = sorted(flops - stitched)
    if loose:
        errors.append(f"{len(loose)} scan flops are on no chain, e.g. {loose[0]}")
    if plain:
        errors.append(f"{len(plain)} flops or latches are not SDFH scan flops, e.g. {plain[0]}")
    return chains, len(flops), errors


# STIMULUS
def stimulus(longest, seed):
    # phase 1 flushes zeros, phase 2 walks a one over each chain input and then shifts random bits
    rng = random.Random(seed)
    flush = [0] * (longest + SETTLE)
    walk = [1 << bit for bit in range(CHAINS)] + [0] * CHAINS
    walk += [0xFF ^ (1 << bit) for bit in range(CHAINS)] + [0xFF] * CHAINS
    payload = walk + [rng.randrange(256) for _ in range(longest + SETTLE)]
    tail = [0] * (longest + SETTLE)
    return flush, payload + tail


def command_trace(args):
    chains, flop_count, errors = trace(args.netlist, args.top)
    longest = max(chain["length"] for chain in chains)
    flush, pattern = stimulus(max(longest, args.min_length), args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "stimulus.hex").write_text("".join(f"{value:02x}\n" for value in flush + pattern))
    (out / "chains.json").write_text(json.dumps({
        "netlist": str(args.netlist), "flops": flop_count, "flush": len(flush),
        "cycles": len(flush) + len(pattern), "chains": chains, "errors": errors}, indent=1) + "\n")

    print(f"scan shift: {flop_count} scan flops in {args.netlist}")
    print("chain  flops  inverters  parity  first flop")
    for chain in chains:
        print(f"{chain['chain']:5d}  {chain['length']:5d}  {chain['inverters']:9d}  {chain['parity']:6d}  {chain['first']}")
    for error in errors:
        print(f"scan shift: {error}")
    if errors:
        fail(f"{len(errors)} faults in the traced chains")


# CHECK
def read_response(path, cycles):
    values = []
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        if not re.fullmatch(r"[01xXzZ]{8} [01xXzZ]{8}", line):
            fail(f"{path}:{number}: cannot read '{line}'")
        values.append(line.lower().split())
    if len(values) != cycles:
        fail(f"{path} holds {len(values)} cycles, the stimulus {cycles}")
    return values


def bit_of(text, chain):
    # most significant bit first, so chain 0 is the last character
    value = text[7 - chain]
    return None if value in "xz" else int(value)


def command_check(args):
    report = json.loads(Path(args.chains).read_text())
    flush = report["flush"]
    cycles = report["cycles"]
    response = read_response(args.response, cycles)
    applied = [int(line, 16) for line in Path(args.stimulus).read_text().split()]
    if len(applied) != cycles:
        fail(f"{args.stimulus} holds {len(applied)} cycles, the trace {cycles}")
    for cycle, (stimulus_text, _) in enumerate(response):
        if stimulus_text != f"{applied[cycle]:08b}":
            fail(f"cycle {cycle}: the bench applied {stimulus_text}, the stimulus holds {applied[cycle]:08b}")

    problems = list(report["errors"])
    rows = []
    for entry in report["chains"]:
        chain = entry["chain"]
        inputs = [(value >> chain) & 1 for value in applied]
        outputs = [bit_of(text, chain) for _, text in response]

        # parity from the end of the zero flush
        tail = outputs[flush - SETTLE:flush]
        if None in tail or len(set(tail)) != 1:
            problems.append(f"chain {chain}: scan_out does not settle during the zero flush")
            rows.append((chain, entry["length"], None, None, "no"))
            continue
        parity = tail[0]

        # length as the one delay that reproduces the pattern
        window = range(flush + 1, cycles)
        matches = []
        for delay in range(1, flush - SETTLE + 1):
            if all(outputs[cycle] is not None and outputs[cycle] == inputs[cycle - delay] ^ parity for cycle in window):
                matches.append(delay)
        measured = matches[0] if len(matches) == 1 else None
        if len(matches) != 1:
            unknown = sum(outputs[cycle] is None for cycle in window)
            problems.append(f"chain {chain}: {len(matches)} delays reproduce the pattern ({unknown} unknown samples)")
        elif measured != entry["length"]:
            problems.append(f"chain {chain}: shifts through {measured} flops, the netlist traces {entry['length']}")
        if parity != entry["parity"]:
            problems.append(f"chain {chain}: flush parity {parity}, traced parity {entry['parity']}")
        rows.append((chain, entry["length"], measured, parity, "yes" if measured == entry["length"] and parity == entry["parity"] else "no"))

    print(f"scan shift: {args.response}, {cycles} shift cycles at {SHIFT_MHZ:.0f} MHz")
    print("chain  traced  measured  parity  shift (us)  pass")
    for chain, traced, measured, parity, passed in rows:
        shift = f"{measured / SHIFT_MHZ:10.2f}" if measured else "         -"
        print(f"{chain:5d}  {traced:6d}  {measured if measured else '-':>8}  {parity if parity is not None else '-':>6}  {shift}  {passed}")
    longest = max((row[2] or 0) for row in rows)
    print(f"scan shift: one load or unload takes {longest} cycles, {longest / SHIFT_MHZ:.2f} us at {SHIFT_MHZ:.0f} MHz")
    for problem in problems:
        print(f"scan shift: {problem}")
    if problems:
        fail(f"{len(problems)} faults")
    print("scan shift: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--netlist", required=True)
    trace_parser.add_argument("--top", default="ldpc_dec")
    trace_parser.add_argument("--out", required=True)
    trace_parser.add_argument("--seed", type=int, default=1)
    trace_parser.add_argument("--min-length", type=int, default=0)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--chains", required=True)
    check_parser.add_argument("--stimulus", required=True)
    check_parser.add_argument("--response", required=True)
    args = parser.parse_args()
    if args.command == "trace":
        command_trace(args)
    else:
        command_check(args)


if __name__ == "__main__":
    main()
