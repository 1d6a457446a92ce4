import argparse
import sys
import time
from pathlib import Path

import btrx
import channelizer as ch

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
TAPS = (4, 5, 6)
NAMES = ("clean", "offset", "onset", "edrcode", "acquire", "weak", "transient", "edroffset")
DEAD_LINES = 2                   # adc.hex lines 0 and 1 are never taken


def channel_gain(taps):
    return int(ch.prototype(taps).sum())


def registers(folder, taps):
    """The writes of apb.hex, the carrier threshold moved with the channel gain of taps."""
    apb = btrx.read_hex(folder / "apb.hex")
    writes = []
    for address, data in zip(apb[0::2], apb[1::2]):
        if address == 0xFFFFFFFF:
            break
        if address == btrx.CARRIER:
            # apb.hex holds the threshold for the RTL's filter bank
            threshold = round((data & 0xFFFF) * channel_gain(taps) / channel_gain(ch.TAPS))
            data = (data & ~0xFFFF) | min(threshold, 0xFFFF)
        writes.append((address, data))
    return btrx.Registers(writes)


def stimulus(folder):
    run = btrx.read_hex(folder / "run.hex")
    adc = btrx.read_hex(folder / "adc.hex")
    adc = adc[run[4]:] if len(run) > 4 else adc
    adc = adc[DEAD_LINES:]
    return [btrx.signed8(w & 0xFF) for w in adc], [btrx.signed8(w >> 8 & 0xFF) for w in adc]


def check(folder, taps):
    """Packets of expect.hex that the model misses and that it captures with a bit wrong."""
    i_samples, q_samples = stimulus(folder)
    model = btrx.Btrx(registers(folder, taps))
    beats, _ = model.run(i_samples, q_samples, taps=taps)
    found = btrx.captures([btrx.unpack(beat) for beat in beats], [(beat >> 53) & 1 for beat in beats])
    missing, wrong = [], []
    for packet in btrx.expected_packets(btrx.read_hex(folder / "expect.hex")):
        channel, _, sync, _ = packet
        if btrx.exact(packet, found):
            continue
        if any(data == sync for data, _, _ in found.get(channel, [])):
            wrong.append(packet)
        else:
            missing.append(packet)
    return missing, wrong


def describe(packet):
    channel, kind, sync, _ = packet
    return f"channel {channel} {('BR', '2 Mb/s', '3 Mb/s')[kind]} sync {sync:08x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(NAMES), help="case folders under tests/cases")
    parser.add_argument("--taps", nargs="*", type=int, default=list(TAPS))
    args = parser.parse_args()
    runs = 0
    failed = 0
    for name in args.names:
        folder = CASES / name
        packets = len(btrx.expected_packets(btrx.read_hex(folder / "expect.hex")))
        for taps in args.taps:
            began = time.time()
            missing, wrong = check(folder, taps)
            runs += 1
            failed += bool(missing or wrong)
            print(f"{name} TAPS {taps}: {packets - len(missing) - len(wrong)} of {packets} packets exact, "
                  f"{len(missing)} missing, {len(wrong)} not exact ({time.time() - began:.1f} s)")
            for packet in missing:
                print(f"  missing {describe(packet)}")
            for packet in wrong:
                print(f"  not exact {describe(packet)}")
    print(f"{runs - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
