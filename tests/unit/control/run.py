#!/usr/bin/env python3
"""Control unit test"""

import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from sdm_model.control import (Control, OKAY, SLVERR, window_of, is_register,  # noqa: E402
                               READ_LATENCY_REGISTER, READ_LATENCY_SRAM,
                               WRITE_LATENCY_REGISTER, WRITE_LATENCY_SRAM)

BUILD = ROOT / "build" / "u_ctrl" / "control_unit"
SOURCES = ["tests/unit/control/control_tb.v", "rtl/clock_gate.v", "rtl/clock_control.v",
           "rtl/axi_lite_slave.v", "rtl/register_file.v", "rtl/memory_bridge.v",
           "rtl/hsiao_encoder.v", "rtl/rro_memory.v", "rtl/tap_memory.v", "rtl/log_memory.v",
           "sim/models/ICGx2_ASAP7_75t_L.v", "sim/models/fakeram_256x64.v",
           "sim/models/fakeram7_2048x39.v"]
DP_NAMES = {1: "rro", 2: "tap", 3: "log"}


def needs_sram(address, write):
    window = window_of(address)
    if window == "rro":
        return True
    if window == "tap":
        return ((address >> 2) & 3) == (3 if write else 0)
    if window == "log":
        return not write and ((address >> 2) & 1) == 0
    return False


def dp_macro(target, address):
    """Macro a datapath request uses, as (wrapper, half)."""
    return DP_NAMES[target], ((address >> 8) & 1) if target == 3 else 0


def axi_macro(address):
    window = window_of(address)
    if window == "log":
        return "log", (address >> 11) & 1
    return window, 0


class Bench:
    """Commands for the testbench, with the lines it must print."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.model = Control()
        self.commands = []
        self.expected = []
        self.dp_reads = []
        self.status_values(0)

    def command(self, op, addr=0, data=0, strb=0, style=0, wdelay=0, dp=(0, 0, 0, 0)):
        target, start, length, dp_addr = dp
        self.commands.append(f"{op} {addr:x} {data:x} {strb:x} {style} {wdelay} {target} {start} {length} {dp_addr:x}")

    def style(self):
        return self.random.randrange(3)

    def grant(self, request, dp, address):
        """Core cycle, counted from the handshake, in which the bridge is granted."""
        target, start, length, dp_addr = dp
        grant = request
        if target and dp_macro(target, dp_addr) == axi_macro(address):
            first = start - 1
            last = first + length - 1
            while first <= grant <= last:
                grant += 1
        return grant

    def dp_effects(self, dp, address, grant, write_word=None, old_word=None):
        """Datapath reads and log writes of a conflict, in SRAM order around the AXI access."""
        target, start, length, dp_addr = dp
        if not target:
            return
        first = start - 1
        for cycle in range(first, first + length):
            if target == 3:
                continue
            if target == 1:
                word = self.model.rro[dp_addr]
            else:
                word = self.model.tap[dp_addr]
            same = axi_macro(address) == dp_macro(target, dp_addr)
            if write_word is not None and same and cycle < grant:
                word = old_word if self.hit(target, dp_addr, address) else word
            self.dp_reads.append((DP_NAMES[target], word))

    @staticmethod
    def hit(target, dp_addr, address):
        if target == 1:
            return window_of(address) == "rro" and ((address >> 2) & 0x7FF) == dp_addr
        return window_of(address) == "tap" and ((address >> 4) & 0xFF) == dp_addr

    @staticmethod
    def response_edge(done):
        return done // 2 * 2 + 2

    def log_writes_before(self, dp, address, grant):
        """Apply the datapath log writes that reach the SRAM before the AXI read."""
        target, start, length, dp_addr = dp
        if target != 3:
            return
        self.log_data = self.log_data if hasattr(self, "log_data") else 0
        first = start - 1
        if first <= grant:
            self.model.log[dp_addr] = self.dp_log_value

    def read(self, address, dp=(0, 0, 0, 0), style=None, data_override=None):
        style = self.style() if style is None else style
        if dp[0] == 3:
            self.dp_log_value = self.random.getrandbits(64)
        latency = READ_LATENCY_REGISTER
        if needs_sram(address, False) and not is_register(address):
            grant = self.grant(1, dp, address)
            latency = self.response_edge(grant + 3)
            if dp[0] == 3:
                self.log_writes_before(dp, address, grant)
            self.dp_effects(dp, address, grant)
        elif dp[0]:
            self.dp_effects(dp, address, 1 << 30)
        data, resp = self.model.read(address)
        if dp[0] == 3 and not (needs_sram(address, False) and not is_register(address)):
            self.model.log[dp[3]] = self.dp_log_value
        elif dp[0] == 3 and self.random is not None:
            self.model.log[dp[3]] = self.dp_log_value
        value = (self.dp_log_value << 64) if dp[0] == 3 else 0
        self.command(0, address, value, 0, style, 0, dp)
        self.expected.append(f"READ {address:04x} {data:08x} {resp} {latency}")

    def write(self, address, data, strobe=0xF, dp=(0, 0, 0, 0), style=None, wdelay=None):
        style = self.style() if style is None else style
        wdelay = self.random.randrange(3) if wdelay is None else wdelay
        sram = needs_sram(address, True) and not is_register(address)
        error = (not is_register(address) and window_of(address) is None) or window_of(address) == "log" or \
            (window_of(address) == "rro" and strobe != 0xF)
        if sram and not error:
            grant = self.grant(3, dp, address)
            latency = self.response_edge(grant + 1)
            if window_of(address) == "rro":
                index = (address >> 2) & 0x7FF
                old = self.model.rro[index]
            else:
                index = (address >> 4) & 0xFF
                old = self.model.tap[index]
            resp = self.model.write(address, data, strobe)
            new = self.model.rro[index] if window_of(address) == "rro" else self.model.tap[index]
            self.dp_effects(dp, address, grant, new, old)
        else:
            latency = WRITE_LATENCY_REGISTER
            resp = self.model.write(address, data, strobe)
            self.dp_effects(dp, address, 1 << 30)
        if resp == SLVERR:
            latency = WRITE_LATENCY_REGISTER
        self.command(1, address, data, strobe, style, wdelay, dp)
        self.expected.append(f"WRITE {address:04x} {resp} {latency}")
        for event in self.model.events:
            self.expected.append("PULSE probe" if event == "LOOP_PROBE" else
                                 "PULSE clear" if event == "RRO_CORRECTED" else None)
        self.expected = [line for line in self.expected if line]
        self.model.events = []

    def both(self, read_address, write_address, data):
        style = 0
        data_read, resp = self.model.read(read_address)
        latency = READ_LATENCY_SRAM if needs_sram(read_address, False) and not is_register(read_address) else 0
        self.command(2, read_address, (write_address << 32) | data, 0xF, style)
        self.expected.append(f"READ {read_address:04x} {data_read:08x} {resp} {latency}")
        sram = needs_sram(write_address, True) and not is_register(write_address)
        resp = self.model.write(write_address, data, 0xF)
        latency = WRITE_LATENCY_SRAM if sram and resp == OKAY else WRITE_LATENCY_REGISTER
        self.expected.append(f"WRITE {write_address:04x} {resp} {latency}")
        self.model.events = []

    def status(self, value):
        self.command(4, value)
        self.status_values(value)

    def status_values(self, value):
        self.model.status.update({
            "status_wedge_active": value & 1, "status_wedge_known": (value >> 1) & 1,
            "status_fifo_entries": (value >> 2) & 3, "rro_corrected_count": value,
            "rro_uncorrectable_count": ~value & 0xFFFF,
            "result_dropped_count": ((value & 0xFF) << 8) | (value >> 8),
            "probe_count": value & 0xFF, "probe_done": value >> 15,
        })


def scenario(bench):
    rand = bench.random

    print("  registers after reset", flush=True)
    for index in range(18):
        bench.read(4 * index)

    print("  register writes with strobes", flush=True)
    for _ in range(60):
        index = rand.choice([1, 2, 3, 4, 5, 6, 7, 9, 10, 11])
        bench.write(4 * index, rand.getrandbits(32), rand.randrange(16))
        bench.read(4 * index)
    bench.status(0xA5C3)
    for index in (8, 12, 13, 14, 15, 16):
        bench.read(4 * index)
    bench.write(0x34, 0, 0)
    bench.write(0x40, 0x2A, 0x1)
    bench.read(0x40)

    print("  wedge number pending and taken", flush=True)
    bench.write(0x20, 0x1C5, 0x3)
    bench.read(0x20)
    bench.command(8)
    bench.model.wedge_taken()
    bench.read(0x20)

    print("  errors", flush=True)
    for address in (0x44, 0x7C, 0x800, 0xFFC, 0x5000, 0x8000, 0xFFFC):
        bench.read(address)
        bench.write(address, rand.getrandbits(32))
    bench.write(0x4000, 0x1234)
    bench.write(0x2004, 0x1234, 0x7)
    bench.write(0x0, 0xFFFFFFFF)
    bench.write(0x30, 0xFFFFFFFF)
    bench.read(0x0)

    print("  tap window", flush=True)
    words = rand.sample(range(256), 6)
    for word in words:
        parts = [0, 1, 2]
        rand.shuffle(parts)
        for part in parts + [3]:
            bench.write(0x1000 + 16 * word + 4 * part, rand.getrandbits(32), rand.choice([0xF, 0xF, rand.randrange(16)]))
    for word in words:
        for part in (0, 1, 2, 3):
            bench.read(0x1000 + 16 * word + 4 * part)
    bench.read(0x1000 + 16 * words[0] + 8)

    print("  RRO window and diagnostic mask", flush=True)
    rro_words = rand.sample(range(2048), 8)
    for index in rro_words:
        bench.write(0x2000 + 4 * index, rand.getrandbits(32))
    for index in rro_words:
        bench.read(0x2000 + 4 * index)
    for mask in (1 << 5, 1 << 36, (1 << 3) | (1 << 33), (1 << 0) | (1 << 31)):
        bench.write(0x28, mask & 0xFFFFFFFF)
        bench.write(0x2C, mask >> 32)
        index = rand.randrange(2048)
        bench.write(0x2000 + 4 * index, rand.getrandbits(32))
        bench.read(0x28)
        bench.read(0x2C)
        bench.read(0x2000 + 4 * index)
        bench.read(0x0, dp=(1, 4, 1, index))

    print("  log window", flush=True)
    log_wedges = rand.sample(range(512), 6)
    for wedge in log_wedges:
        value = rand.getrandbits(64)
        bench.command(3, wedge, value)
        bench.model.log[wedge] = value
    for wedge in log_wedges:
        bench.read(0x4000 + 8 * wedge)
        bench.read(0x4000 + 8 * wedge + 4)

    print("  datapath conflicts", flush=True)
    for start in range(1, 7):
        for length in (1, 2, 3):
            index = rand.choice(rro_words)
            bench.read(0x2000 + 4 * index, dp=(1, start, length, index))
            bench.write(0x2000 + 4 * index, rand.getrandbits(32), dp=(1, start, length, index))
            word = rand.choice(words)
            bench.read(0x1000 + 16 * word, dp=(2, start, length, word))
            bench.write(0x1000 + 16 * word + 12, rand.getrandbits(32), dp=(2, start, length, word))
            wedge = rand.choice(log_wedges)
            other = wedge ^ 0x100
            bench.read(0x4000 + 8 * wedge, dp=(3, start, length, wedge))
            bench.read(0x4000 + 8 * wedge, dp=(3, start, length, other))

    print("  read and write together", flush=True)
    bench.both(0x0008, 0x000C, 0x1357)
    bench.both(0x2000 + 4 * rro_words[0], 0x2000 + 4 * rro_words[1], 0xCAFEF00D)


def reset_scenario(bench):
    rand = bench.random
    print("  control reset during an RRO read", flush=True)
    index = rand.randrange(2048)
    bench.write(0x2000 + 4 * index, 0x600DF00D)
    bench.write(0x04, 0x3)
    bench.write(0x1000 + 4, 0x1111)
    for cycles, after in ((1, 0), (2, 1), (1, 2)):
        bench.command(5, 0x2000 + 4 * index, 0, 0, cycles, after, (1, 1, 20, index))
        for _ in range(20):
            bench.dp_reads.append(("rro", bench.model.rro[index]))
        bench.expected.append("CTRLRESET")
        bench.model.reset()
        bench.read(0x2000 + 4 * index, style=0)
        bench.read(0x04)
        bench.read(0x1000 + 4)

    print("  core reset", flush=True)
    bench.command(6, 0x2000 + 4 * index)
    data, resp = bench.model.read(0x0)
    bench.expected.append(f"READ 0000 {data:08x} {resp} 0")
    bench.expected.append("COREHELD")
    bench.read(0x2000 + 4 * index, style=0)
    for cycles in (1, 2, 4):
        data, resp = bench.model.read(0x2000 + 4 * index)
        bench.command(7, 0x2000 + 4 * index, 0, 0, cycles)
        bench.expected.append(f"READ {0x2000 + 4 * index:04x} {data:08x} {resp} {READ_LATENCY_SRAM}")
        bench.read(0x0, style=0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seed", nargs="?", type=int, default=1)
    parser.add_argument("--clock-control", default="rtl/clock_control.v", help="clock control source to test")
    parser.add_argument("--build", type=Path, default=BUILD)
    args = parser.parse_args()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    sources = [args.clock_control if source == "rtl/clock_control.v" else source for source in SOURCES]
    bench = Bench(args.seed)
    print(f"control unit test, seed {args.seed}", flush=True)
    scenario(bench)
    reset_scenario(bench)
    (build / "commands.txt").write_text("\n".join(bench.commands) + "\n")
    print(f"  {len(bench.commands)} commands written", flush=True)

    print("compiling with iverilog", flush=True)
    subprocess.run(["iverilog", "-g2005-sv", "-o", str(build / "sim"), *sources], cwd=ROOT, check=True)
    print("simulating", flush=True)
    run = subprocess.run(["vvp", "-n", str(build / "sim"), f"+commands={build / 'commands.txt'}"], cwd=ROOT,
                         capture_output=True, text=True, timeout=300)
    lines = run.stdout.splitlines()
    (build / "sim.log").write_text(run.stdout + run.stderr)

    failed = 0
    errors = [line for line in lines if line.startswith("ERROR")]
    for line in errors:
        print(f"  {line}")
    failed += len(errors)

    kinds = ("READ", "WRITE", "CTRLRESET", "COREHELD")
    seen = [line for line in lines if line.split()[0] in kinds]
    expected = [line for line in bench.expected if line.split()[0] in kinds]
    for number, (want, got) in enumerate(zip(expected, seen)):
        if want != got:
            failed += 1
            if failed < 20:
                print(f"  miss at response {number}: expected '{want}', got '{got}'")
    if len(seen) != len(expected):
        failed += 1
        print(f"  {len(seen)} responses seen, {len(expected)} expected")

    # core-side pulses, in order
    pulses = [" ".join(line.split()[:2]) for line in lines if line.startswith("PULSE")]
    expected_pulses = [line for line in bench.expected if line.startswith("PULSE")]
    if pulses != expected_pulses:
        failed += 1
        print(f"  pulses {pulses}, expected {expected_pulses}")

    reads = [line.split() for line in lines if line.startswith("DPREAD")]
    for number, (want, got) in enumerate(zip(bench.dp_reads, reads)):
        if want[0] != got[1] or want[1] != int(got[3], 16) if "x" not in got[3] else True:
            failed += 1
            if failed < 40:
                print(f"  miss at datapath read {number}: expected {want[0]} {want[1]:x}, got {got[1]} {got[3]}")
    if len(reads) != len(bench.dp_reads):
        failed += 1
        print(f"  {len(reads)} datapath reads seen, {len(bench.dp_reads)} expected")

    # control clock edges against the core clock and the SoC control clock
    clock = [line for line in lines if line.startswith("CLOCK")]
    if clock:
        print(f"  {clock[0]}")
    if not clock or int(clock[0].split()[1]) == 0 or int(clock[0].split()[4]) == 0:
        failed += 1
        print("  no control clock edges checked in one of the modes")

    if not any(line.startswith("DONE") for line in lines):
        failed += 1
        print("  simulation did not finish")

    checked = len(bench.expected) + len(bench.dp_reads) + 2
    print(f"{checked - min(failed, checked)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
