"""AXI register file and memory windows"""

from .hsiao import encode

OKAY = 0
SLVERR = 2

ID_VALUE = 0x53444C01
CONTROL_DEFAULT = 0x1F
GAIN_DEFAULT = 0x0_0750
LOOP_GAIN_DEFAULT = 0xE0A0
FREQ_INIT_DEFAULT = 0x010625
EQ_CONFIG_DEFAULT = 0x00
SYNC_CONFIG_DEFAULT = 0x2_4D3A

# Core edges from the read address or write data handshake to the response,
# with the datapath away from the macro
READ_LATENCY_REGISTER = 0
READ_LATENCY_SRAM = 6
WRITE_LATENCY_REGISTER = 2
WRITE_LATENCY_SRAM = 6

# Register index (address bits 6:2), name, writable field mask, stored default
REGISTERS = [
    (0, "ID", 0, ID_VALUE),
    (1, "CONTROL", 0x1F, CONTROL_DEFAULT),
    (2, "GAIN", 0x7FFFF, GAIN_DEFAULT),
    (3, "LOOP_GAIN", 0xFFFF, LOOP_GAIN_DEFAULT),
    (4, "FREQ_INIT", 0xFFFFFF, FREQ_INIT_DEFAULT),
    (5, "EQ_CONFIG", 0xF3, EQ_CONFIG_DEFAULT),
    (6, "SYNC_CONFIG", 0x3FFFF, SYNC_CONFIG_DEFAULT),
    (7, "HEAD_ZONE", 0xFF, 0),
    (8, "WEDGE_NEXT", 0x1FF, 0),
    (9, "TRACK_BASE", 0xFFFFF, 0),
    (10, "RRO_DIAG_LO", 0xFFFFFFFF, 0),
    (11, "RRO_DIAG_HI", 0x7F, 0),
    (12, "STATUS", 0, 0),
    (13, "RRO_CORRECTED", 0, 0),
    (14, "RRO_UNCORRECTABLE", 0, 0),
    (15, "RESULT_DROPPED", 0, 0),
    (16, "LOOP_PROBE", 0x3F, 0),
]

NAMES = {index: name for index, name, _, _ in REGISTERS}
MASKS = {index: mask for index, _, mask, _ in REGISTERS}
DEFAULTS = {index: default for index, _, _, default in REGISTERS}


def byte_mask(strobe):
    return sum(0xFF << (8 * lane) for lane in range(4) if (strobe >> lane) & 1)


def window_of(address):
    """Window name of a byte address, or None."""
    top = (address >> 12) & 0xF
    if top == 1:
        return "tap"
    if top in (2, 3):
        return "rro"
    if top == 4:
        return "log"
    return None


def is_register(address):
    return (address & 0xFFFF) >> 7 == 0 and ((address >> 2) & 0x1F) <= 16


class Control:
    """Registers, windows and the SRAM words behind them, one AXI access at a time."""

    def __init__(self):
        self.tap = [0] * 256
        self.rro = [0] * 2048
        self.log = [0] * 512
        self.status = {
            "status_wedge_active": 0,
            "status_wedge_known": 0,
            "status_fifo_entries": 0,
            "rro_corrected_count": 0,
            "rro_uncorrectable_count": 0,
            "result_dropped_count": 0,
            "probe_count": 0,
            "probe_done": 0,
        }
        self.reset()

    def reset(self):
        """Values after the control reset. SRAM contents stay."""
        self.control_q = CONTROL_DEFAULT
        self.gain_q = GAIN_DEFAULT
        self.loop_gain_q = LOOP_GAIN_DEFAULT
        self.freq_init_q = FREQ_INIT_DEFAULT
        self.eq_config_q = EQ_CONFIG_DEFAULT
        self.sync_config_q = SYNC_CONFIG_DEFAULT
        self.head_zone_q = 0
        self.wedge_next_q = 0
        self.track_base_q = 0
        self.rro_diag_lo_q = 0
        self.rro_diag_hi_q = 0
        self.probe_threshold_q = 0
        self.cfg_wedge_pending = 0
        self.cfg_wedge_next = 0
        self.staging_q = 0
        self.tap_hold_q = 0
        self.log_hold_q = 0
        self.rro_read_q = 0
        self.events = []

    # register storage by index
    FIELDS = {
        1: "control_q", 2: "gain_q", 3: "loop_gain_q", 4: "freq_init_q", 5: "eq_config_q",
        6: "sync_config_q", 7: "head_zone_q", 8: "wedge_next_q", 9: "track_base_q",
        10: "rro_diag_lo_q", 11: "rro_diag_hi_q", 16: "probe_threshold_q",
    }

    def _stored(self, index):
        return getattr(self, self.FIELDS[index])

    def register_value(self, index):
        """Read value of register index."""
        status = self.status
        if index == 0:
            return ID_VALUE
        if index == 8:
            return (status["status_wedge_known"] << 17) | (self.cfg_wedge_pending << 16) | self.wedge_next_q
        if index == 12:
            return (status["status_fifo_entries"] << 2) | (status["status_wedge_known"] << 1) | status["status_wedge_active"]
        if index == 13:
            return status["rro_corrected_count"]
        if index == 14:
            return status["rro_uncorrectable_count"]
        if index == 15:
            return status["result_dropped_count"]
        if index == 16:
            return (status["probe_done"] << 31) | status["probe_count"]
        return self._stored(index)

    def config(self):
        """The cfg_* outputs of the register file."""
        return {
            "cfg_lane_enable": self.control_q & 1,
            "cfg_rro_enable": (self.control_q >> 1) & 1,
            "cfg_log_enable": (self.control_q >> 2) & 1,
            "cfg_tap_store_enable": (self.control_q >> 3) & 1,
            "cfg_lms_allowed": (self.control_q >> 4) & 1,
            "cfg_gain": self.gain_q & 0xFFFF,
            "cfg_shift": (self.gain_q >> 16) & 7,
            "cfg_kp": self.loop_gain_q & 0xFF,
            "cfg_ki": (self.loop_gain_q >> 8) & 0xFF,
            "cfg_freq_init": self.freq_init_q,
            "cfg_lms_shift": self.eq_config_q & 3,
            "cfg_np_coef": (self.eq_config_q >> 4) & 0xF,
            "cfg_sync_pattern": self.sync_config_q & 0xFFFF,
            "cfg_sync_tolerance": (self.sync_config_q >> 16) & 3,
            "cfg_zone": self.head_zone_q & 0xF,
            "cfg_head": (self.head_zone_q >> 4) & 0xF,
            "cfg_track_base": self.track_base_q,
            "cfg_wedge_next": self.cfg_wedge_next,
            "cfg_wedge_pending": self.cfg_wedge_pending,
            "cfg_probe_threshold": self.probe_threshold_q,
        }

    def rro_diag(self):
        return (self.rro_diag_hi_q << 32) | self.rro_diag_lo_q

    def wedge_taken(self):
        """The sequencer took the pending wedge number."""
        self.cfg_wedge_pending = 0

    def read(self, address):
        """Return (data, resp) of an AXI read."""
        address &= 0xFFFF
        if is_register(address):
            return self.register_value((address >> 2) & 0x1F), OKAY
        window = window_of(address)
        if window == "tap":
            word = (address >> 4) & 0xFF
            part = (address >> 2) & 3
            if part == 0:
                self.tap_hold_q = self.tap[word]
            return (self.tap_hold_q >> (32 * part)) & 0xFFFFFFFF, OKAY
        if window == "rro":
            self.rro_read_q = self.rro[(address >> 2) & 0x7FF] & 0xFFFFFFFF
            return self.rro_read_q, OKAY
        if window == "log":
            wedge = (address >> 3) & 0x1FF
            part = (address >> 2) & 1
            if part == 0:
                self.log_hold_q = self.log[wedge]
            return (self.log_hold_q >> (32 * part)) & 0xFFFFFFFF, OKAY
        return 0, SLVERR

    def write(self, address, data, strobe):
        """Return resp of an AXI write, and apply it."""
        address &= 0xFFFF
        data &= 0xFFFFFFFF
        mask = byte_mask(strobe)
        if is_register(address):
            index = (address >> 2) & 0x1F
            if index in self.FIELDS:
                merged = (self._stored(index) & ~mask) | (data & mask)
                setattr(self, self.FIELDS[index], merged & MASKS[index])
            if index == 8:
                self.cfg_wedge_pending = 1
                self.cfg_wedge_next = self.wedge_next_q
            if index in (13, 14, 15, 16):
                self.events.append(NAMES[index])
            return OKAY
        window = window_of(address)
        if window == "tap":
            word = (address >> 4) & 0xFF
            part = (address >> 2) & 3
            shift = 32 * part
            old = (self.staging_q >> shift) & 0xFFFFFFFF
            merged = (old & ~mask) | (data & mask)
            self.staging_q = (self.staging_q & ~(0xFFFFFFFF << shift)) | (merged << shift)
            if part == 3:
                self.tap[word] = self.staging_q
            return OKAY
        if window == "rro" and strobe == 0xF:
            index = (address >> 2) & 0x7FF
            self.rro[index] = ((encode(data) << 32) | data) ^ self.rro_diag()
            self.rro_diag_lo_q = 0
            self.rro_diag_hi_q = 0
            return OKAY
        return SLVERR
