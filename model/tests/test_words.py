import random

import pytest

from ldpc.words import (Posterior, default_cost, join_halves, message_address, message_halves, pack_message,
                        pack_posterior, pack_syndrome, symbol_address, unpack_message, unpack_posterior,
                        unpack_syndrome)


def random_posterior(rng):
    values = tuple(rng.randrange(64) for _ in range(4))
    costs = (0,) + tuple(sorted(rng.randrange(256) for _ in range(3)))
    best = (rng.randrange(64), rng.randrange(64))
    flags = tuple(rng.randrange(2) for _ in range(4))
    return Posterior(values, costs, best, flags)


def test_posterior_round_trip():
    rng = random.Random(3)
    for _ in range(500):
        posterior = random_posterior(rng)
        word = pack_posterior(posterior)
        assert word < 1 << 64
        assert unpack_posterior(word) == posterior


@pytest.mark.parametrize("field, posterior, word", [
    ("g0", Posterior((0x3F, 0, 0, 0), (0, 0, 0, 0), (0, 0), (0, 0, 0, 0)), 0x3F),
    ("g1", Posterior((0, 0x3F, 0, 0), (0, 0, 0, 0), (0, 0), (0, 0, 0, 0)), 0x3F << 6),
    ("g2", Posterior((0, 0, 0x3F, 0), (0, 0, 0, 0), (0, 0), (0, 0, 0, 0)), 0x3F << 12),
    ("g3", Posterior((0, 0, 0, 0x3F), (0, 0, 0, 0), (0, 0), (0, 0, 0, 0)), 0x3F << 18),
    ("c1", Posterior((0, 0, 0, 0), (0, 0xFF, 0, 0), (0, 0), (0, 0, 0, 0)), 0xFF << 24),
    ("c2", Posterior((0, 0, 0, 0), (0, 0, 0xFF, 0), (0, 0), (0, 0, 0, 0)), 0xFF << 32),
    ("c3", Posterior((0, 0, 0, 0), (0, 0, 0, 0xFF), (0, 0), (0, 0, 0, 0)), 0xFF << 40),
    ("b0", Posterior((0, 0, 0, 0), (0, 0, 0, 0), (0x3F, 0), (0, 0, 0, 0)), 0x3F << 48),
    ("b1", Posterior((0, 0, 0, 0), (0, 0, 0, 0), (0, 0x3F), (0, 0, 0, 0)), 0x3F << 54),
    ("f0", Posterior((0, 0, 0, 0), (0, 0, 0, 0), (0, 0), (1, 0, 0, 0)), 1 << 60),
    ("f3", Posterior((0, 0, 0, 0), (0, 0, 0, 0), (0, 0), (0, 0, 0, 1)), 1 << 63),
])
def test_posterior_field_positions(field, posterior, word):
    assert pack_posterior(posterior) == word


def test_syndrome_fields():
    assert pack_syndrome((0x3F, 0, 0)) == 0x003F
    assert pack_syndrome((0, 0x3F, 0)) == 0x0FC0
    assert pack_syndrome((0, 0, 0xF)) == 0xF000
    assert pack_syndrome((0x15, 40, 12)) == 0x15 | 40 << 6 | 12 << 12
    assert unpack_syndrome(0xCA15) == (0x15, 0x28, 0xC)


def test_message_slots_and_halves():
    rng = random.Random(4)
    slots = [(rng.randrange(64), rng.randrange(64), rng.randrange(16)) for _ in range(8)]
    word = pack_message(slots)
    assert unpack_message(word) == slots
    for index, syndrome in enumerate(slots):
        assert (word >> (16 * index)) & 0xFFFF == pack_syndrome(syndrome)
    low, high = message_halves(word)
    assert low == word & (1 << 64) - 1
    assert high & 0xFFFF == pack_syndrome(slots[4])
    assert join_halves(low, high) == word
    with pytest.raises(ValueError):
        pack_message(slots[:7])


def test_default_cost():
    slots = [(0, 0, 12)] + [(index, index + 10, 3) for index in range(1, 8)]
    assert default_cost(slots) == 17
    slots[7] = (0, 63, 15)
    slots[6] = (0, 63, 15)
    assert default_cost(slots) == 63
    slots[7] = (9, 20, 15)
    assert default_cost(slots) == 63


def test_bank_addresses():
    assert symbol_address(0, 5) == 5
    assert symbol_address(1, 63) == 127
    assert message_address(0, 0, 0) == (0, 0)
    assert message_address(0, 1, 1) == (1, 1)
    assert message_address(0, 7, 1) == (1, 7)
    assert message_address(1, 0, 0) == (0, 64)
    assert message_address(1, 63, 1) == (1, 127)
