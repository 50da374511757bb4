"""Back-end unit test stimulus"""

import math

import numpy as np

PAIR_DELAY = 9
GATE_TAIL = 8
FULL_SCALE = 127

IDLE_INPUTS = {
    "rst_sync_n": 1, "gate_rise": 0, "gate_fall": 0,
    "cfg_lane_enable": 1, "cfg_rro_enable": 1, "cfg_log_enable": 1, "cfg_tap_store_enable": 1,
    "cfg_lms_allowed": 1, "cfg_head_zone": 0, "cfg_track_base": 0,
    "wedge_next_value": 0, "wedge_next_pending": 0,
    "pair_y0": 0, "pair_y1": 0, "pair_valid": 0, "pair_index": 0,
    "sync_found": 0, "sync_index": 0, "id_done": 0, "id_valid": 0, "track_id": 0,
    "taps_flat": 0, "tap_rdata": 0, "tap_rvalid": 0, "rro_rdata": 0, "rro_rvalid": 0,
    "wedge_ready": 1, "count_clear_corrected": 0, "count_clear_uncorrectable": 0,
    "count_clear_dropped": 0,
}


def wedge(**changes):
    """Wedge description with defaults for a nominal wedge."""
    spec = dict(
        gap=300, lane_enable=1, rro_enable=1, log_enable=1, tap_store_enable=1, lms_allowed=1,
        head_zone=0x25, track_base=0x1000, track_id=0x1002, sync=True, id_valid=True,
        sync_index=272, amplitudes=(60, 40, 50, 30), phases=(0.3, 1.2, -2.0, 2.8), noise=3.0,
        wedge_next=None, ready="high", reset_at=None, reset_length=2, pair_rate=0.97,
        gate_symbols=None, id_after_gate=False, accepted=True,
    )
    spec.update(changes)
    return spec


def symbol_value(index, spec, rng):
    """One equalized symbol: a 2T pattern in each burst, random levels elsewhere."""
    if spec["sync"]:
        offset = index - spec["sync_index"] - 104
        burst = offset // 128
        if offset >= 0 and burst < 4:
            amplitude = spec["amplitudes"][burst] * math.sqrt(2.0)
            value = amplitude * math.cos(math.pi / 2 * (offset % 128) + spec["phases"][burst])
            value += rng.normal(0.0, spec["noise"]) if spec["noise"] else 0.0
            return int(max(-128, min(FULL_SCALE, round(value))))
    return int(rng.choice([-64, -64, 0, 64, 64])) + int(rng.integers(-6, 7))


def schedule(wedges, seed):
    """Per-cycle inputs that do not depend on the design, and the firmware events."""
    rng = np.random.default_rng(seed)
    cycles = []

    # power-up reset with the counters cleared
    for _ in range(4):
        cycles.append(dict(IDLE_INPUTS, rst_sync_n=0, gate_rise=int(rng.integers(2)),
                           count_clear_corrected=1, count_clear_uncorrectable=1,
                           count_clear_dropped=1, pair_valid=int(rng.integers(2))))

    sync_found = 0
    sync_index = 0
    id_valid = 0
    track_id = 0
    taps = int(rng.integers(0, 1 << 60)) | (int(rng.integers(0, 1 << 60)) << 60)
    ready = "high"
    config = {}
    resets = []

    def idle_cycle():
        entry = dict(IDLE_INPUTS, sync_found=sync_found, sync_index=sync_index,
                     id_valid=id_valid, track_id=track_id, taps_flat=taps, **config)
        if ready == "high":
            entry["wedge_ready"] = 1
        elif ready == "toggle":
            entry["wedge_ready"] = len(cycles) & 1
        elif ready == "random":
            entry["wedge_ready"] = int(rng.random() < 0.4)
        else:
            entry["wedge_ready"] = 0
        for name in ("count_clear_corrected", "count_clear_uncorrectable", "count_clear_dropped"):
            entry[name] = int(rng.random() < 0.0005)
        return entry

    for spec in wedges:
        ready = spec["ready"]
        config = {
            "cfg_lane_enable": spec["lane_enable"], "cfg_rro_enable": spec["rro_enable"],
            "cfg_log_enable": spec["log_enable"], "cfg_tap_store_enable": spec["tap_store_enable"],
            "cfg_lms_allowed": spec["lms_allowed"], "cfg_head_zone": spec["head_zone"],
            "cfg_track_base": spec["track_base"],
        }

        # gate low, with an optional WEDGE_NEXT write
        for position in range(spec["gap"]):
            entry = idle_cycle()
            if spec["wedge_next"] is not None and position == spec["gap"] // 2:
                entry["firmware_wedge_next"] = spec["wedge_next"]
            cycles.append(entry)

        # gate rise
        rise = len(cycles)
        if spec["reset_at"] is not None:
            resets.append((rise + spec["reset_at"], spec["reset_length"]))
        cycles.append(dict(idle_cycle(), gate_rise=1))
        if spec["accepted"]:
            sync_found = 0
            sync_index = 0
            id_valid = int(rng.integers(2))
            track_id = int(rng.integers(0, 1 << 20))
            taps = int(rng.integers(0, 1 << 60)) | (int(rng.integers(0, 1 << 60)) << 60)

        # symbol pairs
        if spec["gate_symbols"] is not None:
            gate_symbols = spec["gate_symbols"]
        elif spec["sync"]:
            gate_symbols = spec["sync_index"] + 616 + GATE_TAIL + int(rng.integers(0, 12))
        else:
            gate_symbols = 700
        sync_seen_at = spec["sync_index"] + 20 if spec["sync"] else None
        id_done_at = spec["sync_index"] + 44 if spec["sync"] else 450
        index = 0
        id_sent = False
        fall_sent = False
        tail = 0
        while tail < GATE_TAIL + 4:
            entry = idle_cycle()
            if len(cycles) - rise >= PAIR_DELAY and index <= gate_symbols + 2 * GATE_TAIL:
                if rng.random() < spec["pair_rate"]:
                    entry.update(pair_valid=1, pair_index=index,
                                 pair_y0=symbol_value(index, spec, rng) & 0xFF,
                                 pair_y1=symbol_value(index + 1, spec, rng) & 0xFF)
                    index += 2
                else:
                    entry.update(pair_index=int(rng.integers(0, 4096)), pair_valid=0)
            if spec["accepted"] and sync_seen_at is not None and index >= sync_seen_at and not sync_found:
                sync_found = 1
                sync_index = spec["sync_index"]
                entry.update(sync_found=1, sync_index=sync_index)
            id_due = index >= id_done_at and (not spec["id_after_gate"] or fall_sent)
            if spec["accepted"] and not id_sent and id_due:
                id_sent = True
                id_valid = int(spec["id_valid"] and spec["sync"])
                track_id = spec["track_id"] if id_valid else 0
                entry.update(id_done=1, id_valid=id_valid, track_id=track_id)
            if not fall_sent and index >= gate_symbols - 2 * GATE_TAIL:
                fall_sent = True
                entry["gate_fall"] = 1
            if fall_sent:
                tail += 1
            cycles.append(entry)
            if len(cycles) - rise > 4000:
                raise RuntimeError("wedge never ended")

    # final drain with ready high
    ready = "high"
    for _ in range(400):
        cycles.append(idle_cycle())

    # mid-traffic resets
    for start, length in resets:
        for position in range(start, start + length):
            cycles[position]["rst_sync_n"] = 0
    return cycles
