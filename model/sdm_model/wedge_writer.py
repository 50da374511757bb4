"""Servo wedge waveform generator"""

from dataclasses import dataclass

import numpy as np

PREAMBLE_SYMBOLS = 256
SYNC_SYMBOLS = 16
ID_SYMBOLS = 40
PAD_SYMBOLS = 64
BURST_SYMBOLS = 128
BURST_COUNT = 4
TAIL_SYMBOLS = 8
WEDGE_SYMBOLS = (PREAMBLE_SYMBOLS + SYNC_SYMBOLS + ID_SYMBOLS + PAD_SYMBOLS
                 + BURST_COUNT * BURST_SYMBOLS)

DEFAULT_SYNC_PATTERN = 0x4D3A

# Bursts A to D are centred at these offsets from the track centre, in tracks.
# D sits on both track edges, so its amplitude is the larger of the two overlaps.
BURST_CENTRES = ((-0.5,), (0.5,), (0.0,), (-1.0, 1.0))

# Transition response shaped so that symbol-spaced samples follow PR4 (1 - D^2)
ROLL_OFF = 0.2
RESPONSE_SPAN = 12


@dataclass
class Wedge:
    track_id: int = 0
    position: float = 0.0
    samples_per_symbol: float = 1.002
    phase: float = 0.0
    amplitude: float = 18.0
    noise: float = 1.0
    noise_correlation: float = 0.0
    sync_pattern: int = DEFAULT_SYNC_PATTERN
    sync_present: bool = True
    id_broken_pair: int = -1
    gate_delay: int = 4
    gate_extra: int = 4
    gap_cycles: int = 300
    seed: int = 1


def gray(value):
    return value ^ (value >> 1)


def burst_amplitudes(position):
    amplitudes = []
    for centres in BURST_CENTRES:
        overlap = max(1.0 - abs(position - centre) for centre in centres)
        amplitudes.append(min(1.0, max(0.0, overlap)))
    return amplitudes


def two_t(count):
    return [1 if (n % 4) < 2 else -1 for n in range(count)]


def wedge_symbols(wedge):
    """NRZ symbols and per-symbol amplitude of one wedge, preamble first."""
    symbols = []
    scale = []

    # preamble
    symbols += two_t(PREAMBLE_SYMBOLS)
    scale += [1.0] * PREAMBLE_SYMBOLS

    # sync mark, first bit is bit 15
    if wedge.sync_present:
        mark = [1 if (wedge.sync_pattern >> (15 - i)) & 1 else -1 for i in range(16)]
    else:
        mark = two_t(SYNC_SYMBOLS)
    symbols += mark
    scale += [1.0] * SYNC_SYMBOLS

    # track ID, Gray code as Manchester pairs
    code = gray(wedge.track_id & 0xFFFFF)
    for i in range(20):
        bit = (code >> (19 - i)) & 1
        pair = [1, -1] if bit else [-1, 1]
        if i == wedge.id_broken_pair:
            pair = [pair[0], pair[0]]
        symbols += pair
    scale += [1.0] * ID_SYMBOLS

    # pad and bursts
    symbols += two_t(PAD_SYMBOLS)
    scale += [1.0] * PAD_SYMBOLS
    for amplitude in burst_amplitudes(wedge.position):
        symbols += two_t(BURST_SYMBOLS)
        scale += [amplitude] * BURST_SYMBOLS

    return symbols, scale


def raised_cosine(t):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * ROLL_OFF * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = np.sinc(t) * np.cos(np.pi * ROLL_OFF * t) / safe
    limit = np.pi / 4.0 * np.sinc(1.0 / (2.0 * ROLL_OFF))
    return np.where(singular, limit, value)


def transition_response(t):
    return raised_cosine(t) + raised_cosine(t - 1.0)


def render(wedge):
    """Return (adc_data, gate), one entry per core cycle, gap first."""
    rng = np.random.default_rng(wedge.seed)
    sps = wedge.samples_per_symbol

    # lay out data, wedge and tail on one symbol axis
    body, body_scale = wedge_symbols(wedge)
    gate_symbols = WEDGE_SYMBOLS - wedge.gate_delay + TAIL_SYMBOLS + wedge.gate_extra
    gate_cycles = int(np.ceil(gate_symbols * sps / 2.0))
    lead = int(np.ceil(2 * wedge.gap_cycles / sps)) + RESPONSE_SPAN + wedge.gate_delay + 4
    trail = int(np.ceil(2 * gate_cycles / sps)) - WEDGE_SYMBOLS + wedge.gate_delay + RESPONSE_SPAN + 8
    data_lead = list(rng.choice([-1, 1], size=lead))
    data_trail = list(rng.choice([-1, 1], size=max(trail, 0)))
    symbols = np.array(data_lead + body + data_trail, dtype=float)
    scale = np.array([1.0] * lead + body_scale + [1.0] * len(data_trail))

    # transitions of magnetization, half the NRZ step each
    previous = np.concatenate(([symbols[0]], symbols[:-1]))
    steps = (symbols - previous) / 2.0 * np.maximum(scale, np.concatenate(([scale[0]], scale[:-1])))

    # sample times so that the gate rises gate_delay symbols into the preamble
    total_samples = 2 * (wedge.gap_cycles + gate_cycles)
    rise_time = lead + wedge.gate_delay
    start = rise_time - 2 * wedge.gap_cycles / sps
    times = start + (np.arange(total_samples) + wedge.phase) / sps

    # sum the transition responses around each sample
    index = np.floor(times).astype(int)
    signal = np.zeros(total_samples)
    for offset in range(-RESPONSE_SPAN, RESPONSE_SPAN + 1):
        n = np.clip(index + offset, 0, len(symbols) - 1)
        signal += steps[n] * transition_response(times - n)
    signal *= wedge.amplitude

    # noise, coloured by a first-order recursion when asked, and 6-bit quantization
    noise = rng.normal(0.0, wedge.noise, total_samples)
    if wedge.noise_correlation:
        for n in range(1, total_samples):
            noise[n] += wedge.noise_correlation * noise[n - 1]
    signal += noise
    codes = np.clip(np.rint(signal), -32, 31).astype(int) & 0x3F

    # pack two samples a cycle, earlier in bits 5:0
    adc = [int(codes[2 * c] | (codes[2 * c + 1] << 6)) for c in range(total_samples // 2)]
    gate = [0] * wedge.gap_cycles + [1] * gate_cycles
    return adc, gate


def idle(cycles):
    return [0] * cycles, [0] * cycles
