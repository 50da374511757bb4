#!/usr/bin/env python3
"""Starting phase sweep of the timing loop"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sdm_model.lane import DEFAULTS, START_TAPS, Lane, tap_word
from sdm_model.wedge_writer import Wedge, idle, render

TRACK = 0x5A5A5
OFFSETS = (1.000, 1.004)


def run_wedge(samples_per_symbol, phase, control, seed):
    lane = Lane()
    for address, value in DEFAULTS.items():
        lane.write(address, value)
    word = tap_word(START_TAPS)
    for part in range(4):
        lane.write(0x1000 + 4 * part, word >> (32 * part))
    lane.write(0x004, control)

    wedge = Wedge(track_id=TRACK, samples_per_symbol=samples_per_symbol, phase=phase,
                  gap_cycles=32, gate_delay=0, seed=seed)
    adc, gate = render(wedge)
    tail_adc, tail_gate = idle(400)
    results = lane.run(adc + tail_adc, gate + tail_gate)
    if len(results) != 1:
        return 0, 0, 0
    result = results[0]
    return (result >> 89) & 1, (result >> 90) & 1, (result >> 9) & 0xFFFFF


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--steps", type=int, default=32, help="starting phases over one sample")
    parser.add_argument("--control", type=lambda text: int(text, 0), default=0x1F,
                        help="CONTROL value for every wedge (default: the reset value)")
    arguments = parser.parse_args()

    lost = 0
    for samples_per_symbol in OFFSETS:
        print("%.3f samples per symbol" % samples_per_symbol)
        for step in range(arguments.steps):
            phase = step / arguments.steps
            sync, valid, track = run_wedge(samples_per_symbol, phase, arguments.control, 400 + step)
            found = sync and valid and track == TRACK
            lost += not found
            print("  phase %.4f  sync %d  id %d  track %05x  %s"
                  % (phase, sync, valid, track, "ok" if found else "LOST"), flush=True)

    total = len(OFFSETS) * arguments.steps
    print("%d of %d wedges lost sync or track ID" % (lost, total))
    return 1 if lost else 0


if __name__ == "__main__":
    sys.exit(main())
