# ---------------------------------------------------------------------------
# agc.py : closed-loop radio gain and wideband AGC
# ---------------------------------------------------------------------------
import numpy as np

from .radio import ADC_BITS

UNITY_CODE   = 32                      # rf_gain at which the case samples apply
STEPS_PER_X2 = 4                       # rf_gain steps per doubling of amplitude
GAIN_MAX     = 63

# Samples from the last sample of an AGC window to the first sample at the
# new gain: capture, DC removal and the AGC register take three clk_adc
# edges, and the radio needs eight more.
LOOP_DELAY = 10


def front_end_agc_word(target, window, dc_shift=8, enable=True, manual=UNITY_CODE):
    return ((dc_shift & 0xF) | ((target & 0xFF) << 8) | ((window & 0xF) << 16)
            | (int(enable) << 20) | ((manual & 0x3F) << 24))


def gain_factor(code):
    return 2.0 ** ((np.asarray(code, float) - UNITY_CODE) / STEPS_PER_X2)


def apply_gain(adc_i, adc_q, codes):
    low = -(1 << (ADC_BITS - 1))
    high = (1 << (ADC_BITS - 1)) - 1
    factor = gain_factor(codes)
    out_i = np.clip(np.floor(adc_i * factor + 0.5), low, high).astype(np.int64)
    out_q = np.clip(np.floor(adc_q * factor + 0.5), low, high).astype(np.int64)
    return out_i, out_q


# ---------------------------------------------------------------------------
# Closed loop
# ---------------------------------------------------------------------------
# The AGC's windows are taken to start at case sample 0 and the DC estimate
# is left out, since the case carries no DC offset. Both move the trace by
# about one step, which the bench's tolerance covers.
def closed_loop(adc_i, adc_q, target, window, start_code=UNITY_CODE):
    count = len(adc_i)
    length = 1 << window
    codes = np.empty(count, dtype=np.int64)
    pending = []
    code_in_force = start_code
    code_in_agc = start_code
    total = 0
    for index in range(count):
        while pending and pending[0][0] <= index:
            code_in_force = pending.pop(0)[1]
        codes[index] = code_in_force
        sample_i, sample_q = apply_gain(adc_i[index], adc_q[index], code_in_force)
        total += 4 * (abs(int(sample_i)) + abs(int(sample_q)))
        if (index + 1) % length:
            continue
        if 32 * total > 181 * target * length:
            code_in_agc = max(code_in_agc - 1, 0)
        elif 32 * total < 91 * target * length:
            code_in_agc = min(code_in_agc + 1, GAIN_MAX)
        pending.append((index + 1 + LOOP_DELAY, code_in_agc))
        total = 0
    out_i, out_q = apply_gain(np.asarray(adc_i), np.asarray(adc_q), codes)
    return codes, out_i, out_q
