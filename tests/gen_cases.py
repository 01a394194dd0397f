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
FIFO_DEPTH = 16
BEATS = 4
STALL_BUDGET = 48
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
FRANK = pc_model.FRANK
P4 = pc_model.P4


class Block:
    """Slot, latency and idle gap of one build, and the folder of its vectors."""

    def __init__(self, lanes, latency, idle_gap, folder, label):
        self.lanes = lanes
        self.slot = pc_model.GROUP // lanes
        self.full_rate_gap = self.slot - 1
        self.latency = latency
        self.window_gap = idle_gap
        self.packet_gap = idle_gap
        self.folder = folder
        self.label = label


# Four lanes keep the specification's gap of 80 cycles, which holds at any latency up to the limit of 28.
FOUR_LANES = Block(4, 22, 80, "", "")

# Two lanes: the last beat of a window leaves at most L + 3 + 48 cycles after its TLAST sample, and the next beat
# may arrive in that same cycle, so the gap is L + 3 + 48 - 1 at the RTL's latency.
TWO_LANE_LATENCY = 26
TWO_LANES = Block(2, TWO_LANE_LATENCY, TWO_LANE_LATENCY + BEATS - 1 + STALL_BUDGET - 1, "lanes2", "two lanes")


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
    """Counts of values clipped at the B, A and OUT rounding points, and the B clamps that reach a branch."""

    def __init__(self):
        self.lane = 0
        self.ramp = 0
        self.output = 0
        self.taken = set()
        self.recent = []

    def add(self, trace):
        operand = trace["operand"]
        clamps = set()
        for p in range(4):
            for r in range(4):
                total = (0, 0)
                for group in range(4):
                    total = pc_model.complex_add(total, pc_model.rotate(operand[(group, p)], group * r))
                rounded = pc_model.complex_rhe(total, 1)
                if rounded != trace["bins"][p + 4 * r]:
                    self.lane += 1
                for part, value in enumerate(rounded):
                    if value != pc_model.sat(value, pc_model.STAGE_ONE_BITS):
                        clamps.add((p + 4 * r, part, 1 if value > 0 else -1))

        # Keep a clamp once the branch that selects its bin takes it, as many samples later as the branch's delay
        self.recent = [clamps] + self.recent[:pc_model.GROUP - 1]
        code = trace["code_type"]
        for branch in range(min(trace["history"], pc_model.GROUP - 1) + 1):
            selected = pc_model.bin_for_branch(code, branch)
            self.taken.update((code, *clamp) for clamp in self.recent[branch] if clamp[0] == selected)

        for branch in range(16):
            product = pc_model.complex_multiply(trace["delayed"][branch], trace["ramp"][branch])
            if pc_model.complex_rhe(product, 11) != trace["branches"][branch]:
                self.ramp += 1
        for real, imag in trace["channels"]:
            for part in (real, imag):
                if part in (-(1 << 17), (1 << 17) - 1):
                    self.output += 1


class Timing:
    """The testbench's prediction for a case with no reset and TREADY high outside its stalls.

    It follows the slot rule, the result port, the freeze and the FIFO cycle by cycle. A commit marker is taken to
    leave the FIFO in the first running cycle after every result beat ahead of it has left, which is no earlier than
    the block commits. The block commits no earlier than the first running cycle in which the last result beat ahead
    of the marker is ready, so a header up to that cycle meets the pending commit and is listed in blocked.
    """

    def __init__(self, block, beats, stalls):
        self.handshake = []
        self.dropped = set()
        self.visible = {}
        self.waits = {}
        self.idle = set()
        self.held = set()
        self.frozen = set()
        self.started = {}
        self.alone = set()
        self.blocked = {}
        self.commits = {}
        self.peak = 0
        self._run(block, beats, stalls)

    def _run(self, block, beats, stalls):
        delays = [block.latency - 1 + index for index in range(BEATS)]
        events = {beat: (number, offset, length) for number, (beat, offset, length, _, _) in enumerate(stalls)}
        queue = []
        slots = []
        runs_since_start = block.slot
        waiting = False
        last_transfer = -1000000
        stall = None
        packet_beats = 0
        ignored = False
        pending = False
        marker = None
        earliest = None
        index = 0
        due = beats[0][0]
        cycle = 0
        limit = 100 * (len(beats) + sum(beat[0] for beat in beats) + sum(stall[2] for stall in stalls))
        while index < len(beats) or slots or queue:
            if cycle > limit:
                raise RuntimeError("the timing model did not finish")
            running = not waiting
            if not running:
                self.frozen.add(cycle)

            # Commit a marker into an empty pipeline in a running cycle, or start a slot
            blocking = pending and earliest is None
            started = False
            if queue and queue[0][0] is None:
                if running and earliest is None and all(slot[1] >= delays[-1] for slot in slots):
                    earliest = cycle
                if running and not slots:
                    queue.pop(0)
                    self.commits[marker] = (earliest, cycle)
                    pending = False
                    earliest = None
            elif running and runs_since_start >= block.slot and queue and queue[0][1] <= cycle - 1:
                self.started[queue[0][0]] = cycle
                if not slots:
                    self.alone.add(queue[0][0])
                slots.append([queue.pop(0)[0], 0, 0, [None] * BEATS])
                runs_since_start = 0
                started = True

            # Mark the result beats whose delay has elapsed
            for slot in slots:
                for number in range(BEATS):
                    if slot[3][number] is None and slot[1] == delays[number]:
                        slot[3][number] = cycle

            # Offer the next result beat, or let it wait
            valid = False
            if slots:
                slot = slots[0]
                ready_from = slot[3][slot[2]]
                valid = ready_from is not None and cycle >= max(ready_from, last_transfer + 1)
            ready = stall is None or not stall[0] <= cycle <= stall[1]
            if valid:
                self.visible.setdefault((slot[0], slot[2]), cycle)
                if ready:
                    last_transfer = cycle
                    slot[2] += 1
                    if slot[2] == BEATS:
                        slots.pop(0)
                else:
                    self.waits[stall[2]] = self.waits.get(stall[2], 0) + 1
            waiting = valid and not ready

            # Take an input beat
            if index < len(beats) and cycle == due:
                _, user, last, _ = beats[index]
                self.handshake.append(cycle)
                entries = len(queue) + started
                samples = sum(1 for entry in queue if entry[0] is not None) + started
                if entries == 0 and not slots and not waiting:
                    self.idle.add(index)
                if user:
                    # Drop a packet whose header meets the commit, still pending in its first possible cycle
                    if packet_beats == 0:
                        ignored = pending or blocking
                        if blocking:
                            self.blocked[index] = marker
                    packet_beats += 1
                    if last:
                        if packet_beats == pc_model.CONFIG_BEATS and not ignored:
                            if (entries >= FIFO_DEPTH) != (samples >= FIFO_DEPTH):
                                raise RuntimeError(f"beat {index}: a second commit marker decides the drop")
                            if entries >= FIFO_DEPTH:
                                self.dropped.add(index)
                            else:
                                queue.append([None, cycle])
                                pending = True
                                marker = index
                        packet_beats = 0
                else:
                    packet_beats = 0
                    if (entries >= FIFO_DEPTH) != (samples >= FIFO_DEPTH):
                        raise RuntimeError(f"beat {index}: a commit marker decides the drop, which the testbench does not count")
                    if entries >= FIFO_DEPTH:
                        self.dropped.add(index)
                    else:
                        if any(entry[0] is None for entry in queue):
                            self.held.add(index)
                        queue.append([index, cycle])
                self.peak = max(self.peak, len(queue))
                if index in events:
                    number, offset, length = events[index]
                    stall = (cycle + offset, cycle + offset + length - 1, number)
                index += 1
                if index < len(beats):
                    due = cycle + beats[index][0] + 1

            # Count the running cycles
            if running:
                for slot in slots:
                    slot[1] += 1
                runs_since_start += 1
            cycle += 1


class Case:
    """One stream of input beats, its events, and the model's output."""

    def __init__(self, block, name, seed, about, ready_high=True):
        self.block = block
        self.name = name
        self.about = about
        self.ready_high = ready_high
        self.random = random.Random(seed)
        self.beats = []
        self.events = []
        self.stalls = []
        self.packets = []
        self.dropped = set()
        self.resets = set()
        self.idles = set()
        self.errors_meant = 0
        self.saturation = Saturation()

    # Add beats
    def sample(self, real, imag, gap=None, last=False):
        if gap is None:
            gap = self.block.full_rate_gap
        self.beats.append((gap, 0, 1 if last else 0, pack_pair(clamp(real), clamp(imag))))
        return len(self.beats) - 1

    def noise(self, amplitude):
        return (self.random.randint(-amplitude, amplitude), self.random.randint(-amplitude, amplitude))

    def window(self, count, amplitude=1000, gaps=None, first_gap=None, last=True, echo=None):
        """Random samples, optionally with a code echo, TLAST on the last one."""
        if gaps is None:
            gaps = (self.block.full_rate_gap, self.block.full_rate_gap)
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

    def packet(self, code, scale, table, gap=None, entries=16, last_at=None, malformed=False):
        """A configuration packet, malformed when it is not 17 beats long."""
        if gap is None:
            gap = self.block.packet_gap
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
        self.packets.append((first, len(self.beats) - 1))
        return first, len(self.beats) - 1

    # Add events
    def stall(self, beat, offset, length, window=False, exact=False):
        if any(stall[0] == beat for stall in self.stalls):
            raise ValueError(f"{self.name}: beat {beat} already starts a stall")
        self.events.append(f"stall {beat} {offset} {length}" + (" window" if window else ""))
        self.stalls.append((beat, offset, length, window, exact))

    def stall_on_vector(self, beat, length, window=False, index=0):
        """Hold TREADY low from the cycle in which result beat index of this sample's vector appears."""
        timing = Timing(self.block, self.beats, self.stalls)
        if beat in timing.dropped:
            raise ValueError(f"{self.name}: beat {beat} is dropped and has no vector")
        self.stall(beat, timing.visible[(beat, index)] - timing.handshake[beat], length, window, exact=True)

    def reset(self, beat, offset=2, length=4, test_mode=False):
        self.events.append(f"reset {beat} {offset} {length}" + (" test" if test_mode else ""))
        self.resets.add(beat)

    def drop(self, beat):
        self.events.append(f"drop {beat}")
        self.dropped.add(beat)

    def drop_on_full(self):
        """List every sample and commit marker that the timing gives a full FIFO."""
        for beat in sorted(Timing(self.block, self.beats, self.stalls).dropped - self.dropped):
            self.drop(beat)

    def idle(self, beat):
        self.events.append(f"idle {beat}")
        self.idles.add(beat)

    def load(self, first, last):
        self.events.append(f"load {first} {last}")

    def check_frozen(self, beat, offset, since):
        """Fail unless the pipeline is frozen offset cycles after this beat, timed from a reset before beat since."""
        stalls = [(stall[0] - since, *stall[1:]) for stall in self.stalls if stall[0] >= since]
        timing = Timing(self.block, self.beats[since:beat + 1], stalls)
        if timing.handshake[beat - since] + offset not in timing.frozen:
            raise RuntimeError(f"{self.name}: the pipeline runs {offset} cycles after beat {beat}")

    def check_commit_behind(self, held, packet_last):
        """Fail unless this sample starts alone after the packet's marker has queued behind it."""
        timing = Timing(self.block, self.beats, self.stalls)
        if held not in timing.alone or timing.started[held] <= timing.handshake[packet_last]:
            raise RuntimeError(f"{self.name}: beat {held} starts its slot before the commit marker of beat {packet_last} queues")

    def check_blocked(self, header):
        """Fail unless this header meets a pending commit, and expect the configuration error that drops its packet."""
        timing = Timing(self.block, self.beats, self.stalls)
        if header not in timing.blocked:
            raise RuntimeError(f"{self.name}: the header of beat {header} may find the commit done")
        self.errors_meant += 1

    # Check the timing of a case that the model can follow
    def check_timing(self):
        if self.resets or not self.ready_high:
            return None
        timing = Timing(self.block, self.beats, self.stalls)
        if timing.dropped != self.dropped:
            raise RuntimeError(f"{self.name}: the FIFO drops {sorted(timing.dropped)}, the case lists {sorted(self.dropped)}")
        if timing.held:
            raise RuntimeError(f"{self.name}: samples {sorted(timing.held)} arrive before the commit ahead of them")
        if self.idles - timing.idle:
            raise RuntimeError(f"{self.name}: beats {sorted(self.idles - timing.idle)} end an idle gap with the block busy")
        for number, (beat, _, length, _, exact) in enumerate(self.stalls):
            if exact and timing.waits.get(number, 0) != length:
                raise RuntimeError(f"{self.name}: the stall from beat {beat} holds a beat for {timing.waits.get(number, 0)} "
                                   f"of its {length} cycles")
        return timing

    # Run the model, take its configuration errors, and write the files
    def build(self, folder):
        timing = self.check_timing()
        model = pc_model.PulseCompressor(lanes=self.block.lanes, keep_trace=True)
        outputs = []
        samples = 0
        errors = []

        # A packet whose commit marker is dropped never reaches the model
        unseen = set()
        for first, last in self.packets:
            if last in self.dropped:
                unseen.update(range(first, last))
        for index, (gap, user, last, data) in enumerate(self.beats):
            if index in unseen:
                continue
            if index in self.dropped:
                model.record_overflow()
            else:
                flagged = model.stat_cfg_error

                # A header after the idle gap finds the commit done, and a blocked one finds it pending
                model_gap = None if gap >= self.block.packet_gap else gap
                if timing is not None and index in timing.blocked:
                    model_gap = 0
                for vector in model.push(user, last, data, gap=model_gap):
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
        label = f", {self.block.label}" if self.block.label else ""
        stamp = f"# generated by {GENERATOR} from model/pc_model.py{label}: {self.about}"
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
        place = f"{self.block.folder}/" if self.block.folder else ""
        print(f"{place}{self.name}: {len(self.beats)} input beats, {len(outputs)} output beats, "
              f"about {cycles} input cycles, saturated B {self.saturation.lane}, "
              f"A {self.saturation.ramp}, OUT {self.saturation.output}")
        if timing is not None:
            waits = " ".join(str(timing.waits.get(number, 0)) for number in range(len(self.stalls)))
            print(f"  timing: FIFO peak {timing.peak}, stall cycles with a beat waiting {waits or 'none'}, "
                  f"dropped {sorted(self.dropped) or 'none'}")
            for header, marker in sorted(timing.blocked.items()):
                earliest, taken = timing.commits[marker]
                print(f"  timing: header {header} in cycle {timing.handshake[header]} meets the commit of beat {marker} "
                      f"(cycle {timing.handshake[marker]}), which the block can make from cycle {earliest}, "
                      f"taken in cycle {taken}")


# Sustained full rate with a stalled window
def case_workload(block):
    case = Case(block, "workload", 11, "full rate, then a stalled window of 48 cycles")
    first, last = case.window(320, amplitude=900, first_gap=4, echo=(code_sequence(FRANK), 24, 700))
    case.load(first + 40, first + 270)
    if block.lanes == 4:
        case.stall(first + 280, 1, 48, window=True)
    else:
        # Result beats fill half the cycles, so the stall starts on a beat to freeze all 48 cycles
        case.stall_on_vector(first + 280, 48, window=True)
    return case


# Random input spacing for the random ready patterns
def case_backpressure(block):
    slot = block.slot
    case = Case(block, "backpressure", 21, f"spacing {slot + 1} to {slot + 9} cycles for random TREADY", ready_high=False)
    case.window(36, gaps=(slot, slot + 8), first_gap=4)
    case.window(36, gaps=(slot, slot + 8), first_gap=block.window_gap)
    case.packet(P4, 3, ramp_table(P4, 0.2), gap=block.window_gap)
    case.window(36, gaps=(slot, slot + 8), first_gap=block.packet_gap)
    case.window(36, gaps=(slot, slot + 8), first_gap=block.window_gap)
    return case


# A detector that waits for TVALID before raising TREADY
def case_wait_valid(block):
    slot = block.slot
    case = Case(block, "wait_valid", 31, f"spacing {slot + 1} to {slot + 5} cycles and a full-rate burst", ready_high=False)
    case.window(36, gaps=(slot, slot + 4), first_gap=4)
    case.window(16, first_gap=block.window_gap)
    case.window(30, gaps=(slot, slot + 4), first_gap=block.window_gap)
    return case


# Every input spacing from one slot to just under two, with a P4 window deep enough to use every tap
def case_gaps(block):
    slot = block.slot
    case = Case(block, "gaps", 41, f"random spacing {slot} to {2 * slot - 1} cycles, and runs at each spacing")
    case.packet(P4, 3, ramp_table(P4), gap=4)
    case.window(272, gaps=(slot - 1, 2 * slot - 2), first_gap=block.packet_gap)
    case.packet(FRANK, 1, ramp_table(FRANK, 0.15), gap=block.window_gap)
    for spacing in range(slot, 2 * slot):
        case.window(14, gaps=(spacing - 1, spacing - 1), first_gap=block.packet_gap if spacing == slot else None,
                    last=spacing == 2 * slot - 1)
    case.packet(P4, 2, ramp_table(P4, -0.3), gap=block.window_gap)
    case.window(60, amplitude=700, gaps=(slot - 1, 2 * slot - 2), first_gap=block.packet_gap)
    return case


# Code types, ramps, scales, and malformed packets
def case_config(block):
    case = Case(block, "config", 51, "both codes, Doppler ramps, every scale, malformed and overlapping packets")
    spacing = (block.slot - 1, block.slot + 1)
    window_gap = block.window_gap
    packet_gap = block.packet_gap

    # Commit in mid-window, with no TLAST before it
    case.window(24, gaps=spacing, first_gap=4, last=False)
    case.packet(P4, 1, ramp_table(P4), gap=0)
    case.window(24, gaps=spacing, first_gap=packet_gap)

    # Commit behind a sample that waits out a freeze, so the front holds it while stage two is empty
    if block.lanes == 2:
        _, before = case.window(8, gaps=spacing, first_gap=window_gap, last=False)
        case.stall_on_vector(before, 24, index=BEATS - 1)

        # Send the next sample in the first frozen cycle, and the packet right behind it
        held, _ = case.window(1, first_gap=case.stalls[-1][1], last=False)
        _, marker = case.packet(FRANK, 3, ramp_table(FRANK, 0.25), gap=0)
        case.check_commit_behind(held, marker)
        case.window(16, gaps=spacing, first_gap=packet_gap)

    case.packet(FRANK, 2, ramp_table(FRANK, 0.3), gap=window_gap)
    case.window(24, amplitude=400, gaps=spacing, first_gap=packet_gap)
    case.packet(P4, 3, ramp_table(P4, -0.4), gap=window_gap)
    case.window(24, amplitude=150, gaps=spacing, first_gap=packet_gap)

    # Short packet, then a reset once the window has left
    case.packet(FRANK, 0, ramp_table(FRANK), gap=window_gap, entries=9, malformed=True)
    _, end = case.window(24, amplitude=150, gaps=spacing, first_gap=packet_gap)
    case.reset(end, offset=60)

    # Long packet of 19 beats
    case.packet(P4, 2, ramp_table(P4, 0.1), gap=0, entries=18, malformed=True)
    _, end = case.window(24, gaps=spacing, first_gap=packet_gap)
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
    case.window(24, amplitude=600, gaps=spacing, first_gap=packet_gap)

    # A good packet still commits after a dropped one
    case.packet(P4, 0, ramp_table(P4), gap=window_gap)
    case.window(16, gaps=spacing, first_gap=packet_gap)
    return case


# Back-to-back windows, 48 stall cycles each, at the idle gap
def case_windows(block):
    if block.lanes == 2:
        return case_windows_two_lanes(block)
    case = Case(block, "windows", 61, "four windows at full rate with 48 stall cycles each and an 80-cycle gap")
    case.packet(FRANK, 3, ramp_table(FRANK, -0.1), gap=4)
    for number in range(4):
        first, last = case.window(64, first_gap=block.packet_gap if number == 0 else block.window_gap)
        if number == 1:
            case.stall(first + 24, 1, 24)
            case.stall(last - 6, 1, 24)
        elif number == 3:
            case.stall(first + 8, 1, 48)
        else:
            case.stall(last - 12, 1, 48)
    return case


def case_windows_two_lanes(block):
    gap = block.window_gap
    case = Case(block, "windows", 61, f"four windows at full rate with 48 stall cycles each and a {gap}-cycle gap, "
                                      "the stalls on the last result beat where the gap follows")
    case.packet(FRANK, 3, ramp_table(FRANK, -0.1), gap=4)

    # All 48 stall cycles on the last result beat, so the freeze and the beat reach the end of the gap
    first, last = case.window(64, first_gap=block.packet_gap)
    case.idle(first)
    case.stall_on_vector(last, 48, index=BEATS - 1)

    # Split between mid-window and the last result beat
    first, last = case.window(64, first_gap=gap)
    case.idle(first)
    case.stall_on_vector(first + 24, 24)
    case.stall_on_vector(last, 24, index=BEATS - 1)

    # Closed by a packet right after the last sample instead of TLAST, so the commit waits for the stalled vector
    first, last = case.window(64, first_gap=gap, last=False)
    case.idle(first)
    case.stall_on_vector(last, 48, index=BEATS - 1)
    case.packet(P4, 2, ramp_table(P4, 0.1), gap=0)

    # Near the start, where the backlog is largest
    first, last = case.window(64, first_gap=block.packet_gap)
    case.idle(first)
    case.stall_on_vector(first + 8, 48)
    return case


# Beyond the stall budget: samples meet a full FIFO
def case_overflow(block):
    if block.lanes == 2:
        return case_overflow_two_lanes(block)
    case = Case(block, "overflow", 71, "a 65-cycle stall at full rate drops one sample")
    first, _ = case.window(44, first_gap=4)
    trigger = first + 20
    case.stall(trigger, 1, 65)
    case.drop(trigger + FIFO_DEPTH + 1)
    case.window(24, first_gap=block.window_gap)
    return case


def case_overflow_two_lanes(block):
    freeze = 170
    burst = 32
    case = Case(block, "overflow", 71, f"a freeze of {freeze} cycles at full rate that also drops a commit marker, then a "
                                       f"burst of {burst} samples one cycle apart, with the drops that the two-lane timing gives")

    # Freeze at full rate well past the time that an empty FIFO takes to fill
    first, _ = case.window(41, first_gap=4, last=False)
    case.stall_on_vector(first + 20, freeze)

    # A packet while the FIFO is full loses its marker and never commits
    _, marker = case.packet(P4, 1, ramp_table(P4, 0.3), gap=0)
    case.window(7)

    # Drain the full FIFO, and commit a packet that a stuck commit would refuse
    drain = block.window_gap + FIFO_DEPTH * block.slot
    header, _ = case.packet(FRANK, 2, ramp_table(FRANK, -0.2), gap=drain)
    case.idle(header)

    # Send faster than the sender's obligation
    first, _ = case.window(burst, gaps=(0, 0), first_gap=block.packet_gap)
    case.idle(first)

    # Recover at full rate
    first, _ = case.window(24, first_gap=drain)
    case.idle(first)
    case.drop_on_full()
    if marker not in case.dropped:
        raise RuntimeError(f"{case.name}: the commit marker of beat {marker} finds room in the FIFO")
    return case


# A header during a freeze, while the commit of the packet ahead waits for a running cycle
def case_commit_freeze(block):
    case = Case(block, "commit_freeze", 101, "five samples at full rate, a packet right behind them, 14 stall cycles "
                                             "on the third beat of the last vector, and a second header in the freeze")

    # Send the samples and the first packet with no gap
    _, last = case.window(5, first_gap=4, last=False)
    _, marker = case.packet(P4, 2, ramp_table(P4, 0.2), gap=0)
    case.stall_on_vector(last, 14, index=2)

    # Send a second packet whose header arrives 3 cycles into the stall
    timing = Timing(block, case.beats, case.stalls)
    arrival = timing.handshake[last] + case.stalls[-1][1] + 3
    header, _ = case.packet(FRANK, 3, ramp_table(FRANK, -0.3), gap=arrival - timing.handshake[marker] - 1)
    case.check_blocked(header)

    # Samples under the first packet's configuration
    case.window(24, first_gap=block.packet_gap)
    return case


# Full-scale inputs and extreme table entries
def case_fullscale(block):
    case = Case(block, "fullscale", 81, "full-scale inputs, extreme ramp entries, saturation at each rounding point, "
                                       "corner tones that clamp every bin both ways under each code")
    corners = [(SAMPLE_MIN, SAMPLE_MIN), (SAMPLE_MAX, SAMPLE_MAX), (SAMPLE_MIN, SAMPLE_MAX), (SAMPLE_MAX, SAMPLE_MIN)]

    # Constant corner: bin 0 reaches (-32768, -32768), and branch 15 multiplies it by (-2048, -2048)
    table = [corners[case.random.randrange(4)] for _ in range(16)]
    table[15] = (SAMPLE_MIN, SAMPLE_MIN)
    case.packet(FRANK, 3, table, gap=4)
    for index in range(272):
        case.sample(SAMPLE_MIN, SAMPLE_MIN, block.packet_gap if index == 0 else None, index == 271)

    # Frank echo with corner samples: aligned bins pass 32767, and the peak saturates at s = 2
    case.packet(FRANK, 2, ramp_table(FRANK), gap=block.window_gap)
    sequence = code_sequence(FRANK)
    for index in range(264):
        chip = 2896.0 * sequence[index % 256] * cmath.exp(0.25j * math.pi)
        case.sample(round(chip.real), round(chip.imag), block.packet_gap if index == 0 else None, index == 263)

    # Random corners and extreme tables at every scale
    for scale in range(4):
        table = [corners[case.random.randrange(4)] for _ in range(16)]
        case.packet(case.random.randrange(2), scale, table, gap=block.window_gap)
        for index in range(20):
            real, imag = corners[case.random.randrange(4)]
            case.sample(real, imag, block.packet_gap if index == 0 else None, index == 19)

    # Corner tones under each code
    # Sample column index % 16 carries a tone in its own bin, with the phase in sixteenths of a turn, so that every
    # bin with p != 0 clamps B in I and Q and both ways. The bin's sum turns by the bin number in sixteenths every 16
    # samples, and bins 1, 2, 14 and 15 turn too slowly to pass all four clamps in one column, so they take two.
    # The window is long enough for the branch of each bin, up to 14 samples late, to take its last clamp.
    tones = [(5, 3), (7, 3), (11, 0), (3, 0), (6, 0), (9, 0), (10, 2), (13, 0),
             (1, 0), (1, 7), (2, 0), (2, 4), (14, 0), (14, 6), (15, 0), (15, 7)]
    quadrants = [(SAMPLE_MAX, SAMPLE_MAX), (SAMPLE_MIN, SAMPLE_MAX), (SAMPLE_MIN, SAMPLE_MIN), (SAMPLE_MAX, SAMPLE_MIN)]
    length = 285
    for code in (FRANK, P4):
        case.packet(code, 0, ramp_table(code), gap=block.window_gap)
        for index in range(length):
            tone, phase = tones[index % pc_model.GROUP]
            real, imag = quadrants[(phase - index // pc_model.GROUP * tone) % pc_model.GROUP // 4]
            case.sample(real, imag, block.packet_gap if index == 0 else None, index == length - 1)
    return case


# Reset in mid-traffic, and a beat in the first ready cycle after it
def case_reset(block):
    case = Case(block, "reset", 91, "resets of 4 cycles in mid-traffic, during a stall and in test mode")
    case.packet(P4, 2, ramp_table(P4, 0.25), gap=4)
    case.packet(FRANK, 0, ramp_table(FRANK), gap=block.packet_gap, entries=5, malformed=True)
    first, _ = case.window(40, amplitude=500, first_gap=block.packet_gap, last=False)
    case.reset(first + 30, offset=2)

    # Reset about 12 cycles into a stall of 20
    first, _ = case.window(40, first_gap=0, last=False)
    case.stall(first + 10, 1, 20)
    during = first + 10 + 12 // block.slot
    case.check_frozen(during, 2, first)
    case.reset(during, offset=2)
    first, _ = case.window(40, first_gap=0, last=False)

    # Test mode bypasses the synchronizer, so the next beat is taken in the first cycle after the release
    case.reset(first + 20, offset=2, test_mode=True)
    case.window(24, first_gap=0)
    return case


CASES = [case_workload, case_backpressure, case_wait_valid, case_gaps, case_config, case_windows,
         case_overflow, case_fullscale, case_reset, case_commit_freeze]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's vector files from the reference model.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="folder for the vector files")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    for block in (FOUR_LANES, TWO_LANES):
        folder = Path(arguments.out) / block.folder
        folder.mkdir(parents=True, exist_ok=True)
        for make in CASES:
            case = make(block)
            if arguments.names and case.name not in arguments.names:
                continue
            case.build(folder)
            if case.name == "fullscale":
                saturation = case.saturation
                counts = {"B": saturation.lane, "A": saturation.ramp, "OUT": saturation.output}
                if min(counts.values()) == 0:
                    raise SystemExit(f"fullscale: some rounding point never saturates: {counts}")

                # Require every bin with p != 0 to clamp in I and Q, both ways, under each code
                wanted = {(code, selected, part, sign) for code in (FRANK, P4) for selected in range(pc_model.GROUP)
                          if selected % 4 for part in (0, 1) for sign in (1, -1)}
                print(f"  B clamps taken by a branch: {len(saturation.taken & wanted)} of {len(wanted)} "
                      "(code, bin, I or Q, direction)")
                if wanted - saturation.taken:
                    raise SystemExit(f"fullscale: B clamps never taken: {sorted(wanted - saturation.taken)}")


if __name__ == "__main__":
    main()
