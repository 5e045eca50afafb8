import random
from pathlib import Path

import numpy as np
import pytest

import cases
import lubin_model as lm
import tables

ROOT = Path(__file__).resolve().parents[2]


# ROUNDING AND SATURATION

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 1), (-1, 1, -1), (3, 1, 2), (-3, 1, -2),
    (2, 2, 1), (-2, 2, -1), (5, 2, 1), (-5, 2, -1), (6, 2, 2), (-6, 2, -2),
    (0x4000, 15, 1), (-0x4000, 15, -1), (0x3FFF, 15, 0), (-0x3FFF, 15, 0),
    (-7, 0, -7), (0, 4, 0),
])
def test_rnd_ties_away_from_zero(value, shift, expected):
    assert lm.rnd(value, shift) == expected


def test_saturation_limits():
    assert lm.sat(2047, 12) == 2047
    assert lm.sat(2048, 12) == 2047
    assert lm.sat(-2048, 12) == -2048
    assert lm.sat(-2049, 12) == -2048
    assert lm.usat(65536, 16) == 65535
    assert lm.usat(-1, 16) == 0


def test_tables_package_is_current():
    assert (ROOT / "rtl" / "lubin_tables_pkg.sv").read_text() == tables.package_text()


# DFT STAGES

def test_forward_dft_against_direct():
    rng = random.Random(5)
    for _ in range(20):
        v = [(rng.randint(-2**19, 2**19 - 1), rng.randint(-2**19, 2**19 - 1)) for _ in range(16)]
        tally = lm.Tally()
        y = lm.dft_stages(v, tally)
        direct = np.fft.fft(np.array([complex(*x) for x in v]))
        scale = sum(abs(complex(*x)) for x in v)
        for got, want in zip(y, direct):
            assert abs(complex(*got) - want) <= 4 + 2e-4 * scale
        assert not tally


def test_inverse_dft_against_direct():
    rng = random.Random(6)
    for _ in range(20):
        e = [(rng.randint(-2**15, 2**15 - 1), rng.randint(-2**15, 2**15 - 1)) for _ in range(16)]
        z = lm.dft_stages(e, lm.Tally(), inverse=True)
        direct = 16 * np.fft.ifft(np.array([complex(*x) for x in e]))
        scale = sum(abs(complex(*x)) for x in e)
        for got, want in zip(z, direct):
            assert abs(complex(*got) - want) <= 4 + 2e-4 * scale


def test_band_of_a_tone():
    """A tone at the centre of band 3 lands in d[3] at its own amplitude."""
    amplitude = 8000
    samples = []
    for n in range(96):
        w = np.exp(2j * np.pi * 3 * n / 16)
        samples.append((int(round(amplitude * w.real)), int(round(amplitude * w.imag))))
    sums, y = lm.analysis(samples, 95, lm.Tally())
    d = [lm.rnd_pair(v, 2) for v in y]
    assert abs(abs(complex(*d[3])) - amplitude) < 0.01 * amplitude
    assert all(abs(complex(*d[k])) < 0.01 * amplitude for k in (0, 6, 9, 12))


# KNOWN VALUES

def test_basis_known_values():
    tally = lm.Tally()
    assert lm.basis((16384, 0), tally) == (8192, (4096, 0), 2048, (1024, 0))
    assert not tally
    m2, b3, m4, b5 = lm.basis((-32768, -32768), tally)
    assert (m2, m4, b3, b5) == (65535, 65535, (-32768, -32768), (-32768, -32768))
    assert tally["m2"] == 1 and tally["m4"] == 1 and tally["b3"] == 2 and tally["b5"] == 2


def test_first_update_by_hand():
    """X3 = 0.5 alone and d = 0.25: P = 2^17, M = 0x4000, mu_e = 2.0, w = 1.0."""
    core = lm.Core()
    core.history[3].append([(1024, 0)] * 16)
    core.history[5].append([(0, 0)] * 16)
    config = lm.Config(ctrl=3, step=[0x4000] * 16)
    out, trace = core.kernel_band(5, (8192, 0), config)
    assert trace.power == 131072
    assert (trace.exponent, trace.mantissa) == (17, 16384)
    assert trace.scaled_error == (16384, 0)
    assert core.weights[5][0][0] == (4096, 0)
    assert core.weights[5][1][0] == (0, 0)
    assert out == (8192, 0)


def test_quiet_line_stays_zero():
    slots = [lm.Slot() for _ in range(24)] + [lm.Slot(rx_valid=0, ref_valid=0)] * 60
    result = lm.run(slots, [(0, lm.ADDR_CTRL, 3)])
    assert all(c.value == (0, 0) for c in result.clean)
    assert not any(result.weights)
    assert result.errors == lm.RX_MISSING | lm.REF_MISSING | lm.RESYNC


# FRAME SEQUENCER

def test_strobe_rules():
    slots = [lm.Slot(rx=(1, 1), ref=(2, 2)) for _ in range(12)]
    slots[3] = lm.Slot(rx=(5, 5), ref=(6, 6), rx_valid=0)
    slots[4] = lm.Slot(rx=(7, 7), ref=(8, 8), rx_valid=0b00101, ref_valid=0b10000)
    timeline = lm.sequence([lm.Slot(rx_valid=0, ref_valid=1)] + slots)
    assert timeline.frames[0][0].cycle == 5
    assert timeline.frames[0][3].rx == (0, 0) and timeline.frames[0][3].ref == (6, 6)
    assert timeline.frames[0][4].rx == (7, 7) and timeline.frames[0][4].ref == (0, 0)
    assert timeline.errors == lm.RX_MISSING | lm.RX_EXTRA | lm.REF_MISSING | lm.REF_EXTRA


def test_resync_restarts_at_new_phase():
    frame = [lm.Slot(rx=(1, 0)) for _ in range(12)]
    pause = [lm.Slot(rx_valid=0, ref_valid=0) for _ in range(63)]
    later = [lm.Slot(rx=(2, 0), rx_valid=0b00100, ref_valid=0b00100) for _ in range(12)]
    timeline = lm.sequence(frame + pause + later)
    assert len(timeline.frames) == 7
    assert timeline.stopped == [False] * 5 + [True, False]
    assert timeline.frames[6][0].cycle == 5 * (12 + 63) + 2
    assert timeline.frames[6][0].rx == (2, 0)
    assert timeline.errors == lm.RX_MISSING | lm.REF_MISSING | lm.RESYNC


def test_silent_frames_run_on_and_stop_after_five():
    frame = [lm.Slot(rx=(1, 0)) for _ in range(12)]
    silent = [lm.Slot(rx_valid=0, ref_valid=0) for _ in range(12)]
    timeline = lm.sequence(frame + silent * 4 + frame)
    assert timeline.stopped == [False] * 6 and timeline.running
    assert timeline.errors & lm.RESYNC == 0
    timeline = lm.sequence(frame + silent * 5 + frame)
    assert timeline.stopped == [False] * 5 + [True, False]
    assert timeline.errors & lm.RESYNC


def test_last_received_sample_leaves_at_the_latency():
    slots = [lm.Slot(rx=(n, 0)) for n in range(1, 12 * 6 + 1)]
    result = lm.run(cases.finish(slots), [(0, lm.ADDR_CTRL, 0)])
    taken = {s.cycle for f in result.timeline.frames for s in f if s.rx_taken}
    latencies = {c.out_cycle - c.source_cycle for c in result.clean if c.source_cycle in taken}
    assert latencies == {460}
    assert taken <= {c.source_cycle for c in result.clean}


def test_delay_register_limit():
    config = lm.Config()
    config.write(lm.ADDR_DELAY + 4, 31)
    config.write(lm.ADDR_DELAY + 8, 0x25)
    assert config.delay[1] == 28 and config.delay[2] == 5
