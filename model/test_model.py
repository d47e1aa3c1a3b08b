#!/usr/bin/env python3
# Model self-checks

import math
import random
import sys
from fractions import Fraction

import filters
import zapateado_model as zm
from zapateado_model import (Block, Core, Stimulus, rnd, sat, reciprocal,
                             lambda_of, rls_update, p_identity)


def naive_decimator(bits_per_pass, channels):
    """Each stage as a plain convolution over its input history."""
    state = {c: dict(i=[0, 0, 0], d=[0, 0, 0], y0=[], y1=[], y2=[])
             for c in channels}
    outputs = []
    for f, bits in enumerate(bits_per_pass):
        s = f % 128
        out = None
        for c in channels:
            st = state[c]
            v = 1 if (bits >> c) & 1 else -1
            st["i"][0] += v
            st["i"][1] += st["i"][0]
            st["i"][2] += st["i"][1]
            offset = (c - s) % 128
            if offset % 16:
                continue
            c1 = st["i"][2] - st["d"][0]
            c2 = c1 - st["d"][1]
            y0 = zm.signed(c2 - st["d"][2], 14)
            st["d"] = [st["i"][2], c1, c2]
            st["y0"].append(y0)
            if offset % 32:
                continue
            history = st["y0"][::-1] + [0] * 7
            y1 = sat(sum(h * x for h, x in zip(filters.h1, history)) * 4, 21)
            st["y1"].append(y1)
            if offset % 64:
                continue
            history = st["y1"][::-1] + [0] * 15
            y2 = sat(rnd(sum(h * x for h, x in zip(filters.h2, history)), 16),
                     21)
            st["y2"].append(y2)
            if offset:
                continue
            history = st["y2"][::-1] + [0] * 28
            out = sat(rnd(sum(h * x for h, x in zip(filters.h3, history)), 14),
                      24)
        outputs.append(out)
    return outputs


def run_core(bits_per_pass):
    core = Core()
    return [core.decimate(f & 2047, bits) for f, bits in
            enumerate(bits_per_pass)], core


# arithmetic
def test_rnd_and_sat():
    assert rnd(3, 1) == 2 and rnd(-3, 1) == -2
    assert rnd(1, 1) == 1 and rnd(-1, 1) == -1
    assert rnd(5, 2) == 1 and rnd(6, 2) == 2 and rnd(-6, 2) == -2
    assert rnd(-5, 2) == -1 and rnd(-7, 2) == -2
    assert rnd(2 ** 40 - 1, 20) == 2 ** 20
    assert sat(2 ** 23, 24) == 2 ** 23 - 1
    assert sat(-2 ** 23 - 1, 24) == -2 ** 23
    assert sat(-2 ** 23, 24) == -2 ** 23
    assert sat(2 ** 31 - 1, 32) == 2 ** 31 - 1


def test_reciprocal_range():
    assert reciprocal(lambda_of(6)) == 4260880
    assert reciprocal(2 ** 31 - 1) == 128
    rng = random.Random(5)
    for _ in range(2000):
        gamma = rng.randint(lambda_of(6), 2 ** 31 - 1)
        r = reciprocal(gamma)
        assert 128 <= r <= 4260880
        exact = Fraction(2 ** 38, gamma)
        assert r == math.floor(exact + Fraction(1, 2))


def test_scaling_tables():
    for m in range(6, 16):
        assert zm.C_FULL[m] == round(2 ** 24 / (2 ** m - 1))
        assert zm.C_HALF[m] == round(2 ** 24 * (1 / math.sqrt(1 - 2 ** -m)
                                                - 1))
        assert lambda_of(m) == 2 ** 16 - 2 ** (16 - m)


# decimator
def test_cic_gain_on_all_ones():
    core = Core()
    ones = (1 << 128) - 1
    for f in range(64):
        core.decimate(f, ones)
    for c in range(128):
        position = ((63 - (63 - c) % 16) >> 4) & 7
        assert core.dl_read(core.dl_mem[0], c, position) == 4096


def check_dc_gain(h3_table, expected=4217600):
    saved = list(filters.h3)
    zm.h3[:] = h3_table
    try:
        ones = (1 << 128) - 1
        outputs, _ = run_core([ones] * 2600)
    finally:
        zm.h3[:] = saved
    assert outputs[-128:] == [expected] * 128, \
        f"DC gain {outputs[-1]} against {expected}"


def test_cascade_dc_gain():
    gain = 4096 * 4 * sum(filters.h1) * sum(filters.h2) // 2 ** 16 \
        * sum(filters.h3) // 2 ** 14
    assert gain == 4217600
    check_dc_gain(filters.h3)


def test_decimator_against_convolution():
    rng = random.Random(11)
    channels = list(range(128))
    bits = [rng.getrandbits(128) for _ in range(2200)]
    outputs, _ = run_core(bits)
    assert outputs == naive_decimator(bits, channels)


# canceller
def test_rls_learns_weights():
    rng = random.Random(3)
    true_w = [0.25, -0.5, 0.125, 0.0, 0.0, 0.0]
    p, w = p_identity(), [0] * 6
    for _ in range(400):
        x = [int(rng.gauss(0, 2 ** 21)) for _ in range(3)] + [0, 0, 0]
        d = int(sum(a * b for a, b in zip(true_w, x)))
        yhat = zm.predict_value(w, x)
        p, w, reset = rls_update(p, w, x, sat(d - yhat, 24), 8)
        assert not reset
    for learned, target in zip(w[:3], true_w):
        assert abs(learned / 2 ** 20 - target) < 1e-3


def test_p_reset_on_bad_diagonal():
    p = p_identity()
    p[zm.P_INDEX[2][2]] = 0
    new_p, w, reset = rls_update(p, [5] * 6, [1000] * 6, 100, 10)
    assert reset and new_p == p_identity() and w == [5] * 6


def test_p_reset_on_indefinite_p():
    # rounding can leave P indefinite with a positive diagonal (stored
    # 10, 20 and 30 LSB for two regressors); x = (2a, -a) then gives q < 0
    p = p_identity()
    p[zm.P_INDEX[0][0]] = 10
    p[zm.P_INDEX[0][1]] = 20
    p[zm.P_INDEX[1][1]] = 30
    a = (1 << 22) - 1
    x = [2 * a, -a, 0, 0, 0, 0]
    weights = [7, -3, 0, 0, 0, 0]
    new_p, w, reset = rls_update(p, weights, x, 5000, 10)
    assert reset, "indefinite P was updated"
    assert new_p == p_identity() and w == weights


def test_remainder_keeps_forgetting():
    # an entry of 100 LSB grows by 1/lambda an update at m = 15 only through its remainder
    p = p_identity()
    level = zm.P_INDEX[3][3]
    p[level] = 100
    for _ in range(1 << 15):
        p, _, reset = rls_update(p, [0] * 6, [0] * 6, 0, 15)
        assert not reset
    exact = 100 * (1 + zm.C_FULL[15] / 2 ** 24) ** (1 << 15)
    assert abs(p[level] - exact) < 1, (p[level], exact)


def test_remainder_split_and_words():
    rng = random.Random(11)
    core = Core()
    for _ in range(200):
        state = [rng.randrange(-(1 << 31), 1 << 31) for _ in range(21)] + \
                [rng.randrange(-(1 << 15), 1 << 15) for _ in range(21)]
        core.write_p(7, state)
        assert core.read_p(7) == state
    assert core.read_p(6) == p_identity()

    # every update leaves P * 2^16 + rho, with rho in range, unless P saturates
    for _ in range(2000):
        p = p_identity()
        for index in range(21):
            p[index] = rng.randrange(1, 1 << 28) if index in zm.P_DIAGONAL else rng.randrange(-(1 << 20), 1 << 20)
            p[zm.RHO + index] = rng.randrange(-(1 << 15), 1 << 15)
        x = [rng.randrange(-(1 << 23), 1 << 23) >> rng.randrange(13) for _ in range(6)]
        new_p, _, reset = rls_update(p, [0] * 6, x, rng.randrange(-1000, 1000), rng.randrange(6, 16))
        if reset:
            continue
        for index in range(21):
            rho = new_p[zm.RHO + index]
            assert -(1 << 15) <= rho < 1 << 15
            assert abs(new_p[index]) < (1 << 31) - 1


# ports
def test_latency_and_frame():
    stim = Stimulus()
    first = zm.T_INIT + 4
    for k in range(130):
        for b in range(4):
            stim.beat(first + 200 * k + b, b, 0x12345678)
    stim.end = first + 200 * 130 + 300
    trace = Block().run(stim)
    start = trace.pass_starts[0]
    assert start == first + 5
    assert (start + 132, "LAT 4") in trace.lines
    assert (start + 132, "OUT 1 0 00000000") in trace.lines
    last = [cycle for cycle, text in trace.lines
            if text.startswith("OUT 1 1 7f")]
    assert last == [start + 200 * 127 + 132]
    assert (zm.T_INIT, "READY 1") in trace.lines


def test_early_and_dropped_vectors():
    stim = Stimulus()
    first = zm.T_INIT + 4
    for cycle in (first, first + 150, first + 170):
        for b in range(4):
            stim.beat(cycle + b, b, 0)
    stim.end = first + 800
    read = stim.apb_read(first + 600, zm.STATUS)
    trace = Block().run(stim)
    assert trace.pass_starts == [first + 5, first + 205]
    assert read.value == zm.EARLY_VEC | zm.VEC_DROP


TESTS = [value for name, value in sorted(globals().items())
         if name.startswith("test_")]


def main():
    if "--bad" in sys.argv:
        bad = list(filters.h3)
        bad[13] += 1
        print("check_dc_gain on an h3 with one tap off by one", flush=True)
        try:
            check_dc_gain(bad)
        except AssertionError as error:
            print(f"FAIL check_dc_gain: {error}")
            return 1
        print("PASS check_dc_gain")
        return 0
    passed = failed = 0
    for test in TESTS:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}", flush=True)
        else:
            passed += 1
            print(f"PASS {test.__name__}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
