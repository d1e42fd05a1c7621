from .words import Posterior, pack_posterior

BITS = 6


def candidates(llrs):
    hard = 0
    magnitudes = []
    for bit, llr in enumerate(llrs):
        if llr < 0:
            hard |= 1 << bit
        magnitudes.append(abs(llr))
    first, second, third = sorted(range(BITS), key=lambda bit: (magnitudes[bit], bit))[:3]
    m1, m2, m3 = magnitudes[first], magnitudes[second], magnitudes[third]
    values = [hard, hard ^ 1 << first, hard ^ 1 << second]
    costs = [0, m1, m2]

    # third candidate: single flip or the pair of the two weakest bits
    if m3 < m1 + m2:
        values.append(hard ^ 1 << third)
        costs.append(m3)
    else:
        values.append(hard ^ 1 << first ^ 1 << second)
        costs.append(m1 + m2)
    return values, costs


def initial_word(llrs):
    values, costs = candidates(llrs)
    return pack_posterior(Posterior(tuple(values), tuple(costs), (0, 0), (0, 0, 0, 0)))
