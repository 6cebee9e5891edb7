import math
from dataclasses import dataclass, field

# A stream asks for one burst of samples at a time: a timing burst around the
# sign flip of the last STF symbol, then every FFT window. Instants are 8 bits
# and wrap, as in the ring.
PHASE_BITS = 16
PHASE_MASK = (1 << PHASE_BITS) - 1
SINE_FRACTION = 11
TONE_STEP = 1 << (PHASE_BITS - 7)  # phase per instant of one tone spacing

# Preamble layout, in instants from the first STF sample
STF_NEGATED_START = 576
LTF1_START = 704
LTF_CP = 64
SYMBOL = 160
WINDOW = 128

# Timing burst
# The burst starts TIMING_LEAD instants before the flip that the flag's start
# implies, so that a start up to 24 instants early or 72 late still puts the
# flip inside the candidate range. The burst is kept well under the ring depth
# because a fetch may wait for its last sample before reading the first.
TIMING_LEAD = 120
TIMING_COUNT = 208
TIMING_LAG = 16
TIMING_DROP = 6
LEVEL_FIRST = 16      # products that set the quantizer level
LEVEL_COUNT = 16
QUANT_LIMIT = 7
RUN_BEFORE = 16       # template: +1 before the flip, -1 over the negated period, +1 to the LTF
RUN_NEGATED = 16
RUN_AFTER = 48
CANDIDATE_FIRST = LEVEL_FIRST + LEVEL_COUNT + RUN_BEFORE
# The flip is placed one instant before the best candidate. An instant that
# falls just before the first negated sample still carries most of its pulse
# unnegated, which moves the best candidate one instant late.
TIMING_BIAS = 1
# A burst with no STF-LTF boundary in it (noise, or a flag so late that the
# burst holds only LTF or data) ends its stream. The best candidate needs a
# score of TIMING_MIN_SCORE, and the products up to it must be coherent: the
# magnitude of their sum at least 1 / 2^COHERENCE_SHIFT of the sum of their
# magnitudes. These products, and the plateau sum that sets the frequency,
# are rounded at the drop. Truncation would give every product a common
# offset of half an LSB, which reads as coherence in noise and, at a few LSB
# a product, turns the plateau angle.
TIMING_MIN_SCORE = 16
COHERENCE_SHIFT = 2

KIND_TIMING, KIND_LTF1, KIND_LTF2, KIND_DATA = 3, 0, 1, 2

CORDIC_ITERATIONS = 14
DRIFT_LIMIT = 255
PENDING_LIMIT = 2047


def round_half_up(value):
    return math.floor(value + 0.5)


def wrap8(value):
    return value & 0xFF


def signed8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


def clamp(value, low, high):
    return max(low, min(high, value))


SINE = [round_half_up((1 << SINE_FRACTION) * math.sin(2 * math.pi * k / 256)) for k in range(256)]
ARCTANGENT = [round_half_up(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << PHASE_BITS))
              for i in range(CORDIC_ITERATIONS)]


# FREQUENCY

def cordic_angle(p_re, p_im):
    """Angle of P in phase units (2^16 per turn), vectoring CORDIC."""
    x, y, z = p_re, p_im, 0
    if x < 0:
        x, y, z = -x, -y, 1 << (PHASE_BITS - 1)
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ARCTANGENT[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ARCTANGENT[i]
    return z & PHASE_MASK


def step_from_p(p_re, p_im):
    angle = cordic_angle(p_re, p_im)
    if angle >= 1 << (PHASE_BITS - 1):
        angle -= 1 << PHASE_BITS
    return ((angle + 8) >> 4) & PHASE_MASK


# ROTATION

def rotate_product(a, b, c, d):
    """(a + jb)(c + jd) with three real products, as the RTL forms it."""
    k1 = c * (a + b)
    k2 = a * (d - c)
    k3 = b * (c + d)
    return k1 - k3, k1 + k2


def derotate(re, im, phase):
    index = (phase >> 8) & 0xFF
    cosine = SINE[(index + 64) & 0xFF]
    sine = SINE[index]
    real, imag = rotate_product(re, im, cosine, -sine)
    rounding = 1 << (SINE_FRACTION - 1)
    return (real + rounding) >> SINE_FRACTION, (imag + rounding) >> SINE_FRACTION


# TIMING

def octant_of(step):
    """Nearest eighth of a turn to the lag-16 product angle, which is 16 steps."""
    return ((step + (1 << 8)) >> 9) & 7


def project(c_re, c_im, octant):
    """Product turned by minus the octant angle, real part, without the 1/sqrt(2)."""
    terms = [(1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1), (0, -1), (1, -1)]
    a, b = terms[octant]
    return a * c_re + b * c_im


def magnitude(value):
    """Absolute value with the ones' complement of a negative value, as the RTL forms it."""
    return value if value >= 0 else -value - 1


def boundary_found(score, coherent, weight):
    return score is not None and score >= TIMING_MIN_SCORE and coherent >= weight >> COHERENCE_SHIFT


def fits16(value):
    return -32768 <= value <= 32767


def narrow(p_re, p_im):
    """Both parts shifted right together until they fit in 16 bits."""
    while not (fits16(p_re) and fits16(p_im)):
        p_re >>= 1
        p_im >>= 1
    return p_re, p_im


def timing_search(samples, step):
    """Burst index of the first negated STF sample, its score and the plateau sum.

    Lag-16 products are projected onto the plateau direction, quantized to
    4 bits against the level of the first products, and matched against a
    template of 16 positive, 16 negated and 48 positive products, which ends
    where the LTF begins. The plateau sum adds the unprojected products from
    the first one to the last before the LTF, as it stood at the best
    candidate. The 16 products across the flip enter it negated. The plateau
    sum and the coherence check both take the products rounded at the drop.
    The check compares the magnitude of their sum with the sum of their
    magnitudes.

    samples: list of ((i0, q0), (i1, q1)).
    Returns the index, the score, the plateau sum and the coherence pair.
    """
    octant = octant_of(step)
    level = 0
    shift = 0
    quantized = [0] * len(samples)
    best = None
    best_index = CANDIDATE_FIRST
    best_re = best_im = 0
    coherent_re = coherent_im = weight = 0
    best_coherent = best_weight = 0
    for index in range(TIMING_LAG, len(samples)):
        c_re = c_im = 0
        for antenna in range(2):
            new = samples[index][antenna]
            old = samples[index - TIMING_LAG][antenna]
            re, im = rotate_product(new[0], new[1], old[0], -old[1])
            c_re += re
            c_im += im
        rounded_re = (c_re >> TIMING_DROP) + ((c_re >> (TIMING_DROP - 1)) & 1)
        rounded_im = (c_im >> TIMING_DROP) + ((c_im >> (TIMING_DROP - 1)) & 1)
        c_re >>= TIMING_DROP
        c_im >>= TIMING_DROP
        coherent_re += rounded_re
        coherent_im += rounded_im
        weight += magnitude(rounded_re) + magnitude(rounded_im)
        value = project(c_re, c_im, octant)

        if index < LEVEL_FIRST + LEVEL_COUNT:
            level += abs(value)
            shift = max(0, level.bit_length() - 5)
            continue
        quantized[index] = clamp(value >> shift, -QUANT_LIMIT, QUANT_LIMIT)

        candidate = index - RUN_NEGATED - RUN_AFTER + 1
        if candidate >= CANDIDATE_FIRST:
            before = sum(quantized[candidate - RUN_BEFORE:candidate])
            negated = sum(quantized[candidate:candidate + RUN_NEGATED])
            after = sum(quantized[candidate + RUN_NEGATED:index + 1])
            score = before - negated + after
            if best is None or score > best:
                best, best_index = score, candidate
                best_re, best_im = coherent_re, coherent_im
                best_coherent = magnitude(coherent_re) + magnitude(coherent_im)
                best_weight = weight
    return best_index, best, best_re, best_im, best_coherent, best_weight


# STREAM

@dataclass
class Frame:
    kind: int
    symbol: int
    samples: list  # per sample: ((re0, im0), (re1, im1))


@dataclass
class Stream:
    channel: int
    epoch: int
    start: int
    step: int
    advance: int
    phase: int = 0
    next_instant: int = 0
    kind: int = KIND_TIMING
    drift: int = 0
    symbol: int = 0
    ifo_pending: int = 0
    ifo_seen: bool = False
    drift_pending: int = 0
    open: bool = True
    ended: bool = False
    seeks: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    timing_index: object = None
    timing_score: object = None
    timing_coherent: object = None
    timing_weight: object = None
    failed: bool = False

    @classmethod
    def begin(cls, channel, epoch, start, p_re, p_im, advance):
        stream = cls(channel, epoch, start, step_from_p(p_re, p_im), advance)
        stream.next_instant = wrap8(start + STF_NEGATED_START - TIMING_LEAD)
        stream.seeks.append((stream.next_instant, TIMING_COUNT))
        return stream

    def ifo(self, tones):
        self.ifo_pending = clamp(self.ifo_pending + tones, -128, 127)
        self.ifo_seen = True

    def tcor(self, drift):
        self.drift_pending = clamp(self.drift_pending + drift, -PENDING_LIMIT - 1, PENDING_LIMIT)

    def burst(self, samples):
        """Processes the samples of the last seek; returns False when stopped.

        A stream closed after its last seek went out starts no further burst.
        """
        if not self.open:
            self.ended = True
            return False
        first = self.next_instant
        count = TIMING_COUNT if self.kind == KIND_TIMING else WINDOW
        assert len(samples) == count

        # Merges at load
        if self.kind == KIND_DATA:
            if self.ifo_seen:
                self.step = (self.step + TONE_STEP * self.ifo_pending) & PHASE_MASK
                self.ifo_pending = 0
                self.ifo_seen = False
            drift = clamp(self.drift + self.drift_pending, -PENDING_LIMIT - 1, PENDING_LIMIT)
            self.drift_pending = 0
        else:
            drift = self.drift

        phase = self.phase
        rotated = []
        for pair in samples:
            rotated.append(tuple(derotate(re, im, phase) for re, im in pair))
            phase = (phase + self.step) & PHASE_MASK

        if self.kind == KIND_TIMING:
            index, score, sum_re, sum_im, coherent, weight = timing_search(samples, self.step)
            self.timing_index = index
            self.timing_score = score
            self.timing_coherent = coherent
            self.timing_weight = weight

            # No boundary: a seek without samples ends the stream
            if not boundary_found(score, coherent, weight):
                self.failed = True
                self.ended = True
                self.seeks.append((first, 0))
                return False

            # The NCO runs from the plateau's angle from LTF1 on
            self.step = step_from_p(*narrow(sum_re, sum_im))
            flip = wrap8(first + index - TIMING_BIAS)
            next_start = wrap8(flip + LTF1_START - STF_NEGATED_START - self.advance)
            next_kind = KIND_LTF1
        elif self.kind == KIND_LTF1:
            self.frames.append(Frame(KIND_LTF1, 0, rotated))
            next_start = wrap8(first + WINDOW)
            next_kind = KIND_LTF2
        elif self.kind == KIND_LTF2:
            self.frames.append(Frame(KIND_LTF2, 0, rotated))
            next_start = wrap8(first + SYMBOL)
            next_kind = KIND_DATA
        else:
            self.frames.append(Frame(KIND_DATA, self.symbol, rotated))
            move = 0
            if drift >= 128:
                move, drift = 1, drift - 256
            elif drift <= -128:
                move, drift = -1, drift + 256
            drift = clamp(drift, -DRIFT_LIMIT - 1, DRIFT_LIMIT)
            self.symbol = (self.symbol + 1) & 0x7FF
            next_start = wrap8(first + SYMBOL + move)
            next_kind = KIND_DATA

        # Phase at the next window start
        gap = signed8(next_start - wrap8(first + count))
        self.phase = (phase + self.step * gap) & PHASE_MASK
        self.drift = drift
        self.kind = next_kind
        self.next_instant = next_start

        if not self.open:
            self.ended = True
            return False
        self.seeks.append((next_start, WINDOW))
        return True


# TABLE PACKAGE

def package_text():
    def table(name, kind, values):
        lines = [f"  localparam logic {kind} {name} [{len(values)}] = '{{"]
        for offset in range(0, len(values), 8):
            chunk = ", ".join(str(v) for v in values[offset:offset + 8])
            tail = "," if offset + 8 < len(values) else ""
            lines.append(f"    {chunk}{tail}")
        lines.append("  };")
        return lines

    quarter = SINE[:65]
    assert all(SINE[128 - k] == SINE[k] and SINE[(k + 128) & 0xFF] == -SINE[k] for k in range(129))
    lines = [
        "// Quarter-wave sine and arctangent tables of the synchronizer, generated by model/synchronizer.py; do not edit.",
        "package umbriel_sync_tables_pkg;",
        "",
        f"  localparam int SINE_FRACTION = {SINE_FRACTION};",
        f"  localparam int CORDIC_ITERATIONS = {CORDIC_ITERATIONS};",
        "",
    ]
    lines += table("QUARTER_SINE", "[11:0]", quarter)
    lines.append("")
    lines += table("ARCTANGENT", "signed [15:0]", ARCTANGENT)
    lines += ["", "endpackage"]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    import sys
    from pathlib import Path

    if len(sys.argv) == 3 and sys.argv[1] == "--package":
        Path(sys.argv[2]).write_text(package_text())
    else:
        print("usage: synchronizer.py --package FILE", file=sys.stderr)
        sys.exit(2)
