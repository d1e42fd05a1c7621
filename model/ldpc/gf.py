POLY = 0x43
ORDER = 63


def _tables():
    exp = [0] * (2 * ORDER)
    log = [-1] * 64
    value = 1
    for power in range(ORDER):
        exp[power] = value
        exp[power + ORDER] = value
        log[value] = power
        value <<= 1
        if value & 0x40:
            value ^= POLY
    return exp, log


EXP, LOG = _tables()


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(64) inverse of 0")
    return EXP[(ORDER - LOG[a]) % ORDER]


def alpha_power(exponent):
    return EXP[exponent % ORDER]


MUL = [[mul(a, b) for b in range(64)] for a in range(64)]
