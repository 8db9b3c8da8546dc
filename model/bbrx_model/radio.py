# ---------------------------------------------------------------------------
# radio.py : 24 MHz receive window as the ADC sees it
# ---------------------------------------------------------------------------
import math
from dataclasses import dataclass

import numpy as np

from .modulation import SAMPLE_RATE, burst

FULL_SCALE = 512.0                     # complex amplitude of a 0 dBFS tone
ADC_BITS   = 10


@dataclass
class Transmission:
    gfsk_bits: np.ndarray
    dpsk_steps: list
    start_time: float                  # first preamble bit, seconds
    offset_hz: float                   # channel centre from the window centre
    level_dbfs: float
    carrier_offset_hz: float = 0.0
    phase: float = 0.0
    guard_time: float = None           # EDR guard, None for the nominal 5 us


@dataclass
class Impairments:
    noise_dbfs: float = None           # total over the 32 MHz band, None for none
    dc_i: float = 0.0                  # ADC codes
    dc_q: float = 0.0
    iq_gain_db: float = 0.0
    iq_phase_deg: float = 0.0


def air_signal(sample_count, transmissions):
    signal = np.zeros(sample_count, dtype=complex)
    for item in transmissions:
        first, samples = burst(item.gfsk_bits, item.dpsk_steps, item.start_time,
                               guard_time=item.guard_time)
        last = min(first + samples.size, sample_count)
        samples = samples[: last - first]
        index = np.arange(first, last)
        frequency = item.offset_hz + item.carrier_offset_hz
        rotation = np.exp(1j * (2.0 * math.pi * frequency * index / SAMPLE_RATE + item.phase))
        amplitude = FULL_SCALE * 10.0 ** (item.level_dbfs / 20.0)
        signal[first:last] += amplitude * samples * rotation
    return signal


# The quadrature error acts as Q_rx = g (Q cos(phi) + I sin(phi)), before DC
def adc_samples(signal, impairments, rng):
    if impairments.noise_dbfs is not None:
        sigma = FULL_SCALE * 10.0 ** (impairments.noise_dbfs / 20.0) / math.sqrt(2.0)
        noise = rng.normal(0.0, sigma, (2, signal.size))
        signal = signal + noise[0] + 1j * noise[1]
    gain = 10.0 ** (impairments.iq_gain_db / 20.0)
    phase = math.radians(impairments.iq_phase_deg)
    in_phase = signal.real + impairments.dc_i
    quadrature = gain * (signal.imag * math.cos(phase) + signal.real * math.sin(phase))
    quadrature = quadrature + impairments.dc_q
    low = -(1 << (ADC_BITS - 1))
    high = (1 << (ADC_BITS - 1)) - 1
    adc_i = np.clip(np.round(in_phase), low, high).astype(np.int64)
    adc_q = np.clip(np.round(quadrature), low, high).astype(np.int64)
    return adc_i, adc_q


def clipped_fraction(adc_i, adc_q):
    low = -(1 << (ADC_BITS - 1))
    high = (1 << (ADC_BITS - 1)) - 1
    hits = (adc_i == low) | (adc_i == high) | (adc_q == low) | (adc_q == high)
    return float(np.mean(hits))
