#!/usr/bin/env python3
"""Loop front end unit test"""

import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from sdm_model.front_end import (AdcCapture, Equalizer, GainStage, Interpolator,  # noqa: E402
                                 TimingLoop, pack)

BUILD = ROOT / "build" / "u_front3" / "unit"
RTL = ["adc_capture.v", "interpolator.v", "interp_coef_rom.v", "gain_multiplier.v",
       "gain_stage.v", "equalizer.v", "timing_loop.v"]
HERE = pathlib.Path(__file__).resolve().parent
BENCH = [HERE / "front_end_chain.v", HERE / "front_end_tb.v"]

STIMULUS_FIELDS = [
    ("rst_sync_n", 1), ("adc_data", 12), ("adc_servo_gate", 1), ("cfg_gain", 16),
    ("cfg_shift", 3), ("cfg_kp", 8), ("cfg_ki", 8), ("cfg_freq_init", 24),
    ("cfg_lms_shift", 2), ("cfg_lms_allowed", 1), ("cfg_probe_threshold", 6),
    ("cfg_probe_arm", 1), ("tap_load", 1), ("tap_word", 128), ("lms_enable", 1),
    ("loop_hold", 1),
]
OBSERVED_FIELDS = [
    ("sample_q", 12), ("sample_d1", 12), ("sample_d2", 12), ("sample_d3_late", 6),
    ("gate_q", 1), ("gate_d", 1), ("gate_rise", 1), ("gate_fall", 1),
    ("probe_count", 8), ("probe_done", 1),
    ("interp0", 16), ("interp1", 16), ("interp_valid0", 1), ("interp_valid1", 1),
    ("gain_out0", 8), ("gain_out1", 8), ("gain_valid0", 1), ("gain_valid1", 1),
    ("eq_out0", 8), ("eq_out1", 8), ("eq_valid0", 1), ("eq_valid1", 1),
    ("decision0", 2), ("decision1", 2), ("taps_flat", 120),
    ("coef", 48), ("skip", 1), ("loop_update", 1),
]

INTERNAL_FIELDS = [
    ("gain_sum", 66), ("gain_carry", 66), ("window", 104), ("eq_sum", 44), ("eq_carry", 44),
    ("error_sign", 2), ("data_sign", 13),
    ("lms_valid", 2), ("mm_error", 10), ("prop_product", 18), ("int_product", 18),
    ("integrator", 24), ("phase_step", 20), ("phase", 20), ("wrap", 1), ("last_symbol", 8),
]


def pack_fields(fields, values):
    word = 0
    position = 0
    for name, width in fields:
        word |= (values[name] & ((1 << width) - 1)) << position
        position += width
    return word


def unpack_fields(fields, word):
    values = {}
    position = 0
    for name, width in fields:
        values[name] = (word >> position) & ((1 << width) - 1)
        position += width
    return values


class FrontEnd:
    def __init__(self, taps):
        self.adc = AdcCapture()
        self.interpolator = Interpolator()
        self.gain = GainStage()
        self.equalizer = Equalizer(taps)
        self.loop = TimingLoop()

    def internal(self):
        """Registers that the ports do not show directly."""
        gain, equalizer, loop = self.gain, self.equalizer, self.loop
        return {
            "gain_sum": gain.gain_sum[0] | gain.gain_sum[1] << 33,
            "gain_carry": gain.gain_carry[0] | gain.gain_carry[1] << 33,
            "window": pack(equalizer.window, 8),
            "eq_sum": equalizer.eq_sum[0] | equalizer.eq_sum[1] << 22,
            "eq_carry": equalizer.eq_carry[0] | equalizer.eq_carry[1] << 22,
            "error_sign": equalizer.error_sign[0] | equalizer.error_sign[1] << 1,
            "data_sign": equalizer.data_sign,
            "lms_valid": equalizer.lms_valid[0] | equalizer.lms_valid[1] << 1,
            "mm_error": loop.mm_error, "prop_product": loop.prop_product,
            "int_product": loop.int_product, "integrator": loop.integrator,
            "phase_step": loop.phase_step, "phase": loop.phase, "wrap": loop.wrap,
            "last_symbol": loop.last_symbol,
        }

    def step(self, drive):
        # outputs before the edge
        adc = self.adc.outputs()
        loop = self.loop.outputs({"gate_rise": adc["gate_rise"], "rst_sync_n": drive["rst_sync_n"]})
        interp = self.interpolator.outputs()
        gain = self.gain.outputs()
        equalizer = self.equalizer.outputs()
        observed = {**adc, **interp, **gain, **equalizer, **loop}
        observed.update(self.internal())

        # one core edge
        common = {"rst_sync_n": drive["rst_sync_n"], "gate_rise": adc["gate_rise"]}
        self.adc.clock({**drive, "loop_update": loop["loop_update"]})
        self.interpolator.clock({**common, **adc, "coef": loop["coef"], "skip": loop["skip"]})
        self.gain.clock({**common, **interp, "cfg_gain": drive["cfg_gain"], "cfg_shift": drive["cfg_shift"]})
        self.equalizer.clock({**drive, **common, **gain})
        self.loop.clock({**drive, **common, **equalizer, "gate_q": adc["gate_q"]})
        return observed


def idle_drive():
    drive = {name: 0 for name, _ in STIMULUS_FIELDS}
    drive["rst_sync_n"] = 1
    return drive


def nominal(drive):
    drive.update(cfg_gain=1820, cfg_shift=0, cfg_kp=24, cfg_ki=2, cfg_freq_init=67109,
                 cfg_lms_shift=0, cfg_lms_allowed=1)
    return drive


def random_case(rng, cycles):
    """Random samples, gates, settings, tap loads, LMS, holds, probes and resets."""
    drives = []
    gate = 0
    gate_left = 5
    settings = idle_drive()
    for cycle in range(cycles):
        drive = dict(settings)
        drive["rst_sync_n"] = 0 if cycle < 3 or rng.random() < 0.002 else 1
        drive["adc_data"] = rng.getrandbits(12)

        # gates of random length, some a single cycle
        gate_left -= 1
        if gate_left <= 0:
            gate ^= 1
            gate_left = rng.choice([1, 2, 3, rng.randint(4, 40), rng.randint(40, 400)])
        drive["adc_servo_gate"] = gate

        # settings change at random, only the gate rise takes them
        if rng.random() < 0.05:
            settings.update(
                cfg_gain=rng.getrandbits(16), cfg_shift=rng.getrandbits(3),
                cfg_kp=rng.getrandbits(8), cfg_ki=rng.getrandbits(8),
                cfg_freq_init=rng.getrandbits(24), cfg_lms_shift=rng.getrandbits(2),
                cfg_lms_allowed=rng.getrandbits(1), cfg_probe_threshold=rng.getrandbits(6))
            drive.update(settings)
        drive["cfg_probe_arm"] = int(rng.random() < 0.01)
        drive["tap_load"] = int(rng.random() < 0.01)
        drive["tap_word"] = rng.getrandbits(128)
        drive["lms_enable"] = int(rng.random() < 0.7)
        drive["loop_hold"] = int(rng.random() < 0.1)
        drives.append(drive)
    return drives


def wedge_case(seed):
    """Two nominal wedges from the signal generator, LMS on after the preamble."""
    from sdm_model.wedge_writer import Wedge, render

    drives = [dict(idle_drive(), rst_sync_n=0) for _ in range(3)]
    for number in range(2):
        wedge = Wedge(track_id=0x5A5A5 + number, phase=0.3 * number, seed=seed + number)
        adc, gate = render(wedge)
        rise = gate.index(1)
        for cycle, (data, level) in enumerate(zip(adc, gate)):
            drive = nominal(idle_drive())
            drive["adc_data"] = data
            drive["adc_servo_gate"] = level
            if cycle == rise + 3:
                drive["tap_load"] = 1
                drive["tap_word"] = pack([128, 0, -40, 0, 10, 0, -4, 0, 2, 0, 0, 0], 10)
            drive["lms_enable"] = int(rise + 150 < cycle < rise + 250)
            drive["loop_hold"] = int(cycle > rise + 420)
            drive["cfg_probe_arm"] = int(cycle == 10)
            drive["cfg_probe_threshold"] = 20
            drives.append(drive)
        drives += [nominal(idle_drive()) for _ in range(80)]
    return drives


def latency_case():
    """Zero input with the gate high, then a step of 20 on both samples."""
    drives = [dict(idle_drive(), rst_sync_n=0) for _ in range(3)]
    for cycle in range(200):
        drive = idle_drive()
        drive.update(cfg_gain=0x7FFF, cfg_kp=-96 & 0xFF, cfg_ki=-32 & 0xFF, cfg_freq_init=0)
        drive["cfg_probe_arm"] = int(cycle == 5)
        drive["cfg_probe_threshold"] = 16
        drive["adc_servo_gate"] = int(cycle >= 20)
        drive["adc_data"] = (20 | (20 << 6)) if cycle >= 100 else 0
        drives.append(drive)
    return drives


def rule_checks():
    """Hand-worked cycles of the LMS and Mueller-Muller rules on the model."""
    failures = []

    # step the main tap down once when error and sample agree in sign on both lanes
    equalizer = Equalizer(10)
    equalizer.lms_allowed = 1
    equalizer.lms_valid = [1, 1]
    equalizer.error_sign = [0, 0]
    equalizer.data_sign = 0
    drive = dict(idle_drive(), lms_enable=1, gate_rise=0, gain_out0=0, gain_out1=0,
                 gain_valid0=0, gain_valid1=0)
    equalizer.clock(drive)
    print(f"front_end: LMS step of tap 0 from 128 with agreeing signs gives {equalizer.tap[0]}")
    if equalizer.tap[0] != 127:
        failures.append("LMS sign")

    # hold tap 0 when the two lanes disagree
    equalizer.lms_valid = [1, 1]
    equalizer.error_sign = [0, 1]
    equalizer.data_sign = 0
    equalizer.clock(drive)
    print(f"front_end: LMS step of tap 0 from 127 with disagreeing lanes gives {equalizer.tap[0]}")
    if equalizer.tap[0] != 127:
        failures.append("LMS lane sum")

    # drop a symbol sliced to 0 from the update
    equalizer.valid7 = [1, 1]
    equalizer.decision = [0, -1]
    equalizer.clock(dict(drive, lms_enable=0))
    print(f"front_end: lms_valid after decisions 0 and -1 is {equalizer.lms_valid}")
    if equalizer.lms_valid != [0, 1]:
        failures.append("LMS zero decision")

    # previous symbol 40, then -20 and 0: (40 * -1 - -20 * 1) + (-20 * 1 - 0 * -1) = -40
    loop = TimingLoop()
    loop.last_symbol = 40
    drive = dict(idle_drive(), gate_rise=0, gate_q=1, eq_out0=-20 & 0xFF, eq_out1=0,
                 eq_valid0=1, eq_valid1=1)
    loop.clock(drive)
    print(f"front_end: Mueller-Muller error for 40, -20, 0 is {loop.mm_error}")
    if loop.mm_error != -40:
        failures.append("Mueller-Muller sign decision")

    # start a wedge from the previous symbol (0, +1)
    loop.clock(dict(drive, gate_rise=1))
    loop.clock(dict(drive, eq_out0=-20 & 0xFF, eq_valid1=0))
    print(f"front_end: first symbol -20 of a wedge gives {loop.mm_error}")
    if loop.mm_error != 20:
        failures.append("first previous symbol")
    return failures


def run_case(name, drives, taps):
    print(f"front_end: case {name}, EQ_TAPS {taps}, {len(drives)} cycles", flush=True)
    model = FrontEnd(taps)
    expected = [model.step(drive) for drive in drives]

    folder = BUILD / f"{name}_{taps}"
    folder.mkdir(parents=True, exist_ok=True)
    stimulus_path = folder / "stimulus.hex"
    expected_path = folder / "expected.hex"
    stimulus_path.write_text("".join(f"{pack_fields(STIMULUS_FIELDS, d):064x}\n" for d in drives))
    expected_path.write_text("".join(f"{pack_fields(OBSERVED_FIELDS, e):080x}\n" for e in expected))
    internal_path = folder / "internal.hex"
    internal_path.write_text("".join(f"{pack_fields(INTERNAL_FIELDS, e):0128x}\n" for e in expected))

    # compile for this tap count and run
    binary = folder / "front_end_tb.vvp"
    sources = [str(ROOT / "rtl" / name) for name in RTL] + [str(path) for path in BENCH]
    subprocess.run(["iverilog", "-g2005", "-o", str(binary), f"-Pfront_end_tb.EQ_TAPS={taps}"] + sources,
                   check=True)
    result = subprocess.run(["vvp", "-n", str(binary), f"+stimulus={stimulus_path}",
                             f"+expected={expected_path}", f"+internal={internal_path}", f"+cycles={len(drives)}"],
                            capture_output=True, text=True, timeout=300)
    passed = False
    for line in result.stdout.splitlines():
        if line.startswith("MISMATCH"):
            kind, cycle, observed, wanted = line.split()
            fields = INTERNAL_FIELDS if kind.endswith("REGISTERS") else OBSERVED_FIELDS
            if "x" in observed.lower() or "z" in observed.lower():
                print(f"  cycle {cycle}: unknown bits {observed}")
                continue
            got = unpack_fields(fields, int(observed, 16))
            want = unpack_fields(fields, int(wanted, 16))
            names = [n for n, _ in fields if got[n] != want[n]]
            detail = ", ".join(f"{n} rtl {got[n]:#x} model {want[n]:#x}" for n in names[:4])
            print(f"  cycle {cycle}: {detail}")
        else:
            print(f"  {line}")
        passed = passed or line.startswith("PASS")
    if result.returncode != 0 or not passed:
        print(f"  {name} EQ_TAPS {taps}: FAIL")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    failures = []

    # model figures that the specification fixes
    latency = latency_case()
    model = FrontEnd(10)
    for drive in latency:
        model.step(drive)
    count, done = model.adc.probe_count, model.adc.probe_done
    print(f"front_end: model loop latency {count} cycles, done {done}")
    if (count, done) != (12, 1):
        failures.append("model latency")
    failures += rule_checks()

    cases = [("random", random_case(rng, 4000), taps) for taps in (8, 10, 12)]
    cases += [("wedge", wedge_case(args.seed), taps) for taps in (10, 12)]
    cases += [("latency", latency, 10)]
    for name, drives, taps in cases:
        if not run_case(name, drives, taps):
            failures.append(f"{name} EQ_TAPS {taps}")

    if failures:
        print("front_end: FAIL (" + ", ".join(failures) + ")")
        sys.exit(1)
    print("front_end: PASS")


if __name__ == "__main__":
    main()
