import argparse
import filecmp
import shutil
import sys
import tempfile
import time
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import band
import bluetooth as bt
import btrx as top_model
import channelizer as ch

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

AMPLITUDE = 4.0                  # per-channel carrier amplitude, ADC LSB
START = 12 * band.SYMBOL         # no packet power before 12 us
WINDOW_GUARD = 3 * band.SYMBOL   # quiet time between windows of opposite parity
CARRIER_THRESHOLD = 416
LOSS_LENGTH = 2
MAX_SYMBOLS = 1023
LONG_MAX_SYMBOLS = 4095
DEAD_LINES = 2                   # adc.hex lines 0 and 1 are never taken
RAW_QUIET = 400                  # zero samples after a case, for raw pairs past its end

# REGISTER MAP
CTRL = 0x000
CH_EN = (0x010, 0x014, 0x018)
AGC_CFG = 0x020
CARRIER = 0x024
MAXLEN = 0x028
TIME_LO = 0x030
TIME_HI = 0x034


@dataclass
class Case:
    name: str
    samples: int
    packets: list = field(default_factory=list)
    apb: list = field(default_factory=list)
    raw_channel: int = None
    raw_runs: list = field(default_factory=list)    # (switch sample, raw channel), the first at 0
    agc_code: int = None
    i: np.ndarray = None
    q: np.ndarray = None
    notes: dict = field(default_factory=dict)


def ctrl(raw_channel=None):
    value = 1 | 2
    if raw_channel is not None:
        value |= 4 | (raw_channel << 8)
    return value


def base_config(raw_channel=None, max_symbols=MAX_SYMBOLS, threshold=CARRIER_THRESHOLD):
    writes = [(CH_EN[0], 0xFFFFFFFF), (CH_EN[1], 0xFFFFFFFF), (CH_EN[2], 0x00007FFF),
              (CARRIER, threshold | (LOSS_LENGTH << 16)), (MAXLEN, max_symbols)]
    return writes, ctrl(raw_channel)


# PACKET PLACEMENT

def duration(kind, length, guard_us=5.25):
    probe = band.Packet(0, kind, 0, 0, 0, 1, length, guard_us)
    probe.payload = [0] * len(band.payload_bits(np.random.default_rng(0), kind, length)) if length else []
    return probe.end - probe.first


def fitting_length(rng, kind, room):
    """Random payload length of a packet kind that fits room samples, or None."""
    if kind in ("POLL", "NULL"):
        return 0 if duration(kind, 0) <= room else None
    limit = {"DH1": bt.DH1_MAX_BYTES, "2-DH1": bt.EDR_DH1_MAX_BYTES[2], "3-DH1": bt.EDR_DH1_MAX_BYTES[3]}[kind]
    lengths = [n for n in range(1, limit + 1)
               if (kind != "3-DH1" or n % 3 == 2) and duration(kind, n) <= room]
    return int(rng.choice(lengths)) if lengths else None


def longest_length(kind, room):
    limit = {"DH1": bt.DH1_MAX_BYTES, "2-DH1": bt.EDR_DH1_MAX_BYTES[2], "3-DH1": bt.EDR_DH1_MAX_BYTES[3]}[kind]
    return max(n for n in range(1, limit + 1) if (kind != "3-DH1" or n % 3 == 2) and duration(kind, n) <= room)


def place(rng, channel, kind, window, longest=False):
    """Packet of a kind at a random start inside window (first, last sample)."""
    first, last = window
    room = last - first
    if kind is None:
        kind = str(rng.choice([k for k in band.KINDS if fitting_length(rng, k, room) is not None]))
    length = longest_length(kind, room) if longest else fitting_length(rng, kind, room)
    if length is None:
        raise ValueError(f"{kind} does not fit a window of {room} samples")
    span = duration(kind, length)
    start = first + band.LEAD + int(rng.integers(0, room - span + 1))
    guard_us = int(rng.integers(380, 421)) / band.SYMBOL
    packet = band.make_packet(rng, channel, kind, start, payload_bytes=length, guard_us=guard_us)
    if packet.first < first or packet.end > last:
        raise AssertionError("placement outside its window")
    return packet


# LONG PACKETS
# v5.4 Vol 2 Part B Section 6.5: five-slot ACL types and their payload limits
LONG_TYPES = {"DH5": 0b1111, "2-DH5": 0b1110, "3-DH5": 0b1111}
LONG_MAX_BYTES = {"DH5": 339, "2-DH5": 679, "3-DH5": 1021}


def long_packet(rng, channel, kind, start, length, guard_us=5.0, offset_hz=0.0):
    """Five-slot packet, with the two-byte payload header of multi-slot packets."""
    if not 1 <= length <= LONG_MAX_BYTES[kind]:
        raise ValueError(f"{kind} length {length} out of range")
    lap = int(rng.integers(0, 1 << 24))
    uap = int(rng.integers(0, 256))
    lt_addr = int(rng.integers(1, 8))
    packet = band.Packet(channel, kind, start, lap, uap, lt_addr, length, guard_us, offset_hz,
                         float(rng.uniform(0, 2 * np.pi)))
    flow, arqn, seqn = (int(b) for b in rng.integers(0, 2, 3))
    packet.access = bt.access_code(lap)
    packet.header = bt.packet_header(lt_addr, LONG_TYPES[kind], flow, arqn, seqn, uap)
    head = bt.int_bits(2, 2) + [1] + bt.int_bits(length, 10) + [0, 0, 0]
    packet.payload = head + [int(b) for b in rng.integers(0, 2, 8 * length + bt.CRC_BITS)]
    if packet.edr and len(packet.payload) % packet.rate:
        raise ValueError(f"{kind} payload must fill whole symbols")
    return packet


def drifted_band(packets, samples, errors):
    """Like band.band, with each packet's waveform resampled for its symbol clock error.

    The waveform runs at 80 samples per symbol, and the error stretches it
    from its first sample, so the drift grows along the packet. Linear
    interpolation is exact enough at 80 samples per symbol.
    """
    out = np.zeros(samples, dtype=complex)
    n = np.arange(samples)
    for packet in packets:
        wave = band.waveform(packet)
        scale = 1.0 + errors.get(packet.channel, 0.0)
        positions = np.arange(int((wave.size - 1) / scale) + 1) * scale
        index = np.arange(wave.size)
        wave = np.interp(positions, index, wave.real) + 1j * np.interp(positions, index, wave.imag)
        lo, hi = max(0, packet.first), min(samples, packet.first + wave.size)
        shift = np.exp(2j * np.pi * (packet.channel - 39) * 1e6 * n[lo:hi] / band.SAMPLE_RATE)
        out[lo:hi] += wave[lo - packet.first:hi - packet.first] * shift
    return out


def windows(count, length, start=START):
    return [(start + w * length, start + (w + 1) * length - WINDOW_GUARD) for w in range(count)]


# CASES

def build_workload(rng):
    # adjacent channels never transmit at once; even and odd channels take turns
    length = 197 * band.SYMBOL
    spans = windows(4, length)
    packets = []
    for number, span in enumerate(spans):
        for channel in range(number % 2, bt.CHANNELS, 2):
            kind = str(rng.choice(band.KINDS))
            packets.append(place(rng, channel, kind, span))
    return Case("workload", 64000, packets)


def build_packets(rng):
    # every header ends inside one symbol period; odd channels carry POLL or NULL so
    # that no two neighbours are on air after the headers
    base = START + 34 * band.SYMBOL
    phase = round((39 - group_delay()) % 40)
    payload_kinds = ("DH1", "2-DH1", "3-DH1")
    packets = []
    edr_count = 0
    for channel in range(bt.CHANNELS):
        if channel % 2:
            kind = ("POLL", "NULL")[(channel // 2) % 2]
        else:
            kind = payload_kinds[(channel // 2) % 3]
        guard = None
        if kind.startswith(("2-", "3-")):
            guard = (4.75, 5.25)[edr_count % 2]
            edr_count += 1
        # starts within 10 samples of the channel sample grid and within 60 samples of each other
        start = base + phase + 40 * int(rng.integers(0, 2)) + int(rng.integers(-10, 11))
        length = {"POLL": None, "NULL": None, "DH1": int(rng.integers(4, 11)),
                  "2-DH1": int(rng.integers(6, 15)), "3-DH1": int(rng.choice([8, 11, 14]))}[kind]
        packets.append(band.make_packet(rng, channel, kind, start, payload_bytes=length, guard_us=guard,
                                        offset_hz=float(rng.uniform(-10e3, 10e3))))
    samples = max(p.end for p in packets) + 20 * band.SYMBOL
    return Case("packets", samples, packets)


def build_raw(rng):
    raw_channel = 40
    length = 215 * band.SYMBOL
    packets = []
    for number, span in enumerate(windows(2, length)):
        for channel in range(number % 2, bt.CHANNELS, 2):
            kind = ("2-DH1", "3-DH1")[int(rng.integers(0, 2))]
            packets.append(place(rng, channel, kind, span))
    samples = START + 2 * length + 20 * band.SYMBOL
    return Case("raw", samples, packets, raw_channel=raw_channel)


def build_timewrap(rng):
    # the 16-bit timestamp wraps about 160 us after the time base is loaded, between the windows
    spans = [(START, START + 140 * band.SYMBOL), (START + 170 * band.SYMBOL, START + 340 * band.SYMBOL)]
    packets = []
    for number, span in enumerate(spans):
        for channel in range(number % 2, bt.CHANNELS, 2):
            packets.append(place(rng, channel, None, span))
    case = Case("timewrap", spans[1][1] + 5 * band.SYMBOL, packets)
    case.notes["time_preset"] = (0x0005 << 32) | (0x12340000 - 160)
    return case


STALL_WRAP_US = 258


def build_stall(rng):
    # The time base wraps 258 us after the load, while the bench's stall has
    # the buffer full, so the time record must wait for room.
    length = 392 * band.SYMBOL
    packets = []
    for number, span in enumerate(windows(2, length)):
        for channel in range(number % 2, bt.CHANNELS, 2):
            kind = ("2-DH1", "3-DH1")[channel // 2 % 2]
            packets.append(place(rng, channel, kind, span, longest=True))
    case = Case("stall", START + 2 * length + 20 * band.SYMBOL, packets)
    case.notes["time_preset"] = (0x7A53 << 32) | (0xC6E9 << 16) | (0x10000 - STALL_WRAP_US)
    return case


BURST_ROUNDS = 14
BURST_ROUND = 140                # symbols from one round's first preamble to the next
BURST_SWITCHES = (84, 113)       # symbols after the preamble: between the sync, header and header-end bursts
BURST_LEAD_SWITCH = 40           # and ahead of the next round's sync burst
BURST_SPLIT = 40                 # first slot of each burst


def build_burst(rng):
    # Every round puts POLL or NULL on all 79 channels, those below the split
    # one symbol later, so that the sync, header and header-end requests of a
    # round each fill 79 slots in a row from the split on. Both lanes then ask
    # in every record slot, and the refused requests take the slots of the
    # next symbol. The raw channel moves between the bursts, so that over the
    # case the raw pair meets a burst at every record slot alignment (raw
    # channels 2k - 1 and 2k share one).
    period = BURST_ROUND * band.SYMBOL
    phase = round((39 - group_delay()) % 40)
    channels = [0] + list(range(1, ch.BINS, 2)) + [40]
    order = [int(c) for c in rng.permutation(channels)]
    packets = []
    switches = [0]
    for number in range(BURST_ROUNDS):
        base = START + band.LEAD + number * period + phase
        for channel in range(bt.CHANNELS):
            kind = ("POLL", "NULL")[(channel + number) % 2]
            start = base + band.SYMBOL * (channel < BURST_SPLIT) + int(rng.integers(-5, 6))
            packets.append(band.make_packet(rng, channel, kind, start, offset_hz=float(rng.uniform(-10e3, 10e3))))
        switches += [base + symbol * band.SYMBOL for symbol in BURST_SWITCHES]
        if number + 1 < BURST_ROUNDS:
            switches.append(base + period + BURST_LEAD_SWITCH * band.SYMBOL)
    if len(switches) != len(order):
        raise AssertionError(f"{len(switches)} raw runs for {len(order)} raw channels")
    case = Case("burst", START + band.LEAD + BURST_ROUNDS * period + 4 * band.SYMBOL, packets,
                raw_channel=order[0])
    case.raw_runs = list(zip(switches, order))
    return case


# Channel, kind, symbol clock error and start against the channel sample grid.
# With ideal clocks the lane model gets these EDR payloads exact at starts of
# about 0 to 11 and 28 to 39 samples (modulo 40). A slow clock moves the
# phase up by 8.6 samples over the packet and a fast one down, so each
# drifted EDR packet starts 3 to 5 samples inside that range and leaves it.
# Each has a copy with ideal clocks on another channel. The fast DH5
# packet's drift makes the GFSK timing loop change stream half way through
# its payload.
DRIFT_PACKETS = [(6, "DH5", -40e-6, 22), (10, "DH5", 40e-6, 22),
                 (20, "2-DH5", 0.0, 7), (24, "2-DH5", -40e-6, 7),
                 (30, "2-DH5", 0.0, 31), (34, "2-DH5", 40e-6, 31),
                 (46, "3-DH5", 0.0, 7), (50, "3-DH5", -40e-6, 7),
                 (60, "3-DH5", 0.0, 31), (64, "3-DH5", 40e-6, 31)]
DRIFT_BYTES = {"DH5": 317, "2-DH5": 635, "3-DH5": 953}      # about 2.7 ms on air


def build_drift(rng):
    # One long packet per channel, its symbol clock 40 ppm slow or fast against
    # the sample clock, so that the symbols drift by 0.11 symbol over the packet.
    base = START + band.LEAD + round((39 - group_delay()) % 40)
    packets = []
    errors = {}
    for channel, kind, error, shift in DRIFT_PACKETS:
        packet = long_packet(rng, channel, kind, base + shift, DRIFT_BYTES[kind])
        packets.append(packet)
        errors[channel] = error
    case = Case("drift", max(p.end for p in packets) + 20 * band.SYMBOL, packets)
    case.notes["max_symbols"] = LONG_MAX_SYMBOLS
    case.notes["signal"] = drifted_band(packets, case.samples, errors) * AMPLITUDE
    return case


# EDR packets of about 1 ms, 40 ppm fast or slow, with the guard at either
# limit and the start stepped through one pair of channel samples, so that
# the packets acquire at every alignment and the fast ones at 4.75 us come
# to the alignment limit. The drift case keeps the 2.9 ms of drift. Even
# channels only, so no two neighbours are on air.
ALIGN_PHASES = 8
ALIGN_KINDS = ("2-DH5", "3-DH5")
ALIGN_BYTES = {"2-DH5": 215, "3-DH5": 323}


def build_align(rng):
    base = START + band.LEAD + round((39 - group_delay()) % 40)
    packets = []
    errors = {}
    channel = 0
    for error in (40e-6, -40e-6):
        for guard in (4.75, 5.25):
            for phase in range(ALIGN_PHASES):
                kind = ALIGN_KINDS[channel // 2 % 2]
                packet = long_packet(rng, channel, kind, base + phase * 80 // ALIGN_PHASES, ALIGN_BYTES[kind],
                                     guard_us=guard)
                packets.append(packet)
                errors[channel] = error
                channel += 2
    case = Case("align", max(p.end for p in packets) + 20 * band.SYMBOL, packets)
    case.notes["max_symbols"] = LONG_MAX_SYMBOLS
    case.notes["signal"] = drifted_band(packets, case.samples, errors) * AMPLITUDE
    return case


# One channel twenty times stronger than the rest, which a prototype of the
# old gain saturated in the FFT. The weak packets keep three channels away.
STRONG_CHANNEL = 40
STRONG_AMPLITUDE = 18.0


def build_strong(rng):
    length = 392 * band.SYMBOL
    span = windows(1, length)[0]
    packets = []
    for channel in range(0, bt.CHANNELS, 4):
        kind = "3-DH1" if channel == STRONG_CHANNEL else str(rng.choice(band.KINDS))
        packet = place(rng, channel, kind, span, longest=channel == STRONG_CHANNEL)
        if channel == STRONG_CHANNEL:
            packet.amplitude = STRONG_AMPLITUDE
        packets.append(packet)
    return Case("strong", START + length + 20 * band.SYMBOL, packets)


# A reset in the middle of a fast EDR packet that has reached alignment 2,
# then packets on air from the first channel samples after the release, at
# starts stepped through one pair. run.hex line 4 gives the adc.hex line at
# which the bench asserts rst_n; the lines from there on are the stimulus
# after the release, counted as a fresh start.
REALIGN_CHANNEL = 20
REALIGN_AFTER = 9 * band.SYMBOL


def _alignment_trace(case, channel):
    import btrx as top_model_run
    writes, control = base_config(None, case.notes.get("max_symbols", MAX_SYMBOLS))
    model = top_model_run.Btrx(top_model_run.Registers(writes + [(CTRL, control)]))
    model.run(case.i, case.q)
    return [(cycle, align) for cycle, slot, align in model.alignments if slot == channel]


def build_realign(rng):
    base = START + band.LEAD + round((39 - group_delay()) % 40)
    choice = None
    for phase in range(0, 80, 10):
        probe_rng = np.random.default_rng(int(rng.integers(0, 1 << 30)))
        packet = make_packet_drifted(probe_rng, REALIGN_CHANNEL, base + phase)
        first = Case("realign", packet.end + 20 * band.SYMBOL, [packet])
        signal = drifted_band([packet], first.samples, {REALIGN_CHANNEL: 40e-6}) * AMPLITUDE
        first.i, first.q, _ = band.quantize(signal, 1.0)
        trace = _alignment_trace(first, REALIGN_CHANNEL)
        payload = packet.reference_start + 20 * band.SYMBOL
        late = [cycle for cycle, align in trace if align == 2 and cycle > payload]
        if late:
            choice = (first, packet, late[len(late) // 2])
            break
    if choice is None:
        raise AssertionError("no start phase brings the realign packet to alignment 2")
    first, packet, reset_sample = choice
    after = []
    for number, channel in enumerate(range(30, 30 + 2 * ALIGN_PHASES, 2)):
        start = REALIGN_AFTER + number * 80 // ALIGN_PHASES
        after.append(band.make_packet(rng, channel, "2-DH1" if number % 2 else "3-DH1", start,
                                      payload_bytes=None if number % 2 else 14, guard_us=(4.75, 5.25)[number % 2]))
    after.append(band.make_packet(rng, REALIGN_CHANNEL, "3-DH1", REALIGN_AFTER + 40, payload_bytes=20))
    second_samples = max(p.end for p in after) + 20 * band.SYMBOL
    second = band.band(after, second_samples) * AMPLITUDE
    i2, q2, _ = band.quantize(second, 1.0)
    case = Case("realign", reset_sample + second_samples, after)
    case.notes["segments"] = (first.i[:reset_sample], first.q[:reset_sample], i2, q2)
    case.notes["reset_line"] = reset_sample + DEAD_LINES
    case.notes["before"] = packet
    return case


def make_packet_drifted(rng, channel, start):
    return band.make_packet(rng, channel, "3-DH1", start, payload_bytes=83, guard_us=4.75, offset_hz=0.0)


def build_agc(rng):
    window = 10
    samples = 6 * (1 << window)
    n = np.arange(samples)
    tones = np.zeros(samples, dtype=complex)
    for channel in range(bt.CHANNELS):
        tones += np.exp(1j * (2 * np.pi * (channel - 39) * n / 80 + rng.uniform(0, 2 * np.pi)))
    case = Case("agc", samples)
    case.notes["agc_window"] = window
    # 79 x 4.6^2 sits in the middle of the code-42 interval (1536 to 1791)
    case.notes["signal"] = tones * 4.6
    return case


# EDR and BR packets whose symbol clock runs 2,500 ppm fast, far outside the
# 20 ppm that Bluetooth allows, so that each comes to the alignment limit in
# its payload and loses a symbol. Each has a copy with an ideal clock on
# another channel, and short packets keep other channels busy.
SLIP_ERROR = 2500e-6
SLIP_PACKETS = [(10, "DH5", 60, 50), (14, "2-DH5", 120, 54), (18, "3-DH5", 170, 58)]
SLIP_SHORT = (30, 34, 66, 70)


def build_slip(rng):
    base = START + band.LEAD + round((39 - group_delay()) % 40)
    packets = []
    errors = {}
    for number, (channel, kind, length, copy) in enumerate(SLIP_PACKETS):
        for target in (channel, copy):
            packets.append(long_packet(rng, target, kind, base + 13 * number, length))
        errors[channel] = SLIP_ERROR
    samples = max(p.end for p in packets) + 20 * band.SYMBOL
    span = (START, samples - 20 * band.SYMBOL)
    for channel in SLIP_SHORT:
        packets.append(place(rng, channel, None, span))
    case = Case("slip", samples, packets)
    case.notes["signal"] = drifted_band(packets, samples, errors) * AMPLITUDE

    # the model must lose a symbol in every fast packet and nowhere else
    case.i, case.q, _ = band.quantize(case.notes["signal"], 1.0)
    writes, control = base_config()
    model = top_model.Btrx(top_model.Registers(writes + [(CTRL, control)]))
    beats, _ = model.run(case.i, case.q)
    marked = {beat >> 57 for beat in beats if beat >> 53 & 1}
    if marked != set(errors) or any(beat >> 54 & 7 == 7 for beat in beats):
        raise AssertionError(f"slip: gap flags on channels {sorted(marked)}, expected {sorted(errors)}")
    return case


# A 3-DH5 packet on the raw channel, its symbol clock 1,000 ppm slow, so that
# the model's alignment for the channel both rises and falls while the packet
# is on air. At 40 ppm a lane whose EDR centre is extrapolated past the pair
# holds one alignment through the payload.
RAWDRIFT_CHANNEL = 40
RAWDRIFT_ERROR = -1000e-6


def build_rawdrift(rng):
    base = START + band.LEAD + round((39 - group_delay()) % 40)
    packet = long_packet(rng, RAWDRIFT_CHANNEL, "3-DH5", base, 110)
    case = Case("rawdrift", packet.end + 20 * band.SYMBOL, [packet], raw_channel=RAWDRIFT_CHANNEL)
    case.notes["signal"] = drifted_band([packet], case.samples, {RAWDRIFT_CHANNEL: RAWDRIFT_ERROR}) * AMPLITUDE

    # the alignment must rise and fall while the packet is on air
    case.i, case.q, _ = band.quantize(case.notes["signal"], 1.0)
    trace = [align for cycle, align in _alignment_trace(case, RAWDRIFT_CHANNEL) if packet.start < cycle < packet.end]
    steps = {after - before for before, after in zip(trace, trace[1:])}
    if not {-1, 1} <= steps:
        raise AssertionError(f"rawdrift: alignment steps {sorted(steps)} on the raw channel during the packet")
    return case


# ISOLATED PACKETS
# One packet on every channel, in four windows of every fourth channel with
# the set moved on by one channel a window, so that no neighbour is ever on
# air. The packets are stronger than in the other cases and carry noise, and
# the carrier threshold keeps its ratio to the channel sample magnitude.
ISOLATED_AMPLITUDE = 10.0
ISOLATED_NOISE = 0.3             # LSB rms on I and on Q
ISOLATED_WINDOWS = 4
ISOLATED_SPREAD = 8              # start spread within a window, symbols


def isolated_channels():
    return [channel for window in range(ISOLATED_WINDOWS) for channel in range(window, bt.CHANNELS, ISOLATED_WINDOWS)]


def spread(rng, low, high, count):
    """count values from low to high, both ends included, in random order."""
    return [float(value) for value in rng.permutation(np.linspace(low, high, count))]


def isolated_case(rng, name, packets, errors=None, count=ISOLATED_WINDOWS):
    """Windows one after another, each as long as its longest packet and the start spread.

    Each window begins on a whole symbol, so a packet keeps its start modulo
    one symbol from the builder.
    """
    windows = {}
    for packet in packets:
        windows.setdefault(packet.channel % count, []).append(packet)
    first = START
    for window in range(count):
        members = windows[window]
        lead = band.SYMBOL * -(-max(packet.lead + packet.rise for packet in members) // band.SYMBOL)
        for packet in members:
            packet.start += first + lead
        first = band.SYMBOL * -(-(max(packet.end for packet in members) + WINDOW_GUARD) // band.SYMBOL)
    case = Case(name, first + 20 * band.SYMBOL, packets)
    signal = drifted_band(packets, case.samples, errors) if errors else band.band(packets, case.samples)
    noise = rng.normal(0.0, ISOLATED_NOISE, (2, case.samples))
    case.notes["signal"] = signal * ISOLATED_AMPLITUDE + noise[0] + 1j * noise[1]
    case.notes["threshold"] = round(CARRIER_THRESHOLD * ISOLATED_AMPLITUDE / AMPLITUDE)
    return case


def isolated_length(rng, kind, largest):
    if kind in ("POLL", "NULL"):
        return None
    if kind == "3-DH1":
        return int(rng.choice([n for n in range(2, largest + 1, 3)]))
    return int(rng.integers(4, largest + 1))


def build_clean(rng):
    # 2-DH1 and 3-DH1 with ideal carrier and clock. The starts take 79 of the
    # 80 values modulo one symbol, which meets every phase of the channel
    # sample grid, and the guards step through 4.75 to 5.25 us; both are
    # shuffled against the channels.
    channels = isolated_channels()
    phases = [int(value) for value in rng.permutation(len(channels))]
    guards = spread(rng, bt.EDR_GUARD_MIN_US, bt.EDR_GUARD_MAX_US, bt.CHANNELS)
    packets = []
    for number, channel in enumerate(channels):
        kind = ("2-DH1", "3-DH1")[number % 2]
        start = band.SYMBOL * int(rng.integers(0, ISOLATED_SPREAD)) + phases[number]
        guard = round(guards[number] * band.SYMBOL) / band.SYMBOL
        packets.append(band.make_packet(rng, channel, kind, start, payload_bytes=isolated_length(rng, kind, 14),
                                        guard_us=guard, offset_hz=0.0))
    return isolated_case(rng, "clean", packets)


# Carrier offset, modulation index, symbol clock error and carrier lead each
# step from one limit to the other within every packet kind, shuffled, so
# that every kind meets both ends of each range with either sign.
OFFSET_KINDS = ("DH1", "POLL", "2-DH1", "NULL", "3-DH1", "DH1", "2-DH1", "3-DH1")
LEAD_RANGE = (band.SYMBOL // 2, 5 * band.SYMBOL // 2)


def build_offset(rng):
    channels = isolated_channels()
    kinds = [OFFSET_KINDS[number % len(OFFSET_KINDS)] for number in range(len(channels))]
    groups = {}
    for number, kind in enumerate(kinds):
        groups.setdefault(kind.replace("NULL", "POLL"), []).append(number)
    offsets, indices, errors, leads = {}, {}, {}, {}
    for members in groups.values():
        count = len(members)
        ranges = ((offsets, -bt.CARRIER_TOLERANCE_HZ, bt.CARRIER_TOLERANCE_HZ),
                  (indices, bt.GFSK_INDEX_MIN, bt.GFSK_INDEX_MAX),
                  (errors, -bt.SYMBOL_CLOCK_TOLERANCE, bt.SYMBOL_CLOCK_TOLERANCE),
                  (leads, *LEAD_RANGE))
        for table, low, high in ranges:
            table.update(zip(members, spread(rng, low, high, count)))
    packets = []
    clock = {}
    for number, (channel, kind) in enumerate(zip(channels, kinds)):
        start = int(rng.integers(0, ISOLATED_SPREAD * band.SYMBOL))
        guard = int(rng.integers(380, 421)) / band.SYMBOL if kind.startswith(("2-", "3-")) else None
        packets.append(band.make_packet(rng, channel, kind, start, payload_bytes=isolated_length(rng, kind, 12),
                                        guard_us=guard, offset_hz=offsets[number], lead=round(leads[number]),
                                        index=indices[number]))
        clock[channel] = errors[number]
    return isolated_case(rng, "offset", packets, clock)


# Packets that switch on fast: the power rises linearly over 0.5 us (2 us for
# every third packet) ahead of the carrier lead, at 8 to 30 LSB, and one packet
# alone at 90 LSB, with the carrier threshold at its reset value. Ten windows
# of every tenth channel keep the converter below full scale.
ONSET_KINDS = ("DH1", "POLL", "2-DH1", "NULL", "3-DH1", "2-DH1")
ONSET_WINDOWS = 10
ONSET_PER_WINDOW = 4
ONSET_THRESHOLD = 256
ONSET_LOUD = 90.0


def build_onset(rng):
    channels = []
    for window in range(ONSET_WINDOWS):
        members = [int(c) for c in rng.permutation(range(window, bt.CHANNELS, ONSET_WINDOWS))]
        channels += members[:1 if window == ONSET_WINDOWS - 1 else ONSET_PER_WINDOW]
    count = len(channels)
    offsets = spread(rng, -bt.CARRIER_TOLERANCE_HZ, bt.CARRIER_TOLERANCE_HZ, count)
    indices = spread(rng, bt.GFSK_INDEX_MIN, bt.GFSK_INDEX_MAX, count)
    errors = spread(rng, -bt.SYMBOL_CLOCK_TOLERANCE, bt.SYMBOL_CLOCK_TOLERANCE, count)
    leads = spread(rng, band.SYMBOL / 2, 3 * band.SYMBOL, count)
    levels = [float(v) for v in np.exp(spread(rng, np.log(8.0), np.log(30.0), count))]
    packets = []
    clock = {}
    for number, channel in enumerate(channels):
        kind = ONSET_KINDS[number % len(ONSET_KINDS)]
        level = ONSET_LOUD if channel % ONSET_WINDOWS == ONSET_WINDOWS - 1 else levels[number]
        offset = 0.0 if number % 5 == 0 else offsets[number]
        rise = 2 * band.SYMBOL if number % 3 == 2 else band.SYMBOL // 2
        start = int(rng.integers(0, ISOLATED_SPREAD * band.SYMBOL))
        guard = int(rng.integers(380, 421)) / band.SYMBOL if kind.startswith(("2-", "3-")) else None
        packets.append(band.make_packet(rng, channel, kind, start, payload_bytes=isolated_length(rng, kind, 12),
                                        guard_us=guard, offset_hz=offset, lead=round(leads[number]),
                                        index=indices[number], rise=rise, amplitude=level / ISOLATED_AMPLITUDE))
        clock[channel] = errors[number]
    case = isolated_case(rng, "onset", packets, clock, ONSET_WINDOWS)
    case.notes["threshold"] = ONSET_THRESHOLD
    return case


def draw_windows(name, arguments, picks):
    """Windows of model/draws.py's draws, one after another: (draw, window) in picks."""
    import draws

    options = draws.parser().parse_args(arguments)
    if len(options.amplitude) == 1:
        options.amplitude *= 2
    members, i_parts, q_parts = [], [], []
    length = 0
    for number, window in picks:
        packets, i_samples, q_samples = draws.draw(options, number)
        chosen = [p for p in packets if p.channel % draws.WINDOWS == window]
        first = band.SYMBOL * ((min(p.first for p in chosen) - START) // band.SYMBOL)
        end = max(p.end for p in chosen) + 20 * band.SYMBOL
        for packet in chosen:
            packet.start += length - first
        members += chosen
        i_parts.append(i_samples[first:end])
        q_parts.append(q_samples[first:end])
        length += end - first
    case = Case(name, length, members)
    case.i, case.q = np.concatenate(i_parts), np.concatenate(q_parts)
    case.notes["threshold"] = options.threshold or round(draws.THRESHOLD_PER_LSB * options.amplitude[0])
    return case


# One window of model/draws.py's clean draw 110: 2 and 3 Mb/s packets on every
# fourth channel with ideal carrier and clock, among them the 2-DH1 on channel
# 73 whose second payload code the lane read one code off at TAPS 5 before its
# decision took the linear interpolation's bias out.
def build_edrcode(rng):
    return draw_windows("edrcode", [], [(110, 1)])


# Packets alone on their channels, one a window, whose acquisition meets the
# lane's hazards: a sample of the filling channel filter half a turn from
# the carrier, a vote that stands while the timing loop moves the lane, and
# moves of the lane in the sync word. Power rises over 0.5 us ahead of the
# lead, with the reset carrier threshold. Each window holds its packet's
# noise from a seed of its own, so the packet meets the lane exactly as
# alone. Columns: channel, kind, LAP, offset in Hz, amplitude in converter
# LSB, lead in us, first preamble sample in the window, carrier phase in
# 1/256 turn, noise seed.
ACQUIRE_PACKETS = [
    (67, "POLL", 0xDA7455, 0.0, 30.0, 1.0, 2476, 94, 0),
    (18, "POLL", 0xC69356, -7.9e3, 19.7, 2.0, 2399, 101, 20),
    (55, "DH1", 0x000001, 3.5e3, 23.8, 1.9, 2432, 174, 4),
    (78, "DH1", 0xF1E54A, 11.6e3, 15.4, 2.0, 2439, 66, 0),
    (20, "2-DH1", 0x000003, 15.4e3, 18.7, 2.0, 2438, 88, 6),
    (78, "DH1", 0xE8478F, -7.2e3, 15.4, 2.6, 2869, 244, 0),
    (11, "DH1", 0x06B97C, -18.0e3, 15.4, 2.1, 2844, 0, 0),
]
ACQUIRE_BYTES = {"DH1": 10, "2-DH1": 20}


def build_acquire(rng):
    packets, windows = [], []
    first = START
    for channel, kind, lap, offset, level, lead, start, turn, seed in ACQUIRE_PACKETS:
        packet = band.make_packet(rng, channel, kind, first + start, payload_bytes=ACQUIRE_BYTES.get(kind),
                                  guard_us=5.0, offset_hz=offset, amplitude=level / ISOLATED_AMPLITUDE,
                                  lead=round(lead * band.SYMBOL), rise=band.SYMBOL // 2)
        packet.lap = lap
        packet.access = bt.access_code(lap)
        packet.phase = 2 * np.pi * turn / 256
        packets.append(packet)
        span = packet.end - first + 20 * band.SYMBOL
        noise = np.random.default_rng(seed).normal(0.0, ISOLATED_NOISE, (2, span))
        windows.append((first, noise[0] + 1j * noise[1]))
        first += band.SYMBOL * -(-span // band.SYMBOL)
    case = Case("acquire", first + 20 * band.SYMBOL, packets)
    signal = band.band(packets, case.samples) * ISOLATED_AMPLITUDE
    for start, noise in windows:
        signal[start:start + noise.size] += noise
    case.notes["signal"] = signal
    case.notes["threshold"] = ONSET_THRESHOLD
    return case


# Weak packets, 4 to 5 LSB with 2 to 2.5 LSB of noise on I and Q, one a
# window, whose acquisition meets a pair read one sample later or a vote
# cast while the timing loop moves the lane.
# Each packet and its noise come from seeds of their own, so the packet
# meets the lane as alone. Columns: channel, kind, LAP, payload bytes,
# guard in us, offset in Hz, amplitude in converter LSB, lead and rise in
# samples, index, carrier phase in radians, clock error, first preamble
# sample modulo one symbol, noise in LSB, seed.
WEAK_PACKETS = [
    (45, "POLL", 0xACDB3B, 0, 5.1536, 39120.8, 4.2089, 86, 40, 0.30179, 0.92200, -10.6842e-6, 0, 2.5, 10),
    (72, "POLL", 0x00B0E7, 0, 4.9559, -45371.2, 4.0353, 143, 40, 0.29881, 4.47746, 10.4165e-6, 62, 2.5, 30),
    (72, "POLL", 0x00B0E7, 0, 4.9559, -45371.2, 4.0353, 143, 40, 0.29881, 4.47746, 10.4165e-6, 62, 2.5, 56),
]
WEAK_THRESHOLD = 416


def build_weak(rng):
    packets, parts = [], []
    first = START
    for (channel, kind, lap, length, guard, offset, level, lead, rise, index, phase, error, grid, noise,
         seed) in WEAK_PACKETS:
        start = first + 12 * band.SYMBOL + grid + lead + rise
        packet = band.make_packet(np.random.default_rng(1000 + seed), channel, kind, start,
                                  payload_bytes=length or None, guard_us=guard, offset_hz=offset, amplitude=level,
                                  lead=lead, index=index, rise=rise)
        packet.lap = lap
        packet.access = bt.access_code(lap)
        packet.phase = phase
        span = packet.end - first + 20 * band.SYMBOL
        wave = drifted_band([packet], first + span, {channel: error})[first:]
        hiss = np.random.default_rng(seed).normal(0.0, noise, (2, span))
        parts.append(wave + hiss[0] + 1j * hiss[1])
        packets.append(packet)
        first += band.SYMBOL * -(-span // band.SYMBOL)
    case = Case("weak", first + 20 * band.SYMBOL, packets)
    signal = np.zeros(case.samples, dtype=complex)
    at = START
    for part in parts:
        signal[at:at + part.size] = part
        at += band.SYMBOL * -(-part.size // band.SYMBOL)
    case.notes["signal"] = signal
    case.notes["threshold"] = WEAK_THRESHOLD
    return case


# One window of model/draws.py's draw 104 of EDR packets at large carrier
# offsets: the 2-DH1 on channel 52 (-73.9 kHz, 13.1 LSB) and the 3-DH1 on
# channel 28 (-64.0 kHz, 36.5 LSB), which together clip 29 converter parts
# while both are on air. The lane
# read channel 52's payload code 135 as 0 instead of 7 at TAPS 4 before its
# decision bias took the offset's term out; alone on air it reads it right.
def build_edroffset(rng):
    return draw_windows("edroffset", ["--count", "8", "--amplitude", "10", "100", "--offset", "75e3", "--least", "60e3",
                                      "--ppm", "20", "--long"], [(104, 0)])


# Packets alone on their channels, one a window, each led by a weak turn-on
# transient of the transmitter: a quarter of the carrier's amplitude at 0.3
# turn from its phase, then a silence of 1 us before the power rises over
# 0.5 us. The lane sees weak samples away from the carrier's phase ahead of
# it, as from a filling channel filter, and an offset estimate over them
# must give way to the ones over the carrier. Each window holds its packet's
# noise from a seed of its own. Columns: channel, LAP, offset in Hz,
# amplitude in converter LSB, index, clock error, lead in us, carrier phase
# in 1/256 turn, first preamble sample modulo one symbol, transient length
# in us, seed.
TRANSIENT_PACKETS = [
    (69, 0xE2F9D9, 23.0e3, 15.4, 0.32, 0.0, 0.4, 0, 0, 2.0, 7),
    (44, 0xA1BD4F, 26.7e3, 15.4, 0.35, 1e-6, 1.0, 0, 0, 1.0, 7),
    (44, 0xA1BD4F, 26.7e3, 15.4, 0.35, 1e-6, 1.0, 0, 40, 1.0, 7),
]
TRANSIENT_LEVEL = 0.25
TRANSIENT_TURN = 0.3
TRANSIENT_GAP = 1.0
TRANSIENT_THRESHOLD = 256


def build_transient(rng):
    packets, parts = [], []
    for (channel, lap, offset, level, index, error, lead, turn, grid, length, seed) in TRANSIENT_PACKETS:
        first = START + 20 * band.SYMBOL
        start = first + round((length + TRANSIENT_GAP + lead) * band.SYMBOL) + band.SYMBOL // 2 + grid
        packet = band.make_packet(np.random.default_rng(seed), channel, "POLL", start, offset_hz=offset,
                                  amplitude=level, lead=round(lead * band.SYMBOL), index=index,
                                  rise=band.SYMBOL // 2)
        packet.lap = lap
        packet.access = bt.access_code(lap)
        packet.phase = 2 * np.pi * turn / 256
        span = band.SYMBOL * -(-(packet.end + 30 * band.SYMBOL) // band.SYMBOL)
        wave = drifted_band([packet], span, {channel: error})
        lit = np.arange(packet.first - round((length + TRANSIENT_GAP) * band.SYMBOL),
                        packet.first - round(TRANSIENT_GAP * band.SYMBOL))
        tone = (channel - 39) * 1e6 + offset
        wave[lit] += TRANSIENT_LEVEL * level * np.exp(
            1j * (2 * np.pi * tone * lit / band.SAMPLE_RATE + packet.phase + 2 * np.pi * TRANSIENT_TURN))
        hiss = np.random.default_rng(seed + 1).normal(0.0, ISOLATED_NOISE, (2, span))
        parts.append(wave + hiss[0] + 1j * hiss[1])
        packets.append(packet)
    offset = 0
    for packet, part in zip(packets, parts):
        packet.start += offset
        offset += part.size
    case = Case("transient", offset, packets)
    case.notes["signal"] = np.concatenate(parts)
    case.notes["threshold"] = TRANSIENT_THRESHOLD
    return case


BUILDERS = {
    "workload": (build_workload, 101),
    "packets": (build_packets, 1130),
    "raw": (build_raw, 303),
    "timewrap": (build_timewrap, 404),
    "stall": (build_stall, 505),
    "agc": (build_agc, 606),
    "burst": (build_burst, 707),
    "drift": (build_drift, 808),
    "align": (build_align, 909),
    "strong": (build_strong, 1010),
    "realign": (build_realign, 1111),
    "slip": (build_slip, 1212),
    "rawdrift": (build_rawdrift, 1313),
    "clean": (build_clean, 1535),
    "offset": (build_offset, 1515),
    "onset": (build_onset, 1602),
    "edrcode": (build_edrcode, 0),
    "acquire": (build_acquire, 3301),
    "transient": (build_transient, 0),
    "edroffset": (build_edroffset, 0),
    "weak": (build_weak, 0),
}


def group_delay():
    h = ch.prototype(ch.TAPS).astype(float)
    return float((np.arange(h.size) * h).sum() / h.sum())


# AGC

def agc_codes(i, q, window):
    power = i.astype(np.int64) ** 2 + q.astype(np.int64) ** 2
    count = power.size >> window
    means = power[:count << window].reshape(count, 1 << window).sum(axis=1) >> window
    codes = []
    for mean in means.tolist():
        if mean == 0:
            codes.append(0)
            continue
        lead = mean.bit_length() - 1
        below = (mean << 2 >> lead) & 3
        codes.append(min(63, 4 * lead + below))
    return codes


# ASSEMBLY

def build(name):
    builder, seed = BUILDERS[name]
    rng = np.random.default_rng(seed)
    case = builder(rng)
    signal = case.notes.pop("signal", None)
    segments = case.notes.pop("segments", None)
    if segments is not None:
        case.i = np.concatenate([segments[0], segments[2]])
        case.q = np.concatenate([segments[1], segments[3]])
        clipped = int(np.sum(np.abs(case.i) > 126) + np.sum(np.abs(case.q) > 126))
    elif case.i is not None:
        clipped = int(np.sum(np.abs(case.i) > 126) + np.sum(np.abs(case.q) > 126))
    else:
        if signal is None:
            signal = band.band(case.packets, case.samples) * AMPLITUDE
        case.i, case.q, clipped = band.quantize(signal, 1.0)
    case.notes["clipped"] = clipped

    writes, control = base_config(case.raw_channel, case.notes.get("max_symbols", MAX_SYMBOLS),
                                  case.notes.get("threshold", CARRIER_THRESHOLD))
    if name == "agc":
        writes.append((AGC_CFG, case.notes["agc_window"]))
        codes = agc_codes(case.i, case.q, case.notes["agc_window"])
        if len(set(codes)) != 1:
            raise AssertionError(f"AGC code not steady over the windows: {codes}")
        case.agc_code = codes[0]
    if "time_preset" in case.notes:
        preset = case.notes["time_preset"]
        writes += [(TIME_LO, preset & 0xFFFFFFFF), (TIME_HI, preset >> 32 & 0xFFFF)]
        control |= 1 << 16
    case.apb = writes + [(CTRL, control)]
    case.packets.sort(key=lambda p: (p.start, p.channel))
    return case


def words(bits):
    out = []
    for index in range(0, len(bits), 32):
        chunk = bits[index:index + 32]
        out.append(sum(bit << k for k, bit in enumerate(chunk)))
    return out


def expect_words(packet):
    payload = packet.expected_payload()
    head = (packet.channel << 24) | ((packet.rate - 1) << 20) | (len(payload) & 0xFFFF)
    trailer_header = packet.access[68:] + packet.header
    return [head, words(packet.sync[32:])[0]] + words(trailer_header) + words(payload)


def raw_words(case):
    if not case.raw_runs:
        symbols, _ = ch.channelize(case.i, case.q)
        return [ch.pack_sample(sample) for pair in symbols[:, case.raw_channel] for sample in pair]

    # Each run gives its switch sample, its channel and pair count, then the
    # pairs of that channel whose slot falls from one pair before the switch
    # to one and a half pairs after the next, which covers the time the
    # bench's CTRL write takes to land. The bench ends raw mode when the
    # converter data ends, and the zeros it drives after that are channelized
    # with the rest.
    quiet = np.zeros(RAW_QUIET, dtype=np.int64)
    symbols, first = ch.channelize(np.concatenate([case.i, quiet]), np.concatenate([case.q, quiet]))
    out = []
    ends = [switch for switch, _ in case.raw_runs[1:]] + [case.samples]
    for (switch, channel), end in zip(case.raw_runs, ends):
        cycles = 80 * (first + np.arange(symbols.shape[0])) + 200 + top_model.SLOT_LATENCY + channel
        pairs = symbols[(cycles >= switch - 80) & (cycles <= end + 120), channel]
        out += [switch, (channel << 24) | len(pairs)]
        out += [ch.pack_sample(sample) for pair in pairs for sample in pair]
    return out


def write_hex(path, values, digits):
    path.write_text("".join(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values))


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    adc = [0] * DEAD_LINES + [(int(i) & 0xFF) | ((int(q) & 0xFF) << 8) for i, q in zip(case.i, case.q)]
    write_hex(folder / "adc.hex", adc, 4)
    run = [len(adc), 0xFFFFFFFF if case.raw_channel is None else case.raw_channel, len(case.packets),
           0xFFFFFFFF if case.agc_code is None else case.agc_code]
    if "reset_line" in case.notes:
        run.append(case.notes["reset_line"])
    write_hex(folder / "run.hex", run, 8)
    apb = [value for pair in case.apb for value in pair] + [0xFFFFFFFF]
    write_hex(folder / "apb.hex", apb, 8)
    write_hex(folder / "expect.hex", [w for packet in case.packets for w in expect_words(packet)], 8)
    if case.raw_channel is not None:
        write_hex(folder / "raw.hex", raw_words(case), 8)


def generate(target, names):
    for name in names:
        case = build(name)
        write_case(case, target / name)
        print(f"{name}: {case.samples} samples, {len(case.packets)} packets, "
              f"peak {max(np.abs(case.i).max(), np.abs(case.q).max())}, clipped {case.notes['clipped']}"
              + (f", AGC code {case.agc_code}" if case.agc_code is not None else ""))


def compare(reference, fresh):
    differences = []
    for name in BUILDERS:
        left, right = reference / name, fresh / name
        files = sorted({p.name for p in left.glob("*")} | {p.name for p in right.glob("*")})
        if not files:
            differences.append(f"{name}: missing")
        for file in files:
            if not (left / file).exists() or not (right / file).exists() \
                    or not filecmp.cmp(left / file, right / file, shallow=False):
                differences.append(f"{name}/{file} differs")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--only", nargs="*", default=list(BUILDERS))
    args = parser.parse_args()
    began = time.time()
    if args.check:
        scratch = Path(tempfile.mkdtemp(prefix="btrx-cases-"))
        try:
            generate(scratch, BUILDERS)
            differences = compare(CASES, scratch)
        finally:
            shutil.rmtree(scratch)
        for line in differences:
            print(line)
        print(f"{len(BUILDERS) - len({d.split('/')[0].split(':')[0] for d in differences})} passed, "
              f"{len({d.split('/')[0].split(':')[0] for d in differences})} failed ({time.time() - began:.1f} s)")
        sys.exit(1 if differences else 0)
    generate(CASES, args.only)
    print(f"written in {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
