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
    """Append empty slots until the sequencer stops after a frame of no strobes.

    The stopped sequencer changes no state, so ERRORS and the clean count
    do not depend on how long the testbench idles after the stimulus.
    """
    trailer = slots + [lm.Slot(rx_valid=0, ref_valid=0) for _ in range(2 * lm.FRAME + 1)]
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

def workload(frames=200):
    source = Source(1001)
    reference, receive = echo_stream(source, frames * lm.FRAME, WORKLOAD_ECHO)
    return Case("workload", finish(plain_slots(reference, receive)), running_config())


CASES = {
    "workload": workload,
}
