"""Write the test vectors of every case under tests/cases/NAME/."""

import argparse
import sys
from pathlib import Path

import cases
import lubin_model as lm

ROOT = Path(__file__).resolve().parent.parent


def hexword(value, bits):
    return f"{value & ((1 << bits) - 1):0{bits // 4}x}"


def pair_word(pair, bits):
    return hexword(pair[1], bits) + hexword(pair[0], bits)


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def stim_lines(slots):
    for slot in slots:
        ctrl = (slot.rx_valid & 0x1F) | (slot.ref_valid & 0x1F) << 5
        yield (hexword(ctrl, 12) + hexword(slot.ref[0], 16) + hexword(slot.ref[1], 16)
               + hexword(slot.rx[0], 16) + hexword(slot.rx[1], 16))


def kernel_lines(trace):
    for band in trace.kernel:
        yield hexword(band.power, 32)
        yield hexword(band.mantissa << 8 | band.exponent, 32)
        yield pair_word(band.error, 16)
        yield pair_word(band.scaled_error, 16)


def write_case(case, directory):
    streams = case.streams if isinstance(case, cases.StreamSet) else [case]
    results = [lm.run(stream.slots, stream.writes, stream.taps) for stream in streams]
    directory.mkdir(parents=True, exist_ok=True)

    stim, cfg, clean, outcycle, weights, errors = [], [], [], [], [], []
    for stream, result in zip(streams, results):
        stim.extend(stim_lines(stream.slots))
        cfg.extend(hexword(f, 16) + hexword(a, 16) + hexword(d, 32)
                   for f, a, d in sorted(stream.writes, key=lambda w: w[0]))
        clean.extend(hexword(c.source_cycle, 32) + pair_word(c.value, 16) for c in result.clean)
        outcycle.extend(hexword(c.out_cycle, 32) for c in result.clean)
        weights.extend(hexword(w, 32) for w in result.weights)
        errors.append(hexword(result.errors, 32))
    write_lines(directory / "stim.hex", stim)
    write_lines(directory / "cfg.hex", cfg)
    write_lines(directory / "clean.hex", clean)
    write_lines(directory / "outcycle.hex", outcycle)
    write_lines(directory / "weights.hex", weights)
    write_lines(directory / "errors.hex", errors)
    write_lines(directory / "counts.hex", [hexword(len(stim), 32), hexword(len(cfg), 32),
                                           hexword(len(clean), 32)])
    if isinstance(case, cases.StreamSet):
        write_lines(directory / "streams.hex", [hexword(len(stream.slots), 32) + hexword(len(stream.writes), 32)
                                                + hexword(len(result.clean), 32)
                                                for stream, result in zip(streams, results)])

    bands, band_out, poly, kernel, inverse = [], [], [], [], []
    for trace in (trace for result in results for trace in result.frames):
        for name in ("b3", "b5", "rx"):
            bands.extend(pair_word(v, 16) for v in trace.bands[name])
            poly.extend(pair_word(v, 20) for v in trace.polyphase[name])
        band_out.extend(pair_word(v, 16) for v in trace.band_out)
        kernel.extend(kernel_lines(trace))
        inverse.extend(pair_word(v, 20) for v in trace.inverse)
    write_lines(directory / "bands.hex", bands)
    write_lines(directory / "bandout.hex", band_out)
    write_lines(directory / "polyphase.hex", poly)
    write_lines(directory / "kernel.hex", kernel)
    write_lines(directory / "inverse.hex", inverse)
    return streams, results


def summary(name, streams, results):
    tally = sum((result.tally for result in results), lm.Tally())
    hits = ", ".join(f"{p} {tally[p]}" for p in lm.SAT_POINTS if tally[p]) or "none"
    errors = "/".join(sorted({f"0x{result.errors:02x}" for result in results}))
    count = f"{len(streams)} streams, " if len(streams) > 1 else ""
    return (f"{name}: {count}{sum(len(s.slots) for s in streams)} slots, "
            f"{sum(len(r.frames) for r in results)} frames, "
            f"{sum(len(s.writes) for s in streams)} writes, {sum(len(r.clean) for r in results)} clean, "
            f"errors {errors}, saturated: {hits}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    names = args.names or list(cases.CASES)
    for name in names:
        streams, results = write_case(cases.CASES[name](), args.out / name)
        print(summary(name, streams, results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
