"""Bit-exact frame model of the LUBIN-NLEC data path and frame sequencer."""

from collections import Counter
from dataclasses import dataclass, field

import tables

BANDS = 16
FRAME = 12
SLOT_CYCLES = 5
FRAME_CYCLES = FRAME * SLOT_CYCLES
SILENT_STOP = 5                 # frames in a row with no rx_valid that stop the sequencer
PROTO = 64
TAPS = 3
DELAY_LINE = 63                 # analysis plus synthesis delay in samples
CLEAN_OFFSET = 145              # clean sample N_m + n at T_m + 145 + 5n

H = tables.PROTO_H
G = tables.SYNTH_G
C = tables.TWIDDLE
R = tables.RECIP

ADDR_CTRL = 0x010
ADDR_BAND_EN = 0x014
ADDR_ERRORS = 0x018
ADDR_STEP = 0x040
ADDR_DELAY = 0x080
ADDR_WEIGHT = 0x400

RX_MISSING = 1 << 0
RX_EXTRA = 1 << 1
REF_MISSING = 1 << 2
REF_EXTRA = 1 << 3
RESYNC = 1 << 4

# Quantization points in data-path order, as named in the number-format table.
SAT_POINTS = ("m2", "m4", "b3", "b5", "u", "T", "X", "d", "w", "e", "mu_e",
              "T_inv", "p", "A", "clean")


# ROUNDING AND SATURATION

def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return top if value > top else -top - 1 if value < -top - 1 else value


def usat(value, bits):
    top = (1 << bits) - 1
    return top if value > top else 0 if value < 0 else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


class Tally(Counter):
    """Counts the values that each quantization point clamped."""

    def sat(self, point, value, bits):
        clamped = sat(value, bits)
        if clamped != value:
            self[point] += 1
        return clamped

    def usat(self, point, value, bits):
        clamped = usat(value, bits)
        if clamped != value:
            self[point] += 1
        return clamped

    def sat_pair(self, point, pair, bits):
        return (self.sat(point, pair[0], bits), self.sat(point, pair[1], bits))


def exact(pair, bits, what):
    if not (fits(pair[0], bits) and fits(pair[1], bits)):
        raise OverflowError(f"{what} {pair} exceeds s{bits}")
    return pair


# COMPLEX HELPERS

def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def rotate(x, quarters):
    """Multiply by (-j)^quarters."""
    i, q = x
    quarters %= 4
    if quarters == 0:
        return (i, q)
    if quarters == 1:
        return (q, -i)
    if quarters == 2:
        return (-i, -q)
    return (-q, i)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a times conj(b)."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def power(x):
    return x[0] * x[0] + x[1] * x[1]


def rnd_pair(pair, shift):
    return (rnd(pair[0], shift), rnd(pair[1], shift))


# BASIS GENERATOR

def basis(x, tally):
    i, q = x
    m2 = tally.usat("m2", rnd(i * i + q * q, 15), 16)
    m4 = tally.usat("m4", rnd(m2 * m2, 15), 16)
    b3 = tally.sat_pair("b3", (rnd(i * m2, 15), rnd(q * m2, 15)), 16)
    b5 = tally.sat_pair("b5", (rnd(i * m4, 15), rnd(q * m4, 15)), 16)
    return m2, b3, m4, b5


# ANALYSIS

def polyphase(samples, last, tally):
    sums = []
    for r in range(BANDS):
        acc_i = acc_q = 0
        for l in range(PROTO // BANDS):
            n = last - r - BANDS * l
            if n < 0:
                break
            tap = H[r + BANDS * l]
            acc_i += tap * samples[n][0]
            acc_q += tap * samples[n][1]
        sums.append(tally.sat_pair("u", (rnd(acc_i, 15), rnd(acc_q, 15)), 20))
    return sums


def rotation(sums, last):
    return [sums[(last - s) % BANDS] for s in range(BANDS)]


def dft_stages(v, tally, inverse=False):
    """Radix-4 16-point DFT in the two stages of the specification.

    The forward transform has stage widths s22 and s24; the inverse uses j
    for -j, conj(C) and the widths s18 and s20.
    """
    sign = -1 if inverse else 1
    stage_bits, out_bits = (18, 20) if inverse else (22, 24)
    point = "T_inv" if inverse else "T"
    twiddled = [[None] * 4 for _ in range(4)]
    for b in range(4):
        for k1 in range(4):
            total = (0, 0)
            for a in range(4):
                total = add(total, rotate(v[4 * a + b], sign * a * k1))
            exact(total, stage_bits, "stage 1")
            product = cmul_conj(total, C[b * k1]) if inverse else cmul(total, C[b * k1])
            twiddled[b][k1] = tally.sat_pair(point, rnd_pair(product, 14), stage_bits)
    out = [None] * BANDS
    for k1 in range(4):
        for k2 in range(4):
            total = (0, 0)
            for b in range(4):
                total = add(total, rotate(twiddled[b][k1], sign * b * k2))
            out[k1 + 4 * k2] = exact(total, out_bits, "stage 2")
    return out


def analysis(samples, last, tally):
    sums = polyphase(samples, last, tally)
    return sums, dft_stages(rotation(sums, last), tally)


# CONFIGURATION

@dataclass
class Config:
    taps: int = TAPS
    ctrl: int = 0
    band_en: int = 0xFFFF
    step: list = field(default_factory=lambda: [0] * BANDS)
    delay: list = field(default_factory=lambda: [0] * BANDS)

    @property
    def adapt_en(self):
        return bool(self.ctrl & 1)

    @property
    def cancel_en(self):
        return bool(self.ctrl & 2)

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr == ADDR_CTRL:
            self.ctrl = data & 0x3
        elif addr == ADDR_BAND_EN:
            self.band_en = data & 0xFFFF
        elif ADDR_STEP <= addr < ADDR_STEP + 4 * BANDS and addr % 4 == 0:
            self.step[(addr - ADDR_STEP) // 4] = data & 0xFFFF
        elif ADDR_DELAY <= addr < ADDR_DELAY + 4 * BANDS and addr % 4 == 0:
            self.delay[(addr - ADDR_DELAY) // 4] = min(data & 0x1F, 31 - self.taps)
        else:
            raise ValueError(f"no staged register at 0x{addr:03x}")

    def snapshot(self):
        return Config(self.taps, self.ctrl, self.band_en, list(self.step), list(self.delay))


# CORE

@dataclass
class BandTrace:
    estimate: tuple
    error: tuple
    power: int
    exponent: int
    mantissa: int
    scaled_error: tuple


@dataclass
class FrameTrace:
    index: int
    polyphase: dict             # channel -> 16 u_r, r order
    bands: dict                 # "b3", "b5" -> X_t[0..15]; "rx" -> d[0..15]
    kernel: list                # BandTrace per band
    band_out: list              # E_b
    inverse: list               # z[0..15]
    clean: list                 # (t, (i, q))


class Core:
    """Frame-level data path: basis, analysis, kernel, synthesis."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.tally = Tally()
        self.channels = {"b3": [], "b5": [], "rx": []}
        self.history = {3: [], 5: []}
        self.weights = [[[(0, 0)] * taps for _ in range(2)] for _ in range(BANDS)]
        self.power = [0] * BANDS
        self.overlap = {}
        self.frame = 0

    def regressor(self, term, band, frame):
        if frame < 0:
            return (0, 0)
        return self.history[term][frame][band]

    def kernel_band(self, band, d, config):
        m = self.frame
        delay = config.delay[band]
        regs = [[self.regressor(term, band, m - delay - k) for k in range(self.taps)]
                for term in (3, 5)]
        weights = self.weights[band]

        total = (0, 0)
        for t in range(2):
            for k in range(self.taps):
                total = add(total, cmul(weights[t][k], regs[t][k]))
        exact(total, 32, "filter sum")
        estimate = exact(rnd_pair(total, 8), 24, "estimate")
        error = self.tally.sat_pair("e", (d[0] - estimate[0], d[1] - estimate[1]), 16)

        newest = power(regs[0][0]) + power(regs[1][0])
        self.power[band] += rnd(newest - self.power[band], 3)
        level = self.power[band]
        if not 0 <= level < 1 << 25:
            raise OverflowError(f"power estimate {level} exceeds u25")

        floor_level = level + 1024
        exponent = floor_level.bit_length() - 1
        index = (floor_level >> (exponent - 6)) % 64
        mantissa = rnd(config.step[band] * R[index], 16)
        scaled = self.tally.sat_pair(
            "mu_e", (rnd(mantissa * error[0], exponent - 4), rnd(mantissa * error[1], exponent - 4)), 16)

        enabled = bool(config.band_en >> band & 1)
        if config.adapt_en and enabled:
            for t in range(2):
                for k in range(self.taps):
                    delta = rnd_pair(cmul_conj(scaled, regs[t][k]), 12)
                    weights[t][k] = self.tally.sat_pair("w", add(weights[t][k], delta), 16)
        out = error if config.cancel_en and enabled else d
        return out, BandTrace(estimate, error, level, exponent, mantissa, scaled)

    def synthesis(self, band_out, last):
        z = dft_stages(band_out, self.tally, inverse=True)
        for n in range(PROTO):
            t = last + n
            q = (t - DELAY_LINE) % BANDS
            product = self.tally.sat_pair("p", rnd_pair((G[n] * z[q][0], G[n] * z[q][1]), 13), 20)
            self.overlap[t] = self.tally.sat_pair("A", add(self.overlap.get(t, (0, 0)), product), 20)
        clean = []
        for t in range(last, last + FRAME):
            clean.append((t, self.tally.sat_pair("clean", rnd_pair(self.overlap.pop(t), 2), 16)))
        return z, clean

    def process_frame(self, samples, config):
        """samples: twelve (ref, rx) pairs of the frame, in slot order."""
        m = self.frame
        last = FRAME * m + FRAME - 1
        for ref, rx in samples:
            _, b3, _, b5 = basis(ref, self.tally)
            self.channels["b3"].append(b3)
            self.channels["b5"].append(b5)
            self.channels["rx"].append(rx)

        sums, bands = {}, {}
        for name, channel in self.channels.items():
            sums[name], y = analysis(channel, last, self.tally)
            if name == "rx":
                bands[name] = [self.tally.sat_pair("d", rnd_pair(v, 2), 16) for v in y]
            else:
                bands[name] = [self.tally.sat_pair("X", rnd_pair(v, 6), 12) for v in y]
        self.history[3].append(bands["b3"])
        self.history[5].append(bands["b5"])

        band_out, traces = [], []
        for band in range(BANDS):
            out, trace = self.kernel_band(band, bands["rx"][band], config)
            band_out.append(out)
            traces.append(trace)

        z, clean = self.synthesis(band_out, last)
        self.frame += 1
        return FrameTrace(m, sums, bands, traces, band_out, z, clean)

    def weight_words(self):
        """The WEIGHT registers in address order: band, tap (0..3), term."""
        words = []
        for band in range(BANDS):
            for k in range(4):
                for t in range(2):
                    i, q = self.weights[band][t][k] if k < self.taps else (0, 0)
                    words.append((q & 0xFFFF) << 16 | (i & 0xFFFF))
        return words


# FRAME SEQUENCER

@dataclass
class Slot:
    """One 5-cycle slot of the port timeline."""
    ref: tuple = (0, 0)
    rx: tuple = (0, 0)
    rx_valid: int = 0b00001     # bit c: strobe in cycle c of the slot
    ref_valid: int = 0b00001


@dataclass
class Strobe:
    cycle: int
    ref: tuple
    rx: tuple
    rx_taken: bool
    ref_taken: bool


@dataclass
class Timeline:
    frames: list                # twelve Strobe per frame
    stopped: list               # frame index -> sequencer stopped after it
    errors: int
    events: list                # (cycle, bit)
    running: bool               # still running at the end of the timeline
    pending: int                # strobes of an unfinished frame


def sequence(slots):
    """Cycle-level frame sequencer over a port timeline.

    Cycle 0 is cycle 0 of slot 0. A frame whose twelve strobes all lack
    rx_valid is processed with zero receive samples; the fifth such frame
    in a row stops the sequencer, since it carries the clean sample of the
    last received sample. Its slot 11 runs to its end, so strobes in the
    remaining four cycles count as extra; from the next slot boundary the
    sequencer waits for rx_valid, and a lone ref_valid there is ignored
    without an error bit.
    """
    frames, stopped, events = [], [], []
    errors = 0
    running = False
    silent = 0
    accept_from = 0
    halt_at = None
    strobe = None
    current = []

    def flag(cycle, bit):
        nonlocal errors
        errors |= bit
        events.append((cycle, bit))

    for cycle in range(len(slots) * SLOT_CYCLES):
        slot = slots[cycle // SLOT_CYCLES]
        phase = cycle % SLOT_CYCLES
        rx_valid = slot.rx_valid >> phase & 1
        ref_valid = slot.ref_valid >> phase & 1

        if running and halt_at is not None and cycle >= halt_at:
            running = False
            accept_from = halt_at
            halt_at = None
        if not running:
            if cycle >= accept_from and rx_valid:
                running = True
                strobe = cycle
            else:
                continue

        if cycle != strobe or halt_at is not None:
            if rx_valid:
                flag(cycle, RX_EXTRA)
            if ref_valid:
                flag(cycle, REF_EXTRA)
            continue

        if not rx_valid:
            flag(cycle, RX_MISSING)
        if not ref_valid:
            flag(cycle, REF_MISSING)
        current.append(Strobe(cycle, slot.ref if ref_valid else (0, 0),
                              slot.rx if rx_valid else (0, 0), bool(rx_valid), bool(ref_valid)))
        strobe += SLOT_CYCLES
        if len(current) == FRAME:
            silent = 0 if any(s.rx_taken for s in current) else silent + 1
            stop = silent == SILENT_STOP
            if stop:
                silent = 0
            frames.append(current)
            stopped.append(stop)
            current = []
            if stop:
                flag(cycle, RESYNC)
                halt_at = cycle + SLOT_CYCLES

    return Timeline(frames, stopped, errors, events, running and halt_at is None, len(current))


# WHOLE STREAM

@dataclass
class CleanSample:
    t: int
    value: tuple
    source_cycle: int           # strobe of receive sample t - 63, or -1
    out_cycle: int              # clean_valid cycle


@dataclass
class Result:
    timeline: Timeline
    frames: list                # FrameTrace
    clean: list                 # CleanSample
    weights: list               # 128 WEIGHT words
    errors: int
    tally: Tally
    configs: list               # active Config per frame


def run(slots, writes=(), taps=TAPS):
    """Play a port timeline with configuration writes (frame, addr, data)."""
    timeline = sequence(slots)
    core = Core(taps)
    staged = Config(taps=taps)
    pending = sorted(writes, key=lambda w: w[0])
    if pending and pending[-1][0] >= len(timeline.frames):
        raise ValueError(f"write at frame {pending[-1][0]} after the last frame")

    traces, configs, clean = [], [], []
    strobe_cycles = []
    for m, strobes in enumerate(timeline.frames):
        while pending and pending[0][0] <= m:
            _, addr, data = pending.pop(0)
            staged.write(addr, data)
        active = staged.snapshot()
        configs.append(active)
        strobe_cycles.extend(s.cycle for s in strobes)
        trace = core.process_frame([(s.ref, s.rx) for s in strobes], active)
        traces.append(trace)
        last_strobe = strobes[-1].cycle
        for n, (t, value) in enumerate(trace.clean):
            source = t - DELAY_LINE
            clean.append(CleanSample(t, value, strobe_cycles[source] if source >= 0 else -1,
                                     last_strobe + CLEAN_OFFSET + SLOT_CYCLES * n))

    return Result(timeline, traces, clean, core.weight_words(), timeline.errors, core.tally, configs)
