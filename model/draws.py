import argparse
import sys
import time
from multiprocessing import Pool

import numpy as np

import band
import bluetooth as bt
import channelizer as ch
import gen_cases
import lane

# Random draws of isolated packets through the bit-exact channelizer and lane,
# each channel's lane run on its own with every request granted. Packets go on
# every fourth channel, in four windows that take the channel sets in turn.
WINDOWS = 4
THRESHOLD_PER_LSB = 1040 / 10      # carrier threshold against converter amplitude
LENGTHS = {"DH1": range(20, 28), "POLL": [0], "NULL": [0], "2-DH1": range(40, 55), "3-DH1": range(68, 84, 3)}


def level(rng, amplitude):
    low, high = amplitude
    return low if low == high else float(np.exp(rng.uniform(np.log(low), np.log(high))))


def draw(options, seed):
    rng = np.random.default_rng(seed)
    kinds = options.kinds.split(",")
    packets = []
    errors = {}
    start = gen_cases.START
    for window in range(WINDOWS):
        channels = [int(c) for c in rng.permutation(range(window, bt.CHANNELS, 4))]
        end = start
        for channel in channels[:options.count // WINDOWS]:
            kind = str(rng.choice(kinds))
            lead = round(rng.uniform(*options.lead) * band.SYMBOL)
            rise = round(float(rng.choice(options.rise)) * band.SYMBOL) if any(options.rise) else 0
            first = start + rise + lead + int(rng.integers(0, 3 * band.SYMBOL))
            length = int(rng.choice(LENGTHS[kind])) if options.long else (
                int(rng.choice([2, 5, 8, 11, 14])) if kind == "3-DH1" else None)
            high = float(rng.choice([-1, 1]) * rng.uniform(options.least, options.offset)) if options.least else None
            packet = band.make_packet(rng, channel, kind, first, payload_bytes=length,
                                      guard_us=float(rng.uniform(*options.guard)),
                                      offset_hz=high if options.least else float(rng.uniform(-options.offset, options.offset)),
                                      lead=lead, index=float(rng.uniform(*options.index)), rise=rise,
                                      amplitude=level(rng, options.amplitude))
            errors[channel] = float(rng.uniform(-options.ppm, options.ppm)) * 1e-6
            packets.append(packet)
            end = max(end, packet.end)
        start = end + 10 * band.SYMBOL
    samples = start + 10 * band.SYMBOL

    signal = gen_cases.drifted_band(packets, samples, errors)
    signal += rng.normal(0, options.noise, samples) + 1j * rng.normal(0, options.noise, samples)
    i_samples, q_samples, _ = band.quantize(signal, 1.0)
    return packets, i_samples, q_samples


def channel_records(stream, channel, first_pair, config):
    """(pair, type, count, data) of every request of one channel's lane."""
    state, align = 0, 0
    records = []
    for pair in range(first_pair, len(stream) // 2):
        s0 = ch.pack_sample(stream[2 * pair - align])
        s1 = ch.pack_sample(stream[2 * pair + 1 - align])
        result = lane.symbol(state, s0, s1, align, config, channel, fresh=int(pair == first_pair))
        if result.request.valid:
            records.append((pair, result.request.type, result.request.count, result.request.data))
        state, granted_align = lane.grant(result.state, result.request, 1)
        align = result.align if granted_align is None else granted_align
    return records


def captures(records):
    out = []
    current = None
    for pair, kind, count, data in records:
        if kind == lane.TYPE_SYNC:
            current = [pair, data, []]
            out.append(current)
        elif current is not None:
            width = count if kind in (lane.TYPE_HEADER_END, lane.TYPE_END) else 32
            current[2].extend((data >> k) & 1 for k in range(width))
            if kind == lane.TYPE_END:
                current = None
    return out


def run_seed(options, seed):
    packets, i_samples, q_samples = draw(options, seed)
    symbols = ch.corner_turn(ch.frames_exact(i_samples, q_samples, options.taps))
    config = lane.Config(taps=options.taps)
    config.carrier_thr = options.threshold or round(THRESHOLD_PER_LSB * options.amplitude[0])
    config.max_sym = gen_cases.MAX_SYMBOLS
    rows = []
    for channel in sorted({p.channel for p in packets}):
        stream = symbols[:, channel].reshape(-1, 2)
        found = captures(channel_records(stream, channel, ch.first_valid_pair(options.taps), config))
        for packet in (p for p in packets if p.channel == channel):
            sync = sum(bit << k for k, bit in enumerate(packet.sync[32:]))
            wanted = packet.access[68:] + packet.header + packet.expected_payload()
            near = [c for c in found if c[1] == sync and abs(80 * c[0] - packet.start - 68 * band.SYMBOL) < 30 * band.SYMBOL]
            if any(c[2][:len(wanted)] == wanted for c in near):
                outcome = "exact"
            elif near:
                wrong = [k for k, (a, b) in enumerate(zip(near[0][2], wanted)) if a != b]
                outcome = f"wrong from bit {wrong[0] if wrong else len(near[0][2])}"
            else:
                outcome = "missing"
            rows.append((seed, channel, packet.kind, packet.offset_hz, packet.index, packet.lead,
                         packet.guard_us, outcome))
    return rows


def parser():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=ch.TAPS)
    parser.add_argument("--seeds", type=int, nargs=2, default=[1, 8])
    parser.add_argument("--count", type=int, default=80, help="packets per draw")
    parser.add_argument("--kinds", default="2-DH1,3-DH1")
    parser.add_argument("--offset", type=float, default=0.0, help="largest carrier offset, Hz")
    parser.add_argument("--least", type=float, default=0.0, help="smallest carrier offset, Hz, either sign")
    parser.add_argument("--index", type=float, nargs=2, default=[bt.GFSK_INDEX, bt.GFSK_INDEX])
    parser.add_argument("--ppm", type=float, default=0.0, help="largest symbol clock error")
    parser.add_argument("--lead", type=float, nargs=2, default=[0.5, 2.5], help="carrier lead, us")
    parser.add_argument("--guard", type=float, nargs=2, default=[bt.EDR_GUARD_MIN_US, bt.EDR_GUARD_MAX_US])
    parser.add_argument("--amplitude", type=float, nargs="+", default=[15.0],
                        help="converter LSB per packet, or a range drawn on a log scale")
    parser.add_argument("--threshold", type=int, default=0, help="cfg_carrier_thr, else in proportion to the amplitude")
    parser.add_argument("--rise", type=float, nargs="+", default=[0.0],
                        help="power rise ahead of the lead, us, one drawn per packet; 0 ramps inside the lead")
    parser.add_argument("--long", action="store_true", help="payloads near the longest of each kind")
    parser.add_argument("--noise", type=float, default=0.3, help="converter LSB rms")
    parser.add_argument("--jobs", type=int, default=4)
    return parser


def main():
    options = parser().parse_args()
    if len(options.amplitude) == 1:
        options.amplitude *= 2

    began = time.time()
    with Pool(options.jobs) as pool:
        draws = pool.starmap(run_seed, [(options, seed) for seed in range(options.seeds[0], options.seeds[1] + 1)])
    rows = [row for rows in draws for row in rows]
    for seed, channel, kind, offset, index, lead, guard, outcome in rows:
        if outcome != "exact":
            print(f"seed {seed} channel {channel} {kind}: offset {offset / 1e3:.1f} kHz, index {index:.3f},"
                  f" lead {lead / band.SYMBOL:.2f} us, guard {guard:.2f} us: {outcome}")
    missing = sum(row[-1] == "missing" for row in rows)
    wrong = sum(row[-1].startswith("wrong") for row in rows)
    print(f"TAPS {options.taps}: {len(rows)} packets in {len(draws)} draws, {missing} missing, {wrong} not exact"
          f" ({time.time() - began:.0f} s)")
    sys.exit(1 if missing or wrong else 0)


if __name__ == "__main__":
    main()
