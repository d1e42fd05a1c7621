import itertools

import pytest

from ldpc import code, gf


def test_table_file_parses():
    blocks = [line.split() for line in code.TABLE.read_text().splitlines() if line.split("#")[0].strip()]
    assert len(blocks) == 2 * 12
    assert code.read_table(code.TABLE) == (code.SHIFT, code.COEF)
    for layer, column, offset, exponent in ((int(field) for field in block) for block in blocks):
        assert 0 <= offset < 64
        assert 0 <= exponent < 63
        assert code.SHIFT[layer][column] == offset
        assert code.COEF[layer][column] == gf.alpha_power(exponent)
    for layer in range(2):
        for column in range(12):
            assert gf.mul(code.COEF[layer][column], code.COEF_INV[layer][column]) == 1


def test_each_layer_reads_every_symbol_once():
    for layer in range(2):
        for column in range(12):
            rows = sorted(code.row_of(layer, check, column) for check in range(64))
            assert rows == list(range(64))


def test_rules_accept_the_table():
    code.check_rules(code.SHIFT, code.COEF)


def linear_table():
    shift = [[(11 * j + 3) % 64 for j in range(12)], [(6 * j + 3) % 64 for j in range(12)]]
    coef = [[gf.alpha_power((7 * j + 1) % 63) for j in range(12)],
            [gf.alpha_power((13 * j + 20) % 63) for j in range(12)]]
    return shift, coef


def closes(shift, coef, walk):
    difference = [(shift[0][j] - shift[1][j]) % 64 for j in walk]
    ratio = [gf.mul(coef[0][j], gf.inv(coef[1][j])) for j in walk]
    product = gf.mul(gf.mul(ratio[0], gf.inv(ratio[1])), gf.mul(ratio[2], gf.inv(ratio[3])))
    return (difference[0] - difference[1] + difference[2] - difference[3]) % 64 == 0 and product == 1


def test_table_has_no_weight_four_codeword():
    walks = itertools.product(range(12), repeat=4)
    assert not [walk for walk in walks if all(walk[index] != walk[index - 1] for index in range(4))
                and closes(code.SHIFT, code.COEF, walk)]


def test_rules_reject_a_four_cycle():
    shift = [row[:] for row in code.SHIFT]
    shift[1][4] = (shift[0][4] - (shift[0][7] - shift[1][7])) % 64
    with pytest.raises(ValueError, match="4-cycle"):
        code.check_rules(shift, code.COEF)


def test_rules_reject_a_weight_four_codeword():
    shift, coef = linear_table()
    with pytest.raises(ValueError, match="weight-4 codeword") as caught:
        code.check_rules(shift, coef)
    walk = [int(field) for field in str(caught.value).split()[1:5]]
    assert all(walk[index] != walk[index - 1] for index in range(4))
    assert closes(shift, coef, walk)


def test_rules_reject_a_weight_four_codeword_in_the_table():
    shift = [row[:] for row in code.SHIFT]
    coef = [row[:] for row in code.COEF]
    difference = [(shift[0][j] - shift[1][j]) % 64 for j in range(12)]
    ratio = [gf.mul(coef[0][j], gf.inv(coef[1][j])) for j in range(12)]

    # close the walk 0, 1, 2, last, keeping the shift differences unique for the 4-cycle rule
    closing = (difference[0] - difference[1] + difference[2]) % 64
    last = next(column for column in range(3, 10) if closing not in difference[:column] + difference[column + 1:])
    shift[1][last] = (shift[0][last] - closing) % 64
    coef[1][last] = gf.mul(coef[0][last], gf.inv(gf.mul(gf.mul(ratio[0], gf.inv(ratio[1])), ratio[2])))
    assert closes(shift, coef, [0, 1, 2, last])
    with pytest.raises(ValueError, match="weight-4 codeword"):
        code.check_rules(shift, coef)


def test_rules_reject_a_singular_parity_part():
    coef = [row[:] for row in code.COEF]
    coef[1][11] = gf.mul(gf.mul(coef[0][11], coef[1][10]), gf.inv(coef[0][10]))
    with pytest.raises(ValueError, match="singular"):
        code.check_rules(code.SHIFT, coef)


def test_reader_rejects_a_missing_block(tmp_path):
    lines = code.TABLE.read_text().splitlines()
    kept = [line for line in lines if not line.startswith("1 11 ")]
    path = tmp_path / "h_table.txt"
    path.write_text("\n".join(kept) + "\n")
    with pytest.raises(ValueError, match="23 blocks"):
        code.read_table(path)
