# ---------------------------------------------------------------------------
# modulation.py : GFSK and DPSK burst waveforms at 32 MS/s
# ---------------------------------------------------------------------------
import math

import numpy as np


# ---------------------------------------------------------------------------
# Air parameters
# ---------------------------------------------------------------------------
SAMPLE_RATE      = 32.0e6
SYMBOL_RATE      = 1.0e6
SAMPLES_PER_BIT  = 32
GAUSSIAN_BT      = 0.5
MODULATION_INDEX = 0.32
ROLL_OFF         = 0.4
GUARD_TIME       = 5.0e-6
RAMP_TIME        = 2.0e-6
GFSK_SPAN        = 3                  # pulse half-length in symbols
RRC_SPAN         = 6


def gaussian_pulse(offsets):
    sigma = math.sqrt(math.log(2.0)) / (2.0 * math.pi * GAUSSIAN_BT)
    scale = 1.0 / (math.sqrt(2.0) * sigma)
    return np.array([0.5 * (math.erf((t + 0.5) * scale) - math.erf((t - 0.5) * scale))
                     for t in offsets])


def rrc_pulse(offsets):
    beta = ROLL_OFF
    pulse = np.empty(len(offsets))
    for index, t in enumerate(offsets):
        if abs(t) < 1e-9:
            pulse[index] = 1.0 - beta + 4.0 * beta / math.pi
        elif abs(abs(t) - 1.0 / (4.0 * beta)) < 1e-9:
            pulse[index] = beta / math.sqrt(2.0) * (
                (1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * beta))
                + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * beta)))
        else:
            numerator = (math.sin(math.pi * t * (1.0 - beta))
                         + 4.0 * beta * t * math.cos(math.pi * t * (1.0 + beta)))
            pulse[index] = numerator / (math.pi * t * (1.0 - (4.0 * beta * t) ** 2))
    return pulse


# Pulses every 32 samples from a fractional first centre
def _pulse_train(values, first_centre, count, pulse, span):
    base = math.floor(first_centre)
    fraction = first_centre - base
    taps = np.arange(-span * SAMPLES_PER_BIT, span * SAMPLES_PER_BIT + 2)
    shape = pulse((taps - fraction) / SAMPLES_PER_BIT)
    output = np.zeros(count, dtype=np.result_type(np.asarray(values).dtype, float))
    for index, value in enumerate(values):
        centre = base + index * SAMPLES_PER_BIT
        low = centre + taps[0]
        high = centre + taps[-1] + 1
        clip_low = max(low, 0)
        clip_high = min(high, count)
        if clip_low < clip_high:
            output[clip_low:clip_high] += value * shape[clip_low - low:clip_high - low]
    return output


def _ramp(times, start, rising):
    position = np.clip((times - start) / RAMP_TIME, 0.0, 1.0)
    shape = 0.5 - 0.5 * np.cos(math.pi * position)
    return shape if rising else 1.0 - shape


# ---------------------------------------------------------------------------
# Burst
# ---------------------------------------------------------------------------


# Unit-power envelope of one packet, start_time at the first preamble bit
def burst(gfsk_bits, dpsk_steps, start_time, modulation_index=MODULATION_INDEX,
          guard_time=None):
    guard_time = GUARD_TIME if guard_time is None else guard_time
    gfsk_bits = np.asarray(gfsk_bits, dtype=np.uint8)
    gfsk_end = start_time + gfsk_bits.size / SYMBOL_RATE
    if dpsk_steps is None:
        stop_time = gfsk_end + 2.0 * RAMP_TIME
    else:
        reference_time = gfsk_end + guard_time + 0.5 / SYMBOL_RATE
        stop_time = reference_time + (len(dpsk_steps) + RRC_SPAN) / SYMBOL_RATE
    first = math.floor((start_time - 2.0 * RAMP_TIME) * SAMPLE_RATE)
    count = math.ceil(stop_time * SAMPLE_RATE) - first
    times = (first + np.arange(count)) / SAMPLE_RATE

    # GFSK part
    first_centre = (start_time + 0.5 / SYMBOL_RATE) * SAMPLE_RATE - first
    symbols = 2.0 * gfsk_bits - 1.0
    shaped = _pulse_train(symbols, first_centre, count, gaussian_pulse, GFSK_SPAN)
    deviation = 0.5 * modulation_index * SYMBOL_RATE
    phase = np.cumsum(2.0 * math.pi * deviation * shaped / SAMPLE_RATE)
    envelope = _ramp(times, start_time - 2.0 * RAMP_TIME, True)
    fall_start = gfsk_end + (RAMP_TIME if dpsk_steps is None else 0.5e-6)
    envelope = envelope * _ramp(times, fall_start, False)
    signal = envelope * np.exp(1j * phase)

    # DPSK part, reference symbol phase taken from the GFSK carrier
    if dpsk_steps is not None:
        end_index = min(count - 1, max(0, round(gfsk_end * SAMPLE_RATE) - first))
        steps = np.concatenate([[0], np.asarray(dpsk_steps, dtype=float)])
        symbol_phase = phase[end_index] + np.cumsum(steps) * math.pi / 4.0
        reference_centre = reference_time * SAMPLE_RATE - first
        signal = signal + _pulse_train(np.exp(1j * symbol_phase), reference_centre, count,
                                       rrc_pulse, RRC_SPAN)
    return first, signal


# ---------------------------------------------------------------------------
# Reference demodulation helpers
# ---------------------------------------------------------------------------


def dpsk_reference_time(start_time, gfsk_bit_count):
    return start_time + gfsk_bit_count / SYMBOL_RATE + GUARD_TIME + 0.5 / SYMBOL_RATE
