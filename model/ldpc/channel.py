import math

from . import code

RATE = code.INFO_COLUMNS / code.COLUMNS
BITS = 6
LLR_MIN = -8
LLR_MAX = 7

# Quantizer steps per unit of received amplitude. The gain is fixed, with no noise
# estimate, so a noiseless bit lands on +4 or -4 and full scale is about twice that.
QUANT_GAIN = 4.0


def sigma_of(ebn0_db):
    return math.sqrt(1.0 / (2.0 * RATE * 10.0 ** (ebn0_db / 10.0)))


def quantize(sample):
    return max(LLR_MIN, min(LLR_MAX, round(sample * QUANT_GAIN)))


def transmit(codeword, sigma, rng):
    frame = []
    for symbol in codeword:
        llrs = []
        for bit in range(BITS):
            level = -1.0 if symbol >> bit & 1 else 1.0
            llrs.append(quantize(level + rng.gauss(0.0, sigma)))
        frame.append(llrs)
    return frame


def noiseless(codeword, magnitude=4):
    return [[-magnitude if symbol >> bit & 1 else magnitude for bit in range(BITS)] for symbol in codeword]
