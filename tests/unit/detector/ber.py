#!/usr/bin/env python3
"""Detector chain error rates on noisy PR4 wedges"""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

from sdm_model.detector import ServoFieldDecoder, SymbolPacker, ViterbiDetector  # noqa: E402
from sdm_model.wedge_writer import BURST_SYMBOLS, DEFAULT_SYNC_PATTERN, WEDGE_SYMBOLS  # noqa: E402
from stimulus import lane_valids, wedge_stream  # noqa: E402

# bursts may be near zero amplitude, so decisions are only counted up to the end of the pad
COUNTED_SYMBOLS = WEDGE_SYMBOLS - 4 * BURST_SYMBOLS
SYNC_END = 256 + 16


def run_wedge(track_id, sigma, correlation, np_coef, tolerance, seed):
    offset = seed % 8
    bits, codes = wedge_stream(track_id, sigma=sigma, correlation=correlation, offset=offset, seed=seed)
    rng = np.random.default_rng(seed + 1000)
    base = {"rst_sync_n": 1, "gate_rise": 0, "eq_out0": 0, "eq_out1": 0, "eq_valid0": 0, "eq_valid1": 0,
            "cfg_np_coef": np_coef & 0xF, "cfg_sync_pattern": DEFAULT_SYNC_PATTERN,
            "cfg_sync_tolerance": tolerance}
    sequence = [dict(base, gate_rise=1)] + [dict(base)] * 4
    position = 0
    for valid0, valid1 in lane_valids(len(codes), rng, wrap_rate=0.01):
        inputs = dict(base)
        if valid0:
            inputs.update(eq_out0=codes[position] & 0xFF, eq_valid0=1)
            position += 1
        if valid1:
            inputs.update(eq_out1=codes[position] & 0xFF, eq_valid1=1)
            position += 1
        sequence.append(inputs)
    sequence += [dict(base)] * 16

    packer, viterbi, decoder = SymbolPacker(), ViterbiDetector(), ServoFieldDecoder()
    errors = counted = 0
    report = None
    for inputs in sequence:
        pair = packer.outputs()
        decided = viterbi.outputs()
        field = decoder.outputs()
        if decided["dec_valid"]:
            for k in range(2):
                index = decided["dec_index"] + k
                if index < COUNTED_SYMBOLS - offset:
                    counted += 1
                    errors += ((decided["dec_bit"] >> k) & 1) != bits[index]
        if field["id_done"]:
            report = dict(field)
        packer.clock(inputs)
        viterbi.clock({**inputs, **pair})
        decoder.clock({**inputs, **decided})

    synced = report is not None and report["sync_found"] and report["sync_index"] == SYNC_END - offset
    correct = synced and report["id_valid"] and report["track_id"] == track_id
    return errors, counted, synced, correct


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wedges", type=int, default=40)
    args = parser.parse_args()

    cases = [
        ("white noise, np_coef 0", 0.0, 0, [6.0, 10.0, 14.0, 18.0]),
        ("AR(1) noise 0.5, np_coef 0", 0.5, 0, [6.0, 10.0, 14.0]),
        ("AR(1) noise 0.5, np_coef 7", 0.5, 7, [6.0, 10.0, 14.0]),
    ]
    print(f"ber: {args.wedges} wedges per point, decisions counted over symbols 0 to {COUNTED_SYMBOLS - 1}")
    print(f"ber: {'noise':28s} {'sigma':>6s} {'bit errors':>16s} {'BER':>9s} {'sync':>7s} {'track ID':>9s}")
    for name, correlation, np_coef, sigmas in cases:
        for sigma in sigmas:
            errors = counted = synced = correct = 0
            for wedge in range(args.wedges):
                track_id = (wedge * 0x2F1D7 + 0x1234) & 0xFFFFF
                result = run_wedge(track_id, sigma, correlation, np_coef,
                                   1, 97 * wedge + int(sigma))
                errors += result[0]
                counted += result[1]
                synced += result[2]
                correct += result[3]
            print(f"ber: {name:28s} {sigma:6.1f} {errors:7d} / {counted:7d} {errors / counted:9.2e}"
                  f" {synced:3d}/{args.wedges:<3d} {correct:4d}/{args.wedges:<3d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
