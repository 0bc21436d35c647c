"""Cycle model of the receive chain, from the converter pins to the frame sync's LLR words.

The code DLL is left out, because nothing on the data path reads it.
"""

from dataclasses import dataclass, field


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def clamp(value, limit):
    return max(-limit, min(limit, value))


# quarter wave of the carrier NCO table, round(63 sin(2 pi (i + 0.5) / 256))
QUARTER = [1, 2, 4, 5, 7, 8, 10, 12, 13, 15, 16, 18, 19, 20, 22, 23, 25, 26, 28, 29, 30, 32,
           33, 34, 36, 37, 38, 39, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54,
           54, 55, 56, 57, 57, 58, 58, 59, 60, 60, 61, 61, 61, 62, 62, 62, 62, 63, 63, 63,
           63, 63]


def wave(angle):
    angle &= 0xFF
    index = (~angle & 0x3F) if angle & 0x40 else angle & 0x3F
    magnitude = QUARTER[index]
    return -magnitude if angle & 0x80 else magnitude


def halfband(inner, outer, centre):
    total = signed(16 * centre + 9 * inner - outer + 64, 18)
    return clamp(signed(total >> 7, 11), 127)


# matched filter weights from the centre pair outwards, the zero pair left out
MATCHED_WEIGHTS = [31, 27, 17, 5, -3, -5, -4, 2]
MATCHED_TAPS = [(16, 16), (14, 18), (12, 20), (10, 22), (8, 24), (6, 26), (4, 28), (0, 32)]

FRAME_SYMBOLS = 1168
DATA_SYMBOLS = 1152


def costas(in_phase, quadrature):
    folded_i = -in_phase if quadrature < 0 else in_phase
    folded_q = -quadrature if in_phase < 0 else quadrature
    return signed(folded_q - folded_i, 13)


def popcount(value):
    return bin(value).count("1")


def negate(value):
    return 31 if value == -32 else -value


def derotate(turns, in_phase, quadrature):
    if turns == 0:
        return in_phase, quadrature
    if turns == 1:
        return quadrature, negate(in_phase)
    if turns == 2:
        return negate(in_phase), negate(quadrature)
    return negate(quadrature), in_phase


def marker_patterns(marker):
    patterns = [0, 0, 0, 0]
    for k in range(16):
        low = (marker >> (2 * k)) & 1
        high = (marker >> (2 * k + 1)) & 1
        patterns[0] |= (high << 1 | low) << (2 * k)
        patterns[1] |= ((1 - low) << 1 | high) << (2 * k)
        patterns[2] |= ((1 - high) << 1 | (1 - low)) << (2 * k)
        patterns[3] |= (low << 1 | (1 - high)) << (2 * k)
    return patterns


def randomizer_shift(state):
    feedback = ((state >> 7) ^ (state >> 4) ^ (state >> 2) ^ state) & 1
    return ((state << 1) & 0xFF) | feedback


@dataclass
class Settings:
    carrier_freq: int = 0
    carrier_gain: int = 0x0009_060E
    symbol_rate: int = 0x01F7_7777
    symbol_gain: int = 0x0006_0005
    marker: int = 0x1ACF_FC1D
    sync_ctrl: int = 0x0000_0112


@dataclass
class State:
    enable: int = 0

    # adc_capture
    sample_i: int = 0
    sample_q: int = 0

    # carrier_loop
    sine: int = 0
    cosine: int = 0
    delayed_i: int = 0
    delayed_q: int = 0
    product_ic: int = 0
    product_qs: int = 0
    product_qc: int = 0
    product_is: int = 0
    base_i: int = 0
    base_q: int = 0
    history_i: list = field(default_factory=lambda: [0, 0, 0])
    history_q: list = field(default_factory=lambda: [0, 0, 0])
    filtered_i: int = 0
    filtered_q: int = 0
    costas_error: int = 0
    carrier_proportional: int = 0
    carrier_integrator: int = 0
    nco_step: int = 0
    nco_phase: int = 0
    smaller: int = 0
    larger: int = 0
    carrier_window_count: int = 0
    amplitude_sum: int = 0
    diagonal_sum: int = 0
    carrier_previous_pass: int = 0
    carrier_previous_fail: int = 0
    carrier_locked: int = 0

    # halfband_decimator
    halfband_line_i: list = field(default_factory=lambda: [0] * 7)
    halfband_line_q: list = field(default_factory=lambda: [0] * 7)
    inner_i: int = 0
    inner_q: int = 0
    outer_i: int = 0
    outer_q: int = 0
    centre_i: int = 0
    centre_q: int = 0
    halfband_phase: int = 0
    sums_valid: int = 0
    decimated_valid: int = 0
    decimated_i: int = 0
    decimated_q: int = 0

    # matched_filter
    matched_line: list = field(default_factory=lambda: [0] * 33)
    stream_valid: int = 0
    stream_quadrature: int = 0
    pair: list = field(default_factory=lambda: [0] * 8)
    product: list = field(default_factory=lambda: [0] * 8)
    partial: list = field(default_factory=lambda: [0, 0])
    total: int = 0
    filtered: int = 0
    matched_valid_pipe: int = 0
    matched_quadrature_pipe: int = 0

    # sample window and timing nco
    held_i: int = 0
    window_i: list = field(default_factory=lambda: [0] * 4)
    window_q: list = field(default_factory=lambda: [0] * 4)
    position: int = 0x0100_0000
    interpolate: int = 0
    mu: int = 0

    # farrow_interpolator
    captured_i: list = field(default_factory=lambda: [0] * 4)
    captured_q: list = field(default_factory=lambda: [0] * 4)
    captured_mu: int = 0
    select: int = 0
    coefficient_0: list = field(default_factory=lambda: [0, 0, 0])
    coefficient_1: list = field(default_factory=lambda: [0, 0])
    coefficient_2: int = 0
    coefficient_3: int = 0
    mu_pipe: list = field(default_factory=lambda: [0, 0, 0])
    step_1: int = 0
    step_2: int = 0
    step_3: int = 0
    interpolated: int = 0
    interpolated_soft: int = 0
    farrow_valid_pipe: int = 0
    farrow_quadrature_pipe: int = 0

    # gardner detector and timing loop
    at_symbol: int = 0
    product_ready: int = 0
    product_quadrature: int = 0
    error_ready: int = 0
    sym_valid: int = 0
    sym_i: int = 0
    sym_q: int = 0
    soft_i: int = 0
    middle_i: int = 0
    middle_q: int = 0
    previous_i: int = 0
    previous_q: int = 0
    timing_product: int = 0
    product_i: int = 0
    timing_error: int = 0
    timing_proportional: int = 0
    timing_integrator: int = 0
    spacing: int = 0
    symbol_sum: int = 0
    middle_sum: int = 0
    symbol_count: int = 0
    symbol_previous_pass: int = 0
    symbol_previous_fail: int = 0
    symbol_locked: int = 0

    # frame_sync
    received: int = 0
    window_updated: int = 0
    mismatches: list = field(default_factory=lambda: [0, 0, 0, 0])
    counts_ready: int = 0
    sync_state: int = 0
    phase: int = 0
    symbol_index: int = 0
    found_count: int = 0
    miss_count: int = 0
    marker_found: int = 0
    frame_lost: int = 0
    restart_frame: int = 0
    randomizer: int = 0xFF
    word: int = 0
    slot: int = 0
    wr_valid: int = 0
    wr_data: int = 0
    wr_abort: int = 0
    frame_open: int = 0


SEARCH, VERIFY, LOCKED = 0, 1, 2


class ReceiveChain:
    """The chain after a core reset, with CTRL.demod_en written by set_enable()."""

    def __init__(self, settings):
        self.settings = settings
        self.state = State()
        self.enable_next = 0
        self.patterns = marker_patterns(settings.marker)

    def set_enable(self, value):
        self.enable_next = value

    def step(self, adc_i, adc_q):
        old = self.state
        new = State(**{name: (list(value) if isinstance(value, list) else value)
                       for name, value in vars(old).items()})
        settings = self.settings
        enable = old.enable
        new.enable = self.enable_next

        new.sample_i = signed(adc_i, 10)
        new.sample_q = signed(adc_q, 10)

        self._carrier(old, new, enable, settings)
        self._halfband(old, new, enable)
        self._matched(old, new)
        self._timing(old, new, enable, settings)
        self._farrow(old, new)
        self._gardner(old, new, enable, settings)
        self._frame_sync(old, new, enable, settings)

        self.state = new
        return new

    @staticmethod
    def _carrier(old, new, enable, settings):
        gain = settings.carrier_gain
        proportional_shift = gain & 0x1F
        integral_shift = (gain >> 8) & 0x1F
        lock_window = (gain >> 16) & 0xF

        # mixer
        new.sine = wave(old.nco_phase >> 24)
        new.cosine = wave((old.nco_phase >> 24) + 64)
        new.delayed_i = old.sample_i
        new.delayed_q = old.sample_q
        new.product_ic = old.delayed_i * old.cosine
        new.product_qs = old.delayed_q * old.sine
        new.product_qc = old.delayed_q * old.cosine
        new.product_is = old.delayed_i * old.sine
        new.base_i = signed((old.product_ic + old.product_qs + 32) >> 6, 12)
        new.base_q = signed((old.product_qc - old.product_is + 32) >> 6, 12)

        # detector prefilter and detector
        new.history_i = [old.base_i, old.history_i[0], old.history_i[1]]
        new.history_q = [old.base_q, old.history_q[0], old.history_q[1]]
        new.filtered_i = signed((old.base_i + sum(old.history_i) + 2) >> 2, 12)
        new.filtered_q = signed((old.base_q + sum(old.history_q) + 2) >> 2, 12)
        new.costas_error = costas(old.filtered_i, old.filtered_q)

        # loop filter and nco
        if not enable:
            new.carrier_proportional = 0
            new.carrier_integrator = settings.carrier_freq
            new.nco_step = settings.carrier_freq
            new.nco_phase = 0
        else:
            error_word = unsigned(old.costas_error, 32)
            new.carrier_proportional = unsigned(error_word << proportional_shift, 32)
            new.carrier_integrator = unsigned(old.carrier_integrator + (error_word << integral_shift), 32)
            new.nco_step = unsigned(old.carrier_integrator + old.carrier_proportional, 32)
            new.nco_phase = unsigned(old.nco_phase + old.nco_step, 32)

        # lock detector
        magnitude_i = abs(old.filtered_i)
        magnitude_q = abs(old.filtered_q)
        new.smaller = min(magnitude_i, magnitude_q)
        new.larger = max(magnitude_i, magnitude_q)
        smaller = old.smaller
        diagonal = 2 * smaller + (smaller >> 2) + (smaller >> 3) + (smaller >> 5) - old.larger
        amplitude = smaller + old.larger
        window_end = old.carrier_window_count == (1 << lock_window) - 1
        window_pass = old.diagonal_sum > (old.amplitude_sum >> 3)
        window_fail = old.diagonal_sum < (old.amplitude_sum >> 5)
        if not enable:
            new.carrier_window_count = 0
            new.amplitude_sum = 0
            new.diagonal_sum = 0
            new.carrier_previous_pass = 0
            new.carrier_previous_fail = 0
            new.carrier_locked = 0
        elif window_end:
            new.carrier_window_count = 0
            new.amplitude_sum = 0
            new.diagonal_sum = 0
            new.carrier_previous_pass = int(window_pass)
            new.carrier_previous_fail = int(window_fail)
            if window_pass and old.carrier_previous_pass:
                new.carrier_locked = 1
            elif window_fail and old.carrier_previous_fail:
                new.carrier_locked = 0
        else:
            new.carrier_window_count = unsigned(old.carrier_window_count + 1, 15)
            new.amplitude_sum = unsigned(old.amplitude_sum + amplitude, 28)
            new.diagonal_sum = signed(old.diagonal_sum + diagonal, 29)

    @staticmethod
    def _halfband(old, new, enable):
        new.halfband_line_i = [old.base_i] + old.halfband_line_i[:6]
        new.halfband_line_q = [old.base_q] + old.halfband_line_q[:6]
        line_i = old.halfband_line_i
        line_q = old.halfband_line_q
        new.inner_i = line_i[2] + line_i[4]
        new.inner_q = line_q[2] + line_q[4]
        new.outer_i = line_i[0] + line_i[6]
        new.outer_q = line_q[0] + line_q[6]
        new.centre_i = line_i[3]
        new.centre_q = line_q[3]
        new.halfband_phase = (1 - old.halfband_phase) if enable else 0
        new.sums_valid = int(enable and old.halfband_phase)
        new.decimated_valid = old.sums_valid
        if old.sums_valid:
            new.decimated_i = halfband(old.inner_i, old.outer_i, old.centre_i)
            new.decimated_q = halfband(old.inner_q, old.outer_q, old.centre_q)

    @staticmethod
    def _matched(old, new):
        new.matched_line = [old.decimated_i if old.decimated_valid else old.decimated_q] + old.matched_line[:32]
        new.stream_valid = int(old.decimated_valid or (old.stream_valid and not old.stream_quadrature))
        new.stream_quadrature = int(not old.decimated_valid)
        line = old.matched_line
        new.pair = [line[a] + line[b] if a != b else line[a] for a, b in MATCHED_TAPS]
        new.product = [signed(weight * value, 14) for weight, value in zip(MATCHED_WEIGHTS, old.pair)]
        new.partial = [signed(sum(old.product[:4]), 16), signed(sum(old.product[4:]), 16)]
        new.total = signed(old.partial[0] + old.partial[1] + 32, 16)
        new.filtered = clamp(signed(old.total >> 6, 10), 127)
        new.matched_valid_pipe = ((old.matched_valid_pipe << 1) | old.stream_valid) & 0x1F
        new.matched_quadrature_pipe = ((old.matched_quadrature_pipe << 1) | old.stream_quadrature) & 0x1F

    @staticmethod
    def _timing(old, new, enable, settings):
        filtered_valid = (old.matched_valid_pipe >> 4) & 1
        filtered_quadrature = (old.matched_quadrature_pipe >> 4) & 1
        sample_done = filtered_valid and filtered_quadrature

        # sample window
        if not enable:
            new.held_i = 0
            new.window_i = [0] * 4
            new.window_q = [0] * 4
        elif filtered_valid and not filtered_quadrature:
            new.held_i = old.filtered
        elif sample_done:
            new.window_i = old.window_i[1:] + [old.held_i]
            new.window_q = old.window_q[1:] + [old.filtered]

        # timing nco
        if not enable:
            new.position = 0x0100_0000
            new.interpolate = 0
            new.mu = 0
        else:
            new.interpolate = 0
            if sample_done:
                position_next = unsigned(old.position - 0x0100_0000, 32)
                if position_next >> 24 == 0:
                    new.interpolate = 1
                    new.mu = (position_next >> 19) & 0x1F
                    new.position = unsigned(position_next + old.spacing, 32)
                else:
                    new.position = position_next

    @staticmethod
    def _farrow(old, new):
        if old.interpolate:
            new.captured_i = list(old.window_i)
            new.captured_q = list(old.window_q)
            new.captured_mu = old.mu
        new.select = (old.interpolate << 1) | (old.select >> 1)

        source = old.captured_i if old.select & 2 else old.captured_q
        previous_sample, left, right, next_sample = source
        new.coefficient_0 = [signed(6 * left, 11), old.coefficient_0[0], old.coefficient_0[1]]
        new.coefficient_1 = [signed(6 * right - 2 * previous_sample - 3 * left - next_sample, 12),
                             old.coefficient_1[0]]
        new.coefficient_2 = signed(3 * right + 3 * previous_sample - 6 * left, 12)
        new.coefficient_3 = signed(next_sample - previous_sample + 3 * left - 3 * right, 11)
        new.mu_pipe = [old.captured_mu, old.mu_pipe[0], old.mu_pipe[1]]

        product_1 = signed(old.coefficient_3 * old.mu_pipe[0], 17)
        product_2 = signed(old.step_1 * old.mu_pipe[1], 19)
        product_3 = signed(old.step_2 * old.mu_pipe[2], 20)
        new.step_1 = signed(signed(product_1 >> 5, 13) + old.coefficient_2, 13)
        new.step_2 = signed(signed(product_2 >> 5, 14) + old.coefficient_1[1], 14)
        new.step_3 = signed(signed(product_3 >> 5, 14) + old.coefficient_0[2], 14)

        divided = signed(43 * old.step_3, 20)
        new.interpolated = clamp(signed((divided + 128) >> 8, 12), 127)
        new.interpolated_soft = clamp(signed((divided + 512) >> 10, 10), 31)
        new.farrow_valid_pipe = ((old.farrow_valid_pipe << 1) | int(old.select != 0)) & 0x1F
        new.farrow_quadrature_pipe = ((old.farrow_quadrature_pipe << 1) | (old.select & 1)) & 0x1F

    @staticmethod
    def _gardner(old, new, enable, settings):
        gain = settings.symbol_gain
        proportional_shift = gain & 0x1F
        integral_shift = (gain >> 8) & 0x1F
        lock_window = (gain >> 16) & 0xF
        valid = (old.farrow_valid_pipe >> 4) & 1
        quadrature = (old.farrow_quadrature_pipe >> 4) & 1
        value = old.interpolated

        # detector sequence
        if not enable:
            new.at_symbol = 0
            new.product_ready = 0
            new.product_quadrature = 0
            new.error_ready = 0
            new.sym_valid = 0
        else:
            new.product_ready = int(valid and old.at_symbol)
            new.product_quadrature = quadrature
            new.error_ready = int(old.product_ready and old.product_quadrature)
            new.sym_valid = int(valid and old.at_symbol and quadrature)
            if valid and quadrature:
                new.at_symbol = 1 - old.at_symbol

        # detector data
        if not enable:
            new.middle_i = 0
            new.middle_q = 0
            new.previous_i = 0
            new.previous_q = 0
        elif valid:
            if old.at_symbol:
                middle = old.middle_q if quadrature else old.middle_i
                previous = old.previous_q if quadrature else old.previous_i
                new.timing_product = signed(middle * signed(previous - value, 9), 17)
                if quadrature:
                    new.previous_q = value
                    new.sym_i = old.soft_i
                    new.sym_q = old.interpolated_soft
                else:
                    new.previous_i = value
                    new.soft_i = old.interpolated_soft
            elif quadrature:
                new.middle_q = value
            else:
                new.middle_i = value
        if old.product_ready and not old.product_quadrature:
            new.product_i = old.timing_product
        if old.product_ready and old.product_quadrature:
            new.timing_error = signed(old.product_i + old.timing_product, 18)

        # loop filter
        if not enable:
            new.timing_proportional = 0
            new.timing_integrator = 0
            new.spacing = settings.symbol_rate
        else:
            if old.error_ready:
                error_word = unsigned(old.timing_error, 32)
                new.timing_proportional = unsigned(error_word << proportional_shift, 32)
                new.timing_integrator = unsigned(old.timing_integrator + (error_word << integral_shift), 32)
            new.spacing = unsigned(settings.symbol_rate + old.timing_integrator + old.timing_proportional, 32)

        # lock indicator
        magnitude = abs(value)
        window_end = old.sym_valid and old.symbol_count == unsigned((1 << lock_window) - 1, 16)
        window_pass = 4 * old.symbol_sum > 5 * old.middle_sum
        window_fail = 8 * old.symbol_sum < 9 * old.middle_sum
        if not enable:
            new.symbol_sum = 0
            new.middle_sum = 0
            new.symbol_count = 0
            new.symbol_previous_pass = 0
            new.symbol_previous_fail = 0
            new.symbol_locked = 0
        elif window_end:
            new.symbol_sum = 0
            new.middle_sum = 0
            new.symbol_count = 0
            new.symbol_previous_pass = int(window_pass)
            new.symbol_previous_fail = int(window_fail)
            if window_pass and old.symbol_previous_pass:
                new.symbol_locked = 1
            elif window_fail and old.symbol_previous_fail:
                new.symbol_locked = 0
        else:
            if old.sym_valid:
                new.symbol_count = unsigned(old.symbol_count + 1, 16)
            if valid and old.at_symbol:
                new.symbol_sum = unsigned(old.symbol_sum + magnitude, 28)
            if valid and not old.at_symbol:
                new.middle_sum = unsigned(old.middle_sum + magnitude, 28)

    def _frame_sync(self, old, new, enable, settings):
        errors_accepted = settings.sync_ctrl & 0x7
        markers_to_lock = (settings.sync_ctrl >> 4) & 0x3 or 1
        misses_to_lose = (settings.sync_ctrl >> 8) & 0x3 or 1

        # hard decisions and marker comparison
        if old.sym_valid:
            new.received = ((old.received << 2) | ((old.sym_i < 0) << 1) | (old.sym_q < 0)) & 0xFFFF_FFFF
        new.window_updated = int(old.sym_valid and enable)
        new.mismatches = [popcount(old.received ^ pattern) for pattern in self.patterns]
        new.counts_ready = old.window_updated
        passes = [mismatch <= errors_accepted for mismatch in old.mismatches]
        first_pass = next((k for k in range(4) if passes[k]), 3)

        # frame position and state
        in_data = old.sync_state == LOCKED and old.symbol_index < DATA_SYMBOLS
        stop = (not enable) or (old.sync_state != SEARCH and not old.carrier_locked)
        new.marker_found = 0
        new.frame_lost = 0
        new.restart_frame = 0
        if stop:
            new.sync_state = SEARCH
            new.frame_lost = int(old.sync_state == LOCKED and bool(enable))
            new.symbol_index = 0
            new.found_count = 0
            new.miss_count = 0
        else:
            if old.sym_valid and old.sync_state != SEARCH:
                new.symbol_index = unsigned(old.symbol_index + 1, 11)
            if old.counts_ready:
                if old.sync_state == SEARCH:
                    if any(passes) and old.carrier_locked:
                        new.phase = first_pass
                        new.marker_found = 1
                        new.symbol_index = 0
                        new.found_count = 1
                        new.miss_count = 0
                        if markers_to_lock == 1:
                            new.restart_frame = 1
                            new.sync_state = LOCKED
                        else:
                            new.sync_state = VERIFY
                elif old.sync_state == VERIFY:
                    if old.symbol_index == FRAME_SYMBOLS:
                        new.symbol_index = 0
                        if passes[old.phase]:
                            new.marker_found = 1
                            new.found_count = unsigned(old.found_count + 1, 2)
                            if unsigned(old.found_count + 1, 2) == markers_to_lock:
                                new.restart_frame = 1
                                new.sync_state = LOCKED
                        else:
                            new.sync_state = SEARCH
                else:
                    if old.symbol_index == FRAME_SYMBOLS:
                        new.symbol_index = 0
                        if passes[old.phase]:
                            new.marker_found = 1
                            new.miss_count = 0
                            new.restart_frame = 1
                        elif unsigned(old.miss_count + 1, 2) == misses_to_lose:
                            new.frame_lost = 1
                            new.sync_state = SEARCH
                        else:
                            new.miss_count = unsigned(old.miss_count + 1, 2)
                            new.restart_frame = 1

        # derandomizer
        pattern = ((old.randomizer >> 7) & 1) << 1 | (randomizer_shift(old.randomizer) >> 7) & 1
        if old.restart_frame:
            new.randomizer = 0xFF
        elif old.sym_valid and in_data and not stop:
            new.randomizer = randomizer_shift(randomizer_shift(old.randomizer))

        # llr writer
        even, odd = derotate(old.phase, old.sym_i, old.sym_q)
        if pattern & 2:
            even = negate(even)
        if pattern & 1:
            odd = negate(odd)
        word_next = old.word
        if old.slot < 5:
            shift = 12 * old.slot
            word_next &= ~(0xFFF << shift)
            word_next |= ((unsigned(odd, 6) << 6) | unsigned(even, 6)) << shift
        word_full = old.slot == 4 or old.symbol_index == DATA_SYMBOLS - 1
        new.wr_valid = 0
        new.wr_abort = 0
        if stop:
            new.word = 0
            new.slot = 0
            new.wr_abort = old.frame_open
            new.frame_open = 0
        elif old.restart_frame:
            new.word = 0
            new.slot = 0
        elif old.sym_valid and in_data:
            if word_full:
                new.wr_valid = 1
                new.wr_data = word_next
                new.word = 0
                new.slot = 0
                new.frame_open = int(old.symbol_index != DATA_SYMBOLS - 1)
            else:
                new.word = word_next
                new.slot = old.slot + 1


def committed_frames(words):
    """Channel frames of 231 words from the writer's words and aborts, in commit order."""
    frames = []
    current = []
    for kind, value in words:
        if kind == "abort":
            current = []
            continue
        current.append(value)
        if len(current) == 231:
            frames.append(current)
            current = []
    return frames


def unpack(words):
    llr = []
    for value in words:
        llr.extend(signed(value >> (6 * j), 6) for j in range(10))
    return llr[:2304]


def run(settings, samples, start_delay, quiet_cycles=64, tail_cycles=2000, trace=None):
    """Run a sample stream whose first sample is taken start_delay edges after the edge
    that sets CTRL.demod_en.  Returns the writer's words and aborts in order."""
    chain = ReceiveChain(settings)
    for _ in range(quiet_cycles):
        chain.step(0, 0)
    chain.set_enable(1)
    chain.step(0, 0)
    events = []
    cycle = 0
    total = start_delay + len(samples) + tail_cycles
    while cycle < total:
        cycle += 1
        index = cycle - start_delay
        adc_i, adc_q = samples[index] if 0 <= index < len(samples) else (0, 0)
        state = chain.step(adc_i, adc_q)
        if trace is not None:
            trace(cycle, state)
        if state.wr_valid:
            events.append(("word", state.wr_data))
        if state.wr_abort:
            events.append(("abort", 0))
    return events
