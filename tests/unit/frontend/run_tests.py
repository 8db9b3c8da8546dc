#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_tests.py : front-end and channelizer unit tests
# ---------------------------------------------------------------------------
"""Build the unit benches with Verilator, run them and check the results."""

import argparse
import os
import pathlib
import subprocess
import sys

import numpy as np

import frontend_model as model

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
BUILD = ROOT / "build" / "frontend" / "unit"
# another RTL folder can be named to see the checks fail on a broken copy
RTL = pathlib.Path(os.environ.get("FRONTEND_RTL", ROOT / "rtl"))
CELL_MODELS = ROOT / "tests" / "unit" / "toplogic" / "cell_models.sv"

BENCHES = {
    "tb_channelizer": ["bbrx_clock_gate.sv", "bbrx_channelizer.sv", "bbrx_nco.sv", "bbrx_sincos_table.sv",
                       "bbrx_sincos_rom.sv", "bbrx_mixer.sv", "bbrx_halfband.sv",
                       "bbrx_halfband_rail.sv"],
    "tb_adc_path": ["bbrx_adc_capture.sv", "bbrx_dc_remove.sv", "bbrx_dc_remove_rail.sv",
                    "bbrx_iq_correct.sv", "bbrx_agc.sv"],
    "tb_crossbar": ["bbrx_crossbar.sv", "bbrx_crossbar_port.sv"],
    "tb_gain_path": ["bbrx_adc_capture.sv", "bbrx_dc_remove.sv", "bbrx_dc_remove_rail.sv",
                     "bbrx_iq_correct.sv", "bbrx_agc.sv", "bbrx_clock_gate.sv", "bbrx_channelizer.sv", "bbrx_nco.sv",
                     "bbrx_sincos_table.sv", "bbrx_sincos_rom.sv", "bbrx_mixer.sv",
                     "bbrx_halfband.sv", "bbrx_halfband_rail.sv", "bbrx_crossbar.sv",
                     "bbrx_crossbar_port.sv"],
}

SAMPLE_RATE = 32e6
WORD_SCALE = 2 ** 24


class Failure(Exception):
    pass


# ==========================================================================
# Build and run
# ==========================================================================

def build(bench):
    folder = BUILD / bench
    sources = [str(RTL / name) for name in BENCHES[bench]] + [str(CELL_MODELS), str(HERE / f"{bench}.sv")]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", bench, "-j", "2", "--Mdir", str(folder),
               "-o", bench] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"{bench} did not build:\n{result.stderr[-2000:]}")
    return folder / bench


def run(binary, *plusargs):
    result = subprocess.run([str(binary), *plusargs], capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or "%Error" in result.stdout or "%Error" in result.stderr:
        raise Failure(f"{binary.name} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.stdout.splitlines()


def write_samples(name, sample_i, sample_q):
    path = BUILD / f"{name}.hex"
    with path.open("w") as handle:
        for real, imag in zip(sample_i, sample_q):
            handle.write(f"{int(real) & 0xfff:03x}{int(imag) & 0xfff:03x}\n")
    return path


def tuning_word(frequency):
    return int(round(frequency / SAMPLE_RATE * WORD_SCALE))


def tone(frequency, amplitude, count, start_phase=0.3):
    time = np.arange(count)
    angle = 2 * np.pi * frequency / SAMPLE_RATE * time + start_phase
    return (np.round(amplitude * np.cos(angle)).astype(np.int64),
            np.round(amplitude * np.sin(angle)).astype(np.int64))


# ==========================================================================
# Channelizer
# ==========================================================================

def channelizer_run(binary, name, sample_i, sample_q, words, *extra, with_cycles=False):
    path = write_samples(name, sample_i, sample_q)
    plusargs = [f"+samples={path}", f"+count={len(sample_i)}"]
    plusargs += [f"+tw{index}={word & 0xffffff:06x}" for index, word in enumerate(words)]
    outputs = [[] for _ in range(4)]
    cycles = [[] for _ in range(4)]
    releases = []
    timing_errors = 0
    for line in run(binary, *plusargs, *extra):
        if line.startswith("RELEASE"):
            releases.append(int(line.split()[1]))
        if line.startswith("OUT"):
            _, cycle, frame_cycle, context, real, imag = line.split()
            context = int(context)
            if int(frame_cycle) != 2 * context + 1:
                timing_errors += 1
            outputs[context].append(complex(int(real), int(imag)))
            cycles[context].append(int(cycle))
    if timing_errors:
        raise Failure(f"{timing_errors} outputs outside their frame cycle")
    outputs = [np.array(values) for values in outputs]
    if with_cycles:
        return outputs, [np.array(values) for values in cycles], releases
    return outputs


def align(rtl, expected, first_pairs, starts, contexts=range(4)):
    """Return the phase origin and first pair at which every output matches."""
    for first_pair in first_pairs:
        reference = expected(first_pair)
        for start in starts:
            if all(len(rtl[c]) > 0 and start + len(rtl[c]) <= len(reference[c])
                   and np.array_equal(rtl[c], reference[c][start:start + len(rtl[c])])
                   for c in contexts):
                return first_pair, start
    return None


def noisy_tones(count, seed):
    rng = np.random.default_rng(seed)
    real_a, imag_a = tone(5e6, 1500, count)
    real_b, imag_b = tone(-9.75e6, 400, count, 1.1)
    sample_i = np.clip(real_a + real_b + rng.integers(-30, 31, count), -2048, 2047)
    sample_q = np.clip(imag_a + imag_b + rng.integers(-30, 31, count), -2048, 2047)
    return sample_i, sample_q


def check_retune(binary, perturb):
    count = 3000
    sample_i, sample_q = noisy_tones(count, 11)
    words = [tuning_word(5e6), tuning_word(-9.75e6), tuning_word(2e6), tuning_word(11.3e6)]
    new_word = tuning_word(-9.75e6) + (0 if not perturb else 4096)
    # The new word is visible from frame cycle 0, so it applies to whole pairs.
    rtl = channelizer_run(binary, "retune", sample_i, sample_q, words,
                          "+retune_at=1607", f"+retune_word={tuning_word(-9.75e6) & 0xffffff:06x}")
    found = align(rtl, lambda first: model.channelize(sample_i, sample_q, words, first),
                  range(0, 16), range(0, 40), contexts=(0, 1, 3))
    if found is None:
        raise Failure("contexts without a new word differ from the model")
    first_pair, start = found
    length = len(rtl[2])
    for change in range(start, start + length):
        word = np.full(count // 2, words[2])
        word[change:] = new_word
        reference = model.channelize(sample_i, sample_q, [word], first_pair)[0]
        if np.array_equal(rtl[2], reference[start:start + length]):
            return f"context 2 retuned at pair {change} with the phase continuous, {length} outputs equal"
    raise Failure("retuned context differs from the phase-continuous model")


def check_reset_mid_traffic(binary, perturb):
    count = 3000
    sample_i, sample_q = noisy_tones(count, 13)
    words = [tuning_word(5e6), tuning_word(-9.75e6), tuning_word(2e6), tuning_word(11.3e6)]
    rtl, cycles, releases = channelizer_run(binary, "reset", sample_i, sample_q, words,
                                            "+reset_at=5003", with_cycles=True)
    if len(releases) != 2:
        raise Failure("bench did not pulse the reset")
    release = releases[1]
    messages = []
    for part, (low, high) in enumerate(((0, 5003), (release, 1 << 30))):
        segment = [rtl[c][(cycles[c] > low) & (cycles[c] < high)] for c in range(4)]
        if part == 1:
            first_output = min(cycles[c][cycles[c] > low].min() for c in range(4))
            wait = first_output - release
            # Eight frame boundaries after the release, so 58 to 65 cycles.
            latest = 66 if not perturb else 57
            if not 57 <= wait <= latest:
                raise Failure(f"first output {wait} cycles after the reset ended")
            messages.append(f"first output {wait} cycles after release")
        # Each context restarts its phase with its first pair after the release.
        origins = []
        for context in range(4):
            found = align(segment, lambda first: model.channelize(sample_i, sample_q, words, first),
                          range(0, 8) if part == 0 else range(620, 640), range(0, 700),
                          contexts=(context,))
            if found is None:
                raise Failure(f"context {context} {'before' if part == 0 else 'after'} the reset "
                              "differs from the model")
            origins.append(found[0])
        messages.append(f"phase origins at pairs {origins}")
    return ", ".join(messages)


def check_channelizer_exact(binary, perturb):
    count = 3000
    rng = np.random.default_rng(7)
    real_a, imag_a = tone(5e6, 1500, count)
    real_b, imag_b = tone(-9.75e6, 400, count, 1.1)
    sample_i = np.clip(real_a + real_b + rng.integers(-30, 31, count), -2048, 2047)
    sample_q = np.clip(imag_a + imag_b + rng.integers(-30, 31, count), -2048, 2047)
    words = [tuning_word(5e6), tuning_word(-9.75e6), tuning_word(0.0), tuning_word(11.3e6)]
    rtl = channelizer_run(binary, "exact", sample_i, sample_q, words)
    model_words = list(words)
    if perturb:
        model_words[1] += 4096
    found = align(rtl, lambda first: model.channelize(sample_i, sample_q, model_words, first),
                  range(0, 16), range(0, 40))
    if found is None:
        raise Failure("channelizer output differs from the model")
    return f"{sum(len(values) for values in rtl)} outputs equal to the model"


def check_tone_to_dc(binary, perturb):
    count = 4000
    frequency = 6.5e6
    sample_i, sample_q = tone(frequency, 2000, count)
    offset = 0.0 if not perturb else 0.25e6
    words = [tuning_word(frequency + offset), tuning_word(frequency - 3e6),
             tuning_word(-frequency), tuning_word(frequency + 1e6)]
    rtl = channelizer_run(binary, "dc", sample_i, sample_q, words)
    settled = rtl[0][100:]
    mean = np.mean(settled)
    spread = np.std(settled)
    if abs(mean) < 900 or spread > 0.01 * abs(mean):
        raise Failure(f"context 0 not at DC: mean {abs(mean):.1f}, spread {spread:.2f}")
    window = rtl[1][100:1124]
    spectrum = np.fft.fftfreq(len(window), 1 / 16e6)
    peak = spectrum[np.argmax(np.abs(np.fft.fft(window)))]
    if abs(peak - 3e6) > 20e3:
        raise Failure(f"context 1 tone at {peak / 1e6:.3f} MHz, expected 3 MHz")
    return f"DC magnitude {abs(mean):.1f} (spread {spread:.2f}), offset tone at {peak / 1e6:.3f} MHz"


def check_halfband_response(binary, perturb):
    # Passband gain from a tone through the whole channelizer.
    count = 2400
    frequency = 3.0e6
    amplitude = 2000
    sample_i, sample_q = tone(frequency, amplitude, count)
    words = [tuning_word(frequency - delta) for delta in (0.0, 1.0e6, 2.0e6, 0.0)]
    rtl = channelizer_run(binary, "response", sample_i, sample_q, words)
    gain_db = []
    for context, delta in enumerate((0.0, 1.0e6, 2.0e6)):
        window = rtl[context][64:64 + 1024]
        probe = np.exp(-2j * np.pi * delta / 16e6 * np.arange(len(window)))
        gain_db.append(20 * np.log10(abs(np.mean(window * probe)) / amplitude))
    expected_db = -6.02 if not perturb else -5.02
    failures = []
    if abs(gain_db[0] - expected_db) > 0.1:
        failures.append(f"passband gain {gain_db[0]:.2f} dB")
    if max(abs(level - gain_db[0]) for level in gain_db) > 0.05:
        failures.append("droop over 0.05 dB within 2 MHz")

    # Taps from the impulse response of context 0: an odd input sample shows
    # the six outer taps, an even one the centre tap.
    sample_i = np.zeros(600, dtype=np.int64)
    sample_q = np.zeros(600, dtype=np.int64)
    sample_i[201] = 2047
    sample_i[400] = 2047
    rtl = channelizer_run(binary, "impulse", sample_i, sample_q, [0, 0, 0, 0])
    response = rtl[0].real.astype(np.int64)
    odd_taps = response[np.nonzero(response)[0]]
    if len(odd_taps) != 7:
        raise Failure(f"impulse response has {len(odd_taps)} non-zero outputs, expected 7")
    taps = np.zeros(11)
    taps[0::2] = odd_taps[:6]
    taps[5] = odd_taps[6]
    index = np.arange(11)
    stop_mhz = np.linspace(14.0, 18.0, 161)
    stop = np.abs(np.exp(-2j * np.pi * np.outer(stop_mhz / 32.0, index)) @ taps) / taps.sum()
    worst_db = 20 * np.log10(stop.max() + 1e-30)
    if worst_db > -60.0:
        failures.append(f"image at {worst_db:.1f} dB between 14 and 18 MHz")
    if failures:
        raise Failure(", ".join(failures))
    return (f"passband {gain_db[0]:.2f} dB, droop to 2 MHz {min(gain_db) - gain_db[0]:.3f} dB, "
            f"taps {' '.join(str(int(value)) for value in taps)}, 14-18 MHz worst {worst_db:.1f} dB")


# ==========================================================================
# ADC path
# ==========================================================================

def agc_aligned(dc_i, dc_q, window, target, observed):
    """Model gain words, allowing for the zero samples that the AGC takes
    while the pipeline ahead of it fills after reset."""
    best = None
    for zeros in range(4):
        padded_i = np.concatenate([np.zeros(zeros, dtype=np.int64), dc_i])
        padded_q = np.concatenate([np.zeros(zeros, dtype=np.int64), dc_q])
        gains = model.agc(padded_i, padded_q, window, target, True, 32)[zeros:]
        mismatches = np.count_nonzero(gains[:len(observed)] != observed)
        if best is None or mismatches < best[0]:
            best = (mismatches, gains)
    return best[1]


def check_adc_path(binary, perturb):
    count = 3000
    rng = np.random.default_rng(3)
    time = np.arange(count)
    adc_i = np.clip(np.round(300 * np.cos(0.05 * time) + 60 + rng.normal(0, 8, count)), -512, 511)
    adc_q = np.clip(np.round(280 * np.sin(0.05 * time + 0.1) - 45 + rng.normal(0, 8, count)), -512, 511)
    adc_i[1000:1010] = 511
    adc_q[1000:1010] = -512
    settings = [(8, 16384, 0), (3, 17000, -900), (0, -20000, 32767), (15, 32767, 32767)]
    messages = []
    for dc_shift, gain, phase in settings:
        path = write_samples(f"adc_{dc_shift}", adc_i, adc_q)
        lines = run(binary, f"+samples={path}", f"+count={count}", f"+dc_shift={dc_shift}",
                    f"+iq_gain={gain & 0xffff:04x}", f"+iq_phase={phase & 0xffff:04x}",
                    "+agc_window=4", "+agc_target=40")
        rows = np.array([[int(value) for value in line.split()[1:]]
                         for line in lines if line.startswith("ADC")])
        dc_i = model.dc_remove(adc_i, dc_shift)
        dc_q = model.dc_remove(adc_q, dc_shift + (1 if perturb else 0))
        out_i, out_q = model.iq_correct(dc_i, dc_q, gain, phase)
        gains = agc_aligned(dc_i, dc_q, 4, 40, rows[:, 5])
        # Rows give sample index n with the DC output, corrected output and gain
        # that follow sample n.
        index = rows[:, 0]
        if not (np.array_equal(rows[:, 1], dc_i[index]) and np.array_equal(rows[:, 2], dc_q[index])):
            raise Failure(f"DC removal differs (shift {dc_shift})")
        if not (np.array_equal(rows[:, 3], out_i[index]) and np.array_equal(rows[:, 4], out_q[index])):
            raise Failure(f"I/Q correction differs (G {gain}, P {phase})")
        if not np.array_equal(rows[:, 5], gains[index]):
            raise Failure("AGC gain word differs")
        messages.append(str(len(rows)))
    return f"{'+'.join(messages)} samples equal to the model"


def check_agc_steps(binary, perturb):
    count = 4000
    rng = np.random.default_rng(5)
    level = np.concatenate([np.full(1500, 400), np.full(1500, 20), np.full(1000, 120)])
    adc_i = np.clip(np.round(level * np.cos(0.3 * np.arange(count)) + rng.normal(0, 2, count)), -512, 511)
    adc_q = np.clip(np.round(level * np.sin(0.3 * np.arange(count))), -512, 511)
    path = write_samples("agc", adc_i, adc_q)
    target = 64 if not perturb else 80
    lines = run(binary, f"+samples={path}", f"+count={count}", "+dc_shift=15",
                "+iq_gain=4000", "+iq_phase=0000", "+agc_window=5", "+agc_target=64",
                "+agc_manual_at=3600", "+agc_manual=11")
    rows = np.array([[int(value) for value in line.split()[1:]]
                     for line in lines if line.startswith("ADC")])
    dc_i = model.dc_remove(adc_i, 15)
    dc_q = model.dc_remove(adc_q, 15)
    index = rows[:, 0]
    gains = agc_aligned(dc_i, dc_q, 5, target, rows[:3500, 5])
    if not np.array_equal(rows[:3500, 5], gains[index[:3500]]):
        raise Failure("AGC gain word differs from the model")
    if not np.all(rows[3605:, 5] == 11):
        raise Failure("AGC gain word does not follow AGC_MANUAL")
    observed = rows[:, 5]
    if observed.min() > 31 - 20 or observed.max() < 33:
        raise Failure("AGC did not step both ways")
    return f"gain from {observed.min()} to {observed.max()}, manual hold equal"


# ==========================================================================
# Crossbar
# ==========================================================================

def check_crossbar(binary, perturb):
    lines = run(binary, "+break_latency" if perturb else "+settings_all")
    summary = [line for line in lines if line.startswith("256 settings")]
    if "CROSSBAR PASS" not in lines or not summary:
        raise Failure("\n".join(lines[-5:]))
    return summary[0]


# ==========================================================================
# Gain code path
# ==========================================================================

# The bench reads base samples in 1/64 ADC LSB at radio gain 32.
BASE_SCALE = 64
GAIN_EDGES = 6000
QUIET_EDGES = 100


def write_words(name, values, digits):
    path = BUILD / f"{name}.hex"
    mask = (1 << (4 * digits)) - 1
    path.write_text("".join(f"{int(value) & mask:0{digits}x}\n" for value in values))
    return path


def gain_path_run(binary, name, envelope, manual, *extra):
    """Run the bench; return captured samples, channelizer outputs and lane samples."""
    time = np.arange(len(envelope))
    angle = 2 * np.pi * 1.0e6 / SAMPLE_RATE * time + 0.7
    real = np.round(BASE_SCALE * envelope * np.cos(angle)).astype(np.int64)
    imag = np.round(BASE_SCALE * envelope * np.sin(angle)).astype(np.int64)
    words = ((real & 0xFFFFF) << 20) | (imag & 0xFFFFF)
    base = write_words(f"{name}_base", words, 10)
    schedule = write_words(f"{name}_manual", manual, 2)
    lines = run(binary, f"+base={base}", f"+manual={schedule}", f"+edges={len(envelope) - 2}", *extra)
    captured = {}
    outputs = [[] for _ in range(4)]
    lanes = [[] for _ in range(4)]
    for line in lines:
        fields = line.split()
        if fields[0] == "CAP":
            edge, frame_cycle, gain, value_i, value_q = (int(value) for value in fields[1:])
            captured[edge] = (frame_cycle, gain, value_i, value_q)
        elif fields[0] == "OUT":
            _, _, context, value_i, value_q, gain = (int(value) for value in fields[1:])
            outputs[context].append((value_i, value_q, gain))
        elif fields[0] == "SMP":
            _, lane, value_i, value_q, gain = (int(value) for value in fields[1:])
            lanes[lane].append((value_i, value_q, gain))
    return captured, outputs, lanes


def check_gain_alignment(captured, outputs, lanes, perturb):
    """Every output's code must be the radio gain of the sample at its filter centre."""
    # The base signal is zero at first, so the model starts from the first even sample.
    first = min(edge for edge, row in captured.items() if row[0] == 0)
    last = max(captured)
    edges = np.arange(first, last + 1)
    sample_i = np.array([captured[edge][2] for edge in edges])
    sample_q = np.array([captured[edge][3] for edge in edges])
    applied = np.array([captured[edge][1] for edge in edges])
    dc_i = model.dc_remove(sample_i, 8)
    dc_q = model.dc_remove(sample_q, 8)
    corrected_i, corrected_q = model.iq_correct(dc_i, dc_q, 16384, 0)
    reference = model.channelize(corrected_i, corrected_q, [0, 0, 0, 0], 0)
    rtl = [np.array([complex(real, imag) for real, imag, _ in values]) for values in outputs]
    found = align(rtl, lambda first_pair: reference, [0], range(0, 200))
    if found is None:
        raise Failure("channelizer output differs from the model, so no output can be placed")
    _, start = found

    # The centre tap of pair k meets the even sample of pair k - 2.
    centre_offset = -4 if not perturb else -2
    changes = np.nonzero(np.diff(applied))[0] + 1
    wrong = 0
    compared = 0
    levels = []
    for context in range(4):
        codes = np.array([gain for _, _, gain in outputs[context]])
        pairs = start + np.arange(len(codes))
        centre = 2 * pairs + centre_offset
        usable = (centre >= 0) & (centre < len(applied)) & (pairs >= 5)
        wrong += np.count_nonzero(codes[usable] != applied[centre[usable]])
        compared += np.count_nonzero(usable)
        # Tone level of each stretch between changes, scaled back to gain 32
        # with the output's own code. Projecting on the tone keeps out the
        # DC estimate's slow recovery after a step.
        low = 2 * pairs - 9
        high = 2 * pairs + 1
        onset = QUIET_EDGES + 300 - first
        compensated = rtl[context] * 2.0 ** ((32 - codes) / 4)
        probe = np.exp(-2j * np.pi * 1.0e6 / 16e6 * pairs)
        bounds = [onset] + list(changes) + [len(applied)]
        for begin, end in zip(bounds[:-1], bounds[1:]):
            inside = usable & (low >= begin) & (high < end)
            if np.count_nonzero(inside) >= 64:
                levels.append(abs(np.mean(compensated[inside] * probe[inside])))
    if compared == 0:
        raise Failure("no output to compare")
    if wrong:
        raise Failure(f"{wrong} of {compared} outputs carry a code other than that of their centre sample")
    spread_db = 20 * np.log10(max(levels) / min(levels))
    for lane in range(4):
        count = len(lanes[lane])
        if count == 0 or lanes[lane] != outputs[lane][:count]:
            raise Failure(f"lane {lane} samples differ from context {lane} at the channelizer output")
    parities = {captured[first + change][0] for change in changes}
    return changes, compared, spread_db, parities


def check_gain_code_open(binary, perturb):
    count = GAIN_EDGES
    envelope = np.full(count, 120.0)
    envelope[:QUIET_EDGES] = 0.0
    manual = np.full(count, 32)
    # Steps of -8, +16, -16, +8 and single steps, at both frame phases
    for edge, value in ((800, 24), (1601, 40), (2400, 24), (3201, 32), (4000, 33), (4401, 31), (4800, 32)):
        manual[edge:] = value
    captured, outputs, lanes = gain_path_run(binary, "gain_open", envelope, manual)
    changes, compared, spread_db, parities = check_gain_alignment(captured, outputs, lanes, perturb)
    if len(changes) != 7 or parities != {0, 4}:
        raise Failure(f"{len(changes)} gain changes at frame cycles {sorted(parities)}, expected 7 at 0 and 4")
    if spread_db > 0.2:
        raise Failure(f"tone level scaled back by the codes spreads {spread_db:.2f} dB over the gain steps")
    return (f"{len(changes)} radio gain changes at frame cycles 0 and 4, {compared} outputs carry the code "
            f"of their centre sample, tone level scaled back by the codes within {spread_db:.2f} dB")


def check_gain_code_closed(binary, perturb):
    count = GAIN_EDGES
    envelope = np.concatenate([np.zeros(QUIET_EDGES), np.full(1900, 12.0), np.full(2000, 250.0),
                               np.full(count - QUIET_EDGES - 3900, 12.0)])
    manual = np.full(count, 32)
    captured, outputs, lanes = gain_path_run(binary, "gain_closed", envelope, manual,
                                             "+agc_enable=1", "+agc_window=4", "+agc_target=64")
    changes, compared, _, _ = check_gain_alignment(captured, outputs, lanes, perturb)
    gains = [row[1] for row in captured.values()]
    if len(changes) < 20:
        raise Failure(f"only {len(changes)} gain changes in the closed loop")
    return (f"{len(changes)} radio gain changes from {min(gains)} to {max(gains)}, {compared} outputs "
            f"carry the code of their centre sample")


def check_table_current(binary, perturb):
    generated = BUILD / "bbrx_sincos_rom.sv"
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_sincos_table.py"),
                             "--output", str(generated)], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"table generator failed:\n{result.stderr[-2000:]}")
    expected = generated.read_text()
    if perturb:
        expected = expected.replace("value = 11'd2047;", "value = 11'd2046;", 1)
    if (RTL / "bbrx_sincos_rom.sv").read_text() != expected:
        raise Failure("bbrx_sincos_rom.sv differs from its generator's output")
    return "table equal to the generator's output"


TESTS = [
    ("table_current", None, check_table_current),
    ("channelizer_exact", "tb_channelizer", check_channelizer_exact),
    ("tone_to_dc", "tb_channelizer", check_tone_to_dc),
    ("retune", "tb_channelizer", check_retune),
    ("reset_mid_traffic", "tb_channelizer", check_reset_mid_traffic),
    ("halfband_response", "tb_channelizer", check_halfband_response),
    ("adc_path_exact", "tb_adc_path", check_adc_path),
    ("agc_steps", "tb_adc_path", check_agc_steps),
    ("crossbar_latency", "tb_crossbar", check_crossbar),
    ("gain_code_open", "tb_gain_path", check_gain_code_open),
    ("gain_code_closed", "tb_gain_path", check_gain_code_closed),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--perturb", action="store_true",
                        help="check against a wrong expectation; every test must fail")
    parser.add_argument("tests", nargs="*")
    args = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)
    binaries = {}
    passed = 0
    failed = 0
    for name, bench, check in TESTS:
        if args.tests and name not in args.tests:
            continue
        try:
            if bench is not None and bench not in binaries:
                binaries[bench] = build(bench)
            message = check(binaries.get(bench), args.perturb)
            print(f"PASS {name}: {message}")
            passed += 1
        except (Failure, subprocess.TimeoutExpired) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
