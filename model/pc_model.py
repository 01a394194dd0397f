# Iliamna-PC reference model

import math
from collections import namedtuple

import numpy as np

FRANK = 0
P4 = 1

CODE_LENGTH = 256
GROUP = 16
CHANNELS = 16
HISTORY_LIMIT = 255
CONFIG_BEATS = 17
TWIDDLE_UNIT = 2048
RAMP_UNIT = 2047
COMMIT_GAP = 80

SAMPLE_BITS = 12
STAGE_ONE_BITS = 16
RAMP_BITS = 17
OUTPUT_BITS = 18

OutputVector = namedtuple("OutputVector", ["channels", "last"])


# Integer helpers

def rhe(value, shift):
    """value / 2**shift rounded half to even, exact for any integer."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def complex_rhe(value, shift):
    return (rhe(value[0], shift), rhe(value[1], shift))


def complex_sat(value, bits):
    return (sat(value[0], bits), sat(value[1], bits))


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def complex_add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def rotate(value, power):
    """Multiply by (-j)**power with swaps and sign changes."""
    power %= 4
    real, imag = value
    if power == 0:
        return (real, imag)
    if power == 1:
        return (imag, -real)
    if power == 2:
        return (-real, -imag)
    return (-imag, real)


# Twiddles

def twiddle(exponent):
    """W16**exponent at the 2**11 scale; trivial exponents are exact."""
    exponent %= 16
    if exponent % 4 == 0:
        return rotate((TWIDDLE_UNIT, 0), exponent // 4)
    angle = 2.0 * math.pi * exponent / 16.0
    return (round(TWIDDLE_UNIT * math.cos(angle)), round(-TWIDDLE_UNIT * math.sin(angle)))


def twiddle_multiply(value, exponent):
    exponent %= 16
    if exponent % 4 == 0:
        return rotate((value[0] * TWIDDLE_UNIT, value[1] * TWIDDLE_UNIT), exponent // 4)
    return complex_multiply(value, twiddle(exponent))


# Code definitions (Frank, 1963; Kretschmer and Lewis, 1983)

def p4_phase(index, length=CODE_LENGTH):
    return math.pi * index * index / length - math.pi * index


def code_phase(code_type, index):
    """Phase of element index (0..255) of the length-256 code."""
    if code_type == FRANK:
        row, column = divmod(index, GROUP)
        return 2.0 * math.pi * row * column / GROUP
    if code_type == P4:
        return p4_phase(index)
    raise ValueError("unknown code type %r" % (code_type,))


def code_sequence(code_type):
    return np.exp(1j * np.array([code_phase(code_type, i) for i in range(CODE_LENGTH)]))


def bin_for_branch(code_type, branch):
    """Stage-one bin s(k) that feeds branch k."""
    if code_type == FRANK:
        return (branch + 1) % GROUP
    return (branch + 9) % GROUP


def ramp_angle(code_type, branch, doppler_offset=0.0):
    """Phase of ramp entry k: W16**k, the P4 correction, then the Doppler offset."""
    angle = -2.0 * math.pi * branch / GROUP
    if code_type == P4:
        angle -= p4_phase(GROUP - 1 - branch)
    angle -= 2.0 * math.pi * doppler_offset * branch / GROUP
    return math.remainder(angle, 2.0 * math.pi)


def unit_ramp(code_type, doppler_offset=0.0):
    return np.exp(1j * np.array([ramp_angle(code_type, k, doppler_offset) for k in range(GROUP)]))


def quantize_phasor(angle, unit=RAMP_UNIT):
    return (round(unit * math.cos(angle)), round(unit * math.sin(angle)))


def default_ramp(code_type, doppler_offset=0.0):
    """Ramp table of 16 (RI, RQ) entries at the 2047 scale."""
    return [quantize_phasor(ramp_angle(code_type, k, doppler_offset)) for k in range(GROUP)]


# Stream words

def encode_sample(real, imag):
    return (real & 0xFFF) | ((imag & 0xFFF) << 12)


def decode_sample(data):
    return (to_signed(data, SAMPLE_BITS), to_signed(data >> 12, SAMPLE_BITS))


def encode_header(code_type, scale):
    return (code_type & 1) | ((scale & 3) << 1)


def build_config_packet(code_type, scale=0, doppler_offset=0.0, ramp=None):
    """Configuration packet as 17 beats of (tuser, tlast, data).

    doppler_offset is in channel spacings (16 cycles per code): entry k gets
    the extra factor exp(-j*2*pi*doppler_offset*k/16), so channel d then
    holds what channel d + doppler_offset held with no offset.
    """
    if ramp is None:
        ramp = default_ramp(code_type, doppler_offset)
    if len(ramp) != GROUP:
        raise ValueError("a ramp table has 16 entries")
    beats = [(1, 0, encode_header(code_type, scale))]
    for index, (real, imag) in enumerate(ramp):
        if not (-2048 <= real <= 2047 and -2048 <= imag <= 2047):
            raise ValueError("ramp entry %d out of 12-bit range" % index)
        beats.append((1, 1 if index == GROUP - 1 else 0, encode_sample(real, imag)))
    return beats


# Output beats

def pack_beats(channels):
    """Four 144-bit beats; channel 4b+i at bits 36i+35:36i, I low, Q high."""
    if len(channels) != CHANNELS:
        raise ValueError("a vector has 16 channels")
    beats = []
    for beat in range(4):
        word = 0
        for lane in range(4):
            real, imag = channels[4 * beat + lane]
            field = (real & 0x3FFFF) | ((imag & 0x3FFFF) << 18)
            word |= field << (36 * lane)
        beats.append(word)
    return beats


def unpack_beats(beats):
    channels = []
    for word in beats:
        for lane in range(4):
            field = word >> (36 * lane)
            channels.append((to_signed(field, OUTPUT_BITS), to_signed(field >> 18, OUTPUT_BITS)))
    return channels


def format_input_line(gap, tuser, tlast, data):
    return "%d %d %d %06x" % (gap, tuser, tlast, data & 0xFFFFFF)


def format_output_lines(vector):
    channels, last = vector
    words = pack_beats(channels)
    lines = []
    for beat, word in enumerate(words):
        flag = 1 if (last and beat == 3) else 0
        lines.append("%d %036x" % (flag, word))
    return lines


# Datapath

def stage_one(taps):
    """First and second pass over 16 masked taps; returns (Z, B)."""
    operand = {}
    for group in range(4):
        for p in range(4):
            total = (0, 0)
            for q in range(4):
                total = complex_add(total, rotate(taps[group + 4 * q], q * p))
            product = twiddle_multiply(total, group * p)
            value = complex_rhe(product, 10)
            if complex_sat(value, STAGE_ONE_BITS) != value:
                raise ArithmeticError("stage-one operand overflow")
            operand[(group, p)] = value
    bins = [None] * GROUP
    for p in range(4):
        for r in range(4):
            total = (0, 0)
            for group in range(4):
                total = complex_add(total, rotate(operand[(group, p)], group * r))
            bins[p + 4 * r] = complex_sat(complex_rhe(total, 1), STAGE_ONE_BITS)
    return operand, bins


def ramp_multiply(delayed, entry):
    return complex_sat(complex_rhe(complex_multiply(delayed, entry), 11), RAMP_BITS)


def stage_two(branches, scale):
    """Doppler DFT over the 16 ramped branches; returns the 16 output channels."""
    if not 0 <= scale <= 3:
        raise ValueError("output scale is 0..3")
    held = {}
    for group in range(4):
        for p in range(4):
            total = (0, 0)
            for q in range(4):
                total = complex_add(total, rotate(branches[group + 4 * q], q * p))
            held[(group, p)] = twiddle_multiply(total, group * p)
    channels = [None] * CHANNELS
    for p in range(4):
        for r in range(4):
            total = (0, 0)
            for group in range(4):
                total = complex_add(total, rotate(held[(group, p)], group * r))
            scaled = (total[0] << scale, total[1] << scale)
            channels[p + 4 * r] = complex_sat(complex_rhe(scaled, 14), OUTPUT_BITS)
    return channels


class PulseCompressor:
    """Bit-exact model of the block, one accepted input beat at a time."""

    def __init__(self, lanes=4, keep_trace=False):
        if lanes not in (2, 4):
            raise ValueError("lanes must be 4 or 2")
        self.lanes = lanes
        self.slot_cycles = GROUP // lanes
        self.keep_trace = keep_trace
        self.reset()

    def reset(self):
        self.code_type = FRANK
        self.scale = 0
        self.ramp = default_ramp(FRANK)
        self.shadow_code_type = FRANK
        self.shadow_scale = 0
        self.shadow_ramp = list(self.ramp)
        self.count = 0
        self.history = 0
        self.samples = [(0, 0)] * CODE_LENGTH
        self.bins = [[(0, 0)] * GROUP for _ in range(GROUP)]
        self.stat_overflow = False
        self.stat_cfg_error = False
        self.commit_pending = False
        self.packet_active = False
        self.packet_ignored = False
        self.packet_beats = 0
        self.commits = 0
        self.trace = None

    def record_overflow(self):
        """Note a beat or marker that the caller dropped at a full FIFO."""
        self.stat_overflow = True

    def push(self, tuser, tlast, data, gap=None):
        """Process one accepted beat; returns the output vectors it completes.

        gap is the number of idle cycles before the beat. It matters only for
        a header that follows a well-formed packet with no sample between:
        gap 0 finds the commit pending, gap >= 80 finds it done, and any other
        value depends on pipeline timing and is refused. None means the
        sender kept the 80-cycle gap.
        """
        data &= 0xFFFFFF
        if tuser:
            self._config_beat(bool(tlast), data, gap)
            return []
        if self.commit_pending:
            self._commit()
        if self.packet_active:
            self.packet_active = False
            self.stat_cfg_error = True
        return [self._sample(decode_sample(data), bool(tlast))]

    def run(self, beats):
        vectors = []
        for beat in beats:
            vectors.extend(self.push(*beat))
        return vectors

    def _config_beat(self, tlast, data, gap):
        if not self.packet_active:
            if self.commit_pending:
                if gap is None or gap >= COMMIT_GAP:
                    self._commit()
                elif gap != 0:
                    raise ValueError("header %d cycles after a packet: outcome depends on timing" % gap)
            self.packet_active = True
            self.packet_ignored = self.commit_pending
            self.packet_beats = 0
            if self.packet_ignored:
                self.stat_cfg_error = True
        self.packet_beats += 1
        index = self.packet_beats
        if not self.packet_ignored:
            if index == 1:
                self.shadow_code_type = data & 1
                self.shadow_scale = (data >> 1) & 3
            elif index <= CONFIG_BEATS:
                self.shadow_ramp[index - 2] = decode_sample(data)
            if index == CONFIG_BEATS and not tlast:
                self.stat_cfg_error = True
        if tlast:
            self.packet_active = False
            if self.packet_ignored:
                return
            if index < CONFIG_BEATS:
                self.stat_cfg_error = True
            elif index == CONFIG_BEATS:
                self.commit_pending = True

    def _commit(self):
        self.code_type = self.shadow_code_type
        self.scale = self.shadow_scale
        self.ramp = list(self.shadow_ramp)
        self.history = 0
        self.commit_pending = False
        self.commits += 1

    def _sample(self, sample, last):
        count = self.count
        history = self.history

        # Gather taps, masked by history depth
        taps = [sample]
        for m in range(1, GROUP):
            if GROUP * m <= history:
                taps.append(self.samples[(count - GROUP * m) % CODE_LENGTH])
            else:
                taps.append((0, 0))
        self.samples[count] = sample

        operand, bins = stage_one(taps)
        self.bins[count % GROUP] = bins

        # Select delayed bins and apply the ramp
        delayed = []
        for k in range(GROUP):
            if k > history:
                delayed.append((0, 0))
            else:
                delayed.append(self.bins[(count - k) % GROUP][bin_for_branch(self.code_type, k)])
        branches = [ramp_multiply(delayed[k], self.ramp[k]) for k in range(GROUP)]
        channels = stage_two(branches, self.scale)

        if self.keep_trace:
            self.trace = {
                "count": count,
                "history": history,
                "taps": taps,
                "operand": operand,
                "bins": bins,
                "delayed": delayed,
                "branches": branches,
                "channels": channels,
                "code_type": self.code_type,
                "ramp": list(self.ramp),
                "scale": self.scale,
            }

        self.count = (count + 1) % CODE_LENGTH
        self.history = 0 if last else min(history + 1, HISTORY_LIMIT)
        return OutputVector(channels, last)


# Floating-point reference

def float_compress(samples, code_type, ramp=None, exact_bins=None):
    """Matched filter and Doppler bank in floating point, zero history before sample 0.

    Returns an array [len(samples), 16] at the DFT's own scale (the fixed-point
    output is this times 2**s / 8, with the ramp at its quantized value).
    """
    samples = np.asarray(samples, dtype=complex)
    if ramp is None:
        ramp = unit_ramp(code_type)
    ramp = np.asarray(ramp, dtype=complex)
    if exact_bins is None:
        exact_bins = [bin_for_branch(code_type, k) for k in range(GROUP)]
    weights = np.exp(-2j * np.pi / GROUP)
    length = len(samples)
    padded = np.concatenate([np.zeros(CODE_LENGTH, dtype=complex), samples])
    m = np.arange(GROUP)
    result = np.zeros((length, CHANNELS), dtype=complex)
    channel_phase = weights ** np.outer(np.arange(GROUP), np.arange(CHANNELS))
    for n in range(length):
        delayed = np.zeros(GROUP, dtype=complex)
        for k in range(GROUP):
            taps = padded[CODE_LENGTH + n - k - GROUP * m]
            delayed[k] = np.sum(taps * weights ** (m * exact_bins[k]))
        result[n] = (delayed * ramp) @ channel_phase
    return result
