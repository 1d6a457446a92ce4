from dataclasses import dataclass, field

import numpy as np

import bluetooth as bt

SAMPLE_RATE = 80e6
SYMBOL = 80                          # samples per 1 us symbol
RAMP = 2 * SYMBOL                    # raised-cosine power ramp
LEAD = 3 * SYMBOL                    # carrier ahead of the preamble
TAIL = 2 * SYMBOL                    # carrier after the last symbol
SRRC_SPAN = 6                        # pulse truncated to +-6 symbols
KINDS = ("POLL", "NULL", "DH1", "2-DH1", "3-DH1")
KIND_CODE = {"POLL": 0, "NULL": 0, "DH1": 0, "2-DH1": 1, "3-DH1": 2}
TYPE_CODE = {"POLL": bt.TYPE_POLL, "NULL": bt.TYPE_NULL, "DH1": bt.TYPE_DH1,
             "2-DH1": bt.TYPE_2DH1, "3-DH1": bt.TYPE_3DH1}


@dataclass
class Packet:
    channel: int
    kind: str
    start: int                       # sample of the first preamble bit
    lap: int
    uap: int
    lt_addr: int
    payload_bytes: int = 0
    guard_us: float = 5.0
    offset_hz: float = 0.0
    phase: float = 0.0
    amplitude: float = 1.0
    access: list = field(default_factory=list)
    header: list = field(default_factory=list)
    payload: list = field(default_factory=list)     # payload bits in air order
    lead: int = LEAD                 # samples of carrier ahead of the preamble
    index: float = bt.GFSK_INDEX
    rise: int = 0                    # samples of power rise ahead of the lead, 0 for a ramp inside it

    @property
    def edr(self):
        return self.kind.startswith(("2-", "3-"))

    @property
    def rate(self):
        return int(self.kind[0]) if self.edr else 1

    @property
    def sync(self):
        return self.access[4:68]

    @property
    def header_end(self):
        """Sample at which the last header symbol ends."""
        return self.start + (bt.ACCESS_CODE_BITS + bt.HEADER_BITS) * SYMBOL

    @property
    def reference_start(self):
        return self.header_end + round(self.guard_us * SYMBOL)

    @property
    def steps(self):
        """EDR phase changes after the reference symbol, in multiples of pi/4."""
        return (bt.EDR_SYNC_PHASES + bt.edr_phase_steps(self.payload, self.rate)
                + bt.edr_trailer_steps(self.rate))

    @property
    def payload_codes(self):
        return [bt.phase_code(step) for step in bt.edr_phase_steps(self.payload, self.rate)]

    @property
    def end(self):
        """Last sample that carries the packet's power."""
        if self.edr:
            last_peak = self.reference_start + SYMBOL // 2 + SYMBOL * len(self.steps)
            return last_peak + 3 * SYMBOL + TAIL
        return self.header_end + SYMBOL * len(self.payload) + TAIL

    @property
    def first(self):
        return self.start - self.lead - self.rise

    def expected_payload(self):
        """Payload as captured: GFSK bits, or EDR phase codes with code bit 0 first."""
        if not self.edr:
            return list(self.payload)
        return [(code >> k) & 1 for code in self.payload_codes for k in range(3)]


def make_packet(rng, channel, kind, start, payload_bytes=None, guard_us=None,
                offset_hz=None, amplitude=1.0, lead=LEAD, index=bt.GFSK_INDEX, rise=0):
    lap = int(rng.integers(0, 1 << 24))
    uap = int(rng.integers(0, 256))
    lt_addr = int(rng.integers(1, 8))
    if payload_bytes is None:
        payload_bytes = 0 if kind in ("POLL", "NULL") else int(rng.integers(1, 11))
    if guard_us is None:
        guard_us = float(rng.choice([4.75, 5.0, 5.25]))
    if offset_hz is None:
        offset_hz = float(rng.uniform(-30e3, 30e3))
    packet = Packet(channel, kind, start, lap, uap, lt_addr, payload_bytes, guard_us,
                    offset_hz, float(rng.uniform(0, 2 * np.pi)), amplitude, lead=lead, index=index,
                    rise=rise)

    flow, arqn, seqn = (int(b) for b in rng.integers(0, 2, 3))
    packet.access = bt.access_code(lap)
    packet.header = bt.packet_header(lt_addr, TYPE_CODE[kind], flow, arqn, seqn, uap)
    packet.payload = payload_bits(rng, kind, payload_bytes)
    return packet


def payload_bits(rng, kind, length):
    """Payload header, random body and random CRC bits."""
    if kind in ("POLL", "NULL"):
        return []
    llid = bt.int_bits(2, 2)
    flow = [1]
    if kind == "DH1":
        if not 1 <= length <= bt.DH1_MAX_BYTES:
            raise ValueError("DH1 length out of range")
        head = llid + flow + bt.int_bits(length, 5)
    else:
        rate = int(kind[0])
        if not 1 <= length <= bt.EDR_DH1_MAX_BYTES[rate]:
            raise ValueError(f"{kind} length out of range")
        head = llid + flow + bt.int_bits(length, 10) + [0, 0, 0]
    body = [int(b) for b in rng.integers(0, 2, 8 * length + bt.CRC_BITS)]
    bits = head + body
    if kind.startswith("3-") and len(bits) % 3:
        raise ValueError("3-DH1 payload must fill whole 8DPSK symbols (length = 2 mod 3)")
    return bits


# WAVEFORMS

def gaussian_taps():
    sigma = np.sqrt(np.log(2)) / (2 * np.pi * bt.GFSK_BT) * SYMBOL
    n = np.arange(-3 * SYMBOL, 3 * SYMBOL + 1)
    taps = np.exp(-0.5 * (n / sigma) ** 2)
    return taps / taps.sum()


def srrc_taps(rolloff=bt.EDR_ROLLOFF):
    t = np.arange(-SRRC_SPAN * SYMBOL, SRRC_SPAN * SYMBOL + 1) / SYMBOL
    pulse = np.empty_like(t)
    for index, x in enumerate(t):
        if abs(x) < 1e-12:
            pulse[index] = 1 - rolloff + 4 * rolloff / np.pi
        elif abs(abs(4 * rolloff * x) - 1) < 1e-9:
            pulse[index] = rolloff / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * rolloff))
                                                   + (1 - 2 / np.pi) * np.cos(np.pi / (4 * rolloff)))
        else:
            pulse[index] = (np.sin(np.pi * x * (1 - rolloff)) + 4 * rolloff * x * np.cos(np.pi * x * (1 + rolloff))) \
                / (np.pi * x * (1 - (4 * rolloff * x) ** 2))
    return pulse / pulse.sum() * SYMBOL


GAUSS = gaussian_taps()
SRRC = srrc_taps()


def ramp(length):
    return 0.5 - 0.5 * np.cos(np.pi * np.arange(length) / length)


def gfsk_phase(bits, pad_before, pad_after, index=bt.GFSK_INDEX):
    """Phase (rad) of a GFSK burst at 80 MSps with zero-frequency padding."""
    nrz = np.concatenate([np.zeros(pad_before), np.repeat(2 * np.asarray(bits, float) - 1, SYMBOL),
                          np.zeros(pad_after)])
    frequency = np.convolve(nrz, GAUSS, mode="same") * (index / 2) * bt.SYMBOL_RATE
    return 2 * np.pi * np.cumsum(frequency) / SAMPLE_RATE


def waveform(packet):
    """Complex baseband of one packet, amplitude 1, from sample packet.first."""
    total = packet.end - packet.first
    gfsk_bits = packet.access + packet.header + ([] if packet.edr else packet.payload)
    before = packet.lead + packet.rise
    after = total - before - SYMBOL * len(gfsk_bits)
    phase = gfsk_phase(gfsk_bits, before, after, packet.index)
    signal = np.exp(1j * phase)

    if packet.edr:
        # DPSK symbols with the reference phase held as a steady carrier through
        # the guard, so that the switch from GFSK is seamless
        switch = packet.header_end + 2 * SYMBOL - packet.first
        theta = phase[switch]
        steps = np.asarray(packet.steps)
        angles = theta + np.pi / 4 * np.concatenate([[0], np.cumsum(steps)])
        lead = 2 * SRRC_SPAN
        symbols = np.concatenate([np.full(lead, angles[0]), angles, np.full(3, angles[-1])])
        impulses = np.zeros(total + 2 * SRRC.size, dtype=complex)
        first_peak = packet.reference_start + SYMBOL // 2 - packet.first - lead * SYMBOL
        origin = SRRC.size
        for k, angle in enumerate(symbols):
            position = origin + first_peak + k * SYMBOL
            if 0 <= position < impulses.size:
                impulses[position] = np.exp(1j * angle)
        dpsk = np.convolve(impulses, SRRC, mode="same")[origin:origin + total]
        signal[switch:] = dpsk[switch:]

    # a lead shorter than the ramp takes the whole lead to ramp up; a packet
    # with a rise of its own ramps its power linearly ahead of the lead
    envelope = np.ones(total)
    if packet.rise:
        envelope[:packet.rise] = np.sqrt((np.arange(packet.rise) + 0.5) / packet.rise)
    else:
        rise = min(RAMP, packet.lead)
        envelope[:rise] = ramp(rise)
    envelope[total - RAMP:] = ramp(RAMP)[::-1]
    t = np.arange(total) / SAMPLE_RATE
    carrier = np.exp(1j * (2 * np.pi * packet.offset_hz * t + packet.phase))
    return packet.amplitude * envelope * signal * carrier


def band(packets, samples):
    """Sum of all packets at their channel frequencies, complex float, unit amplitude each."""
    out = np.zeros(samples, dtype=complex)
    n = np.arange(samples)
    for packet in packets:
        wave = waveform(packet)
        first = packet.first
        lo, hi = max(0, first), min(samples, first + wave.size)
        if lo >= hi:
            continue
        shift = np.exp(2j * np.pi * (packet.channel - 39) * 1e6 * n[lo:hi] / SAMPLE_RATE)
        out[lo:hi] += wave[lo - first:hi - first] * shift
    return out


def quantize(signal, scale):
    """8-bit two's complement I and Q (int arrays) and the number of clipped parts."""
    re = np.round(signal.real * scale)
    im = np.round(signal.imag * scale)
    clipped = int(np.sum(np.abs(re) > 127) + np.sum(np.abs(im) > 127))
    re = np.clip(re, -128, 127).astype(np.int64)
    im = np.clip(im, -128, 127).astype(np.int64)
    return re, im, clipped
