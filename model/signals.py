# Test signals for the model

import numpy as np

MODULATOR_RATE = 512000.0
SAMPLE_RATE = 4000.0


def modulate(x):
    """Second-order modulator over rows of x (time by channel), 0/1 bits."""
    x = np.atleast_2d(np.asarray(x, dtype=float))
    first = np.zeros(x.shape[1])
    second = np.zeros(x.shape[1])
    bits = np.zeros(x.shape, dtype=np.uint8)
    for t in range(x.shape[0]):
        out = np.where(second >= 0, 1.0, -1.0)
        bits[t] = out > 0
        second += 0.5 * (first - out)
        first += 0.5 * (x[t] - out)
    return bits


def silence(passes, channels=128):
    """Alternating bits, which the CIC turns into exact zeros."""
    bits = np.zeros((passes, channels), dtype=np.uint8)
    bits[1::2] = 1
    return bits


def pack(bits):
    """Rows of 128 bits as integers, channel c at bit c."""
    data = np.packbits(bits, axis=1, bitorder="little")
    return [int.from_bytes(row.tobytes(), "little") for row in data]


def eeg(rng, count, rate, channels, level=0.03):
    """Band-limited noise with alpha and beta rhythms."""
    t = np.arange(count) / rate
    noise = rng.standard_normal((count, channels))

    # smooth to about 1 kHz with a running mean
    width = max(1, int(rate / 2000))
    if width > 1:
        kernel = np.ones(width) / width
        noise = np.apply_along_axis(
            lambda column: np.convolve(column, kernel, mode="same"), 0, noise)
    noise *= level / max(noise.std(), 1e-12)
    for freq, amplitude in ((10.0, 0.8), (21.0, 0.4)):
        phase = rng.uniform(0, 2 * np.pi, channels)
        noise += level * amplitude * np.sin(2 * np.pi * freq * t[:, None]
                                            + phase)
    return noise


def noise(rng, count, rate, level=1.0, bandwidth=1000.0):
    """White noise through a running mean, about the given bandwidth wide,
    scaled to the level as its standard deviation."""
    values = rng.standard_normal(count)
    width = max(1, int(rate / (2 * bandwidth)))
    values = np.convolve(values, np.ones(width) / width, mode="same")
    return level * values / max(values.std(), 1e-12)


def blink(t, onset, width=0.3):
    """Smooth blink bump of unit height."""
    phase = np.clip((t - onset) / width, 0.0, 1.0)
    return np.sin(np.pi * phase) ** 2


def saccade(t, onset, size, rise=0.01):
    """Step of the given size with a raised-cosine edge."""
    phase = np.clip((t - onset) / rise, 0.0, 1.0)
    return size * 0.5 * (1 - np.cos(np.pi * phase))


def motion(rng, t, level=1.0, corner=2.0):
    """Slow random drift, low-passed at about the corner frequency."""
    rate = 1.0 / (t[1] - t[0])
    alpha = 1.0 - np.exp(-2 * np.pi * corner / rate)
    drift = np.zeros(len(t))
    state = 0.0
    for index, value in enumerate(rng.standard_normal(len(t))):
        state += alpha * (value - state)
        drift[index] = state
    return level * drift / max(np.abs(drift).max(), 1e-12)


def eog(rng, t, blinks, saccades):
    """Vertical, horizontal and motion sources, each about unit size."""
    vertical = np.zeros_like(t)
    for onset in blinks:
        vertical += blink(t, onset)
    horizontal = np.zeros_like(t)
    for onset, size in saccades:
        horizontal += saccade(t, onset, size)
    return np.stack([vertical, horizontal, motion(rng, t)], 1)


def artifact_mix(rng, t, sources, channels=128, eog_channels=(0, 1, 2),
                 eog_level=0.4, eeg_level=0.03, gains=None):
    """Channel signals and coupling gains. The EOG channels carry one source
    each, and every other channel carries EEG-like noise with the sources
    coupled in."""
    if gains is None:
        gains = rng.uniform(-0.3, 0.3, (channels, sources.shape[1]))
    gains = np.array(gains, dtype=float)
    rate = 1.0 / (t[1] - t[0])
    x = eeg(rng, len(t), rate, channels, eeg_level)
    x += eog_level * sources @ gains.T
    for index, channel in enumerate(eog_channels):
        gains[channel] = 0
        gains[channel, index] = 1
        x[:, channel] = eog_level * sources[:, index] \
            + 0.1 * eeg_level * rng.standard_normal(len(t))
    return x, gains
