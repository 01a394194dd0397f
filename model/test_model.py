#!/usr/bin/env python3
# Reference model tests

import math
import os
import random
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pc_model as pc

ROOT2 = math.sqrt(2.0)
results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print("  pass  %s" % name)
    else:
        results["failed"] += 1
        print("  FAIL  %s %s" % (name, detail))
    return condition


def section(title):
    print(title)


def exact_rhe(value, shift):
    exact = Fraction(value, 1 << shift)
    floor = exact.numerator // exact.denominator
    fraction = exact - floor
    if fraction > Fraction(1, 2) or (fraction == Fraction(1, 2) and floor % 2):
        floor += 1
    return floor


def as_complex(pair):
    return complex(pair[0], pair[1])


def echo_peak(output, sample, channel):
    """Return (ok, text) for one peak of 256 and nothing else in that sample."""
    magnitude = np.abs(output)
    peak_sample, peak_channel = np.unravel_index(np.argmax(magnitude), magnitude.shape)
    others = np.delete(magnitude[sample], channel)
    ok = (peak_sample == sample and peak_channel == channel
          and abs(magnitude[sample, channel] - 256.0) < 1e-9 and np.max(others) < 1e-9)
    text = "peak %.6f at n=%d channel %d, largest other in n=%d: %.3g" % (
        magnitude[peak_sample, peak_channel], peak_sample, peak_channel, sample, np.max(others))
    return ok, text


def echo(code_type, doppler_cycles=0, tail=64):
    code = pc.code_sequence(code_type)
    index = np.arange(pc.CODE_LENGTH)
    shifted = code * np.exp(2j * np.pi * doppler_cycles * index / pc.CODE_LENGTH)
    return np.concatenate([shifted, np.zeros(tail)])


# Rounding and saturation helpers

def test_rounding():
    section("rounding half to even")
    cases = [
        (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),
        (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
        (2, 2, 0), (6, 2, 2), (10, 2, 2), (14, 2, 4),
        (-2, 2, 0), (-6, 2, -2), (-10, 2, -2), (-14, 2, -4),
        (5, 2, 1), (7, 2, 2), (-5, 2, -1), (-7, 2, -2),
        (1023, 11, 0), (1024, 11, 0), (1025, 11, 1), (3072, 11, 2), (-3072, 11, -2),
        (8192, 14, 0), (24576, 14, 2), (-24576, 14, -2), (40960, 14, 2), (-40960, 14, -2),
        (0, 5, 0), (37, 0, 37), (-37, 0, -37),
    ]
    for value, shift, expected in cases:
        got = pc.rhe(value, shift)
        check("rhe(%d, %d) = %d" % (value, shift, expected), got == expected, "got %d" % got)

    mismatches = 0
    for shift in range(0, 8):
        for value in range(-1000, 1001):
            if pc.rhe(value, shift) != exact_rhe(value, shift):
                mismatches += 1
    check("rhe matches exact rational rounding on -1000..1000, shifts 0..7", mismatches == 0,
          "%d mismatches" % mismatches)

    big = (1 << 40) + (1 << 13)
    check("rhe exact on 41-bit values", pc.rhe(big, 14) == exact_rhe(big, 14) and
          pc.rhe(-big, 14) == exact_rhe(-big, 14))

    section("saturation")
    for value, bits, expected in [(32767, 16, 32767), (32768, 16, 32767), (-32768, 16, -32768),
                                  (-32769, 16, -32768), (65536, 17, 65535), (-65537, 17, -65536),
                                  (131072, 18, 131071), (-131073, 18, -131072), (5, 18, 5)]:
        got = pc.sat(value, bits)
        check("sat(%d, %d) = %d" % (value, bits, expected), got == expected, "got %d" % got)


def test_complex_helpers():
    section("complex helpers")
    value = (3, 5)
    expected = {0: (3, 5), 1: (5, -3), 2: (-3, -5), 3: (-5, 3)}
    for power, result in expected.items():
        exact = as_complex(value) * (-1j) ** power
        check("rotate by (-j)^%d" % power, pc.rotate(value, power) == result and
              complex(*result) == exact)
    check("complex product exact", pc.complex_multiply((3, -4), (-7, 2)) == (-13, 34))


# Tables

def test_twiddles():
    section("twiddle table")
    expected = {1: (1892, -784), 2: (1448, -1448), 3: (784, -1892), 6: (-1448, -1448), 9: (-1892, 784)}
    for exponent, value in expected.items():
        check("tw(%d) = %s" % (exponent, value), pc.twiddle(exponent) == value,
              "got %s" % (pc.twiddle(exponent),))
    for exponent in range(16):
        value = pc.twiddle(exponent)
        if exponent % 4 == 0:
            unit = [(2048, 0), (0, -2048), (-2048, 0), (0, 2048)][exponent // 4]
            check("tw(%d) trivial, exact 2048 scale" % exponent, value == unit)
        else:
            angle = 2 * math.pi * exponent / 16
            in_range = all(-2048 <= part <= 2047 for part in value)
            close = abs(value[0] - 2048 * math.cos(angle)) <= 0.5 and abs(value[1] + 2048 * math.sin(angle)) <= 0.5
            check("tw(%d) signed 12 bits and nearest" % exponent, in_range and close)
    probe = (1234, -567)
    for exponent in (0, 4, 8, 12):
        rotated = pc.twiddle_multiply(probe, exponent)
        check("trivial twiddle %d equals multiply by its 2048 value" % exponent,
              rotated == pc.complex_multiply(probe, pc.twiddle(exponent)))


FRANK_RAMP = [(2047, 0), (1891, -783), (1447, -1447), (783, -1891), (0, -2047), (-783, -1891),
              (-1447, -1447), (-1891, -783), (-2047, 0), (-1891, 783), (-1447, 1447), (-783, 1891),
              (0, 2047), (783, 1891), (1447, 1447), (1891, 783)]

P4_RAMP = [(1901, 760), (-1927, -690), (1966, 570), (-2008, -399), (2039, 176), (-2045, 100),
           (2003, -424), (-1891, 783), (1688, -1158), (-1375, 1517), (943, -1817), (-399, 2008),
           (-226, -2035), (875, 1850), (-1465, -1430), (1891, 783)]


def test_ramps():
    section("ramp tables")
    frank = pc.default_ramp(pc.FRANK)
    check("Frank default ramp matches the typed table", frank == FRANK_RAMP, str(frank))
    formula = [(round(2047 * math.cos(2 * math.pi * k / 16)), round(-2047 * math.sin(2 * math.pi * k / 16)))
               for k in range(16)]
    check("Frank default ramp equals round(2047 W16^k)", frank == formula)
    check("reset ramp is the Frank default", pc.PulseCompressor().ramp == FRANK_RAMP)

    p4 = pc.default_ramp(pc.P4)
    check("P4 default ramp matches the typed table", p4 == P4_RAMP, str(p4))
    worst = 0.0
    for k in range(16):
        theta = math.pi * (15 - k) ** 2 / 256 - math.pi * (15 - k)
        ideal = 2047 * np.exp(-2j * math.pi * k / 16) * np.exp(-1j * theta)
        worst = max(worst, abs(p4[k][0] - ideal.real), abs(p4[k][1] - ideal.imag))
    check("P4 default ramp is 2047 W16^k exp(-j theta(15-k)) within 0.5", worst <= 0.5, "%.3f" % worst)
    fits = all(-2048 <= part <= 2047 for entry in frank + p4 for part in entry)
    check("ramp entries fit signed 12 bits", fits)


def test_code_definitions():
    section("code definitions")
    frank = pc.code_sequence(pc.FRANK)
    p4 = pc.code_sequence(pc.P4)
    check("codes have unit magnitude", np.allclose(np.abs(frank), 1) and np.allclose(np.abs(p4), 1))
    check("Frank element 16a+b is exp(j 2 pi a b / 16)",
          abs(frank[16 * 3 + 5] - np.exp(2j * np.pi * 15 / 16)) < 1e-12 and abs(frank[7] - 1) < 1e-12)
    check("P4 element i is exp(j (pi i^2/256 - pi i))",
          abs(p4[100] - np.exp(1j * (np.pi * 100 ** 2 / 256 - np.pi * 100))) < 1e-12)

    # P4 splits into a Frank-like row term and a per-column phase
    worst = 0.0
    for row in range(16):
        for column in range(16):
            split = np.exp(2j * np.pi * row * (column + 8) / 16) * np.exp(1j * pc.p4_phase(column))
            worst = max(worst, abs(p4[16 * row + column] - split))
    check("P4 element 16a+b = W16^(-a(b+8)) exp(j theta(b))", worst < 1e-9, "%.3g" % worst)

    check("Frank branch k uses bin (k+1) mod 16",
          [pc.bin_for_branch(pc.FRANK, k) for k in range(16)] == [(k + 1) % 16 for k in range(16)])
    check("P4 branch k uses bin (k+9) mod 16",
          [pc.bin_for_branch(pc.P4, k) for k in range(16)] == [(k + 9) % 16 for k in range(16)])


# Echo tests in floating point

def test_float_echoes():
    section("floating-point echoes")
    for code_type, name in ((pc.FRANK, "Frank"), (pc.P4, "P4")):
        ok, text = echo_peak(pc.float_compress(echo(code_type), code_type), 255, 0)
        check("%s echo: one peak of 256 at n=255 in channel 0" % name, ok, text)
        print("        %s" % text)

        ok, text = echo_peak(pc.float_compress(echo(code_type, 16), code_type), 255, 15)
        check("%s echo with exp(+j 2 pi 16 i/256): peak of 256 in channel 15" % name, ok, text)
        print("        %s" % text)

        ok, text = echo_peak(pc.float_compress(echo(code_type, -16), code_type), 255, 1)
        check("%s echo with exp(-j 2 pi 16 i/256): peak of 256 in channel 1" % name, ok, text)

        # Doppler channel d takes -16 d cycles per code
        for channel in (3, 8, 12):
            cycles = -16 * channel
            ok, text = echo_peak(pc.float_compress(echo(code_type, cycles), code_type), 255, channel)
            check("%s echo with %d cycles per code peaks in channel %d" % (name, cycles, channel), ok, text)

    # The unmatched choice must fail the same check
    wrong = pc.float_compress(echo(pc.FRANK), pc.FRANK, ramp=np.ones(16), exact_bins=list(range(16)))
    ok, text = echo_peak(wrong, 255, 0)
    check("echo check rejects bin k with a unit ramp (filter matched to the reversed code)", not ok, text)
    print("        bin k, unit ramp: %s, |y(255,0)| = %.3g" % (text, abs(wrong[255, 0])))

    # Doppler offset in the packet ramp moves the channels
    ramp = np.array([complex(*entry) for entry in pc.default_ramp(pc.FRANK, 1.0)]) / 2047
    shifted = pc.float_compress(echo(pc.FRANK, 16), pc.FRANK, ramp=ramp)
    magnitude = np.abs(shifted[255])
    check("Doppler offset 1.0 moves the +16 cycle echo from channel 15 to 14",
          int(np.argmax(magnitude)) == 14 and abs(magnitude[14] - 256) < 0.2,
          "channel %d, %.3f" % (int(np.argmax(magnitude)), magnitude.max()))


# Fixed point against floating point

def run_window(samples, model=None, last=True):
    model = model or pc.PulseCompressor(keep_trace=True)
    outputs = []
    traces = []
    for index, (real, imag) in enumerate(samples):
        tlast = 1 if (last and index == len(samples) - 1) else 0
        vectors = model.push(0, tlast, pc.encode_sample(real, imag))
        outputs.append(vectors[0])
        traces.append(model.trace)
    return model, outputs, traces


def stage_checks(traces):
    """Worst deviation of each rounding point from its exact value."""
    worst_bins = 0.0
    worst_branch = 0.0
    worst_channel = 0.0
    for trace in traces:
        taps = [as_complex(tap) for tap in trace["taps"]]
        for p in range(4):
            for r in range(4):
                exact = 0
                for group in range(4):
                    total = sum(taps[group + 4 * q] * (-1j) ** (q * p) for q in range(4))
                    exact += total * as_complex(pc.twiddle(group * p)) / 2048 * (-1j) ** (group * r)
                got = as_complex(trace["bins"][p + 4 * r])
                worst_bins = max(worst_bins, abs(got.real - exact.real), abs(got.imag - exact.imag))
        for k in range(16):
            exact = as_complex(trace["delayed"][k]) * as_complex(trace["ramp"][k]) / 2048
            got = as_complex(trace["branches"][k])
            worst_branch = max(worst_branch, abs(got.real - exact.real), abs(got.imag - exact.imag))
        branches = [as_complex(value) for value in trace["branches"]]
        for p in range(4):
            for r in range(4):
                exact = 0
                for group in range(4):
                    total = sum(branches[group + 4 * q] * (-1j) ** (q * p) for q in range(4))
                    exact += total * as_complex(pc.twiddle(group * p)) / 2048 * (-1j) ** (group * r)
                exact *= 2 ** trace["scale"] / 8
                got = as_complex(trace["channels"][p + 4 * r])
                worst_channel = max(worst_channel, abs(got.real - exact.real), abs(got.imag - exact.imag))
    return worst_bins, worst_branch, worst_channel


def end_to_end_bound(traces, scale):
    """Bound on |OUT * 8 / 2^s - ideal| from the rounding points and twiddle quantization."""
    largest_group = 0.0
    largest_branch = 0.0
    largest_ramp = 0.0
    for trace in traces:
        taps = [as_complex(tap) for tap in trace["taps"]]
        for group in range(4):
            for p in range(4):
                total = sum(taps[group + 4 * q] * (-1j) ** (q * p) for q in range(4))
                largest_group = max(largest_group, abs(total))
        largest_branch = max(largest_branch, max(abs(as_complex(a)) for a in trace["branches"]))
        largest_ramp = max(largest_ramp, max(abs(as_complex(r)) for r in trace["ramp"]))
    twiddle_error = 0.5 * ROOT2 / 2048
    bin_error = 1.5 * ROOT2 + 4 * largest_group * twiddle_error
    branch_error = bin_error * largest_ramp / 2048 + 0.5 * ROOT2
    channel_error = 16 * branch_error * (1 + twiddle_error) + 4 * (4 * largest_branch) * twiddle_error
    return channel_error + 0.5 * ROOT2 * 8 / 2 ** scale


def test_fixed_against_float():
    section("fixed point against floating point")
    generator = random.Random(7)
    for code_type, name in ((pc.FRANK, "Frank"), (pc.P4, "P4")):
        for scale in (0, 3):
            model = pc.PulseCompressor(keep_trace=True)
            if code_type != pc.FRANK or scale:
                model.run(pc.build_config_packet(code_type, scale))
            samples = [(generator.randint(-600, 600), generator.randint(-600, 600)) for _ in range(300)]
            model, outputs, traces = run_window(samples, model)
            bins, branch, channel = stage_checks(traces)
            check("%s s=%d: stage-one bins within 1.5 of exact" % (name, scale), bins <= 1.5, "%.4f" % bins)
            check("%s s=%d: ramp products within 0.5 of exact" % (name, scale), branch <= 0.5, "%.4f" % branch)
            check("%s s=%d: channels within 0.5 of exact" % (name, scale), channel <= 0.5, "%.4f" % channel)

            ramp = np.array([as_complex(entry) for entry in model.ramp]) / 2048
            ideal = pc.float_compress([complex(*s) for s in samples], code_type, ramp=ramp)
            fixed = np.array([[as_complex(value) for value in vector.channels] for vector in outputs])
            error = np.max(np.abs(fixed * 8 / 2 ** scale - ideal))
            bound = end_to_end_bound(traces, scale)
            check("%s s=%d: output follows floating point within the rounding bound" % (name, scale),
                  error <= bound, "error %.3f bound %.3f" % (error, bound))
            print("        end-to-end error %.3f (bound %.3f, output units x8/2^s)" % (error, bound))

    section("fixed-point echoes")
    for code_type, name in ((pc.FRANK, "Frank"), (pc.P4, "P4")):
        model = pc.PulseCompressor(keep_trace=True)
        if code_type == pc.P4:
            model.run(pc.build_config_packet(pc.P4))
        code = echo(code_type)
        samples = [(int(round(1000 * z.real)), int(round(1000 * z.imag))) for z in code]
        model, outputs, traces = run_window(samples, model)
        fixed = np.array([[as_complex(value) for value in vector.channels] for vector in outputs])
        magnitude = np.abs(fixed)
        peak_sample, peak_channel = np.unravel_index(np.argmax(magnitude), magnitude.shape)
        expected = 256 * 1000 / 8 * 2047 / 2048
        others = np.max(np.delete(magnitude[255], 0))
        check("%s fixed-point echo peaks at n=255 channel 0 near %.0f" % (name, expected),
              (peak_sample, peak_channel) == (255, 0) and abs(magnitude[255, 0] - expected) < 20 and others < 20,
              "n=%d channel %d magnitude %.1f, others %.1f" % (peak_sample, peak_channel, magnitude.max(), others))
        print("        peak %.1f, largest other channel at n=255: %.1f" % (magnitude[255, 0], others))


# Saturation at each rounding point

def test_saturation():
    section("saturation at each point")

    # Stage-one operand cannot overflow
    extremes = [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)]
    generator = random.Random(3)
    largest = 0
    for trial in range(300):
        taps = [generator.choice(extremes) for _ in range(16)]
        if trial < 4:
            taps = [extremes[trial]] * 16
        operand, _ = pc.stage_one(taps)
        largest = max(largest, max(max(abs(v[0]), abs(v[1])) for v in operand.values()))
    check("stage-one operand stays within 16 bits at full-scale taps", largest <= 32767, str(largest))
    print("        largest operand part %d" % largest)

    # Stage-one bin saturates at 16 bits
    positive = [pc.quantize_phasor(2 * math.pi * 2 * m / 16, 2047 * ROOT2) for m in range(16)]
    positive = [(min(max(a, -2048), 2047), min(max(b, -2048), 2047)) for a, b in positive]
    _, bins = pc.stage_one(positive)
    exact = sum(as_complex(positive[m]) * np.exp(-2j * np.pi * m * 2 / 16) for m in range(16))
    check("bin 2 with aligned full-scale taps saturates to 32767 (exact %.0f)" % exact.real,
          bins[2][0] == 32767 and exact.real > 32767, str(bins[2]))
    negative = [(-a, -b) for a, b in positive]
    negative = [(max(a, -2048), max(b, -2048)) for a, b in negative]
    _, bins = pc.stage_one(negative)
    check("negated taps saturate bin 2 to -32768", bins[2][0] == -32768, str(bins[2]))
    _, bins = pc.stage_one([(-2048, -2048)] * 16)
    check("sixteen (-2048, -2048) taps give bin 0 = (-32768, -32768) exactly", bins[0] == (-32768, -32768))

    # Ramp product saturates at 17 bits
    check("ramp: (-32768,-32768) x (-2048,-2048) saturates to (0, 65535)",
          pc.ramp_multiply((-32768, -32768), (-2048, -2048)) == (0, 65535),
          str(pc.ramp_multiply((-32768, -32768), (-2048, -2048))))
    check("ramp: (-32768,-32768) x (2047,-2048) gives (-65520, 16) unsaturated",
          pc.ramp_multiply((-32768, -32768), (2047, -2048)) == (-65520, 16),
          str(pc.ramp_multiply((-32768, -32768), (2047, -2048))))
    corners = [-32768, -32767, 32767]
    entries = [-2048, -2047, 2047]
    saturating = []
    for real in corners:
        for imag in corners:
            for ramp_real in entries:
                for ramp_imag in entries:
                    product = pc.complex_rhe(pc.complex_multiply((real, imag), (ramp_real, ramp_imag)), 11)
                    if pc.complex_sat(product, 17) != product:
                        saturating.append(((real, imag), (ramp_real, ramp_imag), product))
    check("only (-32768,-32768) x (-2048,-2048) reaches the 17-bit limit among extreme operands",
          saturating == [((-32768, -32768), (-2048, -2048), (0, 65536))], str(saturating))

    # Output saturates at 18 bits
    full = [(65535, 65535)] * 16
    out = pc.stage_two(full, 0)
    check("output channel 0 with all branches (65535, 65535) at s=0 is (131070, 131070)",
          out[0] == (131070, 131070), str(out[0]))
    out = pc.stage_two(full, 1)
    check("same at s=1 saturates to (131071, 131071)", out[0] == (131071, 131071), str(out[0]))
    low = [(-65536, -65536)] * 16
    out = pc.stage_two(low, 0)
    check("all branches (-65536, -65536) at s=0 give (-131072, -131072) exactly", out[0] == (-131072, -131072))
    out = pc.stage_two(low, 2)
    check("same at s=2 saturates to -131072", out[0] == (-131072, -131072))
    aligned = [pc.complex_sat(pc.quantize_phasor(2 * math.pi * 3 * k / 16, 65535 * ROOT2), 17) for k in range(16)]
    out = pc.stage_two(aligned, 0)
    exact = sum(as_complex(aligned[k]) * np.exp(-2j * np.pi * 3 * k / 16) for k in range(16)) / 8
    check("aligned branches saturate channel 3 to 131071 (exact %.0f)" % exact.real,
          out[3][0] == 131071 and exact.real > 131071, str(out[3]))

    # Full-scale echo at s=3 saturates the output
    model = pc.PulseCompressor()
    model.run(pc.build_config_packet(pc.FRANK, 3))
    code = pc.code_sequence(pc.FRANK)
    peak = None
    for index, element in enumerate(code):
        real = min(int(round(2047 * element.real)), 2047)
        imag = min(int(round(2047 * element.imag)), 2047)
        peak = model.push(0, 0, pc.encode_sample(real, imag))[0]
    limits = [part for channel in peak.channels for part in channel if abs(part) >= 131071]
    check("full-scale Frank echo at s=3 saturates the peak channel", len(limits) > 0, str(peak.channels[0]))
    print("        peak channel at n=255: %s" % (peak.channels[0],))


# Stream behaviour

def fresh_output(samples):
    model = pc.PulseCompressor()
    return [model.push(0, 0, pc.encode_sample(*s))[0].channels for s in samples]


def test_history():
    section("history clears")
    generator = random.Random(11)
    first = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(40)]
    second = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(40)]
    reference = fresh_output(second)

    model = pc.PulseCompressor()
    outputs = []
    for index, sample in enumerate(first):
        outputs.append(model.push(0, 1 if index == len(first) - 1 else 0, pc.encode_sample(*sample))[0])
    check("TLAST sample carries last flag", outputs[-1].last and not outputs[-2].last)
    check("TLAST sample still uses the old history",
          outputs[-1].channels == fresh_output(first)[-1])
    after = [model.push(0, 0, pc.encode_sample(*s))[0].channels for s in second]
    check("window after TLAST starts from zero history", after == reference)
    check("sample count keeps running across a clear", model.count == 80 and model.history == 40)

    model = pc.PulseCompressor()
    for sample in first:
        model.push(0, 0, pc.encode_sample(*sample))
    model.run(pc.build_config_packet(pc.FRANK, 0))
    after = [model.push(0, 0, pc.encode_sample(*s))[0].channels for s in second]
    check("committed packet clears the history", after == reference)

    model = pc.PulseCompressor()
    for sample in first:
        model.push(0, 0, pc.encode_sample(*sample))
    model.reset()
    after = [model.push(0, 0, pc.encode_sample(*s))[0].channels for s in second]
    check("reset clears the history and the count", after == reference and model.count == 40)

    model = pc.PulseCompressor(keep_trace=True)
    for index in range(300):
        model.push(0, 0, pc.encode_sample(1, 0))
    check("history saturates at 255", model.history == 255 and model.trace["history"] == 255)
    masked = pc.PulseCompressor(keep_trace=True)
    for index in range(17):
        masked.push(0, 0, pc.encode_sample(100, 0))
    taps = masked.trace["taps"]
    check("at h=16 taps 0 and 1 are live and tap 2 is masked",
          taps[1] == (100, 0) and taps[2] == (0, 0) and masked.trace["history"] == 16)

    # Delayed bins come from the right sample and are masked beyond the history
    model = pc.PulseCompressor(keep_trace=True)
    traces = []
    wrong = 0
    for index in range(60):
        tlast = 1 if index == 24 else 0
        model.push(0, tlast, pc.encode_sample(generator.randint(-2048, 2047), generator.randint(-2048, 2047)))
        traces.append(model.trace)
        history = model.trace["history"]
        for k in range(16):
            if k > history:
                expected = (0, 0)
            else:
                expected = traces[index - k]["bins"][pc.bin_for_branch(pc.FRANK, k)]
            wrong += model.trace["delayed"][k] != expected
    check("delayed bin k is B(n-k)[s(k)] for k <= h and zero beyond, across a clear", wrong == 0, str(wrong))
    early = pc.PulseCompressor(keep_trace=True)
    for index in range(3):
        early.push(0, 0, pc.encode_sample(100, 50))
    check("at h=2 delayed bins for k > 2 read as zero",
          all(d == (0, 0) for d in early.trace["delayed"][3:]) and early.trace["delayed"][2] != (0, 0))


def test_configuration():
    section("configuration packets")
    generator = random.Random(5)
    samples = [(generator.randint(-900, 900), generator.randint(-900, 900)) for _ in range(20)]

    def outputs_with(code_type, scale):
        model = pc.PulseCompressor()
        if (code_type, scale) != (pc.FRANK, 0):
            model.run(pc.build_config_packet(code_type, scale))
        return [model.push(0, 0, pc.encode_sample(*s))[0].channels for s in samples]

    frank = outputs_with(pc.FRANK, 0)
    p4 = outputs_with(pc.P4, 0)
    check("P4 packet changes the result", frank != p4)

    packet = pc.build_config_packet(pc.P4, 2)
    check("packet has 17 beats, TUSER on all, TLAST only on the 17th",
          len(packet) == 17 and all(b[0] == 1 for b in packet) and [b[1] for b in packet] == [0] * 16 + [1])
    check("header holds code type in bit 0 and scale in bits 2:1", packet[0][2] == 0b101)
    check("entry RI in 11:0 and RQ in 23:12",
          pc.decode_sample(packet[1][2]) == pc.default_ramp(pc.P4)[0])

    model = pc.PulseCompressor()
    model.run(packet)
    check("well-formed packet waits for its commit", model.commit_pending and model.code_type == pc.FRANK)
    model.push(0, 0, pc.encode_sample(1, 1))
    check("commit applies before the next sample", model.code_type == pc.P4 and model.scale == 2
          and not model.stat_cfg_error and model.commits == 1)

    # Short packet
    model = pc.PulseCompressor()
    short = pc.build_config_packet(pc.P4, 1)[:10]
    short[-1] = (1, 1, short[-1][2])
    model.run(short)
    out = [model.push(0, 0, pc.encode_sample(*s))[0].channels for s in samples]
    check("short packet is dropped and sets cfg_error", out == frank and model.stat_cfg_error and model.commits == 0)

    # Long packet
    model = pc.PulseCompressor()
    long = pc.build_config_packet(pc.P4, 1)
    long[-1] = (1, 0, long[-1][2])
    long.append((1, 1, 0))
    model.run(long)
    out = [model.push(0, 0, pc.encode_sample(*s))[0].channels for s in samples]
    check("long packet is dropped and sets cfg_error", out == frank and model.stat_cfg_error and model.commits == 0)

    # Interrupted packet
    model = pc.PulseCompressor()
    interrupted = pc.build_config_packet(pc.P4, 1)
    model.run(interrupted[:8])
    out = [model.push(0, 0, pc.encode_sample(*samples[0]))[0].channels]
    check("interrupting sample is processed as a sample", out[0] == frank[0])
    check("interrupted packet is dropped and sets cfg_error", model.stat_cfg_error and not model.packet_active)
    model.run(interrupted[8:])
    check("the rest of an interrupted packet is a short packet, not committed", model.commits == 0
          and not model.commit_pending)
    out += [model.push(0, 0, pc.encode_sample(*s))[0].channels for s in samples[1:]]
    check("active configuration unchanged after the interrupted packet", model.code_type == pc.FRANK)

    # Packet during a pending commit
    model = pc.PulseCompressor()
    model.run(pc.build_config_packet(pc.P4, 0))
    second = pc.build_config_packet(pc.FRANK, 3)
    model.push(*second[0], gap=0)
    model.run(second[1:])
    check("packet during a pending commit is ignored and sets cfg_error",
          model.stat_cfg_error and model.commit_pending)
    out = [model.push(0, 0, pc.encode_sample(*s))[0].channels for s in samples]
    check("the first packet's configuration is committed unchanged", out == p4 and model.scale == 0
          and model.commits == 1)

    # Packet after the required gap
    model = pc.PulseCompressor()
    model.run(pc.build_config_packet(pc.FRANK, 3))
    final = pc.build_config_packet(pc.P4, 0)
    model.push(*final[0], gap=80)
    model.run(final[1:])
    out = [model.push(0, 0, pc.encode_sample(*s))[0].channels for s in samples]
    check("packet 80 cycles after a packet commits in order", out == p4 and model.commits == 2
          and not model.stat_cfg_error)

    model = pc.PulseCompressor()
    model.run(pc.build_config_packet(pc.P4, 0))
    try:
        model.push(*pc.build_config_packet(pc.FRANK, 0)[0], gap=30)
        refused = False
    except ValueError:
        refused = True
    check("header 30 cycles after a packet is refused as timing-dependent", refused)

    model = pc.PulseCompressor()
    model.run(short)
    model.record_overflow()
    model.reset()
    check("reset clears both status flags", not model.stat_cfg_error and not model.stat_overflow)

    # Scale
    model = pc.PulseCompressor(keep_trace=True)
    model.run(pc.build_config_packet(pc.FRANK, 1))
    vector = model.push(0, 0, pc.encode_sample(700, -300))[0]
    check("scale 1 rounds at 13 bits", vector.channels == pc.stage_two(model.trace["branches"], 1))


def test_packing():
    section("output packing")
    channels = [((-1) ** d * (1000 * d + 7), -(d + 1) * 333) for d in range(16)]
    channels[5] = (131071, -131072)
    beats = pc.pack_beats(channels)
    check("four beats of 144 bits", len(beats) == 4 and all(0 <= b < 1 << 144 for b in beats))
    check("unpack restores every channel", pc.unpack_beats(beats) == channels)
    field = (beats[1] >> 36) & ((1 << 36) - 1)
    check("channel 5 sits in beat 1 at bits 71:36, I low, Q high",
          field & 0x3FFFF == 131071 and field >> 18 == 0x20000)
    lines = pc.format_output_lines(pc.OutputVector(channels, True))
    check("output lines: 36 hex digits, last flag only on beat 3",
          [line.split()[0] for line in lines] == ["0", "0", "0", "1"] and all(len(line.split()[1]) == 36 for line in lines))
    check("input line format", pc.format_input_line(4, 0, 1, pc.encode_sample(-1, 5)) == "4 0 1 005fff")
    check("sample decode is signed", pc.decode_sample(pc.encode_sample(-2048, 2047)) == (-2048, 2047))


def test_lanes():
    section("lane count")
    generator = random.Random(9)
    beats = pc.build_config_packet(pc.P4, 1)
    beats += [(0, 1 if i % 37 == 36 else 0, pc.encode_sample(generator.randint(-2048, 2047), generator.randint(-2048, 2047)))
              for i in range(120)]
    four = pc.PulseCompressor(lanes=4).run(beats)
    two = pc.PulseCompressor(lanes=2).run(beats)
    check("LANES=2 gives the same results as LANES=4", four == two and len(four) == 120)
    check("slot length 4 and 8 cycles", pc.PulseCompressor(4).slot_cycles == 4 and pc.PulseCompressor(2).slot_cycles == 8)
    try:
        pc.PulseCompressor(lanes=3)
        refused = False
    except ValueError:
        refused = True
    check("LANES=3 is refused", refused)


def main():
    for test in (test_rounding, test_complex_helpers, test_twiddles, test_ramps, test_code_definitions,
                 test_float_echoes, test_fixed_against_float, test_saturation, test_history,
                 test_configuration, test_packing, test_lanes):
        try:
            test()
        except Exception as error:
            check("%s ran to the end" % test.__name__, False, "%s: %s" % (type(error).__name__, error))
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
