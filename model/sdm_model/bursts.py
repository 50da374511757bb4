"""Burst correlator, CORDIC and PES divider models"""

import math

WINDOW_START = 112
WINDOW_LENGTH = 112
BURST_PITCH = 128

CORDIC_WIDTH = 27
CORDIC_STEPS = 16
CORDIC_ATAN = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(CORDIC_STEPS)]

PES_STEPS = 16


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class BurstCorrelator:
    def __init__(self, burst):
        self.burst = burst
        self.reset()

    def reset(self):
        self.window_valid = 0
        self.window_offset = 0
        self.window_y0 = 0
        self.window_y1 = 0
        self.term_valid = 0
        self.term_i = 0
        self.term_q = 0
        self.burst_i = 0
        self.burst_q = 0

    def outputs(self, inputs):
        return {"burst_i": self.burst_i, "burst_q": self.burst_q}

    def terms(self):
        """I and Q contributions of the registered pair."""
        term_i = 0
        term_q = 0
        for position, value in ((0, self.window_y0), (1, self.window_y1)):
            m = self.window_offset + position
            if 0 <= m < WINDOW_LENGTH:
                phase = m % 4
                if phase == 0:
                    term_i += value
                elif phase == 2:
                    term_i -= value
                elif phase == 1:
                    term_q += value
                else:
                    term_q -= value
        return term_i, term_q

    def clock(self, inputs):
        if not inputs["rst_sync_n"] or inputs["gate_rise"]:
            self.reset()
            return

        take = inputs["pair_valid"] and inputs["sync_found"]
        start = inputs["sync_index"] + WINDOW_START + BURST_PITCH * self.burst

        window_valid = int(bool(take))
        window_offset = self.window_offset
        window_y0 = self.window_y0
        window_y1 = self.window_y1
        if take:
            window_offset = wrap(inputs["pair_index"] - start, 14)
            window_y0 = wrap(inputs["pair_y0"], 8)
            window_y1 = wrap(inputs["pair_y1"], 8)

        term_valid = self.window_valid
        term_i = self.term_i
        term_q = self.term_q
        if self.window_valid:
            term_i, term_q = self.terms()

        burst_i = self.burst_i
        burst_q = self.burst_q
        if self.term_valid:
            burst_i = wrap(self.burst_i + self.term_i, 24)
            burst_q = wrap(self.burst_q + self.term_q, 24)

        self.window_valid = window_valid
        self.window_offset = window_offset
        self.window_y0 = window_y0
        self.window_y1 = window_y1
        self.term_valid = term_valid
        self.term_i = term_i
        self.term_q = term_q
        self.burst_i = burst_i
        self.burst_q = burst_q


class Cordic:
    def __init__(self):
        self.reset()

    def reset(self):
        self.x = 0
        self.y = 0
        self.z = 0
        self.x_shift = 0
        self.y_shift = 0
        self.step = 0
        self.shifted = 0
        self.busy = 0

    def outputs(self, inputs):
        magnitude = (self.x & ((1 << CORDIC_WIDTH) - 1)) >> 2
        return {
            "cordic_done": int(self.busy and self.step == CORDIC_STEPS),
            "cordic_amplitude": min(4095, magnitude),
            "cordic_phase": (self.z >> 4) & 0xFFF,
        }

    def clock(self, inputs):
        if not inputs["rst_sync_n"]:
            self.reset()
            return

        if inputs["cordic_start"]:
            i_value = wrap(inputs["cordic_in_i"], 24)
            q_value = wrap(inputs["cordic_in_q"], 24)
            if i_value < 0:
                self.x = -i_value
                self.y = -q_value
                self.z = 0x8000
            else:
                self.x = i_value
                self.y = q_value
                self.z = 0
            self.step = 0
            self.shifted = 0
            self.busy = 1
            return

        if not self.busy:
            return

        if self.step == CORDIC_STEPS:
            self.busy = 0
            return

        # each iteration takes two cycles: shift, then add
        if not self.shifted:
            self.x_shift = self.x >> self.step
            self.y_shift = self.y >> self.step
            self.shifted = 1
            return

        i = self.step
        if self.y >= 0:
            x = self.x + self.y_shift
            y = self.y - self.x_shift
            z = self.z + CORDIC_ATAN[i]
        else:
            x = self.x - self.y_shift
            y = self.y + self.x_shift
            z = self.z - CORDIC_ATAN[i]
        self.x = wrap(x, CORDIC_WIDTH)
        self.y = wrap(y, CORDIC_WIDTH)
        self.z = z & 0xFFFF
        self.step += 1
        self.shifted = 0


class PesUnit:
    def __init__(self):
        self.reset()

    def reset(self):
        self.divisor = 0
        self.remainder = 0
        self.low_bit = 0
        self.quotient = 0
        self.negative = 0
        self.step = 0
        self.busy = 0

    def outputs(self, inputs):
        if self.divisor == 0:
            value = 0
            saturated = 0
        elif self.negative:
            value = -self.quotient
            saturated = 0
        elif self.quotient > 32767:
            value = 32767
            saturated = 1
        else:
            value = self.quotient
            saturated = 0
        return {
            "pes_done": int(self.busy and self.step == PES_STEPS),
            "pes_value": wrap(value, 16),
            "pes_saturated": saturated,
        }

    def clock(self, inputs):
        if not inputs["rst_sync_n"]:
            self.reset()
            return

        if inputs["pes_start"]:
            amp_a = inputs["pes_amp_a"] & 0xFFF
            amp_b = inputs["pes_amp_b"] & 0xFFF
            magnitude = abs(amp_a - amp_b)
            self.divisor = amp_a + amp_b
            self.remainder = magnitude >> 1
            self.low_bit = magnitude & 1
            self.quotient = 0
            self.negative = int(amp_a < amp_b)
            self.step = 0
            self.busy = 1
            return

        if not self.busy:
            return

        if self.step == PES_STEPS:
            self.busy = 0
            return

        shifted = (self.remainder << 1) | (self.low_bit if self.step == 0 else 0)
        if shifted >= self.divisor:
            self.remainder = shifted - self.divisor
            self.quotient = ((self.quotient << 1) | 1) & 0xFFFF
        else:
            self.remainder = shifted & 0x1FFF
            self.quotient = (self.quotient << 1) & 0xFFFF
        self.step += 1
