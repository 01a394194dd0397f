#!/usr/bin/env python3
# Test vector generator

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import pc_model  # noqa: E402

GENERATOR = "tests/gen_cases.py"
FULL_RATE_GAP = 3
WINDOW_GAP = 80
PACKET_GAP = 80
FIFO_DEPTH = 16
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
FRANK = pc_model.FRANK
P4 = pc_model.P4


def to_bits(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit in {width} bits")
    return value & ((1 << width) - 1)


def pack_pair(real, imag):
    return to_bits(real, 12) | (to_bits(imag, 12) << 12)


def clamp(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def ramp_table(code, doppler=0.0):
    return pc_model.default_ramp(code, doppler)


def code_sequence(code):
    return list(pc_model.code_sequence(code))


def vector_beats(vector):
    for channel in vector.channels:
        for part in channel:
            to_bits(part, 18)
    words = pc_model.pack_beats(vector.channels)
    return [(1 if vector.last and beat == 3 else 0, word) for beat, word in enumerate(words)]


class Saturation:
    """Counts of values clipped at the B, A and OUT rounding points."""

    def __init__(self):
        self.lane = 0
        self.ramp = 0
        self.output = 0

    def add(self, trace):
        operand = trace["operand"]
        for p in range(4):
            for r in range(4):
                total = (0, 0)
                for group in range(4):
                    total = pc_model.complex_add(total, pc_model.rotate(operand[(group, p)], group * r))
                if pc_model.complex_rhe(total, 1) != trace["bins"][p + 4 * r]:
                    self.lane += 1
        for branch in range(16):
            product = pc_model.complex_multiply(trace["delayed"][branch], trace["ramp"][branch])
            if pc_model.complex_rhe(product, 11) != trace["branches"][branch]:
                self.ramp += 1
        for real, imag in trace["channels"]:
            for part in (real, imag):
                if part in (-(1 << 17), (1 << 17) - 1):
                    self.output += 1


class Case:
    """One stream of input beats, its events, and the model's output."""

    def __init__(self, name, seed, about):
        self.name = name
        self.about = about
        self.random = random.Random(seed)
        self.beats = []
        self.events = []
        self.dropped = set()
        self.resets = set()
        self.errors_meant = 0
        self.saturation = Saturation()

    # Add beats
    def sample(self, real, imag, gap=FULL_RATE_GAP, last=False):
        self.beats.append((gap, 0, 1 if last else 0, pack_pair(clamp(real), clamp(imag))))
        return len(self.beats) - 1

    def noise(self, amplitude):
        return (self.random.randint(-amplitude, amplitude), self.random.randint(-amplitude, amplitude))

    def window(self, count, amplitude=1000, gaps=(FULL_RATE_GAP, FULL_RATE_GAP), first_gap=None,
               last=True, echo=None):
        """Random samples, optionally with a code echo, TLAST on the last one."""
        first = len(self.beats)
        for index in range(count):
            gap = self.random.randint(*gaps)
            if index == 0 and first_gap is not None:
                gap = first_gap
            real, imag = self.noise(amplitude)
            if echo is not None:
                sequence, start, size = echo
                if 0 <= index - start < 256:
                    chip = size * sequence[index - start]
                    real += round(chip.real)
                    imag += round(chip.imag)
            self.sample(real, imag, gap, last and index == count - 1)
        return first, len(self.beats) - 1

    def packet(self, code, scale, table, gap=PACKET_GAP, entries=16, last_at=None, malformed=False):
        """A configuration packet, malformed when it is not 17 beats long."""
        header = (code & 1) | ((scale & 3) << 1)
        words = [header] + [pack_pair(real, imag) for real, imag in table]
        while len(words) < entries + 1:
            words.append(self.random.getrandbits(24))
        words = words[:entries + 1]
        if last_at is None:
            last_at = len(words) - 1
        first = len(self.beats)
        for index, word in enumerate(words):
            self.beats.append((gap if index == 0 else 0, 1, 1 if index == last_at else 0, word))
        if malformed:
            self.errors_meant += 1
        return first, len(self.beats) - 1

    # Add events
    def stall(self, beat, offset, length, window=False):
        self.events.append(f"stall {beat} {offset} {length}" + (" window" if window else ""))

    def reset(self, beat, offset=2, length=4, test_mode=False):
        self.events.append(f"reset {beat} {offset} {length}" + (" test" if test_mode else ""))
        self.resets.add(beat)

    def drop(self, beat):
        self.events.append(f"drop {beat}")
        self.dropped.add(beat)

    def load(self, first, last):
        self.events.append(f"load {first} {last}")

    # Run the model, take its configuration errors, and write the files
    def build(self, folder):
        model = pc_model.PulseCompressor(lanes=4, keep_trace=True)
        outputs = []
        samples = 0
        errors = []
        for index, (gap, user, last, data) in enumerate(self.beats):
            if index in self.dropped:
                model.record_overflow()
            else:
                flagged = model.stat_cfg_error
                for vector in model.push(user, last, data, gap=gap):
                    outputs.extend(vector_beats(vector))
                    self.saturation.add(model.trace)
                if not user:
                    samples += 1
                if model.stat_cfg_error and not flagged:
                    errors.append(index)
            if index in self.resets:
                model.reset()
        if len(outputs) != 4 * samples:
            raise RuntimeError(f"{self.name}: {samples} samples gave {len(outputs) // 4} vectors")
        if len(errors) != self.errors_meant:
            raise RuntimeError(f"{self.name}: the model flags {len(errors)} packets, the case means {self.errors_meant}")
        self.events.extend(f"cfg_error {index}" for index in errors)
        stamp = f"# generated by {GENERATOR} from model/pc_model.py: {self.about}"
        with open(folder / f"{self.name}_in.txt", "w") as file:
            file.write(stamp + "\n# GAP TUSER TLAST DATA\n")
            for gap, user, last, data in self.beats:
                file.write(f"{gap} {user} {last} {data:06x}\n")
        with open(folder / f"{self.name}_out.txt", "w") as file:
            file.write(stamp + "\n# LAST DATA\n")
            for last, word in outputs:
                file.write(f"{last} {word:036x}\n")
        with open(folder / f"{self.name}_events.txt", "w") as file:
            file.write(stamp + "\n")
            for line in self.events:
                file.write(line + "\n")
        cycles = sum(gap + 1 for gap, _, _, _ in self.beats)
        print(f"{self.name}: {len(self.beats)} input beats, {len(outputs)} output beats, "
              f"about {cycles} input cycles, saturated B {self.saturation.lane}, "
              f"A {self.saturation.ramp}, OUT {self.saturation.output}")


# Sustained full rate with a stalled window
def case_workload():
    case = Case("workload", 11, "full rate, then a stalled window of 48 cycles")
    first, last = case.window(320, amplitude=900, first_gap=4, echo=(code_sequence(FRANK), 24, 700))
    case.load(first + 40, first + 270)
    case.stall(first + 280, 1, 48, window=True)
    return case


# Random input spacing for the random ready patterns
def case_backpressure():
    case = Case("backpressure", 21, "spacing 5 to 13 cycles for random TREADY")
    case.window(36, gaps=(4, 12), first_gap=4)
    case.window(36, gaps=(4, 12), first_gap=WINDOW_GAP)
    case.packet(P4, 3, ramp_table(P4, 0.2), gap=WINDOW_GAP)
    case.window(36, gaps=(4, 12), first_gap=PACKET_GAP)
    case.window(36, gaps=(4, 12), first_gap=WINDOW_GAP)
    return case


# A detector that waits for TVALID before raising TREADY
def case_wait_valid():
    case = Case("wait_valid", 31, "spacing 5 to 9 cycles and a full-rate burst")
    case.window(36, gaps=(4, 8), first_gap=4)
    case.window(16, first_gap=WINDOW_GAP)
    case.window(30, gaps=(4, 8), first_gap=WINDOW_GAP)
    return case


# Every input spacing from 4 to 7 cycles, with a P4 window deep enough to use every tap
def case_gaps():
    case = Case("gaps", 41, "random spacing 4 to 7 cycles, and runs at each spacing")
    case.packet(P4, 3, ramp_table(P4), gap=4)
    case.window(272, gaps=(3, 6), first_gap=PACKET_GAP)
    case.packet(FRANK, 1, ramp_table(FRANK, 0.15), gap=WINDOW_GAP)
    for spacing in range(4, 8):
        case.window(14, gaps=(spacing - 1, spacing - 1), first_gap=PACKET_GAP if spacing == 4 else None,
                    last=spacing == 7)
    case.packet(P4, 2, ramp_table(P4, -0.3), gap=WINDOW_GAP)
    case.window(60, amplitude=700, gaps=(3, 6), first_gap=PACKET_GAP)
    return case


# Code types, ramps, scales, and malformed packets
def case_config():
    case = Case("config", 51, "both codes, Doppler ramps, every scale, malformed and overlapping packets")
    spacing = (3, 5)

    # Commit in mid-window, with no TLAST before it
    case.window(24, gaps=spacing, first_gap=4, last=False)
    case.packet(P4, 1, ramp_table(P4), gap=0)
    case.window(24, gaps=spacing, first_gap=PACKET_GAP)
    case.packet(FRANK, 2, ramp_table(FRANK, 0.3), gap=WINDOW_GAP)
    case.window(24, amplitude=400, gaps=spacing, first_gap=PACKET_GAP)
    case.packet(P4, 3, ramp_table(P4, -0.4), gap=WINDOW_GAP)
    case.window(24, amplitude=150, gaps=spacing, first_gap=PACKET_GAP)

    # Short packet, then a reset once the window has left
    case.packet(FRANK, 0, ramp_table(FRANK), gap=WINDOW_GAP, entries=9, malformed=True)
    _, end = case.window(24, amplitude=150, gaps=spacing, first_gap=PACKET_GAP)
    case.reset(end, offset=60)

    # Long packet of 19 beats
    case.packet(P4, 2, ramp_table(P4, 0.1), gap=0, entries=18, malformed=True)
    _, end = case.window(24, gaps=spacing, first_gap=PACKET_GAP)
    case.reset(end, offset=60)

    # Packet cut short by a sample
    case.packet(P4, 1, ramp_table(P4), gap=0, entries=7, last_at=-1, malformed=True)
    _, end = case.window(24, gaps=spacing, first_gap=0)
    case.reset(end, offset=60)

    # Second packet while the first waits for its commit, held back by a stalled result port
    case.window(16, gaps=spacing, first_gap=4, last=False)
    header, _ = case.packet(FRANK, 1, ramp_table(FRANK, 0.2), gap=0)
    case.stall(header, 1, 24)
    case.packet(P4, 2, ramp_table(P4, -0.2), gap=0, malformed=True)
    case.window(24, amplitude=600, gaps=spacing, first_gap=PACKET_GAP)

    # A good packet still commits after a dropped one
    case.packet(P4, 0, ramp_table(P4), gap=WINDOW_GAP)
    case.window(16, gaps=spacing, first_gap=PACKET_GAP)
    return case


# Back-to-back windows, 48 stall cycles each, at the idle gap
def case_windows():
    case = Case("windows", 61, "four windows at full rate with 48 stall cycles each and an 80-cycle gap")
    case.packet(FRANK, 3, ramp_table(FRANK, -0.1), gap=4)
    for number in range(4):
        first, last = case.window(64, first_gap=PACKET_GAP if number == 0 else WINDOW_GAP)
        if number == 1:
            case.stall(first + 24, 1, 24)
            case.stall(last - 6, 1, 24)
        elif number == 3:
            case.stall(first + 8, 1, 48)
        else:
            case.stall(last - 12, 1, 48)
    return case


# Beyond the stall budget: one sample meets a full FIFO
def case_overflow():
    case = Case("overflow", 71, "a 65-cycle stall at full rate drops one sample")
    first, _ = case.window(44, first_gap=4)
    trigger = first + 20
    case.stall(trigger, 1, 65)
    case.drop(trigger + FIFO_DEPTH + 1)
    case.window(24, first_gap=WINDOW_GAP)
    return case


# Full-scale inputs and extreme table entries
def case_fullscale():
    case = Case("fullscale", 81, "full-scale inputs, extreme ramp entries, saturation at each rounding point")
    corners = [(SAMPLE_MIN, SAMPLE_MIN), (SAMPLE_MAX, SAMPLE_MAX), (SAMPLE_MIN, SAMPLE_MAX), (SAMPLE_MAX, SAMPLE_MIN)]

    # Constant corner: bin 0 reaches (-32768, -32768), and branch 15 multiplies it by (-2048, -2048)
    table = [corners[case.random.randrange(4)] for _ in range(16)]
    table[15] = (SAMPLE_MIN, SAMPLE_MIN)
    case.packet(FRANK, 3, table, gap=4)
    for index in range(272):
        case.sample(SAMPLE_MIN, SAMPLE_MIN, PACKET_GAP if index == 0 else FULL_RATE_GAP, index == 271)

    # Frank echo with corner samples: aligned bins pass 32767, and the peak saturates at s = 2
    case.packet(FRANK, 2, ramp_table(FRANK), gap=WINDOW_GAP)
    sequence = code_sequence(FRANK)
    for index in range(264):
        chip = 2896.0 * sequence[index % 256] * cmath.exp(0.25j * math.pi)
        case.sample(round(chip.real), round(chip.imag), PACKET_GAP if index == 0 else FULL_RATE_GAP, index == 263)

    # Random corners and extreme tables at every scale
    for scale in range(4):
        table = [corners[case.random.randrange(4)] for _ in range(16)]
        case.packet(case.random.randrange(2), scale, table, gap=WINDOW_GAP)
        for index in range(20):
            real, imag = corners[case.random.randrange(4)]
            case.sample(real, imag, PACKET_GAP if index == 0 else FULL_RATE_GAP, index == 19)
    return case


# Reset in mid-traffic, and a beat in the first ready cycle after it
def case_reset():
    case = Case("reset", 91, "resets of 4 cycles in mid-traffic, during a stall and in test mode")
    case.packet(P4, 2, ramp_table(P4, 0.25), gap=4)
    case.packet(FRANK, 0, ramp_table(FRANK), gap=PACKET_GAP, entries=5, malformed=True)
    first, _ = case.window(40, amplitude=500, first_gap=PACKET_GAP, last=False)
    case.reset(first + 30, offset=2)
    first, _ = case.window(40, first_gap=0, last=False)
    case.stall(first + 10, 1, 20)
    case.reset(first + 13, offset=2)
    first, _ = case.window(40, first_gap=0, last=False)

    # Test mode bypasses the synchronizer, so the next beat is taken in the first cycle after the release
    case.reset(first + 20, offset=2, test_mode=True)
    case.window(24, first_gap=0)
    return case


CASES = [case_workload, case_backpressure, case_wait_valid, case_gaps, case_config, case_windows,
         case_overflow, case_fullscale, case_reset]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's vector files from the reference model.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="folder for the vector files")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for make in CASES:
        case = make()
        if arguments.names and case.name not in arguments.names:
            continue
        case.build(folder)
        if case.name == "fullscale":
            counts = vars(case.saturation)
            if min(counts.values()) == 0:
                raise SystemExit(f"fullscale: some rounding point never saturates: {counts}")


if __name__ == "__main__":
    main()
