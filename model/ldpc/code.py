from pathlib import Path

from . import gf

LAYERS = 2
COLUMNS = 12
CIRCULANT = 64
INFO_COLUMNS = 10
SYMBOLS = COLUMNS * CIRCULANT
CHECKS = LAYERS * CIRCULANT

TABLE = Path(__file__).resolve().parents[2] / "code" / "h_table.txt"


def read_table(path=TABLE):
    shift = [[0] * COLUMNS for _ in range(LAYERS)]
    coef = [[0] * COLUMNS for _ in range(LAYERS)]
    seen = set()
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        layer, column, offset, exponent = (int(field) for field in line.split())
        shift[layer][column] = offset % CIRCULANT
        coef[layer][column] = gf.alpha_power(exponent)
        seen.add((layer, column))
    if len(seen) != LAYERS * COLUMNS:
        raise ValueError(f"{path}: {len(seen)} blocks, expected {LAYERS * COLUMNS}")
    return shift, coef


def check_rules(shift, coef):
    differences = {(shift[0][j] - shift[1][j]) % CIRCULANT for j in range(COLUMNS)}
    if len(differences) != COLUMNS:
        raise ValueError("shift differences repeat, so the graph has a 4-cycle")
    ratio = [(gf.LOG[coef[0][j]] - gf.LOG[coef[1][j]]) % gf.ORDER for j in range(COLUMNS)]
    difference = [(shift[0][j] - shift[1][j]) % CIRCULANT for j in range(COLUMNS)]
    for a in range(COLUMNS):
        for b in range(COLUMNS):
            for c in range(COLUMNS):
                for d in range(COLUMNS):
                    if a == b or b == c or c == d or d == a:
                        continue
                    if (difference[a] - difference[b] + difference[c] - difference[d]) % CIRCULANT:
                        continue
                    if (ratio[a] - ratio[b] + ratio[c] - ratio[d]) % gf.ORDER == 0:
                        raise ValueError(f"columns {a} {b} {c} {d} close a weight-4 codeword")
    a, b = coef[0][INFO_COLUMNS], coef[0][INFO_COLUMNS + 1]
    c, d = coef[1][INFO_COLUMNS], coef[1][INFO_COLUMNS + 1]
    if gf.mul(a, d) == gf.mul(b, c):
        raise ValueError("parity part is singular over GF(64)")


SHIFT, COEF = read_table()
check_rules(SHIFT, COEF)
COEF_INV = [[gf.inv(value) for value in row] for row in COEF]


def row_of(layer, check, column):
    return (check + SHIFT[layer][column]) % CIRCULANT
