import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tones  # noqa: E402

POINTS = 128
GROUPS = 16
PILOTS = 8
CHANNELS = 16                # eight lanes, the most the channel field addresses

# FIXED-POINT FORMATS
COVARIANCE_MANTISSA = 14     # R11 and R22 mantissas, unsigned
WEIGHT_SHIFT = 13            # combined symbol = (w^H y) >> 13, unit symbol = 2^10
ADJOINT_SHIFT = 16           # v = adj(S) h / 2^16, rounded
RECIP_BITS = 7               # mantissa bits of q that address the reciprocal table
SLOPE_FRACTION = 8           # fraction bits of the pilot phase and slope
CORDIC_STEPS = 14
SINE_AMPLITUDE = 2047
SOFT_SHIFT = 21              # soft = x * exp2 * SOFT_SCALE >> (21 - int(log2 SINR))
SOFT_LIMIT = 127
IFO_BITS = 8                 # operand bits of the differential products
SLOPE_POSITIONS = 96         # antenna 0 positions of LTF2 that feed the slope
SINR_ACTIVE_RECIP = round(65536 / tones.ACTIVE_TONES)
FB_SLOTS = 4


# ARITHMETIC HELPERS

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def bitlen(value):
    return int(value).bit_length()


def shift(value, amount):
    """Arithmetic shift right for a positive amount, left for a negative one."""
    return value >> amount if amount >= 0 else value << -amount


def bit_reverse(value, bits=7):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def round_div(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


# TABLES

LTF = [int(v) for v in tones.ltf_tones()]
ACTIVE = [v != 0 for v in LTF]
LTF_PAIR = [LTF[k] * LTF[(k - 1) % POINTS] for k in range(POINTS)]
# The inverse of a 2x2 covariance taken from n tones is too large by n/(n-2)
# on average, so each group's SINR is scaled by (n-2)/n, in eighths of log2.
COUNT_BIAS = [round(8 * math.log2((n - 2) / n)) if n > 2 else 0 for n in range(9)]
PILOT_PN = [int(b) for b in tones.pn9_bits(tones.PN9_PERIOD)]

ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 65536) for i in range(CORDIC_STEPS)]
SINE_QUARTER = [round(SINE_AMPLITUDE * math.sin(2 * math.pi * j / 256)) for j in range(65)]
# A truncated mantissa m stands for m to m + 1, so its reciprocal is taken at m + 1/2.
RECIP = [round_div(1 << 14, 2 * m + 1) for m in range(64, 128)]
EXP2 = [round(128 * 2 ** (f / 8)) for f in range(8)]
LOG_FRACTION = [round(8 * math.log2(1 + f / 16)) for f in range(16)]


def slope_constants(pilot_set):
    tone = [int(t) for t in tones.PILOT_SET_TONES[pilot_set]]
    tone_sum = sum(tone)
    weight = [PILOTS * t - tone_sum for t in tone]
    denominator = sum(w * t for w, t in zip(weight, tone))
    shift_bits = 0
    while round_div(1 << (shift_bits + 1 + SLOPE_FRACTION), denominator) < (1 << 16):
        shift_bits += 1
    inverse = round_div(1 << (shift_bits + SLOPE_FRACTION), denominator)
    return weight, inverse, shift_bits, tone_sum


SLOPE = [slope_constants(s) for s in range(tones.PILOT_SETS)]


def sine_cosine(phase):
    quadrant = (phase >> 6) & 3
    index = phase & 63
    low = SINE_QUARTER[index]
    high = SINE_QUARTER[64 - index]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return high, -low
    if quadrant == 2:
        return -low, -high
    return -high, low


def log2_q3(value):
    """log2 of a positive integer in eighths."""
    length = bitlen(value)
    fraction = shift(value, length - 5) & 15
    return 8 * (length - 1) + LOG_FRACTION[fraction]


def cordic_angle(x, y):
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 0x8000
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> step), y - (x >> step), angle + ATAN[step]
        else:
            x, y, angle = x - (y >> step), y + (x >> step), angle - ATAN[step]
    return angle & 0xFFFF


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# COVARIANCE WORD

def cov_unpack(word):
    exponent = (word >> 58) & 31
    r11 = (word >> 44) & 0x3FFF
    r22 = (word >> 30) & 0x3FFF
    r12_re = wrap(word >> 15, 15)
    r12_im = wrap(word, 15)
    return exponent, r11, r22, r12_re, r12_im


def cov_pack(exponent, r11, r22, r12_re, r12_im):
    return ((exponent << 58) | (r11 << 44) | (r22 << 30)
            | ((r12_re & 0x7FFF) << 15) | (r12_im & 0x7FFF))


def cov_accumulate(word, e0, e1):
    exponent, r11, r22, r12_re, r12_im = cov_unpack(word)
    a11 = (r11 << exponent) + e0.real ** 2 + e0.imag ** 2
    a22 = (r22 << exponent) + e1.real ** 2 + e1.imag ** 2
    a12_re = (r12_re << exponent) + e0.real * e1.real + e0.imag * e1.imag
    a12_im = (r12_im << exponent) + e0.imag * e1.real - e0.real * e1.imag
    new_exponent = max(exponent, bitlen(max(a11, a22)) - COVARIANCE_MANTISSA)
    return cov_pack(new_exponent, a11 >> new_exponent, a22 >> new_exponent,
                    sat(a12_re >> new_exponent, 15), sat(a12_im >> new_exponent, 15))


def load_of(exponent, count):
    """Diagonal load in mantissa LSB: the residual's own rounding while the mantissas are exact, else n floors."""
    if exponent == 0:
        return (count + 3) >> 2
    return (5 * count + 1) >> 1


def weight_floor(v0, v1):
    """Least weight shift that keeps every part of v x RECIP within 16 bits.

    A part under 2^L times a reciprocal under 2^7 stays under 2^15 once shifted
    by L - 8. A larger shift than unit gain asks for lowers the tone's gain but
    keeps its sign, where a saturated part would turn the weights.
    """
    bits = 0
    for value in (v0.real, v0.imag, v1.real, v1.imag):
        bits |= value if value >= 0 else ~value
    return bitlen(bits) - 8


def adjoint_round(value):
    return (value + (1 << (ADJOINT_SHIFT - 1))) >> ADJOINT_SHIFT


class Cx:
    """Integer complex value."""

    def __init__(self, real, imag):
        self.real = int(real)
        self.imag = int(imag)

    def __repr__(self):
        return f"({self.real},{self.imag})"


def ce_pack(a0, a1):
    return ((a1.imag & 0xFFFF) << 48) | ((a1.real & 0xFFFF) << 32) | ((a0.imag & 0xFFFF) << 16) | (a0.real & 0xFFFF)


def ce_unpack(word):
    return (Cx(wrap(word, 16), wrap(word >> 16, 16)), Cx(wrap(word >> 32, 16), wrap(word >> 48, 16)))


# ESTIMATOR

class Channel:
    def __init__(self):
        self.epoch = 0
        self.ltf_epoch = None
        self.ifo = 0
        self.ifo_exponent = 0
        self.norm_shift = 0
        self.weights_ready = False
        self.sinr_mean = 0
        self.delta_prev = None
        self.slope = 0


class Estimator:
    """Bit-accurate model of the estimator and combiner, frame by frame."""

    def __init__(self, ifo_range=2, soft_scale=0x40):
        self.ifo_range = ifo_range
        self.soft_scale = soft_scale
        self.ce = [[0] * POINTS for _ in range(CHANNELS)]
        self.cov = [[0] * GROUPS for _ in range(CHANNELS)]
        self.state = [Channel() for _ in range(CHANNELS)]
        self.ifo_results = []
        self.tcor_results = []
        self.floored_tones = 0

    # LTF1: store both antennas, find the integer frequency offset
    def ltf1(self, channel, epoch, y0, y1):
        state = self.state[channel]
        state.ltf_epoch = epoch
        state.weights_ready = False
        state.delta_prev = None
        state.ifo = 0
        peak = 0
        for position in range(POINTS):
            k = bit_reverse(position)
            self.ce[channel][k] = ce_pack(y0[k], y1[k])
            for value in (y0[k].real, y0[k].imag, y1[k].real, y1[k].imag):
                peak = max(peak, min(abs(value), 32767))
        state.ifo_exponent = bitlen(peak)
        state.ifo = self.integer_offset(channel)
        self.ifo_results.append((channel, state.ifo))
        return state.ifo

    def integer_offset(self, channel):
        state = self.state[channel]
        shift_bits = max(0, state.ifo_exponent - IFO_BITS)
        samples = [ce_unpack(self.ce[channel][k]) for k in range(POINTS)]
        quantized = [tuple(Cx(a.real >> shift_bits, a.imag >> shift_bits) for a in pair) for pair in samples]
        products = []
        for k in range(POINTS):
            re = im = 0
            for antenna in range(2):
                a = quantized[k][antenna]
                b = quantized[(k - 1) % POINTS][antenna]
                re += a.real * b.real + a.imag * b.imag
                im += a.imag * b.real - a.real * b.imag
            products.append((sat(re >> 3, 16), sat(im >> 3, 16)))
        best_metric = -1
        best = 0
        for offset in range(-self.ifo_range, self.ifo_range + 1):
            c_re = c_im = 0
            for k in range(POINTS):
                sign = LTF_PAIR[(k - offset) % POINTS]
                c_re += sign * products[k][0]
                c_im += sign * products[k][1]
            metric = abs(c_re) + abs(c_im)
            if metric > best_metric:
                best_metric = metric
                best = offset
        return best

    # LTF2: phase slope against LTF1, from antenna 0
    def ltf_slope(self, channel, y0):
        """Angle of the LTF2 slope, with the bins of both symbols scaled so that LTF1's peak takes 9 bits.

        Small bins are shifted up as well as large ones down, because P is
        rounded at a fixed bit and would otherwise be zero below about 16 LSB.
        """
        state = self.state[channel]
        shift_bits = state.ifo_exponent - IFO_BITS
        held = None
        d_re = d_im = 0
        for position in range(SLOPE_POSITIONS):
            k = bit_reverse(position)
            a0, _ = ce_unpack(self.ce[channel][k])
            x_re = sat(shift(y0[k].real, shift_bits), 9)
            x_im = sat(shift(y0[k].imag, shift_bits), 9)
            r_re = sat(shift(a0.real, shift_bits), 9)
            r_im = sat(shift(a0.imag, shift_bits), 9)
            p = ((x_re * r_re + x_im * r_im + 128) >> 8, (x_im * r_re - x_re * r_im + 128) >> 8)
            if position % 2 == 0:
                held = p
            else:
                d_re += held[0] * p[0] + held[1] * p[1]
                d_im += held[1] * p[0] - held[0] * p[1]
        length = bitlen(abs(d_re) | abs(d_im))
        amount = max(0, length - 14)
        return wrap(cordic_angle(d_re >> amount, d_im >> amount), 16)

    # LTF2: channel estimate and noise covariance
    def ltf2(self, channel, epoch, y0, y1):
        state = self.state[channel]
        if state.ltf_epoch != epoch:
            return False
        offset = state.ifo
        slope = self.ltf_slope(channel, y0)
        state.slope = slope
        touched = [False] * GROUPS
        peak = 0
        for position in range(POINTS):
            k = bit_reverse(position)
            tone = (k - offset) % POINTS
            sign = LTF[tone]
            index = ((slope * wrap(k, 7) + (1 << 13)) >> 14) & 255
            sine, cosine = sine_cosine(index)
            a0, a1 = ce_unpack(self.ce[channel][k])
            h = []
            e = []
            for a, z in ((a0, y0[k]), (a1, y1[k])):
                r = Cx(sat((z.real * cosine + z.imag * sine + 1024) >> 11, 16),
                       sat((z.imag * cosine - z.real * sine + 1024) >> 11, 16))
                h.append(Cx(sat(sign * ((a.real + r.real) >> 1), 16), sat(sign * ((a.imag + r.imag) >> 1), 16)))
                e.append(Cx((a.real - r.real) >> 1, (a.imag - r.imag) >> 1))
            self.ce[channel][k] = ce_pack(h[0], h[1])
            if sign != 0:
                for value in (h[0].real, h[0].imag, h[1].real, h[1].imag):
                    peak = max(peak, abs(value))
                group = k >> 3
                old = self.cov[channel][group] if touched[group] else 0
                touched[group] = True
                self.cov[channel][group] = cov_accumulate(old, e[0], e[1])
        state.norm_shift = max(0, 14 - bitlen(peak))
        self.weights(channel)
        return True

    # MMSE-IRC weights and group SINR
    def weights(self, channel):
        state = self.state[channel]
        offset = state.ifo
        norm = state.norm_shift
        sinr_sum = 0
        for group in range(GROUPS):
            members = [k for k in range(8 * group, 8 * group + 8) if ACTIVE[(k - offset) % POINTS]]
            if not members:
                continue
            exponent, r11, r22, r12_re, r12_im = cov_unpack(self.cov[channel][group])
            loading = load_of(exponent, len(members))
            r11 += loading
            r22 += loading
            scale = COVARIANCE_MANTISSA + 1 - bitlen(r11 | r22)
            r11 <<= scale
            r22 <<= scale
            r12_re <<= scale
            r12_im <<= scale
            total = 0
            for address in members:
                h0, h1 = ce_unpack(self.ce[channel][address])
                h0 = Cx(h0.real << norm, h0.imag << norm)
                h1 = Cx(h1.real << norm, h1.imag << norm)
                v0 = Cx(adjoint_round(r22 * h0.real - (r12_re * h1.real - r12_im * h1.imag)),
                        adjoint_round(r22 * h0.imag - (r12_re * h1.imag + r12_im * h1.real)))
                v1 = Cx(adjoint_round(r11 * h1.real - (r12_re * h0.real + r12_im * h0.imag)),
                        adjoint_round(r11 * h1.imag - (r12_re * h0.imag - r12_im * h0.real)))
                q = h0.real * v0.real + h0.imag * v0.imag + h1.real * v1.real + h1.imag * v1.imag
                if q < 1:
                    q = 0
                    w = [Cx(0, 0), Cx(0, 0)]
                else:
                    length = bitlen(q)
                    mantissa = shift(q, length - RECIP_BITS)
                    recip = RECIP[mantissa - 64]
                    amount = length - RECIP_BITS - 10
                    floor = weight_floor(v0, v1)
                    if floor > amount:
                        amount = floor
                        self.floored_tones += 1
                    w = [Cx(shift(v.real * recip, amount), shift(v.imag * recip, amount)) for v in (v0, v1)]
                total += q
                self.ce[channel][address] = ce_pack(w[0], w[1])
            determinant = max(r11 * r22 - r12_re * r12_re - r12_im * r12_im, 1)
            sinr = (log2_q3(total) - log2_q3(determinant) + 8 * (ADJOINT_SHIFT - 1 - 2 * norm - exponent + scale)
                    + COUNT_BIAS[len(members)])
            sinr = sat(sinr, 8)
            self.cov[channel][group] = sinr & 0xFF
            sinr_sum += len(members) * sinr
        state.sinr_mean = sat((sinr_sum * SINR_ACTIVE_RECIP) >> 16, 8)
        state.weights_ready = True

    # Data symbol: combine, then pilots, correction and soft symbols
    def combine(self, channel, y0, y1):
        state = self.state[channel]
        norm = state.norm_shift
        z = [None] * POINTS
        for position in range(POINTS):
            k = bit_reverse(position)
            w0, w1 = ce_unpack(self.ce[channel][(k + state.ifo) % POINTS])
            re = im = 0
            for w, y in ((w0, y0[k]), (w1, y1[k])):
                yr = sat(y.real << norm, 16)
                yi = sat(y.imag << norm, 16)
                re += w.real * yr + w.imag * yi
                im += w.real * yi - w.imag * yr
            z[k] = Cx(sat(re >> WEIGHT_SHIFT, 16), sat(im >> WEIGHT_SHIFT, 16))
        return z

    def data(self, channel, epoch, symbol, y0, y1):
        """Returns the FEC beats of one symbol, or None when it is dropped."""
        state = self.state[channel]
        if state.ltf_epoch != epoch or not state.weights_ready:
            return None
        z = self.combine(channel, y0, y1)
        return self.emit(channel, epoch, symbol, z)

    def emit(self, channel, epoch, symbol, z):
        state = self.state[channel]
        pilot_set = symbol % tones.PILOT_SETS
        weight, inverse, shift_bits, tone_sum = SLOPE[pilot_set]

        # pilot phases, unwrapped in tone order
        unwrapped = []
        previous = 0
        for p, tone in enumerate(tones.PILOT_SET_TONES[pilot_set]):
            value = z[int(tone) % POINTS]
            if PILOT_PN[(8 * symbol + p) % tones.PN9_PERIOD] == 0:
                value = Cx(sat(-value.real, 16), sat(-value.imag, 16))
            angle = cordic_angle(value.real, value.imag)
            if p == 0:
                unwrapped.append(wrap(angle, 16))
            else:
                unwrapped.append(unwrapped[-1] + wrap(angle - previous, 16))
            previous = angle

        # least-squares phase and slope
        numerator = sum(w * u for w, u in zip(weight, unwrapped))
        slope = (numerator * inverse) >> shift_bits
        phase = (((sum(unwrapped) << SLOPE_FRACTION) - slope * tone_sum) >> 3)

        # timing correction
        delta = slope >> (SLOPE_FRACTION + 1)
        if state.delta_prev is None:
            drift = 0
        else:
            drift = wrap(delta - state.delta_prev, 8)
        state.delta_prev = delta
        self.tcor_results.append((channel, drift))

        # soft symbols in increasing tone order
        header = ((1 << 60) | (channel << 56) | (epoch << 53) | (symbol << 42)
                  | ((state.sinr_mean & 0xFF) << 34))
        beats = [header]
        sinr = [wrap(self.cov[channel][g], 8) for g in range(GROUPS)]
        data = set(int(t) for t in tones.data_tones(pilot_set))
        angle = phase - 52 * slope
        softs = []
        for tone in range(-52, 53):
            if tone in data:
                k = tone % POINTS
                index = ((angle + (1 << (SLOPE_FRACTION + 7))) >> (SLOPE_FRACTION + 8)) & 255
                sine, cosine = sine_cosine(index)
                x_re = (z[k].real * cosine + z[k].imag * sine) >> 11
                x_im = (z[k].imag * cosine - z[k].real * sine) >> 11
                level = sinr[((k + state.ifo) % POINTS) >> 3]
                scale = EXP2[level & 7] * self.soft_scale
                amount = SOFT_SHIFT - (level >> 3)
                soft_re = max(-SOFT_LIMIT, min(SOFT_LIMIT, (x_re * scale + (1 << (amount - 1))) >> amount))
                soft_im = max(-SOFT_LIMIT, min(SOFT_LIMIT, (x_im * scale + (1 << (amount - 1))) >> amount))
                softs.append(((soft_im & 0xFF) << 8) | (soft_re & 0xFF))
            angle += slope
        for beat in range(24):
            word = 0
            for t in range(4):
                word |= softs[4 * beat + t] << (16 * t)
            beats.append(word)
        return beats


def abort_beat(channel, epoch, index):
    return (2 << 60) | (channel << 56) | (epoch << 53) | (index << 42)


def end_beat(channel, epoch, issued):
    return (3 << 60) | (channel << 56) | (epoch << 53) | (issued << 42)


# TABLE PACKAGE

def package_text():
    lines = ["// Constant tables of the estimator, generated by model/estimator.py; do not edit.",
             "package umbriel_est_tables_pkg;", ""]

    def table(name, width, values, signed=True):
        kind = "logic signed" if signed else "logic"
        lines.append(f"  localparam {kind} [{width - 1}:0] {name} [0:{len(values) - 1}] = '{{")
        words = [f"{'-' if v < 0 else ''}{width}'{'s' if signed else ''}d{abs(v)}" for v in values]
        for start in range(0, len(words), 12):
            tail = "," if start + 12 < len(words) else ""
            lines.append("    " + ", ".join(words[start:start + 12]) + tail)
        lines.append("  };")
        lines.append("")

    lines.append(f"  localparam int SINR_ACTIVE_RECIP = {SINR_ACTIVE_RECIP};")
    lines.append("")
    lines.append("  // CORDIC ARC TANGENTS, 2^16 PER TURN")
    table("ATAN", 16, ATAN, signed=False)
    lines.append("  // SINE QUARTER WAVE, 256 STEPS PER TURN")
    table("SINE_QUARTER", 12, SINE_QUARTER)
    lines.append("  // RECIPROCAL AT THE MIDDLE OF THE 7-BIT MANTISSA 64..127, 2^14 / (2m + 1)")
    table("RECIP", 8, RECIP, signed=False)
    lines.append("  // 2^(f/8) AND 8 log2(1 + f/16)")
    table("EXP2", 8, EXP2, signed=False)
    table("LOG_FRACTION", 4, LOG_FRACTION, signed=False)
    lines.append("  // SINR BIAS BY ACTIVE TONES IN A GROUP, EIGHTHS OF log2")
    table("COUNT_BIAS", 5, COUNT_BIAS)
    lines.append("  // PILOT SLOPE FIT PER PILOT SET")
    table("SLOPE_WEIGHT", 12, [w for s in SLOPE for w in s[0]])
    table("SLOPE_INVERSE", 17, [s[1] for s in SLOPE], signed=False)
    table("SLOPE_SHIFT", 6, [s[2] for s in SLOPE], signed=False)
    table("SLOPE_TONE_SUM", 11, [s[3] for s in SLOPE])
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Estimator model tables")
    parser.add_argument("--package", help="write the SystemVerilog table package here")
    args = parser.parse_args()
    if args.package:
        with open(args.package, "w") as handle:
            handle.write(package_text())
    else:
        sys.stdout.write(package_text())


if __name__ == "__main__":
    main()
