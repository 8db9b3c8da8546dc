#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py : generates the top-level test cases
# ---------------------------------------------------------------------------
import argparse
import sys
import tempfile
from contextlib import contextmanager
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from bbrx_model import agc, modulation, packet as pk, radio, receiver  # noqa: E402
from bbrx_model.modulation import RAMP_TIME  # noqa: E402
from bbrx_model.packet import Link, Packet  # noqa: E402
from bbrx_model.scenario import Scenario  # noqa: E402

CASE_ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"
MHZ = 1.0e6
GAP_US = 150.0

# ---------------------------------------------------------------------------
# Links
# ---------------------------------------------------------------------------
LINK_A     = Link(lap=0x3C5A91, uap=0x6B, whiten_init=0x55)
LINK_A_EDR = Link(lap=0x3C5A91, uap=0x6B, whiten_init=0x55, edr=True)
LINK_B     = Link(lap=0xB5170C, uap=0xC4, whiten_init=0x6A, edr=True)
RELAY      = Link(lap=0x5E0D27, uap=0x39, whiten_init=0x47)
RELAY_EDR  = Link(lap=0x5E0D27, uap=0x39, whiten_init=0x47, edr=True)
PAGE_SCAN  = Link(lap=0xC3E8A2, uap=0x00, whiten_init=0x40, id_mode=True)

COMMON_NOTES = [
    "The lc_in words are sent from the start of the case as fast as lc_in_ready "
    "allows, and every word is accepted within the first 10 us. The ADC samples do "
    "not depend on rf_gain, so the AGC loop is open in every case.",
]


def stagger(scene, lane, packets, start_us, level, carrier_offset_hz=0.0, until_us=None):
    time = start_us
    for item in packets:
        end = scene.send(lane, item, time, level, carrier_offset_hz)
        if until_us is not None and end > until_us:
            raise ValueError(f"{scene.name}: lane {lane} runs past {until_us} us")
        time = end + GAP_US
    return time


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------


def case_basic():
    scene = Scenario("basic", "One DH1 on lane 0, clean, at -20 dBFS.", seed=101,
                     noise_free=True)
    scene.add_lane(0, "link", LINK_A, 2.0 * MHZ)
    scene.send(0, Packet("DH1", scene.payload(27), lt_addr=1, seqn=1), 50.0, -20.0)
    return scene


def case_workload():
    scene = Scenario(
        "workload",
        "Sustained traffic on all four lanes: two links, the relay and page scan, "
        "with mixed packet types, offsets and levels, 150 us between packets.",
        seed=102, impairments=radio.Impairments(noise_dbfs=-60.0, dc_i=6.0, dc_q=-4.0))
    scene.add_lane(0, "link", LINK_A, -7.0 * MHZ)
    scene.add_lane(1, "link", LINK_B, -2.0 * MHZ)
    scene.add_lane(2, "relay", RELAY, 3.0 * MHZ)
    scene.add_lane(3, "page scan", PAGE_SCAN, 8.0 * MHZ)
    until = 1550.0
    stagger(scene, 0, [
        Packet("DH1", scene.payload(27), lt_addr=1, seqn=0),
        Packet("DM1", scene.payload(17), lt_addr=1, seqn=1),
        Packet("DH3", scene.payload(36), lt_addr=1, seqn=0),
    ], 50.0, -14.0, 40.0e3, until)
    stagger(scene, 1, [
        Packet("2-DH1", scene.payload(54), lt_addr=2, seqn=0),
        Packet("3-DH1", scene.payload(83), lt_addr=2, seqn=1, arqn=1),
        Packet("DM1", scene.payload(12), lt_addr=2, seqn=0),
    ], 81.25, -22.0, -60.0e3, until)
    stagger(scene, 2, [
        Packet("DH3", scene.payload(30), lt_addr=3, flow=0),
        Packet("HV1", scene.payload(10), lt_addr=3, seqn=1),
        Packet("POLL", lt_addr=3),
    ], 112.6, -30.0, 20.0e3, until)
    stagger(scene, 3, [Packet("ID") for _ in range(6)], 143.9, -26.0, -75.0e3, until)
    scene.notes += COMMON_NOTES
    return scene


def case_r1_3dh5():
    scene = Scenario(
        "r1_3dh5",
        "Two back-to-back 3-DH5 packets of 1,021 body bytes on every lane at once. "
        "The second packet on lane 3 carries a LENGTH field of 1,023 (its CRC was "
        "computed with 1,021), so the lane stores 1,023 bytes and sets LENGTH_ERROR.",
        seed=103, impairments=radio.Impairments(noise_dbfs=-62.0, dc_i=-3.0, dc_q=2.0))
    offsets = (-8.0, -3.0, 2.0, 7.0)
    levels = (-14.0, -17.0, -20.0, -16.0)
    carrier = (50.0e3, -30.0e3, 70.0e3, -70.0e3)
    links = (LINK_A_EDR, LINK_B, RELAY_EDR,
             Link(lap=0x2D9F06, uap=0x9D, whiten_init=0x73, edr=True))
    for lane in range(4):
        role = "relay" if lane == 2 else "link"
        scene.add_lane(lane, role, links[lane], offsets[lane] * MHZ)
    for lane in range(4):
        second = Packet("3-DH5", scene.payload(1021), lt_addr=lane + 1, seqn=1)
        if lane == 3:
            second = Packet("3-DH5", second.body, lt_addr=4, seqn=1, length_field=1023,
                            extra_bytes=scene.payload(4))
        stagger(scene, lane, [Packet("3-DH5", scene.payload(1021), lt_addr=lane + 1), second],
                50.0 + 10.3 * lane, levels[lane], carrier[lane], 6400.0)
    scene.notes += COMMON_NOTES + [
        "The LENGTH_ERROR packet is followed on air by four more bytes, so the lane "
        "reads no silence whatever it does with the CRC. Its CRC_OK is expected 0 and "
        "CRC_PRESENT is not compared."]
    return scene


def case_r3_levels():
    scene = Scenario(
        "r3_levels",
        "Lane 0 at -6 dBFS and lane 2 at -46 dBFS, both 3-DH1 of 83 body bytes "
        "(3-DH1 instead of 3-DH5 to keep the run short, r1_3dh5 covers the length). "
        "The strong signal is on during weak packets 1 and 3 and off during weak "
        "packet 2.",
        seed=104, impairments=radio.Impairments(noise_dbfs=-70.0))
    scene.add_lane(0, "link", LINK_A_EDR, 7.0 * MHZ)
    scene.add_lane(2, "relay", RELAY_EDR, -5.0 * MHZ)
    strong_end = scene.send(0, Packet("3-DH1", scene.payload(83), lt_addr=1), 50.0, -6.0, 25.0e3)
    weak_end = scene.send(2, Packet("3-DH1", scene.payload(83), lt_addr=3), 100.4, -46.0, -35.0e3)
    weak_start = max(strong_end, weak_end) + GAP_US
    weak_end = scene.send(2, Packet("3-DH1", scene.payload(83), lt_addr=3, seqn=1),
                          weak_start, -46.0, -35.0e3, note="strong signal off")
    strong_start = weak_end + GAP_US
    scene.send(0, Packet("3-DH1", scene.payload(83), lt_addr=1, seqn=1), strong_start, -6.0, 25.0e3)
    scene.send(2, Packet("3-DH1", scene.payload(83), lt_addr=3), strong_start + 50.7,
               -46.0, -35.0e3)
    scene.config += [pk.config_header(pk.TARGET_FRONT_END, pk.OP_WRITE, 1, 1),
                     agc.front_end_agc_word(64, 10, enable=False)]
    scene.notes += COMMON_NOTES + [
        "Front-end DC_AGC: AGC_ENABLE = 0 with AGC_MANUAL = 32 and the other fields at "
        "their reset values. The radio follows rf_gain, and a gain that rose while the "
        "strong signal is off would drive it far into clipping when it returns, so the "
        "case keeps the radio at the gain that its samples were made for. The AGC cases "
        "cover the AGC."]
    return scene


def image_case(corrected):
    name = "r7_image_iq_corrected" if corrected else "r7_image_iq_reset"
    gain_db, phase_deg = 0.5, 3.0
    summary = (f"I/Q error of {gain_db} dB and {phase_deg} degrees. Lane 0 receives a "
               "-20 dBFS DH3 at -6 MHz, the mirror of lane 2's channel, while lane 2's "
               "wanted DH1 arrives at -50 dBFS. The image of lane 0's signal lands about "
               "28 dB down, 2 dB above lane 2's signal.")
    if corrected:
        summary += " The front end is written with the model's G and P first."
    else:
        summary += " The front end keeps its reset values (G = 1, P = 0)."
    scene = Scenario(name, summary, seed=105,
                     impairments=radio.Impairments(noise_dbfs=-72.0, iq_gain_db=gain_db,
                                                   iq_phase_deg=phase_deg))
    if corrected:
        g_value, p_value = pk.iq_correction(gain_db, phase_deg)
        scene.config += pk.front_end_write(g_value, p_value)
        scene.notes.append(f"Front-end IQ_CORR: G = {g_value} ({g_value / 16384:.5f}), "
                           f"P = {p_value} ({p_value / 16384:.5f}), Q2.14.")
    scene.add_lane(0, "link", LINK_A, -6.0 * MHZ)
    scene.add_lane(2, "relay", RELAY, 6.0 * MHZ)
    scene.send(0, Packet("DH3", scene.payload(120), lt_addr=1), 50.0, -20.0, 10.0e3)
    scene.send(2, Packet("DH1", scene.payload(27), lt_addr=3), 200.2, -50.0, -15.0e3,
               receivers=[2] if corrected else [])
    scene.notes += COMMON_NOTES
    if not corrected:
        scene.notes.append(
            "Lane 2 has no expected packet. The model predicts that the image, 2 dB "
            "stronger than the wanted signal, prevents detection of lane 2's access "
            "code. A lane 2 packet with HEC_OK = 0 or CRC_OK = 0 would also be a correct "
            "outcome, and a lane 2 packet with CRC_OK = 1 is a failure.")
    return scene


def case_r8_hv1():
    scene = Scenario(
        "r8_hv1",
        "An HV1 with one bit inverted in each of its 80 FEC 1/3 triplets, then a "
        "clean HV1, both at -20 dBFS without noise. The first must deliver its 10 "
        "bytes with FEC_FIXED = 80.",
        seed=106, noise_free=True)
    scene.add_lane(1, "link", LINK_A, -4.0 * MHZ)
    flips = [3 * index + index % 3 for index in range(80)]
    end = scene.send(1, Packet("HV1", scene.payload(10), lt_addr=2, flips=flips), 50.0, -20.0)
    scene.send(1, Packet("HV1", scene.payload(10), lt_addr=2, seqn=1), end + GAP_US, -20.0)

    # Types that an EDR link also takes, on lane 0
    scene.add_lane(0, "relay", RELAY_EDR, 4.0 * MHZ)
    end = scene.send(0, Packet("HV1", scene.payload(10), lt_addr=3), 71.3, -20.0)
    scene.send(0, Packet("DM1", scene.payload(17), lt_addr=3, seqn=1), end + GAP_US, -20.0)
    scene.summary += (" Lane 0, on an EDR link, receives a clean HV1 and then a clean DM1, "
                      "the two payload types that either kind of link takes.")
    return scene


def case_edr_mix():
    scene = Scenario(
        "edr_mix",
        "2-DH1 on lane 0, 3-DH1 on lane 1, 2-DH3 on lane 2, with carrier offsets up to "
        "75 kHz. Lane 3 takes lane 1's context through the crossbar with lane 1's link "
        "settings, so it receives the same packets as lane 1.",
        seed=107, impairments=radio.Impairments(noise_dbfs=-62.0, dc_i=2.0, dc_q=5.0))
    scene.add_lane(0, "link", LINK_A_EDR, -8.0 * MHZ)
    scene.add_lane(1, "link", LINK_B, -1.0 * MHZ)
    scene.add_lane(2, "relay", RELAY_EDR, 5.0 * MHZ)
    scene.add_lane(3, "link copy", LINK_B, 9.0 * MHZ, crossbar=1)
    stagger(scene, 0, [Packet("2-DH1", scene.payload(54), lt_addr=1),
                       Packet("2-DH1", scene.payload(30), lt_addr=1, seqn=1)], 50.0, -18.0, 75.0e3)
    time = 63.3
    for item in [Packet("3-DH1", scene.payload(83), lt_addr=2),
                 Packet("3-DH1", scene.payload(61), lt_addr=2, seqn=1)]:
        time = scene.send(1, item, time, -24.0, -75.0e3, receivers=[1, 3]) + GAP_US
    stagger(scene, 2, [Packet("2-DH3", scene.payload(200), lt_addr=3, flow=0)], 77.7, -28.0, 30.0e3)
    scene.notes += COMMON_NOTES
    return scene


def case_dm1_fec():
    scene = Scenario(
        "dm1_fec",
        "Three DM1 packets of 17 body bytes without noise. The first has single-bit "
        "errors in 5 of its 16 FEC 2/3 code words, the second in every code word, "
        "parity bits included, and the third a header that fails its HEC.",
        seed=108, noise_free=True)
    scene.add_lane(0, "link", LINK_A, 5.0 * MHZ)
    some = [15 * word + position for word, position in ((0, 0), (3, 9), (7, 11), (12, 4), (15, 14))]
    every = [15 * word + (word * 7) % 15 for word in range(16)]
    end = scene.send(0, Packet("DM1", scene.payload(17), lt_addr=1, flips=some), 50.0, -20.0)
    end = scene.send(0, Packet("DM1", scene.payload(17), lt_addr=1, seqn=1, flips=every),
                     end + GAP_US, -20.0)
    end = scene.send(0, Packet("DM1", scene.payload(17), lt_addr=1, header_flips=[27, 29]),
                     end + GAP_US, -20.0, note="SEQN outvoted, HEC fails")
    scene.send(0, Packet("HV1", scene.payload(10), lt_addr=1), end + GAP_US, -20.0)
    scene.summary += " A clean HV1 follows on the same basic-rate link."
    scene.notes.append(
        "The third packet has two of the three SEQN copies inverted, so the header "
        "decodes with SEQN = 1 and fails its HEC. It is expected with HEC_OK = 0, "
        "LENGTH 0, the decoded fields and CRC_OK = 0. FEC_FIXED and CRC_PRESENT are "
        "not compared for it.")
    return scene


def case_r6_commit():
    scene = Scenario(
        "r6_commit",
        "Commits to all four lanes back to back, the commit to lane 0 followed without "
        "a gap by a WRITE of the next hop's values to lane 0. Every lane must then "
        "receive a DH1 (2-DH1 on the EDR lane 1) on hop n with a good CRC, and lane 0 "
        "must ignore a packet sent with the next hop's access code on the next hop's channel.",
        seed=109, impairments=radio.Impairments(noise_dbfs=-65.0))
    hop_n = {0: (LINK_A, -6.0), 1: (LINK_B, -2.0), 2: (RELAY, 2.0),
             3: (Link(lap=0x64B3A5, uap=0x1E, whiten_init=0x5C), 6.0)}
    next_hop = Link(lap=0x0F8C52, uap=0xA7, whiten_init=0x62, edr=True)
    for lane, (link, offset) in hop_n.items():
        scene.add_lane(lane, "link", link, offset * MHZ, commit=False)
    for lane in (1, 2, 3, 0):
        scene.config += pk.lane_write(lane, hop_n[lane][0], hop_n[lane][1] * MHZ)
    for lane in (1, 2, 3, 0):
        scene.config += pk.lane_commit(lane)
    scene.config += pk.lane_write(0, next_hop, 9.0 * MHZ, crossbar=2)
    for lane in range(4):
        kind = "2-DH1" if hop_n[lane][0].edr else "DH1"
        scene.send(lane, Packet(kind, scene.payload(27), lt_addr=lane + 1),
                   60.0 + 21.1 * lane, -22.0, 15.0e3 * (lane - 1.5))
    scene.send(None, Packet("2-DH1", scene.payload(27), lt_addr=5), 200.0, -22.0,
               link=next_hop, offset_hz=9.0 * MHZ, note="next hop, not committed")
    scene.notes += [
        "Timing: the testbench sends all 29 lc_in words from reset release without "
        "pausing. Words 0 to 19 write hop n into lanes 1, 2, 3 and 0, words 20 to 23 "
        "commit lanes 1, 2, 3 and 0 back to back, and words 24 to 28 write the next "
        "hop into lane 0's shadow registers while lane 0's commit may still be pending. "
        "The next hop is never committed.",
        "The next hop differs from hop n in every field (sync word, UAP, WHITEN_INIT, "
        "EDR, tuning word and crossbar entry), so a lane that mixed the two sets would "
        "lose its packet.",
    ]
    return scene


def case_commit_mid_packet():
    scene = Scenario(
        "commit_mid_packet",
        "Lane 0 receives a 2-DH5 of 120 body bytes on hop n, and the testbench commits "
        "the next hop to lane 0 in the middle of its payload. The packet must end at "
        "once with ABORTED, and a 2-DH1 sent later on the next hop must arrive.",
        seed=110, impairments=radio.Impairments(noise_dbfs=-64.0))
    next_hop = Link(lap=0x1D6E43, uap=0x6B, whiten_init=0x39, edr=True)
    scene.add_lane(0, "link", LINK_A_EDR, -5.0 * MHZ)
    scene.config += pk.lane_write(0, next_hop, 4.0 * MHZ)
    end = scene.send(0, Packet("2-DH5", scene.payload(120), lt_addr=1), 50.0, -18.0, 30.0e3,
                     note="ended by the commit")
    scene.send(0, Packet("2-DH1", scene.payload(27), lt_addr=2), end + GAP_US, -18.0, -20.0e3,
               link=next_hop, offset_hz=4.0 * MHZ, receivers=[0], note="next hop")
    scene.notes += COMMON_NOTES + [
        "The next hop is written into lane 0's shadow registers after hop n's commit "
        "and is committed by the testbench during the 2-DH5. It differs from hop n in "
        "sync word, WHITEN_INIT and tuning word. It keeps UAP and EDR, which are all "
        "that the expected words take from a lane's settings.",
        "The 2-DH5 is expected in full here. The testbench compares its LENGTH bytes "
        "with the first bytes of the expected packet.",
        "The behavioural receiver applies the last committed set of a lane to the whole "
        "case, so it finds only the 2-DH5 on lane 0 and reports the next-hop packet as "
        "missing."]
    return scene


def case_edr_guard():
    scene = Scenario(
        "edr_guard",
        "Six 3-DH1 on lane 0 at -40 dBFS, their start times stepped by a quarter "
        "of a lane sample, from a transmitter whose EDR guard time is 5.1875 us. "
        "The EDR symbols are therefore centred one and a half lane samples after "
        "the centre that the sync word gives.",
        seed=113, impairments=radio.Impairments(noise_dbfs=-60.0))
    scene.guard_time = 5.1875e-6
    scene.add_lane(0, "link", LINK_A_EDR, -3.0 * MHZ)
    time = 50.0
    for index in range(6):
        end = scene.send(0, Packet("3-DH1", scene.payload(83), lt_addr=1, seqn=index % 2),
                         time + (index % 4) / 32.0, -40.0, 10.0e3)
        time = round(end + GAP_US)
    scene.notes += COMMON_NOTES + [
        "The guard time is within the 4.75 to 5.25 us that the Bluetooth Core "
        "Specification (Volume 2, Part B, EDR guard time) allows a transmitter. The "
        "end times listed above assume the nominal 5 us and are 0.19 us early."]
    return scene


def case_id_age():
    scene = Scenario(
        "id_age",
        "Lanes 0 to 2 receive a 3-DH3 of 552 body bytes each, ending within 20 us of "
        "each other, and lane 3 in page scan receives an ID packet whose sync word ends "
        "15 us after the last of them. An earlier ID packet on lane 3 sets the merge's "
        "turn, so the second ID record waits behind the three long records.",
        seed=111, impairments=radio.Impairments(noise_dbfs=-62.0, dc_i=3.0, dc_q=-2.0))
    offsets = (-8.0, -3.0, 2.0)
    levels = (-16.0, -18.0, -20.0)
    carrier = (40.0e3, -25.0e3, 60.0e3)
    links = (LINK_A_EDR, LINK_B, RELAY_EDR)
    for lane in range(3):
        scene.add_lane(lane, "relay" if lane == 2 else "link", links[lane], offsets[lane] * MHZ)
    scene.add_lane(3, "page scan", PAGE_SCAN, 7.0 * MHZ)
    last_end = 0.0
    for lane in range(3):
        end = scene.send(lane, Packet("3-DH3", scene.payload(552), lt_addr=lane + 1),
                         50.0 + 10.0 * lane, levels[lane], carrier[lane])
        last_end = max(last_end, end)
    scene.send(3, Packet("ID"), 300.0, -24.0, -50.0e3)
    scene.send(3, Packet("ID"), last_end + 15.0 - 68.0, -24.0, -50.0e3,
               note="waits behind three records")
    scene.notes += COMMON_NOTES
    return scene


def case_cut_readout():
    scene = Scenario(
        "cut_readout",
        "Lane 0 receives a 3-DH5 of 1,021 body bytes as its first packet, so it lands "
        "in payload buffer 0. Lane 1 receives a POLL and then a 3-DH5 of 1,021 body "
        "bytes, which lands in buffer 1 and ends 40 us after lane 0's. Both lanes then "
        "receive a 2-DH1 of 15 body bytes (LENGTH 17).",
        seed=112, impairments=radio.Impairments(noise_dbfs=-62.0, dc_i=-2.0, dc_q=3.0))
    scene.add_lane(0, "link", LINK_A_EDR, -7.0 * MHZ)
    scene.add_lane(1, "link", LINK_B, -2.0 * MHZ)
    scene.send(1, Packet("POLL", lt_addr=2), 50.0, -18.0, -30.0e3)
    scene.send(0, Packet("3-DH5", scene.payload(1021), lt_addr=1), 160.0, -16.0, 50.0e3)
    end = scene.send(1, Packet("3-DH5", scene.payload(1021), lt_addr=2), 200.0, -18.0, -30.0e3)
    start = end + GAP_US
    scene.send(0, Packet("2-DH1", scene.payload(15), lt_addr=1, seqn=1), start, -16.0, 50.0e3)
    scene.send(1, Packet("2-DH1", scene.payload(15), lt_addr=2, seqn=1), start + 10.3,
               -18.0, -30.0e3)
    scene.notes += COMMON_NOTES + [
        "The testbench plays the case twice. It stops lc_out_ready after 100 payload "
        "words of lane 0's 3-DH5 the first time and of lane 1's the second, and pulses "
        "rst_rf_n while the port is stalled."]
    return scene


def case_cut_boundary():
    scene = Scenario(
        "cut_boundary",
        "Lane 0 receives a 2-DH1 of 50 body bytes (LENGTH 52, a record of 17 words), "
        "and 250 us after it ends a 2-DH1 of 15 body bytes (LENGTH 17).",
        seed=114, impairments=radio.Impairments(noise_dbfs=-62.0, dc_i=1.0, dc_q=-2.0))
    scene.add_lane(0, "link", LINK_A_EDR, -7.0 * MHZ)
    end = scene.send(0, Packet("2-DH1", scene.payload(50), lt_addr=1), 50.0, -16.0, 20.0e3)
    scene.send(0, Packet("2-DH1", scene.payload(15), lt_addr=1, seqn=1), end + 250.0, -16.0, 20.0e3)
    scene.notes += COMMON_NOTES + [
        "The testbench plays the case twice. It stops lc_out_ready when 12 words of "
        "the first record are still to come, and the second time when 11 are, and "
        "pulses rst_rf_n while the port is stalled. The first record must then carry "
        "CUT, and the second may arrive whole without it."]
    return scene


# ---------------------------------------------------------------------------
# Closed-loop AGC steps
# ---------------------------------------------------------------------------
# The radio follows rf_gain in these cases. The AGC window is 32 samples, so
# that it steps once a microsecond, and the target settles the strong signal
# near code 32, where the case samples apply.
AGC_TARGET     = 200
AGC_WINDOW     = 5
GAIN_TOLERANCE = 2
GAIN_LEAD_US   = 4.0
GAIN_SETTLE_US = 30.0
RAMP_US        = RAMP_TIME * 1e6


def sample_at(time_us):
    return round(time_us * 32.0)


def add_gain_check(scene, first_us, last_us):
    state = scene.rng.bit_generator.state
    adc_i, adc_q = scene.adc()
    scene.rng.bit_generator.state = state
    codes, out_i, out_q = agc.closed_loop(adc_i, adc_q, AGC_TARGET, AGC_WINDOW)
    first, last = sample_at(first_us), sample_at(last_us)
    step = int(codes[last]) - int(codes[first])
    if not 14 <= abs(step) <= 18:
        raise ValueError(f"{scene.name}: the model moves rf_gain by {step} steps")

    # A lane that undoes the radio's gain must be able to receive every packet
    factor = agc.gain_factor(codes)
    received = receiver.receive(out_i / factor, out_q / factor, scene.config)
    for lane, packets in scene.expected().items():
        words = [found for _, found in received.get(lane, [])]
        for _, expected in packets:
            if not any(len(found) == len(expected)
                       and all(value & mask == data & mask
                               for value, (data, mask) in zip(found, expected))
                       for found in words):
                raise ValueError(f"{scene.name}: lane {lane} loses a packet in the closed loop")
    scene.gain_checks.append((first, last, step, GAIN_TOLERANCE))
    scene.notes.append(
        f"Closed loop: the model's rf_gain is {codes[first]} at ADC sample {first} and "
        f"{codes[last]} at ADC sample {last}, a step of {step:+d}. The bench requires the "
        f"same step within {GAIN_TOLERANCE} codes (gain.hex).")


def agc_scene(name, summary, seed):
    scene = Scenario(name, summary, seed=seed,
                     impairments=radio.Impairments(noise_dbfs=-55.0))
    scene.config += [pk.config_header(pk.TARGET_FRONT_END, pk.OP_WRITE, 1, 1),
                     agc.front_end_agc_word(AGC_TARGET, AGC_WINDOW)]
    scene.add_lane(0, "link", LINK_B, 3.0 * MHZ)
    scene.add_lane(1, "link", LINK_A, -4.0 * MHZ)
    scene.notes.append(
        f"Front-end DC_AGC: AGC_TARGET = {AGC_TARGET}, AGC_WINDOW = {AGC_WINDOW}, "
        "DC_SHIFT = 8, AGC_ENABLE = 1. The ADC samples are the radio's output at "
        "rf_gain 32. The bench's radio scales them by 2^((rf_gain - 32) / 4).")
    return scene


def case_agc_step_down():
    scene = agc_scene(
        "agc_step_down",
        "Lane 0 receives a weak 3-DH1 at -32 dBFS. In its header, after its gain is "
        "held, a DH1 at -8 dBFS starts on lane 1, and the closed-loop AGC lowers "
        "rf_gain by about 16 steps (24 dB) before lane 0's 8DPSK payload.", seed=110)
    weak = Packet("3-DH1", scene.payload(27), lt_addr=1)
    weak_end = scene.send(0, weak, 50.0, -32.0, 20.0e3)
    strong_start = 128.0
    strong_end = scene.send(1, Packet("DH1", scene.payload(3), lt_addr=2), strong_start,
                            -8.0, -30.0e3, note="starts in lane 0's header")
    if strong_end < weak_end:
        raise ValueError("agc_step_down: the strong packet ends before the weak one")
    ramp = strong_start - 2.0 * RAMP_US
    add_gain_check(scene, ramp - GAIN_LEAD_US, ramp + GAIN_SETTLE_US)
    return scene


def case_agc_step_up():
    scene = agc_scene(
        "agc_step_up",
        "Lane 1 receives a DH1 at -8 dBFS, and lane 0 a weak 3-DH1 at -36 dBFS that "
        "starts during it. The strong packet ends in lane 0's 8DPSK payload, and the "
        "closed-loop AGC raises rf_gain by about 16 steps while lane 0 holds its gain.",
        seed=111)
    strong_end = scene.send(1, Packet("DH1", scene.payload(5), lt_addr=2), 50.0, -8.0, -30.0e3)
    weak_end = scene.send(0, Packet("3-DH1", scene.payload(27), lt_addr=1), 84.0, -36.0,
                          20.0e3, note="strong packet ends in its payload")
    fall_end = strong_end + 2.0 * RAMP_US
    if fall_end + GAIN_SETTLE_US > weak_end - 20.0:
        raise ValueError("agc_step_up: the weak packet ends too soon")
    add_gain_check(scene, strong_end - GAIN_LEAD_US, fall_end + GAIN_SETTLE_US)
    scene.notes.append(
        "The weak packet is 28 dB below the strong one here, 4 dB more than in "
        "agc_step_down, because a rising AGC stops at the lower edge of its 6 dB "
        "dead band.")
    return scene


CASES = [case_workload, case_basic, case_r1_3dh5, case_r3_levels,
         lambda: image_case(False), lambda: image_case(True),
         case_r8_hv1, case_edr_mix, case_dm1_fec, case_r6_commit,
         case_commit_mid_packet, case_id_age, case_cut_readout, case_edr_guard,
         case_cut_boundary]
CASES += [case_agc_step_down, case_agc_step_up]


# ---------------------------------------------------------------------------
# Writing and checking
# ---------------------------------------------------------------------------


# The model's guard time is a module constant, so a case that moves it sets
# it only while its own samples are made.
@contextmanager
def guard_time(seconds):
    nominal = modulation.GUARD_TIME
    modulation.GUARD_TIME = seconds
    try:
        yield
    finally:
        modulation.GUARD_TIME = nominal


def generate(root, only=None):
    written = []
    for build in CASES:
        scene = build()
        if only and scene.name not in only:
            continue
        folder = root / scene.name
        folder.mkdir(parents=True, exist_ok=True)
        with guard_time(getattr(scene, "guard_time", modulation.GUARD_TIME)):
            files = scene.files()
        for name, text in files.items():
            (folder / name).write_text(text)
            written.append(folder / name)
    return written


def check(only=None):
    failures = 0
    with tempfile.TemporaryDirectory() as temporary:
        fresh_root = Path(temporary)
        for fresh in generate(fresh_root, only):
            committed = CASE_ROOT / fresh.relative_to(fresh_root)
            if not committed.exists():
                print(f"missing: {committed}")
                failures += 1
            elif committed.read_bytes() != fresh.read_bytes():
                print(f"differs: {committed}")
                failures += 1
    print("cases match a fresh generation" if failures == 0 else f"{failures} case files differ")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Generate the top-level test cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare the committed cases with a fresh generation")
    parser.add_argument("--only", nargs="*", help="case names")
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.only)
    for path in generate(CASE_ROOT, arguments.only):
        print(path.relative_to(CASE_ROOT.parent.parent))
    return 0


if __name__ == "__main__":
    sys.exit(main())
