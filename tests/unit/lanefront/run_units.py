#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_units.py : lane front unit benches, build, run and check
# ---------------------------------------------------------------------------
"""Builds each lane front bench with Verilator, runs it and checks the result."""

import argparse
import math
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "model" / "bbrx_model"))
sys.path.insert(0, str(HERE))

import gen_channel_filter as channel  # noqa: E402
import gfsk_signal  # noqa: E402

# another RTL folder can be named to see the checks fail on a broken copy
RTL = Path(os.environ.get("LANEFRONT_RTL", ROOT / "rtl"))
BUILD = ROOT / "build" / "lanefront"
TIMEOUT_S = 600


def use_folders(rtl, build_folder):
    """Points the source lists and the builds at other folders."""
    global RTL, BUILD, FILTER_SOURCES, FRONT_SOURCES
    FILTER_SOURCES = [rtl / source.name if source.parent == RTL else source for source in FILTER_SOURCES]
    FRONT_SOURCES = [rtl / source.name if source.parent == RTL else source for source in FRONT_SOURCES]
    RTL, BUILD = rtl, build_folder


# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
def build(top, sources, parameters, name):
    folder = BUILD / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "2", "--top-module", top, "-Mdir", str(folder / "obj")]
    command += ["-G%s=%s" % (key, value) for key, value in parameters.items()]
    command += [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    if result.returncode != 0:
        raise RuntimeError("build of %s failed:\n%s" % (name, result.stderr[-3000:]))
    return folder / "obj" / ("V" + top)


def run(binary, plusargs):
    result = subprocess.run([str(binary)] + plusargs, capture_output=True, text=True, timeout=TIMEOUT_S)
    if result.returncode != 0:
        raise RuntimeError("run failed:\n%s" % result.stdout[-3000:])
    return result.stdout.splitlines()


def write_hex(path, words, width):
    digits = (width + 3) // 4
    Path(path).write_text("".join("%0*x\n" % (digits, word & ((1 << width) - 1)) for word in words))


def pack_iq(i_values, q_values, width):
    mask = (1 << width) - 1
    return [((int(i) & mask) << width) | (int(q) & mask) for i, q in zip(i_values, q_values)]


# ---------------------------------------------------------------------------
# CORDIC
# ---------------------------------------------------------------------------
def check_cordic():
    binary = build("cordic_tb", [RTL / "bbrx_clock_gate.sv", RTL / "bbrx_cordic.sv", HERE / "cell_models.sv",
                                 HERE / "cordic_tb.sv"], {}, "cordic")
    lines = run(binary, [])
    figures = " ".join(line.split(None, 1)[1] for line in lines if line.startswith("FIGURE"))
    verdicts = [line.strip() for line in lines if line.startswith("BENCH")]
    if verdicts != ["BENCH PASS"]:
        return [line for line in lines if "error" in line or "BENCH" in line][:5] or ["no verdict"], figures
    return [], figures


# ---------------------------------------------------------------------------
# Channel filter
# ---------------------------------------------------------------------------
FILTER_SOURCES = [RTL / "bbrx_channel_coefficients.sv", RTL / "bbrx_clock_gate.sv",
                  RTL / "bbrx_channel_filter.sv", HERE / "cell_models.sv", HERE / "filter_tb.sv"]


def filter_model(half, i_values, q_values):
    """Bit-true reference: full convolution, outputs at odd input indices."""
    taps = np.concatenate([half, half[::-1]]).astype(np.int64)
    outputs = []
    for data in (np.asarray(i_values, np.int64), np.asarray(q_values, np.int64)):
        full = np.convolve(data, taps)[:len(data)]
        rounded = (full + (1 << 9)) >> 10
        outputs.append(np.clip(rounded[1::2], -32768, 32767))
    return outputs


def check_filter(taps, seed):
    half = channel.table()[taps]
    rng = np.random.default_rng(seed)
    count = 2048
    i_values = np.zeros(count, int)
    q_values = np.zeros(count, int)
    i_values[101] = 2047
    q_values[300] = -2048
    noise = slice(400, 1000)
    i_values[noise] = rng.integers(-2048, 2048, 600)
    q_values[noise] = rng.integers(-2048, 2048, 600)
    tone = np.arange(1100, count)
    i_values[tone] = np.round(1800 * np.cos(2 * np.pi * 0.3e6 / 16e6 * tone)).astype(int)
    q_values[tone] = np.round(1800 * np.sin(2 * np.pi * 0.3e6 / 16e6 * tone)).astype(int)

    stimulus = BUILD / ("filter%d" % taps) / "stimulus.hex"
    binary = build("filter_tb", FILTER_SOURCES, {"CHANNEL_TAPS": taps}, "filter%d" % taps)
    write_hex(stimulus, pack_iq(i_values, q_values, 12), 24)
    lines = run(binary, ["+stimulus=%s" % stimulus, "+count=%d" % count])
    failures = [line for line in lines if "BENCH FAIL" in line]
    measured = np.array([[int(word) for word in line.split()[1:3]] for line in lines if line.startswith("OUT ")])
    expected_i, expected_q = filter_model(half, i_values, q_values)

    # outputs after the last input are the tail of the pipeline and are not compared
    length = min(len(measured), len(expected_i))
    if length != count // 2:
        failures.append("%d outputs for %d inputs" % (len(measured), count))
    mismatch = np.count_nonzero(measured[:length, 0] != expected_i[:length])
    mismatch += np.count_nonzero(measured[:length, 1] != expected_q[:length])
    if mismatch:
        failures.append("%d outputs differ from the bit-true model" % mismatch)

    # impulse response read back from the hardware: even lags from the I
    # impulse at an odd index, odd lags from the Q impulse at an even one
    reference = np.concatenate([half, half[::-1]]).astype(float)
    hardware = np.zeros(taps)
    hardware[0::2] = measured[50:50 + taps // 2, 0] * 1024.0 / 2047.0
    hardware[1::2] = measured[150:150 + taps // 2, 1] * 1024.0 / -2048.0
    if np.max(np.abs(hardware - reference)) > 0.6:
        failures.append("impulse response differs from the coefficient set by %.2f" %
                        np.max(np.abs(hardware - reference)))

    frequency_report = []
    passband = channel.response_db(half / (2 * channel.HALF_DC_SUM), np.linspace(0, channel.PASS_EDGE_HZ, 50))
    stopband = channel.response_db(half / (2 * channel.HALF_DC_SUM),
                                   np.linspace(channel.stop_edge_hz(taps), 8e6, 400))
    ripple = passband.max() - passband.min()
    attenuation = -stopband.max()
    frequency_report.append("ripple %.2f dB, stop band from %.2f MHz %.1f dB" % (
        ripple, channel.stop_edge_hz(taps) / 1e6, attenuation))
    if ripple > FILTER_LIMITS[taps][0] or attenuation < FILTER_LIMITS[taps][1]:
        failures.append("frequency response outside its limits: " + frequency_report[-1])

    # passband tone gain measured on the hardware output
    settled = measured[600:length]
    amplitude = np.sqrt(np.mean(settled[:, 0].astype(float) ** 2 + settled[:, 1].astype(float) ** 2))
    gain_db = 20 * np.log10(amplitude / (1800 * 8))
    model_db = channel.response_db(half / (2 * channel.HALF_DC_SUM), np.array([0.3e6]))[0]
    frequency_report.append("0.3 MHz tone %.2f dB (coefficients %.2f dB)" % (gain_db, model_db))
    if abs(gain_db - model_db) > 0.1:
        failures.append("tone gain %.2f dB against %.2f dB" % (gain_db, model_db))
    return failures, "; ".join(frequency_report)


# pass ripple limit (dB) and stop band attenuation floor (dB) by tap count
FILTER_LIMITS = {8: (2.0, 25.0), 32: (2.0, 30.0), 36: (2.0, 30.0), 40: (2.0, 30.0)}


# ---------------------------------------------------------------------------
# Lane front packets
# ---------------------------------------------------------------------------
FRONT_SOURCES = [RTL / "bbrx_channel_coefficients.sv", RTL / "bbrx_channel_filter.sv",
                 RTL / "bbrx_lane_gain.sv", RTL / "bbrx_cordic.sv", RTL / "bbrx_gfsk_discriminator.sv",
                 RTL / "bbrx_access_correlator.sv", RTL / "bbrx_clock_gate.sv", RTL / "bbrx_lane_front.sv",
                 HERE / "cell_models.sv", HERE / "lane_front_tb.sv"]

# A balanced word and one with 40 ones, which exercises the imbalance correction
SYNC_WORDS = [0x4E2B_96C1_3A7D_58E4, 0xF7B3_5ED9_6A3F_C1E6]
UNITS_PER_HZ = 4096 / 8.0e6
# phase of one symbol that the correlator takes off per bit, 0.32 x 2048
NOMINAL_SYMBOL_PHASE = 656
# The channelizer gives 2 LSBs per ADC LSB, so ADC full scale is -6.02 dB at 12 bits
ADC_TO_LANE_DB = -6.02


def parse_front(lines):
    syncs = [[int(word) for word in line.split()[1:]] for line in lines if line.startswith("SYNC ")]
    bits = [[int(word) for word in line.split()[1:]] for line in lines if line.startswith("BIT ")]
    hist = np.array([[int(word) for word in line.split()[1:]] for line in lines if line.startswith("HIST ")])
    failures = [line for line in lines if "BENCH FAIL" in line or "Error" in line]
    if not any(line.startswith("DONE") for line in lines):
        failures.append("bench did not finish")
    return syncs, bits, hist, failures


def offset_tolerances(sync_word, modulation_index):
    """Allowed error of freq_offset at sync_found and after tracking, in units.

    The estimate and the tracking loop both take off 656 units for each bit.
    At another index a bit turns the phase by 2048 h, so the estimate at
    sync_found moves by the sync word's excess of ones times the difference,
    over its 512 samples. The tracked offset moves by at most an eighth of the
    difference, which is reached when the recent bits all have one value.
    """
    symbol_error = abs(2048.0 * modulation_index - NOMINAL_SYMBOL_PHASE)
    excess = abs(2 * bin(sync_word).count("1") - 64)
    return 2.0 + excess * symbol_error / 512.0, 2.0 + symbol_error / 8.0


def check_packet(binary, taps, level_dbfs, offset_hz, sync_word, seed, payload_bits=96, drift_hz=0.0,
                 threshold=58, modulation_index=gfsk_signal.MODULATION_INDEX):
    rng = np.random.default_rng(seed)
    payload = list(rng.integers(0, 2, payload_bits))
    bits = gfsk_signal.access_code_bits(sync_word) + payload
    lane_dbfs = level_dbfs + ADC_TO_LANE_DB
    i_values, q_values, start = gfsk_signal.modulate(bits, lane_dbfs, offset_hz, noise_dbfs=lane_dbfs - 40.0,
                                                     seed=seed, drift_hz=drift_hz,
                                                     modulation_index=modulation_index)
    sync_tolerance, tracked_tolerance = offset_tolerances(sync_word, modulation_index)
    name = "front%d" % taps
    stimulus = BUILD / name / ("packet_%d.hex" % seed)
    write_hex(stimulus, pack_iq(i_values, q_values, 12), 24)
    expected_bits = bits[68:]
    lines = run(binary, ["+stimulus=%s" % stimulus, "+count=%d" % len(i_values),
                         "+sync_hi=%08x" % (sync_word >> 32), "+sync_lo=%08x" % (sync_word & 0xFFFFFFFF),
                         "+threshold=%d" % threshold, "+bits=%d" % len(expected_bits)])
    syncs, received, hist, failures = parse_front(lines)

    centre = start + 16 * 67 + 7.5
    expected_index = (centre - 1 + (taps - 1) / 2.0) / 2.0
    report = {}
    if len(syncs) != 1:
        failures.append("%d detections" % len(syncs))
        if syncs:
            report["peaks"] = " ".join(str(sync[1]) for sync in syncs)
        return failures, report
    index, peak, offset, gain, sync_cycle = syncs[0]
    error = (index - expected_index + 256) % 512 - 256
    report["index_error"] = error
    report["peak"] = peak
    report["offset"] = offset
    report["expected_offset"] = offset_hz * UNITS_PER_HZ
    report["gain"] = gain
    if abs(error) > 1.0:
        failures.append("sync_index %d, centre of the last sync symbol at %.1f" % (index, expected_index % 512))
    if abs(offset - offset_hz * UNITS_PER_HZ) > sync_tolerance:
        failures.append("freq_offset %d, expected %.1f +/- %.1f" % (offset, offset_hz * UNITS_PER_HZ,
                                                                   sync_tolerance))
    # port timing against the history stream
    hist_cycles = {}
    for row in hist:
        hist_cycles.setdefault(int(row[0]), []).append(int(row[4]))
    end_sample = [cycle for cycle in hist_cycles.get((index + 4) % 512, []) if cycle < sync_cycle]
    if end_sample:
        report["sync_delay"] = sync_cycle - (end_sample[-1] + 9)
        if not 5 <= report["sync_delay"] <= 61:
            failures.append("sync_found %d cycles after its frequency sample" % report["sync_delay"])
    first_bit = [cycle for cycle in hist_cycles.get((index + 12) % 512, []) if cycle > sync_cycle - 64]
    if received and first_bit and received[0][2] != first_bit[0] + 11:
        failures.append("first bit at cycle %d, its sample at %d" % (received[0][2], first_bit[0]))
    spacing = set(np.diff([cycle for _, _, cycle in received]))
    if received and spacing != {64}:
        failures.append("bit spacing %s" % sorted(spacing))
    got = [bit for bit, _, _ in received]
    errors = sum(a != b for a, b in zip(got, expected_bits))
    report["bit_errors"] = errors
    report["bits"] = len(got)
    if len(got) != len(expected_bits) or errors:
        failures.append("%d of %d bits received, %d wrong" % (len(got), len(expected_bits), errors))
    if received:
        report["final_offset"] = received[-1][1]
        if abs(received[-1][1] - offset_hz * UNITS_PER_HZ) > tracked_tolerance:
            failures.append("tracked offset %d, expected %.1f +/- %.1f" % (
                received[-1][1], offset_hz * UNITS_PER_HZ, tracked_tolerance))

    # history level over the sync word, with the gain settled and held
    held = hist[(hist[:, 3] == gain)]
    tail = held[-200:] if len(held) > 200 else held
    magnitude = np.sqrt(tail[:, 1].astype(float) ** 2 + tail[:, 2].astype(float) ** 2)
    level = 20 * np.log10(np.mean(magnitude) / 128.0) if len(tail) else -99.0
    report["hist_dbfs"] = level
    if not -14.0 <= level <= -10.0:
        failures.append("history level %.1f dBFS" % level)
    return failures, report


def report_text(report):
    return " ".join("%s=%s" % (key, ("%.2f" % value) if isinstance(value, float) else value)
                    for key, value in report.items())


def check_front(taps, cases):
    binary = build("lane_front_tb", FRONT_SOURCES, {"CHANNEL_TAPS": taps}, "front%d" % taps)
    results = []
    for seed, (level, offset, sync_word) in enumerate(cases, start=1):
        name = "front %d taps ADC %+d dBFS %+d kHz" % (taps, level, offset / 1e3)
        try:
            failures, report = check_packet(binary, taps, level, offset, sync_word, seed)
        except Exception as error:  # a bench that cannot run is a failure
            failures, report = [str(error)], {}
        results.append((name, failures, report_text(report)))
    return results


PACKET_CASES = [
    (-6, 50e3, SYNC_WORDS[0]),
    (-6, -50e3, SYNC_WORDS[1]),
    (-20, 0.0, SYNC_WORDS[0]),
    (-35, -50e3, SYNC_WORDS[0]),
    (-50, 50e3, SYNC_WORDS[1]),
    (-50, -50e3, SYNC_WORDS[0]),
]


# ---------------------------------------------------------------------------
# Sync search at the transmitter limits
# ---------------------------------------------------------------------------
LIMIT_THRESHOLD = 54
# A run that misses the packet is repeated at lower thresholds, down to this
# one, and the first detection gives the highest count in the stream.
PROBE_FLOOR = 40
LIMIT_LEVEL_DBFS = -20

# Sync words rich in alternating bits, whose hard decisions keep the least
# margin at index 0.28 and 75 kHz
EDGE_SYNC_WORDS = [0x4FAA_8AA0_B168_A96E, 0xB16F_B6A8_2B48_D56E, 0x4EAB_6F50_5974_4B51,
                   0xB1F7_AB27_50E5_AEA0, 0x4E22_A6FF_5515_8CF0]
# A word of 44 ones and its complement of 20 ones. The imbalance adds
# 24 x 656 units to the phase over the sync word, so from 65 kHz up the total
# passes the range of a 16-bit phase.
HEAVY_SYNC_WORD = 0x4FFF_D6AB_D5FC_5F5A
LIGHT_SYNC_WORD = HEAVY_SYNC_WORD ^ ((1 << 64) - 1)

# modulation index, carrier offset (Hz) and sync word
LIMIT_CASES = ([(0.28, sign * 75e3, word) for word in EDGE_SYNC_WORDS for sign in (1, -1)]
               + [(0.30, sign * 75e3, word) for word in EDGE_SYNC_WORDS[:2] for sign in (1, -1)]
               + [(0.35, sign * 75e3, word) for word in EDGE_SYNC_WORDS[:2] for sign in (1, -1)]
               + [(0.32, offset, HEAVY_SYNC_WORD) for offset in (65e3, 70e3, 75e3)]
               + [(0.32, -offset, LIGHT_SYNC_WORD) for offset in (65e3, 70e3, 75e3)])

NOISE_SAMPLES = 24000
NOISE_DBFS = -38
NOISE_SYNC_WORDS = EDGE_SYNC_WORDS[:3] + [HEAVY_SYNC_WORD]


def check_limit_packet(binary, taps, modulation_index, offset_hz, sync_word, seed):
    failures, report = check_packet(binary, taps, LIMIT_LEVEL_DBFS, offset_hz, sync_word, seed,
                                    threshold=LIMIT_THRESHOLD, modulation_index=modulation_index)
    if "peak" in report:
        return failures, report
    for threshold in range(LIMIT_THRESHOLD - 1, PROBE_FLOOR - 1, -1):
        _, probe = check_packet(binary, taps, LIMIT_LEVEL_DBFS, offset_hz, sync_word, seed,
                                threshold=threshold, modulation_index=modulation_index)
        if "peak" in probe:
            return failures, {"peak": probe["peak"], "index_error": probe["index_error"]}
        if "peaks" in probe:
            return failures, {"peaks": probe["peaks"]}
    return failures, {"peak": "under %d" % PROBE_FLOOR}


def check_noise_alone(binary, taps, sync_word, seed):
    i_values, q_values = gfsk_signal.noise(NOISE_SAMPLES, NOISE_DBFS, seed)
    stimulus = BUILD / ("front%d" % taps) / ("noise_alone_%d.hex" % seed)
    write_hex(stimulus, pack_iq(i_values, q_values, 12), 24)
    lines = run(binary, ["+stimulus=%s" % stimulus, "+count=%d" % len(i_values),
                         "+sync_hi=%08x" % (sync_word >> 32), "+sync_lo=%08x" % (sync_word & 0xFFFFFFFF),
                         "+threshold=%d" % LIMIT_THRESHOLD, "+bits=96"])
    syncs, _, _, failures = parse_front(lines)
    if syncs:
        failures.append("%d detections in noise, peaks %s" % (len(syncs), [sync[1] for sync in syncs]))
    return failures, "%d detections in %d samples" % (len(syncs), len(i_values))


def check_limits(taps):
    binary = build("lane_front_tb", FRONT_SOURCES, {"CHANNEL_TAPS": taps}, "front%d" % taps)
    results = []
    for seed, (modulation_index, offset, sync_word) in enumerate(LIMIT_CASES, start=101):
        name = "front %d taps index %.2f %+d kHz sync %016x" % (taps, modulation_index, offset / 1e3, sync_word)
        try:
            failures, report = check_limit_packet(binary, taps, modulation_index, offset, sync_word, seed)
        except Exception as error:  # a bench that cannot run is a failure
            failures, report = [str(error)], {}
        results.append((name, failures, report_text(report)))
    for seed, sync_word in enumerate(NOISE_SYNC_WORDS, start=201):
        name = "front %d taps noise alone sync %016x" % (taps, sync_word)
        try:
            failures, report = check_noise_alone(binary, taps, sync_word, seed)
        except Exception as error:  # a bench that cannot run is a failure
            failures, report = [str(error)], ""
        results.append((name, failures, report))
    return results


# ---------------------------------------------------------------------------
# Held gain across radio gain steps
# ---------------------------------------------------------------------------
RADIO_STEP = 2.0 ** 0.25
LANE_STEP_DB = 20 * np.log10(2.0 ** 0.125)


def check_radio_steps(taps):
    """A held lane gain keeps the history level across rf_gain steps of -16 and +16."""
    binary = build("lane_front_tb", FRONT_SOURCES, {"CHANNEL_TAPS": taps}, "front%d" % taps)
    settle = 2400
    segment = 600
    codes = [32, 16, 32, 48, 32]
    radio = np.concatenate([np.full(settle, codes[0])] + [np.full(segment, code) for code in codes[1:]])
    count = len(radio)
    time = np.arange(count)
    # The radio scales the signal by its own gain, as the channelizer output would carry it.
    amplitude = 120.0 * RADIO_STEP ** (radio - 32)
    angle = 2 * np.pi * 0.1e6 / 16e6 * time + 0.4
    i_values = np.round(amplitude * np.cos(angle)).astype(int)
    q_values = np.round(amplitude * np.sin(angle)).astype(int)
    hold_from = settle - 200

    # Then a single sample at rf_gain 16 among silence at 32: only the output
    # whose older centre tap is that sample may take its code, and that
    # output stands 24 dB over its neighbours.
    probe = count + 400 + (taps // 2 + 1) % 2
    tail = probe + 2 * taps + 8 - count
    radio = np.concatenate([radio, np.full(tail, 32)])
    i_values = np.concatenate([i_values, np.zeros(tail, int)])
    q_values = np.concatenate([q_values, np.zeros(tail, int)])
    radio[probe] = 16
    i_values[probe] = 180
    count = len(radio)

    name = "front%d" % taps
    stimulus = BUILD / name / "radio_steps.hex"
    gains = BUILD / name / "radio_steps_gain.hex"
    write_hex(stimulus, pack_iq(i_values, q_values, 12), 24)
    write_hex(gains, radio, 8)
    lines = run(binary, ["+stimulus=%s" % stimulus, "+gains=%s" % gains, "+count=%d" % count,
                         "+sync_hi=%08x" % (SYNC_WORDS[0] >> 32),
                         "+sync_lo=%08x" % (SYNC_WORDS[0] & 0xFFFFFFFF),
                         "+threshold=64", "+hold_from=%d" % hold_from])
    syncs, _, hist, failures = parse_front(lines)
    if syncs:
        failures.append("%d detections of a plain tone" % len(syncs))

    # History sample j has input 2j + 1 as its newest filter tap. A step at
    # input n disturbs the outputs whose window holds n, up to n + taps - 1.
    newest = 2 * np.arange(len(hist)) + 1
    magnitude = np.sqrt(hist[:, 1].astype(float) ** 2 + hist[:, 2].astype(float) ** 2)
    held = hist[newest >= hold_from + taps, 3]
    if len(set(held)) != 1:
        failures.append("gain code moved while held: %s" % sorted(set(held)))
    starts = [hold_from + taps] + [settle + k * segment for k in range(len(codes) - 1)]
    ends = [settle + k * segment for k in range(len(codes) - 1)] + [probe - 400]
    levels = []
    worst = 0.0
    for code, start, end in zip(codes, starts, ends):
        inside = (newest >= start + taps) & (newest < end)
        level = np.mean(magnitude[inside])
        levels.append(level)
        worst = max(worst, np.max(np.abs(20 * np.log10(magnitude[inside] / level))))
    report = "code %s held, history %s dBFS at rf_gain %s" % (
        held[0] if len(held) else "-",
        " ".join("%.2f" % (20 * np.log10(level / 128.0)) for level in levels),
        " ".join(str(code) for code in codes))
    for before, after, code in zip(levels, levels[1:], codes[1:]):
        change = 20 * np.log10(after / before)
        if abs(change) > LANE_STEP_DB:
            failures.append("history level moves %+.2f dB at the step to rf_gain %d" % (change, code))
    if worst > LANE_STEP_DB:
        failures.append("a history sample outside the transients is %.2f dB off its level" % worst)

    # Within a transient a sample may be off, but only while the step is in
    # the filter window and for no more than taps/2 + 3 samples.
    longest = 0
    for step in starts[1:]:
        near = (newest >= step - 2 * taps) & (newest < step + 3 * taps)
        level = levels[starts.index(step)]
        off = np.abs(20 * np.log10(np.maximum(magnitude[near], 0.5) / level)) > LANE_STEP_DB
        longest = max(longest, int(np.count_nonzero(off)))
    report += ", at most %d samples off per step" % longest
    if longest > taps // 2 + 3:
        failures.append("%d history samples off their level at one step, more than %d" % (longest, taps // 2 + 3))

    window = np.nonzero((newest >= probe) & (newest < probe + taps + 4))[0]
    peak = window[np.argmax(magnitude[window])]
    expected = (probe + taps // 2 - 1) // 2
    report += ", probe code at history sample %+d of the centre" % (peak - expected)
    if peak != expected or magnitude[peak] < 8 * np.max(np.delete(magnitude[window], peak - window[0])):
        failures.append("single-sample code taken by history sample %d, centre is %d" % (peak, expected))
    if not -14.0 <= 20 * np.log10(levels[0] / 128.0) <= -10.0:
        failures.append("held level %.1f dBFS" % (20 * np.log10(levels[0] / 128.0)))
    return [("radio steps %d taps" % taps, failures, report)]


# ---------------------------------------------------------------------------
# Lane front sequences: restart, disable, drift and a negative control
# ---------------------------------------------------------------------------
def packet_stream(parts):
    """Joins packets; returns I, Q and, per packet, its start sample and bits after the sync word."""
    i_all, q_all, marks = [], [], []
    position = 0
    for level, offset, sync_word, seed, payload_bits, drift in parts:
        rng = np.random.default_rng(seed)
        payload = list(rng.integers(0, 2, payload_bits))
        bits = gfsk_signal.access_code_bits(sync_word) + payload
        i_values, q_values, start = gfsk_signal.modulate(bits, level, offset, noise_dbfs=level - 40.0,
                                                         seed=seed, drift_hz=drift)
        marks.append((position + start, bits[68:], offset + drift))
        i_all.append(i_values)
        q_all.append(q_values)
        position += len(i_values)
    return np.concatenate(i_all), np.concatenate(q_all), marks


def run_stream(binary, taps, name, parts, sync_word, extra=()):
    i_values, q_values, marks = packet_stream(parts)
    stimulus = BUILD / ("front%d" % taps) / ("%s.hex" % name)
    write_hex(stimulus, pack_iq(i_values, q_values, 12), 24)
    lines = run(binary, ["+stimulus=%s" % stimulus, "+count=%d" % len(i_values),
                         "+sync_hi=%08x" % (sync_word >> 32), "+sync_lo=%08x" % (sync_word & 0xFFFFFFFF),
                         "+threshold=58", "+bits=%d" % len(marks[0][1])] + list(extra))
    syncs, received, hist, failures = parse_front(lines)
    gated = [[int(word) for word in line.split()[1:]] for line in lines if line.startswith("GATED_EDGES")]
    return marks, syncs, received, failures, gated


def expected_index(taps, start):
    return ((start + 16 * 67 + 7.5) - 1 + (taps - 1) / 2.0) / 2.0


def index_error(index, taps, start):
    return (index - expected_index(taps, start) + 256) % 512 - 256


def check_restart(binary, taps):
    """Two packets, the decoder's rx_active falling between them: two detections, both bit streams."""
    parts = [(-20, 30e3, SYNC_WORDS[0], 11, 96, 0.0), (-30, -40e3, SYNC_WORDS[0], 12, 96, 0.0)]
    marks, syncs, received, failures, _ = run_stream(binary, taps, "restart", parts, SYNC_WORDS[0])
    if len(syncs) != 2:
        failures.append("%d detections of 2 packets" % len(syncs))
        return failures, ""
    for (start, bits, _), sync in zip(marks, syncs):
        if abs(index_error(sync[0], taps, start)) > 1.0:
            failures.append("sync_index %d off by %.1f" % (sync[0], index_error(sync[0], taps, start)))
    got = [bit for bit, _, _ in received]
    want = marks[0][1] + marks[1][1]
    if got != want:
        failures.append("%d bits, %d wrong" % (len(got), sum(a != b for a, b in zip(got, want))))
    return failures, "offsets %d %d" % (syncs[0][2], syncs[1][2])


def check_disable(binary, taps):
    """Lane disabled over the first packet and enabled before the second: one detection, clock stopped."""
    parts = [(-20, 0.0, SYNC_WORDS[0], 21, 96, 0.0), (-20, 0.0, SYNC_WORDS[0], 22, 96, 0.0)]
    i_values, _, marks = packet_stream(parts)
    second = marks[1][0] - 40 * 16
    marks, syncs, received, failures, gated = run_stream(
        binary, taps, "disable", parts, SYNC_WORDS[0],
        ["+disable_at=%d" % (marks[0][0] - 20 * 16), "+enable_at=%d" % second])
    if len(syncs) != 1 or abs(index_error(syncs[0][0], taps, marks[1][0])) > 1.0:
        failures.append("detections %s, expected one for the second packet" % [sync[0] for sync in syncs])
    if not gated or gated[0][0] != 0 or gated[0][1] < 1000:
        failures.append("correlator clock edges while disabled: %s" % gated)
    return failures, "gated edges %s over %s cycles" % (gated[0][0], gated[0][1]) if gated else ""


def check_drift(binary, taps):
    """A long packet whose carrier drifts by 20 kHz: tracked offset at the end, no bit error."""
    parts = [(-30, -30e3, SYNC_WORDS[1], 31, 2000, 20e3)]
    marks, syncs, received, failures, _ = run_stream(binary, taps, "drift", parts, SYNC_WORDS[1])
    if len(syncs) != 1:
        failures.append("%d detections" % len(syncs))
        return failures, ""
    got = [bit for bit, _, _ in received]
    want = marks[0][1]
    errors = sum(a != b for a, b in zip(got, want))
    if len(got) != len(want) or errors:
        failures.append("%d of %d bits, %d wrong" % (len(got), len(want), errors))
    final = received[-1][1] if received else 0
    target = (-30e3 + 20e3) * UNITS_PER_HZ
    if abs(final - target) > 2.0:
        failures.append("final offset %d, carrier at %.1f" % (final, target))
    return failures, "offset at sync %d, at the end %d (carrier %.1f)" % (syncs[0][2], final, target)


def check_noise(binary, taps):
    """Noise 8 dB under the signal over 16 MHz, about 20 dB in the channel: at most one error in 1,000 bits."""
    rng = np.random.default_rng(51)
    payload = list(rng.integers(0, 2, 1000))
    bits = gfsk_signal.access_code_bits(SYNC_WORDS[0]) + payload
    i_values, q_values, start = gfsk_signal.modulate(bits, -30, 40e3, noise_dbfs=-38, seed=51)
    stimulus = BUILD / ("front%d" % taps) / "noise.hex"
    write_hex(stimulus, pack_iq(i_values, q_values, 12), 24)
    lines = run(binary, ["+stimulus=%s" % stimulus, "+count=%d" % len(i_values),
                         "+sync_hi=%08x" % (SYNC_WORDS[0] >> 32), "+sync_lo=%08x" % (SYNC_WORDS[0] & 0xFFFFFFFF),
                         "+threshold=58", "+bits=%d" % len(bits[68:])])
    syncs, received, _, failures = parse_front(lines)
    if len(syncs) != 1 or abs(index_error(syncs[0][0], taps, start)) > 1.0:
        failures.append("detections %s" % [sync[:2] for sync in syncs])
        return failures, ""
    got = [bit for bit, _, _ in received]
    errors = sum(a != b for a, b in zip(got, bits[68:]))
    if len(got) != len(bits[68:]) or errors > 1:
        failures.append("%d of %d bits, %d wrong" % (len(got), len(bits[68:]), errors))
    return failures, "%d errors in %d bits, peak %d" % (errors, len(got), syncs[0][1])


def check_negative(binary, taps):
    """The checker must reject a packet sent with another sync word."""
    parts = [(-20, 0.0, SYNC_WORDS[1], 41, 96, 0.0)]
    marks, syncs, received, failures, _ = run_stream(binary, taps, "negative", parts, SYNC_WORDS[0])
    if syncs:
        return ["a packet with another sync word was detected"], ""
    return failures, "no detection, as required"


def check_sequences(taps):
    binary = build("lane_front_tb", FRONT_SOURCES, {"CHANNEL_TAPS": taps}, "front%d" % taps)
    results = []
    for name, check in [("restart", check_restart), ("disable", check_disable),
                        ("drift", check_drift), ("noise", check_noise),
                        ("other sync word", check_negative)]:
        try:
            failures, report = check(binary, taps)
        except Exception as error:  # a bench that cannot run is a failure
            failures, report = [str(error)], ""
        results.append(("front %d taps %s" % (taps, name), failures, report))
    return results


# ---------------------------------------------------------------------------
# Interference: a GFSK interferer at -6 dBFS at the ADC beside the wanted packet
# ---------------------------------------------------------------------------
# offset of the interferer (MHz) and wanted over interferer (dB)
INTERFERENCE_CASES = [(1, 0), (-1, 0), (2, -30), (-2, -30), (3, -40), (-3, -40)]


def check_interference(binary, taps, offset_mhz, carrier_to_interference):
    """At most one bit error in 1,000, as the 0.1% BER of the interference tests."""
    rng = np.random.default_rng(61)
    bits = gfsk_signal.access_code_bits(SYNC_WORDS[0]) + list(rng.integers(0, 2, 1000))
    interferer_dbfs = -6.0 + ADC_TO_LANE_DB
    wanted_dbfs = interferer_dbfs + carrier_to_interference
    i_values, q_values, start = gfsk_signal.modulate(bits, wanted_dbfs, 20e3, noise_dbfs=wanted_dbfs - 40.0,
                                                     seed=61)
    other_bits = list(np.random.default_rng(99).integers(0, 2, len(bits) + 80))
    other_i, other_q, _ = gfsk_signal.modulate(other_bits, interferer_dbfs, 0.0, lead_symbols=8,
                                               tail_symbols=0, seed=7)
    samples = np.arange(len(other_i))
    other = (other_i + 1j * other_q) * np.exp(2j * np.pi * offset_mhz * 1e6 / gfsk_signal.SAMPLE_RATE_HZ * samples)
    length = min(len(other), len(i_values))
    total = i_values + 1j * q_values
    total[:length] += other[:length]
    i_values = np.clip(np.round(total.real), -2048, 2047).astype(int)
    q_values = np.clip(np.round(total.imag), -2048, 2047).astype(int)
    stimulus = BUILD / ("front%d" % taps) / "interference.hex"
    write_hex(stimulus, pack_iq(i_values, q_values, 12), 24)
    lines = run(binary, ["+stimulus=%s" % stimulus, "+count=%d" % len(i_values),
                         "+sync_hi=%08x" % (SYNC_WORDS[0] >> 32), "+sync_lo=%08x" % (SYNC_WORDS[0] & 0xFFFFFFFF),
                         "+threshold=58", "+bits=%d" % len(bits[68:])])
    syncs, received, _, failures = parse_front(lines)
    if len(syncs) != 1 or abs(index_error(syncs[0][0], taps, start)) > 1.0:
        failures.append("detections %s" % [sync[:2] for sync in syncs])
        return failures, "no detection" if not syncs else ""
    got = [bit for bit, _, _ in received]
    errors = sum(a != b for a, b in zip(got, bits[68:]))
    if len(got) != len(bits[68:]) or errors > 1:
        failures.append("%d of %d bits, %d wrong" % (len(got), len(bits[68:]), errors))
    return failures, "%d errors in %d bits" % (errors, len(got))


def check_interferers(taps):
    binary = build("lane_front_tb", FRONT_SOURCES, {"CHANNEL_TAPS": taps}, "front%d" % taps)
    results = []
    for offset_mhz, ratio in INTERFERENCE_CASES:
        try:
            failures, report = check_interference(binary, taps, offset_mhz, ratio)
        except Exception as error:  # a bench that cannot run is a failure
            failures, report = [str(error)], ""
        results.append(("front %d taps interferer %+d MHz C/I %+d dB" % (taps, offset_mhz, ratio), failures, report))
    return results


# ---------------------------------------------------------------------------
# Project cases: reference-model ADC streams through a float channelizer
# ---------------------------------------------------------------------------
CASES = ["basic", "edr_mix", "r3_levels", "r7_image_iq_corrected", "workload"]
CASE_ROOT = ROOT / "tests" / "cases"
SYNC_END_TOLERANCE = 6                 # ADC samples, 1.5 samples at 8 MS/s


def read_words(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def lane_stream(adc_i, adc_q, front_word, tuning_word):
    """Channelizer stand-in: DC and I/Q correction, mixer, half-band, x2 in LSBs, 12 bits."""
    from bbrx_model import receiver
    import gen_halfband
    corrected = receiver.front_end(adc_i, adc_q, front_word)
    word = tuning_word - (1 << 24) if tuning_word >> 23 else tuning_word
    index = np.arange(corrected.size)
    mixed = corrected * np.exp(-2j * np.pi * ((index * word) % (1 << 24)) / (1 << 24))
    halfband = gen_halfband.search() / float(gen_halfband.SCALE)
    lane = 2.0 * np.convolve(mixed, halfband, mode="same")[::2]
    i_values = np.clip(np.round(lane.real), -2048, 2047).astype(int)
    q_values = np.clip(np.round(lane.imag), -2048, 2047).astype(int)
    return i_values, q_values


def check_case_lane(binary, taps, folder, lane, registers, tuning_word, front_word, expected_ends, timing_errors):
    from bbrx_model import coding
    adc = np.array(read_words(folder / "adc.hex"))
    adc_i = ((adc >> 10) & 0x3FF) - ((adc >> 10) & 0x200) * 2
    adc_q = (adc & 0x3FF) - (adc & 0x200) * 2
    i_values, q_values = lane_stream(adc_i.astype(float), adc_q.astype(float), front_word, tuning_word)
    sync_word = registers[0] | (registers[1] << 32)
    threshold = (registers[2] >> 18) & 0x7F
    whitening = (registers[2] >> 8) & 0x7F
    uap = registers[2] & 0xFF
    # trailer and header; an access code alone (ID_MODE) has neither
    header_bits = 4 + 54
    stimulus = BUILD / ("front%d" % taps) / ("%s_lane%d.hex" % (folder.name, lane))
    write_hex(stimulus, pack_iq(i_values, q_values, 12), 24)
    lines = run(binary, ["+stimulus=%s" % stimulus, "+count=%d" % len(i_values),
                         "+sync_hi=%08x" % (sync_word >> 32), "+sync_lo=%08x" % (sync_word & 0xFFFFFFFF),
                         "+threshold=%d" % threshold, "+bits=%d" % header_bits])
    syncs, received, hist, failures = parse_front(lines)
    if len(syncs) != len(expected_ends):
        failures.append("lane %d: %d detections, %d packets" % (lane, len(syncs), len(expected_ends)))
    hist_cycles = hist[:, 4]
    hist_indexes = hist[:, 0]
    for number, (sync, expected_end) in enumerate(zip(syncs, expected_ends)):
        index, _, _, _, cycle = sync
        # absolute history sample of the last sync symbol's end
        ends = np.flatnonzero((hist_indexes == (index + 4) % 512) & (hist_cycles < cycle))
        centre = ends[-1] - 4
        fast_sample = 2 * centre + 1 - (taps - 1) / 2.0
        sync_end = 2 * fast_sample + 16
        timing_errors.append(sync_end - expected_end)
        if abs(sync_end - expected_end) > SYNC_END_TOLERANCE:
            failures.append("lane %d packet %d: sync end %.0f, expected %d" % (lane, number, sync_end, expected_end))
        if (registers[2] >> 15) & 1:
            continue
        bits = [bit for bit, _, bit_cycle in received if bit_cycle > cycle][:header_bits]
        if len(bits) < header_bits:
            failures.append("lane %d packet %d: %d bits" % (lane, number, len(bits)))
            continue
        if list(bits[:4]) != list(coding.trailer_bits(sync_word)):
            failures.append("lane %d packet %d: trailer %s" % (lane, number, bits[:4]))
        coded, corrected = coding.fec13_decode(bits[4:])
        header = coding.whiten(coded, whitening)
        if list(coding.hec_bits(header[:10], uap)) != list(header[10:]) or corrected:
            failures.append("lane %d packet %d: header HEC %s, %d triplets corrected" % (
                lane, number, "fails" if list(coding.hec_bits(header[:10], uap)) != list(header[10:]) else "good",
                corrected))
    return failures, len(syncs)


def check_cases(taps):
    from bbrx_model import receiver
    binary = build("lane_front_tb", FRONT_SOURCES, {"CHANNEL_TAPS": taps}, "front%d" % taps)
    results = []
    for name in CASES:
        folder = CASE_ROOT / name
        failures, found, errors = [], 0, []
        try:
            committed, front = receiver.parse_config(read_words(folder / "lc_in.hex"))
            timing = {}
            for line in read_words(folder / "timing.hex"):
                timing.setdefault(line >> 32, []).append(line & 0xFFFFFFFF)
            for lane in range(4):
                registers = committed[lane]
                if not (registers[2] >> 17) & 1:
                    continue
                context = (registers[3] >> 24) & 3
                tuning_word = committed[context][3] & 0xFFFFFF
                lane_failures, lane_found = check_case_lane(binary, taps, folder, lane, registers, tuning_word,
                                                            front[0], timing.get(lane, []), errors)
                failures += lane_failures
                found += lane_found
        except Exception as error:  # a bench that cannot run is a failure
            failures.append(str(error))
        spread = "%+.0f to %+.0f" % (min(errors), max(errors)) if errors else "none"
        results.append(("front %d taps case %s" % (taps, name), failures,
                        "%d packets detected, sync end error %s ADC samples" % (found, spread)))
    return results


# ---------------------------------------------------------------------------
# Sensitivity: sync search in noise, and noise alone
# ---------------------------------------------------------------------------
SENSITIVITY_TAPS = 36
SENSITIVITY_LEVEL_DBFS = -20
SENSITIVITY_PAYLOAD_BITS = 32
SENSITIVITY_SEED = 5000
NOISE_RUN_SAMPLES = 65536
NOISE_RUN_SEED = 7000
# Eb/N0 is the SNR in 1 MHz, and the noise is spread over 16 MHz
NOISE_BANDWIDTH_DB = 10 * math.log10(gfsk_signal.SAMPLE_RATE_HZ / 1e6)


def random_sync_word(rng):
    return (int(rng.integers(0, 1 << 32)) << 32) | int(rng.integers(0, 1 << 32))


def sensitivity_packet(binary, folder, ebn0_db, number, threshold):
    """One packet of a random sync word, offset and timing at the given Eb/N0.

    Every Eb/N0 point sends the same packets with the same noise, scaled.
    """
    seed = SENSITIVITY_SEED + number
    rng = np.random.default_rng(seed)
    sync_word = random_sync_word(rng)
    offset_hz = rng.uniform(-75e3, 75e3)
    lead = int(rng.integers(40, 48))
    shift = int(rng.integers(0, 16))
    start_phase = rng.uniform(0.0, 2 * np.pi)
    bits = gfsk_signal.access_code_bits(sync_word) + list(rng.integers(0, 2, SENSITIVITY_PAYLOAD_BITS))
    lane_dbfs = SENSITIVITY_LEVEL_DBFS + ADC_TO_LANE_DB
    i_values, q_values, start = gfsk_signal.modulate(bits, lane_dbfs, offset_hz, lead_symbols=lead,
                                                     start_phase=start_phase)
    i_values = np.concatenate([np.zeros(shift, int), i_values])
    q_values = np.concatenate([np.zeros(shift, int), q_values])
    start += shift
    noise_i, noise_q = gfsk_signal.noise(len(i_values), lane_dbfs + NOISE_BANDWIDTH_DB - ebn0_db, seed)
    i_values = np.clip(i_values + noise_i, -2048, 2047)
    q_values = np.clip(q_values + noise_q, -2048, 2047)

    stimulus = folder / ("sensitivity_%g_%d.hex" % (ebn0_db, number))
    write_hex(stimulus, pack_iq(i_values, q_values, 12), 24)
    lines = run(binary, ["+stimulus=%s" % stimulus, "+count=%d" % len(i_values),
                         "+sync_hi=%08x" % (sync_word >> 32), "+sync_lo=%08x" % (sync_word & 0xFFFFFFFF),
                         "+threshold=%d" % threshold, "+bits=%d" % len(bits[68:]), "+hide_history"])
    stimulus.unlink()
    syncs, _, _, failures = parse_front(lines)
    if failures:
        raise RuntimeError("packet %d at %g dB: %s" % (number, ebn0_db, failures[0]))

    # A hit is judged as in the limits group, within one sample of the centre
    # of the last sync symbol. With a random start at 16 MS/s that centre can
    # fall midway between two history samples, which leaves one on each side.
    errors = [abs(index_error(sync[0], SENSITIVITY_TAPS, start)) for sync in syncs]
    hits = [sync[1] for sync, error in zip(syncs, errors) if error <= 1.0]
    near = [error for error in errors if 1.0 < error <= 8.0]
    if hits:
        return "found", hits[0], len(syncs) - 1
    if near:
        return "timing", None, len(syncs) - 1
    return "missed", None, len(syncs)


def binomial_tail(count, threshold):
    """Chance that count independent fair bits give at least threshold ones."""
    return sum(math.comb(count, k) for k in range(threshold, count + 1)) / 2.0 ** count


def poisson_limit(mean, chance=1e-3):
    """Smallest n with P(X > n) < chance for X Poisson of the given mean."""
    total, term, n = 0.0, math.exp(-mean), 0
    while True:
        total += term
        if 1.0 - total < chance:
            return n
        n += 1
        term *= mean / n


def peak_list(peaks):
    if not peaks:
        return ""
    if len(peaks) > 8:
        return " (CORR_PEAK %d to %d)" % (min(peaks), max(peaks))
    return " (CORR_PEAK %s)" % " ".join(str(peak) for peak in sorted(peaks))


def noise_run(binary, folder, number, threshold):
    seed = NOISE_RUN_SEED + number
    sync_word = random_sync_word(np.random.default_rng(seed))
    i_values, q_values = gfsk_signal.noise(NOISE_RUN_SAMPLES, NOISE_DBFS, seed)
    stimulus = folder / ("noise_run_%d.hex" % number)
    write_hex(stimulus, pack_iq(i_values, q_values, 12), 24)
    lines = run(binary, ["+stimulus=%s" % stimulus, "+count=%d" % NOISE_RUN_SAMPLES,
                         "+sync_hi=%08x" % (sync_word >> 32), "+sync_lo=%08x" % (sync_word & 0xFFFFFFFF),
                         "+threshold=%d" % threshold, "+bits=96", "+hide_history", "+match_counts"])
    stimulus.unlink()
    syncs, _, _, failures = parse_front(lines)
    if failures:
        raise RuntimeError("noise run %d: %s" % (number, failures[0]))
    bins = np.zeros((65, 2), np.int64)
    for line in lines:
        if line.startswith("MATCH "):
            count, samples, symbols = (int(word) for word in line.split()[1:])
            bins[count] = samples, symbols
    return [sync[1] for sync in syncs], bins


def check_sensitivity(points, packets, expect_detected, noise_runs, threshold, jobs):
    taps = SENSITIVITY_TAPS
    binary = build("lane_front_tb", FRONT_SOURCES, {"CHANNEL_TAPS": taps}, "front%d" % taps)
    folder = BUILD / ("front%d" % taps)
    results = []

    # packets in noise
    with ThreadPoolExecutor(jobs) as pool:
        for ebn0_db in points:
            failures = []
            try:
                outcomes = list(pool.map(
                    lambda number: sensitivity_packet(binary, folder, ebn0_db, number, threshold), range(packets)))
            except Exception as error:  # a bench that cannot run is a failure
                results.append(("sensitivity Eb/N0 %g dB" % ebn0_db, [str(error)], ""))
                continue
            peaks = [peak for outcome, peak, _ in outcomes if outcome == "found"]
            timing = sum(outcome == "timing" for outcome, _, _ in outcomes)
            missed = sum(outcome == "missed" for outcome, _, _ in outcomes)
            others = sum(other for _, _, other in outcomes)
            report = "%d packets, %d within a sample, %d off by 1.5 to 8, %d missed, %d other detections, " \
                     "mean CORR_PEAK %s" % (packets, len(peaks), timing, missed, others,
                                            ("%.2f" % np.mean(peaks)) if peaks else "-")
            if ebn0_db == max(points) and packets - missed < expect_detected:
                failures.append("%d of %d packets detected at %g dB, %d expected" % (
                    packets - missed, packets, ebn0_db, expect_detected))
            results.append(("sensitivity Eb/N0 %g dB" % ebn0_db, failures, report))

    # noise alone
    if noise_runs == 0:
        return results
    try:
        with ThreadPoolExecutor(jobs) as pool:
            runs = list(pool.map(lambda number: noise_run(binary, folder, number, threshold), range(noise_runs)))
    except Exception as error:  # a bench that cannot run is a failure
        results.append(("sensitivity noise alone", [str(error)], ""))
        return results
    peaks = [peak for run_peaks, _ in runs for peak in run_peaks]
    bins = sum(run_bins for _, run_bins in runs)
    searched = int(bins[:, 0].sum())
    symbols = int(bins[:, 1].sum())
    if searched == 0:
        results.append(("sensitivity noise alone", ["no match count was printed"], ""))
        return results
    counts = np.arange(65)
    mean = float((counts * bins[:, 0]).sum()) / searched
    deviation = math.sqrt(float((counts ** 2 * bins[:, 0]).sum()) / searched - mean ** 2)

    # Tail of the counts against the binomial one of 64 fair, independent
    # bits, fitted as log10(measured / binomial) = a + b k over the counts
    # that at least ten samples reach, then carried to the threshold.
    tails = np.cumsum(bins[::-1, 0])[::-1]
    fitted = [k for k in range(40, 65) if tails[k] >= 10]
    ratios = [math.log10(tails[k] / searched / binomial_tail(64, k)) for k in fitted]
    slope, intercept = np.polyfit(fitted, ratios, 1, w=np.sqrt(tails[fitted])) if len(fitted) > 1 else (0.0, 0.0)
    binomial = searched * binomial_tail(64, threshold)
    extrapolated = binomial * 10 ** (intercept + slope * threshold)
    per_second = extrapolated / searched * gfsk_signal.SAMPLE_RATE_HZ / 2
    report = ("%d input samples, %d counts (%d whole symbols) searched, count mean %.3f sd %.3f, "
              "%d detections%s, binomial %.3g, extrapolated %.3g (%.3g per second of search)" % (
                  noise_runs * NOISE_RUN_SAMPLES, searched, symbols, mean, deviation, len(peaks),
                  peak_list(peaks), binomial, extrapolated, per_second))
    failures = []
    allowed = poisson_limit(binomial)
    if len(peaks) > allowed:
        failures.append("%d detections in noise alone, at most %d allowed" % (len(peaks), allowed))
    results.append(("sensitivity noise alone", failures, report))

    print("count  samples at   symbols at   samples at or above   binomial")
    for count in range(40, 65):
        if tails[count]:
            print("%5d  %10d   %10d   %.3e             %.3e" % (
                count, bins[count, 0], bins[count, 1], tails[count] / searched, binomial_tail(64, count)))
    return results


# ---------------------------------------------------------------------------
# Sync timing: chosen sample against the symbol centre
# ---------------------------------------------------------------------------
TIMING_TAPS = 36
TIMING_LEVEL_DBFS = -20
TIMING_EBN0_DB = 30.0
TIMING_THRESHOLD = 54
TIMING_PAYLOAD_BITS = 200
TIMING_PACKETS = 100
TIMING_SEED = 9100
# modulation index and carrier offset (Hz)
TIMING_CONDITIONS = [(index, offset) for index in (0.32, 0.28)
                     for offset in (0.0, 31.25e3, -31.25e3, 75e3, -75e3)]


def timing_packet(binary, folder, condition, number):
    modulation_index, offset_hz = TIMING_CONDITIONS[condition]
    rng = np.random.default_rng([TIMING_SEED, condition, number])
    sync_word = random_sync_word(rng)
    lead = int(rng.integers(40, 48))
    shift = int(rng.integers(0, 16))
    start_phase = rng.uniform(0.0, 2 * np.pi)
    noise_seed = int(rng.integers(0, 1 << 31))
    bits = gfsk_signal.access_code_bits(sync_word) + list(rng.integers(0, 2, TIMING_PAYLOAD_BITS))
    lane_dbfs = TIMING_LEVEL_DBFS + ADC_TO_LANE_DB
    i_values, q_values, start = gfsk_signal.modulate(bits, lane_dbfs, offset_hz, lead_symbols=lead,
                                                     start_phase=start_phase, modulation_index=modulation_index)
    i_values = np.concatenate([np.zeros(shift, int), i_values])
    q_values = np.concatenate([np.zeros(shift, int), q_values])
    start += shift
    noise_i, noise_q = gfsk_signal.noise(len(i_values), lane_dbfs + NOISE_BANDWIDTH_DB - TIMING_EBN0_DB, noise_seed)
    i_values = np.clip(i_values + noise_i, -2048, 2047)
    q_values = np.clip(q_values + noise_q, -2048, 2047)

    stimulus = folder / ("timing_%d_%d.hex" % (condition, number))
    write_hex(stimulus, pack_iq(i_values, q_values, 12), 24)
    lines = run(binary, ["+stimulus=%s" % stimulus, "+count=%d" % len(i_values),
                         "+sync_hi=%08x" % (sync_word >> 32), "+sync_lo=%08x" % (sync_word & 0xFFFFFFFF),
                         "+threshold=%d" % TIMING_THRESHOLD, "+bits=%d" % len(bits[68:]), "+hide_history"])
    stimulus.unlink()
    syncs, _, _, failures = parse_front(lines)
    if failures:
        raise RuntimeError("timing packet %d of condition %d: %s" % (number, condition, failures[0]))
    return [index_error(sync[0], TIMING_TAPS, start) for sync in syncs]


def check_timing(packets, jobs):
    taps = TIMING_TAPS
    binary = build("lane_front_tb", FRONT_SOURCES, {"CHANNEL_TAPS": taps}, "front%d" % taps)
    folder = BUILD / ("front%d" % taps)
    cases = [(condition, number) for condition in range(len(TIMING_CONDITIONS)) for number in range(packets)]
    try:
        with ThreadPoolExecutor(jobs) as pool:
            outcomes = list(pool.map(lambda case: timing_packet(binary, folder, *case), cases))
    except Exception as error:  # a bench that cannot run is a failure
        return [("timing", [str(error)], "")]

    results = []
    for condition, (modulation_index, offset_hz) in enumerate(TIMING_CONDITIONS):
        errors = outcomes[condition * packets:(condition + 1) * packets]
        failures = []
        for number, packet_errors in enumerate(errors):
            if len(packet_errors) != 1:
                failures.append("packet %d: %d detections" % (number, len(packet_errors)))
            # no packet timed after the symbol centre
            elif not -1.0 <= packet_errors[0] <= 0.0:
                failures.append("packet %d: index_error %+.1f" % (number, packet_errors[0]))
        single = [packet_errors[0] for packet_errors in errors if len(packet_errors) == 1]
        counts = {value: single.count(value) for value in sorted(set(single))}
        report = "%d packets, index_error %s, mean %s" % (
            packets, " ".join("%+.1f:%d" % item for item in counts.items()) or "-",
            ("%+.3f" % np.mean(single)) if single else "-")
        results.append(("timing index %.2f %+.2f kHz" % (modulation_index, offset_hz / 1e3), failures, report))
    return results


# ---------------------------------------------------------------------------
# Adjacent channel: model ADC stream with a GFSK interferer 1 MHz away
# ---------------------------------------------------------------------------
ADJACENT_TAPS = 36
ADJACENT_LANE = 3
ADJACENT_LEVEL_DBFS = -40.0
ADJACENT_THRESHOLD = 56
ADJACENT_PAYLOAD_BYTES = 339
ADJACENT_PACKETS = 48
ADJACENT_SEED = 41000
ADJACENT_GAP_US = 20.0
# 0.1% BER, as bit errors in one packet and over the run
ADJACENT_PACKET_ERRORS = 2
ADJACENT_BER = 1e-3


def adjacent_stream(number):
    """Wanted DH5 and interfering DH1 packets as ADC samples; the lane registers and the wanted send."""
    from bbrx_model.packet import Link, Packet
    from bbrx_model.scenario import Scenario
    from bbrx_model import receiver
    seed = ADJACENT_SEED + number
    rng = np.random.default_rng(seed)
    link = Link(lap=int(rng.integers(0, 1 << 24)), uap=int(rng.integers(0, 256)),
                whiten_init=int(rng.integers(0, 128)) | 0x40, threshold=ADJACENT_THRESHOLD)
    other = Link(lap=int(rng.integers(0, 1 << 24)), uap=int(rng.integers(0, 256)),
                 whiten_init=int(rng.integers(0, 128)) | 0x40)
    channel_hz = float(rng.integers(-10, 11)) * 1e6
    side = 1 if number % 2 == 0 else -1
    scene = Scenario("adjacent%d" % number, "adjacent channel", seed=seed)
    scene.add_lane(ADJACENT_LANE, "link", link, channel_hz)
    start_us = 70.0 + float(rng.uniform(0.0, 1.0))
    end_us = scene.send(ADJACENT_LANE, Packet("DH5", scene.payload(ADJACENT_PAYLOAD_BYTES), lt_addr=1, seqn=1),
                        start_us, ADJACENT_LEVEL_DBFS)
    wanted = scene.sends[-1]

    # interferer from before the wanted preamble to after its last bit
    time_us = 46.0
    while time_us < end_us:
        time_us = scene.send(None, Packet("DH1", scene.payload(27), lt_addr=2), time_us, ADJACENT_LEVEL_DBFS,
                             float(rng.uniform(-20e3, 20e3)), link=other,
                             offset_hz=channel_hz + side * 1e6) + ADJACENT_GAP_US
    adc_i, adc_q = scene.adc()
    committed, front = receiver.parse_config(scene.config)
    return adc_i, adc_q, committed[ADJACENT_LANE], front[0], wanted, channel_hz + side * 1e6


def adjacent_packet(binary, folder, number):
    adc_i, adc_q, registers, front_word, wanted, _ = adjacent_stream(number)
    i_values, q_values = lane_stream(np.asarray(adc_i, float), np.asarray(adc_q, float), front_word,
                                     registers[3] & 0xFFFFFF)
    sync_word = registers[0] | (registers[1] << 32)
    threshold = (registers[2] >> 18) & 0x7F
    bits = list(wanted.air.gfsk_bits[68:])
    stimulus = folder / ("adjacent_%d.hex" % number)
    write_hex(stimulus, pack_iq(i_values, q_values, 12), 24)
    lines = run(binary, ["+stimulus=%s" % stimulus, "+count=%d" % len(i_values),
                         "+sync_hi=%08x" % (sync_word >> 32), "+sync_lo=%08x" % (sync_word & 0xFFFFFFFF),
                         "+threshold=%d" % threshold, "+bits=%d" % len(bits)])
    stimulus.unlink()
    syncs, received, hist, failures = parse_front(lines)
    if failures:
        raise RuntimeError("adjacent packet %d: %s" % (number, failures[0]))
    if len(syncs) != 1:
        return len(syncs), None, None, len(bits)

    # timing in history samples, from the absolute history sample of the sync end
    index, _, _, _, cycle = syncs[0]
    ends = np.flatnonzero((hist[:, 0] == (index + 4) % 512) & (hist[:, 4] < cycle))
    fast_sample = 2 * (ends[-1] - 4) + 1 - (ADJACENT_TAPS - 1) / 2.0
    timing = (2 * fast_sample + 16 - wanted.sync_end_sample) / 4.0
    got = [bit for bit, _, bit_cycle in received if bit_cycle > cycle][:len(bits)]
    errors = sum(a != b for a, b in zip(got, bits)) + len(bits) - len(got)
    return 1, timing, errors, len(bits)


def check_adjacent(packets, jobs):
    taps = ADJACENT_TAPS
    binary = build("lane_front_tb", FRONT_SOURCES, {"CHANNEL_TAPS": taps}, "front%d" % taps)
    folder = BUILD / ("front%d" % taps)
    try:
        with ThreadPoolExecutor(jobs) as pool:
            outcomes = list(pool.map(lambda number: adjacent_packet(binary, folder, number), range(packets)))
    except Exception as error:  # a bench that cannot run is a failure
        return [("adjacent", [str(error)], "")]

    failures = []
    for number, (detections, _, errors, _) in enumerate(outcomes):
        if detections != 1:
            failures.append("packet %d: %d detections" % (number, detections))
        elif errors > ADJACENT_PACKET_ERRORS:
            failures.append("packet %d: %d wrong bits" % (number, errors))
    found = [outcome for outcome in outcomes if outcome[0] == 1]
    # a missed packet counts every one of its bits as wrong
    total_errors = sum(errors for _, _, errors, _ in found)
    total_errors += sum(length for detections, _, _, length in outcomes if detections != 1)
    total_bits = sum(length for _, _, _, length in outcomes)
    ber = total_errors / float(total_bits)
    if ber > ADJACENT_BER:
        failures.append("BER %.5f over %d bits" % (ber, total_bits))
    timings = [timing for _, timing, _, _ in found]
    wrong = [errors if detections == 1 else 0 for detections, _, errors, _ in outcomes]
    worst = int(np.argmax(wrong))
    report = ("%d packets, %d detected, %d with bit errors, worst %d in packet %d, %d wrong of %d bits, "
              "BER %.5f, timing %s history samples" % (
                  packets, len(found), sum(errors > 0 for errors in wrong),
                  wrong[worst], worst, total_errors, total_bits, ber,
                  ("%+.2f to %+.2f, mean %+.3f" % (min(timings), max(timings), np.mean(timings)))
                  if timings else "-"))
    return [("adjacent C/I 0 dB +-1 MHz", failures, report)]


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", default="8,32,36,40")
    parser.add_argument("--only", default="",
                        choices=["", "cordic", "filter", "front", "limits", "radio", "cases", "interference",
                                 "timing", "adjacent", "sensitivity"])
    parser.add_argument("--rtl", type=Path, default=RTL, help="RTL folder to build the benches from")
    parser.add_argument("--build", type=Path, default=BUILD, help="folder for the bench builds")
    parser.add_argument("--jobs", type=int, default=4, help="simulations run at once")
    sensitivity = parser.add_argument_group("sensitivity", "run only with --only sensitivity, at 36 taps")
    sensitivity.add_argument("--points", default="4,6,8,10,12,14", help="Eb/N0 points (dB)")
    sensitivity.add_argument("--packets", type=int, default=100, help="packets per point")
    sensitivity.add_argument("--expect-detected", type=int, default=None,
                             help="packets that must be detected within a symbol at the highest point "
                                  "(default all)")
    sensitivity.add_argument("--noise-runs", type=int, default=16,
                             help="noise-alone runs of %d input samples" % NOISE_RUN_SAMPLES)
    sensitivity.add_argument("--threshold", type=int, default=LIMIT_THRESHOLD, help="CORR_THRESHOLD")
    parser.add_argument("--timing-packets", type=int, default=TIMING_PACKETS,
                        help="packets per condition of the timing group")
    parser.add_argument("--adjacent-packets", type=int, default=ADJACENT_PACKETS,
                        help="packets of the adjacent group")
    arguments = parser.parse_args()
    use_folders(arguments.rtl.resolve(), arguments.build.resolve())
    results = []
    if arguments.only == "sensitivity":
        points = [float(value) for value in arguments.points.split(",")]
        expect_detected = arguments.packets if arguments.expect_detected is None else arguments.expect_detected
        results += check_sensitivity(points, arguments.packets, expect_detected, arguments.noise_runs,
                                     arguments.threshold, arguments.jobs)
    if not arguments.only or arguments.only == "cordic":
        try:
            failures, report = check_cordic()
        except Exception as error:  # a bench that cannot run is a failure
            failures, report = [str(error)], ""
        results.append(("cordic", failures, report))
    for taps in [int(value) for value in arguments.taps.split(",")]:
        if arguments.only and arguments.only != "filter":
            continue
        name = "filter %d taps" % taps
        try:
            failures, report = check_filter(taps, seed=taps)
        except Exception as error:  # a bench that cannot run is a failure
            failures, report = [str(error)], ""
        results.append((name, failures, report))
    for taps in [int(value) for value in arguments.taps.split(",")]:
        if arguments.only and arguments.only != "front":
            continue
        results += check_front(taps, PACKET_CASES)
        results += check_sequences(taps)
    for taps in [int(value) for value in arguments.taps.split(",")]:
        if arguments.only and arguments.only != "limits":
            continue
        results += check_limits(taps)
    for taps in [int(value) for value in arguments.taps.split(",")]:
        if arguments.only and arguments.only != "radio":
            continue
        try:
            results += check_radio_steps(taps)
        except Exception as error:  # a bench that cannot run is a failure
            results.append(("radio steps %d taps" % taps, [str(error)], ""))
    for taps in [int(value) for value in arguments.taps.split(",")]:
        if arguments.only and arguments.only != "cases":
            continue
        results += check_cases(taps)
    for taps in [int(value) for value in arguments.taps.split(",")]:
        if arguments.only and arguments.only != "interference":
            continue
        results += check_interferers(taps)
    tap_counts = [int(value) for value in arguments.taps.split(",")]
    if arguments.only == "timing" or (not arguments.only and TIMING_TAPS in tap_counts):
        results += check_timing(arguments.timing_packets, arguments.jobs)
    if arguments.only == "adjacent" or (not arguments.only and ADJACENT_TAPS in tap_counts):
        results += check_adjacent(arguments.adjacent_packets, arguments.jobs)
    passed = 0
    for name, failures, report in results:
        print("%-24s %s  %s" % (name, "PASS" if not failures else "FAIL", report))
        for failure in failures:
            print("    " + failure)
        passed += not failures
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
