import numpy as np

from ldpc_model import COLUMNS, GROUPS, ROW_BLOCKS, CIRCULANT, COUNT_MAX, ITERATIONS_MAX
from ldpc_model import CORRECTED, EARLY_ABORT, ITERATION_LIMIT, estimate_shift


def to_bits(column):
    return np.array([(column >> k) & 1 for k in range(CIRCULANT)], dtype=np.int64)


def from_bits(bits):
    return sum(int(b) << k for k, b in enumerate(bits))


def decode_by_bits(table, received, config):
    # column-serial decode written bit by bit, for comparison with the packed model
    y = np.array([to_bits(c) for c in received])
    f = np.zeros_like(y)
    syndrome = np.zeros((GROUPS, ROW_BLOCKS, CIRCULANT), dtype=np.int64)
    i = np.arange(CIRCULANT)
    n10 = n01 = 0

    for j in range(COLUMNS):
        for g in range(GROUPS):
            r, s = table.rows[j][g], table.shifts[j][g]
            syndrome[g, r] ^= y[j][(i + s) % CIRCULANT]
    weights = [int(syndrome.sum())]

    outcome = CORRECTED
    k = 0
    if weights[0] != 0:
        run = 0
        while True:
            k += 1
            threshold = config.thresholds[k - 1]
            for j in range(COLUMNS):
                unsatisfied = np.zeros(CIRCULANT, dtype=np.int64)
                for g in range(GROUPS):
                    r, s = table.rows[j][g], table.shifts[j][g]
                    unsatisfied += syndrome[g, r][(i - s) % CIRCULANT]
                energy = unsatisfied + f[j] * config.weight
                flips = (energy >= threshold).astype(np.int64)
                decision = y[j] ^ f[j]
                n10 = min(COUNT_MAX, n10 + int((flips & decision).sum()))
                n01 = min(COUNT_MAX, n01 + int((flips & (1 - decision)).sum()))
                f[j] ^= flips
                for g in range(GROUPS):
                    r, s = table.rows[j][g], table.shifts[j][g]
                    syndrome[g, r] ^= flips[(i + s) % CIRCULANT]
            weights.append(int(syndrome.sum()))
            if weights[-1] == 0:
                outcome = CORRECTED
                break
            run = run + 1 if weights[-1] >= weights[-2] else 0
            if config.abort_window and run >= config.abort_window:
                outcome = EARLY_ABORT
                break
            if k == config.max_iterations:
                outcome = ITERATION_LIMIT
                break
        assert k <= ITERATIONS_MAX

    shift = 0 if outcome == CORRECTED else estimate_shift(config.gain, n10, n01)
    output = [from_bits(row) for row in (y ^ f)]
    return outcome, k, weights[-1], n10, n01, shift, output, weights
