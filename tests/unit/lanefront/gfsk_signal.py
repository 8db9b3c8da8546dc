# ---------------------------------------------------------------------------
# gfsk_signal.py : GFSK baseband packets for the lane front benches
# ---------------------------------------------------------------------------
"""Basic-rate GFSK at 16 MS/s: BT 0.5, 1 Msym/s, modulation index 0.32 unless given."""

import numpy as np

SAMPLE_RATE_HZ     = 16.0e6
SAMPLES_PER_SYMBOL = 16
MODULATION_INDEX   = 0.32
BANDWIDTH_TIME     = 0.5
FULL_SCALE         = 2047


def gaussian_pulse(samples_per_symbol=SAMPLES_PER_SYMBOL, span=3):
    """Frequency pulse: rectangle of one symbol convolved with the Gaussian."""
    time = np.arange(-span * samples_per_symbol, span * samples_per_symbol + 1) / samples_per_symbol
    sigma = np.sqrt(np.log(2)) / (2 * np.pi * BANDWIDTH_TIME)
    gaussian = np.exp(-time ** 2 / (2 * sigma ** 2))
    gaussian /= gaussian.sum()
    rectangle = np.ones(samples_per_symbol)
    return np.convolve(gaussian, rectangle)


def modulate(bits, level_dbfs, offset_hz=0.0, lead_symbols=40, tail_symbols=40,
             noise_dbfs=None, seed=1, start_phase=0.3, drift_hz=0.0, modulation_index=MODULATION_INDEX):
    """Returns 12-bit I and Q and the sample at which the first bit starts.

    Symbol j occupies samples start + 16 j to start + 16 j + 15, so its centre
    lies at start + 16 j + 7.5.
    """
    rng = np.random.default_rng(seed)
    symbols = np.concatenate([np.zeros(lead_symbols), 2.0 * np.asarray(bits) - 1.0, np.zeros(tail_symbols)])
    impulses = np.zeros(len(symbols) * SAMPLES_PER_SYMBOL)
    impulses[::SAMPLES_PER_SYMBOL] = symbols
    pulse = gaussian_pulse()
    shaped = np.convolve(impulses, pulse)
    # the pulse is centred on its own middle: drop the half that leads it
    delay = (len(pulse) - SAMPLES_PER_SYMBOL) // 2
    shaped = shaped[delay:delay + len(impulses)]
    deviation_hz = modulation_index / 2 * SAMPLE_RATE_HZ / SAMPLES_PER_SYMBOL
    time = np.arange(len(impulses)) / SAMPLE_RATE_HZ
    frequency = shaped * deviation_hz + offset_hz + drift_hz * time / max(time[-1], 1e-9)
    phase = start_phase + 2 * np.pi * np.cumsum(frequency) / SAMPLE_RATE_HZ
    envelope = np.zeros(len(impulses))
    start = lead_symbols * SAMPLES_PER_SYMBOL
    envelope[start - 8 * SAMPLES_PER_SYMBOL:start + (len(bits) + 4) * SAMPLES_PER_SYMBOL] = 1.0
    amplitude = FULL_SCALE * 10 ** (level_dbfs / 20.0)
    signal = amplitude * envelope * np.exp(1j * phase)
    if noise_dbfs is not None:
        sigma = FULL_SCALE * 10 ** (noise_dbfs / 20.0) / np.sqrt(2)
        signal = signal + sigma * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    i_values = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    q_values = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return i_values, q_values, start


def noise(count, noise_dbfs, seed):
    """Complex Gaussian noise alone, as 12-bit I and Q."""
    rng = np.random.default_rng(seed)
    sigma = FULL_SCALE * 10 ** (noise_dbfs / 20.0) / np.sqrt(2)
    signal = sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    i_values = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    q_values = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return i_values, q_values


def access_code_bits(sync_word, trailer=True):
    """Preamble, sync word (bit 0 first) and trailer, in the order sent."""
    sync = [(sync_word >> position) & 1 for position in range(64)]
    preamble = [1, 0, 1, 0] if sync[0] else [0, 1, 0, 1]
    bits = preamble + sync
    if trailer:
        bits += [0, 1, 0, 1] if sync[63] else [1, 0, 1, 0]
    return bits
