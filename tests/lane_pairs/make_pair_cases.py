#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_pair_cases.py : writes the lane pair bench's cases
# ---------------------------------------------------------------------------
import argparse
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from bbrx_model import agc, packet as pk, radio  # noqa: E402
from bbrx_model.packet import Link, Packet  # noqa: E402
from bbrx_model.scenario import Scenario  # noqa: E402

CASE_ROOT = Path(__file__).resolve().parent / "cases"
GENERATOR = "tests/lane_pairs/make_pair_cases.py"
MHZ = 1.0e6
GAP_US = 150.0

# Every lane input is exactly zero until the noise starts, well after the
# bench's configuration is in force, so a lane that takes another context
# until its own commit starts from the same state as its partner.
QUIET_SAMPLES = 1536

LINK_A = Link(lap=0x3C5A91, uap=0x6B, whiten_init=0x55, edr=True)
LINK_B = Link(lap=0xB5170C, uap=0xC4, whiten_init=0x6A, edr=True)
BASIC_A = Link(lap=0x3C5A91, uap=0x6B, whiten_init=0x55, edr=False)
BASIC_B = Link(lap=0xB5170C, uap=0xC4, whiten_init=0x6A, edr=False)
OTHER  = Link(lap=0x2D9F06, uap=0x9D, whiten_init=0x73)

CONTEXT_OFFSET = {0: -6.0 * MHZ, 1: 3.0 * MHZ}
PAIRS = ((0, 2), (1, 3))

# Event kinds of events.hex
EVENT_WORD  = 1
EVENT_RESET = 2

RESET_NS = 400
PULSES   = 8

# ===========================================================================
# Shared set-up
# ===========================================================================


def front_end_words(manual):
    return [pk.config_header(pk.TARGET_FRONT_END, pk.OP_WRITE, 1, 1),
            agc.front_end_agc_word(64, 10, enable=False, manual=manual)]


def pair_scene(name, summary, seed, noise_dbfs, links=(LINK_A, LINK_B)):
    """Lanes 0 and 2 on context 0 with the first link, lanes 1 and 3 on
    context 1 with the second. Lanes 2 and 3 write their own contexts'
    tuning words too, which nothing then reads."""
    scene = Scenario(name, summary, seed=seed,
                     impairments=radio.Impairments(noise_dbfs=noise_dbfs))
    scene.config += front_end_words(agc.UNITY_CODE)
    scene.add_lane(0, "link", links[0], CONTEXT_OFFSET[0])
    scene.add_lane(1, "link", links[1], CONTEXT_OFFSET[1])
    scene.add_lane(2, "copy of 0", links[0], 7.0 * MHZ, crossbar=0)
    scene.add_lane(3, "copy of 1", links[1], 9.0 * MHZ, crossbar=1)
    scene.events = []
    return scene


def sample_at(time_us):
    return round(time_us * 32.0)


def adc_with_quiet_start(scene):
    """The model's radio, with noise from QUIET_SAMPLES on and no DC offset."""
    count = scene.sample_count()
    transmissions = []
    for item in scene.sends:
        transmissions.append(radio.Transmission(
            item.air.gfsk_bits, item.air.dpsk_steps, item.start_us * 1e-6,
            item.offset_hz, item.level_dbfs, item.carrier_offset_hz,
            float(scene.rng.uniform(0.0, 2.0 * np.pi))))
    signal = radio.air_signal(count, transmissions)
    if np.any(signal[:QUIET_SAMPLES] != 0):
        raise ValueError(f"{scene.name}: a burst reaches into the quiet start")
    sigma = radio.FULL_SCALE * 10.0 ** (scene.impairments.noise_dbfs / 20.0) / math.sqrt(2.0)
    noise = scene.rng.normal(0.0, sigma, (2, count))
    noise[:, :QUIET_SAMPLES] = 0.0
    signal = signal + noise[0] + 1j * noise[1]
    return radio.adc_samples(signal, radio.Impairments(), scene.rng)


# ===========================================================================
# Cases
# ===========================================================================


def case_edr_pairs():
    scene = pair_scene(
        "edr_pairs",
        "8DPSK packets near the noise floor on both contexts. Lanes 0 and 2 take "
        "context 0 and receive three 3-DH3, lanes 1 and 3 take context 1 and receive "
        "two 3-DH5. The level leaves symbol errors in most payloads, so many symbols "
        "lie near a decision boundary.",
        seed=201, noise_dbfs=-50.0)
    time = 60.0
    for index in range(3):
        end = scene.send(0, Packet("3-DH3", scene.payload(500), lt_addr=1, seqn=index % 2),
                         time, -44.0, 30.0e3, receivers=[0, 2])
        time = end + GAP_US
    time = 83.7
    for index in range(2):
        end = scene.send(1, Packet("3-DH5", scene.payload(900), lt_addr=2, seqn=index % 2),
                         time, -44.0, -45.0e3, receivers=[1, 3])
        time = end + GAP_US
    return scene


def case_reset_pairs():
    scene = pair_scene(
        "reset_pairs",
        f"{PULSES} pulses of rst_rf_n, each after rf_gain has stood at 0 for 10 us and "
        "while a strong GFSK burst of another link is on both contexts. The lanes are "
        "committed again at each release, and a weak POLL follows on each context, "
        "starting from 2 to 9 us after the release so that the detection falls at "
        "every point of the lane gain's 8 us measuring block. A 3-DH1 near the noise "
        "floor on each context opens and closes the case.",
        seed=202, noise_dbfs=-50.0)
    for lane in (0, 1):
        scene.send(lane, Packet("3-DH1", scene.payload(80), lt_addr=lane + 1),
                   60.0 + 13.1 * lane, -44.0, 20.0e3, receivers=list(PAIRS[lane]))

    # The commits go first and back to back, so that every lane is enabled
    # before its first sample after the release and no lane's correlator
    # accumulates phase that its partner misses.
    restore = []
    for pair in PAIRS:
        for lane in pair:
            restore += pk.lane_commit(lane)
    restore += front_end_words(agc.UNITY_CODE)

    time = 500.0
    for pulse in range(PULSES):
        reset_us = time + 120.0
        release_us = reset_us + RESET_NS / 1000.0
        wanted_us = release_us + 2.0 + pulse
        ends = []
        for lane in (0, 1):
            scene.send(None, Packet("POLL", lt_addr=5), time, -24.0, 0.0, link=OTHER,
                       offset_hz=CONTEXT_OFFSET[lane], note="no receiver")
            ends.append(scene.send(lane, Packet("POLL", lt_addr=lane + 1, seqn=pulse % 2),
                                   wanted_us, -44.0, 20.0e3 - 40.0e3 * lane,
                                   receivers=list(PAIRS[lane])))
        for word in front_end_words(0):
            scene.events.append((sample_at(reset_us - 10.0), EVENT_WORD, word))
        scene.events.append((sample_at(reset_us), EVENT_RESET, RESET_NS))
        for word in restore:
            scene.events.append((sample_at(reset_us), EVENT_WORD, word))
        time = max(ends) + 30.0

    # A 3-DH1 near the noise floor on each context after the last release
    for lane in (0, 1):
        scene.send(lane, Packet("3-DH1", scene.payload(80), lt_addr=lane + 1, seqn=1),
                   time + 13.1 * lane, -44.0, 20.0e3, receivers=list(PAIRS[lane]))
    scene.notes.append(
        "Each pulse of rst_rf_n is 400 ns long and is released 5.6 us before the end "
        "of a burst of 126 us, a POLL of another access code, which no lane detects. "
        "At each release every lane is committed again, in the order 0, 2, 1, 3, and "
        "the front end is written again with AGC_ENABLE 0 and AGC_MANUAL 32. The weak "
        "POLL overlaps the end of the burst by up to 3.6 us, inside its preamble and "
        "the burst's ramp.")
    return scene


def case_gfsk_pairs():
    scene = pair_scene(
        "gfsk_pairs",
        "DM1 packets from -44 to -51 dBFS in 1 dB steps on both contexts, with EDR "
        "clear. At these levels the sync word reaches its top count at several "
        "neighbouring sample phases, and the FEC 2/3 payload corrects a few bits, so "
        "the sample phase chosen for the GFSK decisions shows in FEC_FIXED and in the "
        "payload.",
        seed=203, noise_dbfs=-50.0, links=(BASIC_A, BASIC_B))
    for lane, start, offset in ((0, 60.0, 30.0e3), (1, 83.7, 45.0e3)):
        time = start
        for index in range(8):
            sign = 1.0 if index % 2 else -1.0
            end = scene.send(lane, Packet("DM1", scene.payload(17), lt_addr=lane + 1, seqn=index % 2),
                             time, -44.0 - index, sign * offset, receivers=list(PAIRS[lane]))
            time = end + GAP_US
    return scene


CASES = [case_edr_pairs, case_reset_pairs, case_gfsk_pairs]

# ===========================================================================
# Files
# ===========================================================================


def banner(text):
    return f"// {text}, written by {GENERATOR}\n"


def case_files(scene):
    adc_i, adc_q = adc_with_quiet_start(scene)
    count = adc_i.size
    for sample, _, _ in scene.events:
        if sample >= count:
            raise ValueError(f"{scene.name}: an event at sample {sample} lies beyond the case")

    # Every packet gives a full record, and one with a payload an early record too
    full = {}
    early = {}
    for item in scene.sends:
        for lane in item.lanes:
            full[lane] = full.get(lane, 0) + 1
            if item.packet.kind not in ("NULL", "POLL", "ID"):
                early[lane] = early.get(lane, 0) + 1
    pair_words = []
    for first, second in PAIRS:
        if (full.get(first, 0), early.get(first, 0)) != (full.get(second, 0), early.get(second, 0)):
            raise ValueError(f"{scene.name}: lanes {first} and {second} expect different packets")
        pair_words.append((first << 28) | (second << 24) | (full.get(first, 0) << 12)
                          | early.get(first, 0))

    adc_text = "".join(f"{((i & 0x3FF) << 10) | (q & 0x3FF):05x}\n"
                       for i, q in zip(adc_i.tolist(), adc_q.tolist()))
    events = sorted(scene.events, key=lambda event: event[0])
    files = {
        "adc.hex": banner("ADC samples {I, Q}") + adc_text,
        "lc_in.hex": banner("lc_in words") + "".join(f"{word:08x}\n" for word in scene.config),
        "events.hex": banner("events {sample, kind, data}") + "".join(
            f"{(sample << 36) | (kind << 32) | (data & 0xFFFFFFFF):017x}\n"
            for sample, kind, data in events),
        "pairs.hex": banner("pairs {lane, lane, full records, early records}") + "".join(
            f"{word:08x}\n" for word in pair_words),
        "sizes.hex": banner("sizes {ADC samples, lc_in words, events, pairs}") + "".join(
            f"{value:08x}\n" for value in (count, len(scene.config), len(events), len(pair_words))),
    }

    lines = [f"Case {scene.name}, written by {GENERATOR}", "", scene.summary, ""]
    lines.append(f"ADC samples: {count} ({count / 32.0:.1f} us at 32 MS/s), clipped samples "
                 f"{radio.clipped_fraction(adc_i, adc_q) * 100:.3f}%")
    lines.append(f"Noise: {scene.impairments.noise_dbfs:.1f} dBFS over 32 MHz from ADC sample "
                 f"{QUIET_SAMPLES}, no DC offset or I/Q error, all samples 0 before it.")
    lines.append("")
    lines.append("Lanes")
    lines.append(f"  {'lane':<5}{'role':<12}{'TUNE':>10}{'LAP':>9}{'EDR':>5}{'XBAR':>6}")
    for number in sorted(scene.lanes):
        lane = scene.lanes[number]
        crossbar = number if lane.crossbar is None else lane.crossbar
        tune = pk.tuning_word(lane.offset_hz) | (crossbar << 24)
        lines.append(f"  {number:<5}{lane.role:<12}{tune:>10x}{lane.link.lap:>9x}"
                     f"{int(lane.link.edr):>5}{crossbar:>6}")
    lines.append("")
    lines.append("Packets on air (times in us from ADC sample 0, sync end as ADC sample)")
    lines.append(f"  {'start':>9}{'end':>9}{'type':>7}{'bytes':>6}{'offset MHz':>11}"
                 f"{'dBFS':>7}{'CFO kHz':>9}{'sync end':>10}  receivers")
    for item in sorted(scene.sends, key=lambda send: send.start_us):
        receivers = ",".join(str(lane) for lane in item.lanes) or "none"
        size = len(item.packet.payload_bytes())
        lines.append(f"  {item.start_us:>9.3f}{item.end_us:>9.3f}{item.packet.kind:>7}{size:>6}"
                     f"{item.offset_hz / 1e6:>11.3f}{item.level_dbfs:>7.1f}"
                     f"{item.carrier_offset_hz / 1e3:>9.1f}{item.sync_end_sample:>10}  {receivers}")
    lines.append("")
    lines.append("Events (ADC sample, action)")
    if not events:
        lines.append("  none")
    for sample, kind, data in events:
        action = f"rst_rf_n low for {data} ns" if kind == EVENT_RESET else f"lc_in word {data:08x}"
        lines.append(f"  {sample:>9}  {action}")
    lines.append("")
    lines.append("Pairs (each lane of a pair must deliver at least these records)")
    for word in pair_words:
        lines.append(f"  lanes {word >> 28} and {(word >> 24) & 0xF}: "
                     f"{(word >> 12) & 0xFFF} full, {word & 0xFFF} early")
    lines.append("")
    lines.append("Configuration stream (lc_in)")
    for start in range(0, len(scene.config), 8):
        lines.append("  " + " ".join(f"{word:08x}" for word in scene.config[start:start + 8]))
    lines.append("")
    for note in scene.notes:
        lines.append(note)
        lines.append("")
    files["case.txt"] = "\n".join(lines).rstrip() + "\n"
    return files


def main():
    parser = argparse.ArgumentParser(description="Writes the lane pair bench's cases.")
    parser.add_argument("--root", type=Path, default=CASE_ROOT)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files under --root instead of writing them")
    arguments = parser.parse_args()

    differ = []
    for build in CASES:
        scene = build()
        folder = arguments.root / scene.name
        for name, text in case_files(scene).items():
            path = folder / name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    differ.append(str(path))
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
        if not arguments.check:
            print(f"{scene.name}: written to {folder}")
    if differ:
        print("lane pair cases differ from the generator: " + ", ".join(differ))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
