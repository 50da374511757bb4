"""Wedge sequencer and result FIFO models"""

from .hsiao import decode

IDLE = 0
GATE = 1
DRAIN = 2
BURSTS = 3
DIVIDE = 4
ADD = 5
PUSH = 6

DRAIN_CYCLES = 64
LMS_START_INDEX = 224
HOLD_AFTER_SYNC = 96
COUNT_LIMIT = 0xFFFF


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(high, max(low, value))


class ResultFifo:
    def __init__(self):
        self.reset()

    def reset(self):
        self.head_data = 0
        self.head_valid = 0
        self.tail_data = 0
        self.tail_valid = 0

    def outputs(self, inputs):
        return {
            "wedge_data": self.head_data,
            "wedge_valid": self.head_valid,
            "fifo_level": 2 if self.tail_valid else self.head_valid,
        }

    def clock(self, inputs):
        if not inputs["rst_sync_n"]:
            self.reset()
            return

        push = inputs["push"] and not self.tail_valid
        pop = self.head_valid and inputs["wedge_ready"]
        if pop:
            if self.tail_valid:
                self.head_data = self.tail_data
                self.tail_valid = 0
            elif push:
                self.head_data = inputs["push_data"]
            else:
                self.head_valid = 0
        elif push:
            if self.head_valid:
                self.tail_data = inputs["push_data"]
                self.tail_valid = 1
            else:
                self.head_data = inputs["push_data"]
                self.head_valid = 1


class WedgeSequencer:
    def __init__(self):
        self.fifo = ResultFifo()
        self.reset()
        self.reset_counters()

    def reset(self):
        self.state = IDLE
        self.drain_count = 0
        self.burst_select = 0

        self.rro_enable_q = 0
        self.log_enable_q = 0
        self.tap_store_enable_q = 0
        self.lms_allowed_q = 0
        self.head_zone_q = 0
        self.track_base_q = 0

        self.wedge_number = 0
        self.wedge_known = 0
        self.wedge_next_taken = 0
        self.tap_wait = 0
        self.lms_enable = 0
        self.loop_hold = 0

        self.id_seen = 0
        self.id_valid_q = 0
        self.track_id_q = 0
        self.rro_read = 0
        self.rro_addr = 0
        self.rro_wait = 0
        self.rro_corrected = 0
        self.rro_uncorrectable = 0
        self.rro_read_correction = 0
        self.rro_write_correction = 0

        self.amp_a = 0
        self.amp_b = 0
        self.amp_c = 0
        self.amp_d = 0
        self.phase_a = 0
        self.pes_raw = 0
        self.pes_clamped = 0
        self.pes_read = 0
        self.pes_write = 0
        self.rro_add_saturated = 0
        self.dropped_pending = 0

        self.fifo.reset()

    def reset_counters(self):
        """Counters have no rst_sync_n reset, only their clear inputs."""
        self.rro_corrected_count = 0
        self.rro_uncorrectable_count = 0
        self.result_dropped_count = 0

    # combinational terms
    def accept(self, inputs):
        started = inputs["rst_sync_n"] and inputs["gate_rise"] and inputs["cfg_lane_enable"]
        return int(bool(started and self.state == IDLE))

    def drain_last(self):
        return self.state == DRAIN and self.drain_count == DRAIN_CYCLES - 1

    def result_word(self, inputs):
        wedge = self.wedge_number if self.wedge_known else 0
        track = self.track_id_q if self.id_valid_q else 0
        word = wedge
        word |= track << 9
        word |= (self.pes_raw & 0xFFFF) << 29
        word |= (self.pes_read & 0xFFFF) << 45
        word |= (self.pes_write & 0xFFFF) << 61
        word |= self.phase_a << 77
        word |= int(bool(inputs["sync_found"])) << 89
        word |= self.id_valid_q << 90
        word |= self.rro_corrected << 91
        word |= self.rro_uncorrectable << 92
        word |= self.pes_clamped << 93
        word |= self.rro_add_saturated << 94
        word |= self.dropped_pending << 95
        return word

    def outputs(self, inputs):
        accept = self.accept(inputs)
        cordic_done = inputs["cordic_done"]
        in_bursts = self.state == BURSTS
        start_index = (self.burst_select + 1) & 3 if in_bursts else 0
        push = self.state == PUSH
        out = {
            "wedge_next_taken": self.wedge_next_taken,
            "dsp_active": int(bool(accept or self.state in (GATE, DRAIN))),
            "post_active": int(self.drain_last() or self.state in (BURSTS, DIVIDE)),
            "tap_load": int(bool(self.tap_wait and inputs["tap_rvalid"])),
            "tap_word": inputs["tap_rdata"],
            "lms_enable": self.lms_enable,
            "loop_hold": self.loop_hold,
            "cordic_start": int(self.drain_last() or (in_bursts and bool(cordic_done) and self.burst_select != 3)),
            "cordic_in_i": inputs["burst_i%d" % start_index],
            "cordic_in_q": inputs["burst_q%d" % start_index],
            "pes_start": int(in_bursts and bool(cordic_done) and self.burst_select == 3),
            "pes_amp_a": self.amp_a,
            "pes_amp_b": self.amp_b,
            "dp_tap_read": accept,
            "dp_tap_write": int(push and bool(self.tap_store_enable_q and inputs["sync_found"] and self.id_valid_q)),
            "dp_tap_addr": inputs["cfg_head_zone"] if self.state == IDLE else self.head_zone_q,
            "dp_tap_wdata": inputs["taps_flat"],
            "dp_rro_read": self.rro_read,
            "dp_rro_addr": self.rro_addr,
            "dp_log_write": int(push and bool(self.wedge_known and self.log_enable_q)),
            "dp_log_addr": self.wedge_number,
            "dp_log_wdata": (self.pes_raw & 0xFFFF) | (self.amp_a << 16) | (self.amp_b << 28)
            | (self.amp_c << 40) | (self.amp_d << 52),
            "wedge_active": int(self.state != IDLE),
            "wedge_known": self.wedge_known,
            "rro_corrected_count": self.rro_corrected_count,
            "rro_uncorrectable_count": self.rro_uncorrectable_count,
            "result_dropped_count": self.result_dropped_count,
        }
        out.update(self.fifo.outputs(inputs))
        return out

    @staticmethod
    def count(value, increment, clear):
        if clear:
            return 0
        if increment and value != COUNT_LIMIT:
            return value + 1
        return value

    def clock(self, inputs):
        corrected_step = 0
        uncorrectable_step = 0
        dropped_step = 0
        if inputs["rst_sync_n"]:
            corrected_step, uncorrectable_step, dropped_step = self.advance(inputs)
        else:
            self.reset()
        self.rro_corrected_count = self.count(
            self.rro_corrected_count, corrected_step, inputs["count_clear_corrected"])
        self.rro_uncorrectable_count = self.count(
            self.rro_uncorrectable_count, uncorrectable_step, inputs["count_clear_uncorrectable"])
        self.result_dropped_count = self.count(
            self.result_dropped_count, dropped_step, inputs["count_clear_dropped"])

    def advance(self, inputs):
        """Next state of every register but the counters; returns the counter steps."""
        accept = self.accept(inputs)
        state = self.state
        gate_fall = bool(inputs["gate_fall"])
        id_capture = bool(inputs["id_done"]) and state in (GATE, DRAIN) and not self.id_seen
        push = state == PUSH
        full = self.fifo.tail_valid
        fifo_inputs = {
            "rst_sync_n": 1,
            "push": int(push),
            "push_data": self.result_word(inputs),
            "wedge_ready": inputs["wedge_ready"],
        }

        # state machine
        next_state = state
        if state == IDLE and accept:
            next_state = GATE
        elif state == GATE and gate_fall:
            next_state = DRAIN
        elif state == DRAIN and self.drain_count == DRAIN_CYCLES - 1:
            next_state = BURSTS
        elif state == BURSTS and inputs["cordic_done"] and self.burst_select == 3:
            next_state = DIVIDE
        elif state == DIVIDE and inputs["pes_done"]:
            next_state = ADD
        elif state == ADD:
            next_state = PUSH
        elif state == PUSH:
            next_state = IDLE

        drain_count = self.drain_count
        if state == DRAIN:
            drain_count = (drain_count + 1) % DRAIN_CYCLES

        burst_select = self.burst_select
        if state == BURSTS and inputs["cordic_done"]:
            burst_select = (burst_select + 1) & 3

        # configuration and wedge number
        if accept:
            self.rro_enable_q = int(bool(inputs["cfg_rro_enable"]))
            self.log_enable_q = int(bool(inputs["cfg_log_enable"]))
            self.tap_store_enable_q = int(bool(inputs["cfg_tap_store_enable"]))
            self.lms_allowed_q = int(bool(inputs["cfg_lms_allowed"]))
            self.head_zone_q = inputs["cfg_head_zone"]
            self.track_base_q = inputs["cfg_track_base"]
            if inputs["wedge_next_pending"]:
                self.wedge_number = inputs["wedge_next_value"]
                self.wedge_known = 1
            elif self.wedge_known:
                self.wedge_number = (self.wedge_number + 1) & 0x1FF
        self.wedge_next_taken = int(bool(accept and inputs["wedge_next_pending"]))

        # tap load
        if accept:
            self.tap_wait = 1
        elif self.tap_wait and inputs["tap_rvalid"]:
            self.tap_wait = 0

        # adaptation and loop hold
        in_gate = state == GATE and not gate_fall
        lms_start = inputs["pair_valid"] and inputs["pair_index"] >= LMS_START_INDEX
        lms_start = lms_start and not self.id_seen and self.lms_allowed_q
        self.lms_enable = int(in_gate and not inputs["id_done"] and bool(self.lms_enable or lms_start))
        hold_start = inputs["pair_valid"] and inputs["sync_found"]
        hold_start = hold_start and inputs["pair_index"] >= inputs["sync_index"] + HOLD_AFTER_SYNC
        self.loop_hold = int(in_gate and bool(self.loop_hold or hold_start))

        # track ID and RRO read
        rro_read = 0
        if accept:
            self.id_seen = 0
            self.id_valid_q = 0
            self.track_id_q = 0
        elif id_capture:
            offset = (inputs["track_id"] - self.track_base_q) & 0xFFFFF
            self.id_seen = 1
            self.id_valid_q = int(bool(inputs["id_valid"]))
            self.track_id_q = inputs["track_id"]
            rro_read = int(bool(self.rro_enable_q and inputs["id_valid"] and self.wedge_known and offset < 4))
            self.rro_addr = ((offset & 3) << 9) | self.wedge_number
        self.rro_read = rro_read

        # RRO word check
        corrected_step = 0
        uncorrectable_step = 0
        if accept:
            self.rro_wait = 0
            self.rro_corrected = 0
            self.rro_uncorrectable = 0
            self.rro_read_correction = 0
            self.rro_write_correction = 0
        elif rro_read:
            self.rro_wait = 1
        elif self.rro_wait and inputs["rro_rvalid"]:
            data, corrected, uncorrectable = decode(inputs["rro_rdata"])
            self.rro_wait = 0
            self.rro_corrected = corrected
            self.rro_uncorrectable = uncorrectable
            self.rro_read_correction = 0 if uncorrectable else wrap(data, 16)
            self.rro_write_correction = 0 if uncorrectable else wrap(data >> 16, 16)
            corrected_step = corrected
            uncorrectable_step = uncorrectable

        # burst amplitudes
        if state == BURSTS and inputs["cordic_done"]:
            amplitude = inputs["cordic_amplitude"]
            if self.burst_select == 0:
                self.amp_a = amplitude
                self.phase_a = inputs["cordic_phase"]
            elif self.burst_select == 1:
                self.amp_b = amplitude
            elif self.burst_select == 2:
                self.amp_c = amplitude
            else:
                self.amp_d = amplitude

        # PES and RRO add
        if state == DIVIDE and inputs["pes_done"]:
            self.pes_raw = wrap(inputs["pes_value"], 16)
            self.pes_clamped = int(bool(inputs["pes_saturated"]))
        if state == ADD:
            read_sum = self.pes_raw + self.rro_read_correction
            write_sum = self.pes_raw + self.rro_write_correction
            self.pes_read = saturate(read_sum, 16)
            self.pes_write = saturate(write_sum, 16)
            self.rro_add_saturated = int(read_sum != self.pes_read or write_sum != self.pes_write)

        # result push
        dropped_step = 0
        if push:
            dropped_step = full
            self.dropped_pending = full
        self.fifo.clock(fifo_inputs)

        self.state = next_state
        self.drain_count = drain_count
        self.burst_select = burst_select
        return corrected_step, uncorrectable_step, dropped_step
