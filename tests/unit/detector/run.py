#!/usr/bin/env python3
"""Detector chain unit test"""

import argparse
import os
import subprocess
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from sdm_model import detector  # noqa: E402
from stimulus import lane_valids, wedge_stream  # noqa: E402

BUILD = os.path.join(ROOT, "build", "u_detect", "unit")
RTL = ["rtl/symbol_packer.v", "rtl/viterbi_acs.v", "rtl/viterbi_detector.v", "rtl/servo_field_decoder.v"]

IDLE_INPUTS = {
    "rst_sync_n": 1, "gate_rise": 0, "eq_out0": 0, "eq_out1": 0, "eq_valid0": 0, "eq_valid1": 0,
    "cfg_np_coef": 0, "cfg_sync_pattern": 0, "cfg_sync_tolerance": 0,
}

# wedges of the run: name, stream arguments, configuration, lane pattern, reset cycle inside the wedge
WEDGES = [
    ("nominal", dict(track_id=0x5A3C1, sigma=8.0, offset=2, seed=11),
     dict(np=0, pattern=0x4D3A, tolerance=1), dict(wrap_rate=0.01), None),
    ("track zero, no wraps", dict(track_id=0, sigma=6.0, offset=0, seed=12),
     dict(np=0, pattern=0x4D3A, tolerance=0), dict(wrap_rate=0.0), None),
    ("coloured noise with predictor", dict(track_id=0xFFFFF, sigma=10.0, correlation=0.4, offset=5, seed=13),
     dict(np=6, pattern=0x4D3A, tolerance=2), dict(wrap_rate=0.02, gap_rate=0.03), None),
    ("negative predictor", dict(track_id=0x12345, sigma=9.0, correlation=-0.3, offset=1, seed=14),
     dict(np=-5, pattern=0x4D3A, tolerance=1), dict(wrap_rate=0.05), None),
    ("no sync mark", dict(track_id=0x00FF0, sigma=8.0, offset=3, sync_present=False, seed=15),
     dict(np=0, pattern=0x4D3A, tolerance=1), dict(wrap_rate=0.01), None),
    ("broken Manchester pair", dict(track_id=0x7BEEF, sigma=4.0, offset=4, broken_pair=7, seed=16),
     dict(np=2, pattern=0x4D3A, tolerance=1), dict(wrap_rate=0.01), None),
    ("reset during the ID", dict(track_id=0x3C3C3, sigma=8.0, offset=2, seed=17),
     dict(np=0, pattern=0x4D3A, tolerance=1), dict(wrap_rate=0.01), 150),
    ("other pattern, heavy noise", dict(track_id=0x81818, sync_pattern=0xB2C5, sigma=16.0, offset=6, seed=18),
     dict(np=0, pattern=0xB2C5, tolerance=3), dict(wrap_rate=0.01, gap_rate=0.01), None),
]


def to_inputs(config):
    inputs = dict(IDLE_INPUTS)
    inputs["cfg_np_coef"] = config["np"] & 0xF
    inputs["cfg_sync_pattern"] = config["pattern"]
    inputs["cfg_sync_tolerance"] = config["tolerance"]
    return inputs


def build_sequence():
    rng = np.random.default_rng(7)
    sequence = []

    # reset with garbage on the inputs
    for _ in range(4):
        garbage = dict(IDLE_INPUTS, rst_sync_n=0, gate_rise=int(rng.integers(2)),
                       eq_out0=int(rng.integers(256)), eq_out1=int(rng.integers(256)),
                       eq_valid0=int(rng.integers(2)), eq_valid1=int(rng.integers(2)))
        sequence.append(garbage)
    sequence += [dict(IDLE_INPUTS)] * 3

    for name, stream, config, lanes, reset_cycle in WEDGES:
        _, codes = wedge_stream(**stream)
        base = to_inputs(config)
        sequence.append(dict(base, gate_rise=1))
        sequence += [dict(base)] * 6
        position = 0
        for cycle, (valid0, valid1) in enumerate(lane_valids(len(codes), rng, **lanes)):
            inputs = dict(base)
            if valid0:
                inputs.update(eq_out0=codes[position] & 0xFF, eq_valid0=1)
                position += 1
            if valid1:
                inputs.update(eq_out1=codes[position] & 0xFF, eq_valid1=1)
                position += 1
            if reset_cycle is not None and reset_cycle <= cycle < reset_cycle + 2:
                inputs["rst_sync_n"] = 0
            sequence.append(inputs)
        sequence += [dict(base)] * 24

    # a gate rise while pairs are still in flight clears the chain
    _, codes = wedge_stream(track_id=0x2468A, sigma=8.0, seed=19)
    base = to_inputs(dict(np=1, pattern=0x4D3A, tolerance=1))
    sequence.append(dict(base, gate_rise=1))
    for cycle in range(200):
        inputs = dict(base, eq_out0=codes[2 * cycle] & 0xFF, eq_out1=codes[2 * cycle + 1] & 0xFF,
                      eq_valid0=1, eq_valid1=1)
        if cycle == 120:
            inputs["gate_rise"] = 1
        sequence.append(inputs)
    sequence += [dict(base)] * 24
    return sequence


def simulate(sequence):
    packer = detector.SymbolPacker()
    viterbi = detector.ViterbiDetector()
    decoder = detector.ServoFieldDecoder()
    rows = []
    reports = []
    for inputs in sequence:
        pair = packer.outputs(inputs)
        decided = viterbi.outputs(inputs)
        field = decoder.outputs(inputs)
        rows.append((inputs, pair, decided, field))
        if field["id_done"]:
            reports.append(field)
        packer.clock(inputs)
        viterbi.clock({**inputs, **pair})
        decoder.clock({**inputs, **decided})
    return rows, reports


def pack(inputs, pair, decided, field):
    word = (inputs["rst_sync_n"] | inputs["gate_rise"] << 1 | inputs["eq_out0"] << 2 | inputs["eq_out1"] << 10
            | inputs["eq_valid0"] << 18 | inputs["eq_valid1"] << 19 | inputs["cfg_np_coef"] << 20
            | inputs["cfg_sync_pattern"] << 24 | inputs["cfg_sync_tolerance"] << 40)
    expected = ((pair["pair_y0"] & 0xFF) | (pair["pair_y1"] & 0xFF) << 8 | pair["pair_valid"] << 16
                | pair["pair_index"] << 17 | decided["dec_bit"] << 29 | decided["dec_valid"] << 31
                | decided["dec_index"] << 32 | field["sync_found"] << 44 | field["sync_index"] << 45
                | field["id_done"] << 57 | field["id_valid"] << 58 | field["track_id"] << 59)
    return word | expected << 48


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutate", metavar="NAME=VALUE",
                        help="change one constant of the model before the run, to see the test fail")
    args = parser.parse_args()
    if args.mutate:
        name, value = args.mutate.split("=")
        print(f"unit detector: model constant {name} changed to {value}")
        setattr(detector, name, int(value, 0))

    # run the model
    os.makedirs(BUILD, exist_ok=True)
    sequence = build_sequence()
    rows, reports = simulate(sequence)
    print(f"unit detector: {len(rows)} cycles from the model")
    for report in reports:
        print(f"unit detector: model id_done sync_found {report['sync_found']} sync_index {report['sync_index']}"
              f" id_valid {report['id_valid']} track_id {report['track_id']:05x}")
    with open(os.path.join(BUILD, "vectors.hex"), "w") as handle:
        for row in rows:
            handle.write(f"{pack(*row):032x}\n")
    with open(os.path.join(BUILD, "count.hex"), "w") as handle:
        handle.write(f"{len(rows):08x}\n")

    # compile and run the RTL
    binary = os.path.join(BUILD, "detector_tb.vvp")
    sources = [os.path.join(ROOT, path) for path in RTL] + [os.path.join(HERE, "detector_tb.v")]
    print("unit detector: compiling with iverilog")
    subprocess.run(["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-o", binary] + sources, check=True)
    print("unit detector: simulating")
    result = subprocess.run(["vvp", "-n", binary], cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "UNIT PASS" not in result.stdout:
        print(result.stderr, end="")
        print("unit detector: FAIL")
        return 1
    print("unit detector: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
