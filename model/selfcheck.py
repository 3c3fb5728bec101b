import argparse
import sys
from pathlib import Path

import numpy as np

import fbf_model as fbf

BAD_TABLE = Path(__file__).resolve().parent.parent / "tests/cases/twiddle_bad.txt"


def direct_dft(samples):
    return np.fft.fft2(samples)


def random_spectrum(rng):
    return rng.integers(-8, 8, (16, 16)) + 1j * rng.integers(-8, 8, (16, 16))


def test_spectra(rng, count):
    spectra = [
        np.full((16, 16), -8 - 8j),
        np.full((16, 16), 7 + 7j),
        np.full((16, 16), -8 + 7j),
    ]
    impulse = np.zeros((16, 16), dtype=complex)
    impulse[5, 11] = -8 + 3j
    spectra.append(impulse)
    spectra += [random_spectrum(rng) for _ in range(count)]
    return spectra


def rounding_bound(coarse):
    """Largest error of X per beam that the specified rounding can cause."""
    # Each coefficient part is within 0.5 of the exact value, and each
    # rotated part within 0.5 of the exact product.
    per_source = np.abs(coarse) * np.sqrt(0.5) / 256 + np.sqrt(0.5)
    per_tile = per_source.sum(axis=0)
    return fbf.beams_from_tiles(np.repeat(per_tile[:, None], 16, axis=1))


def check_arithmetic(table, spectra):
    failures = []

    for n, samples in enumerate(spectra):
        direct = direct_dft(samples)
        coarse = fbf.coarse_dft(samples)

        # unrounded coefficients give the 2-D DFT
        exact = fbf.beams_from_tiles(
            fbf.fine_dft(fbf.rotate(coarse, exact=True)))
        error = np.max(np.abs(exact - direct))
        if error > 1e-9:
            failures.append(f"spectrum {n}: unrounded path differs from the "
                            f"2-D DFT by {error:.3g}")

        # rounded path within the rotation rounding bound
        rounded = fbf.beams_from_tiles(fbf.fine_dft(fbf.rotate(coarse, table)))
        bound = rounding_bound(coarse)
        excess = np.abs(rounded - direct) - bound
        if np.max(excess) > 1e-9:
            failures.append(f"spectrum {n}: rounded path exceeds its bound "
                            f"by {np.max(excess):.3g}")

        # widths of each part
        if np.max(np.abs(coarse.real)) > 128 or np.max(np.abs(coarse.imag)) > 128:
            failures.append(f"spectrum {n}: coarse value outside 9 bits")
        rotated = fbf.rotate(coarse, table)
        if np.max(np.abs(rotated.real)) > 511 or np.max(np.abs(rotated.imag)) > 511:
            failures.append(f"spectrum {n}: rotated value outside 10 bits")

    return failures


def check_table():
    failures = []
    exact = fbf.exact_twiddles()
    rounded = np.round(exact.real) + 1j * np.round(exact.imag)
    if not np.array_equal(rounded, fbf.twiddle_table()):
        failures.append("twiddle table differs from round(256 exp(-j2pi m/16))")
    fractions = np.concatenate([exact.real, exact.imag]) % 1
    if np.any(np.isclose(fractions, 0.5)):
        failures.append("a twiddle value lies on a rounding tie")
    return failures


def check_rounding_rules():
    failures = []
    cases = [(0, 5, 5), (1, 3, 2), (1, -3, -1), (2, 6, 2), (2, -6, -1),
             (3, 2000, 127), (0, -2896, -128), (7, -2896, -23), (7, 2896, 23)]
    for shift, value, expected in cases:
        got = int(fbf.shift_round_saturate(np.array([value]), shift)[0])
        if got != expected:
            failures.append(f"shift {shift} of {value} gives {got}, "
                            f"expected {expected}")
    return failures


def check_bursts():
    failures = []
    samples = np.full((16, 16), -8 - 8j)
    beat0 = fbf.encode_beat(samples, 0)
    beat1 = fbf.encode_beat(samples, 1)

    def burst(spectra, channel=5, shift=0):
        cycles = []
        for n in range(spectra):
            cycles.append(fbf.Cycle(1, int(n == 0), 0, channel, beat0, shift))
            cycles.append(fbf.Cycle(1, 0, int(n == spectra - 1), channel,
                                    beat1, shift))
        return cycles

    model = fbf.FbfModel()
    outputs = model.run(burst(255))
    if outputs or model.discards != 1:
        failures.append("255 spectra must give no image and one discard")

    model = fbf.FbfModel()
    outputs = model.run(burst(256, channel=77))
    if len(outputs) != 256 or outputs[0][0] != 511 + fbf.LATENCY:
        failures.append("256 spectra must give 256 words 19 cycles after eob")
    else:
        words = [word for _, word in outputs]
        beam0 = [word for word in words if (word >> 28) & 255 == 0]
        if len(beam0) != 1 or (beam0[0] & fbf.ACC_MAX) != 256 * 32768:
            failures.append("beam 0 of all -8 must reach 256 x 32768")
        if any(word >> 51 != 256 or (word >> 36) & 1023 != 77
               for word in words):
            failures.append("count or channel tag is wrong")
        if (words[0] >> 46) & 3 != 1 or (words[-1] >> 46) & 3 != 2:
            failures.append("first and last flags are wrong")

    cycles = [fbf.Cycle(1, 1, 0, 1, beat0), fbf.Cycle(1, 1, 0, 2, beat1)]
    model = fbf.FbfModel()
    model.run(cycles)
    if model.discards != 1 or model.channel != 2 or not model.expect_beat1:
        failures.append("in_sob where beat 1 was due must restart the burst")

    cycles = [fbf.Cycle(1, 1, 0, 1, beat0, loaded=False)]
    model = fbf.FbfModel()
    model.run(cycles)
    if model.open or model.discards != 1:
        failures.append("in_sob before loaded must be ignored and counted")

    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spectra", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--twiddle", help="file of 16 're im' lines to check "
                        "instead of the specified table")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    spectra = test_spectra(rng, args.spectra)

    table = fbf.twiddle_table()
    if args.twiddle:
        pairs = np.loadtxt(args.twiddle)
        table = pairs[:, 0] + 1j * pairs[:, 1]

    failures = check_arithmetic(table, spectra)
    if not args.twiddle:
        failures += check_table() + check_rounding_rules() + check_bursts()
    for line in failures[:10]:
        print(f"FAIL {line}")
    good = not failures
    print(f"{'PASS' if good else 'FAIL'} model against the direct 2-D DFT, "
          f"{len(spectra)} spectra")

    if args.twiddle:
        return 0 if good else 1

    # The stored bad table has the sign of C[15].im flipped, and the check
    # passes only if it rejects that table.
    bad_pairs = np.loadtxt(BAD_TABLE)
    bad_table = bad_pairs[:, 0] + 1j * bad_pairs[:, 1]
    bad_failures = check_arithmetic(bad_table, spectra)
    caught = bool(bad_failures)
    print(f"{'PASS' if caught else 'FAIL'} bad twiddle table is rejected "
          f"({len(bad_failures)} failures)")

    return 0 if good and caught else 1


if __name__ == "__main__":
    sys.exit(main())
