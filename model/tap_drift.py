#!/usr/bin/env python3
"""Stored equalizer taps over long runs of wedges"""

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sdm_model.front_end import TAP_LIMIT, Equalizer, signed, unpack
from sdm_model.lane import DEFAULTS, EQ_TAPS, START_TAPS, Lane, tap_word
from sdm_model.wedge_writer import Wedge, idle, render

RATES = (1.000, 1.002, 1.004)
FIRST_TRACK = 0x01234
CONTROL_STORE = 0x1F
CONTROL_RELOAD = 0x17
TAIL_CYCLES = 400


def firmware_taps():
    return START_TAPS + [0] * (EQ_TAPS - len(START_TAPS))


def modes(taps):
    """Gain at DC and at half the symbol rate, and the response at the preamble
    frequency (a quarter of the symbol rate) referred to tap 2."""
    dc = sum(taps)
    nyquist = sum(value if t % 2 == 0 else -value for t, value in enumerate(taps))
    preamble = sum(value * cmath.exp(-0.5j * math.pi * (t - 2)) for t, value in enumerate(taps))
    return dc, nyquist, abs(preamble), math.degrees(cmath.phase(preamble))


def class_sums(taps):
    """Sums of the taps at 1, 5, 9 and at 3, 7, 11."""
    return (sum(value for t, value in enumerate(taps) if t % 4 == 1),
            sum(value for t, value in enumerate(taps) if t % 4 == 3))


def pin(taps, reference, what):
    """Put the named modes of a stored word back to the reference word's (a diagnostic
    edit between wedges, not a rule of the lane)."""
    values = [float(value) for value in taps]
    if "phase" in what:
        pattern = [math.sin(0.5 * math.pi * (t - 2)) for t in range(len(values))]
        moved = sum((a - b) * p for a, b, p in zip(values, reference, pattern))
        scale = moved / sum(p * p for p in pattern)
        values = [value - scale * p for value, p in zip(values, pattern)]
    if "nyquist" in what:
        alternate = [1 if t % 2 == 0 else -1 for t in range(len(values))]
        moved = sum((a - b) * p for a, b, p in zip(values, reference, alternate)) / len(values)
        values = [value - moved * p for value, p in zip(values, alternate)]
    return [int(round(value)) for value in values]


def sign_of(value):
    return (value > 0) - (value < 0)


# Tap rules tried against the drift. Each replaces the model's own load and step:
# 'one' is the 1.0 step, 'pairs' moves the odd taps in pairs four apart, 'all-pairs'
# moves the even taps in pairs two apart as well, and 'leak-even' and 'leak-all'
# take the loaded taps one LSB toward zero while the LMS is allowed.
TRIALS = {
    "1.0": ("one", ""),
    "leak-all": ("one", "all"),
    "pairs": ("pairs", ""),
    "all-pairs": ("all-pairs", ""),
    "pairs-leak-even": ("pairs", "even"),
    "pairs-leak-all": ("pairs", "all"),
}


class TrialEqualizer(Equalizer):
    rule = ("one", "")

    def clock(self, inputs):
        adapt = inputs["rst_sync_n"] and not inputs["tap_load"] and inputs["lms_enable"] and self.lms_allowed
        load = inputs["rst_sync_n"] and inputs["tap_load"]
        allowed = self.lms_allowed
        before = list(self.tap)
        pull = []
        for t in range(self.taps):
            total = 0
            for lane in range(2):
                sign = (self.data_sign >> (t + 1 - lane)) & 1
                if self.lms_valid[lane]:
                    total += 1 if self.error_sign[lane] == sign else -1
            pull.append(total)
        step = 1 << self.lms_shift
        super().clock(inputs)

        step_rule, leak = self.rule
        if load:
            taps = unpack(inputs["tap_word"], 10, self.taps)
            if allowed and leak:
                taps = [value - sign_of(value) if leak == "all" or t % 2 == 0 else value
                        for t, value in enumerate(taps)]
            self.tap = taps
        elif adapt:
            delta = [-sign_of(value) for value in pull]
            if step_rule in ("pairs", "all-pairs"):
                for t in range(1, self.taps, 2):
                    delta[t] = 0
                for t in range(1, self.taps - 4, 2):
                    move = sign_of(pull[t + 4] - pull[t])
                    delta[t] += move
                    delta[t + 4] -= move
            if step_rule == "all-pairs":
                for t in range(0, self.taps, 2):
                    delta[t] = 0
                for t in range(0, self.taps - 2, 2):
                    move = sign_of(pull[t + 2] - pull[t])
                    delta[t] += move
                    delta[t + 2] -= move
            self.tap = [max(-TAP_LIMIT - 1, min(TAP_LIMIT, value + step * d)) for value, d in zip(before, delta)]


def result_ok(result, track):
    return bool((result >> 89) & 1 and (result >> 90) & 1 and ((result >> 9) & 0xFFFFF) == track)


def run(rate, wedges, seed, noise, control, what, trace, trial=None, lms_shift=0):
    lane = Lane()
    if trial:
        TrialEqualizer.rule = TRIALS[trial]
        equalizer = TrialEqualizer(lane.equalizer.taps)
        lane.dsp_units[lane.dsp_units.index(lane.equalizer)] = equalizer
        lane.equalizer = equalizer
    for address, value in DEFAULTS.items():
        lane.write(address, value)
    lane.write(0x014, (DEFAULTS[0x014] & ~3) | lms_shift)
    reference = firmware_taps()
    word = tap_word(reference)
    for part in range(4):
        lane.write(0x1000 + 4 * part, (word >> (32 * part)) & 0xFFFFFFFF)
    lane.write(0x004, control)

    rng = random.Random(seed)
    lost = []
    deviation = [0] * EQ_TAPS
    sums = class_sums(reference)
    sums_kept = True
    for n in range(wedges):
        wedge = Wedge(track_id=FIRST_TRACK + n, samples_per_symbol=rate, phase=rng.random(),
                      position=rng.uniform(-0.4, 0.4), gap_cycles=300, seed=seed + n, noise=noise)
        adc, gate = render(wedge)
        before = len(lane.results)
        lane.run(adc, gate)
        lane.run(*idle(TAIL_CYCLES))
        results = lane.results[before:]
        ok = len(results) == 1 and result_ok(results[0], FIRST_TRACK + n)
        if not ok:
            lost.append(n)

        # stored word of head 0, zone 0
        taps = [signed(value, 10) for value in unpack(lane.control.tap[0], 10, EQ_TAPS)]
        if what:
            taps = pin(taps, reference, what)
            lane.control.tap[0] = tap_word(taps)
        deviation = [max(d, abs(a - b)) for d, a, b in zip(deviation, taps, reference)]
        sums_kept = sums_kept and class_sums(taps) == sums
        if trace:
            dc, nyquist, gain, phase = modes(taps)
            print("  %.3f wedge %3d %s  dc %4d  nyquist %4d  preamble %5.1f %6.1f deg  taps %s"
                  % (rate, n, "ok  " if ok else "LOST", dc, nyquist, gain, phase,
                     " ".join("%4d" % value for value in taps)), flush=True)
    return lost, deviation, sums_kept, taps


def longest_run(lost):
    best = 0
    length = 0
    previous = None
    for n in lost:
        length = length + 1 if previous is not None and n == previous + 1 else 1
        best = max(best, length)
        previous = n
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wedges", type=int, default=512, help="wedges in a row on head 0, zone 0")
    parser.add_argument("--rates", type=float, nargs="+", default=list(RATES), help="samples per symbol")
    parser.add_argument("--seed", type=int, default=5000)
    parser.add_argument("--noise", type=float, default=1.0, help="noise of the wedge writer, ADC codes rms")
    parser.add_argument("--reload", action="store_true",
                        help="clear tap_store_enable, so every wedge starts from the firmware word")
    parser.add_argument("--pin", default="", help="diagnostic: put 'phase' and/or 'nyquist' back after each wedge")
    parser.add_argument("--trial", choices=sorted(TRIALS),
                        help="replace the model's tap load and step by a rule that was tried")
    parser.add_argument("--lms-shift", type=int, choices=range(4), default=0, help="EQ_CONFIG.lms_shift")
    parser.add_argument("--trace", action="store_true", help="print every stored word")
    parser.add_argument("--bound", type=int, help="fail when a stored tap leaves the firmware word by more")
    parser.add_argument("--keep-sums", action="store_true",
                        help="fail when the sums of taps 1, 5, 9 and 3, 7, 11 leave the firmware word's")
    parser.add_argument("--every-wedge", action="store_true", help="fail on any wedge without sync and ID")
    arguments = parser.parse_args()

    control = CONTROL_RELOAD if arguments.reload else CONTROL_STORE
    failed = []
    for rate in arguments.rates:
        lost, deviation, sums_kept, taps = run(rate, arguments.wedges, arguments.seed, arguments.noise,
                                                control, arguments.pin, arguments.trace, arguments.trial,
                                                arguments.lms_shift)
        dc, nyquist, gain, phase = modes(taps)
        print("%.3f samples per symbol: %d of %d wedges lost%s, longest run %d, largest tap move %d (%s)"
              % (rate, len(lost), arguments.wedges,
                 " (first %d)" % lost[0] if lost else "", longest_run(lost), max(deviation),
                 " ".join(str(d) for d in deviation)), flush=True)
        print("    last word %s, dc %d, nyquist %d, preamble %.1f at %.1f deg, sums %s %s"
              % (" ".join(str(value) for value in taps), dc, nyquist, gain, phase,
                 class_sums(taps), "kept" if sums_kept else "moved"), flush=True)
        if arguments.every_wedge and lost:
            failed.append("%.3f: %d wedges lost" % (rate, len(lost)))
        if arguments.bound is not None and max(deviation) > arguments.bound:
            failed.append("%.3f: a tap moved %d, over %d" % (rate, max(deviation), arguments.bound))
        if arguments.keep_sums and not sums_kept:
            failed.append("%.3f: class sums moved" % rate)

    if failed:
        print("tap_drift: FAIL " + "; ".join(failed))
        return 1
    print("tap_drift: PASS" if (arguments.every_wedge or arguments.bound is not None or arguments.keep_sums)
          else "tap_drift: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
