#!/usr/bin/env python3
"""Checks of the code tables, the encoder, the decoder model and the generated cases."""

import argparse
import sys
from pathlib import Path

import numpy as np

import ldpc_codes
import ldpc_model
import make_cases
import signal_gen

failures = []


def report(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not passed:
        failures.append(name)


# code tables

def check_tables():
    for rate in ldpc_codes.RATES:
        try:
            ldpc_codes.check(rate)
            report(f"base matrix {rate}", True)
        except ValueError as error:
            report(f"base matrix {rate}", False, str(error))

    # every single-entry corruption must be rejected
    missed = []
    for rate in ldpc_codes.RATES:
        base = ldpc_codes.base_matrix(rate)
        for row in range(len(base)):
            for column in range(ldpc_codes.BLOCK_COLUMNS):
                for change in (1, 47):
                    corrupted = ldpc_codes.base_matrix(rate)
                    shift = corrupted[row][column]
                    corrupted[row][column] = -1 if shift >= 0 and change == 47 else (shift + change) % 96
                    try:
                        ldpc_codes.check(rate, corrupted)
                        missed.append((rate, row, column, change))
                    except ValueError:
                        pass
    report("corrupted base matrix entries rejected", not missed, f"missed {missed[:4]}" if missed else "")


# encoder

def check_encoder(rng):
    for rate in ldpc_codes.RATES:
        weights = []
        for _ in range(50):
            codeword = ldpc_model.encode(rate, make_cases.random_info(rate, rng))
            weights.append(int(ldpc_model.syndrome(rate, codeword).sum()))
        report(f"encoder {rate} zero syndrome on 50 frames", max(weights) == 0)
        codeword[rng.integers(ldpc_codes.N)] ^= 1
        report(f"encoder {rate} flipped bit seen", ldpc_model.syndrome(rate, codeword).sum() > 0)


# decoder against a row-by-row reading of the arithmetic

def reference_decode(rate, llr, cap, early_stop):
    app = [int(value) for value in llr]
    rows = []
    for circulants in ldpc_codes.schedule(rate):
        for i in range(96):
            rows.append([column * 96 + (i + shift) % 96 for column, shift in circulants])
    messages = [[0] * len(row) for row in rows]
    passed = []
    for _ in range(cap):
        clean = True
        steady = True
        for m, row in enumerate(rows):
            if sum(app[v] < 0 for v in row) % 2:
                clean = False
            q = [max(-127, min(127, app[v] - messages[m][t])) for t, v in enumerate(row)]
            magnitude = [min(abs(value), 31) for value in q]
            sign = [1 if value < 0 else 0 for value in q]
            index = magnitude.index(min(magnitude))
            min1 = magnitude[index]
            min2 = min(magnitude[t] for t in range(len(row)) if t != index)
            total = sum(sign) % 2
            for t, v in enumerate(row):
                size = (3 * (min2 if t == index else min1)) // 4
                value = -size if total ^ sign[t] else size
                messages[m][t] = value
                written = max(-127, min(127, q[t] + value))
                if (written < 0) != (app[v] < 0):
                    steady = False
                app[v] = written
        passed.append(clean)
        if early_stop and clean:
            break
    return np.array(app), len(passed), passed[-1] and steady


def check_decoder(rng):
    for rate in ldpc_codes.RATES:
        mismatches = 0
        frames = 0
        for ebn0, scale, cap, early in ((2.0, 8.0, 4, False), (3.0, 3.0, 6, True), (9.0, 40.0, 3, True)):
            codeword = ldpc_model.encode(rate, make_cases.random_info(rate, rng))
            llr = make_cases.channel_llr(codeword, ebn0, rate, scale, rng)
            result = ldpc_model.decode(rate, llr, cap, early)
            app, iterations, parity_ok = reference_decode(rate, llr, cap, early)
            frames += 1
            if (not np.array_equal(app, result.app) or iterations != result.iterations
                    or parity_ok != result.parity_ok):
                mismatches += 1
        report(f"decoder {rate} equals row-by-row reference", mismatches == 0,
               f"{mismatches} of {frames} frames differ" if mismatches else f"{frames} frames")


def frame_errors(rng, frames):
    for rate in ldpc_codes.RATES:
        for ebn0 in (1.5, 2.0, 2.5, 3.0):
            errors = 0
            iterations = 0
            for _ in range(frames):
                info = make_cases.random_info(rate, rng)
                llr = make_cases.channel_llr(ldpc_model.encode(rate, info), ebn0, rate, 8.0, rng)
                result = ldpc_model.decode(rate, llr, 10, early_stop=True)
                errors += int(not np.array_equal(result.info, info))
                iterations += result.iterations
            print(f"INFO rate {rate} Eb/N0 {ebn0} dB: {errors}/{frames} frame errors, "
                  f"{iterations / frames:.1f} iterations on average")


# generated files

def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines()
            if line.strip() and not line.startswith("//")]


def unpack_llr(words):
    values = []
    for word in words:
        for j in range(10):
            field = (word >> (6 * j)) & 0x3F
            values.append(field - 64 if field & 0x20 else field)
    return np.array(values[:ldpc_codes.N])


def unpack_beats(words):
    return np.array([(word >> j) & 1 for word in words for j in range(32)], dtype=np.uint8)


def check_decoder_files(directory):
    cases = sorted(directory.glob("decoder_*.llr"))
    report("decoder case files present", len(cases) > 0, str(directory))
    for path in cases:
        expected = read_hex(path.with_suffix(".out"))
        settings = expected[0]
        rate = "2/3" if settings & 1 else "1/2"
        llr = unpack_llr(read_hex(path))
        result = ldpc_model.decode(rate, llr, (settings >> 8) & 0xF, bool(settings & 0x10))
        status = (int(result.parity_ok) << 4) | result.iterations
        beats = expected[2:]
        passed = (len(read_hex(path)) == 231 and status == expected[1]
                  and len(beats) == ldpc_codes.k(rate) // 32
                  and np.array_equal(unpack_beats(beats), result.info))
        report(f"file {path.stem}", passed)


def genie_soft_symbols(adc, channel, symbol_count):
    """Coherent receiver with the true carrier, code and timing."""
    received = np.asarray(adc, dtype=complex)
    n = np.arange(len(received))
    phase = 2 * np.pi * channel.carrier_offset_hz / signal_gen.SAMPLE_RATE * n + channel.carrier_phase_rad
    baseband = received * np.exp(-1j * phase)
    chips = signal_gen.pn_sequence(channel.pn_taps, channel.pn_length)
    chip_index = np.floor(n / channel.chip_samples - channel.code_offset_chips).astype(np.int64) % channel.pn_length
    baseband -= channel.code_level * channel.amplitude * (1 - 2.0 * chips[chip_index])

    symbol_samples = signal_gen.SAMPLE_RATE / (signal_gen.SYMBOL_RATE * (1 + channel.symbol_rate_ppm * 1e-6))
    taps = np.arange(-48, 49)
    matched = np.convolve(baseband, signal_gen.rrc_pulse(taps / symbol_samples, channel.rolloff), mode="same")
    centers = (np.arange(symbol_count) + channel.timing_offset) * symbol_samples
    values = np.interp(centers, n, matched.real) + 1j * np.interp(centers, n, matched.imag)
    values *= 20.0 / np.mean(np.abs(values.real))
    return values


def marker_hits(values, limit=2):
    """Symbol positions where a rotated marker matches within `limit` bit errors."""
    marker = signal_gen.marker_bits()
    hits = []
    for rotation in range(4):
        rotated = values * (1j ** -rotation)
        bits = np.empty(2 * len(values), dtype=np.uint8)
        bits[0::2] = rotated.real < 0
        bits[1::2] = rotated.imag < 0
        windows = np.lib.stride_tricks.sliding_window_view(bits, 32)[0::2]
        errors = (windows != marker).sum(axis=1)
        hits += [(int(position), rotation) for position in np.nonzero(errors <= limit)[0]]
    return sorted(hits)


def check_stream_files(directory):
    for spec in make_cases.stream_specs():
        name = spec["name"]
        channel = spec["channel"]
        path = directory / f"{name}.adc"
        if not path.exists():
            report(f"stream {name}", False, "file missing")
            continue
        words = np.array(read_hex(path), dtype=np.int64)
        adc_i = (words >> 10) & 0x3FF
        adc_q = words & 0x3FF
        adc = (np.where(adc_i >= 512, adc_i - 1024, adc_i)
               + 1j * np.where(adc_q >= 512, adc_q - 1024, adc_q))
        config = read_hex(directory / f"{name}.cfg")
        rate = "2/3" if config[11] else "1/2"
        frame_count = config[12]
        must = read_hex(directory / f"{name}.frames")
        info = unpack_beats(read_hex(directory / f"{name}.bits")).reshape(frame_count, -1)

        values = genie_soft_symbols(adc, channel, frame_count * signal_gen.FRAME_SYMBOLS)
        soft = np.empty(2 * len(values))
        soft[0::2] = values.real
        soft[1::2] = values.imag
        soft = np.clip(np.round(soft), -31, 31).astype(np.int64)

        decoded = []
        for frame in range(frame_count):
            start = frame * signal_gen.FRAME_BITS + 32
            llr = soft[start:start + ldpc_codes.N] * (1 - 2 * signal_gen.RANDOMIZER.astype(np.int64))
            result = ldpc_model.decode(rate, llr, 10, early_stop=True)
            decoded.append(bool(result.parity_ok and np.array_equal(result.info, info[frame])))
        wrong = [frame for frame in range(frame_count) if must[frame] and not decoded[frame]]

        expected_hits = {(frame * signal_gen.FRAME_SYMBOLS, 0) for frame in range(frame_count)}
        extra = [hit for hit in marker_hits(values) if hit not in expected_hits]
        report(f"stream {name}", not wrong,
               f"{len(words)} cycles, genie decodes {sum(decoded)}/{frame_count} frames"
               f"{', failed ' + str(wrong) if wrong else ''}, marker hits besides the frame starts {extra}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=Path, default=make_cases.REPOSITORY / "tests" / "cases")
    parser.add_argument("--frame-errors", type=int, default=0, metavar="FRAMES",
                        help="also count frame errors at a few Eb/N0 points")
    arguments = parser.parse_args()
    rng = np.random.default_rng(7)

    check_tables()
    check_encoder(rng)
    check_decoder(rng)
    check_decoder_files(arguments.cases)
    check_stream_files(arguments.cases)
    if arguments.frame_errors:
        frame_errors(rng, arguments.frame_errors)

    print(f"{len(failures)} checks failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
