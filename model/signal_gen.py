"""Converter samples of the uplink at 118 MHz."""

from dataclasses import dataclass, field

import numpy as np

SAMPLE_RATE = 118e6
SYMBOL_RATE = 15e6
SAMPLES_PER_SYMBOL = SAMPLE_RATE / SYMBOL_RATE
FRAME_BITS = 32 + 2304
FRAME_SYMBOLS = FRAME_BITS // 2
MARKER = 0x1ACFFC1D
ADC_MAX = 511


def randomizer(length):
    """Pseudo-randomizer of CCSDS 131.0-B, TM Synchronization and Channel Coding,
    section Pseudo-Randomizer: h(x) = x^8 + x^7 + x^5 + x^3 + 1, all-ones seed."""
    state = [1] * 8
    bits = np.empty(length, dtype=np.uint8)
    for n in range(length):
        bits[n] = state[0]
        feedback = state[0] ^ state[3] ^ state[5] ^ state[7]
        state = state[1:] + [feedback]
    return bits


RANDOMIZER = randomizer(2304)


def marker_bits(marker=MARKER):
    return np.array([(marker >> (31 - n)) & 1 for n in range(32)], dtype=np.uint8)


def air_frame(codeword, marker=MARKER):
    return np.concatenate([marker_bits(marker), np.asarray(codeword, dtype=np.uint8) ^ RANDOMIZER])


def qpsk(bits):
    pairs = np.asarray(bits, dtype=np.int8).reshape(-1, 2)
    return (1 - 2 * pairs[:, 0]) + 1j * (1 - 2 * pairs[:, 1])


def pn_sequence(taps, length):
    """One period of ranging chips.

    A 24-bit register starts at all ones at the first chip of every period.
    The chip sent is bit 0, and the parity of the register masked by the taps
    is shifted in at bit 0.
    """
    state = 0xFFFFFF
    chips = np.empty(length, dtype=np.uint8)
    for n in range(length):
        chips[n] = state & 1
        feedback = bin(state & taps).count("1") & 1
        state = ((state << 1) | feedback) & 0xFFFFFF
    return chips


def rrc_pulse(time, rolloff):
    """Root-raised-cosine impulse response, time in symbols, unit peak energy."""
    t = np.asarray(time, dtype=float)
    beta = rolloff
    response = np.empty_like(t)
    center = np.isclose(t, 0.0)
    edge = np.isclose(np.abs(t), 1.0 / (4.0 * beta))
    other = ~(center | edge)
    response[center] = 1.0 - beta + 4.0 * beta / np.pi
    response[edge] = (beta / np.sqrt(2.0)) * (
        (1 + 2 / np.pi) * np.sin(np.pi / (4 * beta)) + (1 - 2 / np.pi) * np.cos(np.pi / (4 * beta)))
    x = t[other]
    response[other] = (np.sin(np.pi * x * (1 - beta)) + 4 * beta * x * np.cos(np.pi * x * (1 + beta))) / (
        np.pi * x * (1 - (4 * beta * x) ** 2))
    return response


@dataclass
class Channel:
    amplitude: float = 200.0
    noise_sigma: float = 20.0
    carrier_offset_hz: float = 40e3
    carrier_phase_rad: float = 0.5
    symbol_rate_ppm: float = 50.0
    timing_offset: float = 0.3
    rolloff: float = 0.35
    span: int = 6
    pn_taps: int = 0x204
    pn_length: int = 1023
    chip_samples: float = 64.0
    code_offset_chips: float = 0.3
    code_level: float = 0.25
    code_steps: list = field(default_factory=list)
    dropouts: list = field(default_factory=list)
    seed: int = 1


def samples(symbols, channel, total_samples=None):
    """Converter samples (integer I and Q) for a symbol stream."""
    symbols = np.asarray(symbols)
    rng = np.random.default_rng(channel.seed)
    symbol_samples = SAMPLE_RATE / (SYMBOL_RATE * (1.0 + channel.symbol_rate_ppm * 1e-6))
    if total_samples is None:
        total_samples = int(np.ceil(len(symbols) * symbol_samples))

    # pulse shaping at fractional symbol instants, unit gain at the pulse centre
    baseband = np.zeros(total_samples, dtype=complex)
    reach = int(np.ceil(channel.span * symbol_samples))
    offsets = np.arange(-reach, reach + 2)
    peak = 1.0 - channel.rolloff + 4.0 * channel.rolloff / np.pi
    for index, symbol in enumerate(symbols):
        center = (index + channel.timing_offset) * symbol_samples
        positions = int(np.floor(center)) + offsets
        time = (positions - center) / symbol_samples
        keep = (positions >= 0) & (positions < total_samples) & (np.abs(time) <= channel.span)
        if keep.any():
            baseband[positions[keep]] += symbol * rrc_pulse(time[keep], channel.rolloff) / peak
    baseband *= channel.amplitude

    # ranging code on the in-phase component, late by the code offset
    # and each code step (sample, chips) delays it further from that sample on
    chips = pn_sequence(channel.pn_taps, channel.pn_length)
    code_offset = np.full(total_samples, channel.code_offset_chips)
    for start, delay in channel.code_steps:
        code_offset[start:] += delay
    chip_index = np.floor(np.arange(total_samples) / channel.chip_samples
                          - code_offset).astype(np.int64) % channel.pn_length
    baseband += channel.code_level * channel.amplitude * (1 - 2.0 * chips[chip_index])

    # carrier offset and phase
    n = np.arange(total_samples)
    phase = 2 * np.pi * channel.carrier_offset_hz / SAMPLE_RATE * n + channel.carrier_phase_rad
    received = baseband * np.exp(1j * phase)
    for start, stop in channel.dropouts:
        received[start:stop] = 0

    received = received + channel.noise_sigma * (
        rng.standard_normal(total_samples) + 1j * rng.standard_normal(total_samples))

    adc_i = np.clip(np.round(received.real), -ADC_MAX, ADC_MAX).astype(np.int64)
    adc_q = np.clip(np.round(received.imag), -ADC_MAX, ADC_MAX).astype(np.int64)
    return adc_i, adc_q


def esn0_db(channel):
    """Es/N0 of the data channel for a noise sigma per component."""
    symbol_samples = SAMPLE_RATE / SYMBOL_RATE
    peak = 1.0 - channel.rolloff + 4.0 * channel.rolloff / np.pi
    symbol_energy = 2.0 * channel.amplitude ** 2 * symbol_samples / peak ** 2
    return 10 * np.log10(symbol_energy / (2.0 * channel.noise_sigma ** 2))
