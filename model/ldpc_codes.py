"""Quasi-cyclic LDPC codes of the decoder.

The base matrices are those of IEEE Std 802.16e-2005, "Air Interface for Fixed
and Mobile Broadband Wireless Access Systems", clause 8.4.9.2.5 (Low density
parity check code), for the rate 1/2 code and the rate 2/3 class A code.  Each
entry is a circulant shift, -1 marks an all-zero block.  The standard lists the
shifts for the reference expansion factor z = 96, which is the factor used
here (n = 2304), so the shifts are used exactly as listed and neither the
floor nor the modulo scaling of the standard changes them.

A shift s in block row r and block column c connects row i of layer r to the
variable 96 c + ((i + s) mod 96).  Information bits occupy block columns 0 to
k / z - 1.
"""

import sys

import numpy as np

Z = 96
N = 2304
BLOCK_COLUMNS = 24
RATES = ("1/2", "2/3")

_BASE_TEXT = {
    "1/2": """
        -1 94 73 -1 -1 -1 -1 -1 55 83 -1 -1  7  0 -1 -1 -1 -1 -1 -1 -1 -1 -1 -1
        -1 27 -1 -1 -1 22 79  9 -1 -1 -1 12 -1  0  0 -1 -1 -1 -1 -1 -1 -1 -1 -1
        -1 -1 -1 24 22 81 -1 33 -1 -1 -1  0 -1 -1  0  0 -1 -1 -1 -1 -1 -1 -1 -1
        61 -1 47 -1 -1 -1 -1 -1 65 25 -1 -1 -1 -1 -1  0  0 -1 -1 -1 -1 -1 -1 -1
        -1 -1 39 -1 -1 -1 84 -1 -1 41 72 -1 -1 -1 -1 -1  0  0 -1 -1 -1 -1 -1 -1
        -1 -1 -1 -1 46 40 -1 82 -1 -1 -1 79  0 -1 -1 -1 -1  0  0 -1 -1 -1 -1 -1
        -1 -1 95 53 -1 -1 -1 -1 -1 14 18 -1 -1 -1 -1 -1 -1 -1  0  0 -1 -1 -1 -1
        -1 11 73 -1 -1 -1  2 -1 -1 47 -1 -1 -1 -1 -1 -1 -1 -1 -1  0  0 -1 -1 -1
        12 -1 -1 -1 83 24 -1 43 -1 -1 -1 51 -1 -1 -1 -1 -1 -1 -1 -1  0  0 -1 -1
        -1 -1 -1 -1 -1 94 -1 59 -1 -1 70 72 -1 -1 -1 -1 -1 -1 -1 -1 -1  0  0 -1
        -1 -1  7 65 -1 -1 -1 -1 39 49 -1 -1 -1 -1 -1 -1 -1 -1 -1 -1 -1 -1  0  0
        43 -1 -1 -1 -1 66 -1 41 -1 -1 -1 26  7 -1 -1 -1 -1 -1 -1 -1 -1 -1 -1  0
    """,
    "2/3": """
         3  0 -1 -1  2  0 -1  3  7 -1  1  1 -1 -1 -1 -1  1  0 -1 -1 -1 -1 -1 -1
        -1 -1  1 -1 36 -1 -1 34 10 -1 -1 18  2 -1  3  0 -1  0  0 -1 -1 -1 -1 -1
        -1 -1 12  2 -1 15 -1 40 -1  3 -1 15 -1  2 13 -1 -1 -1  0  0 -1 -1 -1 -1
        -1 -1 19 24 -1  3  0 -1  6 -1 17 -1 -1 -1  8 39 -1 -1 -1  0  0 -1 -1 -1
        20 -1  6 -1 -1 10 29 -1 -1 28 -1 14 -1 38 -1 -1  0 -1 -1 -1  0  0 -1 -1
        -1 -1 10 -1 28 20 -1 -1  8 -1 36 -1  9 -1 21 45 -1 -1 -1 -1 -1  0  0 -1
        35 25 -1 37 -1 21 -1 -1  5 -1 -1  0 -1  4 20 -1 -1 -1 -1 -1 -1 -1  0  0
        -1  6  6 -1 -1 -1  4 -1 14 30 -1  3 36 -1 14 -1  1 -1 -1 -1 -1 -1 -1  0
    """,
}

EXPECTED_LAYERS = {"1/2": 12, "2/3": 8}
EXPECTED_CIRCULANTS = {"1/2": 76, "2/3": 80}
EXPECTED_ROW_DEGREES = {"1/2": {6, 7}, "2/3": {10}}
MAX_ROW_DEGREE = 11

# sums of the listed shifts per block row, to catch a mistyped entry
EXPECTED_SHIFT_SUMS = {
    "1/2": [312, 149, 160, 198, 236, 247, 180, 133, 213, 295, 160, 183],
    "2/3": [18, 104, 102, 116, 145, 177, 147, 114],
}


def _parse(text):
    return [[int(entry) for entry in line.split()] for line in text.strip().splitlines()]


BASE = {rate: _parse(text) for rate, text in _BASE_TEXT.items()}


def base_matrix(rate):
    return [list(row) for row in BASE[rate]]


def layers(rate):
    return len(BASE[rate])


def k(rate):
    return N - layers(rate) * Z


def layer_circulants(rate, layer, base=None):
    """(block column, shift) pairs of one layer in ascending block column."""
    rows = BASE[rate] if base is None else base
    return [(column, shift) for column, shift in enumerate(rows[layer]) if shift >= 0]


def schedule(rate):
    return [layer_circulants(rate, layer) for layer in range(layers(rate))]


def expand(base):
    """Parity-check matrix as a dense 0/1 array."""
    rows = len(base)
    matrix = np.zeros((rows * Z, BLOCK_COLUMNS * Z), dtype=np.uint8)
    index = np.arange(Z)
    for layer, row in enumerate(base):
        for column, shift in enumerate(row):
            if shift >= 0:
                matrix[layer * Z + index, column * Z + (index + shift) % Z] = 1
    return matrix


def gf2_rank(matrix):
    rows = matrix.copy().astype(np.uint8)
    rank = 0
    for column in range(rows.shape[1]):
        pivots = np.nonzero(rows[rank:, column])[0]
        if pivots.size == 0:
            continue
        pivot = rank + pivots[0]
        if pivot != rank:
            rows[[rank, pivot]] = rows[[pivot, rank]]
        below = np.nonzero(rows[:, column])[0]
        below = below[below != rank]
        rows[below] ^= rows[rank]
        rank += 1
        if rank == rows.shape[0]:
            break
    return rank


def check(rate, base=None):
    """Raise ValueError when the base matrix breaks a property of its code."""
    rows = BASE[rate] if base is None else base
    if len(rows) != EXPECTED_LAYERS[rate] or any(len(row) != BLOCK_COLUMNS for row in rows):
        raise ValueError(f"rate {rate}: base matrix shape is wrong")
    if any(shift < -1 or shift >= Z for row in rows for shift in row):
        raise ValueError(f"rate {rate}: shift outside -1 .. {Z - 1}")

    circulants = sum(shift >= 0 for row in rows for shift in row)
    if circulants != EXPECTED_CIRCULANTS[rate]:
        raise ValueError(f"rate {rate}: {circulants} circulants, "
                         f"expected {EXPECTED_CIRCULANTS[rate]}")

    degrees = [sum(shift >= 0 for shift in row) for row in rows]
    if set(degrees) != EXPECTED_ROW_DEGREES[rate] or max(degrees) > MAX_ROW_DEGREE:
        raise ValueError(f"rate {rate}: row degrees {degrees}")

    sums = [sum(shift for shift in row if shift >= 0) for row in rows]
    if sums != EXPECTED_SHIFT_SUMS[rate]:
        raise ValueError(f"rate {rate}: shift sums per row {sums}")

    for first_row in range(len(rows)):
        for second_row in range(first_row + 1, len(rows)):
            shared = [column for column in range(BLOCK_COLUMNS)
                      if rows[first_row][column] >= 0 and rows[second_row][column] >= 0]
            for a in range(len(shared)):
                for b in range(a + 1, len(shared)):
                    left, right = shared[a], shared[b]
                    if (rows[first_row][left] - rows[first_row][right]
                            + rows[second_row][right] - rows[second_row][left]) % Z == 0:
                        raise ValueError(f"rate {rate}: 4-cycle in rows {first_row}, "
                                         f"{second_row}, columns {left}, {right}")

    # parity part: one weight-3 column, then the dual diagonal of zero shifts
    m = len(rows)
    kb = BLOCK_COLUMNS - m
    first = [rows[r][kb] for r in range(m)]
    used = [r for r in range(m) if first[r] >= 0]
    if (len(used) != 3 or used[0] != 0 or used[2] != m - 1 or first[0] != first[m - 1]
            or first[used[1]] != 0 or first[0] == 0):
        raise ValueError(f"rate {rate}: parity column {kb} is {first}")
    for j in range(1, m):
        column = [rows[r][kb + j] for r in range(m)]
        expected = [0 if r in (j - 1, j) else -1 for r in range(m)]
        if column != expected:
            raise ValueError(f"rate {rate}: parity column {kb + j} is {column}")

    parity = expand(rows)[:, kb * Z:]
    rank = gf2_rank(parity)
    if rank != m * Z:
        raise ValueError(f"rate {rate}: parity part has rank {rank} of {m * Z}")


if __name__ == "__main__":
    failed = False
    for code_rate in RATES:
        try:
            check(code_rate)
            print(f"rate {code_rate}: {EXPECTED_CIRCULANTS[code_rate]} circulants, "
                  f"{layers(code_rate)} layers, k {k(code_rate)}, checks pass")
        except ValueError as error:
            print(f"FAIL {error}")
            failed = True
    sys.exit(1 if failed else 0)
