#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_adjacent_cases.py : GFSK cases beside an adjacent-channel interferer
# ---------------------------------------------------------------------------
import argparse
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from bbrx_model import agc, coding, packet as pk, radio  # noqa: E402
from bbrx_model.packet import Link, Packet  # noqa: E402
from bbrx_model.scenario import Scenario  # noqa: E402

DEFAULT_OUT = ROOT / "build" / "adjacent" / "cases"
MHZ = 1.0e6

# The bench plays one case folder alone, without further steps, only in its
# r8_hv1 run, so every case is written under that name in a folder of its own.
BENCH_CASE = "r8_hv1"

# ===========================================================================
# Settings
# ===========================================================================

LANE            = 3
LEVEL_DBFS      = -40.0
BODY_BYTES      = 339
GAP_US          = 150.0
INTERFERER_US   = 50.0
WANTED_US       = 100.0
WANTED_SPREAD   = 20.0
COVER_AFTER_US  = 10.0
WINDOW_EDGE_MHZ = 11

# Noise 40 dB below the wanted signal over 32 MHz. The bench holds a case
# without noise to a full CORR_PEAK of 64, which an interferer at C/I 0 dB
# need not leave.
NOISE_DBFS = LEVEL_DBFS - 40.0

# Each interferer packet starts 6 us after the last one ended, so that its
# rising ramp lies on the falling ramp of the one before and the power never
# drops to zero.
CHAIN_STEP_US = 6.0

INTERFERER_TYPES = ("DH1", "DH3", "DH5")

EXACT_SYNC_WORD = 0xB02882F240A24C37
EXACT_OFFSET    = 1.0 * MHZ
EXACT_ABOVE     = 1.0 * MHZ
EXACT_SEED      = 3460

SEED_BASE = 3500

# ===========================================================================
# Building blocks
# ===========================================================================


def lap_of_sync_word(sync_word):
    """The sync word carries the LAP and its Barker bits unscrambled in bits 34 to 63."""
    lap = (sync_word >> 34) & 0xFFFFFF
    if coding.sync_word_from_lap(lap) != sync_word:
        raise ValueError("no LAP gives sync word %016x" % sync_word)
    return lap


def front_end_words():
    return [pk.config_header(pk.TARGET_FRONT_END, pk.OP_WRITE, 1, 1),
            agc.front_end_agc_word(64, 10, dc_shift=8, enable=False, manual=agc.UNITY_CODE)]


def noise():
    return radio.Impairments(noise_dbfs=NOISE_DBFS)


def random_link(rng):
    return Link(lap=int(rng.integers(0, 1 << 24)), uap=int(rng.integers(0, 256)),
                whiten_init=int(rng.integers(0, 128)))


def air_us(kind, size, link):
    return float(pk.build_air(Packet(kind, bytes(size)), link).gfsk_bits.size)


def closing_packet(link, needed_us):
    """The shortest packet that lasts at least needed_us."""
    for kind in INTERFERER_TYPES:
        largest = coding.PACKET_TYPES[kind][6]
        for size in range(largest + 1):
            if air_us(kind, size, link) >= needed_us:
                return kind, size
    return "DH5", coding.PACKET_TYPES["DH5"][6]


def add_interferer(scene, link, offset_hz, cover_until_us):
    """Random packets back to back from INTERFERER_US until cover_until_us."""
    time = INTERFERER_US
    count = 0
    while time < cover_until_us:
        kind = INTERFERER_TYPES[int(scene.rng.integers(len(INTERFERER_TYPES)))]
        size = int(scene.rng.integers(0, coding.PACKET_TYPES[kind][6] + 1))
        if time + air_us(kind, size, link) > cover_until_us:
            kind, size = closing_packet(link, cover_until_us - time)
        packet = Packet(kind, scene.payload(size), lt_addr=int(scene.rng.integers(1, 8)),
                        seqn=count % 2)
        end = scene.send(None, packet, time, LEVEL_DBFS, link=link, offset_hz=offset_hz,
                         note="interferer")
        time = end + CHAIN_STEP_US
        count += 1
    return count


def fill_scene(scene, link, offset_hz, interferer_hz, first_us, delays_us=()):
    """Lane 3 alone with the AGC held at unity, one DH5 of BODY_BYTES at
    first_us and one more GAP_US plus each delay after the last ends."""
    scene.config += front_end_words()
    scene.add_lane(LANE, "link", link, offset_hz)
    start = first_us
    for index in range(len(delays_us) + 1):
        end = scene.send(LANE, Packet("DH5", scene.payload(BODY_BYTES), lt_addr=1, seqn=index % 2),
                         start, LEVEL_DBFS)
        if index < len(delays_us):
            start = end + GAP_US + delays_us[index]
    count = add_interferer(scene, random_link(scene.rng), interferer_hz, end + COVER_AFTER_US)
    scene.summary = (
        f"{len(delays_us) + 1} DH5 of {BODY_BYTES} body bytes on lane 3 at "
        f"{offset_hz / MHZ:+.1f} MHz and {LEVEL_DBFS:.0f} dBFS without carrier offset, sync "
        f"word {link.sync_word:016x}, CORR_THRESHOLD {link.threshold}, beside a GFSK "
        f"interferer on {interferer_hz / MHZ:+.1f} MHz at the same level.")
    scene.notes += [
        f"Interferer: {count} GFSK packets of random type, length and payload at "
        f"{LEVEL_DBFS:.0f} dBFS (C/I 0 dB), from {INTERFERER_US:.0f} us until "
        f"{COVER_AFTER_US:.0f} us after the last wanted packet, each starting "
        f"{CHAIN_STEP_US:.0f} us after the one before.",
        "Front-end DC_AGC: DC_SHIFT = 8, AGC_ENABLE = 0 with AGC_MANUAL = 32. Only "
        "lane 3 is enabled. FEC_FIXED is not compared, because the interferer can "
        "make the header decoder correct triplets.",
    ]
    return scene


# ===========================================================================
# Cases
# ===========================================================================


def exact_case():
    scene = Scenario("adjacent_exact", "", seed=EXACT_SEED, impairments=noise())
    link = Link(lap=lap_of_sync_word(EXACT_SYNC_WORD), uap=0x6B, whiten_init=0x55)
    return fill_scene(scene, link, EXACT_OFFSET, EXACT_OFFSET + EXACT_ABOVE, WANTED_US)


def seeded_case(number):
    """Odd numbers put the interferer 1 MHz above the wanted channel, even
    numbers 1 MHz below. Neither signal sits at the window centre, where
    DC removal at DC_SHIFT 8 would take part of it."""
    scene = Scenario("adjacent_%03d" % number, "", seed=SEED_BASE + number, impairments=noise())
    side = 1 if number % 2 else -1
    channels = [channel for channel in range(-WINDOW_EDGE_MHZ, WINDOW_EDGE_MHZ + 1)
                if abs(channel + side) <= WINDOW_EDGE_MHZ and channel != 0 and channel + side != 0]
    channel = channels[int(scene.rng.integers(len(channels)))]
    link = random_link(scene.rng)
    first = WANTED_US + float(scene.rng.uniform(0.0, WANTED_SPREAD))
    delay = float(scene.rng.uniform(0.0, 1.0))
    return fill_scene(scene, link, channel * MHZ, (channel + side) * MHZ, first, [delay])


def build_case(number):
    return exact_case() if number == 0 else seeded_case(number)


def write_case(number, root):
    scene = build_case(number)
    folder = root / scene.name / BENCH_CASE
    folder.mkdir(parents=True, exist_ok=True)
    for name, text in scene.files().items():
        (folder / name).write_text(text)
    return scene.name


def generate(root, count, threads=1):
    """Writes the exact case and seeded cases 1 to count; returns their names."""
    numbers = list(range(count + 1))
    with ProcessPoolExecutor(max_workers=max(1, threads)) as pool:
        return list(pool.map(write_case, numbers, [root] * len(numbers)))


def main():
    parser = argparse.ArgumentParser(description="Write the adjacent-channel cases.")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT)
    parser.add_argument("--cases", type=int, default=40, help="seeded cases beside the exact one")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()
    for name in generate(arguments.out, arguments.cases, arguments.threads):
        print(arguments.out / name / BENCH_CASE)
    return 0


if __name__ == "__main__":
    sys.exit(main())
