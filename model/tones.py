"""
Tone plan after IEEE Std 802.15.4g-2012, clause 18.2 (MR-OFDM PHY): the STF of
Table 140 with the power boost of 18.2.1.1.4, the LTF of 18.2.1.2 and the pilot
sets of Table 153, for option 1. The tone values, the pilot sets and these table
and clause numbers come from a public implementation that states it matches the
standard's worked example, and were not checked against the standard's own text.
The pilot polarity (a PN9 bit of 0 gives -1) is assumed from the standard's BPSK
mapping and is likewise unconfirmed.
"""

from pathlib import Path

import numpy as np

# SIZES
FFT_POINTS = 128
CP_SAMPLES = 32
SYMBOL_SAMPLES = FFT_POINTS + CP_SAMPLES
STF_SYMBOLS = 4
STF_SAMPLES = STF_SYMBOLS * SYMBOL_SAMPLES
STF_PERIOD = 16
LTF_CP_SAMPLES = 64
LTF_SAMPLES = LTF_CP_SAMPLES + 2 * FFT_POINTS
PREAMBLE_SAMPLES = STF_SAMPLES + LTF_SAMPLES
ACTIVE_TONES = 104
DATA_TONES = 96
PILOT_TONES = 8
PILOT_SETS = 13
MAX_TONE = 52
SAMPLE_RATE = 4e6 / 3
TONE_SPACING = SAMPLE_RATE / FFT_POINTS
MF_TAPS = 32

# STF
# Twelve tones on multiples of 8, all with the same value, scaled so that the
# STF has the power of 104 unit tones, then boosted by 1.25 in amplitude.
STF_BOOST = 1.25
STF_TONES = np.array([-48, -40, -32, -24, -16, -8, 8, 16, 24, 32, 40, 48])
STF_VALUE = np.sqrt(ACTIVE_TONES / len(STF_TONES))

# The second half of the fourth STF symbol is sent negated, which marks the
# end of the STF for fine timing.
STF_NEGATED_START = 3 * SYMBOL_SAMPLES + CP_SAMPLES + FFT_POINTS // 2

# LTF
# Values for tones -52..-1 and then 1..52; DC and the guard tones are empty.
_LTF_NEGATIVE = [
    -1, 1, 1, -1, -1, -1, -1, 1, 1, -1, -1, 1, 1, 1, -1, -1, 1, 1, -1, -1,
    -1, -1, -1, 1, 1, -1, -1, -1, -1, -1, 1, 1, -1, 1, -1, -1, 1, -1, 1, 1,
    1, 1, -1, -1, 1, 1, -1, 1, 1, -1, 1, 1,
]
_LTF_POSITIVE = [
    1, -1, 1, -1, 1, 1, -1, -1, 1, -1, 1, 1, 1, 1, -1, 1, 1, 1, 1, 1,
    -1, 1, -1, 1, -1, 1, -1, 1, 1, -1, 1, -1, -1, -1, 1, 1, 1, 1, 1, 1,
    -1, -1, -1, -1, -1, -1, 1, -1, 1, 1, -1, 1,
]

# PILOTS
# Eight pilots a symbol; the set advances by one every symbol after the LTF,
# starting with set 1 (index 0) on the first symbol.
PILOT_SET_TONES = np.array([
    [-38, -26, -14, -2, 10, 22, 34, 46],
    [-46, -34, -22, -10, 2, 14, 26, 38],
    [-42, -30, -18, -6, 6, 18, 30, 42],
    [-50, -38, -26, -14, -2, 10, 22, 50],
    [-46, -34, -22, -10, 2, 14, 34, 46],
    [-42, -30, -18, -6, 6, 18, 26, 38],
    [-50, -38, -26, -14, -2, 30, 42, 50],
    [-46, -34, -22, -10, 10, 22, 34, 46],
    [-42, -30, -18, -6, 2, 14, 26, 38],
    [-50, -38, -26, 6, 18, 30, 42, 50],
    [-46, -34, -14, -2, 10, 22, 34, 46],
    [-42, -30, -22, -10, 2, 14, 26, 38],
    [-50, -18, -6, 6, 18, 30, 42, 50],
])

# Pilot values come from a PN9 generator (x^9 + x^5 + 1) seeded with all ones
# at the first symbol after the LTF. It steps once per pilot, in increasing
# tone order, and runs on across symbols.
PN9_SEED = 0x1FF
PN9_PERIOD = 511


def bin_of(tone):
    return np.asarray(tone) % FFT_POINTS


def ltf_tones():
    tones = np.zeros(FFT_POINTS)
    tones[bin_of(np.arange(-MAX_TONE, 0))] = _LTF_NEGATIVE
    tones[bin_of(np.arange(1, MAX_TONE + 1))] = _LTF_POSITIVE
    return tones


def stf_tones():
    tones = np.zeros(FFT_POINTS)
    tones[bin_of(STF_TONES)] = STF_VALUE * STF_BOOST
    return tones


def active_tones():
    return np.concatenate([np.arange(-MAX_TONE, 0), np.arange(1, MAX_TONE + 1)])


def data_tones(pilot_set):
    pilots = set(PILOT_SET_TONES[pilot_set].tolist())
    return np.array([tone for tone in active_tones() if tone not in pilots])


def pn9_bits(count, seed=PN9_SEED):
    state = seed
    bits = []
    for _ in range(count):
        feedback = ((state >> 5) ^ state) & 1
        state = (state >> 1) | (feedback << 8)
        bits.append((state >> 8) & 1)
    return np.array(bits, dtype=int)


def pilot_values(symbols):
    """Pilot values (+1/-1) for data symbols 0..symbols-1, shape (symbols, 8)."""
    bits = pn9_bits(symbols * PILOT_TONES).reshape(symbols, PILOT_TONES)
    return 2 * bits - 1


def pilot_set_of(symbol):
    return symbol % PILOT_SETS


def waveform(tones, times):
    """Band-limited waveform of one 128-point symbol at arbitrary sample times.

    Time 0 is the first sample of the FFT window, and the result has unit
    power per sample for 104 unit tones.
    """
    bins = np.nonzero(tones)[0]
    signed = np.where(bins >= FFT_POINTS // 2, bins - FFT_POINTS, bins)
    phase = 2j * np.pi * np.outer(np.asarray(times, dtype=float), signed) / FFT_POINTS
    return np.exp(phase) @ tones[bins] / np.sqrt(ACTIVE_TONES)


def stf_samples(times=None):
    if times is None:
        times = np.arange(STF_SAMPLES)
    times = np.asarray(times, dtype=float)
    offset = np.mod(times, SYMBOL_SAMPLES) - CP_SAMPLES
    samples = waveform(stf_tones(), offset)
    return np.where(times >= STF_NEGATED_START, -samples, samples)


def ltf_samples(times=None):
    if times is None:
        times = np.arange(LTF_SAMPLES)
    return waveform(ltf_tones(), np.asarray(times, dtype=float) - LTF_CP_SAMPLES)


def matched_filter_coefficients():
    """8-bit matched filter; coefficient k multiplies the k-th oldest sample."""
    reference = np.conj(stf_samples(np.arange(MF_TAPS)))
    scale = 127 / np.max(np.abs(np.concatenate([reference.real, reference.imag])))
    return (np.round(reference.real * scale).astype(int),
            np.round(reference.imag * scale).astype(int))


# PACKAGE WRITER

def _sv_list(values, per_line, width, signed):
    if signed:
        items = [f"-{width}'sd{-v}" if v < 0 else f"{width}'sd{v}" for v in values]
    else:
        items = [f"{width}'d{v}" for v in values]
    lines = []
    for start in range(0, len(items), per_line):
        lines.append(", ".join(items[start:start + per_line]))
    return lines


def _sv_array(lines, name, decl, values, per_line, width, signed):
    body = _sv_list(values, per_line, width, signed)
    lines.append(f"  localparam {decl} {name} [0:{len(values) - 1}] = '{{")
    for index, text in enumerate(body):
        comma = "," if index < len(body) - 1 else ""
        lines.append(f"    {text}{comma}")
    lines.append("  };")


def _sv_table(lines, name, decl, rows, per_line, width, signed):
    lines.append(f"  localparam {decl} {name} [0:{len(rows) - 1}][0:{len(rows[0]) - 1}] = '{{")
    for row_index, row in enumerate(rows):
        body = _sv_list(row, per_line, width, signed)
        lines.append("    '{")
        for index, text in enumerate(body):
            comma = "," if index < len(body) - 1 else ""
            lines.append(f"      {text}{comma}")
        lines.append("    }" + ("," if row_index < len(rows) - 1 else ""))
    lines.append("  };")


def _mask(bins):
    value = 0
    for b in bins:
        value |= 1 << int(b)
    return f"128'h{value:032x}"


def package_text():
    coef_re, coef_im = matched_filter_coefficients()
    ltf = ltf_tones().astype(int)
    pn = pn9_bits(PN9_PERIOD)
    data = [data_tones(s) for s in range(PILOT_SETS)]

    lines = [
        "// Tone plan of MR-OFDM option 1, generated by model/tones.py; do not edit.",
        "package umbriel_tones_pkg;",
        "",
        "  // SIZES",
        f"  localparam int STF_PERIOD        = {STF_PERIOD};",
        f"  localparam int STF_SAMPLES       = {STF_SAMPLES};",
        f"  localparam int STF_NEGATED_START = {STF_NEGATED_START};  // first negated STF sample",
        f"  localparam int LTF_CP_SAMPLES    = {LTF_CP_SAMPLES};",
        f"  localparam int LTF_SAMPLES       = {LTF_SAMPLES};",
        f"  localparam int LTF1_START        = {STF_SAMPLES + LTF_CP_SAMPLES};  // first LTF window, from the STF start",
        f"  localparam int LTF2_START        = {STF_SAMPLES + LTF_CP_SAMPLES + FFT_POINTS};",
        f"  localparam int DATA_START        = {PREAMBLE_SAMPLES};  // first data symbol, CP included",
        f"  localparam int ACTIVE_TONES      = {ACTIVE_TONES};",
        f"  localparam int DATA_TONES        = {DATA_TONES};",
        f"  localparam int PILOT_TONES       = {PILOT_TONES};",
        f"  localparam int PILOT_SETS        = {PILOT_SETS};",
        f"  localparam int MAX_TONE          = {MAX_TONE};",
        f"  localparam int MF_TAPS           = {MF_TAPS};",
        f"  localparam int PN9_PERIOD        = {PN9_PERIOD};",
        f"  localparam logic [8:0] PN9_SEED  = 9'h{PN9_SEED:03x};",
        "",
        "  // MATCHED FILTER",
        "  // Coefficient k multiplies the k-th oldest sample of the 32-sample window,",
        "  // so the output peaks when the oldest sample is the first of an STF period.",
        "  // The STF tones are all equal, which makes the STF real and the imaginary",
        "  // coefficients zero.",
    ]
    _sv_array(lines, "STF_COEF_RE", "logic signed [7:0]", coef_re.tolist(), 8, 8, True)
    _sv_array(lines, "STF_COEF_IM", "logic signed [7:0]", coef_im.tolist(), 8, 8, True)

    lines += [
        "",
        "  // LTF",
        "  // Value per FFT bin (bin = tone mod 128): +1, -1, or 0 for DC and guard bins.",
    ]
    _sv_array(lines, "LTF_SIGN", "logic signed [1:0]", ltf.tolist(), 16, 2, True)

    lines += [
        "",
        "  // ACTIVE AND PILOT BINS",
        "  // Bit b is set for FFT bin b. Data symbol n uses pilot set n mod 13.",
        f"  localparam logic [127:0] ACTIVE_MASK = {_mask(bin_of(active_tones()))};",
        f"  localparam logic [127:0] PILOT_MASK [0:{PILOT_SETS - 1}] = '{{",
    ]
    for s in range(PILOT_SETS):
        comma = "," if s < PILOT_SETS - 1 else ""
        lines.append(f"    {_mask(bin_of(PILOT_SET_TONES[s]))}{comma}")
    lines.append("  };")
    lines.append("")
    lines.append("  // Pilot tones of each set, signed tone index, increasing.")
    _sv_table(lines, "PILOT_TONE", "logic signed [7:0]", PILOT_SET_TONES.tolist(), 8, 8, True)

    lines += [
        "",
        "  // PILOT VALUES",
        "  // Bit i is the i-th PN9 output after the seed. Pilot p of data symbol n",
        "  // takes bit (8n + p) mod 511, and a bit of 1 gives +1, 0 gives -1.",
    ]
    pn_text = "".join(str(b) for b in reversed(pn))
    chunks = [pn_text[start:start + 64] for start in range(0, PN9_PERIOD, 64)]
    lines.append(f"  localparam logic [{PN9_PERIOD - 1}:0] PILOT_PN = {{")
    for index, chunk in enumerate(chunks):
        comma = "," if index < len(chunks) - 1 else ""
        lines.append(f"    {len(chunk)}'b{chunk}{comma}")
    lines.append("  };")

    lines += [
        "",
        "  // DATA TONES",
        "  // Signed tone index of each data tone, increasing, per pilot set. This is",
        "  // the order of soft symbols on the FEC link.",
    ]
    _sv_table(lines, "DATA_TONE", "logic signed [7:0]", [d.tolist() for d in data], 12, 8, True)

    lines += ["", "endpackage", ""]
    return "\n".join(lines)


def check_plan():
    assert len(_LTF_NEGATIVE) == MAX_TONE and len(_LTF_POSITIVE) == MAX_TONE
    assert PILOT_SET_TONES.shape == (PILOT_SETS, PILOT_TONES)
    for s in range(PILOT_SETS):
        row = PILOT_SET_TONES[s]
        assert np.all(np.diff(row) > 0), f"pilot set {s} not increasing"
        assert np.all(np.abs(row) <= MAX_TONE) and np.all(row != 0)
        assert len(data_tones(s)) == DATA_TONES
    stf = stf_samples()
    period = stf[:STF_NEGATED_START]
    assert np.allclose(period[STF_PERIOD:], period[:-STF_PERIOD])
    ltf = ltf_samples()
    assert np.allclose(ltf[:LTF_CP_SAMPLES], ltf[LTF_CP_SAMPLES + FFT_POINTS // 2:LTF_CP_SAMPLES + FFT_POINTS])
    assert np.allclose(ltf[LTF_CP_SAMPLES:LTF_CP_SAMPLES + FFT_POINTS], ltf[LTF_CP_SAMPLES + FFT_POINTS:])
    spectrum = np.fft.fft(ltf[LTF_CP_SAMPLES:LTF_CP_SAMPLES + FFT_POINTS]) * np.sqrt(ACTIVE_TONES) / FFT_POINTS
    assert np.allclose(spectrum, ltf_tones(), atol=1e-9)
    assert np.sum(pn9_bits(PN9_PERIOD)) == 256, "PN9 is not maximal length"


def main():
    check_plan()
    target = Path(__file__).resolve().parent.parent / "rtl" / "umbriel_tones_pkg.sv"
    target.write_text(package_text())
    print(f"wrote {target}")


if __name__ == "__main__":
    main()
