#!/usr/bin/env python3
# δ study for the canceller's P start

import argparse
import math
import multiprocessing
import sys
import time
import traceback
from collections import namedtuple

import numpy as np

import long_checks as lc
import zapateado_model as zm
from zapateado_model import (C_FULL, P_DIAGONAL, P_INDEX, P_MAX, P_PAIRS,
                             lambda_of, rnd, sat, signed)

OLD_DELTA = 7 << 27
NEW_DELTA = 1 << 27
SPEC_UPDATE = zm.rls_update
FULL_SCALE = lc.FULL_SCALE
RATE = int(lc.RATE)
GAINS = (0.25, -0.2, 0.15)
P33 = P_DIAGONAL[3]

Variant = namedtuple("Variant", "name delta r_bits")
VARIANTS = [
    Variant("delta 14336", OLD_DELTA, None),
    Variant("delta 2048", NEW_DELTA, None),
    Variant("delta 4096", 1 << 28, None),
    Variant("delta 2896", 2896 << 16, None),
    Variant("delta 1024", 1 << 26, None),
    Variant("r24, delta 14336", OLD_DELTA, 24),
    Variant("r24, delta 4096", 1 << 28, 24),
    Variant("r24, delta 2048", NEW_DELTA, 24),
]
BEFORE, AFTER = VARIANTS[0], VARIANTS[1]


def shift_round(value, shift):
    return rnd(value, shift) if shift else value


def reciprocal(gamma, r_bits):
    """r and the extra shift that k takes for it."""
    if r_bits is None:
        return zm.reciprocal(gamma), 0
    shift = max(0, r_bits - ((1 << 38) // gamma).bit_length())
    return ((1 << (39 + shift)) + gamma) // (2 * gamma), shift


def update(p, w, x, e, m, p_max=P_MAX, r_bits=None, k_limit=True,
           k_round=True, notes=None):
    """The specification's update with the variants of r and k."""
    diagonal = [p[index] for index in P_DIAGONAL]
    if min(diagonal) <= 0:
        return zm.p_identity(), list(w), True

    # form pi and q
    pi = [sat(rnd(sum(p[P_INDEX[i][j]] * x[j] for j in range(6)), 23), 32)
          for i in range(6)]
    q = sum(a * b for a, b in zip(x, pi))
    if q < 0:
        return zm.p_identity(), list(w), True

    # form the gain, k with extra fraction bits when it is not rounded
    gamma = sat(lambda_of(m) + rnd(q, 23), 32)
    r, shift = reciprocal(gamma, r_bits)
    extra = 0 if k_round else 20 + shift
    wide = [shift_round(r * v, 20 + shift - extra) for v in pi]
    k = [sat(v, 24 + extra) for v in wide] if k_limit else wide
    if notes is not None:
        notes.update(gamma=gamma, r=r, shift=shift, pi=pi, k=k, wide=wide,
                     extra=extra, limited=k != wide)
    w = [sat(wi + shift_round(ki * e, 21 + extra), 24)
         for wi, ki in zip(w, k)]

    # scale P below the limit only
    below = [value < p_max for value in diagonal]
    full, half = C_FULL[m], zm.C_HALF[m]
    new_p = [0] * 21
    for index, (i, j) in enumerate(P_PAIRS):
        t = sat(p[index] - shift_round(k[i] * pi[j], 18 + extra), 32)
        if below[i] and below[j]:
            scale = full
        elif below[i] or below[j]:
            scale = half
        else:
            scale = 0
        new_p[index] = sat(t + rnd(t * scale, 24), 32)
    return new_p, w, False


class Counted:
    """Update installed in the model, counting resets by cause."""

    def __init__(self, r_bits=None, k_limit=True, k_round=True, keep=0):
        self.options = dict(r_bits=r_bits, k_limit=k_limit, k_round=k_round)
        self.diagonal = self.negative_q = self.limited = self.calls = 0
        self.keep = keep
        self.history = []
        self.resets_at = []

    def __call__(self, p, w, x, e, m, p_max=P_MAX):
        notes = {}
        result = update(p, w, x, e, m, p_max, notes=notes, **self.options)
        if self.keep:
            self.history.append((list(p), list(x), m))
            del self.history[:-self.keep]
        if result[2]:
            self.resets_at.append(
                (self.calls, [p[index] for index in P_DIAGONAL]))
            if min(p[index] for index in P_DIAGONAL) <= 0:
                self.diagonal += 1
            else:
                self.negative_q += 1
        self.limited += bool(notes.get("limited"))
        self.calls += 1
        return result


def use(delta, counted):
    zm.DELTA = delta
    zm.rls_update = counted

    # p_identity reads DELTA at call time, and Core writes it at reset
    if zm.p_identity()[0] != delta or zm.Core().read_p(0)[0] != delta:
        raise RuntimeError("the model did not take the new delta")


def real(value):
    return value / 65536


def exact_p33(delta, m, x):
    """P33 after the first update from δI in floating point."""
    d, lam = real(delta), real(lambda_of(m))
    x = [v / (1 << 23) for v in x[:4]] + [v / (1 << 22) for v in x[4:]]
    return (d - d * d * x[3] ** 2 / (lam + d * sum(v * v for v in x))) / lam


def rms(values):
    return float(np.sqrt(np.mean(values.astype(float) ** 2))) / FULL_SCALE


def reduction(d, e, eeg):
    width = RATE // 2
    before = lc.windowed(d - eeg, width)
    after = lc.windowed(e - eeg, width)
    settled = [lc.db(a) - lc.db(b) for k, (a, b) in
               enumerate(zip(before, after)) if k * 0.5 >= 1.0]
    return float(np.median(settled))


MODES = {"spec": {}, "k unlimited": dict(k_limit=False),
         "k unrounded": dict(k_round=False)}


# long-check signals after a restart
def long_run(job):
    variant, m, z0, seed, seconds, mode = job
    counted = Counted(variant.r_bits, **MODES[mode])
    use(variant.delta, counted)
    rng = np.random.default_rng(seed)
    _, regressors, d, eeg = lc.make_run(rng, seconds, GAINS)
    canceller = lc.Canceller(m, z0)
    e = lc.run(canceller, regressors, d)
    settled = slice(RATE, None)
    late = [(n, diagonal) for n, diagonal in counted.resets_at if n >= RATE]
    return dict(resets=canceller.core.p_resets, q=counted.negative_q,
                diagonal=counted.diagonal, limited=counted.limited,
                late=late[0] if late else None, late_count=len(late),
                error=rms((e - eeg)[settled]), output=rms(e[settled]),
                reduction=reduction(d, e, eeg))


# the update that first stores an indefinite P, k limited or not
def instrument(seconds):
    counted = Counted(keep=2)
    use(OLD_DELTA, counted)
    rng = np.random.default_rng(1)
    _, regressors, d, _ = lc.make_run(rng, seconds, GAINS)
    canceller = lc.Canceller(6, 12000)
    for n in range(len(d)):
        canceller.frame([int(v) for v in regressors[n]], int(d[n]))
        if counted.negative_q:
            break
    else:
        raise RuntimeError("no reset from q < 0 to instrument")
    (p, x, m), (_, x_next, _) = counted.history
    rows = []
    for label, options in (("as specified", {}),
                           ("k unlimited", dict(k_limit=False)),
                           ("k unrounded", dict(k_round=False))):
        notes = {}
        new_p, _, _ = update(p, [0] * 6, x, 0, m, notes=notes, **options)
        pi = [sat(rnd(sum(new_p[P_INDEX[i][j]] * x_next[j]
                          for j in range(6)), 23), 32) for i in range(6)]
        q = sum(a * b for a, b in zip(x_next, pi))
        rows.append((label, notes, q, new_p))
    return dict(update=n - 1, x=x, x_next=x_next, m=m, rows=rows)


# restart with small EOG and a steady impedance level
def restart_run(job):
    variant, z0, eog_scale, m, updates = job
    counted = Counted(variant.r_bits)
    use(variant.delta, counted)
    rng = np.random.default_rng(1)
    _, regressors, d, eeg = lc.make_run(rng, updates / RATE, GAINS)
    regressors = np.rint(regressors * eog_scale).astype(np.int64)
    coupling = 0.05 * (z0 << 8)
    d = np.rint(eeg + (d - eeg) * eog_scale + coupling).astype(np.int64)
    canceller = lc.Canceller(m, z0)
    e = np.zeros(len(d), dtype=np.int64)
    p33 = None
    for n in range(len(d)):
        x = [int(v) for v in regressors[n]]
        e[n] = canceller.frame(x, int(d[n]))
        if n == 0:
            p33 = real(canceller.p()[P33])
            exact = exact_p33(variant.delta, m, x + [z0 << 8, 0, 0])
    windows = [rms((e - eeg)[a:b]) for a, b in
               ((0, 100), (100, 1000), (1000, None))]
    return dict(resets=canceller.core.p_resets, p33=p33, exact=exact,
                windows=windows)


# first update from δI for every impedance word
def sweep_words(job):
    variant, m, words = job
    zm.DELTA = variant.delta
    lam, d = real(lambda_of(m)), real(variant.delta)
    rows = []
    for word in words:
        z0 = signed(word, 16)
        x = [0, 0, 0, z0 << 8, 0, 0]
        p, _, reset = update(zm.p_identity(), [0] * 6, x, 0, m,
                             r_bits=variant.r_bits)
        x3 = x[3] / (1 << 23)
        rows.append((word, real(p[P33]), d / (lam + d * x3 * x3), reset))
    return variant, m, rows


def p33_bound(delta, m, x3):
    """Largest error of P33 after the first update from δI."""
    d, lam = real(delta), real(lambda_of(m))
    grow = 1 + C_FULL[m] / (1 << 24)
    gamma = lam + d * x3 * x3
    inner = (2 ** -23 * d * d * x3 * x3 + 2 ** -19 * d * abs(x3)
             + 2 ** -17 + 2 ** -17 * (d * x3 / gamma) ** 2)
    return grow * inner + 2 ** -17 + abs(grow - 1 / lam) * d * lam / gamma


# regressor norm that first stores an indefinite P from δI
def norm_scan(job):
    variant, m, step = job
    zm.DELTA = variant.delta
    smallest = None
    for level in range(0, 1 << 23, step):
        for z0 in (-32768, 32767):
            x = [level, level, level, z0 << 8, 0, 0]
            p, w, _ = update(zm.p_identity(), [0] * 6, x, 0, m,
                             r_bits=variant.r_bits)
            _, _, reset = update(p, w, x, 0, m, r_bits=variant.r_bits)
            norm = sum((v / (1 << 23)) ** 2 for v in x)
            if reset and (smallest is None or norm < smallest):
                smallest = norm
    return variant, m, smallest


# steady EOG and impedance, one direction never excited off the axes
def steady_run(job):
    variant, m, updates = job
    counted = Counted(variant.r_bits)
    use(variant.delta, counted)
    p, w = zm.p_identity(), [0] * 6
    x = [int(0.3 * (1 << 23)), 0, 0, 12000 << 8, 0, 0]
    first = None
    for n in range(updates):
        p, w, reset = counted(p, w, x, 0, m)
        if reset and first is None:
            first = n
    return variant, m, counted.diagonal + counted.negative_q, \
        counted.limited, first


# updates for an unexcited diagonal to reach P_MAX
def pmax_updates(job):
    delta, m = job
    zm.DELTA = delta
    p, w = zm.p_identity(), [0] * 6
    x = [0, 0, 0, 12000 << 8, 0, 0]
    n = 0
    while p[P_DIAGONAL[4]] < P_MAX:
        p, w, reset = SPEC_UPDATE(p, w, x, 0, m)
        if reset:
            raise RuntimeError(f"P reset on the way to P_MAX, m = {m}")
        n += 1
    grow = 1 + C_FULL[m] / (1 << 24)
    return delta, m, n, math.log(P_MAX / delta) / math.log(grow)


def check_bound(delta, ms, words, sweeps):
    """Every word within its bound, and the bound below the remainder."""
    print(f"P33 bound, delta {real(delta):.1f}", flush=True)
    variant = Variant(f"delta {real(delta):.0f}", delta, None)
    failed = []
    for m in ms:
        rows = sweeps.get((variant, m))
        if rows is None:
            rows = sweep_words((variant, m, words))[2]
        lam = real(lambda_of(m))
        remainder = real(delta) / (lam + real(delta))
        limit = p33_bound(delta, m, 1.0)
        over = [word for word, p33, exact, _ in rows
                if abs(p33 - exact) > p33_bound(delta, m,
                                                signed(word, 16) / 32768)]
        low = [word for word, p33, _, _ in rows if p33 <= 0]

        # the bound holds only while k3 stays inside its 24-bit range
        gain = 0.5 * math.sqrt(real(delta) / lam)
        print(f"  m {m:2d}: bound at full scale {limit:.4f}, remainder "
              f"{remainder:.4f}, margin {remainder - limit:+.4f}, largest "
              f"gain {gain:.2f} of 32, {len(rows)} words, over their bound "
              f"{len(over)}, P33 <= 0 {len(low)}", flush=True)
        if over:
            sizes = [abs(signed(word, 16)) for word in over]
            print(f"  m {m:2d}: words over their bound have abs(z0) "
                  f"{min(sizes)} to {max(sizes)}")
        if limit >= remainder or gain >= 32 or over or low:
            failed.append(f"bound m={m}")
    return failed


def self_check():
    """The variant update must match the model's as specified."""
    rng = np.random.default_rng(7)
    zm.DELTA = OLD_DELTA
    for trial in range(300):
        m = int(rng.integers(6, 16))
        x = [int(v) for v in rng.integers(-(1 << 23), 1 << 23, 6)]
        if trial % 3 == 0:
            x[1:3] = [0, 0]
        p, w = zm.p_identity(), [0] * 6
        for _ in range(4):
            e = int(rng.integers(-(1 << 20), 1 << 20))
            expected = SPEC_UPDATE(p, w, x, e, m)
            got = update(p, w, x, e, m)
            if got != expected:
                raise RuntimeError(f"variant update differs, trial {trial}")
            p, w, _ = got
            x = [v + int(rng.integers(-4096, 4096)) for v in x]
            x = [max(-(1 << 23), min((1 << 23) - 1, v)) for v in x]
    print("self-check: the update as specified matches the model's "
          "(300 trials)", flush=True)


def run_jobs(pool, function, jobs, label):
    results = []
    started = time.time()
    step = max(1, len(jobs) // 8)
    for count, result in enumerate(pool.imap(function, jobs), 1):
        results.append(result)
        if count % step == 0 or count == len(jobs):
            print(f"  {label}: {count} of {len(jobs)} done, "
                  f"{time.time() - started:.0f} s", flush=True)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true",
                        help="short runs, before and after only")
    parser.add_argument("--bad", action="store_true",
                        help="check the P33 bound with the old delta")
    parser.add_argument("--processes", type=int, default=4,
                        choices=range(1, 5))
    args = parser.parse_args()
    started = time.time()
    variants = [BEFORE, AFTER] if args.quick else VARIANTS
    seeds = (1,) if args.quick else (1, 2, 3)
    seconds = 1.5 if args.quick else 4.0
    word_step = 16 if args.quick else 1
    ms = (6, 10) if args.quick else (6, 10, 15)
    failed = []

    # the bound check alone, on the old delta
    if args.bad:
        words = list(range(0, 1 << 16, word_step))
        failed = check_bound(OLD_DELTA, ms, words, {})
        print("FAIL " + ", ".join(failed) if failed else "PASS",
              "(bound checked with the old delta)")
        return 1 if failed else 0

    self_check()
    pool = multiprocessing.get_context("fork").Pool(args.processes)

    # 1 and 3: long-check signals
    print(f"(1, 3) long-check signals, {seconds} s, seeds {seeds}",
          flush=True)
    jobs = [(variant, m, z0, seed, seconds, "spec") for variant in variants
            for m in (6, 10) for z0 in (12000, 18000) for seed in seeds]
    if not args.quick:
        jobs += [(BEFORE, m, z0, seed, seconds, mode)
                 for mode in ("k unlimited", "k unrounded")
                 for m in (6, 10) for z0 in (12000, 18000) for seed in seeds]
        jobs += [(BEFORE, m, z0, 1, 2.0, "spec")
                 for m, z0 in ((6, 12000), (10, 12000), (6, 18000))]
    long_results = dict(zip(jobs, run_jobs(pool, long_run, jobs, "runs")))
    print(f"  {'update':<22} {'m':>3} {'z0':>6} {'seed':>5} {'resets':>7} "
          f"{'q<0':>5} {'diag':>5} {'k lim':>6} {'error':>8} {'rms e':>8} "
          f"{'red. dB':>8}  resets after 1 s")
    for job, result in long_results.items():
        variant, m, z0, seed, length, mode = job
        name = variant.name if mode == "spec" else f"{variant.name}, {mode}"
        if length != seconds:
            name += f", {length:.0f} s"
        print(f"  {name:<22} {m:3d} {z0:6d} {seed:5d} {result['resets']:7d} "
              f"{result['q']:5d} {result['diagonal']:5d} "
              f"{result['limited']:6d} {result['error']:8.5f} "
              f"{result['output']:8.5f} {result['reduction']:8.1f}  "
              f"{result['late_count']}"
              + (f" from update {result['late'][0]}, diagonal "
                 f"{[round(real(v), 4) for v in result['late'][1]]}"
                 if result['late_count'] else ""))
    print(f"  {'update':<22} {'m':>3} {'z0':>6} {'resets':>7} "
          f"{'error, mean':>12} {'reduction dB, median':>21}")
    for variant in variants:
        for m in (6, 10):
            for z0 in (12000, 18000):
                rows = [long_results[(variant, m, z0, seed, seconds, "spec")]
                        for seed in seeds]
                print(f"  {variant.name:<22} {m:3d} {z0:6d} "
                      f"{sum(row['resets'] for row in rows):7d} "
                      f"{np.mean([row['error'] for row in rows]):12.5f} "
                      f"{np.median([row['reduction'] for row in rows]):21.1f}")

    # 3: one instrumented update
    print("(3) the update before the first reset from q < 0, delta 14336, 2 s, "
          "m 6, z0 12000, seed 1", flush=True)
    found = instrument(2.0)
    print(f"  update {found['update']}, x {found['x']}, next x "
          f"{found['x_next']}")
    for label, notes, q, new_p in found["rows"]:
        scale = 1 << (18 + notes["extra"])
        print(f"  {label:<13} gamma {real(notes['gamma']):.4f} r "
              f"{notes['r']} k limited {notes['limited']}, k "
              f"{[round(v / scale, 3) for v in notes['k']]}, gain wanted "
              f"{[round(v / scale, 3) for v in notes['wide']]}")
        print(f"  {'':<13} next q {q / 2 ** 39:+.4f}, new diagonal "
              f"{[round(real(new_p[i]), 3) for i in P_DIAGONAL]}")
    pi = [real(v) for v in found["rows"][0][1]["pi"]]
    print(f"  pi {[round(v, 3) for v in pi]}")

    # 2: restart with small EOG and a steady level
    print("(2) restart with a steady impedance level, m 6", flush=True)
    levels = (19830, 24000) if args.quick else \
        (14709, 16000, 18168, 19830, 24000, 28000, 32767, -32768)
    updates = 2000 if args.quick else 8000
    jobs = [(variant, z0, scale, 6, updates) for variant in variants
            for z0 in levels for scale in (0.0, 1 / 128)]
    results = run_jobs(pool, restart_run, jobs, "restarts")
    print(f"  {'update':<22} {'z0':>6} {'EOG':>6} {'resets':>7} "
          f"{'P33':>9} {'exact':>9} {'err 0-99':>9} {'100-999':>9} "
          f"{'1000-':>9}")
    for (variant, z0, scale, _, _), result in zip(jobs, results):
        eog = "0" if scale == 0 else "1/128"
        print(f"  {variant.name:<22} {z0:6d} {eog:>6} "
              f"{result['resets']:7d} {result['p33']:9.3f} "
              f"{result['exact']:9.3f} "
              + " ".join(f"{v:9.5f}" for v in result["windows"]))

    # 2: regressor norm and steady EOG
    jobs = [(variant, 6, 1 << 13) for variant in variants]
    results = run_jobs(pool, norm_scan, jobs, "norm scan")
    print("  smallest |x|^2 that resets on the second update from delta I, "
          "x = (g, g, g, z0 2^8, 0, 0), m 6, and the largest gain from "
          "delta I, sqrt(delta / lambda) / 2")
    for variant, m, smallest in results:
        shown = "none" if smallest is None else f"{smallest:.3f}"
        gain = 0.5 * math.sqrt(variant.delta / lambda_of(m))
        print(f"  {variant.name:<22} {shown:>6} {gain:6.2f}")
    jobs = [(variant, m, 2000) for variant in variants for m in (6, 10)]
    results = run_jobs(pool, steady_run, jobs, "steady")
    print("  steady x = (0.3, 0, 0, 12000 2^8, 0, 0), 2000 updates")
    for variant, m, resets, limited, first in results:
        print(f"  {variant.name:<22} m {m:2d} resets {resets:4d}, "
              f"k limited {limited:4d}, first reset at update {first}")

    # 4: every impedance word
    print(f"(4) first update from delta I for every impedance word"
          f"{' (every 16th)' if args.quick else ''}", flush=True)
    words = list(range(0, 1 << 16, word_step))
    chunks = [words[k:k + 4096] for k in range(0, len(words), 4096)]
    jobs = [(variant, m, chunk) for variant in variants for m in ms
            for chunk in chunks]
    results = run_jobs(pool, sweep_words, jobs, "sweep")
    table = {}
    for variant, m, rows in results:
        table.setdefault((variant, m), []).extend(rows)
    print(f"  {'update':<22} {'m':>3} {'P33<=0':>7} {'min |z0|':>9} "
          f"{'max err':>8}   worst word, P33, exact       "
          f"smallest P33, exact")
    sweeps = {}
    for (variant, m), rows in table.items():
        low = [signed(word, 16) for word, p33, _, _ in rows if p33 <= 0]
        errors = [(abs(p33 - exact), word, p33, exact)
                  for word, p33, exact, _ in rows
                  if abs(signed(word, 16)) >= 8192]
        worst = max(errors, key=lambda row: row[0])
        smallest = min(rows, key=lambda row: row[1])
        sweeps[(variant, m)] = rows
        shown = min(abs(z) for z in low) if low else "none"
        print(f"  {variant.name:<22} {m:3d} {len(low):7d} {shown:>9} "
              f"{worst[0]:8.4f}   {worst[1]:04x} ({signed(worst[1], 16):6d}) "
              f"{worst[2]:8.4f} {worst[3]:8.4f}   {smallest[0]:04x} "
              f"({signed(smallest[0], 16):6d}) {smallest[1]:8.4f} "
              f"{smallest[2]:8.4f}")

    # 5: updates from delta to P_MAX
    print("(5) updates for an unexcited diagonal to reach P_MAX", flush=True)
    deltas = sorted({variant.delta for variant in variants}, reverse=True)
    jobs = [(delta, m) for delta in deltas for m in ms]
    for delta, m, n, estimate in run_jobs(pool, pmax_updates, jobs, "pmax"):
        print(f"  delta {real(delta):7.1f} m {m:2d}: {n:6d} updates "
              f"(ln(P_MAX/delta)/ln(1 + C_full/2^24) = {estimate:.1f})")
    pool.close()
    pool.join()

    failed += check_bound(NEW_DELTA, ms, words, sweeps)

    print(f"done in {time.time() - started:.0f} s")
    if failed:
        print("FAIL " + ", ".join(failed))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("FAIL: a run did not complete")
        sys.exit(2)
