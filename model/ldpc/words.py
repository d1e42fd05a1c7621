from collections import namedtuple

COST_LIMIT = 255
MESSAGE_COST_LIMIT = 63
SLOTS = 8
TAG_S0 = 12
TAG_EMPTY = 15
EMPTY = (0, MESSAGE_COST_LIMIT, TAG_EMPTY)

Posterior = namedtuple("Posterior", "values costs best flags")


# POSTERIOR SYMBOL WORD

def pack_posterior(posterior):
    values, costs, best, flags = posterior
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0x3F) << (6 * index)
    for index in range(1, 4):
        word |= (costs[index] & 0xFF) << (24 + 8 * (index - 1))
    word |= (best[0] & 0x3F) << 48
    word |= (best[1] & 0x3F) << 54
    for index, flag in enumerate(flags):
        word |= (flag & 1) << (60 + index)
    return word


def unpack_posterior(word):
    values = tuple((word >> (6 * index)) & 0x3F for index in range(4))
    costs = (0,) + tuple((word >> (24 + 8 * index)) & 0xFF for index in range(3))
    best = ((word >> 48) & 0x3F, (word >> 54) & 0x3F)
    flags = tuple((word >> (60 + index)) & 1 for index in range(4))
    return Posterior(values, costs, best, flags)


# SYNDROMES AND MESSAGES

def pack_syndrome(syndrome):
    value, cost, tag = syndrome
    return (value & 0x3F) | (cost & 0x3F) << 6 | (tag & 0xF) << 12


def unpack_syndrome(field):
    return (field & 0x3F, (field >> 6) & 0x3F, (field >> 12) & 0xF)


def pack_message(slots):
    if len(slots) != SLOTS:
        raise ValueError(f"a message has {SLOTS} slots, got {len(slots)}")
    word = 0
    for index, syndrome in enumerate(slots):
        word |= pack_syndrome(syndrome) << (16 * index)
    return word


def unpack_message(word):
    return [unpack_syndrome((word >> (16 * index)) & 0xFFFF) for index in range(SLOTS)]


def message_halves(word):
    return word & (1 << 64) - 1, word >> 64


def join_halves(low, high):
    return low | high << 64


def default_cost(slots):
    value, cost, tag = slots[SLOTS - 1]
    return MESSAGE_COST_LIMIT if tag == TAG_EMPTY else cost


# BANK ADDRESSES

def symbol_address(slot, row):
    return slot << 6 | row


def message_address(layer, check, half):
    index = 64 * layer + check
    return index & 1, (index >> 1) << 1 | half
