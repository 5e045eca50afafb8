"""Round-trip SNR of the filter bank and the cancellation on the workload."""

import math
import sys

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
        if first <= source < len(receive) - 2 * lm.FRAME:
            x = receive[source]
            signal += level(x)
            noise += level((sample.value[0] - x[0], sample.value[1] - x[1]))
    return db(signal / noise)


def cancellation(result, last_frames=20):
    """Receive power over clean power on the last data frames, in dB."""
    receive = receive_samples(result)
    end = len(receive) - lm.FRAME           # drop the trailer frame
    begin = end - last_frames * lm.FRAME
    receive_power = clean_power = 0
    for sample in result.clean:
        source = sample.t - lm.DELAY_LINE
        if begin <= source < end:
            receive_power += level(receive[source])
            clean_power += level(sample.value)
    return db(receive_power / clean_power)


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

    case = cases.workload()
    case.writes = [w for w in case.writes if w[1] != lm.ADDR_CTRL]
    echo_free = lm.run(case.slots, case.writes)
    print(f"workload round trip, cancellation off: {round_trip(echo_free):.2f} dB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
