# ---------------------------------------------------------------------------
# scenario.py : test case assembly and case files
# ---------------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

from . import coding, packet as pk, radio
from .modulation import GUARD_TIME, RAMP_TIME, SAMPLE_RATE

ACCESS_CODE_END = 68                   # preamble and sync word, in bits
LEAD_IN_US      = 40.0                 # silence before the first packet, at least
TAIL_US         = 60.0


@dataclass
class Lane:
    number: int
    role: str
    link: pk.Link
    offset_hz: float
    crossbar: int = None


@dataclass
class Send:
    lanes: list                        # lanes expected to receive it
    link: pk.Link
    packet: pk.Packet
    start_us: float
    offset_hz: float
    level_dbfs: float
    carrier_offset_hz: float
    air: pk.Air = None
    note: str = ""

    @property
    def duration_us(self):
        gfsk = self.air.gfsk_bits.size
        if self.air.dpsk_steps is None:
            return float(gfsk)
        return gfsk + GUARD_TIME * 1e6 + 1 + len(self.air.dpsk_steps)

    @property
    def end_us(self):
        return self.start_us + self.duration_us

    @property
    def sync_end_sample(self):
        return round((self.start_us + ACCESS_CODE_END) * 1e-6 * SAMPLE_RATE)


@dataclass
class Scenario:
    name: str
    summary: str
    seed: int
    impairments: radio.Impairments = field(default_factory=radio.Impairments)
    noise_free: bool = False
    lanes: dict = field(default_factory=dict)
    config: list = field(default_factory=list)
    sends: list = field(default_factory=list)
    notes: list = field(default_factory=list)
    length_us: float = None
    gain_checks: list = field(default_factory=list)

    def __post_init__(self):
        self.rng = np.random.default_rng(self.seed)

    # -----------------------------------------------------------------------
    # Building
    # -----------------------------------------------------------------------

    def add_lane(self, number, role, link, offset_hz, crossbar=None, commit=True):
        self.lanes[number] = Lane(number, role, link, offset_hz, crossbar)
        if commit:
            self.config += pk.lane_write(number, link, offset_hz, crossbar)
            self.config += pk.lane_commit(number)

    def payload(self, count):
        return bytes(self.rng.integers(0, 256, count, dtype=np.uint8))

    def send(self, lane, packet, start_us, level_dbfs, carrier_offset_hz=0.0,
             receivers=None, link=None, offset_hz=None, note=""):
        owner = self.lanes[lane] if lane is not None else None
        link = link or owner.link
        offset_hz = owner.offset_hz if offset_hz is None else offset_hz
        if receivers is None:
            receivers = [] if lane is None else [lane]
        edr = coding.PACKET_TYPES.get(packet.kind, (None,))[0]
        if edr is not None and edr != link.edr:
            raise ValueError(f"{self.name}: {packet.kind} sent with EDR set to {link.edr}")
        item = Send(receivers, link, packet, start_us, offset_hz, level_dbfs,
                    carrier_offset_hz, pk.build_air(packet, link), note)
        self.sends.append(item)
        return item.end_us

    # -----------------------------------------------------------------------
    # Outputs
    # -----------------------------------------------------------------------

    def sample_count(self):
        first = min(item.start_us for item in self.sends) - 2.0 * RAMP_TIME * 1e6
        if first < LEAD_IN_US:
            raise ValueError(f"{self.name}: a burst starts at {first:.1f} us")
        end = max(item.end_us for item in self.sends) + TAIL_US
        if self.length_us is not None:
            end = max(end, self.length_us)
        return round(end * 1e-6 * SAMPLE_RATE)

    def adc(self):
        count = self.sample_count()
        transmissions = []
        for item in self.sends:
            transmissions.append(radio.Transmission(
                item.air.gfsk_bits, item.air.dpsk_steps, item.start_us * 1e-6,
                item.offset_hz, item.level_dbfs, item.carrier_offset_hz,
                float(self.rng.uniform(0.0, 2.0 * np.pi))))
        signal = radio.air_signal(count, transmissions)
        return radio.adc_samples(signal, self.impairments, self.rng)

    def expected(self):
        table = {}
        for item in sorted(self.sends, key=lambda send: send.start_us):
            for lane in item.lanes:
                words = pk.expected_words(item.packet, self.lanes[lane].link, lane,
                                          item.air, self.noise_free)
                table.setdefault(lane, []).append((item, words))
        return table

    def files(self):
        adc_i, adc_q = self.adc()
        expected = self.expected()
        adc_text = "".join(f"{((i & 0x3FF) << 10) | (q & 0x3FF):05x}\n"
                           for i, q in zip(adc_i.tolist(), adc_q.tolist()))
        lc_text = "".join(f"{word:08x}\n" for word in self.config)
        expect_lines = []
        timing_lines = []
        for lane in sorted(expected):
            for item, words in expected[lane]:
                timing_lines.append(f"{(lane << 32) | item.sync_end_sample:09x}\n")
                for data, mask in words:
                    expect_lines.append(f"{(lane << 64) | (mask << 32) | data:017x}\n")
        sizes = [adc_i.size, len(self.config), len(expect_lines)]
        files = {
            "adc.hex": adc_text,
            "lc_in.hex": lc_text,
            "expect.hex": "".join(expect_lines),
            "timing.hex": "".join(timing_lines),
            "sizes.hex": "".join(f"{value:08x}\n" for value in sizes),
            "case.txt": self.description(adc_i, adc_q, expected),
        }
        if self.gain_checks:
            files["gain.hex"] = "".join(
                f"{(first << 48) | (last << 16) | ((step & 0xFF) << 8) | tolerance:020x}\n"
                for first, last, step, tolerance in self.gain_checks)
        return files

    # -----------------------------------------------------------------------
    # Description
    # -----------------------------------------------------------------------

    def description(self, adc_i, adc_q, expected):
        lines = [f"Case {self.name}", "", self.summary, ""]
        count = adc_i.size
        lines.append(f"ADC samples: {count} ({count / 32.0:.1f} us at 32 MS/s), "
                     f"clipped samples {radio.clipped_fraction(adc_i, adc_q) * 100:.3f}%")
        imp = self.impairments
        noise = "none" if imp.noise_dbfs is None else f"{imp.noise_dbfs:.1f} dBFS over 32 MHz"
        lines.append(f"Noise: {noise}. DC offset: I {imp.dc_i:+.1f}, Q {imp.dc_q:+.1f} codes. "
                     f"I/Q error: {imp.iq_gain_db:.2f} dB, {imp.iq_phase_deg:.2f} degrees.")
        lines.append("FEC_FIXED compared: " + ("yes" if self.noise_free else "no"))
        lines.append("")

        lines.append("Lanes")
        lines.append(f"  {'lane':<5}{'role':<12}{'offset MHz':>11}{'TUNE':>10}{'LAP':>9}"
                     f"{'UAP':>6}{'WHITEN':>8}{'EDR':>5}{'ID':>4}{'THR':>5}{'XBAR':>6}")
        for number in sorted(self.lanes):
            lane = self.lanes[number]
            link = lane.link
            crossbar = number if lane.crossbar is None else lane.crossbar
            tune = pk.tuning_word(lane.offset_hz) | (crossbar << 24)
            lines.append(f"  {number:<5}{lane.role:<12}{lane.offset_hz / 1e6:>11.3f}"
                         f"{tune:>10x}{link.lap:>9x}{link.uap:>6x}{link.whiten_init:>8x}"
                         f"{int(link.edr):>5}{int(link.id_mode):>4}{link.threshold:>5}{crossbar:>6}")
        lines.append("")

        lines.append("Packets on air (times in us from ADC sample 0, sync end as ADC sample)")
        lines.append(f"  {'start':>9}{'end':>9}{'type':>7}{'bytes':>6}{'offset MHz':>11}"
                     f"{'dBFS':>7}{'CFO kHz':>9}{'sync end':>10}  receivers")
        for item in sorted(self.sends, key=lambda send: send.start_us):
            receivers = ",".join(str(lane) for lane in item.lanes) or "none"
            size = len(item.packet.payload_bytes())
            text = (f"  {item.start_us:>9.3f}{item.end_us:>9.3f}{item.packet.kind:>7}{size:>6}"
                    f"{item.offset_hz / 1e6:>11.3f}{item.level_dbfs:>7.1f}"
                    f"{item.carrier_offset_hz / 1e3:>9.1f}{item.sync_end_sample:>10}  {receivers}")
            if item.note:
                text += f"  ({item.note})"
            lines.append(text)
        lines.append("")

        lines.append("Expected packets per lane")
        for lane in sorted(expected):
            for item, words in expected[lane]:
                header = words[0][0]
                trailer, trailer_mask = words[-1]
                lines.append(f"  lane {lane}: {item.packet.kind:<6} header {header:08x} "
                             f"trailer {trailer:08x} mask {trailer_mask:08x} "
                             f"words {len(words)}")
        if not expected:
            lines.append("  none")
        lines.append("")

        lines.append("Configuration stream (lc_in)")
        lines.append("  " + " ".join(f"{word:08x}" for word in self.config[:8]))
        for start in range(8, len(self.config), 8):
            lines.append("  " + " ".join(f"{word:08x}" for word in self.config[start:start + 8]))
        lines.append("")
        for note in self.notes:
            lines.append(note)
            lines.append("")
        return "\n".join(lines).rstrip() + "\n"
