import pytest

from ldpc import gf


def test_alpha_powers():
    assert gf.alpha_power(0) == 1
    assert gf.alpha_power(1) == 0b000010
    assert gf.alpha_power(6) == 0b000011
    assert gf.alpha_power(63) == 1
    assert len({gf.alpha_power(power) for power in range(63)}) == 63


def test_product_by_hand():
    assert gf.mul(0b100000, 0b000010) == 0b000011
    assert gf.mul(0b101010, 0b000001) == 0b101010
    assert gf.mul(0b110000, 0b000100) == 0b000101


def test_field_laws():
    elements = range(64)
    for a in elements:
        assert gf.mul(a, 0) == 0
        for b in elements:
            assert gf.mul(a, b) == gf.mul(b, a) == gf.MUL[a][b]
    for a in range(1, 64, 5):
        for b in range(1, 64, 7):
            for c in range(64):
                assert gf.mul(a, b ^ c) == gf.mul(a, b) ^ gf.mul(a, c)
                assert gf.mul(gf.mul(a, b), c) == gf.mul(a, gf.mul(b, c))


def test_inverses():
    for a in range(1, 64):
        assert gf.mul(a, gf.inv(a)) == 1
    with pytest.raises(ZeroDivisionError):
        gf.inv(0)
