from . import channel, code
from .encoder import INFO_SYMBOLS, encode
from .decoder import decode
from .gf import MUL
from .words import COST_LIMIT, MESSAGE_COST_LIMIT, TAG_EMPTY, unpack_posterior

FULL_ZERO = channel.LLR_MAX
FULL_ONE = channel.LLR_MIN


def random_codeword(rng):
    return encode([rng.randrange(64) for _ in range(INFO_SYMBOLS)])


def noisy_frame(rng, ebn0_db):
    codeword = random_codeword(rng)
    return codeword, channel.transmit(codeword, channel.sigma_of(ebn0_db), rng)


def full_scale_llrs(symbol):
    return [FULL_ONE if symbol >> bit & 1 else FULL_ZERO for bit in range(channel.BITS)]


def full_scale_frame(rng, wrong_bits):
    codeword = random_codeword(rng)
    frame = [full_scale_llrs(symbol) for symbol in codeword]
    for position in rng.sample(range(code.SYMBOLS * channel.BITS), wrong_bits):
        symbol, bit = divmod(position, channel.BITS)
        frame[symbol][bit] = FULL_ZERO if frame[symbol][bit] < 0 else FULL_ONE
    return codeword, frame


def saturates(frame, max_iter):
    found = {"posterior": False, "message": False}

    def observe(entry):
        for word in entry.result.words:
            if COST_LIMIT in unpack_posterior(word).costs:
                found["posterior"] = True
        if any(cost == MESSAGE_COST_LIMIT and tag != TAG_EMPTY for _, cost, tag in entry.result.slots):
            found["message"] = True

    decoded = decode(frame, max_iter=max_iter, observer=observe)
    return decoded, found["posterior"] and found["message"]


# FORCED DUPLICATE

def duplicate_pairs(layer=0):
    pairs = []
    for first in range(code.COLUMNS):
        for second in range(first + 1, code.COLUMNS):
            for first_bit in range(channel.BITS):
                for second_bit in range(channel.BITS):
                    first_delta = MUL[code.COEF[layer][first]][1 << first_bit]
                    second_delta = MUL[code.COEF[layer][second]][1 << second_bit]
                    if first_delta == second_delta:
                        pairs.append((first, first_bit, second, second_bit))
    return pairs


def force_duplicate(codeword, frame, first_weight, second_weight, wrong_sign=False):
    first, first_bit, second, second_bit = duplicate_pairs()[0]
    for column in range(code.COLUMNS):
        row = code.row_of(0, 0, column)
        frame[code.COLUMNS * row + column] = full_scale_llrs(codeword[code.COLUMNS * row + column])
    for column, bit, weight in ((first, first_bit, first_weight), (second, second_bit, second_weight)):
        index = code.COLUMNS * code.row_of(0, 0, column) + column
        one = codeword[index] >> bit & 1
        if wrong_sign and column == second:
            one ^= 1
        frame[index][bit] = -weight if one else weight
    return first, second
