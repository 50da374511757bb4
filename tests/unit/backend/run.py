#!/usr/bin/env python3
"""Back-end unit test"""

import math
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

from sdm_model import hsiao  # noqa: E402
from sdm_model.bursts import BurstCorrelator, Cordic, PesUnit  # noqa: E402
from sdm_model.sequencer import WedgeSequencer  # noqa: E402
from stimulus import schedule, wedge  # noqa: E402

BUILD = os.path.join(ROOT, "build", "u_back", "unit")
RTL = ["rtl/hsiao_encoder.v", "rtl/hsiao_decoder.v", "rtl/burst_correlator.v", "rtl/cordic.v",
       "rtl/pes_unit.v", "rtl/result_fifo.v", "rtl/wedge_sequencer.v"]

BACKEND_IN = [
    ("rst_sync_n", 1), ("gate_rise", 1), ("gate_fall", 1),
    ("cfg_lane_enable", 1), ("cfg_rro_enable", 1), ("cfg_log_enable", 1),
    ("cfg_tap_store_enable", 1), ("cfg_lms_allowed", 1), ("cfg_head_zone", 8),
    ("cfg_track_base", 20), ("wedge_next_value", 9), ("wedge_next_pending", 1),
    ("pair_y0", 8), ("pair_y1", 8), ("pair_valid", 1), ("pair_index", 12),
    ("sync_found", 1), ("sync_index", 12), ("id_done", 1), ("id_valid", 1), ("track_id", 20),
    ("taps_flat", 120), ("tap_rdata", 128), ("tap_rvalid", 1), ("rro_rdata", 39), ("rro_rvalid", 1),
    ("wedge_ready", 1), ("count_clear_corrected", 1), ("count_clear_uncorrectable", 1),
    ("count_clear_dropped", 1),
]

BACKEND_OUT = [
    ("wedge_next_taken", 1), ("dsp_active", 1), ("post_active", 1), ("tap_load", 1),
    ("tap_word", 128), ("lms_enable", 1), ("loop_hold", 1), ("cordic_start", 1),
    ("cordic_in_i", 24), ("cordic_in_q", 24), ("pes_start", 1), ("pes_amp_a", 12),
    ("pes_amp_b", 12), ("dp_tap_read", 1), ("dp_tap_write", 1), ("dp_tap_addr", 8),
    ("dp_tap_wdata", 128), ("dp_rro_read", 1), ("dp_rro_addr", 11), ("dp_log_write", 1),
    ("dp_log_addr", 9), ("dp_log_wdata", 64), ("wedge_data", 96), ("wedge_valid", 1),
    ("wedge_active", 1), ("wedge_known", 1), ("fifo_level", 2), ("rro_corrected_count", 16),
    ("rro_uncorrectable_count", 16), ("result_dropped_count", 16),
    ("burst_i0", 24), ("burst_q0", 24), ("burst_i1", 24), ("burst_q1", 24),
    ("burst_i2", 24), ("burst_q2", 24), ("burst_i3", 24), ("burst_q3", 24),
    ("cordic_done", 1), ("cordic_amplitude", 12), ("cordic_phase", 12),
    ("pes_done", 1), ("pes_value", 16), ("pes_saturated", 1),
]

POST_IN = [
    ("rst_sync_n", 1), ("cordic_start", 1), ("cordic_in_i", 24), ("cordic_in_q", 24),
    ("pes_start", 1), ("pes_amp_a", 12), ("pes_amp_b", 12),
]

POST_OUT = [
    ("cordic_done", 1), ("cordic_amplitude", 12), ("cordic_phase", 12),
    ("pes_done", 1), ("pes_value", 16), ("pes_saturated", 1),
]

HSIAO_IN = [("data", 32), ("word", 39)]
HSIAO_OUT = [("check", 7), ("decoded", 32), ("corrected", 1), ("uncorrectable", 1)]

CORRELATOR_PORTS = ("rst_sync_n", "gate_rise", "pair_y0", "pair_y1", "pair_valid", "pair_index",
                    "sync_found", "sync_index")

RESULTS = {"passed": 0, "failed": 0}


def report(name, ok, detail=""):
    RESULTS["passed" if ok else "failed"] += 1
    print("%-44s %s%s" % (name, "pass" if ok else "FAIL", "  " + detail if detail else ""), flush=True)


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | (values[name] & ((1 << width) - 1))
    return word


def unpack(fields, word):
    values = {}
    for name, width in reversed(fields):
        values[name] = word & ((1 << width) - 1)
        word >>= width
    return values


def width(fields):
    return sum(w for _, w in fields)


class Backend:
    """Back-end models wired as in the lane, with the unit clock gates."""

    def __init__(self):
        self.sequencer = WedgeSequencer()
        self.correlators = [BurstCorrelator(k) for k in range(4)]
        self.cordic = Cordic()
        self.pes = PesUnit()

    def step(self, inputs):
        outputs = {}
        for k, correlator in enumerate(self.correlators):
            values = correlator.outputs(inputs)
            outputs["burst_i%d" % k] = values["burst_i"]
            outputs["burst_q%d" % k] = values["burst_q"]
        outputs.update(self.cordic.outputs(inputs))
        outputs.update(self.pes.outputs(inputs))
        sequencer_inputs = dict(inputs, **outputs)
        outputs.update(self.sequencer.outputs(sequencer_inputs))

        resetting = not inputs["rst_sync_n"]
        dsp_open = outputs["dsp_active"] or resetting
        post_open = outputs["post_active"] or resetting
        self.sequencer.clock(sequencer_inputs)
        if dsp_open:
            for correlator in self.correlators:
                correlator.clock({name: inputs[name] for name in CORRELATOR_PORTS})
        if post_open:
            post_inputs = dict(outputs, rst_sync_n=inputs["rst_sync_n"])
            self.cordic.clock(post_inputs)
            self.pes.clock(post_inputs)
        return outputs


def rro_image(rng):
    """RRO words with planted single and double errors."""
    image = {}
    plants = {}
    for address in range(2048):
        data = rng.getrandbits(32)
        if address % 7 == 3:
            data = (0x7F00 << 16) | 0x7F00
        word = hsiao.encode_word(data)
        choice = rng.choice((0, 1, 1, 2))
        if choice == 1:
            word ^= 1 << rng.randrange(39)
        elif choice == 2:
            first, second = rng.sample(range(39), 2)
            word ^= (1 << first) | (1 << second)
        image[address] = word
        plants[address] = choice
    return image, plants


def backend_wedges():
    return [
        wedge(wedge_next=5),
        wedge(track_id=0x1003, sync_index=273, phases=(2.9, -1.0, 0.1, 1.7)),
        wedge(track_id=0x1001, ready="toggle", amplitudes=(70, 0, 20, 10), noise=0.0, sync_index=301),
        wedge(track_id=0x1000, ready="random", amplitudes=(0, 0, 40, 40), noise=0.0),
        wedge(track_id=0x0FFF, ready="low", amplitudes=(127, 127, 127, 127), noise=0.0, sync_index=261),
        wedge(track_id=0x1004, ready="low", wedge_next=511),
        wedge(track_id=0x1002, ready="low", id_valid=False),
        wedge(track_id=0x1002, ready="low", sync=False),
        wedge(track_id=0x1002, ready="high", lane_enable=0, accepted=False),
        wedge(track_id=0x1003, rro_enable=0, log_enable=0, tap_store_enable=0, lms_allowed=0,
              head_zone=0x9F, pair_rate=0.8),
        wedge(gap=90, accepted=False),
        wedge(gap=400, track_id=0x1001, gate_symbols=300, id_after_gate=True),
        wedge(track_id=0x1001, gate_symbols=290),
        wedge(track_id=0x1002, reset_at=500, reset_length=3),
        wedge(track_id=0x1002),
        wedge(track_id=0x1002, wedge_next=100, track_base=0xFFFFE, sync_index=281),
        wedge(track_id=0x00001, track_base=0xFFFFE, reset_at=780, reset_length=1),
        wedge(track_id=0x00001, track_base=0xFFFFE, wedge_next=200),
        wedge(track_id=0x00001, track_base=0xFFFFE, reset_at=0, reset_length=1),
        wedge(track_id=0x1002, wedge_next=300, amplitudes=(127, 0, 127, 0), noise=0.0),
        wedge(track_id=0x1003, amplitudes=(0, 127, 5, 0), noise=0.0, phases=(0, 3.14159, 0, 0)),
    ]


EVENTS = ["result sent", "sync found", "ID valid", "RRO corrected", "RRO uncorrectable",
          "PES saturated", "RRO add saturated", "dropped before", "wedge number known",
          "tap load", "tap store", "log write", "RRO read", "adaptation", "loop hold",
          "drop counted", "FIFO full", "reset in a wedge"]


def count_events(events, inputs, outputs):
    result = outputs["wedge_data"]
    if outputs["wedge_valid"] and inputs["wedge_ready"]:
        events["result sent"] += 1
        for bit, name in ((89, "sync found"), (90, "ID valid"), (91, "RRO corrected"),
                          (92, "RRO uncorrectable"), (93, "PES saturated"), (94, "RRO add saturated"),
                          (95, "dropped before")):
            events[name] += (result >> bit) & 1
        events["wedge number known"] += int((result & 0x1FF) != 0)
    events["tap load"] += outputs["tap_load"]
    events["tap store"] += outputs["dp_tap_write"]
    events["log write"] += outputs["dp_log_write"]
    events["RRO read"] += outputs["dp_rro_read"]
    events["adaptation"] += outputs["lms_enable"]
    events["loop hold"] += outputs["loop_hold"]
    events["FIFO full"] += int(outputs["fifo_level"] == 2)
    events["drop counted"] = max(events["drop counted"], outputs["result_dropped_count"])
    events["reset in a wedge"] += int(outputs["wedge_active"] and not inputs["rst_sync_n"])


def build_backend():
    rng = random.Random(3)
    image, plants = rro_image(rng)
    taps = {address: rng.getrandbits(128) for address in range(256)}
    cycles = schedule(backend_wedges(), seed=5)
    backend = Backend()

    pending = 0
    pending_value = 0
    tap_queue = [None] * 3
    rro_queue = [None] * 3
    tap_rdata = 0
    rro_rdata = 0
    stimulus = []
    expected = []
    planted_seen = set()
    events = {name: 0 for name in EVENTS}
    for entry in cycles:
        if "firmware_wedge_next" in entry:
            pending = 1
            pending_value = entry["firmware_wedge_next"]

        # memory responses three cycles after the request
        tap_response = tap_queue.pop(0)
        rro_response = rro_queue.pop(0)
        if tap_response is not None:
            tap_rdata = taps[tap_response]
        if rro_response is not None:
            rro_rdata = image[rro_response]
            planted_seen.add(plants[rro_response])
        inputs = {name: entry[name] for name, _ in BACKEND_IN}
        inputs.update(wedge_next_pending=pending, wedge_next_value=pending_value,
                      tap_rdata=tap_rdata, tap_rvalid=int(tap_response is not None),
                      rro_rdata=rro_rdata, rro_rvalid=int(rro_response is not None))

        outputs = backend.step(inputs)
        stimulus.append(pack(BACKEND_IN, inputs))
        expected.append(pack(BACKEND_OUT, outputs))
        count_events(events, inputs, outputs)

        # firmware and memory react to the outputs
        if outputs["wedge_next_taken"]:
            pending = 0
        tap_queue.append(outputs["dp_tap_addr"] if outputs["dp_tap_read"] else None)
        rro_queue.append(outputs["dp_rro_addr"] if outputs["dp_rro_read"] else None)
        if outputs["dp_tap_write"]:
            taps[outputs["dp_tap_addr"]] = outputs["dp_tap_wdata"]
    return stimulus, expected, planted_seen, events


def build_post():
    rng = random.Random(9)
    corners = [(-(1 << 23), -(1 << 23)), ((1 << 23) - 1, (1 << 23) - 1), (-(1 << 23), (1 << 23) - 1),
               (0, 0), (0, -1), (-1, 0), (1, 0), (0, 5000), (-7000, 3), (7112, -7112)]
    amps = [(0, 0), (4095, 0), (0, 4095), (4095, 4095), (1, 0), (0, 1), (2048, 2047), (1, 4095)]
    cordic = Cordic()
    pes = PesUnit()
    stimulus = []
    expected = []
    cordic_runs = []
    pes_runs = []
    for cycle in range(6000):
        inputs = {"rst_sync_n": int(not (cycle < 3 or 2400 <= cycle < 2402)),
                  "cordic_start": 0, "cordic_in_i": rng.getrandbits(24), "cordic_in_q": rng.getrandbits(24),
                  "pes_start": 0, "pes_amp_a": rng.getrandbits(12), "pes_amp_b": rng.getrandbits(12)}
        cordic_out = cordic.outputs(inputs)
        pes_out = pes.outputs(inputs)

        # start back to back, after gaps, and now and then in mid-run
        if cordic_out["cordic_done"] or rng.random() < 0.01:
            inputs["cordic_start"] = 1
            if corners and rng.random() < 0.3:
                i_value, q_value = corners.pop()
            else:
                scale = 1 << rng.randrange(24)
                i_value = rng.randrange(-scale, scale)
                q_value = rng.randrange(-scale, scale)
            inputs["cordic_in_i"] = i_value & 0xFFFFFF
            inputs["cordic_in_q"] = q_value & 0xFFFFFF
            cordic_runs.append((i_value, q_value))
        if pes_out["pes_done"] or rng.random() < 0.01:
            inputs["pes_start"] = 1
            if amps and rng.random() < 0.3:
                inputs["pes_amp_a"], inputs["pes_amp_b"] = amps.pop()
            pes_runs.append((inputs["pes_amp_a"], inputs["pes_amp_b"]))

        outputs = dict(cordic_out, **pes_out)
        stimulus.append(pack(POST_IN, inputs))
        expected.append(pack(POST_OUT, outputs))
        cordic.clock(inputs)
        pes.clock(inputs)
    return stimulus, expected, len(cordic_runs), len(pes_runs)


def build_hsiao():
    rng = random.Random(11)
    stimulus = []
    expected = []
    data_words = [0, 0xFFFFFFFF, 0xAAAAAAAA, 0x55555555] + [rng.getrandbits(32) for _ in range(12)]
    words = []
    for data in data_words:
        clean = hsiao.encode_word(data)
        words.append((data, clean))
        for position in range(39):
            words.append((data, clean ^ (1 << position)))
    for _ in range(3000):
        data = rng.getrandbits(32)
        first, second = rng.sample(range(39), 2)
        words.append((data, hsiao.encode_word(data) ^ (1 << first) ^ (1 << second)))
    for _ in range(500):
        words.append((rng.getrandbits(32), rng.getrandbits(39)))
    for data, word in words:
        decoded, corrected, uncorrectable = hsiao.decode(word)
        stimulus.append(pack(HSIAO_IN, {"data": data, "word": word}))
        expected.append(pack(HSIAO_OUT, {"check": hsiao.encode(data), "decoded": decoded,
                                          "corrected": corrected, "uncorrectable": uncorrectable}))
    return stimulus, expected


def check_hsiao_model():
    rng = random.Random(1)

    # column table against its rule
    triples = [(a, b, c) for a in range(7) for b in range(a + 1, 7) for c in range(b + 1, 7)]
    rule = [t for t in triples if t not in ((0, 1, 2), (0, 3, 6), (3, 4, 5))]
    weights = sorted(bin(mask).count("1") for mask in hsiao.ROW_MASKS)
    report("hsiao model: column table", rule == hsiao.COLUMNS and weights[0] >= 13 and weights[-1] <= 14)

    # every single error on many words
    data_words = [0, 0xFFFFFFFF] + [rng.getrandbits(32) for _ in range(2000)]
    single_failures = 0
    for data in data_words:
        word = hsiao.encode_word(data)
        if hsiao.decode(word) != (data, 0, 0):
            single_failures += 1
        for position in range(39):
            if hsiao.decode(word ^ (1 << position)) != (data, 1, 0):
                single_failures += 1
    report("hsiao model: clean and single errors", single_failures == 0,
           "%d words x 39 positions" % len(data_words))

    # every pair of positions on a sample of words
    double_failures = 0
    double_count = 0
    for data in data_words[:60]:
        word = hsiao.encode_word(data)
        for first in range(39):
            for second in range(first + 1, 39):
                _, corrected, uncorrectable = hsiao.decode(word ^ (1 << first) ^ (1 << second))
                double_count += 1
                if corrected or not uncorrectable:
                    double_failures += 1
    report("hsiao model: double errors", double_failures == 0, "%d words" % double_count)


def check_post_model():
    rng = random.Random(2)
    worst_amplitude = 0.0
    worst_phase = 0.0
    tested = 0
    while tested < 3000:
        i_value = rng.randrange(-9000, 9000)
        q_value = rng.randrange(-9000, 9000)
        if math.hypot(i_value, q_value) < 1000:
            continue
        tested += 1
        cordic = Cordic()
        inputs = {"rst_sync_n": 1, "cordic_start": 1, "cordic_in_i": i_value, "cordic_in_q": q_value}
        cordic.clock(inputs)
        inputs["cordic_start"] = 0
        while not cordic.outputs(inputs)["cordic_done"]:
            cordic.clock(inputs)
        out = cordic.outputs(inputs)
        amplitude = min(4095.0, 1.646760 * math.hypot(i_value, q_value) / 4)
        phase = (math.atan2(q_value, i_value) / (2 * math.pi) * 4096) % 4096
        worst_amplitude = max(worst_amplitude, abs(out["cordic_amplitude"] - amplitude))
        error = (out["cordic_phase"] - phase + 2048) % 4096 - 2048
        worst_phase = max(worst_phase, abs(error))
    # the spec keeps no guard bits, so truncation costs a few LSB
    report("cordic model against floating point", worst_amplitude < 3.0 and worst_phase < 2.5,
           "amplitude %.2f, phase %.2f LSB" % (worst_amplitude, worst_phase))

    failures = 0
    for amp_a in list(range(0, 4096, 97)) + [4095]:
        for amp_b in list(range(0, 4096, 89)) + [4095]:
            pes = PesUnit()
            inputs = {"rst_sync_n": 1, "pes_start": 1, "pes_amp_a": amp_a, "pes_amp_b": amp_b}
            pes.clock(inputs)
            inputs["pes_start"] = 0
            for _ in range(17):
                pes.clock(inputs)
            out = pes.outputs(inputs)
            total = amp_a + amp_b
            if total == 0:
                want = 0
            else:
                want = abs(amp_a - amp_b) * 32768 // total
                want = -want if amp_a < amp_b else want
            saturated = want > 32767
            want = min(32767, want)
            if out["pes_value"] != want or out["pes_saturated"] != int(saturated):
                failures += 1
    report("pes model against exact division", failures == 0)


def write_hex(path, fields, rows):
    digits = (width(fields) + 3) // 4
    with open(path, "w") as handle:
        for row in rows:
            handle.write("%0*x\n" % (digits, row))


def simulate(name, in_fields, out_fields, stimulus, expected):
    """Run one testbench on its vectors and name every field that differs."""
    directory = os.path.join(BUILD, name)
    os.makedirs(directory, exist_ok=True)
    write_hex(os.path.join(directory, "stimulus.hex"), in_fields, stimulus)
    write_hex(os.path.join(directory, "expected.hex"), out_fields, expected)
    binary = os.path.join(directory, "tb.vvp")
    top = "%s_tb" % name
    command = ["iverilog", "-g2005", "-o", binary, "-s", top,
               "-P%s.IN_WIDTH=%d" % (top, width(in_fields)),
               "-P%s.OUT_WIDTH=%d" % (top, width(out_fields)),
               "-P%s.DEPTH=%d" % (top, len(stimulus))]
    command += [os.path.join(ROOT, path) for path in RTL]
    command.append(os.path.join(HERE, "%s_tb.v" % name))
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        report("%s testbench" % name, False, "compile failed")
        print(build.stdout + build.stderr)
        return
    run = subprocess.run(["vvp", "-n", binary], cwd=directory, capture_output=True, text=True, timeout=600)
    mismatches = [line.split() for line in run.stdout.splitlines() if line.startswith("MISMATCH")]
    finished = [line for line in run.stdout.splitlines() if line.startswith("CHECKED")]
    for _, cycle, observed, wanted in mismatches[:5]:
        if "x" in observed.lower() or "z" in observed.lower():
            print("  cycle %s: unknown bits in %s" % (cycle, observed))
            continue
        got = unpack(out_fields, int(observed, 16))
        want = unpack(out_fields, int(wanted, 16))
        diffs = ["%s rtl %x model %x" % (field, got[field], want[field])
                 for field, _ in out_fields if got[field] != want[field]]
        print("  cycle %s: %s" % (cycle, ", ".join(diffs)))
    ok = run.returncode == 0 and not mismatches and len(finished) == 1
    detail = finished[0] if finished else "no completion line"
    report("%s rtl against model" % name, ok, detail)


def main():
    print("back-end unit test, build in %s" % os.path.relpath(BUILD, ROOT), flush=True)
    check_hsiao_model()
    check_post_model()

    print("generating hsiao vectors", flush=True)
    stimulus, expected = build_hsiao()
    simulate("hsiao", HSIAO_IN, HSIAO_OUT, stimulus, expected)

    print("generating cordic and pes vectors", flush=True)
    stimulus, expected, cordic_runs, pes_runs = build_post()
    print("  %d cycles, %d conversions, %d divisions" % (len(stimulus), cordic_runs, pes_runs), flush=True)
    simulate("post", POST_IN, POST_OUT, stimulus, expected)

    print("generating back-end vectors", flush=True)
    stimulus, expected, planted, events = build_backend()
    print("  %d cycles" % len(stimulus), flush=True)
    for name in EVENTS:
        print("  %-20s %d" % (name, events[name]))
    missing = [name for name in EVENTS if events[name] == 0]
    report("back-end stimulus reaches every event", not missing and planted == {0, 1, 2},
           ", ".join(missing))
    simulate("backend", BACKEND_IN, BACKEND_OUT, stimulus, expected)

    print("%d passed, %d failed" % (RESULTS["passed"], RESULTS["failed"]))
    return 0 if RESULTS["failed"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
