import pathlib
import re
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
TONES_PACKAGE = ROOT / "rtl" / "umbriel_tones_pkg.sv"

# SIZES
TAPS = 32
SEGMENT_TAPS = 8
SEGMENTS = TAPS // SEGMENT_TAPS
LAG = 16
WINDOW_COUNT = 32
FILL_JUDGE = 33
FREEZE_AGE = 640
FLAG_AGE = TAPS - 1
SUM_BITS = 30
ENERGY_BITS = 27
LOG_IN_BITS = 27
SCALE_SHIFT = 16
RING_WORDS = 512

DEFAULT_THRESHOLD = 0xA0B0
DEFAULT_MARGIN = 0x200

# HOLD AFTER A REFILL
NORMAL, REFILL, WATCH, HELD = range(4)
HOLD_STRONG = 228               # lag-16 threshold for a window well inside an STF
HOLD_RUN = 8                    # periodic instants before the first match of a new preamble
HOLD_WATCH = 48                 # judged instants that a refill is watched
HOLD_QUIET = 80                 # non-periodic instants that end a hold
HOLD_LIMIT = 720                # judged instants of a hold before the channel is watched again
HOLD_RISE = 12                  # window energy over the lowest of the watch that a new preamble's ramp reaches, Q8.8
HOLD_RISE_HIGH = 128            # the rise that makes any match new
HOLD_RISE_FIRST = 44            # the same for a match with no filter pass 16 instants before it
HOLD_STEADY = 11                # strong instants in a row that mark a match inside an STF
HOLD_RAMP = 4                   # lag-16 run of a new preamble at its first match after a short strong run, fewest
HOLD_DIP = 32                   # fall and rise of the lowest window between a quiet first window and a match, together
HOLD_FALL = 80                  # fall of the window energy from a quiet first window that ends what was on air

# LAG-16 LEVELS OF THE FILTER PATH AND THE WATCH
AUTOCORR_FLOOR = 64             # lag-16 level that a strong filter match still needs
QUIET_LEVEL = 32                # lag-16 level under which a window across a gain step is quiet

# PAIRED PASS OF THE FILTER PATH
PAIR_FIRST = 15                 # judged instants back to the filter's earlier pass, fewest
PAIR_LAST = 17                  # and most


# FIXED-POINT HELPERS
def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sample(word, antenna):
    """I, Q and gain index of one antenna's half of a ring word."""
    half = (word >> (32 * antenna)) & 0xFFFFFFFF
    return wrap(half >> 12, 12), wrap(half, 12), (half >> 24) & 0xF


def conj_product(x, y):
    """x * conj(y) for integer complex pairs."""
    return x[0] * y[0] + x[1] * y[1], x[1] * y[0] - x[0] * y[1]


def log2_pwl(value):
    """log2 as exponent plus the 8 bits after the leading one (Q5.8)."""
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    aligned = (value << (LOG_IN_BITS - 1 - exponent)) & ((1 << LOG_IN_BITS) - 1)
    return (exponent << 8) | ((aligned >> (LOG_IN_BITS - 9)) & 0xFF)


def even_shift(value):
    """Smallest even shift that leaves value below 2^11."""
    shift = 0
    for step in range(2, 21, 2):
        if value >= 1 << (9 + step):
            shift = step
    return shift


# COEFFICIENTS
def _parse_array(text, name):
    match = re.search(name + r"\s*\[0:31\]\s*=\s*'\{(.*?)\}", text, re.S)
    if not match:
        raise ValueError(f"{name} not found in {TONES_PACKAGE}")
    values = []
    for item in match.group(1).replace("\n", " ").split(","):
        item = item.strip().replace("_", "")
        negative = item.startswith("-")
        item = item.lstrip("-")
        literal = re.fullmatch(r"(\d+)?'(s?)([dhb])([0-9a-fA-F]+)", item)
        if literal:
            base = {"d": 10, "h": 16, "b": 2}[literal.group(3)]
            number = int(literal.group(4), base)
            if literal.group(2) and base != 10:
                number = wrap(number, int(literal.group(1) or 32))
        else:
            number = int(item)
        values.append(-number if negative else number)
    if len(values) != TAPS:
        raise ValueError(f"{name} has {len(values)} values")
    return [wrap(value, 8) for value in values]


def stf_coefficients(path=TONES_PACKAGE):
    """Matched-filter taps (already conjugated) from the tone package."""
    text = pathlib.Path(path).read_text()
    return list(zip(_parse_array(text, "STF_COEF_RE"), _parse_array(text, "STF_COEF_IM")))


@dataclass(frozen=True)
class Scale:
    """Elaboration-time constants of umbriel_lane_pkg, from the taps."""

    coef: tuple
    segment_energy: tuple
    segment_shift: int
    filter_exponent: int
    filter_scale: int
    window_offset: int

    @classmethod
    def from_taps(cls, coef):
        energies = tuple(
            sum(re * re + im * im for re, im in coef[SEGMENT_TAPS * j:SEGMENT_TAPS * (j + 1)])
            for j in range(SEGMENTS))
        energy = sum(energies)
        squares = sum(e * e for e in energies)
        shift = 0
        while max(energies) * 2048 > (2046 * 2046) << (2 * shift):
            shift += 1
        divisor = energy << (8 + 2 * shift)

        def fits(exponent):
            if exponent >= 0:
                return 255 * (squares << exponent) <= 2046 * divisor
            return 255 * squares <= (2046 * divisor) << -exponent

        exponent = 12
        while exponent > -16 and not fits(exponent):
            exponent -= 1
        scale = ((squares << (exponent + SCALE_SHIFT)) + divisor // 2) // divisor
        # log2 of S2 / (Ec 4^shift), the filter power of a clean STF per unit
        # of R', less one octave because R holds both antennas
        ratio = (squares << SCALE_SHIFT) // (energy << (2 * shift))
        offset = log2_pwl(ratio) - ((SCALE_SHIFT + 1) << 8)
        return cls(tuple(coef), energies, shift, exponent, scale, offset)

    def filter_threshold(self, raw):
        return ((raw * self.filter_scale + (1 << (SCALE_SHIFT - 1))) >> SCALE_SHIFT) & 0x7FF


# LANE STATE
@dataclass
class Channel:
    p_re: int = 0
    p_im: int = 0
    r: int = 0
    added: int = 0
    tracking: bool = False
    reference: int = 0
    provisional: bool = False       # reference read across a gain step, with the larger index
    age: int = 0
    epoch: int = 0
    mode: int = REFILL
    count: int = 0
    run: int = 0
    steady: int = 0                 # strong instants in a row since the refill, saturating
    hold_reference: int = 0         # peak strength of the held window, larger gain index; lowest while watched
    hold_first: int = 0             # window energy at the first judged instant after the refill
    dim: bool = False               # that first window was quiet
    quiet: bool = False             # a quiet window since the refill
    stepped: bool = False           # a window across a gain step, not quiet, since the refill
    age_hold: int = 0               # judged instants since the refill while not released
    dropped: bool = False           # tracked epoch aborted since the last decision
    limited: bool = False           # a hold lasted HOLD_LIMIT since the refill
    energy_last: tuple = (0, 0)     # filter power per antenna at the previous instant
    shift_last: int = 0             # sR of the previous instant
    pass_history: int = 0           # filter passes of the last PAIR_LAST judged instants, newest in bit 0


@dataclass
class Instant:
    """One line of a case: ring writes, then optionally a tick."""

    instant: int
    words: tuple                    # ring words of the lane's channels 2L and 2L+1
    tick: bool = True
    fill: int = 33
    reset: bool = False
    open: tuple = (0, 0)
    abort: tuple = None             # (local channel, epoch)
    threshold: int = DEFAULT_THRESHOLD
    margin: int = DEFAULT_MARGIN


@dataclass
class Lane:
    lane_index: int = 0
    scale: Scale = None
    ring: list = field(default_factory=lambda: [0] * RING_WORDS)
    channels: list = field(default_factory=lambda: [Channel(), Channel()])
    last_instant: int = None

    def __post_init__(self):
        if self.scale is None:
            self.scale = Scale.from_taps(stf_coefficients())

    def reset(self):
        self.channels = [Channel(), Channel()]
        self.last_instant = None

    def step(self, line):
        """Apply one case line; returns (metrics, flags) of a ticked instant."""
        if line.reset:
            self.reset()
        for local in range(2):
            self.ring[(local << 8) | line.instant] = line.words[local]
        if not line.tick:
            return [], []

        clear = (line.fill <= 1 or self.last_instant is None
                 or line.instant != (self.last_instant + 1) & 0xFF)
        self.last_instant = line.instant
        if clear:
            for state in self.channels:
                state.p_re = state.p_im = state.r = state.added = 0
                state.energy_last, state.shift_last = (0, 0), 0

        if line.abort is not None:
            local, epoch = line.abort
            if self.channels[local].epoch == epoch:
                self.channels[local].tracking = False
                self.channels[local].dropped = True

        metrics = []
        flags = []
        for local in range(2):
            record = self.measure(local, line)
            metrics.append(record)
            flag = self.decide(local, record, line)
            if flag:
                flags.append(flag)
        return metrics, flags

    def word(self, local, instant):
        return self.ring[(local << 8) | (instant & 0xFF)]

    def measure(self, local, line):
        state = self.channels[local]
        scale = self.scale
        n = line.instant
        newest = self.word(local, n)
        oldest = self.word(local, n - 32)
        middle = self.word(local, n - 16)

        # SLIDING SUMS
        delta_r = 0
        delta_p = [0, 0]
        for antenna in range(2):
            x_new = sample(newest, antenna)[:2]
            x_old = sample(oldest, antenna)[:2]
            x_mid = sample(middle, antenna)[:2]
            delta_r += conj_product(x_new, x_new)[0]
            if state.added >= WINDOW_COUNT:
                delta_r -= conj_product(x_old, x_old)[0]
            entering = conj_product(x_new, x_mid)
            delta_p[0] += entering[0]
            delta_p[1] += entering[1]
            if state.added >= LAG:
                leaving = conj_product(x_mid, x_old)
                delta_p[0] -= leaving[0]
                delta_p[1] -= leaving[1]
        state.r = (state.r + delta_r) & ((1 << SUM_BITS) - 1)
        state.p_re = wrap(state.p_re + delta_p[0], SUM_BITS)
        state.p_im = wrap(state.p_im + delta_p[1], SUM_BITS)
        judged = line.fill >= FILL_JUDGE and state.added == WINDOW_COUNT
        state.added = min(state.added + 1, WINDOW_COUNT)

        # NORMALIZATION
        shift = even_shift(state.r)
        norm_r = state.r >> shift
        norm_p = (saturate(state.p_re >> shift, 12), saturate(state.p_im >> shift, 12))
        segment_shift = shift // 2 + scale.segment_shift
        flag_shift = max(0, shift - 5)
        gain_low = [min(sample(newest, a)[2], sample(oldest, a)[2]) for a in range(2)]
        gain_high = [max(sample(newest, a)[2], sample(oldest, a)[2]) for a in range(2)]

        # MATCHED FILTER
        antenna_energy = [0, 0]
        for j in range(SEGMENTS):
            for antenna in range(2):
                total_re = total_im = 0
                for tap in range(SEGMENT_TAPS * j, SEGMENT_TAPS * (j + 1)):
                    x_re, x_im = sample(self.word(local, n - 31 + tap), antenna)[:2]
                    c_re, c_im = scale.coef[tap]
                    total_re += x_re * c_re - x_im * c_im
                    total_im += x_re * c_im + x_im * c_re
                y_re = saturate(total_re >> segment_shift, 12)
                y_im = saturate(total_im >> segment_shift, 12)
                antenna_energy[antenna] += y_re * y_re + y_im * y_im

        # A start between two samples leaves about half the power at each of
        # the two nearest alignments, so the filter power of the previous
        # instant is added. It is brought to this instant's sR, and dropped
        # when sR fell or rose by more than one step. It is also dropped for a
        # window across a gain step. Such a window reads low, and with the
        # previous alignment added it could pass both tests and flag the
        # packet low enough for its own later instants to capture it.
        single = tuple(antenna_energy)
        steady = gain_low == gain_high
        if not steady:
            earlier = (0, 0)
        elif shift == state.shift_last:
            earlier = state.energy_last
        elif shift == state.shift_last + 2:
            earlier = tuple(value >> 2 for value in state.energy_last)
        else:
            earlier = (0, 0)
        state.energy_last, state.shift_last = single, shift
        antenna_energy = [antenna_energy[a] + earlier[a] for a in range(2)]
        energy = sum(antenna_energy) & ((1 << (ENERGY_BITS + 1)) - 1)

        # METRICS
        threshold_autocorr = line.threshold & 0xFF
        threshold_filter = scale.filter_threshold((line.threshold >> 8) & 0xFF)
        square = norm_r * norm_r
        power = norm_p[0] ** 2 + norm_p[1] ** 2
        target_filter = threshold_filter * norm_r
        target_autocorr = threshold_autocorr * (square >> 11)
        pass_autocorr = power > 2 * target_autocorr
        pass_strong = power > 2 * HOLD_STRONG * (square >> 11)
        target_high = target_filter + (target_filter >> 3)
        target_over = target_filter << 1
        if scale.filter_exponent >= 0:
            pass_filter = (energy << scale.filter_exponent) > target_filter
            pass_high = (energy << scale.filter_exponent) > target_high
            pass_over = (energy << scale.filter_exponent) > target_over
        else:
            pass_filter = energy > (target_filter << -scale.filter_exponent)
            pass_high = energy > (target_high << -scale.filter_exponent)
            pass_over = energy > (target_over << -scale.filter_exponent)
        pass_floor = power > 2 * AUTOCORR_FLOOR * (square >> 11)
        pass_quiet = power > 2 * QUIET_LEVEL * (square >> 11)
        # A window across a gain step reads low, so it may qualify only through
        # the lag-16 test. Otherwise the flag's reference is low and the
        # packet's later instants capture it. The upper bar keeps out the
        # window whose newer half alone is an STF, which reads about 2 on the
        # filter metric even with another STF under it.
        #
        # The filter's match 16 instants early, where the newer half of the
        # window is an STF and the older half the tail of a previous packet,
        # passes these bars too, and its P holds no product of the STF with
        # itself. So the filter path alone also needs the filter to have passed
        # 15 to 17 judged instants before, as it does on the newer half of
        # every true match's window.
        reach = ((1 << PAIR_LAST) - 1) & ~((1 << (PAIR_FIRST - 1)) - 1)
        paired = bool(state.pass_history & reach)
        pass_alone = pass_high and not pass_over and pass_floor and steady and paired
        if not judged:
            state.pass_history = 0
        else:
            state.pass_history = ((state.pass_history << 1) | int(pass_filter)) & ((1 << PAIR_LAST) - 1)

        # Strength is the aligned filter power of the stronger antenna, each
        # antenna with its own gain index. The hold reference uses the larger
        # index of instants n and n-32, because a window across a gain step
        # reads low with the smaller one.
        logs = [log2_pwl(value) for value in antenna_energy]
        strength = max(logs[a] + ((shift + 2 * gain_low[a]) << 8) for a in range(2)) & 0xFFFF
        strength_high = max(logs[a] + ((shift + 2 * gain_high[a]) << 8) for a in range(2)) & 0xFFFF

        # The hold reference starts from the window's energy, which does not
        # depend on the filter's alignment. The offset puts it on the scale of
        # one antenna's filter power for a clean STF on two equal antennas.
        top_gain = max(gain_high)
        strength_window = (log2_pwl(norm_r) + ((shift + 2 * top_gain) << 8) + scale.window_offset) & 0xFFFF

        return dict(
            instant=n, channel=local, judged=int(judged), pass_autocorr=int(pass_autocorr),
            pass_strong=int(pass_strong), pass_alone=int(pass_alone), paired=int(paired), pass_floor=int(pass_floor),
            pass_quiet=int(pass_quiet), steady=int(steady), strength_window=strength_window,
            pass_filter=int(pass_filter), strength=strength, strength_high=strength_high,
            power=power, square=square,
            target_autocorr=target_autocorr, energy=energy, target_filter=target_filter,
            shift=shift, r=state.r, p_re=state.p_re, p_im=state.p_im,
            flag_p_re=saturate(state.p_re >> flag_shift, 16),
            flag_p_im=saturate(state.p_im >> flag_shift, 16),
            start=(n - FLAG_AGE) & 0xFF)

    def hold(self, state, record, qualified, live):
        """Refill hold of one channel; returns whether a flag is allowed."""
        periodic = record["pass_autocorr"]
        # A gain step inside a held STF breaks the lag-16 run, and the run
        # that follows it looks like a new preamble. So does the dip of a
        # weaker packet's STF under a stronger one on an open channel. After a
        # window across a step that reads over QUIET_LEVEL (a step of two
        # indices inside an STF reads about 0.2), and on an open channel, a run
        # counts only if a quiet window came before it.
        quiet = not record["pass_quiet"] or (not record["pass_floor"] and record["steady"])
        stepped = record["pass_quiet"] and not record["steady"]
        if not record["judged"]:
            state.mode, state.count, state.run, state.age_hold = REFILL, 0, 0, 0
            state.steady = 0
            state.limited = False
            return False
        state.steady = min(state.steady + 1, 15) if record["pass_strong"] else 0
        if state.mode != NORMAL:
            state.age_hold += 1
        if state.mode == REFILL:
            state.quiet, state.stepped = quiet, stepped
            state.hold_first, state.dim = record["strength_window"], quiet
            if record["pass_strong"]:
                state.mode, state.count = HELD, HOLD_QUIET
                state.hold_reference = record["strength_window"]
                return False
            state.mode, state.count, state.run = WATCH, HOLD_WATCH, 0
            state.hold_reference = record["strength_window"]
        # A watched match is new if its window energy has risen well over the
        # lowest of the watch, or less so with no filter pass 16 instants
        # before it. On the lag-16 path after a short strong run it is new if
        # it ends a ramp, a run of HOLD_RAMP with a rise of HOLD_RISE, or
        # after a quiet first window also a rise of HOLD_RISE_FIRST or a run
        # of HOLD_RAMP with the lowest window HOLD_DIP under the first window
        # and the match together. The STF on air after the sign-change dip was
        # already in the first judged window, so its energy stays level and it
        # reaches its first match with no rise or after a short run. A new
        # preamble's window fills during its ramp, and where it follows
        # another packet's tail, that tail leaves the window first. An echo
        # changes the window energy of the STF on air inside the dip, so no
        # one of these signs alone marks a new preamble. A preamble 10 to 16
        # instants after the refill has no filter pass judged before its first
        # match. A gain step spoils the first match of a new preamble, so
        # after one the strong run may be long, and the quiet rule applies.
        if state.mode == WATCH:
            state.run = min(state.run + 1, 15) if periodic else 0
            if qualified:
                rise = record["strength_window"] - state.hold_reference
                fallen = state.dim and state.hold_first - state.hold_reference > HOLD_FALL
                if state.limited:
                    grown = state.run >= HOLD_RUN
                else:
                    fall = state.hold_first - state.hold_reference
                    if state.dim:
                        ramped = rise > HOLD_RISE_FIRST or state.run >= HOLD_RAMP and (
                            rise > HOLD_RISE or rise + fall > HOLD_DIP)
                    else:
                        ramped = rise > HOLD_RISE and state.run >= HOLD_RAMP
                    grown = (fallen or rise > HOLD_RISE_HIGH or not record["paired"] and rise > HOLD_RISE_FIRST
                             or periodic and ramped and (state.steady < HOLD_STEADY or state.stepped))
                new = grown and (state.quiet or not (state.stepped or live or state.limited))
                state.mode = NORMAL if new else HELD
                state.count = HOLD_QUIET
                if not state.limited:
                    state.hold_reference = record["strength_window"]
            else:
                state.count -= 1
                state.mode = NORMAL if state.count == 0 else WATCH
                if not state.limited:
                    state.hold_reference = min(state.hold_reference, record["strength_window"])
            state.quiet = state.quiet or quiet
            state.stepped = state.stepped or stepped
        elif state.mode == HELD:
            state.count = HOLD_QUIET if periodic else state.count - 1
            state.mode = NORMAL if state.count == 0 else HELD
        # A hold that lasts HOLD_LIMIT judged instants is a tone's, and a
        # weaker preamble's STF may be on air under it. So the channel is
        # watched again, a run must follow a quiet window as on an open
        # channel, and the hold reference is kept for the capture margin.
        if state.age_hold >= HOLD_LIMIT and state.mode == HELD:
            state.mode, state.count, state.age_hold = WATCH, HOLD_WATCH, 0
            state.quiet, state.limited = False, True
        return state.mode == NORMAL

    @staticmethod
    def hold_lost(state):
        """Hold a channel whose tracked packet is gone while its STF may still be on air."""
        state.mode, state.count, state.age_hold, state.limited = HELD, HOLD_QUIET, 0, False
        state.hold_reference = state.reference

    def decide(self, local, record, line):
        state = self.channels[local]
        qualified = record["judged"] and record["pass_filter"] and (record["pass_autocorr"] or record["pass_alone"])
        live = state.tracking and bool(line.open[local])
        allowed = self.hold(state, record, qualified, live)
        # A packet that was tracked and is no longer open, though still younger
        # than its STF, was aborted or had its flag dropped. Its STF may still
        # be on air, so the channel is held rather than idle.
        lost = (state.tracking and not live or state.dropped) and state.mode == NORMAL and state.age < FREEZE_AGE
        state.dropped = False
        margin = line.margin & 0xFFF
        held = state.mode == HELD
        # A held channel still flags a packet that beats the held window by the
        # capture margin, because such a packet started after the refill.
        clears = held and record["strength"] > state.hold_reference + margin
        beats = record["strength"] > state.reference + margin
        if qualified and (allowed or clears) and (not live or beats) and (not lost or beats):
            flag = dict(instant=line.instant, channel=2 * self.lane_index + local,
                        capture=int(live), start=record["start"], p_re=record["flag_p_re"],
                        p_im=record["flag_p_im"], strength=record["strength"])
            state.tracking = True
            # A window across a gain step reads low with the smaller index, so
            # the reference takes the larger one until an instant without a step.
            state.reference = record["strength"] if record["steady"] else record["strength_high"]
            state.provisional = not record["steady"]
            state.age = FLAG_AGE
            state.epoch = (state.epoch + 1) & 7
            state.mode = NORMAL
            return flag
        if held and qualified and record["strength_high"] > state.hold_reference:
            state.hold_reference = record["strength_high"]
        if lost:
            self.hold_lost(state)
        state.tracking = live
        state.age = min(state.age + 1, 1023)
        if live and allowed and qualified and state.age < FREEZE_AGE and (
                record["strength"] > state.reference or state.provisional and record["steady"]):
            state.reference = record["strength"]
            state.provisional = state.provisional and not record["steady"]
        return None


# CHANNEL STREAM
def ring_word(i0, q0, g0, i1, q1, g1, channel=0):
    """Ring word of one channel: antenna 1 in the high half."""
    def half(i, q, g):
        i, q, g = int(i), int(q), int(g)
        return (channel << 28) | ((g & 0xF) << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)
    return (half(i1, q1, g1) << 32) | half(i0, q0, g0)


def detect(samples, gains, threshold=DEFAULT_THRESHOLD, margin=DEFAULT_MARGIN, open_after_flag=True):
    """Run one channel's stream through the lane model.

    samples: complex integer array of shape (2, N), one row per antenna, 12-bit I and Q.
    gains:   integer array of shape (2, N), the gain index of every sample.
    Returns the per-instant metrics and the flags. The channel counts as open
    from the instant after its first flag when open_after_flag is set.
    """
    samples = np.asarray(samples)
    gains = np.asarray(gains)
    lane = Lane()
    metrics = []
    flags = []
    is_open = 0
    for index in range(samples.shape[1]):
        word = ring_word(int(samples[0, index].real), int(samples[0, index].imag), int(gains[0, index]),
                         int(samples[1, index].real), int(samples[1, index].imag), int(gains[1, index]))
        line = Instant(instant=index & 0xFF, words=(word, 0), fill=min(index + 1, 33),
                       open=(is_open, 0), threshold=threshold, margin=margin)
        step_metrics, step_flags = lane.step(line)
        metrics.append(step_metrics[0])
        flags.extend(step_flags)
        if step_flags and open_after_flag:
            is_open = 1
    return metrics, flags
