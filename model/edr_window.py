import argparse
from multiprocessing import Pool

import numpy as np

import channelizer as ch
import draws
import gen_cases
import lane

# For every EDR packet of a random draw that is not captured exactly, this
# tool gives the centre that the lane takes at the switch to EDR and the
# window of centres at which every payload code would be exact with the EDR
# timing loop held. A start outside the window is the switch's error; a
# wrong code inside it comes from the settled loop.
SWEEP = range(-256, 257, 16)
SETTLED = range(30, 50)
BIAS_FROM = 20                  # first payload symbol of the bias fit, the loop settled
CODE_SINE = (0, 3, 4, 3, 0, -3, -4, -3)         # sine of each code, in quarters
CODE_COSINE = (4, 3, 0, -3, -4, -3, 0, 3)


def centre(field, mode, align):
    """Centre in 1/256 sample against the channel's sample grid."""
    return lane.time_value(field, mode) - 256 * align


def run_lane(stream, channel, first_pair, config, want, shift=None):
    """Switch centres, payload centres and wrong codes; with shift, the loop held after the switch."""
    state, align = 0, 0
    switch, payload, wrong, residuals = None, [], [], []
    for pair in range(first_pair, len(stream) // 2):
        s0 = ch.pack_sample(stream[2 * pair - align])
        s1 = ch.pack_sample(stream[2 * pair + 1 - align])
        before = lane.unpack(state)
        mode = before["mode"]
        held = shift is not None and mode == lane.MODE_EDR
        limit = lane.STEP_LIMIT
        lane.STEP_LIMIT = 0 if held else limit
        try:
            result = lane.symbol(state, s0, s1, align, config, channel, fresh=int(pair == first_pair))
        finally:
            lane.STEP_LIMIT = limit
        after = lane.unpack(result.state)
        state = result.state

        # the switch, moved by the sweep's shift
        if mode == lane.MODE_GUARD and after["mode"] == lane.MODE_EDR:
            moved = lane.time_value(after["time"], lane.MODE_EDR)
            if shift is not None:
                moved += shift
                after["time"] = lane.time_field(moved, lane.MODE_EDR)
                state = lane.pack(after)
            switch = (centre(before["time"], mode, align), moved - 256 * result.align)

        # payload codes, as the lane decides them
        index = before.get("syms", 0) + 1
        if mode == lane.MODE_EDR and index > lane.SYNC_LAST and not before["skip"]:
            symbol = index - lane.SYNC_LAST - 1
            if symbol >= len(want):
                break
            time = lane.time_value(before["time"], mode)
            fraction = lane.edr_fraction(time)
            phase = lane.cordic(lane.interpolate(s0, s1, fraction))[0]
            change = lane.phase_change(phase, before["centre"], before["freq"])
            code = lane.dpsk_decide(config.taps, fraction, change, before["sign"], before["freq"])
            payload.append(time - 256 * align)
            residual = lane.signed(change - (want[symbol] << 8), 11)
            residuals.append((symbol, fraction, residual, before["freq"]))
            if code != want[symbol]:
                wrong.append((symbol, code, want[symbol], residual))
        elif switch is not None and mode not in (lane.MODE_GUARD, lane.MODE_EDR):
            break

        state, granted = lane.grant(state, result.request, 1)
        align = result.align if granted is None else granted
    return switch, payload, wrong, residuals


def windows(counts):
    """Ranges of swept centres with no wrong code."""
    spans, start, last = [], None, None
    for value, count in sorted(counts.items()):
        if count == 0 and start is None:
            start = value
        if count == 0:
            last = value
        if count and start is not None:
            spans.append((start, last))
            start = None
    if start is not None:
        spans.append((start, last))
    return spans


def held_counts(stream, channel, first, config, want):
    counts = {}
    for shift in SWEEP:
        moved, _, held_wrong, _ = run_lane(stream, channel, first, config, want, shift)
        counts[moved[1]] = len(held_wrong)
    return counts


def channel_streams(options, seed):
    packets, i_samples, q_samples = draws.draw(options, seed)
    symbols = ch.corner_turn(ch.frames_exact(i_samples, q_samples, options.taps))
    config = lane.Config(taps=options.taps)
    config.carrier_thr = round(draws.THRESHOLD_PER_LSB * options.amplitude[0])
    config.max_sym = gen_cases.MAX_SYMBOLS
    return packets, symbols, config, ch.first_valid_pair(options.taps)


def settled_offsets(options, seed):
    """(fraction, settled centre less the middle of the widest held window) of each long 3-DH1."""
    packets, symbols, config, first = channel_streams(options, seed)
    rows = []
    for packet in packets:
        want = packet.payload_codes
        if packet.kind != "3-DH1" or len(want) < 32:
            continue
        stream = symbols[:, packet.channel].reshape(-1, 2)
        switch, payload, _, _ = run_lane(stream, packet.channel, first, config, want)
        spans = windows(held_counts(stream, packet.channel, first, config, want))
        if switch is None or len(payload) < 32 or not spans:
            continue
        low, high = max(spans, key=lambda span: span[1] - span[0])
        settled = sum(payload[20:32]) / 12
        rows.append((int(settled) % 256 // 16, settled - (low + high) / 2))
    return rows


def bias_rows(options, seed):
    """(fraction, residual, sine of the change in quarters, sign of the last change) of settled payload symbols."""
    packets, symbols, config, first = channel_streams(options, seed)

    # fitted on the lane without a bias of its own
    lane.BIAS_OWN[config.taps] = lane.BIAS_LAST[config.taps] = lane.BIAS_OFFSET[config.taps] = (0,) * 16

    rows = []
    for packet in packets:
        if not packet.edr:
            continue
        want = packet.payload_codes
        stream = symbols[:, packet.channel].reshape(-1, 2)
        for symbol, fraction, residual, freq in run_lane(stream, packet.channel, first, config, want)[3]:
            if symbol >= BIAS_FROM:
                rows.append((max(0, min(15, fraction)), residual, CODE_SINE[want[symbol]], lane.code_sign(want[symbol - 1]),
                             freq * CODE_COSINE[want[symbol]]))
    return rows


def fit_bias(rows):
    """Least-squares decision bias by fraction: the residual on the change's sine, the last change's sign and F
    times the change's cosine."""
    rows = np.array(rows, dtype=float)
    own, last, offset, spread = [], [], [], []
    for fraction in range(16):
        chosen = rows[rows[:, 0] == fraction]
        design = np.column_stack([chosen[:, 2] / 4, chosen[:, 3], chosen[:, 4] / 512])
        weights = np.linalg.lstsq(design, chosen[:, 1], rcond=None)[0]
        own.append(int(round(weights[0])))
        last.append(int(round(weights[1])))
        offset.append(int(round(weights[2])))
        left = chosen[:, 1] - design @ np.array([own[-1], last[-1], offset[-1]])
        spread.append((len(chosen), np.sqrt(np.mean(chosen[:, 1] ** 2)), np.sqrt(np.mean(left ** 2)),
                       np.abs(chosen[:, 1]).max(), np.abs(left).max()))
    return own, last, offset, spread


def packet_report(options, seed, channel):
    packets, symbols, config, first = channel_streams(options, seed)
    packet = next(p for p in packets if p.channel == channel)
    stream = symbols[:, channel].reshape(-1, 2)
    want = packet.payload_codes
    switch, payload, wrong, _ = run_lane(stream, channel, first, config, want)
    lines = [f"seed {seed} channel {channel} {packet.kind}: guard {packet.guard_us:.2f} us,"
             f" {len(want)} payload symbols"]
    if switch is None:
        return lines + ["  no switch to EDR"]
    settled = [payload[k] for k in SETTLED if k < len(payload)]
    where = f", {sum(settled) / len(settled):.0f} in symbols 30 to 49" if settled else ""
    first_wrong = ""
    if wrong:
        symbol, code, wanted, residual = wrong[0]
        first_wrong = f", the first at symbol {symbol} (code {code} for {wanted}, residual {residual:+d})"
    lines.append(f"  lane: centre {switch[0]} before the switch, {switch[1]} after{where};"
                 f" {len(wrong)} codes wrong{first_wrong}")
    spans = windows(held_counts(stream, channel, first, config, want))
    text = ", ".join(f"{low} to {high}" for low, high in spans) or "none"
    margins = [min(switch[1] - low, high - switch[1]) for low, high in spans if low <= switch[1] <= high]
    place = f"inside, {margins[0]} from its edge" if margins else "outside"
    lines.append(f"  loop held: every code exact at centres {text} (step 16); the switch's centre is {place}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=ch.TAPS)
    parser.add_argument("--seeds", type=int, nargs=2, default=[1, 8])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--settled", action="store_true", help="settled centre against the held window, by fraction")
    parser.add_argument("--bias", action="store_true", help="fit the EDR decision bias by fraction")
    parser.add_argument("--offset", type=float, default=0.0, help="largest carrier offset, Hz")
    parser.add_argument("--ppm", type=float, default=0.0, help="largest symbol clock error")
    options = parser.parse_args()
    for name, value in (("count", 80), ("kinds", "2-DH1,3-DH1"), ("index", [0.32, 0.32]), ("lead", [0.5, 2.5]), ("guard", [4.75, 5.25]), ("amplitude", [15.0, 15.0]),
                        ("noise", 0.3), ("rise", [0.0]), ("long", False), ("threshold", 0), ("least", 0.0)):
        setattr(options, name, value)
    seeds = range(options.seeds[0], options.seeds[1] + 1)
    if options.bias:
        with Pool(options.jobs) as pool:
            rows = [row for rows in pool.starmap(bias_rows, [(options, seed) for seed in seeds]) for row in rows]
        own, last, offset, spread = fit_bias(rows)
        print(f"TAPS {options.taps}: {len(rows)} payload symbols from symbol {BIAS_FROM} in {len(seeds)} draws;"
              " residual in 1/8 LSB, rms and largest, as sent and less the fitted bias")
        for fraction, (count, rms, rms_left, worst, worst_left) in enumerate(spread):
            print(f"  fraction {fraction:2d}: {count:5d} symbols, change {own[fraction]:+4d}, last {last[fraction]:+4d},"
                  f" offset {offset[fraction]:+4d};"
                  f" rms {rms:5.1f} to {rms_left:5.1f}, largest {worst:4.0f} to {worst_left:4.0f}")
        print(f"    {options.taps}: {tuple(own)},")
        print(f"    {options.taps}: {tuple(last)},")
        print(f"    {options.taps}: {tuple(offset)},")
        return
    if options.settled:
        with Pool(options.jobs) as pool:
            rows = [row for rows in pool.starmap(settled_offsets, [(options, seed) for seed in seeds]) for row in rows]
        print(f"TAPS {options.taps}: {len(rows)} 3-DH1 packets of 32 symbols or more in {len(seeds)} draws")
        for fraction in range(16):
            offsets = [offset for at, offset in rows if at == fraction]
            if offsets:
                mean = sum(offsets) / len(offsets)
                print(f"  fraction {fraction:2d}: {len(offsets):3d} packets, settled centre {mean:+6.1f}"
                      " from the window's middle")
        return
    with Pool(options.jobs) as pool:
        rows = [row for rows in pool.starmap(draws.run_seed, [(options, seed) for seed in seeds]) for row in rows]
        failed = [(row[0], row[1]) for row in rows if row[-1] != "exact"]
        reports = pool.starmap(packet_report, [(options, seed, channel) for seed, channel in failed])
    for lines in reports:
        print("\n".join(lines))
    print(f"TAPS {options.taps}: {len(rows)} packets in {len(seeds)} draws, {len(failed)} not captured exactly")


if __name__ == "__main__":
    main()
