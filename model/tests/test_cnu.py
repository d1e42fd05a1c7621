import random

from ldpc import code, frames
from ldpc.cnu import check_node, process_check, vn_update
from ldpc.gf import MUL
from ldpc.intrinsic import initial_word
from ldpc.words import Posterior, default_cost, pack_message, pack_posterior, unpack_message, unpack_posterior


def word(values, costs, best=(0, 0), flags=(0, 0, 0, 0)):
    return pack_posterior(Posterior(tuple(values), tuple(costs), tuple(best), tuple(flags)))


def satisfied_words(layer, offsets, costs, seed=1):
    rng = random.Random(seed)
    bases = [rng.randrange(64) for _ in range(code.COLUMNS)]
    parity = 0
    for column in range(code.COLUMNS - 1):
        parity ^= MUL[code.COEF[layer][column]][bases[column]]
    bases[-1] = MUL[code.COEF_INV[layer][-1]][parity]
    words = []
    for column, base in enumerate(bases):
        values = [base] + [base ^ offset for offset in offsets[column]]
        words.append(word(values, costs[column]))
    return words


def random_offsets(rng):
    return [rng.sample(range(1, 64), 3) for _ in range(code.COLUMNS)]


def distinct_offsets(layer):
    # check-domain deltas 1 to 36, so no two edges share one
    return [[MUL[code.COEF_INV[layer][column]][3 * column + k] for k in (1, 2, 3)] for column in range(code.COLUMNS)]


# VN UPDATE

def test_vn_first_iteration_keeps_costs():
    lane = vn_update(1, 4, word((9, 8, 11, 1), (0, 3, 5, 9)), None)
    assert lane.values == (9, 8, 11, 1)
    assert lane.costs == (0, 3, 5, 9)
    coef = code.COEF[1][4]
    assert lane.checks == tuple(MUL[coef][value] for value in (9, 8, 11, 1))
    assert lane.hard == MUL[coef][9]


def test_vn_subtraction_rules():
    layer, column = 0, 3
    coef = code.COEF[layer][column]
    sent = 0x2A
    values = (7, 12, 30, 41)

    def slot(value, cost, tag):
        return (MUL[coef][value] ^ sent, cost, tag)

    slots = [
        slot(7, 0, 12),
        slot(30, 9, 5),
        slot(12, 4, column),
        slot(41, 2, 15),
        slot(50, 11, 1),
        slot(51, 12, 2),
        slot(52, 13, 6),
        slot(53, 20, 8),
    ]
    posterior = word(values, (0, 10, 12, 14), best=(sent, 0))
    lane = vn_update(layer, column, posterior, slots)

    # 12 sits in the slot of this edge and 41 in an empty slot, so both take the default cost 20
    assert lane.raw == (0, 10 - 20, 12 - 9, 14 - 20)
    assert lane.values == (12, 41, 7, 30)
    assert lane.costs == (0, 4, 10, 13)


def test_vn_sort_is_stable():
    slots = [(code.COEF[0][0], 0, 12)] + [(0, 63, 15)] * 7
    lane = vn_update(0, 0, word((1, 2, 3, 4), (0, 5, 5, 5)), slots)
    assert lane.raw == (0, -58, -58, -58)
    assert lane.values == (2, 3, 4, 1)
    assert lane.costs == (0, 0, 0, 58)


# CHECK NODE

def reference_message(lanes):
    keys = [(min(63, lane.costs[1]), edge) for edge, lane in enumerate(lanes)]
    rows = [edge for _, edge in sorted(keys)][:6]
    s0 = 0
    for lane in lanes:
        s0 ^= lane.checks[0]
    entries = []
    for row, edge in enumerate(rows):
        lane = lanes[edge]
        for k in range(1, 4):
            entries.append((min(63, lane.costs[k]), row, k, lane.checks[k] ^ lane.checks[0], edge))
    entries.sort()
    seen = set()
    kept = []
    for cost, row, k, delta, edge in entries:
        if delta not in seen:
            seen.add(delta)
            kept.append((s0 ^ delta, cost, edge))
    kept = kept[:7] + [(0, 63, 15)] * (7 - min(7, len(kept)))
    return [(s0, 0, 12)] + kept


def test_selection_matches_a_plain_sort():
    rng = random.Random(11)
    for trial in range(300):
        layer = trial % 2
        words = []
        for _ in range(code.COLUMNS):
            values = rng.sample(range(64), 4)
            costs = (0,) + tuple(sorted(rng.choice((rng.randrange(8), rng.randrange(256))) for _ in range(3)))
            words.append(word(values, costs))
        lanes = [vn_update(layer, column, words[column], None) for column in range(code.COLUMNS)]
        slots, _, _ = check_node(lanes)
        assert slots == reference_message(lanes)
        costs = [cost for _, cost, _ in slots]
        assert costs == sorted(costs)
        assert len({value for value, _, _ in slots}) == 8


def forced_pair():
    pairs = frames.duplicate_pairs(0)
    assert pairs, "no two single-bit flips of layer 0 share a check-domain delta"
    return pairs[0]


def full_scale_check(weak):
    # weak maps a column to (bit, weight), the other flipped bits get 7 and the rest 8
    deltas = {MUL[code.COEF[0][column]][1 << bit] for column, (bit, _) in weak.items()}
    others = [column for column in range(code.COLUMNS) if column not in weak]
    words = []
    for column in range(code.COLUMNS):
        coef = MUL[code.COEF[0][column]]
        magnitudes = [8] * 6
        flipped = []
        if column in weak:
            bit, weight = weak[column]
            magnitudes[bit] = weight
            flipped.append(bit)

        # the six grid rows get no other shared delta
        for bit in range(6):
            if len(flipped) == 3:
                break
            if bit in flipped:
                continue
            if column in weak or column in others[:4]:
                if coef[1 << bit] in deltas:
                    continue
                deltas.add(coef[1 << bit])
            magnitudes[bit] = 7
            flipped.append(bit)
        assert len(flipped) == 3
        words.append(initial_word([-size if bit in (1, 4) else size for bit, size in enumerate(magnitudes)]))
    return words


def test_forced_duplicate_keeps_the_cheaper_entry():
    first, first_bit, second, second_bit = forced_pair()
    forced = MUL[code.COEF[0][first]][1 << first_bit]
    assert MUL[code.COEF[0][second]][1 << second_bit] == forced

    result = process_check(0, 0, full_scale_check({first: (first_bit, 2), second: (second_bit, 1)}))
    assert result.order[:2] == [second, first]
    assert len(result.removed) == 1
    row, (delta, cost, edge) = result.removed[0]
    assert (row, delta, cost, edge) == (1, forced, 2, first)
    tags = [tag for _, _, tag in result.slots]
    assert tags[1] == second
    assert tags.count(first) == 2
    values = [value for value, _, _ in result.slots]
    assert len(set(values)) == 8
    s0 = result.slots[0][0]
    assert s0 ^ delta in values


def test_forced_duplicate_tie_goes_to_the_first_row():
    first, first_bit, second, second_bit = forced_pair()
    result = process_check(0, 0, full_scale_check({first: (first_bit, 2), second: (second_bit, 2)}))
    assert result.order[:2] == [first, second]
    assert [(row, entry[2]) for row, entry in result.removed] == [(1, second)]
    assert result.slots[1][2] == first


def test_empty_slots_take_the_default_cost():
    layer = 0
    offsets = [[MUL[code.COEF_INV[layer][column]][delta] for delta in (1, 2, 4)] for column in range(12)]
    words = satisfied_words(layer, offsets, [(0, 1, 2, 3)] * 12)
    first = process_check(layer, 7, words)
    assert [tag for _, _, tag in first.slots] == [12, 0, 0, 0, 15, 15, 15, 15]
    assert first.slots[4:] == [(0, 63, 15)] * 4
    assert len(first.removed) == 15
    assert default_cost(first.slots) == 63

    # edge 0 owns the kept deltas, so its other candidates take the default from slot 7
    kept = unpack_posterior(first.words[0])
    assert kept.costs == (0, 1 + 63, 2 + 63, 3 + 63)
    assert vn_update(layer, 0, first.words[0], first.slots).raw == (0, 1, 2, 3)
    other = unpack_posterior(first.words[5])
    assert other.costs == (0, 1 + 1, 2 + 2, 3 + 3)
    assert vn_update(layer, 5, first.words[5], first.slots).raw == (0, 1, 2, 3)


# SATURATION

def test_posterior_costs_saturate_at_255():
    rng = random.Random(5)
    words = satisfied_words(0, random_offsets(rng), [(0, 255, 255, 255)] * 12)
    result = process_check(0, 20, words)
    assert [cost for _, cost, _ in result.slots[1:]] == [63] * 7
    for output in result.words:
        posterior = unpack_posterior(output)
        assert posterior.costs == (0, 255, 255, 255)
    assert result.check_ok


def test_subtraction_removes_the_stored_message_cost():
    rng = random.Random(6)
    layer, check = 1, 33
    words = satisfied_words(layer, random_offsets(rng), [(0, 70, 80, 90)] * 12)
    first = process_check(layer, check, words)
    assert [cost for _, cost, _ in first.slots[1:]] == [63] * 7
    for column in range(code.COLUMNS):
        before = vn_update(layer, column, words[column], None)
        posterior = unpack_posterior(first.words[column])
        assert posterior.flags == (0, 0, 0, 0)
        assert posterior.costs == (0, 70 + 63, 80 + 63, 90 + 63)
        after = vn_update(layer, column, first.words[column], unpack_message(first.message))
        assert after.values == before.values
        assert after.costs == before.costs


# SKIP FLAGS

def test_flagged_candidate_skips_its_next_subtraction():
    layer, column = 0, 11
    costs = [(0, 2, 3, 4)] * 11 + [(0, 40, 50, 60)]
    words = satisfied_words(layer, distinct_offsets(layer), costs)
    result = process_check(layer, 3, words)
    posterior = unpack_posterior(result.words[column])
    slot_costs = [cost for _, cost, tag in result.slots if tag not in (column, 15)]

    # the extrinsic entry at 60 + 2 beats the fourth candidate at 60 + the default
    assert posterior.flags == (0, 0, 0, 1)
    assert posterior.costs == (0, 40 + default_cost(result.slots), 50 + default_cost(result.slots), 60 + 2)
    assert 2 in slot_costs

    # old message of the other layer without the flagged value, default 63
    other = 1 - layer
    coef = code.COEF[other][column]
    sent = posterior.best[other]
    old_slots = [(MUL[coef][posterior.values[0]] ^ sent, 0, 12)] + [(0, 63, 15)] * 7
    lane = vn_update(other, column, result.words[column], old_slots)
    assert lane.raw[3] == posterior.costs[3] == 62
    assert lane.raw[3] >= 0

    unflagged = word(posterior.values, posterior.costs, posterior.best, (0, 0, 0, 0))
    lane = vn_update(other, column, unflagged, old_slots)
    assert lane.raw[3] == 62 - 63 < 0


def test_write_back_prefers_the_candidate_on_equal_cost():
    layer, column = 0, 11
    offsets = distinct_offsets(layer)
    costs = [(0, 2, 3, 4)] * 11 + [(0, 40, 50, 60)]
    default = default_cost(process_check(layer, 3, satisfied_words(layer, offsets, costs)).slots)

    # the third candidate and the first extrinsic entry both cost 50 + default
    costs[-1] = (0, 40, 50, 48 + default)
    result = process_check(layer, 3, satisfied_words(layer, offsets, costs))
    lane = vn_update(layer, column, satisfied_words(layer, offsets, costs)[column], None)
    posterior = unpack_posterior(result.words[column])
    assert posterior.values[2] == lane.values[2]
    assert posterior.flags == (0, 0, 0, 1)
    assert posterior.costs == (0, 40 + default, 50 + default, 50 + default)


# CHECK STATUS

def test_check_ok_needs_parity_and_stable_decisions():
    rng = random.Random(12)
    words = satisfied_words(1, random_offsets(rng), [(0, 9, 10, 11)] * 12)
    assert process_check(1, 0, words).check_ok

    broken = list(words)
    posterior = unpack_posterior(broken[4])
    values = list(posterior.values)
    values[0], values[1] = values[1], values[0]
    broken[4] = word(values, posterior.costs)
    assert not process_check(1, 0, broken).check_ok


def test_message_word_matches_the_slots():
    rng = random.Random(13)
    words = satisfied_words(0, random_offsets(rng), [(0, 5, 6, 7)] * 12)
    result = process_check(0, 9, words)
    assert result.message == pack_message(result.slots)
    for output in result.words:
        assert unpack_posterior(output).best[1] == 0
