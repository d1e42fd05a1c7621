from collections import namedtuple

from . import code
from .gf import MUL
from .words import (COST_LIMIT, EMPTY, MESSAGE_COST_LIMIT, SLOTS, TAG_EMPTY, TAG_S0, Posterior,
                    default_cost, pack_message, pack_posterior, unpack_message, unpack_posterior)

GRID_ROWS = 6
CANDIDATES = 4
EXTRINSIC_ENTRIES = 4

VnMessage = namedtuple("VnMessage", "values costs checks hard old_hard other_best raw")
CheckResult = namedtuple("CheckResult", "words message check_ok slots order removed")


# VN UPDATE

def vn_update(layer, column, word, old_slots):
    posterior = unpack_posterior(word)
    values, costs, best, flags = posterior
    coef = MUL[code.COEF[layer][column]]

    # old extrinsic of this edge
    if old_slots is None:
        removed = (0,) * CANDIDATES
    else:
        rotate = MUL[code.COEF_INV[layer][column]]
        sent = best[layer]
        extrinsic = {}
        for value, cost, tag in old_slots:
            if tag in (column, TAG_EMPTY):
                continue
            extrinsic.setdefault(rotate[value ^ sent], cost)
        fallback = default_cost(old_slots)
        removed = tuple(0 if flags[index] else extrinsic.get(values[index], fallback)
                        for index in range(CANDIDATES))

    raw = tuple(costs[index] - removed[index] for index in range(CANDIDATES))
    order = sorted(range(CANDIDATES), key=lambda index: (raw[index], index))
    least = raw[order[0]]
    sorted_values = tuple(values[index] for index in order)
    sorted_costs = tuple(min(COST_LIMIT, raw[index] - least) for index in order)
    return VnMessage(
        values=sorted_values,
        costs=sorted_costs,
        checks=tuple(coef[value] for value in sorted_values),
        hard=coef[values[0]],
        old_hard=values[0],
        other_best=best[1 - layer],
        raw=raw,
    )


# PRESORT AND CHECK NODE

def presort(lanes):
    keys = [min(MESSAGE_COST_LIMIT, lane.costs[1]) for lane in lanes]
    return sorted(range(len(lanes)), key=lambda edge: (keys[edge], edge))


def check_node(lanes):
    order = presort(lanes)
    s0 = 0
    for lane in lanes:
        s0 ^= lane.checks[0]

    # grid of the least reliable edges
    grid = []
    for row in range(GRID_ROWS):
        lane = lanes[order[row]]
        grid.append([(lane.checks[k] ^ lane.checks[0], min(MESSAGE_COST_LIMIT, lane.costs[k]), order[row])
                     for k in range(1, CANDIDATES)])

    # duplicate removal, the least (cost, row) of a delta stays
    keeper = {}
    for row, entries in enumerate(grid):
        for delta, cost, edge in entries:
            if delta not in keeper or (cost, row) < keeper[delta]:
                keeper[delta] = (cost, row)
    removed = []
    for row, entries in enumerate(grid):
        kept = []
        for entry in entries:
            delta, cost, edge = entry
            if keeper[delta] == (cost, row):
                kept.append(entry)
            else:
                removed.append((row, entry))
        grid[row] = kept

    # selection
    slots = [(s0, 0, TAG_S0)]
    for _ in range(SLOTS - 1):
        heads = [(entries[0][1], row) for row, entries in enumerate(grid) if entries]
        if not heads:
            slots.append(EMPTY)
            continue
        cost, row = min(heads)
        delta, cost, edge = grid[row].pop(0)
        slots.append((s0 ^ delta, cost, edge))
    return slots, order, removed


# WRITE-BACK

def write_back(layer, column, lane, slots):
    rotate = MUL[code.COEF_INV[layer][column]]
    sent = lane.checks[0]
    extrinsic = []
    for value, cost, tag in slots:
        if tag in (column, TAG_EMPTY):
            continue
        extrinsic.append((rotate[value ^ sent], cost))
    fallback = default_cost(slots)

    entries = []
    for value, cost in zip(lane.values, lane.costs):
        added = next((extra for other, extra in extrinsic if other == value), fallback)
        entries.append((cost + added, len(entries), value, 0))
    outside = [(other, extra) for other, extra in extrinsic if other not in lane.values]
    for other, extra in outside[:EXTRINSIC_ENTRIES]:
        entries.append((lane.costs[CANDIDATES - 1] + extra, len(entries), other, 1))

    chosen = sorted(entries)[:CANDIDATES]
    base = chosen[0][0]
    best = [0, 0]
    best[layer] = sent
    best[1 - layer] = lane.other_best
    posterior = Posterior(
        values=tuple(entry[2] for entry in chosen),
        costs=tuple(min(COST_LIMIT, entry[0] - base) for entry in chosen),
        best=tuple(best),
        flags=tuple(entry[3] for entry in chosen),
    )
    return pack_posterior(posterior)


# ONE CHECK

def process_check(layer, check, words, old_message=None):
    old_slots = None if old_message is None else unpack_message(old_message)
    lanes = [vn_update(layer, column, words[column], old_slots) for column in range(code.COLUMNS)]
    slots, order, removed = check_node(lanes)
    outputs = [write_back(layer, column, lanes[column], slots) for column in range(code.COLUMNS)]

    parity = 0
    changed = False
    for lane, output in zip(lanes, outputs):
        parity ^= lane.hard
        changed |= (output & 0x3F) != lane.old_hard
    return CheckResult(outputs, pack_message(slots), parity == 0 and not changed, slots, order, removed)
