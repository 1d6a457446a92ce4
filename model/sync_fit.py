import argparse
from multiprocessing import Pool

import numpy as np

import channelizer as ch
import draws
import gen_cases
import lane

# The switch to EDR moves the centre by the sync sum. This tool measures, on
# random draws of isolated 2 and 3 Mb/s packets (model/draws.py), the move
# that each packet needed: from the centre before the switch to the mean
# centre of payload symbols 30 to 49 after it, where the EDR timing loop has
# settled. It fits that move to the residuals of sync changes at centre
# indices 64 to 71, and gives the error of the lane's own rule.
FIRST, LAST = 64, 71
SETTLED = range(30, 50)


def edr_time(field, align):
    """Centre in 1/256 sample against the channel's sample grid."""
    return lane.time_value(field, lane.MODE_EDR) - 256 * align


def packet_row(stream, channel, first_pair, config):
    state, align = 0, 0
    centres, switch, settled = {}, None, {}
    for pair in range(first_pair, len(stream) // 2):
        s0 = ch.pack_sample(stream[2 * pair - align])
        s1 = ch.pack_sample(stream[2 * pair + 1 - align])
        before = lane.unpack(state)
        result = lane.symbol(state, s0, s1, align, config, channel, fresh=int(pair == first_pair))
        after = lane.unpack(result.state)
        if before["mode"] == lane.MODE_GUARD and after["mode"] in (lane.MODE_GUARD, lane.MODE_EDR):
            index = before["syms"] + lane.HEADER_SYMBOLS + 1
            # the guard keeps the centre phase in 7 bits, the EDR layout in 8
            centre = after["centre"] << 1 if after["mode"] == lane.MODE_GUARD else after["centre"]
            centres[index] = (centre, before["freq"])
            if after["mode"] == lane.MODE_EDR:
                switch = (pair, lane.time_value(before["time"], lane.MODE_GUARD) - 256 * align)
        elif before["mode"] == lane.MODE_EDR and switch is not None and pair - switch[0] in SETTLED:
            settled[pair - switch[0]] = edr_time(before["time"], align)
        state, granted = lane.grant(result.state, result.request, 1)
        align = result.align if granted is None else granted
        if switch is not None and pair - switch[0] > max(SETTLED):
            break
    if switch is None or len(settled) < len(SETTLED) or any(k not in centres for k in range(FIRST - 1, LAST + 1)):
        return None
    residuals = []
    for index in range(FIRST, LAST + 1):
        centre, freq = centres[index]
        change = lane.signed(((centre - centres[index - 1][0]) << lane.FREQ_FRAC) - freq, 11)
        residuals.append(lane.signed(change - (lane._sync_expect(index) << 8), 11))
    needed = float(np.mean(list(settled.values()))) - switch[1]
    needed = (needed + 256) % 512 - 256          # a whole symbol skipped is no error
    return needed, residuals


def run_seed(options, seed):
    packets, i_samples, q_samples = draws.draw(options, seed)
    symbols = ch.corner_turn(ch.frames_exact(i_samples, q_samples, options.taps))
    config = lane.Config(taps=options.taps)
    config.carrier_thr = round(draws.THRESHOLD_PER_LSB * options.amplitude[0])
    config.max_sym = gen_cases.MAX_SYMBOLS
    rows = []
    for packet in packets:
        stream = symbols[:, packet.channel].reshape(-1, 2)
        row = packet_row(stream, packet.channel, ch.first_valid_pair(options.taps), config)
        if row is not None:
            rows.append(row)
    return rows


# the rule of commit e3d9fdd and before: weights, shift of each residual, scale
OLD_RULE = ({69: -1, 70: 1, 71: 1}, lane.FREQ_FRAC + 2, 6)


def rule_move(residuals, rule):
    weights, shift, scale = rule
    total = 0
    for index, weight in weights.items():
        total = lane.clamp(total + weight * (residuals[index - FIRST] >> shift), 7)
    return -total * scale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=ch.TAPS)
    parser.add_argument("--seeds", type=int, nargs=2, default=[1, 20])
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    for name, value in (("count", 80), ("kinds", "2-DH1,3-DH1"), ("offset", 0.0), ("index", [0.32, 0.32]),
                        ("ppm", 0.0), ("lead", [0.5, 2.5]), ("guard", [4.75, 5.25]), ("amplitude", [15.0, 15.0]),
                        ("noise", 0.3), ("rise", [0.0]), ("long", False), ("threshold", 0)):
        setattr(options, name, value)
    with Pool(options.jobs) as pool:
        rows = [row for rows in pool.starmap(run_seed, [(options, seed) for seed in
                                                        range(options.seeds[0], options.seeds[1] + 1)])
                for row in rows]
    needed = np.array([row[0] for row in rows])
    residuals = np.array([row[1] for row in rows])
    print(f"TAPS {options.taps}: {len(rows)} EDR packets, move needed {np.sqrt(np.mean(needed ** 2)):.1f} rms"
          " (1/256 sample)")
    for indices in ((69, 70, 71), (70, 71), tuple(range(FIRST, LAST + 1))):
        design = np.hstack([residuals[:, [k - FIRST for k in indices]], np.ones((len(rows), 1))])
        coefficients = np.linalg.lstsq(design, needed, rcond=None)[0]
        error = needed - design @ coefficients
        print(f"  fit on changes {indices[0]}..{indices[-1]}: coefficients "
              + " ".join(f"{c:+.2f}" for c in coefficients[:-1]) + f", offset {coefficients[-1]:+.1f};"
              f" error {np.sqrt(np.mean(error ** 2)):.1f} rms")
    for name, rule in (("the lane's rule", (lane.SYNC_WEIGHTS, lane.FREQ_FRAC, lane.SYNC_SCALE)),
                       ("the rule of e3d9fdd", OLD_RULE)):
        error = needed - np.array([rule_move(row[1], rule) for row in rows])
        print(f"  {name}: error {np.sqrt(np.mean(error ** 2)):.1f} rms, mean {error.mean():+.1f}")


if __name__ == "__main__":
    main()
