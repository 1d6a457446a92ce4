# Bit lists are in air order, element 0 sent first, which is the LSB-first
# order of the Bluetooth Core Specification v5.4 (Vol 2 Part B Section 6.2).

# CHANNELS AND SYMBOL RATE
# v5.4 Vol 2 Part A Section 2: channel k at 2402 + k MHz, k = 0..78
CHANNELS = 79
CHANNEL_BASE_MHZ = 2402
# v5.4 Vol 2 Part A Section 3: 1 Msym/s for BR and EDR alike
SYMBOL_RATE = 1_000_000

# GFSK
# v5.4 Vol 2 Part A Section 3.1: GFSK with BT = 0.5, modulation index 0.28 to 0.35
GFSK_BT = 0.5
GFSK_INDEX_MIN = 0.28
GFSK_INDEX_MAX = 0.35
GFSK_INDEX = 0.32                       # nominal value used by the stimulus
# v5.4 Vol 2 Part A Section 3.1: initial carrier offset and symbol timing error
CARRIER_TOLERANCE_HZ = 75e3
SYMBOL_CLOCK_TOLERANCE = 20e-6

# ACCESS CODE
# v5.4 Vol 2 Part B Section 6.3.3.1: (64,30) expurgated block code,
# g(D) = 260534236651 in octal with g34 leftmost, so bit k is the coefficient of D^k
SYNC_GENERATOR = 0o260534236651
SYNC_PARITY_BITS = 34
# v5.4 Vol 2 Part B Section 6.3.3.1 and 6.3.3.2: PN overlay p0..p63 =
# 3F2A33DD69B121C1 with p0 leftmost; stored here with bit k = p_k
SYNC_PN = 0x83848D96BBCC54FC
# v5.4 Vol 2 Part B Section 6.3.3.1: Barker extension a24..a29 chosen by a23
BARKER = {0: [0, 0, 1, 1, 0, 1], 1: [1, 1, 0, 0, 1, 0]}
# v5.4 Vol 2 Part B Section 6.3.2: preamble 1010 when s0 = 1, else 0101
PREAMBLE = {1: [1, 0, 1, 0], 0: [0, 1, 0, 1]}
# v5.4 Vol 2 Part B Section 6.3.4: trailer 1010 when s63 = 0, else 0101
TRAILER = {0: [1, 0, 1, 0], 1: [0, 1, 0, 1]}
# v5.4 Vol 2 Part B Section 6.3: 4 + 64 + 4 bits when a header follows
ACCESS_CODE_BITS = 72

# PACKET HEADER
# v5.4 Vol 2 Part B Section 6.4: LT_ADDR 3, TYPE 4, FLOW, ARQN, SEQN, HEC 8
HEADER_INFO_BITS = 18
# v5.4 Vol 2 Part B Section 7.4: rate-1/3 FEC repeats every header bit three times
HEADER_FEC_REPEAT = 3
HEADER_BITS = HEADER_INFO_BITS * HEADER_FEC_REPEAT      # 54
# v5.4 Vol 2 Part B Section 7.1.1: HEC generator D^8 + D^7 + D^5 + D^2 + D + 1
HEC_GENERATOR = 0o647
# v5.4 Vol 2 Part B Section 6.5: TYPE codes of the packets the stimulus uses
# (on an EDR ACL link 0100 is 2-DH1 and 1000 is 3-DH1)
TYPE_NULL = 0b0000
TYPE_POLL = 0b0001
TYPE_DH1 = 0b0100
TYPE_2DH1 = 0b0100
TYPE_3DH1 = 0b1000
# v5.4 Vol 2 Part B Section 6.5.4 and 6.7: single-slot payload limits in bytes
DH1_MAX_BYTES = 27
DH1_HEADER_BYTES = 1
EDR_DH1_MAX_BYTES = {2: 54, 3: 83}
EDR_PAYLOAD_HEADER_BYTES = 2
CRC_BITS = 16

# EDR
# v5.4 Vol 2 Part B Section 6.6: guard time from the end of the last GFSK
# header symbol to the start of the DPSK reference symbol
EDR_GUARD_MIN_US = 4.75
EDR_GUARD_MAX_US = 5.25
# v5.4 Vol 2 Part B Section 6.6: synchronization sequence, one reference
# symbol and ten DPSK symbols with these phase changes (rad)
EDR_SYNC_PHASES = [3, -3, 3, -3, 3, -3, -3, 3, 3, 3]    # multiples of pi/4
EDR_SYNC_SYMBOLS = 11
# v5.4 Vol 2 Part B Section 6.6: EDR trailer, two symbols of all-zero bits
EDR_TRAILER_SYMBOLS = 2
# v5.4 Vol 2 Part A Section 3.2.1.3: square-root raised cosine, roll-off 0.4
EDR_ROLLOFF = 0.4
# v5.4 Vol 2 Part A Section 3.2.1.2 Table 3.2: pi/4-DQPSK, (b2k-1, b2k) to
# phase change in multiples of pi/4
DQPSK_MAP = {(0, 0): 1, (0, 1): 3, (1, 1): -3, (1, 0): -1}
# v5.4 Vol 2 Part A Section 3.2.1.2 Table 3.3: 8DPSK, (b3k-2, b3k-1, b3k)
D8PSK_MAP = {(0, 0, 0): 0, (0, 0, 1): 1, (0, 1, 1): 2, (0, 1, 0): 3,
             (1, 1, 0): 4, (1, 1, 1): -3, (1, 0, 1): -2, (1, 0, 0): -1}
EDR_BITS_PER_SYMBOL = {2: 2, 3: 3}


def int_bits(value, count):
    return [(value >> k) & 1 for k in range(count)]


def bits_int(bits):
    return sum(bit << k for k, bit in enumerate(bits))


def poly_mod(value, generator):
    degree = generator.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= generator << (value.bit_length() - 1 - degree)
    return value


def sync_word(lap):
    """Sync word of a 24-bit LAP as 64 bits in air order (s0 first).

    Built by the steps of Vol 2 Part B Section 6.3.3.1. Checked against the
    access code sample data of Vol 2 Part G Section 3 (see SAMPLE_SYNC_WORDS,
    run by check_samples), whose sync words are printed with s0 as the most
    significant bit.
    """
    lap_bits = int_bits(lap & 0xFFFFFF, 24)
    info = lap_bits + BARKER[lap_bits[23]]
    pn = int_bits(SYNC_PN, 64)
    covered = bits_int([b ^ p for b, p in zip(info, pn[34:])])
    parity = poly_mod(covered << SYNC_PARITY_BITS, SYNC_GENERATOR)
    codeword = parity | (covered << SYNC_PARITY_BITS)
    return int_bits(codeword ^ SYNC_PN, 64)


def syndrome(bits):
    """Remainder of the 64 received bits, PN removed, modulo g(D); 0 for a sync word."""
    return poly_mod(bits_int(bits) ^ SYNC_PN, SYNC_GENERATOR)


def sync_lap(bits):
    """LAP carried by a sync word, which sends it unchanged in s34..s57."""
    return bits_int(bits) >> 34 & 0xFFFFFF


def access_code(lap):
    sync = sync_word(lap)
    return PREAMBLE[sync[0]] + sync + TRAILER[sync[63]]


def hec_register(header10, uap):
    """HEC register after the 10 header bits, position k of the LFSR in bit 7 - k."""
    register = int(format(uap & 0xFF, "08b")[::-1], 2)
    for bit in header10:
        register = (register >> 1) | (((register & 1) ^ bit) << 7)
        for tap in (1, 2, 5, 7):
            register ^= (register & 0x80) >> tap
    return register


def hec(header10, uap):
    """HEC bits in air order, position 7 of the LFSR first."""
    return int_bits(hec_register(header10, uap), 8)


def packet_header(lt_addr, packet_type, flow, arqn, seqn, uap):
    info = int_bits(lt_addr, 3) + int_bits(packet_type, 4) + [flow, arqn, seqn]
    info += hec(info, uap)
    return [bit for bit in info for _ in range(HEADER_FEC_REPEAT)]


def edr_phase_steps(bits, rate):
    """Phase changes in multiples of pi/4 for EDR payload bits in air order."""
    width = EDR_BITS_PER_SYMBOL[rate]
    table = DQPSK_MAP if rate == 2 else D8PSK_MAP
    if len(bits) % width:
        raise ValueError("payload bits must fill whole symbols")
    return [table[tuple(bits[k:k + width])] for k in range(0, len(bits), width)]


def phase_code(step):
    """3-bit code of a phase change given in multiples of pi/4 (counter-clockwise positive)."""
    return step % 8


def edr_trailer_steps(rate):
    zero = [0] * EDR_BITS_PER_SYMBOL[rate]
    return edr_phase_steps(zero * EDR_TRAILER_SYMBOLS, rate)


# Vol 2 Part G Section 3, access code sample data: LAP, preamble, sync word, trailer
SAMPLE_SYNC_WORDS = [
    (0x000000, 0x5, 0x7E7041E34000000D, 0x5),
    (0xFFFFFF, 0xA, 0xE758B5227FFFFFF2, 0xA),
    (0x9E8B33, 0x5, 0x475C58CC73345E72, 0xA),
    (0x9E8B34, 0x5, 0x28ED3C34CB345E72, 0xA),
    (0x9E8B36, 0x5, 0x62337B641B345E72, 0xA),
    (0x9E8B39, 0xA, 0xC05747B9E7345E72, 0xA),
    (0x616CEC, 0x5, 0x586A491F0DCDA18D, 0x5),
]


# Vol 2 Part G Section 4, HEC sample data: UAP, 10 header bits (bit 0 first), HEC
SAMPLE_HEC = [
    (0x00, 0x123, 0xE1), (0x47, 0x123, 0x06), (0x00, 0x124, 0x32), (0x47, 0x124, 0xD5),
    (0x00, 0x125, 0x5A), (0x47, 0x125, 0xBD), (0x00, 0x11B, 0x9E), (0x47, 0x11B, 0x79),
    (0x00, 0x11F, 0xF5), (0x47, 0x11F, 0x12),
]


def msb_first(bits):
    return int("".join(str(bit) for bit in bits), 2)


def check_samples():
    failures = []
    for lap, preamble, sync, trailer in SAMPLE_SYNC_WORDS:
        code = access_code(lap)
        got = (msb_first(code[:4]), msb_first(code[4:68]), msb_first(code[68:]))
        if got != (preamble, sync, trailer) or syndrome(code[4:68]) != 0:
            failures.append(f"LAP {lap:06X}: got {got[0]:X} {got[1]:016X} {got[2]:X}")
    for uap, data, value in SAMPLE_HEC:
        got = hec_register(int_bits(data, 10), uap)
        if got != value:
            failures.append(f"HEC UAP {uap:02X} data {data:03X}: got {got:02X}")
    return failures


if __name__ == "__main__":
    import sys

    errors = check_samples()
    for line in errors:
        print(line)
    print(f"{len(SAMPLE_SYNC_WORDS) + len(SAMPLE_HEC) - len(errors)} passed, {len(errors)} failed")
    sys.exit(1 if errors else 0)
