from ldpc.intrinsic import candidates, initial_word
from ldpc.words import unpack_posterior


def test_hard_decision_and_order():
    values, costs = candidates([3, -1, 5, -6, 2, 7])
    hard = 0b001010
    assert values == [hard, hard ^ 0b000010, hard ^ 0b010000, hard ^ 0b010010]
    assert costs == [0, 1, 2, 3]


def test_equal_magnitudes_order_by_bit():
    values, costs = candidates([4, 4, -4, 4, 4, 4])
    hard = 0b000100
    assert values[1:3] == [hard ^ 0b000001, hard ^ 0b000010]
    assert costs == [0, 4, 4, 4]
    assert values[3] == hard ^ 0b000100


def test_pair_wins_on_a_tie():
    values, costs = candidates([2, 3, 5, 7, 7, 7])
    assert values[3] == 0b000011
    assert costs[3] == 5
    values, costs = candidates([2, 3, 4, 7, 7, 7])
    assert values[3] == 0b000100
    assert costs[3] == 4


def test_full_scale_and_zero():
    values, costs = candidates([-8, -8, -8, -8, -8, 7])
    assert values[0] == 0b011111
    assert values[1] == 0b111111
    assert costs == [0, 7, 8, 8]
    values, costs = candidates([0, 0, 5, 5, 5, 5])
    assert values == [0, 1, 2, 3]
    assert costs == [0, 0, 0, 0]


def test_initial_word():
    posterior = unpack_posterior(initial_word([3, -1, 5, -6, 2, 7]))
    assert posterior.values == (0b001010, 0b001000, 0b011010, 0b011000)
    assert posterior.costs == (0, 1, 2, 3)
    assert posterior.best == (0, 0)
    assert posterior.flags == (0, 0, 0, 0)
