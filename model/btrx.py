import argparse
import importlib.util
import sys
from pathlib import Path

import capture as capture_model
import channelizer as ch

HERE = Path(__file__).resolve().parent
SLOT_LATENCY = 9        # model cycles from a pair's last FFT bin to its first symbol slot
REQUEST_DELAY = 19      # model cycles from a symbol to its lane's request phase
GRANT_DELAY = 2
RAW_SLOT = 79           # the idle slot, which carries the raw pair
TIME_LEAD = 8           # model cycles that the time base has counted at cycle 0
TYPE_BR, TYPE_EDR, TYPE_SYNC, TYPE_HEADER_END, TYPE_END = range(5)

# REGISTER MAP
CTRL = 0x000
CH_EN = (0x010, 0x014, 0x018)
CARRIER = 0x024
MAXLEN = 0x028
EDR = 0x02C
TIME_LO = 0x030
TIME_HI = 0x034


def lane_model():
    """The lane's own model when it is present, else None."""
    if not (HERE / "lane.py").exists():
        return None
    spec = importlib.util.spec_from_file_location("lane", HERE / "lane.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class CornerTurn:
    """Six frames in three pair areas at address 80 p + k, p the pair counter modulo 3.

    The slot of pair j reads channel samples 2j - a and 2j + 1 - a with the
    channel's alignment a, so one sample comes from an even frame and one
    from an odd frame. Pair j + 1 is written into the third area while pair
    j is read.
    """

    def __init__(self):
        self.areas = [[None, None] for _ in range(3)]
        self.align = [0] * ch.BINS

    def write(self, pair, even, odd):
        self.areas[pair % 3] = [even, odd]

    def read(self, pair, slot):
        a = self.align[slot]
        k = ch.SLOT_BINS[slot]
        picks = {0: ((pair, 0), (pair, 1)), 1: ((pair - 1, 1), (pair, 0)), 2: ((pair - 1, 0), (pair - 1, 1))}[a]
        out = []
        for number, parity in picks:
            frame = self.areas[number % 3][parity]
            out.append(ch.pack_sample(frame[k]) if frame is not None else 0)
        return out[0], out[1], a


def symbol_schedule(frames, first_pair):
    """(cycle, pair index, slot) of every symbol slot from the first valid pair, one slot per cycle.

    Pair j is read in the 80 cycles after the last bin of frame 2j + 1 leaves
    the FFT, which is 40 cycles after that frame's branches start, so slot r
    of pair j falls at cycle 80 j + 200 + SLOT_LATENCY + r from sample 0.
    """
    for pair in range(first_pair, frames.shape[0] // 2):
        base = 80 * pair + 200 + SLOT_LATENCY
        for slot in range(ch.BINS):
            yield base + slot, pair, slot


class Registers:
    """The configuration that apb.hex leaves behind."""

    def __init__(self, writes=()):
        self.values = {}
        for address, data in writes:
            self.values[address] = data

    def get(self, address, default=0):
        return self.values.get(address, default)

    def raw_channel(self):
        ctrl = self.get(CTRL)
        return (ctrl >> 8) & 0x7F if ctrl & 4 else None

    def time_preset(self):
        if not self.get(CTRL) >> 16 & 1:
            return None
        return (self.get(TIME_HI) & 0xFFFF) << 32 | self.get(TIME_LO)

    def lane_config(self, lanes):
        config = lanes.Config()
        ctrl = self.get(CTRL, 1 | 2)
        config.enable = ctrl & 1
        config.edr_en = ctrl >> 1 & 1
        if CH_EN[0] in self.values:
            config.ch_en = self.get(CH_EN[0]) | self.get(CH_EN[1]) << 32 | (self.get(CH_EN[2]) & 0x7FFF) << 64
        if CARRIER in self.values:
            config.carrier_thr = self.get(CARRIER) & 0xFFFF
            config.loss_len = self.get(CARRIER) >> 16 & 3
        if MAXLEN in self.values:
            config.max_sym = self.get(MAXLEN) & 0xFFF
        if EDR in self.values:
            config.edr_thr = self.get(EDR) & 0xF
        return config


class Btrx:
    """Samples to capture beats: channelizer, lanes (when modelled) and capture, cycle by cycle."""

    def __init__(self, registers):
        self.registers = registers
        self.lanes = lane_model()

    def run(self, i_samples, q_samples, cap_ready=lambda cycle: 1, taps=ch.TAPS):
        frames = ch.frames_exact(i_samples, q_samples, taps)
        first_pair = ch.first_valid_pair(taps)
        config = self.registers.lane_config(self.lanes) if self.lanes else None
        if config is not None:
            config.taps = taps
        raw_channel = self.registers.raw_channel()
        capture = capture_model.Capture()
        timebase = capture_model.TimeBase()
        timebase.prescale = TIME_LEAD
        preset = self.registers.time_preset()
        if preset is not None:
            timebase.clock(load=1, preset=preset)

        turn = CornerTurn()
        self.turn = turn
        self.alignments = []    # (cycle, slot, alignment used) of every lane symbol
        states = [0] * ch.CHANNELS
        pending = {}            # request phase cycle -> (lane, channel, result)
        waiting = {}            # grant cycle -> (lane, channel, result)
        beats = []
        schedule = symbol_schedule(frames, first_pair)
        upcoming = next(schedule, None)
        written = first_pair - 2
        for cycle in range(len(i_samples) + 400):
            inputs = capture_model.CaptureInputs(cap_ready=cap_ready(cycle))
            inputs.us_time = timebase.us_time
            inputs.us_wrap = timebase.us_wrap

            if upcoming is not None and upcoming[0] == cycle:
                _, pair, slot = upcoming
                while written < pair:
                    written += 1
                    if written >= 0:
                        turn.write(written, frames[2 * written], frames[2 * written + 1])
                s0, s1, align = turn.read(pair, slot)
                inputs.sym_s0 = s0
                inputs.sym_s1 = s1
                # the idle slot reads the raw channel's own pair at alignment 0
                if slot == RAW_SLOT and raw_channel is not None and raw_channel <= RAW_SLOT:
                    k = ch.SLOT_BINS[raw_channel]
                    inputs.raw_valid = 1
                    inputs.raw_channel = raw_channel
                    inputs.sym_s0 = ch.pack_sample(frames[2 * pair][k])
                    inputs.sym_s1 = ch.pack_sample(frames[2 * pair + 1][k])
                result = None
                if self.lanes is not None and slot < ch.CHANNELS:
                    result = self.lanes.symbol(states[slot], s0, s1, align, config, slot,
                                               fresh=int(pair == first_pair))
                    self.alignments.append((cycle, slot, align))
                pending[cycle + REQUEST_DELAY] = (slot % 2, slot, result)
                upcoming = next(schedule, None)

            # every lane pulses its request phase, with or without a request
            entry = pending.pop(cycle, None)
            if entry is not None:
                lane, slot, result = entry
                setattr(inputs, f"rq{lane}_phase", 1)
                if result is not None:
                    request = result.request
                    if request.valid:
                        for name in ("valid", "retry", "channel", "type", "count", "data"):
                            setattr(inputs, f"rq{lane}_{name}", getattr(request, name))
                    setattr(inputs, f"rq{lane}_lost", request.lost)
                    setattr(inputs, f"rq{lane}_channel", request.channel)
                waiting[cycle + GRANT_DELAY] = entry

            out = capture.cycle(inputs)
            entry = waiting.pop(cycle, None)
            if entry is not None:
                lane, slot, result = entry
                if result is not None:
                    state, align = self.lanes.grant(result.state, result.request, getattr(out, f"grant{lane}"))
                    states[slot] = state
                    turn.align[slot] = result.align if align is None else align
            if out.cap_valid and inputs.cap_ready:
                beats.append(out.cap_data)
            timebase.clock()
        return beats, capture


# RECORDS AND PACKETS

def unpack(beat):
    return (beat >> 57) & 0x7F, (beat >> 54) & 7, (beat >> 48) & 0x1F, beat & 0xFFFFFFFF


def record_bits(rtype, count, data):
    width = 32 if rtype in (TYPE_BR, TYPE_EDR, TYPE_SYNC) else count
    return [(data >> k) & 1 for k in range(width)]


def captures(records, gaps=None):
    """Per channel: list of [sync data, bits after the sync record up to the end of capture, gap seen]."""
    out = {}
    current = {}
    gaps = gaps or [0] * len(records)
    for (channel, rtype, count, data), gap in zip(records, gaps):
        if channel >= ch.CHANNELS or rtype > TYPE_END:
            continue
        if rtype == TYPE_SYNC:
            current[channel] = [data, [], gap]
            out.setdefault(channel, []).append(current[channel])
        elif channel in current:
            current[channel][1].extend(record_bits(rtype, count, data))
            current[channel][2] |= gap
            if rtype == TYPE_END:
                del current[channel]
    return out


def expected_packets(words):
    """Blocks of expect.hex: (channel, kind, sync data, header bits + payload bits)."""
    packets = []
    position = 0
    while position < len(words):
        head = words[position]
        channel, kind, length = head >> 24, head >> 20 & 0xF, head & 0xFFFF
        sync = words[position + 1]
        bits = [(words[position + 2] >> k) & 1 for k in range(32)]
        bits += [(words[position + 3] >> k) & 1 for k in range(26)]
        payload_words = (length + 31) // 32
        for index in range(payload_words):
            bits += [(words[position + 4 + index] >> k) & 1 for k in range(32)]
        packets.append((channel, kind, sync, bits[:58 + length]))
        position += 4 + payload_words
    return packets


def exact(packet, found):
    channel, _, sync, wanted = packet
    return any(data == sync and bits[:len(wanted)] == wanted for data, bits, _ in found.get(channel, []))


def flagged(packet, found):
    """The packet's capture is broken but carries a gap flag."""
    channel, _, sync, wanted = packet
    return not exact(packet, found) and any(data == sync and gap for data, _, gap in found.get(channel, []))


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def signed8(value):
    return value - 256 if value & 0x80 else value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="a case folder under tests/cases")
    args = parser.parse_args()
    folder = Path(args.case)
    run = read_hex(folder / "run.hex")
    adc = read_hex(folder / "adc.hex")
    # a reset case gives the stimulus after the release from its reset line on
    adc = adc[run[4]:] if len(run) > 4 else adc
    adc = adc[2:]
    apb = read_hex(folder / "apb.hex")
    writes = [(apb[k], apb[k + 1]) for k in range(0, len(apb) - 1, 2) if apb[k] != 0xFFFFFFFF]
    model = Btrx(Registers(writes))
    beats, _ = model.run([signed8(w & 0xFF) for w in adc], [signed8(w >> 8 & 0xFF) for w in adc])
    records = [unpack(beat) for beat in beats]
    failures = 0

    raw_channel = model.registers.raw_channel()
    runs = read_hex(folder / "raw.hex")[:2] if raw_channel is not None else []
    if raw_channel is not None and runs and runs[0] == 0 and runs[1] >> 24 == raw_channel:
        print("raw records: raw.hex holds runs of a moving raw channel, which the model does not write")
    elif raw_channel is not None:
        raw = [data for _, rtype, _, data in records if rtype == capture_model.TYPE_RAW]
        expected = read_hex(folder / "raw.hex")
        mismatches = sum(a != b for a, b in zip(raw, expected))
        compared = min(len(raw), len(expected))
        print(f"raw records against raw.hex: {compared} compared, {mismatches} differ")
        failures += compared < 200 or mismatches > 0

    if model.lanes is None:
        print("lane model not present: no packet records")
        failures += 1
    else:
        packets = expected_packets(read_hex(folder / "expect.hex"))
        found = captures(records, [(beat >> 53) & 1 for beat in beats])
        good = sum(exact(packet, found) for packet in packets)
        marked = sum(flagged(packet, found) for packet in packets)
        print(f"{len(beats)} records, {good} of {len(packets)} packets exact, {marked} broken with a gap flag")
        failures += good + marked != len(packets)
        stats = model.lanes.STATS
        if stats.worst:
            worst = max(stats.worst.values()) * 45 / 256
            fraction = max(stats.worst, key=stats.worst.get)
            print(f"EDR payload: {stats.symbols} symbols, worst phase error {worst:.1f} deg at fraction {fraction}/16")
            # payload symbols only, on channels that carry one EDR rate
            kinds = {}
            lengths = {}
            for channel, kind, _, bits in packets:
                kinds.setdefault(channel, set()).add(kind)
                lengths[channel] = max(lengths.get(channel, 0), (len(bits) - 58) // 3)
            for kind, name in ((2, "8DPSK"), (1, "pi/4-DQPSK")):
                errors = [value for channel, table in stats.channels.items() if kinds.get(channel) == {kind}
                          for index, value in table.items() if index < 74 + lengths[channel]]
                if errors:
                    print(f"  {name} payload symbols: worst {max(errors) * 45 / 256:.1f} deg")
        print(f"alignment: {stats.lowered} lowered, {stats.raised} raised, {stats.skipped} slots without a symbol, "
              f"{stats.lost} symbols lost, {stats.steps} acquisition steps")
    print(f"{int(not failures)} passed, {int(bool(failures))} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
