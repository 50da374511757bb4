"""Loop front end model"""

import math

PHASES = 32
TAPS = 6
CENTRE_PHASE = 16
PHASE_BITS = 20
PHASE_START = 1 << 19
GAIN_BITS = 33
TAP_LIMIT = 511


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def field(value, position, bits):
    return (value >> position) & ((1 << bits) - 1)


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def kernel(x):
    if abs(x) >= 3.0:
        return 0.0
    sinc = 1.0 if x == 0.0 else math.sin(math.pi * x) / (math.pi * x)
    return sinc * math.cos(math.pi * x / 6.0) ** 2


def coefficient_table():
    return [[round_half_away(64.0 * kernel(t - 2 - p / PHASES)) for t in range(TAPS)]
            for p in range(PHASES)]


TABLE = coefficient_table()


def pack(values, bits):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * i)
    return word


def unpack(word, bits, count):
    return [signed(word >> (bits * i), bits) for i in range(count)]


def magnitude(sample):
    return abs(signed(sample, 6))


class AdcCapture:
    def __init__(self):
        self.sample_q = 0
        self.sample_d1 = 0
        self.sample_d2 = 0
        self.sample_d3_late = 0
        self.reset()

    def reset(self):
        self.gate_q = 1
        self.gate_d = 1
        self.probe_armed = 0
        self.probe_running = 0
        self.probe_done = 0
        self.probe_count = 0
        self.probe_threshold = 0

    def probe_hit(self):
        high = max(magnitude(self.sample_q), magnitude(self.sample_q >> 6))
        return int(high >= self.probe_threshold)

    def outputs(self, inputs=None):
        return {
            "sample_q": self.sample_q,
            "sample_d1": self.sample_d1,
            "sample_d2": self.sample_d2,
            "sample_d3_late": self.sample_d3_late,
            "gate_q": self.gate_q,
            "gate_d": self.gate_d,
            "gate_rise": self.gate_q & (1 - self.gate_d),
            "gate_fall": (1 - self.gate_q) & self.gate_d,
            "probe_count": self.probe_count,
            "probe_done": self.probe_done,
        }

    def clock(self, inputs):
        reset = not inputs["rst_sync_n"]
        update = inputs["loop_update"]
        hit = self.probe_hit()

        # sample delay line, never reset
        self.sample_d3_late = self.sample_d2 >> 6
        self.sample_d2 = self.sample_d1
        self.sample_d1 = self.sample_q
        self.sample_q = inputs["adc_data"] & 0xFFF

        # loop probe
        if reset:
            self.probe_armed = 0
            self.probe_running = 0
            self.probe_done = 0
            self.probe_count = 0
            self.probe_threshold = 0
        elif inputs["cfg_probe_arm"]:
            self.probe_armed = 1
            self.probe_running = 0
            self.probe_done = 0
            self.probe_count = 0
            self.probe_threshold = inputs["cfg_probe_threshold"] & 0x3F
        elif self.probe_armed and hit:
            self.probe_armed = 0
            self.probe_running = 1 - update
            self.probe_done = update
            self.probe_count = 1
        elif self.probe_running:
            self.probe_count = min(255, self.probe_count + 1)
            if update:
                self.probe_running = 0
                self.probe_done = 1

        # servo gate
        if reset:
            self.gate_q = 1
            self.gate_d = 1
        else:
            self.gate_d = self.gate_q
            self.gate_q = inputs["adc_servo_gate"] & 1


class Interpolator:
    def __init__(self):
        self.product = [[0] * TAPS for _ in range(2)]
        self.interp = [0, 0]
        self.reset()

    def reset(self):
        self.valid1 = [0, 0]
        self.valid2 = [0, 0]

    def outputs(self, inputs=None):
        return {
            "interp0": self.interp[0],
            "interp1": self.interp[1],
            "interp_valid0": self.valid2[0],
            "interp_valid1": self.valid2[1],
        }

    @staticmethod
    def window(inputs):
        sample_q = inputs["sample_q"]
        sample_d1 = inputs["sample_d1"]
        sample_d2 = inputs["sample_d2"]
        pairs = [sample_d2, sample_d1, sample_q]
        w = [0, signed(inputs["sample_d3_late"], 6)]
        for pair in pairs:
            w.append(signed(pair, 6))
            w.append(signed(pair >> 6, 6))
        return w

    def clock(self, inputs):
        reset = not inputs["rst_sync_n"]
        coef = unpack(inputs["coef"], 8, TAPS)
        w = self.window(inputs)
        running = inputs["gate_q"] & inputs["gate_d"]

        # sum stage
        self.interp = [sum(self.product[lane]) for lane in range(2)]
        self.valid2 = [0, 0] if reset else list(self.valid1)

        # product stage
        self.product = [[coef[t] * w[t + 1 + lane] for t in range(TAPS)] for lane in range(2)]
        if reset:
            self.valid1 = [0, 0]
        else:
            self.valid1 = [running & (1 - inputs["skip"]), running]


def round_row(shift):
    sign_correction = (1 << 32) + (1 << 31) + (1 << 15)
    return (sign_correction + (1 << (14 + shift))) & ((1 << GAIN_BITS) - 1)


def carry_save_product(multiplicand, multiplier, shift):
    """Sum and carry vectors of the gain multiplier, built row by row as the RTL."""
    mask = (1 << GAIN_BITS) - 1
    low = multiplicand & 0x7FFF
    sign = (multiplicand >> 15) & 1
    rows = []
    for j in range(16):
        g = (multiplier >> j) & 1
        rows.append(((low * g) << j) | ((1 - (sign & g)) << (15 + j)))
    rows.append(round_row(shift))

    # reduce three rows at a time, leftovers move down unchanged
    while len(rows) > 2:
        reduced = []
        full = len(rows) - len(rows) % 3
        for i in range(0, full, 3):
            a, b, c = rows[i:i + 3]
            reduced.append((a ^ b ^ c) & mask)
            reduced.append((((a & b) | (a & c) | (b & c)) << 1) & mask)
        reduced.extend(rows[full:])
        rows = reduced
    return rows[0], rows[1]


class GainStage:
    def __init__(self):
        self.gain_sum = [0, 0]
        self.gain_carry = [0, 0]
        self.reset()

    def reset(self):
        self.gain = 0
        self.shift = 0
        self.valid3 = [0, 0]

    def outputs(self, inputs=None):
        # carry-propagate, shift and saturate, registered in the equalizer window
        out = []
        for lane in range(2):
            total = signed(self.gain_sum[lane] + self.gain_carry[lane], GAIN_BITS)
            out.append(saturate(total >> (15 + self.shift), 8))
        return {
            "gain_out0": out[0],
            "gain_out1": out[1],
            "gain_valid0": self.valid3[0],
            "gain_valid1": self.valid3[1],
        }

    def clock(self, inputs):
        reset = not inputs["rst_sync_n"]
        interp = [signed(inputs["interp0"], 16), signed(inputs["interp1"], 16)]
        valid = [inputs["interp_valid0"], inputs["interp_valid1"]]

        # carry-save product
        for lane in range(2):
            vectors = carry_save_product(interp[lane] & 0xFFFF, self.gain, self.shift)
            self.gain_sum[lane], self.gain_carry[lane] = vectors
        self.valid3 = [0, 0] if reset else valid

        # configuration at the gate rise
        if reset:
            self.gain = 0
            self.shift = 0
        elif inputs["gate_rise"]:
            self.gain = inputs["cfg_gain"] & 0xFFFF
            self.shift = inputs["cfg_shift"] & 0x7


def sign_bit(value):
    return 1 if value < 0 else 0


def sign_decision(value):
    return -1 if value < 0 else 1


def slicer(value):
    if value >= 32:
        return 1
    if value < -32:
        return -1
    return 0


SUM_BITS = 22
PRODUCT_BITS = 18


def carry_save_sum(products):
    """Sum and carry vectors of one lane's sum tree, reduced row by row as the RTL."""
    mask = (1 << SUM_BITS) - 1
    half = 1 << (PRODUCT_BITS - 1)
    rows = [(product + half) & mask for product in products]
    rows.append(-len(products) * half & mask)

    # reduce three rows at a time, leftovers move down unchanged
    while len(rows) > 2:
        reduced = []
        full = len(rows) - len(rows) % 3
        for i in range(0, full, 3):
            a, b, c = rows[i:i + 3]
            reduced.append((a ^ b ^ c) & mask)
            reduced.append((((a & b) | (a & c) | (b & c)) << 1) & mask)
        reduced.extend(rows[full:])
        rows = reduced
    return rows[0], rows[1]


class Equalizer:
    def __init__(self, taps=10):
        assert 8 <= taps <= 12
        self.taps = taps
        self.eq_product = [[0] * taps for _ in range(2)]
        self.eq_sum = [0, 0]
        self.eq_carry = [0, 0]
        self.eq_out = [0, 0]
        self.decision = [0, 0]
        self.window_sign5 = 0
        self.window_sign6 = 0
        self.window_sign7 = 0
        self.data_sign = 0
        self.error_sign = [0, 0]
        self.reset()

    def reset(self):
        self.tap = [128] + [0] * (self.taps - 1)
        self.window = [0] * (self.taps + 1)
        self.valid4 = [0, 0]
        self.valid5 = [0, 0]
        self.valid6 = [0, 0]
        self.valid7 = [0, 0]
        self.lms_valid = [0, 0]
        self.lms_shift = 0
        self.lms_allowed = 0

    def outputs(self, inputs=None):
        return {
            "eq_out0": self.eq_out[0],
            "eq_out1": self.eq_out[1],
            "eq_valid0": self.valid7[0],
            "eq_valid1": self.valid7[1],
            "decision0": self.decision[0],
            "decision1": self.decision[1],
            "taps_flat": pack(self.tap, 10),
        }

    def clock(self, inputs):
        reset = not inputs["rst_sync_n"]
        z = [signed(inputs["gain_out0"], 8), signed(inputs["gain_out1"], 8)]
        v = [inputs["gain_valid0"], inputs["gain_valid1"]]

        # tap update from the edge 8 registers, lane 0 one window entry older
        tap = list(self.tap)
        if reset:
            tap = [128] + [0] * (self.taps - 1)
        elif inputs["tap_load"]:
            tap = unpack(inputs["tap_word"], 10, self.taps)
        elif inputs["lms_enable"] and self.lms_allowed:
            step = 1 << self.lms_shift
            for t in range(self.taps):
                total = 0
                for lane in range(2):
                    sign = (self.data_sign >> (t + 1 - lane)) & 1
                    if self.lms_valid[lane]:
                        total += -1 if self.error_sign[lane] == sign else 1
                delta = (total > 0) - (total < 0)
                tap[t] = max(-TAP_LIMIT - 1, min(TAP_LIMIT, tap[t] + step * delta))

        # LMS error and window signs, symbols sliced to 0 take no part
        self.error_sign = [sign_bit(self.eq_out[lane] - 64 * self.decision[lane]) for lane in range(2)]
        self.data_sign = self.window_sign7
        if reset:
            self.lms_valid = [0, 0]
        else:
            self.lms_valid = [int(self.valid7[lane] and self.decision[lane] != 0) for lane in range(2)]

        # add, requantize and slice
        for lane in range(2):
            total = signed(self.eq_sum[lane] + self.eq_carry[lane], SUM_BITS)
            self.eq_out[lane] = saturate((total + 64) >> 7, 8)
            self.decision[lane] = slicer(self.eq_out[lane])
        self.valid7 = [0, 0] if reset else list(self.valid6)
        self.window_sign7 = self.window_sign6

        # sum stage in carry-save form
        for lane in range(2):
            self.eq_sum[lane], self.eq_carry[lane] = carry_save_sum(self.eq_product[lane])
        self.valid6 = [0, 0] if reset else list(self.valid5)
        self.window_sign6 = self.window_sign5

        # product stage, lane 1 from window[t] and lane 0 from window[t + 1]
        window = self.window
        self.eq_product = [[self.tap[t] * window[t + 1 - lane] for t in range(self.taps)]
                           for lane in range(2)]
        self.valid5 = [0, 0] if reset else list(self.valid4)
        self.window_sign5 = sum(sign_bit(value) << k for k, value in enumerate(window))

        # window shifts by the number of valid symbols, newest first
        if reset:
            self.window = [0] * (self.taps + 1)
        elif v[1] and v[0]:
            self.window = [z[1], z[0]] + window[:-2]
        elif v[1]:
            self.window = [z[1]] + window[:-1]
        self.valid4 = [0, 0] if reset else list(v)

        # configuration at the gate rise
        if reset:
            self.lms_shift = 0
            self.lms_allowed = 0
        elif inputs["gate_rise"]:
            self.lms_shift = inputs["cfg_lms_shift"] & 3
            self.lms_allowed = inputs["cfg_lms_allowed"] & 1

        self.tap = tap


class TimingLoop:
    def __init__(self):
        self.reset()

    def reset(self):
        self.last_symbol = 0
        self.mm_error = 0
        self.kp = 0
        self.ki = 0
        self.prop_product = 0
        self.int_product = 0
        self.integrator = 0
        self.phase_step = 0
        self.phase = PHASE_START
        self.wrap = 0
        self.coef = list(TABLE[CENTRE_PHASE])
        self.skip = 0

    def next_select(self, gate_rise, reset=False):
        if gate_rise or reset:
            return list(TABLE[CENTRE_PHASE]), 0
        return list(TABLE[self.phase >> 15]), self.wrap

    def outputs(self, inputs):
        coef, skip = self.next_select(inputs["gate_rise"], not inputs["rst_sync_n"])
        return {
            "coef": pack(self.coef, 8),
            "skip": self.skip,
            "loop_update": int(coef != self.coef or skip != self.skip),
        }

    def clock(self, inputs):
        reset = not inputs["rst_sync_n"]
        gate_rise = inputs["gate_rise"]
        y = [signed(inputs["eq_out0"], 8), signed(inputs["eq_out1"], 8)]
        v = [inputs["eq_valid0"], inputs["eq_valid1"]]

        # coefficient and window select
        coef, skip = self.next_select(gate_rise)

        # phase accumulator, held while the gate is low
        total = self.phase + self.phase_step
        if gate_rise:
            phase, wrap = PHASE_START, 0
        elif not inputs["gate_q"]:
            phase, wrap = self.phase, 0
        elif total >= 1 << PHASE_BITS:
            phase, wrap = total - (1 << PHASE_BITS), 1
        elif total < 0:
            phase, wrap = 0, 0
        else:
            phase, wrap = total, 0

        # PI sum and integrator
        phase_step = saturate(self.prop_product + (self.integrator >> 4), 20)
        if gate_rise:
            integrator = signed(inputs["cfg_freq_init"], 24)
        else:
            integrator = saturate(self.integrator + self.int_product, 24)

        # PI products
        prop_product = self.mm_error * self.kp
        int_product = self.mm_error * self.ki

        # Mueller-Muller error with sign decisions, lane 1 follows lane 0 when that is valid
        mm = 0
        previous = self.last_symbol
        for lane in range(2):
            if v[lane]:
                mm += previous * sign_decision(y[lane]) - y[lane] * sign_decision(previous)
                previous = y[lane]
        mm_error = 0 if inputs["loop_hold"] else signed(mm, 10)
        last_symbol = 0 if gate_rise else previous

        # loop gains at the gate rise
        kp, ki = self.kp, self.ki
        if gate_rise:
            kp = signed(inputs["cfg_kp"], 8)
            ki = signed(inputs["cfg_ki"], 8)

        if reset:
            self.reset()
            return
        self.coef, self.skip = coef, skip
        self.phase, self.wrap = phase, wrap
        self.phase_step, self.integrator = phase_step, integrator
        self.prop_product, self.int_product = prop_product, int_product
        self.mm_error = mm_error
        self.last_symbol = last_symbol
        self.kp, self.ki = kp, ki
