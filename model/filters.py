# Decimation filter tables

import sys

import numpy as np

# The HB2 and FIR tables are least-squares fits on a dense frequency grid.
# HB2 is a half-band with its centre tap fixed at 2^15 and the odd taps free,
# fitted to 1 over 0-2 kHz (weight 1) and 0 over 6-8 kHz (weight 30) at
# 16 kS/s, scaled by 2^16 and rounded. The taps next to the centre were then
# raised by 5 each so that the DC gain is exactly 2^16.
# The FIR has 28 symmetric taps at 8 kS/s, fitted to 1 / (CIC * HB1 * HB2)
# over 0-1.2 kHz (weight 1) and to 0 over 2-4 kHz (weight 20), scaled by
# 2^17 and rounded. HB1 is the maximally flat 7-tap half-band.
# Refitting with design_hb2() and design_fir() gives HB2 within one unit and
# the FIR within 53 units of these tables, because the grid of the
# original fit is not known. The tables below are the ones the hardware uses
# and stay as they are.

h1 = [-1, 0, 9, 16, 9, 0, -1]

h2 = [-222, 0, 1292, 0, -4674, 0, 19988, 32768,
      19988, 0, -4674, 0, 1292, 0, -222]

h3 = [172, 542, 578, -369, -1674, -1255, 1739, 4164, 1257, -6242,
      -9039, 2684, 26659, 46684, 46684, 26659, 2684, -9039, -6242,
      1257, 4164, 1739, -1255, -1674, -369, 578, 542, 172]

MODULATOR_RATE = 512000.0
CIC_RATIO = 16
HB1_RATE = 32000.0
HB2_RATE = 16000.0
FIR_RATE = 8000.0

H1_SCALE = 32
H2_SCALE = 1 << 16
H3_SCALE = 1 << 17


def cic_response(freq):
    x = np.pi * np.asarray(freq, dtype=float) / MODULATOR_RATE
    with np.errstate(invalid="ignore", divide="ignore"):
        ratio = np.sin(CIC_RATIO * x) / (CIC_RATIO * np.sin(x))
    return np.where(x == 0, 1.0, ratio) ** 3


def fir_response(taps, freq, rate):
    taps = np.asarray(taps, dtype=float)
    offset = np.arange(len(taps)) - (len(taps) - 1) / 2
    phase = 2 * np.pi * np.outer(np.asarray(freq, dtype=float), offset) / rate
    return np.cos(phase) @ taps


def front_response(freq):
    return (cic_response(freq)
            * fir_response(h1, freq, HB1_RATE) / H1_SCALE
            * fir_response(h2, freq, HB2_RATE) / H2_SCALE)


def weighted_fit(basis, freq, target, weight):
    columns = np.stack([column(freq) for column in basis], 1)
    solution, *_ = np.linalg.lstsq(columns * weight[:, None],
                                   target * weight, rcond=None)
    return solution


def design_hb2(points=20001):
    passband = np.linspace(0.0, 2000.0, points)
    stopband = np.linspace(6000.0, 8000.0, points)
    freq = np.concatenate([passband, stopband])
    target = np.concatenate([np.ones(points), np.zeros(points)]) - 0.5
    weight = np.concatenate([np.ones(points), np.full(points, 30.0)])
    basis = [lambda f, k=k: 2 * np.cos(2 * np.pi * f * k / HB2_RATE)
             for k in (1, 3, 5, 7)]
    odd = np.rint(weighted_fit(basis, freq, target, weight) * H2_SCALE)
    odd = [int(v) for v in odd]

    # restore the exact DC gain on the inner taps
    odd[0] += (H2_SCALE // 2 - 2 * sum(odd)) // 2
    half = [odd[3], 0, odd[2], 0, odd[1], 0, odd[0]]
    return half + [H2_SCALE // 2] + half[::-1]


def design_fir(points=100):
    passband = np.linspace(0.0, 1200.0, points)
    stopband = np.linspace(2000.0, 4000.0, points)
    freq = np.concatenate([passband, stopband])
    target = np.concatenate([1.0 / front_response(passband), np.zeros(points)])
    weight = np.concatenate([np.ones(points), np.full(points, 20.0)])
    basis = [lambda f, k=k: 2 * np.cos(2 * np.pi * f * (k + 0.5) / FIR_RATE)
             for k in range(14)]
    half = [int(v) for v in np.rint(weighted_fit(basis, freq, target, weight)
                                    * H3_SCALE)]
    return half[::-1] + half


def db(value):
    return 20 * np.log10(np.maximum(np.abs(value), 1e-30))


def print_response(freqs=(0, 100, 250, 500, 750, 1000, 1200, 1500, 2000,
                          2500, 3000), out=sys.stdout):
    freqs = np.asarray(freqs, dtype=float)
    cic = cic_response(freqs)
    hb1 = fir_response(h1, freqs, HB1_RATE) / H1_SCALE
    hb2 = fir_response(h2, freqs, HB2_RATE) / H2_SCALE
    fir = fir_response(h3, freqs, FIR_RATE) / H3_SCALE
    total = cic * hb1 * hb2 * fir

    print("Cascade response in dB (each stage normalized to unit DC gain)",
          file=out)
    print(f"{'Hz':>6} {'CIC':>9} {'HB1':>9} {'HB2':>9} {'FIR':>9} "
          f"{'cascade':>9}", file=out)
    for row in zip(freqs, cic, hb1, hb2, fir, total):
        print(f"{row[0]:6.0f} " + " ".join(f"{db(v):9.3f}" for v in row[1:]),
              file=out)

    # measure the droop correction over the passband
    band = np.linspace(0.0, 1000.0, 1001)
    front = front_response(band)
    corrected = front * fir_response(h3, band, FIR_RATE) / H3_SCALE
    print(f"droop of CIC, HB1 and HB2 at 1 kHz: {db(front[-1]):.3f} dB",
          file=out)
    print("corrected ripple 0-1 kHz: "
          f"{db(corrected).min():+.3f} to {db(corrected).max():+.3f} dB",
          file=out)

    # give the integer gains
    dc_gain = 4096 * 4 * sum(h1) * sum(h2) / H2_SCALE * sum(h3) / (1 << 14)
    print(f"sum h1 = {sum(h1)}, sum h2 = {sum(h2)}, sum h3 = {sum(h3)}",
          file=out)
    print(f"d per unit modulator mean: {dc_gain:.0f} "
          f"({dc_gain / (1 << 23):.4f} of 24-bit full scale)", file=out)


def print_design(out=sys.stdout):
    for name, table, fitted in (("h2", h2, design_hb2()),
                                ("h3", h3, design_fir())):
        difference = [a - b for a, b in zip(fitted, table)]
        print(f"{name} refit: largest difference {max(map(abs, difference))}"
              f" units", file=out)
        print(f"  table {table}", file=out)
        print(f"  refit {fitted}", file=out)


if __name__ == "__main__":
    print_response()
    if "--design" in sys.argv:
        print_design()
