"""Round-trip SNR of the filter bank and the cancellation on the workload."""

import math
import sys

import numpy as np

import cases
import lubin_model as lm


def level(pair):
    return pair[0] * pair[0] + pair[1] * pair[1]


def db(ratio):
    return 10 * math.log10(ratio) if ratio > 0 else float("inf")


def receive_samples(result):
    return [s.rx for strobes in result.timeline.frames for s in strobes]


def round_trip(result, skip_frames=8):
    """Clean(t) against rx(t - 63) with cancellation off, in dB."""
    receive = receive_samples(result)
    first = skip_frames * lm.FRAME
    signal = noise = 0
    for sample in result.clean:
        source = sample.t - lm.DELAY_LINE
        if first <= source < len(receive) - (lm.SILENT_STOP + 1) * lm.FRAME:
            x = receive[source]
            signal += level(x)
            noise += level((sample.value[0] - x[0], sample.value[1] - x[1]))
    return db(signal / noise)


def cancellation(result, last_frames=20):
    """Receive power over clean power on the last data frames, in dB."""
    receive = receive_samples(result)
    end = len(receive) - lm.SILENT_STOP * lm.FRAME      # drop the trailer's silent frames
    begin = end - last_frames * lm.FRAME
    receive_power = clean_power = 0
    for sample in result.clean:
        source = sample.t - lm.DELAY_LINE
        if begin <= source < end:
            receive_power += level(receive[source])
            clean_power += level(sample.value)
    return db(receive_power / clean_power)


def band_cancellation(result, last_frames=20):
    """In-band d over e power on the last data frames, in dB."""
    frames = result.frames[-last_frames - lm.SILENT_STOP:-lm.SILENT_STOP]
    d = sum(level(v) for trace in frames for v in trace.bands["rx"])
    e = sum(level(band.error) for trace in frames for band in trace.kernel)
    return db(d / e)


def least_squares_bound(result, skip_frames=40):
    """In-band cancellation of the best fixed weights per band, in dB."""
    taps = lm.TAPS
    frames = result.frames[:-lm.SILENT_STOP]
    d_power = e_power = 0.0
    for band in range(lm.BANDS):
        delay = result.configs[-1].delay[band]
        x3 = [complex(*t.bands["b3"][band]) for t in frames]
        x5 = [complex(*t.bands["b5"][band]) for t in frames]
        rows, target = [], []
        for m in range(skip_frames, len(frames)):
            back = [m - delay - k for k in range(taps)]
            rows.append([x3[j] if j >= 0 else 0 for j in back] + [x5[j] if j >= 0 else 0 for j in back])
            target.append(complex(*frames[m].bands["rx"][band]))
        a, y = np.array(rows), np.array(target)
        weights = np.linalg.lstsq(a, y, rcond=None)[0]
        d_power += float(np.sum(np.abs(y) ** 2))
        e_power += float(np.sum(np.abs(y - a @ weights) ** 2))
    return db(d_power / e_power)


def noise_case(frames, rms, seed=7):
    source = cases.Source(seed)
    receive = [cases.to_pair(cases.clip(source.complex_gauss(rms), 0.999))
               for _ in range(frames * lm.FRAME)]
    return cases.Case("noise", cases.finish(cases.plain_slots([(0, 0)] * len(receive), receive)))


def main():
    for rms in (0.01, 0.1, 0.3):
        case = noise_case(60, rms)
        result = lm.run(case.slots, case.writes)
        print(f"round trip, white receive at {rms} rms a part: {round_trip(result):.2f} dB")

    case = cases.workload()
    result = lm.run(case.slots, case.writes)
    for frames in (20, 50):
        print(f"workload cancellation over the last {frames} frames: {cancellation(result, frames):.2f} dB")
    print(f"workload in-band cancellation over the last 20 frames: {band_cancellation(result):.2f} dB")
    print(f"workload in-band least-squares bound: {least_squares_bound(result):.2f} dB")

    case = cases.workload()
    case.writes = [w for w in case.writes if w[1] != lm.ADDR_CTRL]
    echo_free = lm.run(case.slots, case.writes)
    print(f"workload round trip, cancellation off: {round_trip(echo_free):.2f} dB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
