import random

from ldpc import encoder


def test_codewords_satisfy_every_check():
    rng = random.Random(7)
    for _ in range(5):
        info = [rng.randrange(64) for _ in range(encoder.INFO_SYMBOLS)]
        codeword = encoder.encode(info)
        assert encoder.syndrome(codeword) == [0] * 128
        assert encoder.information(codeword) == info


def test_single_symbol_information():
    info = [0] * encoder.INFO_SYMBOLS
    assert encoder.encode(info) == [0] * 768
    info[123] = 1
    codeword = encoder.encode(info)
    assert not any(encoder.syndrome(codeword))
    assert any(codeword[row * 12 + column] for row in range(64) for column in (10, 11))


def test_syndrome_detects_a_changed_symbol():
    rng = random.Random(8)
    codeword = encoder.encode([rng.randrange(64) for _ in range(encoder.INFO_SYMBOLS)])
    codeword[12 * 20 + 3] ^= 0b000100
    assert sum(1 for value in encoder.syndrome(codeword) if value) == 2
