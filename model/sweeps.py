import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

import signal as mr  # noqa: E402
import tones  # noqa: E402

LAG = tones.STF_PERIOD
WINDOW = 32
DETECT_THRESHOLD = 160 / 256
WINDOW_ADVANCE = 4
NOISE_DB = -27.0
LTF_BODY = tones.ltf_samples(np.arange(tones.LTF_CP_SAMPLES, tones.LTF_CP_SAMPLES + tones.FFT_POINTS))


def table(title, header, rows):
    print(title)
    print()
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    line = "  ".join("-" * width for width in widths)
    print(line)
    print("  ".join(str(item).rjust(width) for item, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(item).rjust(width) for item, width in zip(row, widths)))
    print(line)
    print()


# FRONT END TO SAMPLES

def capture(packets, instants, steps=(), seed=1, agc=True):
    """Raw samples (gain not compensated), shape (instants, 2), through the 12-bit front end."""
    for packet in packets:
        packet.channel = 0
    scene = mr.Scene(instants=instants, packets=packets, noise_db=[NOISE_DB], gain_steps=list(steps),
                     agc=agc, seed=seed, channels=1)
    words, gains = scene.run()
    values, _ = mr.unpack(words, channels=1, compensate=False)
    return values[:, :, 0], gains[:, :, 0]


# COARSE DETECTION

def lag_products(samples):
    products = np.zeros(len(samples), dtype=complex)
    products[LAG:] = np.sum(samples[LAG:] * np.conj(samples[:-LAG]), axis=1)
    return products


def sliding(values, length):
    total = np.cumsum(np.concatenate([[0], values]))
    out = np.zeros(len(values), dtype=total.dtype)
    out[length - 1:] = total[length:] - total[:-length]
    return out


def energy(samples, both=True):
    power = np.sum(np.abs(samples) ** 2, axis=1)
    if not both:
        return sliding(power, WINDOW)
    delayed = np.concatenate([np.zeros(LAG), power[:-LAG]])
    return sliding((power + delayed) / 2, WINDOW)


def detect(samples, threshold=DETECT_THRESHOLD, both=True):
    """First instant where |P|^2 > threshold R^2, and the start instant it implies.

    With both set, R covers the two samples of every product, which bounds the
    metric by 1. Otherwise R covers the newer samples only.
    """
    p = sliding(lag_products(samples), WINDOW)
    r = energy(samples, both)
    metric = np.abs(p) ** 2 / np.maximum(r, 1e-30) ** 2
    hits = np.nonzero(metric[WINDOW + LAG:] > threshold)[0]
    if len(hits) == 0:
        return None
    instant = hits[0] + WINDOW + LAG
    return instant - (WINDOW + LAG - 1)


# FINE TIMING
# The lag-16 product turns negative across the 16 samples where the STF's
# negated tail meets its last positive period, so the sum over 16 products is
# most negative at the STF sample 576. The LTF cross-correlation then refines
# the boundary to the sample.

def frequency_estimate(samples, coarse):
    products = lag_products(samples)
    first = max(coarse + 2 * LAG, LAG)
    plateau = np.sum(products[first:coarse + tones.STF_NEGATED_START - LAG])
    return np.angle(plateau) / (2 * np.pi * LAG)


def boundary(samples, coarse, cycles_per_sample):
    products = lag_products(samples) * np.exp(-2j * np.pi * cycles_per_sample * LAG)
    ahead = sliding(products, LAG)
    candidates = np.arange(coarse + tones.STF_NEGATED_START - 160, coarse + tones.STF_NEGATED_START + 64)
    candidates = candidates[(candidates >= 0) & (candidates + LAG - 1 < len(samples))]
    return candidates[np.argmin(ahead[candidates + LAG - 1].real)]


def ltf_timing(samples, edge, cycles_per_sample, span=32):
    instants = np.arange(len(samples))
    derotated = samples * np.exp(-2j * np.pi * cycles_per_sample * instants)[:, None]
    expected = edge + (tones.STF_SAMPLES + tones.LTF_CP_SAMPLES - tones.STF_NEGATED_START)
    best, best_power = expected, -1.0
    for start in range(expected - span, expected + span + 1):
        window = derotated[start:start + tones.FFT_POINTS]
        power = np.sum(np.abs(np.conj(LTF_BODY) @ window) ** 2)
        if power > best_power:
            best, best_power = start, power
    return best - (tones.STF_SAMPLES + tones.LTF_CP_SAMPLES)


def fine_start(samples, coarse):
    cycles = frequency_estimate(samples, coarse)
    edge = boundary(samples, coarse, cycles)
    return edge - tones.STF_NEGATED_START, ltf_timing(samples, edge, cycles), cycles


# DR-2

def sweep_fine_timing(trials=60):
    rows = []
    rng = np.random.default_rng(2)
    for snr in (0, 5, 10, 15, 20):
        for stepped in (False, True):
            detected, coarse_errors, edge_errors, fine_errors, late, coarse_late = 0, [], [], [], 0, 0
            for trial in range(trials):
                start = 40 + rng.uniform()
                packet = mr.Packet(channel=0, start=start, power_db=NOISE_DB + snr, symbols=1,
                                   cfo_hz=rng.uniform(-20e3, 20e3), fading="two_tap", tap_delay=3,
                                   seed=int(rng.integers(1 << 30)))
                steps = []
                if stepped:
                    steps = [mr.GainStep(instant=packet.first_instant() + int(rng.integers(8, 57)),
                                         channel=0, antenna=-1)]
                samples, _ = capture([packet], 1200, steps, seed=int(rng.integers(1 << 30)))
                coarse = detect(samples)
                if coarse is None:
                    coarse = int(np.floor(start)) + int(rng.integers(-8, 41))
                else:
                    detected += 1
                edge, fine, _ = fine_start(samples, coarse)
                coarse_errors.append(coarse - start)
                edge_errors.append(edge - start)
                fine_errors.append(fine - start)
                late += fine - WINDOW_ADVANCE - start > 0
                coarse_late += coarse - WINDOW_ADVANCE - start > 0
            rows.append([snr, "yes" if stepped else "no", f"{detected}/{trials}",
                         f"{min(coarse_errors):+.1f} {max(coarse_errors):+.1f}", coarse_late,
                         f"{min(edge_errors):+.1f} {max(edge_errors):+.1f}",
                         f"{min(fine_errors):+.1f} {max(fine_errors):+.1f}", late])
    table("DR-2 fine timing: two-tap channel (0 and 3 samples), carrier offset within 20 kHz, "
          f"window advance {WINDOW_ADVANCE}. Start errors in samples (estimate minus true).",
          ["SNR dB", "gain step", "detected", "coarse error", "late from coarse", "STF edge error",
           "fine error", "late windows"], rows)
    print("A trial that the default detection threshold misses starts fine timing from a start")
    print("drawn 8 samples early to 40 late. A window is late when the fine start less the")
    print("advance falls after the true start.")
    print()


def metric_peak(samples, first, last, both):
    p = sliding(lag_products(samples), WINDOW)
    r = energy(samples, both)
    metric = np.abs(p[first:last]) ** 2 / np.maximum(r[first:last], 1e-30) ** 2
    return np.max(metric)


def sweep_step_metric(trials=20):
    rows = []
    rng = np.random.default_rng(5)
    for snr in (0, 10, 30):
        peaks = {True: [], False: [], None: []}
        for trial in range(trials):
            packet = mr.Packet(channel=0, start=40, power_db=NOISE_DB + snr, symbols=1,
                               seed=int(rng.integers(1 << 30)))
            step = [mr.GainStep(instant=240, channel=0, antenna=-1)]
            samples, _ = capture([packet], 700, step, seed=int(rng.integers(1 << 30)), agc=False)
            for both in (True, False):
                peaks[both].append(metric_peak(samples, 240, 240 + WINDOW + LAG, both))
            peaks[None].append(metric_peak(samples, 160, 160 + WINDOW + LAG, True))
        rows.append([snr, f"{np.median(peaks[None]):.2f}", f"{np.median(peaks[False]):.2f}",
                     f"{np.median(peaks[True]):.2f}"])
    table("Autocorrelation metric |P|^2/R^2 in the STF, median over trials of its peak over "
          "48 instants, before and just after a one-step gain drop.",
          ["SNR dB", "before the step", "after, R over newer samples", "after, R over both samples"], rows)
    print("A step down shrinks the newer factor of each product before the older one, so with")
    print("R over the newer samples alone the metric passes 1 and a noisy preamble qualifies")
    print("at the step. With R over both samples of every product the metric stays at most 1.")
    print()


# DR-3

def ltf_spectra(samples, start, advance):
    position = start + tones.STF_SAMPLES + tones.LTF_CP_SAMPLES - advance
    return np.fft.fft(samples[position:position + tones.FFT_POINTS], axis=0)


def shifted(spectrum, offset):
    return np.roll(spectrum, -offset, axis=0)


def coherent_metric(spectra, offset):
    ltf = tones.ltf_tones()
    return np.sum(np.abs(ltf @ shifted(spectra, offset)) ** 2)


def differential_metric(spectra, offset):
    ltf = tones.ltf_tones()
    active = tones.active_tones()
    pairs = [(tone, tone + 1) for tone in active if tone + 1 in active]
    low = tones.bin_of([pair[0] for pair in pairs])
    high = tones.bin_of([pair[1] for pair in pairs])
    moved = shifted(spectra, offset)
    terms = (moved[high] * ltf[high, None]) * np.conj(moved[low] * ltf[low, None])
    return np.abs(np.sum(terms))


def integer_offset(spectra, metric, search=8):
    offsets = np.arange(-search, search + 1)
    values = np.array([metric(spectra, offset) for offset in offsets])
    return offsets[np.argmax(values)], values


def sweep_integer_offset(trials=40):
    rows = []
    rng = np.random.default_rng(3)
    for true_offset in (0, 1, -2, 8):
        for advance in (0, 2, 4, 8):
            if true_offset and advance not in (0, 8):
                continue
            coherent_hits, differential_hits, ratios = 0, 0, []
            for trial in range(trials):
                packet = mr.Packet(channel=0, start=40, power_db=NOISE_DB + 20, symbols=1,
                                   cfo_hz=true_offset * tones.TONE_SPACING,
                                   fading="two_tap" if trial % 2 else "static", tap_delay=3,
                                   seed=int(rng.integers(1 << 30)))
                samples, _ = capture([packet], 1200, seed=int(rng.integers(1 << 30)))
                spectra = ltf_spectra(samples, 40, advance)
                found, values = integer_offset(spectra, coherent_metric)
                coherent_hits += found == true_offset
                ratios.append(np.sqrt(values[8 + true_offset] / np.max(np.delete(values, 8 + true_offset))))
                found, _ = integer_offset(spectra, differential_metric)
                differential_hits += found == true_offset
            rows.append([true_offset, advance, f"{coherent_hits}/{trials}", f"{np.median(ratios):.2f}",
                         f"{differential_hits}/{trials}"])
    table("DR-3 integer frequency offset from LTF symbol 1 at 20 dB SNR, search over +-8 tones. "
          "Window advance in samples.",
          ["true offset", "advance", "coherent correct", "coherent true/best other",
           "differential correct"], rows)


# DR-4

def run_drift(ppm, mode, symbols=1360, snr=10.0, seed=4, loop_delay=2):
    rng = np.random.default_rng(seed)
    start = 40.0
    packet = mr.Packet(channel=0, start=start, power_db=NOISE_DB + snr, symbols=symbols, ppm=ppm,
                       seed=int(rng.integers(1 << 30)))
    instants = int(start + packet.length / (1 + ppm * 1e-6)) + 200
    grid = np.arange(instants)
    noise = np.sqrt(mr.db_to_power(NOISE_DB) / 2)
    samples = np.stack([packet.receive(grid, antenna)
                        + noise * (rng.normal(size=instants) + 1j * rng.normal(size=instants))
                        for antenna in range(mr.ANTENNAS)], axis=1)

    first = int(np.ceil(start))
    _, fine, _ = fine_start(samples, first + int(rng.integers(0, 17)))
    active = tones.bin_of(tones.active_tones())
    ltf = tones.ltf_tones()
    estimate = np.zeros((tones.FFT_POINTS, mr.ANTENNAS), dtype=complex)
    for offset in (0, tones.FFT_POINTS):
        position = fine + tones.STF_SAMPLES + tones.LTF_CP_SAMPLES + offset - WINDOW_ADVANCE
        estimate[active] += np.fft.fft(samples[position:position + tones.FFT_POINTS], axis=0)[active] / ltf[active, None] / 2
    weight = np.sum(np.abs(estimate) ** 2, axis=1)

    moves, accumulator, sent, pending = 0, 0.0, 0, []
    errors, evm = [], []
    stretch = 1 / (1 + ppm * 1e-6)
    for symbol in range(symbols):
        nominal = tones.PREAMBLE_SAMPLES + symbol * tones.SYMBOL_SAMPLES + tones.CP_SAMPLES
        position = fine + nominal - WINDOW_ADVANCE + moves
        ideal = start + nominal * stretch - WINDOW_ADVANCE
        errors.append(position - ideal - (fine - start))
        spectra = np.fft.fft(samples[position:position + tones.FFT_POINTS], axis=0)
        combined = np.sum(np.conj(estimate) * spectra, axis=1)
        combined[active] /= weight[active]

        pilot_set = tones.pilot_set_of(symbol)
        pilot_tones = tones.PILOT_SET_TONES[pilot_set]
        pilot_phase = np.unwrap(np.angle(combined[tones.bin_of(pilot_tones)]
                                         * tones.pilot_values(symbol + 1)[symbol]))
        slope, intercept = np.polyfit(pilot_tones, pilot_phase, 1)
        data = tones.data_tones(pilot_set)
        corrected = combined[tones.bin_of(data)] * np.exp(-1j * (intercept + slope * data))
        sent_symbols = (1 - 2 * packet.bits[symbol, :, 0] + 1j * (1 - 2 * packet.bits[symbol, :, 1])) / np.sqrt(2)
        evm.append(np.mean(np.abs(corrected - sent_symbols) ** 2))

        # Residual timing from the pilot slope, plus the moves already made,
        # is the drift since the LTF.
        drift = -slope * tones.FFT_POINTS / (2 * np.pi) + moves
        if mode == "increment":
            correction = int(np.round(256 * drift)) - sent
        elif mode == "rate":
            rate = drift / (symbol + 1.5)
            correction = int(np.round(256 * rate))
        else:
            correction = 0
        sent += correction
        pending.append(correction)
        if len(pending) > loop_delay:
            accumulator += pending.pop(0) / 256
            if accumulator > 0.5:
                moves, accumulator = moves + 1, accumulator - 1
            elif accumulator < -0.5:
                moves, accumulator = moves - 1, accumulator + 1
    errors = np.array(errors)
    evm = np.array(evm)
    third = symbols // 3
    evm_db = [10 * np.log10(np.mean(evm[part])) for part in (slice(0, third), slice(third, 2 * third),
                                                               slice(2 * third, symbols))]
    return errors, moves, evm_db


def sweep_drift():
    rows = []
    for ppm in (40.0, -40.0):
        for mode in ("increment", "rate", "none"):
            errors, moves, evm_db = run_drift(ppm, mode)
            rows.append([f"{ppm:+.0f}", mode, f"{np.max(np.abs(errors)):.2f}", f"{errors[-1]:+.2f}", moves,
                         f"{evm_db[0]:.1f} {evm_db[1]:.1f} {evm_db[2]:.1f}"])
    table("DR-4 window tracking over 1360 data symbols (a 2047-octet packet at the lowest rate), "
          "10 dB SNR, two antennas, correction applied two symbols late.",
          ["ppm", "correction", "max window error", "last symbol error", "moves", "EVM dB by thirds"], rows)
    print("Window errors are in samples, relative to the window that the LTF timing would give")
    print("with no clock offset. 'increment' returns the change of the absolute drift estimate")
    print("in 1/256 instant, carrying the rounding. 'rate' returns the drift per symbol in")
    print("1/256 instant, so its rounding accumulates. 'none' never moves the window. Without")
    print("correction both signs fail, because the pilot slope wraps between pilots 12 tones")
    print("apart once the offset passes 5.3 samples.")
    print()


# SEGMENTED MATCHED FILTER

def sweep_matched_filter():
    coef_re, coef_im = tones.matched_filter_coefficients()
    coefficients = coef_re + 1j * coef_im
    stf = tones.stf_samples(np.arange(tones.STF_NEGATED_START))
    rows = []
    reference = None
    for offset in (0.0, 20.8e3, 36.6e3, 41.7e3):
        rotated = stf * np.exp(2j * np.pi * offset * np.arange(len(stf)) / tones.SAMPLE_RATE)
        powers = []
        for segments in (1, 2, 4):
            length = tones.MF_TAPS // segments
            best = 0.0
            for position in range(64, 64 + tones.STF_PERIOD):
                window = rotated[position:position + tones.MF_TAPS]
                sums = [coefficients[s * length:(s + 1) * length] @ window[s * length:(s + 1) * length]
                        for s in range(segments)]
                best = max(best, np.sum(np.abs(sums) ** 2) * segments)
            powers.append(best)
        if reference is None:
            reference = powers
        rows.append([f"{offset / 1e3:.1f}"] + [f"{10 * np.log10(max(p / r, 1e-12)):.1f}"
                                                 for p, r in zip(powers, reference)])
    table("Matched filter peak power against carrier offset, noise-free STF, 8-bit coefficients, "
          "relative to each form at zero offset (dB).",
          ["offset kHz", "32 coherent", "2 x 16", "4 x 8"], rows)
    print("Segment powers are added and scaled by the segment count, so that every form")
    print("reads the same at zero offset. With noise alone the scaled sum of S segments reads")
    print("S times the mean of the coherent sum, so 4 x 8 gives up "
          f"{10 * np.log10(4):.1f} dB of the statistic's")
    print("signal-to-noise ratio at zero offset.")
    print()


def main():
    print(f"Generated by python3 model/sweeps.py > model/sweeps.txt; do not edit. numpy {np.__version__}.")
    print()
    sweep_matched_filter()
    sweep_step_metric()
    sweep_fine_timing()
    sweep_integer_offset()
    sweep_drift()


if __name__ == "__main__":
    main()
    sys.stdout.flush()
