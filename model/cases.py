"""Stimulus of the test cases: port timelines and configuration writes."""

import random
from dataclasses import dataclass, field

import lubin_model as lm

FULL = 32767


# SIGNAL SOURCES

class Source:
    """Deterministic test signals.

    Only random() and float additions and products are used, because those
    give the same numbers on every platform and Python version.
    """

    def __init__(self, seed):
        self.random = random.Random(seed)

    def gauss(self):
        return sum(self.random.random() for _ in range(12)) - 6.0

    def complex_gauss(self, rms):
        return complex(self.gauss() * rms, self.gauss() * rms)

    def integer(self, low, high):
        return low + int(self.random.random() * (high - low + 1))

    def pair(self, low, high):
        return (self.integer(low, high), self.integer(low, high))

    def choice(self, items):
        return items[int(self.random.random() * len(items))]


def to_int(value):
    scaled = value * 32768.0
    magnitude = int(abs(scaled) + 0.5)
    result = -magnitude if scaled < 0 else magnitude
    return max(-32768, min(FULL, result))


def to_pair(value):
    return (to_int(value.real), to_int(value.imag))


def to_complex(pair):
    return complex(pair[0], pair[1]) / 32768.0


def clip(value, limit):
    return complex(max(-limit, min(limit, value.real)), max(-limit, min(limit, value.imag)))


# ECHO PATH

@dataclass
class EchoPath:
    delay: int                  # bulk delay in samples
    fir3: list                  # taps on x|x|^2
    fir5: list                  # taps on x|x|^4

    def apply(self, reference):
        third = []
        fifth = []
        for pair in reference:
            x = to_complex(pair)
            level = x.real * x.real + x.imag * x.imag
            third.append(x * level)
            fifth.append(x * level * level)
        echo = []
        for n in range(len(reference)):
            total = 0j
            for l, (c3, c5) in enumerate(zip(self.fir3, self.fir5)):
                index = n - self.delay - l
                if index >= 0:
                    total += c3 * third[index] + c5 * fifth[index]
            echo.append(total)
        return echo


WORKLOAD_ECHO = EchoPath(
    delay=34,
    fir3=[0.20 + 0.05j, 0.45 - 0.10j, 0.15 + 0.08j, -0.05 + 0.02j],
    fir5=[-0.10 + 0.03j, -0.18 + 0.06j, -0.06 - 0.02j, 0.02 + 0.01j],
)


def echo_stream(source, samples, echo, ref_rms=0.3, far_rms=0.002, noise_rms=0.0005):
    """Reference and receive of a line with a nonlinear echo."""
    reference = [to_pair(clip(source.complex_gauss(ref_rms), 0.999)) for _ in range(samples)]
    far = [source.complex_gauss(far_rms) for _ in range(samples)]
    noise = [source.complex_gauss(noise_rms) for _ in range(samples)]
    receive = [to_pair(e + f + w) for e, f, w in zip(echo.apply(reference), far, noise)]
    return reference, receive


# CASE DESCRIPTION

@dataclass
class Case:
    name: str
    slots: list
    writes: list = field(default_factory=list)
    taps: int = lm.TAPS


def plain_slots(reference, receive):
    return [lm.Slot(ref, rx) for ref, rx in zip(reference, receive)]


def finish(slots):
    """Append empty slots until the sequencer stops after its silent frames.

    The trailer holds six frames of slots: the rest of the last frame and the
    five silent frames that stop the sequencer, cut after the last strobe.

    The stopped sequencer changes no state, so ERRORS and the clean count
    do not depend on how long the testbench idles after the stimulus.
    """
    trailer = slots + [lm.Slot(rx_valid=0, ref_valid=0) for _ in range((lm.SILENT_STOP + 1) * lm.FRAME + 1)]
    timeline = lm.sequence(trailer)
    if not timeline.stopped or not timeline.stopped[-1]:
        raise RuntimeError("sequencer did not stop in the trailer")
    last_strobe = timeline.frames[-1][-1].cycle
    return trailer[:(last_strobe + lm.SLOT_CYCLES - 1) // lm.SLOT_CYCLES + 1]


def all_bands(base, value):
    return [(0, base + 4 * band, value) for band in range(lm.BANDS)]


def running_config(step=0x4000, delay=2, ctrl=3):
    return ([(0, lm.ADDR_CTRL, ctrl), (0, lm.ADDR_BAND_EN, 0xFFFF)]
            + all_bands(lm.ADDR_STEP, step) + all_bands(lm.ADDR_DELAY, delay))


# CASES

def echo_case(name, frames, seed, writes=None, echo=WORKLOAD_ECHO):
    reference, receive = echo_stream(Source(seed), frames * lm.FRAME, echo)
    return Case(name, finish(plain_slots(reference, receive)),
                running_config() if writes is None else writes)


def workload():
    return echo_case("workload", 200, 1001)


def short():
    return echo_case("short", 30, 1008)


def strobes():
    reference, receive = echo_stream(Source(1002), 64 * lm.FRAME, WORKLOAD_ECHO)
    slots = plain_slots(reference, receive)

    def at(frame, slot, rx_valid, ref_valid=0b00001):
        index = 2 + frame * lm.FRAME + slot
        slots[index].rx_valid = rx_valid
        slots[index].ref_valid = ref_valid

    # lone ref strobes before the start set no bit
    slots[0].rx_valid = slots[1].rx_valid = 0
    slots[1].ref_valid = 0b01001

    at(3, 5, 0)                                 # rx missing
    at(5, 0, 0b00001, 0)                        # ref missing
    at(6, 11, 0, 0)                             # both missing, last slot
    at(8, 2, 0b01001)                           # rx extra
    at(9, 7, 0b00001, 0b00011)                  # ref extra
    at(10, 4, 0b11111, 0b11111)                 # both high in every cycle
    for slot in range(11):                      # eleven rx missing, no resync
        at(12, slot, 0)
    for slot in range(6, 18):                   # twelve missing over two frames
        at(14, slot, 0)
    for slot in range(12):                      # ref missing all frame
        at(17, slot, 0b00001, 0)
    at(19, 3, 0b10000, 0b10000)                 # strobe late, in cycle 4
    at(20, 9, 0b00010)                          # rx one cycle late
    at(22, 11, 0b10001, 0b10001)                # extra in the last cycle
    at(24, 0, 0b00110, 0b00100)                 # first slot of a frame
    for slot in range(12):                      # every slot of a frame doubled
        at(26, slot, 0b00101, 0b00101)
    return Case("strobes", finish(slots), running_config())


class PausedStream:
    """Builds a slot timeline whose strobes sit in one cycle of each slot."""

    def __init__(self, reference, receive):
        self.samples = list(zip(reference, receive))
        self.next = 0
        self.slots = []

    def play(self, count, phase):
        for _ in range(count):
            ref, rx = self.samples[self.next]
            self.next += 1
            self.slots.append(lm.Slot(ref, rx, 1 << phase, 1 << phase))

    def pause(self, count):
        for _ in range(count):
            ref, rx = self.samples[self.next]
            self.next += 1
            self.slots.append(lm.Slot(ref, rx, 0, 0))


def resync():
    frame = lm.FRAME
    stop = lm.SILENT_STOP * frame               # the silent frames that stop the sequencer
    reference, receive = echo_stream(Source(1003), 120 * frame, WORKLOAD_ECHO)
    line = PausedStream(reference, receive)
    line.play(5 * frame, 0)
    line.pause(frame)                           # one silent frame: the sequencer runs on
    line.play(5 * frame, 0)
    line.pause(stop)                            # frame-aligned, back in the first allowed cycle
    line.play(5 * frame, 0)                     # relative phase 0
    line.play(6, 0)
    line.pause(6 + stop + 3)                    # mid-frame, back three slots after the stop
    line.play(5 * frame, 1)                     # relative phase 1
    line.pause(stop + frame + 5)
    line.play(5 * frame + 4, 3)                 # relative phase 2
    line.pause(frame - 4 + stop + 1)
    line.play(5 * frame, 1)                     # relative phase 3
    line.pause(stop + 20)
    line.play(5 * frame + 7, 0)                 # relative phase 4
    line.play(7 * frame, 2)                     # phase jump without a pause, taken after the stop
    return Case("resync", finish(line.slots), running_config())


def bulk_delay():
    echo = EchoPath(delay=lm.FRAME * 29 + 10, fir3=WORKLOAD_ECHO.fir3, fir5=WORKLOAD_ECHO.fir5)
    delays = [28, 29, 30, 31, 0xFF, 0x3C] + [31] * 10
    writes = running_config(delay=0) + [(0, lm.ADDR_DELAY + 4 * b, d) for b, d in enumerate(delays)]
    return echo_case("bulkdelay", 72, 1004, writes, echo)


def config():
    # Two frames between writes: a core write takes about as long as a frame,
    # so the bench lands each one between the two take-ups around it.
    writes = [
        (0, lm.ADDR_CTRL, 1),
        *all_bands(lm.ADDR_STEP, 0x4000),
        *all_bands(lm.ADDR_DELAY, 2),
        (10, lm.ADDR_CTRL, 3),
        (20, lm.ADDR_BAND_EN, 0xA5A5),
        (23, lm.ADDR_STEP + 0, 0x1000),
        (25, lm.ADDR_STEP + 4 * 5, 0x7000),
        (27, lm.ADDR_STEP + 4 * 15, 0xFFFF),
        (29, lm.ADDR_DELAY + 4 * 1, 3),
        (31, lm.ADDR_DELAY + 4 * 2, 1),
        (33, lm.ADDR_DELAY + 4 * 3, 0x3F),
        (35, lm.ADDR_DELAY + 4 * 4, 0x25),
        (37, lm.ADDR_CTRL, 0),
        (39, lm.ADDR_CTRL, 2),
        (45, lm.ADDR_CTRL, 0xFFFFFFFD),
        (47, lm.ADDR_BAND_EN, 0x12345678),
        (49, lm.ADDR_STEP + 4 * 15, 0x12344000),
        (55, lm.ADDR_BAND_EN, 0xFFFF),
        *[(55 + 2 * band, lm.ADDR_DELAY + 4 * band, 2) for band in range(1, 5)],
        (67, lm.ADDR_CTRL, 0),
        (70, lm.ADDR_CTRL, 3),
    ]
    return echo_case("config", 80, 1005, writes)


def quiet():
    source = Source(1006)
    receive = [to_pair(clip(source.complex_gauss(0.1), 0.999)) for _ in range(40 * lm.FRAME)]
    slots = plain_slots([(0, 0)] * len(receive), receive)
    return Case("quiet", finish(slots), running_config())


def saturate(seed=1007):
    source = Source(seed)
    corners = [(FULL, FULL), (-32768, -32768), (FULL, -32768), (-32768, FULL),
               (-32768, 0), (0, -32768), (FULL, 0), (0, FULL)]
    quarter = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    slots = []

    # A weak tone at the centre of band 4 with a full-scale receive tone asks for
    # weights above 8, and the step ramps them there in about 57 frames.
    weak, loud = 10813, 32440
    for n in range(59 * lm.FRAME):
        i, q = quarter[n % 4]
        slots.append(lm.Slot((weak * i, weak * q), (loud * i, loud * q)))

    # An echo gain far beyond the weight range drives the errors into
    # saturation in many bands at once, which the inverse twiddle needs.
    reference = [to_pair(source.complex_gauss(0.2)) for _ in range(8 * lm.FRAME)]
    echo = EchoPath(delay=0, fir3=[40.0], fir5=[0.0]).apply(reference)
    slots += [lm.Slot(ref, to_pair(clip(e, 0.999))) for ref, e in zip(reference, echo)]

    for n in range(3 * lm.FRAME):               # corners against a full-scale constant
        slots.append(lm.Slot(corners[n % len(corners)], (FULL, FULL)))
    for n in range(4 * lm.FRAME):               # large random values
        slots.append(lm.Slot(source.pair(-32768, FULL), source.pair(-32768, FULL)))
    for n in range(3 * lm.FRAME):               # most negative corner on both ports
        slots.append(lm.Slot((-32768, -32768), (-32768, -32768)))
    for n in range(3 * lm.FRAME):               # random corners on both ports
        slots.append(lm.Slot(source.choice(corners), source.choice(corners)))
    writes = running_config(step=0xFFFF, delay=0)
    writes += [(0, lm.ADDR_STEP + 4 * b, 0x4000) for b in range(1, lm.BANDS, 4)]
    return Case("saturate", finish(slots), writes)


# RESTARTS

@dataclass
class StreamSet:
    name: str
    streams: list               # Case per stream, each played from its own core reset


class FinishedSums(dict):
    """Overlap store that keeps every sum as it leaves for the clean port."""

    def __init__(self):
        super().__init__()
        self.finished = {}

    def pop(self, t):
        self.finished[t] = super().pop(t)
        return self.finished[t]


def finished_sums(case, frames):
    """Overlap sums of the clean samples of the first frames of a stream.

    Every write of the case must be listed for frame 0.
    """
    core = lm.Core(case.taps)
    core.overlap = FinishedSums()
    config = lm.Config(taps=case.taps)
    for _, addr, data in case.writes:
        config.write(addr, data)
    for strobes in lm.sequence(case.slots).frames[:frames]:
        core.process_frame([(s.ref, s.rx) for s in strobes], config.snapshot())
    return core.overlap.finished


def on_boundary(value):
    """One LSB more in the overlap sum changes the clean sample."""
    return lm.sat(lm.rnd(value + 1, 2), 16) != lm.sat(lm.rnd(value, 2), 16)


def restarts(frames=12, hits=3, first_seed=1100, most=40):
    # The first frame after a reset adds its products to the stored sums of
    # samples 11 to 62, which hold the store's reset value. A wrong LSB there
    # shows only where the sum sits on a rounding boundary, so streams are
    # kept until each part of samples 15 to 62 has been on one in enough of
    # them. Samples 11 to 14 sum to zero in the first frame.
    counts = {(t, part): 0 for t in range(15, 63) for part in range(2)}
    streams = []
    seed = first_seed
    while min(counts.values()) < hits:
        if len(streams) == most:
            raise RuntimeError(f"restarts: {most} streams leave overlap sums off a rounding boundary")
        reference, receive = echo_stream(Source(seed), frames * lm.FRAME, WORKLOAD_ECHO, far_rms=0.05)
        stream = Case(f"restarts {seed}", finish(plain_slots(reference, receive)), running_config())
        sums = finished_sums(stream, 5)         # samples 11 to 70
        reached = [key for key in counts if on_boundary(sums[key[0]][key[1]])]
        if any(counts[key] < hits for key in reached):
            streams.append(stream)
            for key in reached:
                counts[key] += 1
        seed += 1
    return StreamSet("restarts", streams)


CASES = {
    "workload": workload,
    "strobes": strobes,
    "resync": resync,
    "bulkdelay": bulk_delay,
    "config": config,
    "quiet": quiet,
    "saturate": saturate,
    "short": short,
    "restarts": restarts,
}
