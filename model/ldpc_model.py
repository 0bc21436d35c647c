"""Bit-accurate model of the layered scaled min-sum decoder and its encoder.

Channel LLRs and check messages lie in -31 .. +31 and APP values in
-127 .. +127, a positive LLR meaning bit 0.  The test input is not clamped,
so a channel LLR written there may also be -32.  Layers are processed in
base matrix row order and each layer reads its block columns in ascending
order.
"""

from dataclasses import dataclass

import numpy as np

import ldpc_codes
from ldpc_codes import Z, N

LLR_MAX = 31
TEST_LLR_MIN = -32
APP_MAX = 127


def _row_variables(rate):
    """Per layer, a (degree, 96) array of variable indices in read order."""
    index = np.arange(Z)
    return [np.array([column * Z + (index + shift) % Z for column, shift in circulants])
            for circulants in ldpc_codes.schedule(rate)]


_VARIABLES = {rate: _row_variables(rate) for rate in ldpc_codes.RATES}


def encode(rate, info_bits):
    """Systematic codeword, information bits first, as a uint8 array of 2304."""
    info = np.asarray(info_bits, dtype=np.uint8)
    k = ldpc_codes.k(rate)
    if info.shape != (k,):
        raise ValueError(f"rate {rate} needs {k} information bits")
    base = ldpc_codes.BASE[rate]
    m = len(base)
    kb = ldpc_codes.BLOCK_COLUMNS - m
    blocks = info.reshape(kb, Z)

    # row sums of the information part
    partial = np.zeros((m, Z), dtype=np.uint8)
    for row in range(m):
        for column in range(kb):
            shift = base[row][column]
            if shift >= 0:
                partial[row] ^= np.roll(blocks[column], -shift)

    # the weight-3 column sums to the identity over all rows
    first = np.bitwise_xor.reduce(partial, axis=0)
    parity = [first]
    previous = np.zeros(Z, dtype=np.uint8)
    for row in range(m - 1):
        shift = base[row][kb]
        term = partial[row] ^ previous
        if shift >= 0:
            term = term ^ np.roll(first, -shift)
        parity.append(term)
        previous = term
    return np.concatenate([info] + parity)


def syndrome(rate, codeword):
    bits = np.asarray(codeword, dtype=np.uint8)
    return np.array([np.bitwise_xor.reduce(bits[variables], axis=0)
                     for variables in _VARIABLES[rate]])


@dataclass
class DecodeResult:
    app: np.ndarray
    hard: np.ndarray
    info: np.ndarray
    iterations: int
    parity_ok: bool
    passed: list
    changed: list


def decode(rate, llr, iteration_cap=10, early_stop=False, trace=None):
    """Decode one frame of 2304 channel LLRs.

    trace, when given, is called after every layer with (iteration, layer,
    app, messages) so that a testbench failure can be located.
    """
    llr = np.asarray(llr, dtype=np.int32)
    if llr.shape != (N,):
        raise ValueError("a frame has 2304 LLRs")
    if np.any(llr > LLR_MAX) or np.any(llr < TEST_LLR_MIN):
        raise ValueError("channel LLRs must lie in -32 .. +31")
    if not 1 <= iteration_cap <= 15:
        raise ValueError("iteration cap out of range")

    layer_variables = _VARIABLES[rate]
    app = llr.copy()
    messages = [np.zeros(variables.shape, dtype=np.int32) for variables in layer_variables]
    passed = []
    changed = []
    iterations = 0

    for iteration in range(iteration_cap):
        iteration_passes = True
        decision_changed = False
        for layer, variables in enumerate(layer_variables):
            read = app[variables]
            if np.any(np.bitwise_xor.reduce(read < 0, axis=0)):
                iteration_passes = False

            # variable to check
            q = np.clip(read - messages[layer], -APP_MAX, APP_MAX)
            magnitude = np.minimum(np.abs(q), LLR_MAX)
            sign = q < 0
            parity = np.bitwise_xor.reduce(sign, axis=0)

            # two minima, first position wins a tie
            position = np.argmin(magnitude, axis=0)
            columns = np.arange(Z)
            min1 = magnitude[position, columns]
            others = magnitude.copy()
            others[position, columns] = LLR_MAX + 1
            min2 = others.min(axis=0)

            # scaled check to variable
            chosen = np.where(np.arange(len(variables))[:, None] == position[None, :],
                              min2[None, :], min1[None, :])
            scaled = (3 * chosen) >> 2
            new = np.where(sign ^ parity[None, :], -scaled, scaled)
            messages[layer] = new
            written = np.clip(q + new, -APP_MAX, APP_MAX)
            if np.any((written < 0) != (read < 0)):
                decision_changed = True
            app[variables] = written

            if trace is not None:
                trace(iteration, layer, app, messages)

        iterations = iteration + 1
        passed.append(iteration_passes)
        changed.append(decision_changed)
        if early_stop and iteration_passes:
            break

    hard = (app < 0).astype(np.uint8)
    return DecodeResult(app=app, hard=hard, info=hard[:ldpc_codes.k(rate)].copy(),
                        iterations=iterations, parity_ok=passed[-1] and not changed[-1],
                        passed=passed, changed=changed)
