import re
from dataclasses import dataclass, field as datafield
from pathlib import Path

import bluetooth as bt

# MODES
MODE_SEARCH = 0
MODE_HEADER = 1
MODE_GUARD = 2
MODE_BR = 3
MODE_EDR = 4
MODE_END_BR = 5
MODE_END_EDR = 6

# SAMPLE MOVES, GFSK LAYOUTS
MOVE_INVALID = 0                # last phases unusable: no carrier, reset or zero state
MOVE_NONE = 1
MOVE_LOWERED = 2                # this pair starts one sample later than the last one read
MOVE_SKIP = 3                   # this slot holds no symbol, the next one is lowered

# STATE LAYOUTS, (lsb, width) per field
SEARCH_FIELDS = {
    "mode": (0, 3), "time": (3, 5), "lock": (8, 1), "move": (9, 2), "vote": (11, 1), "freq": (12, 7),
    "bound": (19, 7), "late": (26, 7), "window": (33, 63),
}
GFSK_FIELDS = {
    "mode": (0, 3), "time": (3, 8), "move": (11, 2), "freq": (13, 9), "bound": (22, 8),
    "late": (30, 8), "loss": (38, 2), "retry": (40, 1), "head": (41, 1), "last": (42, 1),
    "syms": (43, 12), "held": (55, 6), "acc": (61, 34),
}
GUARD_FIELDS = {
    "mode": (0, 3), "time": (3, 8), "move": (11, 2), "freq": (13, 9), "bound": (22, 7),
    "late": (29, 7), "centre": (36, 7), "loss": (43, 2), "retry": (45, 1), "head": (46, 1),
    "last": (47, 1), "syms": (48, 4), "held": (52, 5), "acc": (57, 28), "score": (85, 4),
    "sum": (89, 7),
}
EDR_FIELDS = {
    "mode": (0, 3), "time": (3, 8), "skip": (11, 1), "freq": (12, 9), "centre": (21, 8),
    "error": (29, 4), "sign": (33, 2), "loss": (35, 2), "retry": (37, 1), "syms": (38, 12),
    "held": (50, 6), "acc": (56, 40),
}
LAYOUTS = {MODE_SEARCH: SEARCH_FIELDS, MODE_HEADER: GFSK_FIELDS, MODE_GUARD: GUARD_FIELDS,
           MODE_BR: GFSK_FIELDS, MODE_EDR: EDR_FIELDS, MODE_END_BR: GFSK_FIELDS,
           MODE_END_EDR: EDR_FIELDS}
SIGNED_FIELDS = {"freq", "sum", "error", "sign"}

# RECORD TYPES
TYPE_BR = 0
TYPE_EDR = 1
TYPE_SYNC = 2
TYPE_HEADER_END = 3
TYPE_END = 4

# CAPTURE SCHEDULE, in symbols counted from the first trailer bit
HEADER_SYMBOLS = 4 + bt.HEADER_BITS          # 58
HEADER_END_BITS = HEADER_SYMBOLS - 32        # 26
SYNC_FIRST = 64                              # centre of the first EDR sync change
SYNC_DECIDE = 72                             # last change scored, the EDR decision
SYNC_LAST = 73                               # tenth change, taken in EDR mode without bits
SYNC_STEPS = bt.EDR_SYNC_PHASES
# the sync changes whose timing error is summed, in whole phase LSB, and the scale of the
# sum at the switch: fitted to the centre at which the EDR timing loop settles (model run M5)
SYNC_WEIGHTS = {70: 1, 71: 1}
SYNC_STRONG = 80 << 3           # 112 degrees, beyond any GFSK symbol

# LOOP CONSTANTS
FREQ_FRAC = 3                   # F in 1/8 phase LSB per symbol
GFSK_SHIFT = 4
FREQ_IMPLAUSIBLE = 96 << FREQ_FRAC      # |D| of 3 pi/4 or more clears F in search
VOTE_MARGIN = 4 << FREQ_FRAC
VOTE_HOLD = 32                  # a loop step this large clears a standing vote, and its symbol casts none
OPEN_SYMBOLS = 3                # symbols of the offset estimate after modulation begins
OPEN_NEAR = 2                   # of them, those whose estimate replaces F without a second that agrees
OPEN_MODULATION = 5 << FREQ_FRAC        # |fb| or |fc| above it: the carrier is modulated
OPEN_LIMIT = 48                 # |p - P| above it, phase LSB: no estimate (the channel filter's onset)
OPEN_AGREE = 12                 # |p - P| of two estimates in a row within it, phase LSB: F moves
OPEN_RISE = 2                   # P's magnitude this many octaves below the next one: no estimate
OPEN_STRONGER = 2               # an estimate this many octaves above the last one made: earlier ones dropped
SCRATCH = 26                    # window bits that hold the estimate's fields
SEARCH_GAIN = 1                 # T -= e >> gain, T in 1/256 sample, e in 1/8 LSB per sample
TRACK_GAIN = 3
EDR_GAIN = 1
SYNC_SCALE = 3                  # T -= sum * SYNC_SCALE at the switch to EDR
VOTE_RATIO = 2
STRONG_RATIO = 4
STRONG_MARGIN = 8 << FREQ_FRAC
HYSTERESIS = 32
EDR_REACH = HYSTERESIS >> 4     # fraction steps beyond the pair that the EDR centre can stand
STEP_LIMIT = 96                 # largest timing step of one symbol, 1/256 sample

# EDR DECISION BIAS, 1/8 LSB by fraction m, per TAPS
# The linear interpolation and the prototype turn each EDR change by an amount
# that follows the sine of the change and the sign of the change before it.
# The decision moves its boundaries by that amount, and the residual that the
# loops take keeps it. The tables are fitted by edr_window.py --bias on draws
# with carrier offsets and clock errors.
BIAS_OWN = {
    4: (14, 2, -7, -16, -23, -28, -32, -35, -37, -35, -33, -29, -22, -14, -7, 5),
    5: (28, 16, 6, -2, -9, -14, -19, -21, -24, -21, -19, -15, -8, -1, 7, 19),
    6: (31, 19, 10, 2, -5, -11, -15, -18, -21, -18, -15, -12, -5, 2, 10, 21),
}
BIAS_LAST = {
    4: (-5, 0, 3, 7, 9, 11, 13, 14, 14, 13, 13, 11, 8, 5, 2, -3),
    5: (-11, -6, -3, 1, 3, 6, 7, 9, 9, 8, 7, 5, 2, 0, -3, -8),
    6: (-12, -8, -3, 0, 2, 5, 6, 7, 9, 7, 5, 4, 1, -2, -4, -9),
}
# A carrier offset makes the channel filter pass part of the signal's slope in
# quadrature, which turns each change by an amount that follows the offset and
# the cosine of the change. The third table holds it per unit of F / 128.
BIAS_OFFSET = {
    4: (3, -2, -6, -7, -8, -12, -13, -13, -14, -12, -13, -12, -10, -7, -5, 0),
    5: (10, 5, 2, -1, -1, -5, -6, -7, -7, -6, -6, -5, -3, -1, 3, 6),
    6: (11, 7, 4, 1, 1, -2, -5, -3, -6, -6, -5, -3, -1, 0, 4, 8),
}
BOUNDARY_SINE = (3, 7, 7, 3, -3, -7, -7, -3)    # mean sine of codes k and k + 1, 1/8
BOUNDARY_COSINE = (7, 3, -3, -7, -7, -3, 3, 7)  # mean cosine of codes k and k + 1, 1/8

# CORDIC
CORDIC_ANGLE_BITS = 12
CORDIC_INPUT_BITS = 12
CORDIC_ATAN = [512, 302, 160, 81, 41, 20, 10, 5, 3]
PHASE_BITS = 8

MASK32 = 0xFFFFFFFF


def bits_of(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, width):
    limit = 1 << (width - 1)
    return max(-limit, min(limit - 1, value))


def unpack(state):
    mode = state & 7
    layout = LAYOUTS.get(mode, SEARCH_FIELDS)
    out = {}
    for name, (lsb, width) in layout.items():
        value = bits_of(state, lsb, width)
        out[name] = signed(value, width) if name in SIGNED_FIELDS else value
    out["mode"] = mode
    return out


def pack(values):
    layout = LAYOUTS[values["mode"]]
    word = 0
    for name, (lsb, width) in layout.items():
        word |= (values.get(name, 0) & ((1 << width) - 1)) << lsb
    return word


# SYNC WORD CHECK
SYNDROME_COLUMNS = [bt.poly_mod(1 << k, bt.SYNC_GENERATOR) for k in range(64)]
SYNDROME_TARGET = bt.poly_mod(bt.SYNC_PN, bt.SYNC_GENERATOR)


def syndrome(window):
    value = 0
    for k in range(64):
        if (window >> k) & 1:
            value ^= SYNDROME_COLUMNS[k]
    return value


def is_sync(window):
    return syndrome(window) == SYNDROME_TARGET


# CORDIC
def cordic(sample):
    """Vectoring CORDIC: 8-bit phase (256 = 2 pi) and magnitude of a packed sample."""
    i = signed(sample, 16)
    q = signed(sample >> 16, 16)
    spread = (~i if i < 0 else i) | (~q if q < 0 else q)
    shift = max(0, spread.bit_length() - CORDIC_INPUT_BITS)
    i >>= shift
    q >>= shift
    if i < 0:
        if q >= 0:
            x, y, z = q, -i, 1 << (CORDIC_ANGLE_BITS - 2)
        else:
            x, y, z = -q, i, 3 << (CORDIC_ANGLE_BITS - 2)
    else:
        x, y, z = i, q, 0
    magnitude = 0
    last = len(CORDIC_ATAN) - 1
    for step, angle in enumerate(CORDIC_ATAN):
        if step == last:
            magnitude = x << shift
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
    round_shift = CORDIC_ANGLE_BITS - PHASE_BITS
    phase = ((z + (1 << (round_shift - 1))) >> round_shift) & ((1 << PHASE_BITS) - 1)
    return phase, magnitude


# INTERPOLATION
def interpolate(s0, s1, fraction):
    """s0 + fraction / 16 (s1 - s0), each part rounded half up and saturated to 16 bits."""
    out = 0
    for shift in (0, 16):
        a = signed(s0 >> shift, 16)
        b = signed(s1 >> shift, 16)
        part = clamp(a + (((b - a) * fraction + 8) >> 4), 16)
        out |= (part & 0xFFFF) << shift
    return out


def edr_fraction(time):
    """Signed fraction of the EDR centre, -2 to 17: a centre outside the pair is extrapolated."""
    return max(-EDR_REACH, min(15 + EDR_REACH, time >> 4))


def lerp_phase(first, second, weight, shift):
    """Phase between two 8-bit phases at weight / 2^shift, along the shorter way."""
    step = signed(second - first, PHASE_BITS)
    return (first + ((step * weight + (1 << (shift - 1))) >> shift)) & 0xFF


def phase_change(phase, last, freq):
    """8 (phase - last) - F modulo 2^11, 1/8 LSB."""
    return signed(((phase - last) << FREQ_FRAC) - freq, PHASE_BITS + FREQ_FRAC)


def dpsk_code(change):
    return ((change + 128) >> 8) & 7


def code_sign(code):
    return 0 if code in (0, 4) else (1 if code < 4 else -1)


def dpsk_decide(taps, fraction, change, last_sign, freq):
    """DPSK code, the boundary between the two nearest codes moved by the mean of their bias."""
    fraction = max(0, min(15, fraction))
    lower = (change >> 8) & 7
    shift = ((BIAS_OWN[taps][fraction] * BOUNDARY_SINE[lower] + 4) >> 3) + BIAS_LAST[taps][fraction] * last_sign
    shift += (BIAS_OFFSET[taps][fraction] * BOUNDARY_COSINE[lower] * freq + 512) >> 10
    return dpsk_code(change - shift)


# CONFIGURATION AND RECORDS
@dataclass
class Config:
    enable: int = 1
    edr_en: int = 1
    ch_en: int = (1 << 79) - 1
    carrier_thr: int = 1024
    loss_len: int = 2
    max_sym: int = 4095
    edr_thr: int = 9
    taps: int = 5               # the filter bank's TAPS, which picks the decision bias


@dataclass
class Request:
    valid: int = 0
    retry: int = 0
    channel: int = 0
    type: int = 0
    count: int = 0
    data: int = 0
    lost: int = 0               # a symbol was lost to the alignment limit


@dataclass
class Result:
    state: int                  # write-back if the request is refused
    align: int                  # alignment for the channel's next slot
    request: Request
    found: int = 0


@dataclass
class Stats:
    """Figures of the EDR payload symbols, for the model's records; no part of the state."""
    worst: dict = datafield(default_factory=dict)     # fraction -> largest |residual|, 1/8 LSB
    symbols: int = 0
    lowered: int = 0
    raised: int = 0
    skipped: int = 0
    lost: int = 0
    steps: int = 0

    channels: dict = datafield(default_factory=dict)    # channel -> {symbol index: largest |residual|}

    def note(self, channel, index, fraction, residual):
        self.symbols += 1
        self.worst[fraction] = max(self.worst.get(fraction, 0), abs(residual))
        table = self.channels.setdefault(channel, {})
        table[index] = max(table.get(index, 0), abs(residual))


STATS = Stats()


# SYMBOL UPDATE
def _sync_expect(index):
    return bt.phase_code(SYNC_STEPS[index - SYNC_FIRST])


def _sync_match(change, index):
    """The change turns the expected way; the last one must also be larger than any GFSK symbol."""
    expect = SYNC_STEPS[index - SYNC_FIRST]
    size = change if expect > 0 else -change
    return size >= (SYNC_STRONG if index == SYNC_DECIDE else 0)


def time_value(field, mode):
    """Centre in 1/256 sample from the pair's first sample, -128 to 383; 0 in the field is mid-pair."""
    if mode == MODE_SEARCH:
        return 16 * ((field + 16) & 31) - 128
    return 2 * ((field + 128) & 255) - 128


def time_field(time, mode):
    if mode == MODE_SEARCH:
        return (((time + 128) >> 4) - 16) & 31
    return (((time + 128) >> 1) - 128) & 255


def _realign(time, align):
    """Fold the next centre into the next pair: (time, align, move, lost).

    The centre may stand up to an eighth of a sample outside the pair, so that
    a centre near a sample does not change the alignment on every symbol. GFSK
    modes hold the fraction at the pair's end there, EDR modes extrapolate.
    """
    if time >= 256 + HYSTERESIS:
        if align > 0:
            return time - 256, align - 1, MOVE_LOWERED, 0
        return time - 256, 1, MOVE_SKIP, 0
    if time < -HYSTERESIS:
        if align < 2:
            return time + 256, align + 1, MOVE_NONE, 0
        return time + 256, 1, MOVE_LOWERED, 1
    return time, align, MOVE_NONE, 0


def symbol(state, s0, s1, align, cfg, channel, fresh=0, ok=1):
    """One slot of one channel: write-back if refused, next alignment, request, sync pulse."""
    request = Request(channel=channel)
    enabled = cfg.enable and (cfg.ch_en >> channel) & 1
    if not ok or not enabled:
        return Result(0, 0, request)
    if fresh:
        state = 0
    v = unpack(state)
    mode = v["mode"]
    edr = mode in (MODE_EDR, MODE_END_EDR)

    # no symbol in this slot
    if (edr and v["skip"]) or (not edr and v["move"] == MOVE_SKIP):
        if edr:
            v["skip"] = 0
        else:
            v["move"] = MOVE_LOWERED
        STATS.skipped += 1
        return Result(pack(v), align, request)

    # widths of the search layout
    time = time_value(v["time"], mode)
    if mode == MODE_SEARCH:
        freq = v["freq"] << 2
        bound = v["bound"] << 1
        late = v["late"] << 1
    elif mode == MODE_GUARD:
        freq = v["freq"]
        bound = v["bound"] << 1
        late = v["late"] << 1
    else:
        freq = v["freq"]
        bound = v.get("bound", 0)
        late = v.get("late", 0)
    fraction = edr_fraction(time) if edr else max(0, min(15, time >> 4))
    window_in = v.get("window", 0)

    # phases and carrier
    first = interpolate(s0, s1, fraction) if edr else s0
    phase0, magnitude0 = cordic(first)
    phase1, magnitude1 = cordic(s1)
    low0 = int(magnitude0 < cfg.carrier_thr)
    low1 = int(magnitude1 < cfg.carrier_thr)
    if edr:
        low, carrier = low0, 1 - low0
    else:
        low, carrier = low0 & low1, 1 - (low0 | low1)

    receiving = mode in (MODE_HEADER, MODE_GUARD, MODE_BR, MODE_EDR)
    loss = v.get("loss", 0)
    loss_end = receiving and low and loss == ((cfg.loss_len - 1) & 3)
    loss = (loss + 1) & 3 if low else 0
    taking = receiving and not loss_end
    syms = v.get("syms", 0) + (HEADER_SYMBOLS if mode == MODE_GUARD else 0)
    index = syms + 1 if taking else syms           # centre of this slot, counted from the trailer

    step = 0
    bits = None
    found = 0
    sync_sum = v.get("sum", 0)
    score = v.get("score", 0)
    centre_out = 0
    error_out = v.get("error", 0)
    sign_out = v.get("sign", 0)

    # In the first symbols after a low one the window's oldest bits hold the phase of the
    # sample four before the newest, and F is taken from the change over those four samples.
    # The marker bit stays at the newest place until the carrier is modulated.
    opening = mode == MODE_SEARCH and bits_of(window_in, SCRATCH, 62 - SCRATCH) == 0
    fast = mode == MODE_SEARCH and bits_of(window_in, SCRATCH, 62 - SCRATCH - OPEN_SYMBOLS) == 0
    near = mode == MODE_SEARCH and bits_of(window_in, SCRATCH, 62 - SCRATCH - OPEN_NEAR) == 0
    had_estimate = bits_of(window_in, 8, 1)
    last_change = signed(bits_of(window_in, 9, 7), 7)
    closed = bits_of(window_in, 20, 1)
    last_after = bits_of(window_in, 21, 1)      # the last estimate came after the first modulated symbol
    last_level = bits_of(window_in, 22, 4)
    level = min(15, max(0, magnitude1.bit_length() - 2))
    agreed = 0
    estimated = 0
    made = 0
    change_out = last_change
    level_out = last_level
    restart = 0
    if fast and carrier and bits_of(window_in, 7, 1) and v["move"] in (MOVE_NONE, MOVE_LOWERED):
        newest = phase1 if v["move"] == MOVE_NONE else phase0
        earlier = bits_of(window_in, 0, 7) << 1
        change = signed(newest - earlier, PHASE_BITS)
        made = int(abs(change) <= OPEN_LIMIT)

        # The filling filter's samples are far weaker than the carrier that follows them, so an
        # estimate over clearly stronger samples drops every earlier one and starts afresh.
        estimate_level = min(level, bits_of(window_in, 16, 4))
        restart = made and estimate_level >= last_level + OPEN_STRONGER
        if restart:
            had_estimate, closed, last_after = 0, 0, 0
        if made and not closed and had_estimate and abs(change - last_change) <= OPEN_AGREE:
            freq = (change + last_change) << 1
            estimated = 1
            agreed = 1
        elif made and not closed and (near or not had_estimate):
            freq = change << 2
            estimated = 1
        if made:
            change_out = change
            level_out = estimate_level
    modulated = 0

    if not edr:
        # GFSK decision of the last symbol, from boundary to boundary
        # A lowered pair follows a sample that no slot reads. Its boundary is the mean of
        # the one interpolated from L and the one taken back from s0 along the pair's own
        # change: the first misses a turn at the missing sample, the second doubles the noise.
        if v["move"] == MOVE_LOWERED:
            ahead = signed(phase0 - late, PHASE_BITS)
            behind = signed(phase1 - phase0, PHASE_BITS)
            boundary = (late + ((ahead * (48 + fraction) - 32 * behind + 2 * behind * fraction + 32) >> 6)) & 0xFF
        else:
            boundary = lerp_phase(late, phase0, fraction, 4)
        decision_change = phase_change(boundary, bound, freq)
        decision = int(decision_change >= 0)
        valid = carrier and v["move"] == MOVE_NONE

        # timing error at the boundary, from the half-symbol changes
        before = signed(phase0 - late, PHASE_BITS) << FREQ_FRAC
        after = signed(phase1 - phase0, PHASE_BITS) << FREQ_FRAC
        at_boundary = before + (((fraction - 8) * (after - before)) >> 4) - (freq >> 1)
        at_centre = before + (((fraction + 8) * (after - before)) >> 4) - (freq >> 1)
        upcoming = int(at_centre >= 0)
        error = at_boundary * (upcoming - decision)
        in_sync = mode == MODE_GUARD and SYNC_FIRST <= index <= SYNC_DECIDE
        gain = SEARCH_GAIN if mode == MODE_SEARCH else TRACK_GAIN
        # During the offset estimate only a symbol that makes one counts for the loop, so
        # that a sample of the filling filter half a turn from the carrier takes no step.
        usable = not fast or made
        if valid and usable and not in_sync and mode != MODE_END_BR:
            step = -clamp(error >> gain, 8)
            step = max(-STEP_LIMIT, min(STEP_LIMIT, step))

        # whole-sample acquisition step
        vote = v.get("vote", 0)
        lock = v.get("lock", 0)
        plausible = abs(decision_change) < FREQ_IMPLAUSIBLE
        if (opening or restart) and plausible and (had_estimate or estimated) and max(abs(at_boundary), abs(at_centre)) > OPEN_MODULATION:
            modulated = 1
        # a vote stands only while the loop leaves the lane where it was cast
        moved = mode == MODE_SEARCH and abs(step) >= VOTE_HOLD
        if moved:
            vote = 0
        if mode == MODE_SEARCH and valid and (made or not fast):
            if abs(at_boundary) > VOTE_RATIO * abs(at_centre) + VOTE_MARGIN:
                strong = abs(at_boundary) > STRONG_RATIO * abs(at_centre) + STRONG_MARGIN
                if (vote or strong) and not lock:
                    lock = 1
                    step = 256
                    vote = 0
                    STATS.steps += 1
                elif not moved:
                    vote = 1
            elif abs(at_centre) > abs(at_boundary) + VOTE_MARGIN:
                vote = 0

        # frequency loop on GFSK transitions
        last = (v["window"] >> 62) & 1 if mode == MODE_SEARCH else v["last"]
        if valid and not fast and mode not in (MODE_GUARD, MODE_END_BR) and decision != last:
            freq = clamp(freq + ((decision_change + (1 << (GFSK_SHIFT - 1))) >> GFSK_SHIFT), 9)
        if mode == MODE_SEARCH and not plausible:
            freq = 0
            estimated = 0
        bits = decision

        # EDR sync sequence on the interpolated phase of the centre
        centre_out = lerp_phase(phase0, phase1, fraction, 4)
        if mode == MODE_GUARD and taking:
            change = phase_change(centre_out, v["centre"] << 1, freq)
            if SYNC_FIRST <= index <= SYNC_DECIDE:
                expect = _sync_expect(index)
                score += int(_sync_match(change, index))
                if index in SYNC_WEIGHTS:
                    residual = signed(change - (expect << 8), 11) >> FREQ_FRAC
                    sync_sum = clamp(sync_sum + SYNC_WEIGHTS[index] * residual, 7)
    else:
        # EDR phase change on the interpolated centre
        change = phase_change(phase0, v["centre"], freq)
        code = dpsk_decide(cfg.taps, fraction, change, v["sign"], freq)
        if index == SYNC_LAST:
            code = _sync_expect(SYNC_LAST)
        residual = signed(change - (code << 8), 11)
        # The tenth sync change still spans the switch's move, so its residual is kept out of the
        # timing error to avoid a kick on the first payload symbol.
        error = 0 if index == SYNC_LAST else clamp(residual >> 4, 4)
        sign = code_sign(code)
        if carrier and mode == MODE_EDR:
            timing = v["error"] * sign - error * v["sign"]
            step = -max(-STEP_LIMIT, min(STEP_LIMIT, timing << EDR_GAIN))
            if index > SYNC_LAST:
                freq = clamp(freq + (residual > 0) - (residual < 0), 9)
                STATS.note(channel, index, fraction, residual)
        error_out, sign_out = error, sign
        centre_out = phase0
        if index > SYNC_LAST:
            bits = code

    # accumulator
    acc = v.get("acc", 0)
    held = v.get("held", 0)
    width = 28 if mode == MODE_GUARD else (40 if edr else 34)
    if taking and bits is not None:
        count = 3 if edr else 1
        acc |= (bits << held) & ((1 << width) - 1)
        held += count
    syms = index
    max_end = taking and (syms & 4095) == cfg.max_sym

    # timing and alignment
    time_next = time + step
    lost = 0
    next_mode = mode
    retry = v.get("retry", 0)
    head = v.get("head", 0)
    window = v.get("window", 0)
    move = MOVE_NONE
    if mode == MODE_SEARCH:
        window = (window >> 1) | (bits << 62)
        full = (v["window"]) | (bits << 63)
        if low:
            time_next, align, move = 128, 0, MOVE_INVALID
            vote, lock = 0, 0
            window = 1 << 62
        elif is_sync(full):
            found = 1
            next_mode = MODE_HEADER
            loss, retry, head, syms, held = 0, 0, 1, 0, 32
            acc = full >> 32
            # a step in the slot that completes the sync word comes too late for it
            if lock and not v["lock"]:
                time_next -= 256
                lock = 0
    elif loss_end or max_end:
        next_mode = MODE_END_EDR if edr else MODE_END_BR
        if mode == MODE_GUARD:
            acc &= (1 << 28) - 1
    elif mode == MODE_HEADER and syms == HEADER_SYMBOLS:
        next_mode = MODE_GUARD
        head = 1
        score, sync_sum = 0, 0
    elif mode == MODE_GUARD and syms == SYNC_DECIDE:
        if cfg.edr_en and score >= cfg.edr_thr:
            next_mode = MODE_EDR
            time_next -= sync_sum * SYNC_SCALE
            acc, held = 0, 0
        else:
            next_mode = MODE_BR
            acc &= (1 << 28) - 1

    raised = time_next < -HYSTERESIS
    if mode != MODE_SEARCH or not low:
        time_next, align, move, lost = _realign(time_next, align)
        STATS.lowered += move in (MOVE_LOWERED, MOVE_SKIP) and not lost
        STATS.raised += raised and not lost
        STATS.lost += lost
        raised = raised and not lost
        if not edr and not carrier:
            move = MOVE_INVALID if move == MOVE_NONE else move

    if fast and next_mode == MODE_SEARCH and not low:
        if (opening or restart) and not modulated:
            window = 1 << 62
        elif restart:
            window = (1 << 61) | (bits << 62)
        # the channel filter's onset: P's sample far weaker than the next one
        rising = level >= bits_of(window_in, 16, 4) + OPEN_RISE
        following = carrier and v["move"] == MOVE_NONE and not raised and not rising
        window = (window & ~((1 << SCRATCH) - 1)) | (late >> 1) | (int(following) << 7) | ((had_estimate | estimated) << 8)
        # Two estimates that agree, both made after the first modulated symbol, end them. One
        # made on that symbol can straddle the preamble's start, and so can its successor.
        after = int(not opening and not restart)
        closed |= agreed and after and last_after
        last_after = after if made else last_after
        window |= ((change_out & 0x7F) << 9) | (level << 16) | (closed << 20) | (last_after << 21) | (level_out << 22)

    # request
    if next_mode != MODE_SEARCH:
        ending = next_mode in (MODE_END_BR, MODE_END_EDR)
        if head:
            request.type = TYPE_SYNC if syms < HEADER_SYMBOLS else TYPE_HEADER_END
            request.count = 0 if request.type == TYPE_SYNC else HEADER_END_BITS
            request.valid = 1
        elif held >= 32:
            request.type = TYPE_EDR if next_mode in (MODE_EDR, MODE_END_EDR) else TYPE_BR
            request.valid = 1
        elif ending:
            request.type = TYPE_END
            request.count = held & 31
            request.valid = 1
        request.retry = retry if request.valid else 0
        request.data = acc & MASK32
        if request.type == TYPE_HEADER_END:
            request.data &= (1 << HEADER_END_BITS) - 1
        if request.valid:
            retry = 1
    request.lost = lost if next_mode != MODE_SEARCH else 0

    # pack
    out = {"mode": next_mode, "loss": loss, "retry": retry, "head": head, "held": held, "acc": acc}
    if next_mode == MODE_SEARCH:
        stepped = step == 256 and lock
        out.update(time=time_field(time_next, MODE_SEARCH), move=move, vote=vote, lock=lock, freq=clamp((freq + 2) >> 2, 7),
                   bound=(centre_out if stepped else boundary) >> 1, late=(phase0 if raised else phase1) >> 1, window=window)
    elif next_mode in (MODE_EDR, MODE_END_EDR):
        out.update(time=time_field(time_next, next_mode), skip=int(move == MOVE_SKIP), freq=freq, centre=centre_out,
                   error=error_out, sign=sign_out, syms=syms)
    else:
        out.update(time=time_field(time_next, next_mode), move=move, freq=freq, syms=syms, last=bits if bits is not None else 0)
        late_out = phase0 if raised else phase1
        if next_mode == MODE_GUARD:
            out.update(bound=boundary >> 1, late=late_out >> 1, centre=centre_out >> 1,
                       syms=syms - HEADER_SYMBOLS, score=score, sum=sync_sum)
        else:
            out.update(bound=boundary, late=late_out)
    return Result(pack(out), align, request, found)


def grant(state, request, granted):
    """Write-back word and alignment once the grant of the slot's request is known."""
    if not request.valid or not granted:
        return state, None
    v = unpack(state)
    if request.type == TYPE_END:
        freq = v["freq"]
        return pack({"mode": MODE_SEARCH, "freq": clamp((freq + 2) >> 2, 7)}), 0
    size = HEADER_END_BITS if request.type == TYPE_HEADER_END else 32
    v["acc"] >>= size
    v["held"] -= size
    v["head"] = 0
    v["retry"] = 0
    return pack(v), None


# SELF-CHECK
def check():
    failures = []
    for mode, layout in LAYOUTS.items():
        used = 0
        for name, (lsb, width) in layout.items():
            bits = ((1 << width) - 1) << lsb
            if used & bits or lsb + width > 96:
                failures.append(f"mode {mode}: field {name} overlaps or leaves the 96 bits")
            used |= bits
    for lap, _, sync, _ in bt.SAMPLE_SYNC_WORDS:
        window = int(format(sync, "064b")[::-1], 2)
        if not is_sync(window) or is_sync(window ^ 1):
            failures.append(f"LAP {lap:06X}: sync check")
    failures += check_rtl_bias(RTL_UPDATE)
    return failures


# The RTL holds the bias tables as one 128-bit constant per table and TAPS, entry m in bits
# 8m+7:8m.
RTL_UPDATE = Path(__file__).resolve().parent.parent / "rtl" / "lane_update.sv"
BIAS_CHECKS = 9


def check_rtl_bias(path):
    try:
        text = path.read_text()
    except OSError as error:
        return [f"{path.name}: {error.strerror}"]
    failures = []
    for name, table in (("OWN", BIAS_OWN), ("LAST", BIAS_LAST), ("OFFSET", BIAS_OFFSET)):
        for taps, values in table.items():
            found = re.search(rf"localparam logic \[127:0\] BIAS_{name}_{taps} = 128'h([0-9a-f]{{32}});", text)
            wanted = "".join(f"{value & 0xFF:02x}" for value in reversed(values))
            if found is None or found.group(1) != wanted:
                failures.append(f"{path.name}: BIAS_{name}_{taps} differs from the model's table")
    return failures


if __name__ == "__main__":
    import sys

    errors = check()
    for line in errors:
        print(line)
    print(f"{len(LAYOUTS) + len(bt.SAMPLE_SYNC_WORDS) + BIAS_CHECKS - len(errors)} passed, {len(errors)} failed")
    sys.exit(1 if errors else 0)
