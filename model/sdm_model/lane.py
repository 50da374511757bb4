"""Servo lane model"""

from .bursts import BurstCorrelator, Cordic, PesUnit
from .control import Control
from .detector import ServoFieldDecoder, SymbolPacker, ViterbiDetector
from .front_end import AdcCapture, Equalizer, GainStage, Interpolator, TimingLoop
from .sequencer import WedgeSequencer

EQ_TAPS = 12

# Tuned reset values by register address
DEFAULTS = {
    0x008: 0x00750,
    0x00C: 0xE0A0,
    0x010: 0x010625,
    0x014: 0x00,
    0x018: 0x24D3A,
}

# Unity at tap 2 leaves two taps ahead of the main one for the LMS
START_TAPS = [0, 0, 128, 0, 0, 0, 0, 0, 0, 0]


def tap_word(taps):
    word = 0
    for t, value in enumerate(taps):
        word |= (value & 0x3FF) << (10 * t)
    return word


class MemoryPort:
    """Datapath port of an SRAM wrapper: pins at c+1, macro at c+2, read data at c+3."""

    def __init__(self, words):
        self.words = words
        self.reset()

    def reset(self):
        self.read_q = 0
        self.write_q = 0
        self.addr_q = 0
        self.wdata_q = 0
        self.access_q = 0
        self.macro_data = 0
        self.rdata = 0
        self.rvalid = 0

    def clock(self, read, write, addr, wdata):
        # output register
        self.rvalid = self.access_q
        if self.access_q:
            self.rdata = self.macro_data

        # macro cycle
        self.access_q = self.read_q
        if self.read_q:
            self.macro_data = self.words[self.addr_q]
        if self.write_q:
            self.words[self.addr_q] = self.wdata_q

        # pin registers
        self.read_q = read
        self.write_q = write
        if read or write:
            self.addr_q = addr
            self.wdata_q = wdata


class Lane:
    def __init__(self, taps=EQ_TAPS):
        self.control = Control()
        self.capture = AdcCapture()
        self.interpolator = Interpolator()
        self.gain = GainStage()
        self.equalizer = Equalizer(taps)
        self.timing = TimingLoop()
        self.packer = SymbolPacker()
        self.viterbi = ViterbiDetector()
        self.decoder = ServoFieldDecoder()
        self.bursts = [BurstCorrelator(k) for k in range(4)]
        self.cordic = Cordic()
        self.pes = PesUnit()
        self.sequencer = WedgeSequencer()
        self.tap_port = MemoryPort(self.control.tap)
        self.rro_port = MemoryPort(self.control.rro)
        self.log_port = MemoryPort(self.control.log)

        self.dsp_units = [self.interpolator, self.gain, self.equalizer, self.timing,
                          self.packer, self.viterbi, self.decoder] + self.bursts
        self.post_units = [self.cordic, self.pes]
        self.cycle = 0
        self.results = []
        self.dsp_cycles = 0

    # register access, one AXI transaction at a time
    def write(self, address, data, strobe=0xF):
        return self.control.write(address, data, strobe)

    def read(self, address):
        self.update_status()
        return self.control.read(address)

    def update_status(self):
        sequencer = self.sequencer.outputs(self.combine(0, 0, 0))
        status = self.control.status
        status["status_wedge_active"] = sequencer["wedge_active"]
        status["status_wedge_known"] = sequencer["wedge_known"]
        status["status_fifo_entries"] = sequencer["fifo_level"]
        status["rro_corrected_count"] = sequencer["rro_corrected_count"]
        status["rro_uncorrectable_count"] = sequencer["rro_uncorrectable_count"]
        status["result_dropped_count"] = sequencer["result_dropped_count"]
        status["probe_count"] = self.capture.probe_count
        status["probe_done"] = self.capture.probe_done

    def combine(self, adc_data, gate, wedge_ready):
        """Every unit output and configuration field of this cycle, keyed by port name."""
        signals = {"rst_sync_n": 1, "adc_data": adc_data, "adc_servo_gate": gate,
                   "wedge_ready": wedge_ready}

        # configuration and one-cycle control pulses
        config = self.control.config()
        signals.update(config)
        signals["cfg_head_zone"] = (config["cfg_head"] << 4) | config["cfg_zone"]
        signals["wedge_next_pending"] = config["cfg_wedge_pending"]
        signals["wedge_next_value"] = config["cfg_wedge_next"]
        events = self.control.events
        signals["cfg_probe_arm"] = int("LOOP_PROBE" in events)
        signals["count_clear_corrected"] = int("RRO_CORRECTED" in events)
        signals["count_clear_uncorrectable"] = int("RRO_UNCORRECTABLE" in events)
        signals["count_clear_dropped"] = int("RESULT_DROPPED" in events)

        # register outputs of the datapath units
        signals.update(self.capture.outputs())
        signals.update(self.timing.outputs(signals))
        signals.update(self.interpolator.outputs())
        signals.update(self.gain.outputs())
        signals.update(self.equalizer.outputs())
        signals.update(self.packer.outputs())
        signals.update(self.viterbi.outputs())
        signals.update(self.decoder.outputs())
        for k, correlator in enumerate(self.bursts):
            burst = correlator.outputs(signals)
            signals["burst_i%d" % k] = burst["burst_i"]
            signals["burst_q%d" % k] = burst["burst_q"]
        signals.update(self.cordic.outputs(signals))
        signals.update(self.pes.outputs(signals))

        # memory read data
        signals["tap_rvalid"] = self.tap_port.rvalid
        signals["tap_rdata"] = self.tap_port.rdata
        signals["rro_rvalid"] = self.rro_port.rvalid
        signals["rro_rdata"] = self.rro_port.rdata
        return signals

    def step(self, adc_data, gate, wedge_ready=1):
        """Advance one core cycle with the given port values."""
        signals = self.combine(adc_data, gate, wedge_ready)
        signals.update(self.sequencer.outputs(signals))
        self.control.events = []

        # result leaves on the link
        if signals["wedge_valid"] and wedge_ready:
            self.results.append(signals["wedge_data"])

        # gated units see the edge only with their gate open
        if signals["dsp_active"]:
            self.dsp_cycles += 1
            for unit in self.dsp_units:
                unit.clock(signals)
        if signals["post_active"]:
            for unit in self.post_units:
                unit.clock(signals)

        # ungated registers
        self.capture.clock(signals)
        self.sequencer.clock(signals)
        self.tap_port.clock(signals["dp_tap_read"], signals["dp_tap_write"],
                            signals["dp_tap_addr"], signals["dp_tap_wdata"])
        self.rro_port.clock(signals["dp_rro_read"], 0, signals["dp_rro_addr"], 0)
        self.log_port.clock(0, signals["dp_log_write"], signals["dp_log_addr"],
                            signals["dp_log_wdata"])
        if signals["wedge_next_taken"]:
            self.control.wedge_taken()
        self.cycle += 1
        return signals

    def run(self, adc, gate, wedge_ready=1):
        for adc_data, gate_value in zip(adc, gate):
            self.step(adc_data, gate_value, wedge_ready)
        return self.results
