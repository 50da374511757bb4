#!/usr/bin/env python3
"""Test case generator"""

import argparse
import filecmp
import os
import random
import sys
import tempfile
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sdm_model.lane import DEFAULTS, START_TAPS, Lane, tap_word
from sdm_model.wedge_writer import Wedge, idle, render

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FILES = ("case.hex", "writes.hex", "adc.hex", "results.hex", "reads.hex", "timed.hex")

WEDGE_NEXT = 0x020
TRACK_BASE = 0x024
RRO_DIAG_LO = 0x028
RRO_DIAG_HI = 0x02C
STATUS = 0x030
RRO_CORRECTED = 0x034
RRO_UNCORRECTABLE = 0x038
RESULT_DROPPED = 0x03C
LOOP_PROBE = 0x040
CONTROL = 0x004
GAIN = 0x008
LOOP_GAIN = 0x00C
FREQ_INIT = 0x010
EQ_CONFIG = 0x014
TAP_BASE = 0x1000
LOG_BASE = 0x4000

# The probe only counts L when the first equalized pair after the step already
# flips a sign decision. Full gain and the main tap at 0 make it do so through the
# small outer coefficients. The step then gives a positive Mueller-Muller error,
# so the default negative kp takes the phase below 2^19 and the coefficient
# select changes at once.
LATENCY_GAIN = 0x07FFF
LATENCY_TAPS = [128] + [0] * 9

LEAD_CYCLES = 16
TAIL_CYCLES = 400
LATENCY = 12

# Timed accesses go this far into a gap, after the previous wedge's push at F+215
GAP_ACCESS = 240


class Case:
    def __init__(self, name):
        self.name = name
        self.writes = []
        self.adc = []
        self.gate = []
        self.reads = []
        self.timed = []
        self.latency = 0

    def write(self, address, data):
        self.writes.append((address, data & 0xFFFFFFFF))

    # accesses made in the gap of the wedge appended next
    def gap_write(self, address, data):
        self.timed.append((len(self.adc) + GAP_ACCESS, 0, address, data & 0xFFFFFFFF))

    def gap_read(self, address):
        self.timed.append((len(self.adc) + GAP_ACCESS, 1, address, 0))

    # a write while the gate is high, to a register that the lane latches at the gate rise
    def wedge_write(self, line, address, data):
        self.timed.append((line, 2, address, data & 0xFFFFFFFF))

    def gap_tap_read(self, word=0):
        for part in range(4):
            self.gap_read(TAP_BASE + 16 * word + 4 * part)

    def gap_log_read(self, number):
        self.gap_read(LOG_BASE + 8 * number)
        self.gap_read(LOG_BASE + 8 * number + 4)

    def append(self, stimulus):
        adc, gate = stimulus
        self.adc += adc
        self.gate += gate


def base_writes(case, taps=START_TAPS):
    for address, value in DEFAULTS.items():
        case.write(address, value)
    word = tap_word(taps)
    for part in range(4):
        case.write(0x1000 + 4 * part, word >> (32 * part))


def rro_write(case, track_offset, wedge, read_rro, write_rro, mask=0):
    if mask:
        case.write(RRO_DIAG_LO, mask)
        case.write(RRO_DIAG_HI, mask >> 32)
    index = (track_offset << 9) | wedge
    case.write(0x2000 + 4 * index, ((write_rro & 0xFFFF) << 16) | (read_rro & 0xFFFF))


def workload():
    case = Case("workload")
    rng = random.Random(7)
    base_writes(case)
    track_base = 0x1A2B0
    first_wedge = 505
    case.write(TRACK_BASE, track_base)
    case.write(WEDGE_NEXT, first_wedge)

    # wedges: offset, phase, track, position; two broken IDs, one without a sync mark
    # and one track outside the RRO table
    plans = []
    for n in range(12):
        sps = 1.000 + 0.004 * n / 11
        track = track_base + rng.randrange(4)
        wedge = Wedge(track_id=track, position=rng.uniform(-0.5, 0.5), samples_per_symbol=sps,
                      phase=rng.random(), amplitude=rng.uniform(16.5, 19.5),
                      gap_cycles=rng.randrange(300, 600), gate_delay=rng.randrange(0, 12),
                      seed=100 + n)
        if n in (3, 8):
            wedge.id_broken_pair = rng.randrange(20)
        if n == 5:
            wedge.sync_present = False
        if n == 10:
            wedge.track_id = track_base + 9
        plans.append(wedge)

    # RRO words for every wedge that reads one, one of them saturating the add
    for n, wedge in enumerate(plans):
        offset = wedge.track_id - track_base
        if 0 <= offset < 4:
            number = (first_wedge + n) % 512
            read_rro = 0x7FF0 if n == 6 else rng.randrange(-2000, 2000)
            rro_write(case, offset, number, read_rro, rng.randrange(-2000, 2000))

    case.append(idle(LEAD_CYCLES))
    for wedge in plans:
        case.append(render(wedge))
    case.append(idle(TAIL_CYCLES))

    # counters, status, wedge number and a few log words
    case.reads += [RRO_CORRECTED, RRO_UNCORRECTABLE, RESULT_DROPPED, STATUS, WEDGE_NEXT]
    for n in (0, 6, 11):
        number = (first_wedge + n) % 512
        case.reads += [0x4000 + 8 * number, 0x4000 + 8 * number + 4]
    return case


def latency():
    case = Case("latency")
    base_writes(case, LATENCY_TAPS)
    case.write(GAIN, LATENCY_GAIN)
    case.write(FREQ_INIT, 0)
    case.write(LOOP_PROBE, 16)
    case.latency = LATENCY

    # zero samples with the gate high, then a step to 20 on both samples
    step = 20 | (20 << 6)
    case.append(idle(LEAD_CYCLES))
    case.append(([0] * 200, [1] * 200))
    case.append(([step] * 100, [1] * 100))
    case.append(idle(TAIL_CYCLES))
    case.reads += [LOOP_PROBE]
    return case


def phase_limit():
    case = Case("phase_limit")
    base_writes(case)

    # the start at 2^19 is half a sample off when the symbols fall on the samples
    case.append(idle(LEAD_CYCLES))
    for n, (sps, phase) in enumerate([(1.004, 0.0), (1.004, 1 / 32), (1.000, 0.0), (1.000, 31 / 32)]):
        case.append(render(Wedge(track_id=0x0F0F0 + n, samples_per_symbol=sps, phase=phase,
                                 gap_cycles=300, gate_delay=0, seed=200 + n)))
    case.append(idle(TAIL_CYCLES))
    return case


def rro_errors():
    case = Case("rro_errors")
    base_writes(case)
    track_base = 0x00100

    case.write(TRACK_BASE, track_base)
    case.write(WEDGE_NEXT, 0)

    # clean, data bit, check bit, two data bits, data and check bit, top data bit
    masks = [0, 1 << 5, 1 << 35, (1 << 3) | (1 << 17), (1 << 0) | (1 << 33), 1 << 31]
    rng = random.Random(11)
    for wedge, mask in enumerate(masks):
        rro_write(case, 1, wedge, rng.randrange(-3000, 3000), rng.randrange(-3000, 3000), mask)

    case.append(idle(LEAD_CYCLES))
    for wedge in range(len(masks)):
        case.append(render(Wedge(track_id=track_base + 1, position=0.3 - 0.1 * wedge,
                                 samples_per_symbol=1.002, phase=0.5, gap_cycles=300,
                                 seed=300 + wedge)))
    case.append(idle(TAIL_CYCLES))
    case.reads += [RRO_CORRECTED, RRO_UNCORRECTABLE]
    case.reads += [0x2000 + 4 * ((1 << 9) | wedge) for wedge in range(len(masks))]
    return case


def rro_flips():
    case = Case("rro_flips")
    base_writes(case)
    track_base = 0x00200

    # Clear the tap store so that every wedge starts from the written taps, because
    # this many wedges on one head and zone would let the stored taps drift.
    case.write(CONTROL, 0x17)
    case.write(TRACK_BASE, track_base)
    case.write(WEDGE_NEXT, 0)

    # a clean word, every single flip of data and check bits, then double flips
    # (two data bits, data and check, two check bits, and check bits 2 and 5,
    # whose syndrome is a data column with one row missing)
    doubles = [(3, 17), (30, 31), (0, 33), (13, 36), (32, 38), (34, 37)]
    masks = [0] + [1 << bit for bit in range(39)] + [(1 << a) | (1 << b) for a, b in doubles]
    rng = random.Random(17)
    plans = []
    for wedge, mask in enumerate(masks):
        offset = wedge % 4
        read_rro = rng.randrange(-3000, 3000)
        write_rro = rng.randrange(-3000, 3000)
        if wedge % 11 == 5:
            read_rro = 0x7FF0 if wedge % 2 else -0x7FF0
        rro_write(case, offset, wedge, read_rro, write_rro, mask)
        plans.append(Wedge(track_id=track_base + offset, position=rng.uniform(-0.4, 0.4),
                           samples_per_symbol=1.000 + 0.004 * rng.random(), phase=rng.random(),
                           gap_cycles=300, seed=400 + wedge))

    case.append(idle(LEAD_CYCLES))
    for wedge in plans:
        case.append(render(wedge))
    case.append(idle(TAIL_CYCLES))
    case.reads += [RRO_CORRECTED, RRO_UNCORRECTABLE]
    return case


def gain():
    case = Case("gain")
    base_writes(case)
    case.write(WEDGE_NEXT, 20)

    # gain, shift and ADC level, the level scaled so that most wedges keep their
    # sync mark; odd gains with bits 1:0 set load every carry of the first row group
    settings = [(0x0753, 0, 18.0), (0x0EA7, 1, 18.0), (0x1D4B, 2, 18.0), (0x3A93, 3, 18.0),
                (0x7527, 4, 18.0), (0xEA4F, 5, 18.0), (0xFFFF, 6, 28.0), (0xFFFF, 7, 30.0),
                (0xFFFF, 4, 9.0), (0x5555, 3, 12.0), (0x2AAB, 2, 12.5), (0x0BB7, 0, 11.5)]
    rng = random.Random(23)
    case.append(idle(LEAD_CYCLES))
    for n, (value, shift, level) in enumerate(settings):
        case.gap_write(GAIN, (shift << 16) | value)
        if n == 3:
            case.gap_write(LOOP_GAIN, DEFAULTS[LOOP_GAIN])
        start = len(case.adc)
        adc, gate = render(Wedge(track_id=0x0A5A0 + n, position=rng.uniform(-0.4, 0.4),
                                 samples_per_symbol=1.000 + 0.004 * rng.random(), phase=rng.random(),
                                 amplitude=level, gap_cycles=500, seed=500 + n))
        case.append((adc, gate))

        # loop gains written in the preamble must wait for the next gate rise
        if n == 2:
            case.wedge_write(start + gate.index(1) + 60, LOOP_GAIN, 0xA0C0)

    # Hold the ADC at 7 on both samples through the bursts. At the phases whose
    # coefficients sum to 65 the interpolator gives 455, and 455 * 12243 + 2^16
    # then lies within 8 of a multiple of 2^17, so a product that is off by one
    # carry of the first row group changes the rounded gain output.
    for n, samples_per_symbol in enumerate((1.004, 1.002)):
        case.gap_write(GAIN, (2 << 16) | 12243)
        adc, gate = render(Wedge(track_id=0x0A5B0 + n, position=0.1, samples_per_symbol=samples_per_symbol,
                                 phase=0.25 + 0.5 * n, amplitude=11.0, gap_cycles=500, seed=520 + n))
        rise = gate.index(1)
        for cycle in range(rise + 200, len(adc)):
            adc[cycle] = 7 | (7 << 6)
        case.append((adc, gate))
        settings.append((12243, 2, 11.0))

    case.append(idle(TAIL_CYCLES))
    case.reads += [GAIN]
    for n in range(len(settings)):
        case.reads += [0x4000 + 8 * (20 + n), 0x4000 + 8 * (20 + n) + 4]
    return case


def sequencer():
    case = Case("sequencer")
    base_writes(case)

    # TRACK_BASE 0 puts the track field of a wedge without a valid ID (0) inside
    # the table, so only the ID check keeps its RRO word out
    case.write(TRACK_BASE, 0)
    rng = random.Random(29)
    for number in (0, 100, 101, 102, 103):
        for offset in range(4):
            rro_write(case, offset, number, rng.randrange(500, 3000), -rng.randrange(500, 3000))

    # wedge number unknown after rst_n: no correction, no log word
    case.append(idle(LEAD_CYCLES))
    case.append(render(Wedge(track_id=2, position=0.2, phase=0.3, gap_cycles=500, seed=601)))

    # the number is known from the next gate after WEDGE_NEXT
    case.gap_tap_read()
    case.gap_write(WEDGE_NEXT, 100)
    case.append(render(Wedge(track_id=1, position=-0.1, phase=0.7, gap_cycles=500, seed=602)))

    # log word read, tap word read, rewritten and read back, then an RRO write last
    case.gap_log_read(100)
    case.gap_tap_read()
    word = tap_word(START_TAPS)
    for part in range(4):
        case.gap_write(TAP_BASE + 4 * part, word >> (32 * part))
    case.gap_tap_read()
    rro_write_last = 0x2000 + 4 * ((3 << 9) | 300)
    case.gap_write(rro_write_last, 0x00010001)

    # broken ID and missing sync mark: no correction and no tap store
    broken = Wedge(track_id=0, position=0.1, phase=0.1, gap_cycles=500, seed=603)
    broken.id_broken_pair = 7
    case.append(render(broken))
    case.gap_tap_read()
    case.gap_write(rro_write_last, 0x00020002)
    unsynced = Wedge(track_id=0, position=-0.2, phase=0.5, gap_cycles=500, seed=604)
    unsynced.sync_present = False
    case.append(render(unsynced))

    # track outside the table, logged again at 100
    case.gap_tap_read()
    case.gap_write(WEDGE_NEXT, 100)
    case.append(render(Wedge(track_id=5, position=0.3, phase=0.9, gap_cycles=500, seed=605)))
    case.gap_log_read(100)
    case.gap_tap_read()
    case.append(render(Wedge(track_id=3, position=-0.3, phase=0.4, gap_cycles=500, seed=606)))
    case.append(idle(TAIL_CYCLES))

    case.reads += [RRO_CORRECTED, RRO_UNCORRECTABLE, RESULT_DROPPED, WEDGE_NEXT]
    case.reads += [0x1000, 0x1004, 0x1008, 0x100C]
    for number in (100, 101, 102):
        case.reads += [0x4000 + 8 * number, 0x4000 + 8 * number + 4]
    return case


def predictor():
    case = Case("predictor")
    base_writes(case)

    # np_coef and noise correlation of each wedge, np_coef in EQ_CONFIG 7:4
    # Seeds 704 to 706 keep every track ID with the predictor on, while a detector that
    # flips the predictor's sign after a negative level loses all three. Check both
    # again when the stimulus changes.
    plans = [(6, 0.5), (6, 0.5), (-5, -0.3)]
    case.write(EQ_CONFIG, (plans[0][0] & 0xF) << 4)
    case.append(idle(LEAD_CYCLES))
    for n, (np_coef, correlation) in enumerate(plans):
        if n and np_coef != plans[n - 1][0]:
            case.gap_write(EQ_CONFIG, (np_coef & 0xF) << 4)
        case.append(render(Wedge(track_id=0x3C3C3 + 0x111 * n, position=0.3 - 0.25 * n, phase=0.4 * n,
                                 noise=2.0, noise_correlation=correlation, gap_cycles=500, seed=704 + n)))
    case.append(idle(TAIL_CYCLES))
    case.reads += [EQ_CONFIG]
    return case


def simulate(case):
    """Run a case on the lane model and return the file contents."""
    lane = Lane()
    for address, data in case.writes:
        if lane.write(address, data) != 0:
            raise RuntimeError("%s: write to 0x%04x not answered OKAY" % (case.name, address))
    timed = sorted(case.timed, key=lambda entry: entry[0])
    timed_lines = []
    next_entry = 0
    for line, (adc_data, gate) in enumerate(zip(case.adc, case.gate)):
        while next_entry < len(timed) and timed[next_entry][0] == line:
            _, kind, address, data = timed[next_entry]
            if kind == 1:
                data, response = lane.read(address)
            else:
                response = lane.write(address, data)
            if response != 0:
                raise RuntimeError("%s: timed access to 0x%04x not answered OKAY" % (case.name, address))
            if kind == 2 and not all(case.gate[line:line + 200]):
                raise RuntimeError("%s: wedge write at line %d is too close to a gate fall" % (case.name, line))
            if kind != 2 and (gate or any(case.gate[line:line + 200])):
                raise RuntimeError("%s: timed access at line %d is too close to a wedge" % (case.name, line))
            timed_lines.append((kind << 64) | (line << 48) | (address << 32) | data)
            next_entry += 1
        lane.step(adc_data, gate)
    if next_entry != len(timed):
        raise RuntimeError("%s: timed access after the last stimulus line" % case.name)
    results = lane.results
    reads = []
    for address in case.reads:
        data, response = lane.read(address)
        if response != 0:
            raise RuntimeError("%s: read of 0x%04x not answered OKAY" % (case.name, address))
        reads.append((address, data))

    if case.latency:
        probe = reads[[address for address, _ in reads].index(LOOP_PROBE)][1]
        if probe != (1 << 31) | case.latency:
            raise RuntimeError("%s: LOOP_PROBE reads 0x%08x, expected a count of %d"
                               % (case.name, probe, case.latency))

    counts = [len(case.adc), len(case.writes), len(results), len(reads), case.latency, len(timed_lines)]
    files = {
        "case.hex": ["%08x" % value for value in counts],
        "writes.hex": ["%04x%08x" % pair for pair in case.writes],
        "adc.hex": ["%04x" % ((gate << 12) | adc) for adc, gate in zip(case.adc, case.gate)],
        "results.hex": ["%024x" % value for value in results],
        "reads.hex": ["%04x%08x" % pair for pair in reads],
        "timed.hex": ["%017x" % value for value in timed_lines],
    }
    return files, results


def flags(result):
    names = ("sync", "id", "corrected", "uncorrectable", "pes_sat", "add_sat", "dropped")
    return " ".join(name for i, name in enumerate(names) if (result >> (89 + i)) & 1)


def write_case(folder, files):
    os.makedirs(folder, exist_ok=True)
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))


def generate(target):
    for build in (workload, latency, phase_limit, rro_errors, rro_flips, gain, sequencer, predictor):
        start = time.time()
        case = build()
        files, results = simulate(case)
        write_case(os.path.join(target, case.name), files)
        print("%-12s %6d cycles %3d writes %2d results in %.1f s"
              % (case.name, len(case.adc), len(case.writes), len(results), time.time() - start))
        for result in results:
            print("    wedge %3d track %05x  %s" % (result & 0x1FF, (result >> 9) & 0xFFFFF, flags(result)))


def check():
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        differ = []
        for name in sorted(os.listdir(scratch)):
            for file in FILES:
                fresh = os.path.join(scratch, name, file)
                committed = os.path.join(CASES_DIR, name, file)
                if not os.path.exists(committed) or not filecmp.cmp(fresh, committed, shallow=False):
                    differ.append(os.path.join(name, file))
    for path in differ:
        print("differs: tests/cases/%s" % path)
    print("check %s" % ("FAILED" if differ else "passed"))
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    arguments = parser.parse_args()
    if arguments.check:
        return check()
    generate(CASES_DIR)
    return 0


if __name__ == "__main__":
    sys.exit(main())
