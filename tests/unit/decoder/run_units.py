#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_units.py : decoder unit benches, vectors, build, run and check
# ---------------------------------------------------------------------------
"""Writes vectors from the model, builds each decoder bench, runs it on good
vectors and on deliberately wrong ones, and fails unless the first pass and
the second fail."""

import argparse
import concurrent.futures
import dataclasses
import math
import os
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))

from bbrx_model import coding, modulation, packet, radio  # noqa: E402

# another RTL folder can be named to run the benches on a candidate copy
RTL = Path(os.environ.get("DECODER_RTL", ROOT / "rtl"))
BUILD = Path(os.environ.get("DECODER_BUILD", ROOT / "build" / "decoder"))
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
TIMEOUT_S = 900
CASES = 64

CODING_SOURCES = [RTL / name for name in (
    "bbrx_whitening.sv", "bbrx_hec.sv", "bbrx_crc16.sv", "bbrx_fec13.sv", "bbrx_fec23.sv")]
LANE_BACK_SOURCES = CODING_SOURCES + [RTL / name for name in (
    "bbrx_clock_gate.sv", "bbrx_cordic.sv", "bbrx_sram_history.sv", "bbrx_sample_history.sv",
    "bbrx_dpsk_demod.sv", "bbrx_packet_decoder.sv", "bbrx_lane_back.sv")] + [
    ROOT / "tests/unit/lanefront/cell_models.sv",
    SRAM_MODELS / "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


FRONT_BACK_SOURCES = LANE_BACK_SOURCES + [RTL / name for name in (
    "bbrx_channel_coefficients.sv", "bbrx_channel_filter.sv", "bbrx_lane_gain.sv",
    "bbrx_gfsk_discriminator.sv", "bbrx_access_correlator.sv", "bbrx_lane_front.sv")]


def write_hex(path, words, width):
    digits = (width + 3) // 4
    Path(path).write_text("".join("%0*x\n" % (digits, word & ((1 << width) - 1)) for word in words))


def bits_value(bits):
    return coding.bits_to_int(bits)


# ===========================================================================
# Coding vectors
# ===========================================================================
def coding_vectors(folder, rng):
    whitening = []
    for _ in range(CASES):
        seed = int(rng.integers(1, 128))
        whitening.append((seed << 64) | bits_value(coding.whitening_sequence(seed, 64)))
    write_hex(folder / "whitening.hex", whitening, 72)

    # Every other case carries one wrong bit, so the check must fail there.
    hec = []
    for test in range(CASES):
        uap = int(rng.integers(0, 256))
        data = coding.int_to_bits(int(rng.integers(0, 1024)), 10)
        bits = np.concatenate([data, coding.hec_bits(data, uap)])
        if test % 2:
            bits[int(rng.integers(0, 18))] ^= 1
        hec.append(((test % 2 == 0) << 28) | (uap << 18) | bits_value(bits))
    write_hex(folder / "hec.hex", hec, 32)

    crc = []
    for test in range(CASES):
        uap = int(rng.integers(0, 256))
        data = coding.bytes_to_bits(bytes(rng.integers(0, 256, 10, dtype=np.uint8)))
        bits = np.concatenate([data, coding.crc_bits(data, uap)])
        if test % 2:
            bits[int(rng.integers(0, 96))] ^= 1
        crc.append(((test % 2 == 0) << 104) | (uap << 96) | bits_value(bits))
    write_hex(folder / "crc.hex", crc, 108)

    fec13 = []
    for _ in range(CASES):
        triplet = rng.integers(0, 2, 3, dtype=np.uint8)
        decoded, fixed = coding.fec13_decode(triplet)
        fec13.append((bits_value(triplet) << 8) | (int(decoded[0]) << 4) | fixed)
    write_hex(folder / "fec13.hex", fec13, 12)

    # Code words with no error, one error at each position, and two errors
    fec23 = []
    for test in range(CASES):
        data = rng.integers(0, 2, 10, dtype=np.uint8)
        word = coding.fec23_encode(data)
        if test % 4 == 1 or test % 4 == 2:
            word[test % 15] ^= 1
        elif test % 4 == 3:
            first, second = rng.choice(15, 2, replace=False)
            word[first] ^= 1
            word[second] ^= 1
        decoded, fixed, _ = coding.fec23_decode(word, 10)
        fec23.append((fixed << 28) | (bits_value(decoded) << 16) | bits_value(word))
    write_hex(folder / "fec23.hex", fec23, 32)


# ===========================================================================
# Packet vectors
# ===========================================================================
SYNC_OFFSET = 8
START_TIME = 10.0e-6
EDR_AMPLITUDE = 44.0
OFFSET_UNITS = 10                      # phase units per 8 MS/s sample


def edr_samples(air, rng, snr_db=None):
    """8-bit history samples of the burst, from SYNC_OFFSET before the centre
    of the last sync symbol, after a matched root-raised-cosine filter, with
    white noise at snr_db below the symbol amplitude if given."""
    first, signal = modulation.burst(air.gfsk_bits, air.dpsk_steps, START_TIME)
    taps = np.arange(-modulation.RRC_SPAN * 32, modulation.RRC_SPAN * 32 + 1)
    matched = modulation.rrc_pulse(taps / 32.0)
    filtered = np.convolve(signal, matched / np.sum(matched ** 2) * 32.0, mode="same")
    index = np.arange(filtered.size) + first
    frequency = OFFSET_UNITS / 4096.0 * 8.0e6
    phase = float(rng.uniform(0.0, 2.0 * math.pi))
    filtered = filtered * np.exp(1j * (2.0 * math.pi * frequency * index / 32.0e6 + phase))
    sync_centre = round((START_TIME + 67.5e-6) * 32.0e6) - first
    reference = round(modulation.dpsk_reference_time(START_TIME, air.gfsk_bits.size) * 32.0e6) - first
    scale = EDR_AMPLITUDE / abs(filtered[reference])
    picked = filtered[sync_centre - 4 * SYNC_OFFSET::4] * scale
    if snr_db is not None:
        sigma = EDR_AMPLITUDE * 10.0 ** (-snr_db / 20.0) / math.sqrt(2.0)
        picked = picked + rng.normal(0.0, sigma, picked.size) + 1j * rng.normal(0.0, sigma, picked.size)
    i_values = np.clip(np.round(picked.real), -128, 127).astype(int)
    q_values = np.clip(np.round(picked.imag), -128, 127).astype(int)
    return [((i & 0xFF) << 8) | (q & 0xFF) for i, q in zip(i_values, q_values)]


def header_air(link, type_code, flips=()):
    header = coding.header_bits(1, type_code, 1, 0, 1, link.uap)
    coded = coding.fec13_encode(coding.whiten(header, link.whiten_init))
    for position in flips:
        coded[position] ^= 1
    return np.concatenate([coding.access_code_bits(link.sync_word), coded])


def header_word(link, type_code, hec_ok, length, data_bits=None):
    data = coding.header_data_bits(1, type_code, 1, 0, 1) if data_bits is None else data_bits
    value = bits_value(data)
    return ((int(link.edr) << 29) | (int(hec_ok) << 28) | ((value >> 3 & 0xF) << 24)
            | ((value & 7) << 21) | ((value >> 7 & 1) << 20) | ((value >> 8 & 1) << 19)
            | ((value >> 9 & 1) << 18) | length)


def trailer_mask():
    return packet.FULL_MASK & ~packet.LANE_GAIN_MASK & ~packet.CORR_PEAK_MASK


RESET_IN_PACKET = 1 << 31
ABORT_IN_PACKET = 1 << 30
ABORTED = 1 << 24
ABORT_IN_SEARCH = 1 << 15


def packet_record(link, gfsk_bits, samples, words, offset=0, reset=False, early=0, abort_after=0,
                  abort_cycle=None):
    bits = np.asarray(gfsk_bits[68:], dtype=np.uint8)
    aborted = abort_after or abort_cycle is not None
    flags = (RESET_IN_PACKET if reset else 0) | (ABORT_IN_PACKET if aborted else 0)
    abort_point = (abort_after << 16) if abort_cycle is None else (abort_cycle << 16) | ABORT_IN_SEARCH
    record = [link.link_word() | flags, (offset & 0xFFF) | abort_point, bits.size]
    padded = np.concatenate([bits, np.zeros((-bits.size) % 32, dtype=np.uint8)])
    record += [bits_value(chunk) for chunk in padded.reshape(-1, 32)]
    record += [len(samples), SYNC_OFFSET - early] + list(samples)
    record += [len(words)] + [value for pair in words for value in pair]
    return record


def packet_vectors(folder, rng):
    basic = packet.Link(lap=0x9E8B33, uap=0x47, whiten_init=0x53)
    other = packet.Link(lap=0x6165C6, uap=0xA5, whiten_init=0x7F)
    enhanced = packet.Link(lap=0x9E8B33, uap=0x3C, whiten_init=0x2D, edr=True)
    ident = packet.Link(lap=0x9E8B33, uap=0x47, whiten_init=0x53, id_mode=True)
    records = []
    names = []

    def body(size):
        return bytes(rng.integers(0, 256, size, dtype=np.uint8))

    def modelled(name, link, item, header_flips=0, use_samples=False, snr_db=None, early=0):
        air = packet.build_air(item, link)
        words = packet.expected_words(item, link, 0, air, noise_free=True)
        if header_flips:
            data, mask = words[-1]
            fixed = ((data >> 16) & 0xFF) + header_flips
            words[-1] = ((data & ~(0xFF << 16)) | (min(fixed, 255) << 16), mask)
        samples = edr_samples(air, rng, snr_db) if use_samples else []
        offset = OFFSET_UNITS if use_samples else 0
        names.append(name)
        records.append(packet_record(link, air.gfsk_bits, samples, words, offset, early=early))
        return air

    # Basic rate
    modelled("DH1", basic, packet.Packet("DH1", body(27)))
    dm1_flips = [0, 19, 33, 52, 64, 91, 110, 139, 154]
    modelled("DM1 with errors", basic, packet.Packet("DM1", body(17), flips=dm1_flips))
    modelled("DM1 short", other, packet.Packet("DM1", body(5), lt_addr=3))
    hv1_flips = [3 * index + index % 3 for index in range(80)]
    modelled("HV1 one flip per triplet", other, packet.Packet("HV1", body(10), flips=hv1_flips))
    modelled("DH5 length error", basic, packet.Packet("DH5", body(339), length_field=400))
    modelled("DH3", other, packet.Packet("DH3", body(60)))
    modelled("NULL", basic, packet.Packet("NULL"))
    modelled("POLL", other, packet.Packet("POLL"))
    modelled("ID", ident, packet.Packet("ID"))

    # Header with one flipped bit in every other triplet
    item = packet.Packet("DH1", body(9))
    air = packet.build_air(item, basic)
    flips = [72 + 3 * index + 1 for index in range(0, 18, 2)]
    for position in flips:
        air.gfsk_bits[position] ^= 1
    words = packet.expected_words(item, basic, 0, air, noise_free=True)
    data, mask = words[-1]
    words[-1] = (data | (len(flips) << 16), mask)
    names.append("DH1 header errors")
    records.append(packet_record(basic, air.gfsk_bits, [], words))

    # Header whose second bit (LT_ADDR[1]) is outvoted, so the HEC fails
    bits = header_air(basic, 4, flips=(3, 4))
    wrong = coding.header_data_bits(1, 4, 1, 0, 1)
    wrong[1] ^= 1
    words = [(header_word(basic, 4, False, 0, wrong), packet.FULL_MASK), (0, 0),
             (1 << 16, trailer_mask())]
    names.append("HEC failure")
    records.append(packet_record(basic, bits, [], words))

    # FHS is not decoded
    words = [(header_word(basic, 2, True, 0), packet.FULL_MASK), (0, 0),
             (packet.UNSUPPORTED, trailer_mask())]
    names.append("FHS unsupported")
    records.append(packet_record(basic, header_air(basic, 2), [], words))

    # Bits that stop in the body and in the header
    item = packet.Packet("DH3", body(60))
    air = packet.build_air(item, other)
    kept = item.payload_bytes()[:23]
    words = [(header_word(other, 11, True, 23, coding.header_data_bits(1, 11, 1, 0, 0)),
              packet.FULL_MASK), (0, 0)]
    padded = kept + bytes((-len(kept)) % 4)
    words += [(int.from_bytes(padded[index:index + 4], "little"), packet.FULL_MASK)
              for index in range(0, len(padded), 4)]
    words.append((packet.CRC_PRESENT, trailer_mask()))
    names.append("DH3 cut in the body")
    records.append(packet_record(other, air.gfsk_bits[:68 + 4 + 54 + 8 * 23 + 5], [], words))

    item = packet.Packet("DH1", body(20))
    air = packet.build_air(item, basic)
    partial = coding.header_data_bits(1, 4, 1, 0, 0)
    partial[5:] = 0
    words = [(header_word(basic, 4, False, 0, partial), packet.FULL_MASK), (0, 0),
             (0, trailer_mask())]
    names.append("DH1 cut in the header")
    records.append(packet_record(basic, air.gfsk_bits[:68 + 4 + 15], [], words))

    # A commit taken into force in the payload and in the header
    item = packet.Packet("DH3", body(60))
    air = packet.build_air(item, other)
    kept = item.payload_bytes()[:23]
    words = [(header_word(other, 11, True, 23, coding.header_data_bits(1, 11, 1, 0, 0)),
              packet.FULL_MASK), (0, 0)]
    padded = kept + bytes((-len(kept)) % 4)
    words += [(int.from_bytes(padded[index:index + 4], "little"), packet.FULL_MASK)
              for index in range(0, len(padded), 4)]
    words.append((packet.CRC_PRESENT | ABORTED, trailer_mask()))
    names.append("DH3 aborted in the payload")
    records.append(packet_record(other, air.gfsk_bits, [], words, abort_after=4 + 54 + 8 * 23 + 5))

    item = packet.Packet("DH1", body(20))
    air = packet.build_air(item, basic)
    partial = coding.header_data_bits(1, 4, 1, 0, 0)
    partial[5:] = 0
    words = [(header_word(basic, 4, False, 0, partial), packet.FULL_MASK), (0, 0),
             (ABORTED, trailer_mask())]
    names.append("DH1 aborted in the header")
    records.append(packet_record(basic, air.gfsk_bits, [], words, abort_after=4 + 15))

    # Enhanced data rate
    modelled("2-DH1", enhanced, packet.Packet("2-DH1", body(54)), use_samples=True)
    modelled("3-DH1", enhanced, packet.Packet("3-DH1", body(83)), use_samples=True)
    modelled("3-DH1 length error", enhanced, packet.Packet("3-DH1", body(83), length_field=100),
             use_samples=True)
    modelled("2-DH3", enhanced, packet.Packet("2-DH3", body(120)), use_samples=True)
    modelled("DM1 on an EDR link", enhanced, packet.Packet("DM1", body(12)))
    modelled("2-DH3 at 20 dB", enhanced, packet.Packet("2-DH3", body(200)), use_samples=True,
             snr_db=20.0)
    modelled("3-DH3 at 26 dB", enhanced, packet.Packet("3-DH3", body(300)), use_samples=True,
             snr_db=26.0)
    modelled("3-DH1, sync_index 2 samples early", enhanced, packet.Packet("3-DH1", body(83)),
             use_samples=True, early=2)
    modelled("2-DH1, sync_index 2 samples late", enhanced, packet.Packet("2-DH1", body(54)),
             use_samples=True, early=-2)
    modelled("3-DH5 length error, 256 words", enhanced,
             packet.Packet("3-DH5", body(1021), length_field=1023), use_samples=True)

    # Reset in mid-packet, then the same packet again
    item = packet.Packet("DH3", body(40))
    air = packet.build_air(item, basic)
    names.append("DH3 reset in the payload")
    records.append(packet_record(basic, air.gfsk_bits, [], [(0, 0)] * 3, reset=True))
    modelled("DH3 after the reset", basic, item)

    # Sync sequence with its fourth step wrong
    item = packet.Packet("2-DH1", body(20))
    air = packet.build_air(item, enhanced)
    air.dpsk_steps[3] = 1
    sent = coding.header_data_bits(item.lt_addr, 4, item.flow, item.arqn, item.seqn)
    words = [(header_word(enhanced, 4, True, 0, sent), packet.FULL_MASK), (0, 0),
             (packet.EDR_SYNC_ERR, trailer_mask())]
    names.append("2-DH1 sync error")
    records.append(packet_record(enhanced, air.gfsk_bits, edr_samples(air, rng), words, OFFSET_UNITS))

    # LENGTH field 512 + n, over the limit through bit 12 alone
    # These bodies come from their own generator so that the cases above keep
    # their vectors. CRC_PRESENT is compared here, though the model leaves it
    # open for a length error.
    bodies = np.random.default_rng(512)
    for kind in ("DH3", "DH5"):
        largest_body = coding.PACKET_TYPES[kind][6]
        for low in (0, 5, 40):
            data = bytes(bodies.integers(0, 256, largest_body, dtype=np.uint8))
            item = packet.Packet(kind, data, length_field=512 + low)
            air = packet.build_air(item, basic)
            words = packet.expected_words(item, basic, 0, air, noise_free=True)
            trailer, mask = words[-1]
            words[-1] = (trailer, mask | packet.CRC_PRESENT)
            names.append("%s LENGTH field %d" % (kind, 512 + low))
            records.append(packet_record(basic, air.gfsk_bits, [], words))

    stream = [len(records)] + [value for record in records for value in record]
    write_hex(folder / "packets.hex", stream, 32)
    return names


# ===========================================================================
# Lane front and back end together
# ===========================================================================
LANE_LEVEL_DBFS = -20.0
LANE_NOISE_DBFS = -55.0
LANE_CARRIER_HZ = 25.0e3
PACKET_GAP_S    = 150.0e-6


def lane_stream(folder, link, items, rng, carrier_hz, guard_time=None, fractions=None):
    """16 MS/s 12-bit samples of a sequence of packets on one EDR link, as the
    crossbar delivers them, and the words that the back end must give. Each
    burst starts on a whole microsecond plus its entry in fractions."""
    fractions = [0.0] * len(items) if fractions is None else fractions
    transmissions = []
    expected = [len(items)]
    header_ends = []
    slot = 60.0e-6
    for item, fraction in zip(items, fractions):
        start = slot + fraction
        air = packet.build_air(item, link)
        # access code with trailer (72 bits) and header (54 bits), 1 us each
        header_ends.append(int(round((start + 126.0e-6) * radio.SAMPLE_RATE / 2.0)))
        transmissions.append(radio.Transmission(air.gfsk_bits, air.dpsk_steps, start, 0.0,
                                                LANE_LEVEL_DBFS, carrier_hz,
                                                float(rng.uniform(0.0, 2.0 * math.pi)),
                                                guard_time))
        words = packet.expected_words(item, link, 0, air, noise_free=True)
        expected += [len(words)] + [value for pair in words for value in pair]
        length = air.gfsk_bits.size + (0 if air.dpsk_steps is None else 6 + len(air.dpsk_steps))
        slot += length * 1.0e-6 + PACKET_GAP_S
    count = int(slot * radio.SAMPLE_RATE)
    signal = radio.air_signal(count, transmissions)
    sigma = radio.FULL_SCALE * 10.0 ** (LANE_NOISE_DBFS / 20.0) / math.sqrt(2.0)
    signal = signal + rng.normal(0.0, sigma, count) + 1j * rng.normal(0.0, sigma, count)

    # Half the rate behind a windowed-sinc low-pass, and 12 bits (4 per ADC LSB)
    taps = np.arange(-31, 32)
    lowpass = np.sinc(taps * 6.0 / 32.0) * np.hamming(taps.size)
    lowpass = lowpass / lowpass.sum()
    halved = np.convolve(signal, lowpass, mode="same")[::2] * 4.0
    i_values = np.clip(np.round(halved.real), -2048, 2047).astype(int)
    q_values = np.clip(np.round(halved.imag), -2048, 2047).astype(int)
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "lane_samples.hex",
              [((i & 0xFFF) << 12) | (q & 0xFFF) for i, q in zip(i_values, q_values)], 24)
    sync_word = link.sync_word
    write_hex(folder / "lane_settings.hex",
              [link.link_word(), sync_word & 0xFFFFFFFF, sync_word >> 32, len(i_values)], 32)
    write_hex(folder / "lane_expected.hex", expected, 32)
    write_hex(folder / "lane_header_end.hex", header_ends, 32)


def lane_vectors(folder, rng):
    link = packet.Link(lap=0x9E8B33, uap=0x6B, whiten_init=0x55, edr=True)
    items = [packet.Packet("DM1", bytes(rng.integers(0, 256, 17, dtype=np.uint8))),
             packet.Packet("2-DH1", bytes(rng.integers(0, 256, 54, dtype=np.uint8))),
             packet.Packet("3-DH1", bytes(rng.integers(0, 256, 83, dtype=np.uint8))),
             packet.Packet("HV1", bytes(rng.integers(0, 256, 10, dtype=np.uint8))),
             packet.Packet("2-DH3", bytes(rng.integers(0, 256, 150, dtype=np.uint8))),
             packet.Packet("NULL"),
             packet.Packet("3-DH3", bytes(rng.integers(0, 256, 300, dtype=np.uint8)))]
    lane_stream(folder, link, items, rng, LANE_CARRIER_HZ)
    return [item.kind for item in items]


# ===========================================================================
# EDR guard time at the ends of its range
# ===========================================================================
GUARD_TIMES   = (4.75e-6, 5.25e-6)
START_STEP_S  = 1.0e-6 / 64.0
START_STEPS   = 8                      # one lane sample at 8 MS/s
STEPS_PER_SET = 4


def guard_vectors(folder, rng):
    """Vector folders for EDR packets with the guard at each end of the
    range that the Bluetooth Core Specification allows (Volume 2, Part B),
    with the burst start moved across one lane sample. The bench counts an
    early record for every packet but one, so each set opens with a NULL."""
    link = packet.Link(lap=0x9E8B33, uap=0x6B, whiten_init=0x55, edr=True)
    sets = []
    for guard in GUARD_TIMES:
        for first_step in range(0, START_STEPS, STEPS_PER_SET):
            items = [packet.Packet("NULL")]
            fractions = [0.0]
            names = ["NULL"]
            for step in range(first_step, first_step + STEPS_PER_SET):
                for kind, low, high in (("3-DH3", 100, 140), ("3-DH1", 83, 83), ("2-DH3", 100, 200)):
                    size = int(rng.integers(low, high + 1))
                    items.append(packet.Packet(kind, bytes(rng.integers(0, 256, size, dtype=np.uint8))))
                    fractions.append(step * START_STEP_S)
                    names.append("%s %d bytes, start +%d/64 us" % (kind, size, step))
            title = "guard %.2f us, starts %d-%d/64 us" % (guard * 1e6, first_step,
                                                          first_step + STEPS_PER_SET - 1)
            target = folder / ("guard_%d_start_%d" % (round(guard * 1e8), first_step))
            lane_stream(target, link, items, rng, 0.0, guard, fractions)
            sets.append((title, target, names))
    return sets


# ===========================================================================
# Commit during the EDR sync search
# ===========================================================================
# Cycles after the one that presents the reference symbol's trigger sample,
# over the reference symbol and the first sync symbol (64 cycles each)
ABORT_CYCLES   = range(1, 129)
ABORT_SETS     = 4
SYNC_STEPS     = 10
SEARCH_SAMPLES = SYNC_OFFSET + 512 + 8 * SYNC_STEPS + 16
WORD_LIMIT     = 1 << 18               # STREAM_WORDS of lane_back_tb


def abort_vectors(folder, rng):
    """Vector folders in which a commit ends a 2-DH5 in its sync search at
    each cycle of ABORT_CYCLES, and a 2-DH1 and a 3-DH1 follow on the same
    link. Each set takes every ABORT_SETS-th cycle."""
    link = packet.Link(lap=0x9E8B33, uap=0x3C, whiten_init=0x2D, edr=True)
    sets = []
    for part in range(ABORT_SETS):
        records = []
        names = []
        delays = []
        for delay in ABORT_CYCLES[part::ABORT_SETS]:
            # The aborted record: header as sent with LENGTH 0, no payload words
            item = packet.Packet("2-DH5", bytes(rng.integers(0, 256, 679, dtype=np.uint8)))
            air = packet.build_air(item, link)
            header, mask = packet.expected_words(item, link, 0, air, noise_free=True)[0]
            words = [(header & ~0x7FF, mask), (0, 0),
                     (packet.CRC_PRESENT | ABORTED, trailer_mask())]

            # Only the samples up to the end of the search are sent, because
            # the commit ends the packet inside it.
            short = dataclasses.replace(air, dpsk_steps=air.dpsk_steps[:SYNC_STEPS + 2 * modulation.RRC_SPAN])
            samples = edr_samples(short, rng)[:SEARCH_SAMPLES]
            records.append(packet_record(link, air.gfsk_bits, samples, words, OFFSET_UNITS,
                                         abort_cycle=delay))
            names.append("2-DH5 aborted at +%d" % delay)
            delays.append(delay)

            for kind, size in (("2-DH1", 54), ("3-DH1", 83)):
                item = packet.Packet(kind, bytes(rng.integers(0, 256, size, dtype=np.uint8)))
                air = packet.build_air(item, link)
                words = packet.expected_words(item, link, 0, air, noise_free=True)
                records.append(packet_record(link, air.gfsk_bits, edr_samples(air, rng), words,
                                             OFFSET_UNITS))
                names.append("%s after the abort at +%d" % (kind, delay))
                delays.append(delay)

        stream = [len(records)] + [value for record in records for value in record]
        if len(stream) > WORD_LIMIT:
            raise RuntimeError("abort set %d needs %d words" % (part, len(stream)))
        target = folder / ("abort_%d" % part)
        target.mkdir(parents=True, exist_ok=True)
        write_hex(target / "packets.hex", stream, 32)
        sets.append((target, names, delays))
    return sets


def payload_position(lines, number):
    """Line of the expected first payload word of packet number."""
    position = 1
    for index in range(number + 1):
        position += 3 + (int(lines[position + 2], 16) + 31) // 32
        position += 2 + int(lines[position], 16)
        if index < number:
            position += 1 + 2 * int(lines[position], 16)

    # word count, header pair, timestamp pair
    return position + 1 + 4


# ===========================================================================
# Wrong vectors, which every bench must reject
# ===========================================================================
def corrupt_lane(target):
    lines = (target / "lane_expected.hex").read_text().split()
    lines[2] = "%08x" % (int(lines[2], 16) ^ 0x1)
    (target / "lane_expected.hex").write_text("\n".join(lines) + "\n")


def corrupt(source, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)
    lines = (target / "fec23.hex").read_text().split()
    lines[1] = "%08x" % (int(lines[1], 16) ^ (1 << 20))
    (target / "fec23.hex").write_text("\n".join(lines) + "\n")
    corrupt_lane(target)
    lines = (target / "packets.hex").read_text().split()
    # First packet's first payload word: link, offset, bit count, bits,
    # sample count, sync offset, word count, header pair, timestamp pair.
    bit_words = (int(lines[3], 16) + 31) // 32
    position = 1 + 3 + bit_words + 2 + 1 + 4
    lines[position] = "%08x" % (int(lines[position], 16) ^ 0x100)
    (target / "packets.hex").write_text("\n".join(lines) + "\n")


# ===========================================================================
# Build and run
# ===========================================================================
def build(top, sources):
    folder = BUILD / top
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "-j", "2", "--top-module", top, "-Mdir", str(folder / "obj")]
    command += [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    if result.returncode != 0:
        raise RuntimeError("build of %s failed:\n%s" % (top, result.stderr[-3000:]))
    return folder / "obj" / ("V" + top)


def run(binary, vectors, plusargs=()):
    result = subprocess.run([str(binary), "+vectors=%s" % vectors] + list(plusargs), capture_output=True,
                            text=True, timeout=TIMEOUT_S, cwd=ROOT)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and "BENCH PASS" in lines \
        and not any("BENCH FAIL" in line for line in lines)
    return passed, lines


def print_guard(lines, names):
    wrong = 0
    for line in lines:
        if line.startswith("- "):
            continue
        if line.startswith("  word "):
            wrong += 1
            continue
        if line.startswith("packet "):
            number = int(line.split()[1].rstrip(":"))
            line = "%s (%s)" % (line, names[number])
            if wrong:
                line += ", %d wrong words" % wrong
            wrong = 0
        print("  " + line)


def print_abort(lines, names, delays, failing):
    """Prints the bench's lines of every packet that failed, with its name,
    adds its abort cycle to failing, and returns the number of packets that
    passed."""
    good = 0
    details = []
    for line in lines:
        if line.startswith("- "):
            continue
        if line.startswith("  "):
            details.append(line)
            continue
        if line.startswith("packet "):
            number = int(line.split()[1].rstrip(":"))
            if line.endswith(" ok") and not details:
                good += 1
            else:
                for detail in details:
                    print("  " + detail)
                print("  %s (%s)" % (line, names[number]))
                failing.add(delays[number])
            details = []
            continue
        print("  " + line)
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", choices=("coding", "lane_back", "front_back", "guard", "abort"))
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    vectors = BUILD / "vectors"
    vectors.mkdir(parents=True, exist_ok=True)
    coding_vectors(vectors, rng)
    names = packet_vectors(vectors, rng)
    lane_names = lane_vectors(vectors, rng)
    wrong = BUILD / "wrong_vectors"
    corrupt(vectors, wrong)

    benches = [("coding_tb", CODING_SOURCES + [HERE / "coding_tb.sv"], []),
               ("lane_back_tb", LANE_BACK_SOURCES + [HERE / "lane_back_tb.sv"], []),
               ("lane_back_tb", LANE_BACK_SOURCES + [HERE / "lane_back_tb.sv"], ["+gated"]),
               ("front_back_tb", FRONT_BACK_SOURCES + [HERE / "front_back_tb.sv"], [])]
    failures = 0
    binaries = {}
    for top, sources, plusargs in benches:
        if arguments.only and top != arguments.only + "_tb":
            continue
        if top not in binaries:
            binaries[top] = build(top, sources)
        binary = binaries[top]
        name = " ".join([top] + plusargs)
        passed, lines = run(binary, vectors, plusargs)
        for line in lines:
            if line.startswith("- "):
                continue
            if line.startswith("packet "):
                number = int(line.split()[1].rstrip(":"))
                line = "%s (%s)" % (line, (lane_names if top == "front_back_tb" else names)[number])
            print("  " + line)
        print("%-21s good vectors  %s" % (name, "PASS" if passed else "FAIL"))
        rejected, _ = run(binary, wrong, plusargs)
        print("%-21s wrong vectors %s" % (name, "rejected" if not rejected else "ACCEPTED"))
        failures += (not passed) + rejected

    # Guard time sets, on the lane front and back bench
    if arguments.only in (None, "guard"):
        # Their own generator keeps the vectors above as they were.
        sets = guard_vectors(BUILD / "guard_vectors", np.random.default_rng([arguments.seed, 2]))
        if "front_back_tb" not in binaries:
            binaries["front_back_tb"] = build("front_back_tb",
                                              FRONT_BACK_SOURCES + [HERE / "front_back_tb.sv"])
        binary = binaries["front_back_tb"]
        for title, folder, set_names in sets:
            passed, lines = run(binary, folder)
            print_guard(lines, set_names)
            print("front_back_tb %-33s good vectors  %s" % (title, "PASS" if passed else "FAIL"))
            failures += not passed
        title, folder, _ = sets[0]
        wrong = BUILD / "guard_vectors" / "wrong"
        if wrong.exists():
            shutil.rmtree(wrong)
        shutil.copytree(folder, wrong)
        corrupt_lane(wrong)
        rejected, _ = run(binary, wrong)
        print("front_back_tb %-33s wrong vectors %s" % (title, "rejected" if not rejected else "ACCEPTED"))
        failures += rejected

    # Commit during the EDR sync search, on the gated lane back bench
    if arguments.only in (None, "abort"):
        sets = abort_vectors(BUILD / "abort_vectors", np.random.default_rng([arguments.seed, 3]))
        if "lane_back_tb" not in binaries:
            binaries["lane_back_tb"] = build("lane_back_tb",
                                             LANE_BACK_SOURCES + [HERE / "lane_back_tb.sv"])
        binary = binaries["lane_back_tb"]
        with concurrent.futures.ThreadPoolExecutor(max_workers=ABORT_SETS) as pool:
            results = list(pool.map(lambda item: run(binary, item[0], ["+gated"]), sets))
        failing = set()
        passed = True
        for (folder, names, delays), (set_passed, lines) in zip(sets, results):
            passed = passed and set_passed
            good = print_abort(lines, names, delays, failing)
            if good != len(names):
                passed = False
                print("  %s: %d of %d packets ok" % (folder.name, good, len(names)))
        cycles = sorted(failing)
        print("  %d of %d abort cycles fail%s" % (len(cycles), len(ABORT_CYCLES),
                                                 ", first at +%d" % cycles[0] if cycles else ""))
        if cycles:
            print("  failing cycles: %s" % " ".join("+%d" % delay for delay in cycles))
        print("lane_back_tb +gated abort in the sync search good vectors  %s" % ("PASS" if passed else "FAIL"))
        failures += not passed

        # One byte of the first 2-DH1's first payload word changed
        folder = sets[0][0]
        wrong = BUILD / "abort_vectors" / "wrong"
        if wrong.exists():
            shutil.rmtree(wrong)
        shutil.copytree(folder, wrong)
        lines = (wrong / "packets.hex").read_text().split()
        position = payload_position(lines, 1)
        lines[position] = "%08x" % (int(lines[position], 16) ^ 0x100)
        (wrong / "packets.hex").write_text("\n".join(lines) + "\n")
        rejected, _ = run(binary, wrong, ["+gated"])
        print("lane_back_tb +gated abort in the sync search wrong vectors %s"
              % ("rejected" if not rejected else "ACCEPTED"))
        failures += rejected
    print("UNITS PASS" if failures == 0 else "UNITS FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
