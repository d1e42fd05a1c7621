from functools import cache

from . import code
from .gf import MUL, inv

INFO_SYMBOLS = code.INFO_COLUMNS * code.CIRCULANT
PARITY_COLUMNS = code.COLUMNS - code.INFO_COLUMNS
PARITY_SYMBOLS = PARITY_COLUMNS * code.CIRCULANT


def syndrome(codeword):
    result = []
    for layer in range(code.LAYERS):
        for check in range(code.CIRCULANT):
            total = 0
            for column in range(code.COLUMNS):
                row = code.row_of(layer, check, column)
                total ^= MUL[code.COEF[layer][column]][codeword[code.COLUMNS * row + column]]
            result.append(total)
    return result


def _parity_unknown(row, column):
    return (column - code.INFO_COLUMNS) * code.CIRCULANT + row


@cache
def parity_solver():
    size = code.CHECKS
    matrix = [[0] * size for _ in range(size)]
    for layer in range(code.LAYERS):
        for check in range(code.CIRCULANT):
            for column in range(code.INFO_COLUMNS, code.COLUMNS):
                row = code.row_of(layer, check, column)
                matrix[code.CIRCULANT * layer + check][_parity_unknown(row, column)] = code.COEF[layer][column]

    # Gauss-Jordan on [A | I]
    rows = [matrix[index] + [int(index == other) for other in range(size)] for index in range(size)]
    for pivot in range(size):
        source = next(index for index in range(pivot, size) if rows[index][pivot])
        rows[pivot], rows[source] = rows[source], rows[pivot]
        scale = MUL[inv(rows[pivot][pivot])]
        rows[pivot] = [scale[value] for value in rows[pivot]]
        pivot_row = rows[pivot]
        for index in range(size):
            factor = rows[index][pivot]
            if index != pivot and factor:
                product = MUL[factor]
                rows[index] = [value ^ product[other] for value, other in zip(rows[index], pivot_row)]
    return [row[size:] for row in rows]


def encode(info):
    if len(info) != INFO_SYMBOLS:
        raise ValueError(f"expected {INFO_SYMBOLS} information symbols, got {len(info)}")
    codeword = [0] * code.SYMBOLS
    for index, value in enumerate(info):
        row, column = divmod(index, code.INFO_COLUMNS)
        codeword[code.COLUMNS * row + column] = value

    # parity = A^-1 * (syndrome of the information part)
    partial = syndrome(codeword)
    solver = parity_solver()
    for row in range(code.CIRCULANT):
        for column in range(code.INFO_COLUMNS, code.COLUMNS):
            coefficients = solver[_parity_unknown(row, column)]
            total = 0
            for coefficient, value in zip(coefficients, partial):
                if coefficient and value:
                    total ^= MUL[coefficient][value]
            codeword[code.COLUMNS * row + column] = total
    return codeword


def information(codeword):
    return [codeword[code.COLUMNS * row + column]
            for row in range(code.CIRCULANT) for column in range(code.INFO_COLUMNS)]
