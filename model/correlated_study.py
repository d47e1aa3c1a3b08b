#!/usr/bin/env python3
# Canceller with correlated EOG regressors against a double-precision RLS

import argparse
import math
import multiprocessing
import sys
import time

import numpy as np

import long_checks
import signals
import zapateado_model as zm
from zapateado_model import P_DIAGONAL, P_MAX, lambda_of

RATE = int(signals.SAMPLE_RATE)
FULL_SCALE = long_checks.FULL_SCALE
TARGET = long_checks.TARGET
UNIT = float(1 << 23)
DELTA = zm.DELTA / 65536.0
# parts long enough for release 1.3's limit of 2^30 too, so that both releases see the same signals
GROWTH = math.log(8.0)

# EOG electrodes: two frontal ones see the vertical EOG, a lateral one the horizontal
EOG_LEVELS = {"strong": 0.4, "weak": 0.04}
SECOND_FRONTAL = 0.8
LATERAL_NOISE = 0.003
OLD_GAINS = (0.3, 0.2, 0.15)
NEW_GAINS = (-0.1, -0.2, 0.3)

# the releases' limit of P and use of the CTRL bit DIFF
RELEASES = {"1.3": (1 << 30, 0), "1.4": (P_MAX, 1), "1.4-diff0": (P_MAX, 0),
            "p19": (P_MAX << 3, 1), "scale": (P_MAX, 1), "carry": (P_MAX, 1), "carry19": (P_MAX << 3, 1)}
# fraction bits of P in each release; p19 is a study of release 1.4 with three more, not a design
P_FRACTION = {"1.3": 16, "1.4": 16, "1.4-diff0": 16, "p19": 19, "scale": None, "carry": 16, "carry19": 19}
# bits of the remainder that candidates carry and carry19 keep for each entry
CARRY_BITS = {"carry19": 13}
FLOOR_DB = 30.0

# impedance word and its coupling into d (a weight on x3)
IMPEDANCE = 12000
IMPEDANCE_SWING = 1500
IMPEDANCE_PERIOD_S = 40.0
IMPEDANCE_GAIN = 0.5

MIN_PART_S = 20.0
# seeds of the long runs at m = 10 (the one of release 1.4's record) and m = 15
HOUR_SEEDS = {10: 7, 15: 8}
FOLLOW_SHARE = 0.1

# P is read for its diagonals every eighth update, to save time
LIMIT_SAMPLE = 8


def part_updates(m):
    """Updates in each part: to the limit of P from delta, then ten time constants."""
    needed = (1 << m) * (GROWTH + 10)
    return int(max(MIN_PART_S * RATE, math.ceil(needed)))


# signals
def blink_train(rng, count):
    vertical = np.zeros(count)
    width = int(0.3 * RATE)
    bump = np.sin(np.pi * np.arange(width) / width) ** 2
    onset = 0.0
    while True:
        onset += rng.uniform(0.8, 2.0)
        start = int(onset * RATE)
        if start >= count:
            return vertical
        stop = min(count, start + width)
        vertical[start:stop] += bump[:stop - start]


def saccade_train(rng, count):
    """Gaze jumps between random positions, so it stays bounded."""
    rise = int(0.01 * RATE)
    edge = 0.5 * (1 - np.cos(np.pi * np.arange(1, rise + 1) / rise))
    steps = np.zeros(count)
    position = 0.0
    onset = 0.0
    while True:
        onset += rng.uniform(0.3, 0.9)
        start = int(onset * RATE)
        if start >= count:
            break
        target = rng.uniform(-0.6, 0.6)
        stop = min(count, start + rise)
        shape = np.diff(np.concatenate(([0.0], edge[:stop - start])))
        steps[start:stop] += (target - position) * shape
        position = target
    return np.cumsum(steps)


def noise_for(correlation, clean, level):
    """Noise level that gives the two frontal regressors this correlation."""
    first = np.var(level * clean)
    second = SECOND_FRONTAL ** 2 * first
    low, high = 0.0, first
    for _ in range(100):
        level = 0.5 * (low + high)
        value = math.sqrt(first * second) / math.sqrt((first + level) * (second + level))
        low, high = (level, high) if value > correlation else (low, level)
    return math.sqrt(0.5 * (low + high))


def make_signals(case, count, step):
    rng = np.random.default_rng(case["seed"])
    if case.get("white"):
        # sustained white EOG of 0.003 of full scale rms at the weak level, the case of review row R44
        vertical = 0.15 * rng.standard_normal(count)
        horizontal = 0.15 * rng.standard_normal(count)
    else:
        vertical = blink_train(rng, count)
        horizontal = saccade_train(rng, count)
    eeg = signals.eeg(rng, count, RATE, 1, 0.03)[:, 0]
    level = EOG_LEVELS[case["level"]]
    noise = noise_for(case["correlation"], vertical, level)
    clean = np.stack([level * vertical, level * SECOND_FRONTAL * vertical, level * horizontal], 1)
    reference = clean + rng.standard_normal(clean.shape) * np.array([noise, noise, LATERAL_NOISE])
    gains = np.tile(np.asarray(OLD_GAINS), (count, 1))
    gains[step:] = NEW_GAINS
    artifact = np.sum(clean * gains, axis=1)

    t = np.arange(count) / RATE
    if case["impedance"] == "steady":
        impedance = np.full(count, IMPEDANCE, dtype=np.int64)
    else:
        impedance = np.rint(IMPEDANCE + IMPEDANCE_SWING
                            * np.sin(2 * np.pi * t / IMPEDANCE_PERIOD_S)).astype(np.int64)
    regressors = np.rint(reference * FULL_SCALE).astype(np.int64)
    eeg_counts = np.rint(eeg * FULL_SCALE).astype(np.int64)
    d = np.rint((eeg + artifact) * FULL_SCALE).astype(np.int64) \
        + np.rint(IMPEDANCE_GAIN * impedance * 256).astype(np.int64)
    measured = float(np.corrcoef(regressors[:, 0], regressors[:, 1])[0, 1])
    return regressors, impedance, d, eeg_counts, measured


# reference: exponentially weighted RLS in double precision, no limits
class Reference:
    """Regressors that stay 0 through a run are left out, since their rows of P never meet the data and
    would only grow until they overflow."""

    def __init__(self, m, used):
        self.lam = lambda_of(m) / 65536.0
        self.used = np.asarray(used)
        self.p = DELTA * np.eye(len(used))
        self.w = np.zeros(6)

    def step(self, x, d):
        x = x[self.used]
        w = self.w[self.used]
        yhat = float(w @ x)
        e = d - yhat
        px = self.p @ x
        k = px / (self.lam + float(x @ px))
        self.w[self.used] = w + k * e
        self.p = (self.p - np.outer(k, px)) / self.lam
        self.p = 0.5 * (self.p + self.p.T)
        return yhat


def least_squares(x, d):
    return np.linalg.lstsq(x, d, rcond=None)[0]


def db(power):
    return 10 * math.log10(max(power, 1e-30) / FULL_SCALE ** 2)


# study variant: P with 19 fraction bits in its 32-bit entries (P_MAX 3072.0 is 3 x 2^29), pi and the gain at
# release 1.4's scale, so that only the stored entries and their subtraction and scaling gain three bits
def rls_update_p19(p, w, x, e, m, p_max):
    diagonal = [p[index] for index in P_DIAGONAL]
    if min(diagonal) <= 0:
        return zm.p_identity(), list(w), True
    pi = [zm.sat(zm.rnd(sum(p[zm.P_INDEX[i][j]] * x[j] for j in range(6)), 26), 32) for i in range(6)]
    q = sum(a * b for a, b in zip(x, pi))
    if q < 0:
        return zm.p_identity(), list(w), True
    gamma = zm.sat(lambda_of(m) + zm.rnd(q, 23), 32)
    r = zm.reciprocal(gamma)
    k = [zm.sat(zm.rnd(r * v, 20), 24) for v in pi]
    w = [zm.sat(wi + zm.rnd(ki * e, 21), 24) for wi, ki in zip(w, k)]
    below = [value < p_max for value in diagonal]
    full, half = zm.C_FULL[m], zm.C_HALF[m]
    new_p = [0] * 21
    for index, (i, j) in enumerate(zm.P_PAIRS):
        t = zm.sat(p[index] - zm.rnd(k[i] * pi[j], 15), 32)
        if below[i] and below[j]:
            scale = full
        elif below[i] or below[j]:
            scale = half
        else:
            scale = 0
        new_p[index] = zm.sat(t + zm.rnd(t * scale, 24), 32)
    return new_p, w, False


# candidate scale: P held as P x 2^(m - 6), that is with 10 + m fraction bits, so that its fraction bits follow
# m; delta = 2^27 and P_MAX = 3 x 2^26 stay in that LSB (2048 x 2^(6 - m) and 3072 x 2^(6 - m) in value); pi in P's
# scale, the gain k in release 1.4's scale; at m = 6 it is release 1.4
def rls_update_scale(p, w, x, e, m, p_max):
    diagonal = [p[index] for index in P_DIAGONAL]
    if min(diagonal) <= 0:
        return zm.p_identity(), list(w), True
    pi = [zm.sat(zm.rnd(sum(p[zm.P_INDEX[i][j]] * x[j] for j in range(6)), 23), 32) for i in range(6)]
    q = sum(a * b for a, b in zip(x, pi))
    if q < 0:
        return zm.p_identity(), list(w), True
    gamma = zm.sat(lambda_of(m) + zm.rnd(q, 17 + m), 32)
    r = zm.reciprocal(gamma)
    k = [zm.sat(zm.rnd(r * v, 14 + m), 24) for v in pi]
    w = [zm.sat(wi + zm.rnd(ki * e, 21), 24) for wi, ki in zip(w, k)]
    below = [value < p_max for value in diagonal]
    full, half = zm.C_FULL[m], zm.C_HALF[m]
    new_p = [0] * 21
    for index, (i, j) in enumerate(zm.P_PAIRS):
        t = zm.sat(p[index] - zm.rnd(k[i] * pi[j], 18), 32)
        scale = full if below[i] and below[j] else half if below[i] or below[j] else 0
        new_p[index] = zm.sat(t + zm.rnd(t * scale, 24), 32)
    return new_p, w, False


# release 1.4's update, which the model carried before the remainder of release 1.5
def rls_update_r14(p, w, x, e, m, p_max):
    diagonal = [p[index] for index in P_DIAGONAL]
    if min(diagonal) <= 0:
        return zm.p_identity(), list(w), True
    pi = [zm.sat(zm.rnd(sum(p[zm.P_INDEX[i][j]] * x[j] for j in range(6)), 23), 32) for i in range(6)]
    q = sum(a * b for a, b in zip(x, pi))
    if q < 0:
        return zm.p_identity(), list(w), True
    gamma = zm.sat(lambda_of(m) + zm.rnd(q, 23), 32)
    r = zm.reciprocal(gamma)
    k = [zm.sat(zm.rnd(r * v, 20), 24) for v in pi]
    w = [zm.sat(wi + zm.rnd(ki * e, 21), 24) for wi, ki in zip(w, k)]
    below = [value < p_max for value in diagonal]
    full, half = zm.C_FULL[m], zm.C_HALF[m]
    new_p = [0] * 21
    for index, (i, j) in enumerate(zm.P_PAIRS):
        t = zm.sat(p[index] - zm.rnd(k[i] * pi[j], 18), 32)
        scale = full if below[i] and below[j] else half if below[i] or below[j] else 0
        new_p[index] = zm.sat(t + zm.rnd(t * scale, 24), 32)
    return new_p, w, False


# candidate carry is the model's own update (release 1.5): each entry keeps a signed 16-bit remainder rho below its
# LSB. carry19 does the same with p19's 19 fraction bits and a 13-bit remainder; the study updates one channel, so
# its remainders are kept here.
CARRY_STATE = {"rho": [0] * 21}


def make_carry(fraction, bits):
    pi_shift = 23 + fraction - 16
    t_shift = 18 + 16 - fraction - bits
    low = 1 << bits

    def update(p, w, x, e, m, p_max):
        rho = CARRY_STATE["rho"]
        diagonal = [p[index] for index in P_DIAGONAL]
        if min(diagonal) <= 0:
            CARRY_STATE["rho"] = [0] * 21
            return zm.p_identity(), list(w), True
        pi = [zm.sat(zm.rnd(sum(p[zm.P_INDEX[i][j]] * x[j] for j in range(6)), pi_shift), 32) for i in range(6)]
        q = sum(a * b for a, b in zip(x, pi))
        if q < 0:
            CARRY_STATE["rho"] = [0] * 21
            return zm.p_identity(), list(w), True
        gamma = zm.sat(lambda_of(m) + zm.rnd(q, 23), 32)
        r = zm.reciprocal(gamma)
        k = [zm.sat(zm.rnd(r * v, 20), 24) for v in pi]
        w = [zm.sat(wi + zm.rnd(ki * e, 21), 24) for wi, ki in zip(w, k)]
        below = [value < p_max for value in diagonal]
        full, half = zm.C_FULL[m], zm.C_HALF[m]
        new_p = [0] * 21
        new_rho = [0] * 21
        for index, (i, j) in enumerate(zm.P_PAIRS):
            product = k[i] * pi[j]
            drop = zm.rnd(product, t_shift) if t_shift > 0 else product << -t_shift
            t = zm.sat(p[index] * low + rho[index] - drop, 32 + bits)
            scale = full if below[i] and below[j] else half if below[i] or below[j] else 0
            exact = zm.sat(t + zm.rnd(t * scale, 24), 32 + bits)
            new_p[index] = zm.sat((exact + (low >> 1)) >> bits, 32)
            new_rho[index] = zm.signed(exact, bits)
        CARRY_STATE["rho"] = new_rho
        return new_p, w, False
    return update


# one run of model and reference
def run_case(case):
    started = time.time()
    m = case["m"]
    part = case.get("part") or part_updates(m)
    count = 2 * part
    step = part
    regressors, impedance, d, eeg, measured = make_signals(case, count, step)

    p_max, diff = RELEASES[case["release"]]
    p_max = case.get("p_max") or p_max
    saved = zm.rls_update, zm.DELTA
    fraction = P_FRACTION[case["release"]] or 10 + m
    if case.get("rule") == "global stop":
        long_checks.RLS_UPDATE = rls_update_r14 if case["release"] != "carry" else saved[0]
        zm.rls_update = long_checks.global_stop
    elif case["release"] in ("1.3", "1.4", "1.4-diff0"):
        zm.rls_update = rls_update_r14
    elif case["release"] == "carry":
        pass
    elif case["release"] == "scale":
        zm.rls_update = rls_update_scale
    elif case["release"] == "carry19":
        CARRY_STATE["rho"] = [0] * 21
        zm.rls_update = make_carry(fraction, CARRY_BITS[case["release"]])
        zm.DELTA = zm.DELTA << (fraction - 16)
    elif fraction == 19:
        zm.rls_update, zm.DELTA = rls_update_p19, zm.DELTA << 3
    try:
        canceller = long_checks.Canceller(m, int(impedance[0]), p_max)
        if diff:
            canceller.core.register_write(zm.CTRL, 1 | 8)
            canceller.core.boundary()
        steps_used = [4, 5] if np.any(np.diff(impedance)) else []
        reference = Reference(m, [0, 1, 2, 3] + steps_used)
        core = canceller.core
        e_model = np.zeros(count, dtype=np.int64)
        y_reference = np.zeros(count)
        x_real = np.zeros((count, 6))
        w_model = np.zeros((count - step, 6), dtype=np.float32)
        w_reference = np.zeros((count - step, 6), dtype=np.float32)
        at_limit = np.zeros((count // LIMIT_SAMPLE + 1, 6), dtype=bool)
        resets = []
        report_every = 600 * RATE
        for n in range(count):
            core.write_impedance(TARGET, int(impedance[n]))
            before = core.p_resets
            e_model[n] = canceller.frame([int(v) for v in regressors[n]], int(d[n]))
            if core.p_resets != before:
                resets.append(n)
            x = np.array(core.carried[TARGET].x, dtype=float) / UNIT
            x_real[n] = x
            y_reference[n] = reference.step(x, d[n] / UNIT) * UNIT
            if n % LIMIT_SAMPLE == 0:
                p = core.read_p(TARGET)
                at_limit[n // LIMIT_SAMPLE] = [p[index] >= core.p_max for index in P_DIAGONAL]
            if n >= step:
                w_model[n - step] = np.array(core.read_w(TARGET)) / float(1 << 20)
                w_reference[n - step] = reference.w
            if n and n % report_every == 0:
                print(f"  {case['name']}: {n / RATE:.0f} s of {count / RATE:.0f} s, "
                      f"P resets {len(resets)}, {time.time() - started:.0f} s", flush=True)
        p_end = [v / float(1 << fraction) for v in core.read_p(TARGET)]
    finally:
        zm.rls_update, zm.DELTA = saved

    # artifact left over the later half of each part
    residual_model = (e_model - eeg).astype(float)
    residual_reference = d - y_reference - eeg
    left = []
    for start in (part // 2, part + part // 2):
        stop = start + part - part // 2
        left.append((db(np.mean(residual_model[start:stop] ** 2)),
                     db(np.mean(residual_reference[start:stop] ** 2)),
                     db(np.mean(eeg[start:stop].astype(float) ** 2))))

    # follow time: updates until the excess error first falls to a tenth of the step's own
    target = d / UNIT
    w_before = least_squares(x_real[:step], target[:step])
    w_opt = least_squares(x_real[step:], target[step:])
    moment = x_real[step:].T @ x_real[step:] / (count - step)
    own = float((w_before - w_opt) @ moment @ (w_before - w_opt))
    follow = []
    settled = []
    for weights in (w_model, w_reference):
        error = weights.astype(float) - w_opt
        excess = np.einsum("ni,ij,nj->n", error, moment, error)
        below = np.flatnonzero(excess <= FOLLOW_SHARE * own)
        follow.append(int(below[0]) if len(below) else None)
        settled.append(float(np.mean(excess[part // 2:])) / own)
    # diagonals at P_MAX over the later half of each part
    limited = []
    for start in (part // 2, part + part // 2):
        stop = start + part - part // 2
        share = at_limit[start // LIMIT_SAMPLE:stop // LIMIT_SAMPLE].mean(axis=0)
        limited.append([i for i in range(6) if share[i] > 0.5])
    shares = at_limit[(part + part // 2) // LIMIT_SAMPLE:count // LIMIT_SAMPLE].mean(axis=0)

    return {
        "name": case["name"], "m": m, "correlation": measured, "impedance": case["impedance"],
        "release": case["release"],
        "updates": count, "seconds": time.time() - started, "left": left, "follow": follow,
        "settled": settled, "resets": resets, "limited": limited, "shares": shares.tolist(),
        "p_end": p_end, "rule": case.get("rule"),
    }


def scaling_text(indices):
    """Which entries take C_full, C_half and no scaling with these diagonals at P_MAX."""
    if not indices:
        return "none at P_MAX, every entry C_full"
    names = "".join(str(i) for i in indices)
    return f"P{names} diagonals at P_MAX: entries among them unscaled, with the others C_half"


def judge(result):
    faults = []
    for label, (model, reference, eeg) in zip(("before", "after"), result["left"]):
        if model > reference + 1.0 and model > eeg - FLOOR_DB:
            faults.append(f"artifact left {label} the step {model - reference:+.2f} dB")
    model, reference = result["follow"]
    if result["settled"][1] >= FOLLOW_SHARE:
        pass
    elif model is None:
        faults.append("excess error never fell to a tenth of the step's")
    elif reference is None or model > 2 * max(reference, 1):
        faults.append(f"follow time {model} against {reference}")
    if result["resets"]:
        faults.append(f"{len(result['resets'])} P resets, first at update {result['resets'][0]}")
    return faults


def show(result):
    (before_model, before_reference, _), (after_model, after_reference, eeg) = result["left"]
    model, reference = result["follow"]
    if result["settled"][1] >= FOLLOW_SHARE:
        ratio = "unres"
    elif model is not None and reference:
        ratio = f"{model / reference:.2f}"
    else:
        ratio = "-"
    faults = judge(result)
    print(f"{result['name']:<22} {result['m']:>3} {result['correlation']:8.4f} "
          f"{before_model:8.1f} {before_reference - before_model:+6.2f} "
          f"{after_model:8.1f} {after_reference - after_model:+6.2f} "
          f"{str(model):>7} {str(reference):>7} {ratio:>6} {result['settled'][1]:5.2f} {len(result['resets']):>6} "
          f"{''.join(map(str, result['limited'][0])) or '-':>6} "
          f"{''.join(map(str, result['limited'][1])) or '-':>6} "
          f"{eeg:6.1f} {result['seconds']:6.0f}  {'FAIL ' + '; '.join(faults) if faults else 'pass'}",
          flush=True)
    return faults


HEADER = (f"{'case':<22} {'m':>3} {'corr':>8} {'left1':>8} {'ref-1':>6} {'left2':>8} "
          f"{'ref-2':>6} {'follow':>7} {'ref':>7} {'ratio':>6} {'wand':>5} {'resets':>6} {'lim1':>6} "
          f"{'lim2':>6} {'eeg':>6} {'time s':>6}")


def cases(quick, release, ms=(6, 10, 15)):
    made = []
    seed = 10
    for level in ("strong", "weak"):
        for m in ms:
            for impedance in ("steady", "varying"):
                for correlation in (0.9, 0.99, 0.999):
                    seed += 1
                    case = {"name": f"{level}_m{m}_{impedance}_{correlation}", "m": m, "level": level,
                            "impedance": impedance, "correlation": correlation, "seed": seed,
                            "release": release}
                    if quick:
                        case["part"] = part_updates(m) // 10
                    made.append(case)
    return made


def main():
    parser = argparse.ArgumentParser(description="correlated EOG regressors against the reference RLS")
    parser.add_argument("--quick", action="store_true", help="parts a tenth as long, no hour run")
    parser.add_argument("--hour", type=float, default=3600.0,
                        help="seconds of signal of the long run at m = 10 (0 leaves it out)")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--only", help="run the cases whose name holds this text")
    parser.add_argument("--m", type=int, nargs="+", choices=range(6, 16), default=[6, 10, 15],
                        help="values of m of the signal table (the hour is run with the default only)")
    parser.add_argument("--hours", type=int, nargs="*", choices=sorted(HOUR_SEEDS),
                        help="values of m of the long runs (default: 10 with the default --m, else none)")
    parser.add_argument("--release", choices=sorted(RELEASES), default="1.4",
                        help="run the model with that release's limit of P and regressor x1")
    parser.add_argument("--p-max", type=int,
                        help="run with this limit of P in place of the release's, in P's LSB")
    parser.add_argument("--white", action="store_true",
                        help="run the white weak EOG at m = 10 and 0.999 of review row R44 instead")
    parser.add_argument("--bad", action="store_true",
                        help="run one case with forgetting stopped at any P_MAX, where the check must fail")
    args = parser.parse_args()
    started = time.time()

    if args.bad:
        todo = [{"name": "bad_global_stop", "m": 10, "impedance": "steady", "correlation": 0.999,
                 "level": "strong", "seed": 99, "rule": "global stop", "release": args.release}]
    elif args.white:
        todo = [{"name": f"white_m10_{impedance}_0.999", "m": 10, "level": "weak", "white": True,
                 "impedance": impedance, "correlation": 0.999, "seed": 44, "release": args.release}
                for impedance in ("steady", "varying")]
    else:
        todo = cases(args.quick, args.release, args.m)
        if args.only:
            todo = [case for case in todo if args.only in case["name"]]
        hours = args.hours if args.hours is not None else [10] if args.m == [6, 10, 15] else []
        if args.hour and not args.quick and not args.only:
            part = int(args.hour * RATE / 2)
            for m in reversed(hours):
                todo.insert(0, {"name": f"hour_strong_m{m}_varying_0.999", "m": m, "impedance": "varying",
                                "level": "strong", "correlation": 0.999, "seed": HOUR_SEEDS[m], "part": part,
                                "release": args.release})
    if args.p_max:
        for case in todo:
            case["p_max"] = args.p_max
    print(f"correlated study: release {args.release} model, {len(todo)} runs on {args.jobs} processes"
          + (f", P_MAX {args.p_max:#x}" if args.p_max else ""), flush=True)
    print("left: artifact left in dB of full scale over the later half of each part; ref-N: the "
          "reference's minus the model's; follow: updates to a tenth of the step's excess error; "
          "lim: diagonals at P_MAX in more than half of that span; eeg: the channel's EEG in dB of full scale, "
          "after the step", flush=True)
    print(HEADER, flush=True)
    failed = []
    results = []
    with multiprocessing.Pool(min(args.jobs, len(todo))) as pool:
        for result in pool.imap_unordered(run_case, todo):
            results.append(result)
            if show(result):
                failed.append(result["name"])

    print("scaling at the end of each run", flush=True)
    for result in sorted(results, key=lambda item: item["name"]):
        shares = " ".join(f"{share:.2f}" for share in result["shares"])
        diagonal = " ".join(f"{result['p_end'][index]:.4g}" for index in P_DIAGONAL)
        print(f"  {result['name']:<22} {scaling_text(result['limited'][1])}; share of the last "
              f"span at P_MAX by diagonal {shares}; P diagonal at the end {diagonal}", flush=True)
    print(f"done in {time.time() - started:.0f} s")
    if failed:
        print(f"FAIL {len(failed)} of {len(results)} runs: {', '.join(sorted(failed))}")
        return 1
    print(f"PASS {len(results)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
