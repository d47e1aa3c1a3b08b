#!/usr/bin/env python3
# Canceller checks over many frames

import argparse
import sys
import time
from pathlib import Path

import numpy as np

import signals
import zapateado_model as zm
from zapateado_model import (CTRL, LAMBDA_M, P_DIAGONAL, P_MAX, Core,
                             lambda_of)

ROOT = Path(__file__).resolve().parent.parent
RATE = signals.SAMPLE_RATE
FULL_SCALE = 4217600
EOG_CHANNELS = (0, 1, 2)
TARGET = 40


def eog_sources(rng, seconds):
    """Blinks, saccades and a slow drift, all active through the run."""
    t = np.arange(int(seconds * RATE)) / RATE
    blinks = list(np.cumsum(rng.uniform(0.8, 2.0, int(seconds))))
    saccades = [(onset, rng.uniform(-0.6, 0.6)) for onset in
                np.cumsum(rng.uniform(0.3, 0.9, int(3 * seconds)))]
    sources = signals.eog(rng, t, blinks, saccades)
    sources[:, 1] -= sources[:, 1].mean()

    # add slow eye movements between blinks and saccades
    for index in (0, 1):
        sources[:, index] += signals.motion(rng, t, 0.3, corner=1.0)
    return t, sources


class Canceller:
    """A few channels of the model, one frame at a time."""

    def __init__(self, m, impedance, p_max=P_MAX):
        self.core = core = Core(p_max)
        core.write_impedance(TARGET, impedance)

        # let two bypassed predictions fill the impedance taps
        for _ in range(2):
            core.predict(TARGET)
        core.register_write(LAMBDA_M, m)
        core.register_write(CTRL, 1)
        core.boundary()

    def frame(self, regressors, d):
        """Run the EOG channels' slots and the target's, return e."""
        core = self.core
        for channel, value in zip(EOG_CHANNELS, regressors):
            core.take_regressors(channel, value)
        core.predict(TARGET)
        _, e, reset = core.output(TARGET, d)
        if reset:
            core.p_reset()
        core.boundary()
        return e

    def p(self):
        return self.core.read_p(TARGET)


def make_run(rng, seconds, gains, change_at=None, new_gains=None):
    t, sources = eog_sources(rng, seconds)
    eeg = signals.eeg(rng, len(t), RATE, 1, 0.03)[:, 0]
    reference = 0.4 * sources + 0.003 * rng.standard_normal(sources.shape)
    coupling = np.tile(np.asarray(gains, dtype=float), (len(t), 1))
    if change_at is not None:
        coupling[int(change_at * RATE):] = new_gains
    artifact = 0.4 * np.sum(sources * coupling, axis=1)
    regressors = np.rint(reference * FULL_SCALE).astype(np.int64)
    d = np.rint((eeg + artifact) * FULL_SCALE).astype(np.int64)
    return t, regressors, d, np.rint(eeg * FULL_SCALE).astype(np.int64)


def run(canceller, regressors, d):
    errors = np.zeros(len(d), dtype=np.int64)
    for n in range(len(d)):
        errors[n] = canceller.frame([int(v) for v in regressors[n]], int(d[n]))
    return errors


def db(power):
    return 10 * np.log10(max(power, 1e-30) / FULL_SCALE ** 2)


def windowed(values, width):
    count = len(values) // width
    return (values[:count * width].astype(float) ** 2).reshape(
        count, width).mean(axis=1)


# (a) P bounded, EOG entries still forgetting
def check_bounded(m, updates, p_max=P_MAX, seed=1):
    rng = np.random.default_rng(seed)
    _, regressors, d, _ = make_run(rng, updates / RATE, (0.2, -0.15, 0.1))
    quiet_from = updates // 2
    regressors[quiet_from:] = 0
    canceller = Canceller(m, 12000, p_max)
    inverse = (1 << 16) / lambda_of(m)
    largest = 0
    forgetting = []
    limited_at = None
    for n in range(updates):
        before = canceller.p()[0]
        resets = canceller.core.p_resets
        canceller.frame([int(v) for v in regressors[n]], int(d[n]))
        after = canceller.p()
        largest = max(largest, max(abs(v) for v in after))
        diagonal = [after[index] for index in P_DIAGONAL]
        if limited_at is None and min(diagonal[4:6]) >= P_MAX:
            limited_at = n
        if n > quiet_from and before * inverse < P_MAX \
                and canceller.core.p_resets == resets:
            forgetting.append((after[0] / before - 1) / (inverse - 1))

    # the EOG diagonal must grow by about 1/lambda while the EOG is quiet
    bound = P_MAX * inverse + (1 << 16)
    share = float(np.median(forgetting)) if forgetting else 0.0
    resets = canceller.core.p_resets
    ok = (largest <= bound and limited_at is not None
          and limited_at < quiet_from and share > 0.5
          and len(forgetting) >= 20 and resets <= updates // 100)
    print(f"  m = {m:2d}: {updates} updates, impedance diagonals at P_MAX "
          f"from update {limited_at}, largest |P| {largest / 65536:.1f} "
          f"(bound {bound / 65536:.1f}), P resets {resets}, quiet-EOG "
          f"growth of P00 {share:.2f} of 1/lambda over {len(forgetting)} "
          f"updates", flush=True)
    return ok


# (b) artifact power before and after
def check_reduction(seconds, m=10, seed=2):
    rng = np.random.default_rng(seed)
    t, regressors, d, eeg = make_run(rng, seconds, (0.25, -0.2, 0.15))
    e = run(Canceller(m, 12000), regressors, d)
    width = int(RATE / 2)
    before = windowed(d - eeg, width)
    after = windowed(e - eeg, width)
    print(f"  {'time s':>7} {'before dB':>10} {'after dB':>10} "
          f"{'reduction dB':>13}")
    rows = []
    for k, (a, b) in enumerate(zip(before, after)):
        rows.append((k * 0.5, db(a), db(b), db(a) - db(b)))
        print(f"  {k * 0.5:7.1f} {db(a):10.1f} {db(b):10.1f} "
              f"{db(a) - db(b):13.1f}")
    settled = [row[3] for row in rows if row[0] >= 1.0]
    print(f"  median reduction after 1 s: {np.median(settled):.1f} dB",
          flush=True)
    plot(t, d - eeg, e - eeg)
    return np.median(settled) > 10


def plot(t, before, after):
    try:
        import matplotlib
    except ImportError:
        print("  matplotlib is not installed, so no figure is written")
        return
    matplotlib.use("Agg")
    from matplotlib import pyplot
    figure, axis = pyplot.subplots(figsize=(8, 3))
    axis.plot(t, before / FULL_SCALE, label="artifact in d", linewidth=0.6)
    axis.plot(t, after / FULL_SCALE, label="artifact left in e",
              linewidth=0.6)
    axis.set_xlabel("time (s)")
    axis.set_ylabel("full scale")
    axis.legend()
    figure.tight_layout()
    path = ROOT / "runs" / "model_artifact.png"
    figure.savefig(path, dpi=120)
    print(f"  figure written to {path.relative_to(ROOT)}")


# (c) coupling change after a steady stretch
OLD_GAINS = (0.25, -0.2, 0.15)
NEW_GAINS = (-0.1, 0.3, 0.05)


def relearning(m, steady, after, seed=3, rule=None):
    """Frames until the EOG weights have covered half and four fifths of
    the coupling step, and the weight error before the step."""
    rng = np.random.default_rng(seed)
    _, regressors, d, _ = make_run(rng, steady + after, OLD_GAINS, steady,
                                   NEW_GAINS)
    change = int(steady * RATE)
    step = np.linalg.norm(np.subtract(NEW_GAINS, OLD_GAINS))
    saved = zm.rls_update
    if rule is not None:
        zm.rls_update = rule
    try:
        canceller = Canceller(m, 12000)
        error = np.zeros(len(d))
        for n in range(len(d)):
            canceller.frame([int(v) for v in regressors[n]], int(d[n]))
            w = np.array(canceller.core.read_w(TARGET)[:3]) / (1 << 20)
            target = OLD_GAINS if n < change else NEW_GAINS
            error[n] = np.linalg.norm(w - target) / step
    finally:
        zm.rls_update = saved

    times = []
    for share in (0.5, 0.2):
        below = np.flatnonzero(error[change:] < share)
        times.append(int(below[0]) if len(below) else None)
    return times, float(np.median(error[change - int(RATE):change]))


def global_stop(p, w, x, e, m, p_max=P_MAX):
    """For comparison: one diagonal at the limit stops all scaling."""
    diagonal = [p[index] for index in P_DIAGONAL]
    if max(diagonal) < p_max:
        return RLS_UPDATE(p, w, x, e, m, p_max)
    return RLS_UPDATE(p, w, x, e, m, 0)


RLS_UPDATE = zm.rls_update


# (d) one step of the impedance word after a steady stretch
def check_impedance_step(seconds, step_at, m=10, seed=2):
    rng = np.random.default_rng(seed)
    _, regressors, d, eeg = make_run(rng, seconds, (0.25, -0.2, 0.15))
    canceller = Canceller(m, 12000)
    step = int(step_at * RATE)
    width = int(RATE / 2)
    e = np.zeros(len(d), dtype=np.int64)
    largest = np.zeros(len(d) // width + 1)
    for n in range(len(d)):
        if n == step:
            canceller.core.write_impedance(TARGET, 15000)
        e[n] = canceller.frame([int(v) for v in regressors[n]], int(d[n]))
        w = canceller.core.read_w(TARGET)
        largest[n // width] = max(largest[n // width],
                                  max(abs(v) for v in w[3:]) / (1 << 20))
    before = windowed(d - eeg, width)
    after = windowed(e - eeg, width)
    print(f"  {'time s':>7} {'reduction dB':>13} {'largest |w3..w5|':>17}")
    ok = True
    for k, (a, b) in enumerate(zip(before, after)):
        print(f"  {k * 0.5:7.1f} {db(a) - db(b):13.1f} {largest[k]:17.3f}")
        if k * 0.5 >= 1.0 and (db(a) - db(b) < 0 or largest[k] > 4):
            ok = False
    print(f"  impedance word 12000 until {step_at:.0f} s, then 15000, "
          f"P resets {canceller.core.p_resets}", flush=True)
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true",
                        help="run check (a) without the P limit")
    parser.add_argument("--quick", action="store_true")
    args = parser.parse_args()
    started = time.time()
    scale = 0.25 if args.quick else 1.0
    failed = []

    print("(a) P with steady impedance", flush=True)
    p_max = 1 << 40 if args.bad else P_MAX
    for m in (6, 10):
        if not check_bounded(m, int(6000 * scale), p_max):
            failed.append(f"bounded m={m}")
    if args.bad:
        print("FAIL" if failed else "PASS", "(run without the P limit)")
        return 1 if failed else 0

    print("(b) EOG artifact before and after the canceller, m = 10",
          flush=True)
    if not check_reduction(10 * scale):
        failed.append("reduction")

    print("(c) relearning after a coupling change at 8 s", flush=True)
    print(f"  {'scaling':<12} {'m':>3} {'error before':>13} "
          f"{'frames to 1/2':>14} {'frames to 4/5':>14}")
    steady = 8 * scale
    for m, rule, name in ((8, None, "per index"), (10, None, "per index"),
                          (12, None, "per index"),
                          (10, global_stop, "global stop")):
        times, before = relearning(m, steady, 4 * scale, rule=rule)
        shown = " ".join(f"{t:14d}" if t is not None else f"{'never':>14}"
                         for t in times)
        print(f"  {name:<12} {m:3d} {before:13.0%} {shown}", flush=True)
        if rule is None and m == 10 and None in times:
            failed.append("relearning")

    print("(d) impedance step at 4 s, m = 10", flush=True)
    if not check_impedance_step(12 * scale, 4 * scale):
        failed.append("impedance step")
    print(f"done in {time.time() - started:.0f} s")
    if failed:
        print("FAIL " + ", ".join(failed))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
