import os
import sys

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

import gen_sync_cases as cases  # noqa: E402
import synchronizer as sync  # noqa: E402
import tones  # noqa: E402

SNRS = (0, 2, 4, 6, 8, 10, 15, 20)
FADINGS = ("two_tap", "rayleigh")
TRIALS = 100
ADVANCE = 4
FLAG_EARLY = 24
FLAG_LATE = 72
CYCLIC_PREFIX = tones.CP_SAMPLES
AUTOCORRELATION_THRESHOLD = 0xB0 / 256   # DETECT_THRESHOLD[7:0] at reset


def flaggable(samples, start):
    """True if the lane's autocorrelation metric 4|P|^2/R^2 passes its reset
    threshold anywhere in the STF. A flag needs this and the matched filter."""
    x = np.array([[complex(*pair[antenna]) for pair in samples] for antenna in range(2)])
    products = (x[:, 16:] * np.conj(x[:, :-16])).sum(axis=0)
    energy = (np.abs(x) ** 2).sum(axis=0)
    p = np.convolve(products, np.ones(16), "valid")
    r = np.convolve(energy, np.ones(32), "valid")
    count = min(len(p), len(r))
    metric = 4 * np.abs(p[:count]) ** 2 / np.maximum(r[:count] ** 2, 1)
    return metric[start:start + sync.STF_NEGATED_START].max() > AUTOCORRELATION_THRESHOLD


def trial(rng, snr, stepped, fading):
    """Window start minus the true LTF start for one packet (None if the burst
    found no boundary), its tap delay, the stream and whether the lane could
    flag it."""
    start = 64 + rng.uniform()
    delay = int(rng.integers(1, 6))
    cfo = rng.uniform(-20e3, 20e3) + 8 * tones.TONE_SPACING * int(rng.integers(-1, 2))
    packet = cases.DigitalPacket(channel=0, start=start, power_db=-20.0, symbols=1, cfo_hz=cfo,
                                 fading=fading, tap_delay=delay, seed=int(rng.integers(1 << 30)))
    step = int(np.ceil(start)) + int(rng.integers(8, 57)) if stepped else None
    samples = cases.channel_samples(rng, [packet], snr, gain_step=step, length=900)

    flag_start = int(np.floor(start)) + int(rng.integers(-FLAG_EARLY, FLAG_LATE + 1))
    p_re, p_im = cases.flag_p(samples, int(np.ceil(start)))
    stream = sync.Stream.begin(0, 0, flag_start & 0xFF, p_re, p_im, ADVANCE)
    first = flag_start + sync.STF_NEGATED_START - sync.TIMING_LEAD
    stream.burst(samples[first:first + sync.TIMING_COUNT])
    if stream.failed:
        return None, delay, stream, flaggable(samples, int(np.ceil(start)))
    window = first + stream.timing_index - sync.TIMING_BIAS + sync.LTF1_START - sync.STF_NEGATED_START - ADVANCE
    assert window & 0xFF == stream.next_instant
    return window - (start + sync.LTF1_START), delay, stream, None


def coherence(stream):
    return stream.timing_coherent / max(stream.timing_weight, 1)


# BURSTS WITHOUT A BOUNDARY
NOISE_LEVELS = (-45, -35, -25)
LATE_RANGES = ((73, 150), (150, 570), (570, 1100))
LATE_SNRS = (6, 20)
EMPTY_TRIALS = 100


def empty_trial(rng, noise_db=None, snr=None, late=None):
    """True if a timing burst that holds no STF-LTF boundary passes the check."""
    if noise_db is not None:
        samples = cases.noise_samples(rng, noise_db, length=900)
        flag_start = 0
        p_re, p_im = cases.flag_p(samples, int(rng.integers(0, 400)))
    else:
        start = 64 + rng.uniform()
        packet = cases.DigitalPacket(channel=0, start=start, power_db=-20.0, symbols=10,
                                     cfo_hz=rng.uniform(-20e3, 20e3), fading="two_tap",
                                     tap_delay=int(rng.integers(1, 6)), seed=int(rng.integers(1 << 30)))
        samples = cases.channel_samples(rng, [packet], snr, length=2400)
        flag_start = int(np.floor(start)) + int(rng.integers(late[0], late[1]))
        p_re, p_im = cases.flag_p(samples, int(np.ceil(start)))
    stream = sync.Stream.begin(0, 0, flag_start & 0xFF, p_re, p_im, ADVANCE)
    first = flag_start + sync.STF_NEGATED_START - sync.TIMING_LEAD
    stream.burst(samples[first:first + sync.TIMING_COUNT])
    return not stream.failed, stream.timing_score


def main():
    rng = np.random.default_rng(int(sys.argv[1]) if len(sys.argv) > 1 else 7)
    header = ["SNR dB", "gain step"]
    for fading in FADINGS:
        header += [f"{fading} error", "late", "early", "lost"]
    rows = []
    totals = [0, 0, 0]
    lost_flaggable = []
    misses = []
    lowest = {}
    for snr in SNRS:
        for stepped in (False, True):
            row = [snr, "yes" if stepped else "no"]
            for fading in FADINGS:
                errors, late, early, lost = [], 0, 0, 0
                for _ in range(TRIALS):
                    error, delay, stream, could_flag = trial(rng, snr, stepped, fading)
                    score, ratio = lowest.get(snr, (1 << 20, 1.0))
                    lowest[snr] = (min(score, stream.timing_score), min(ratio, coherence(stream)))
                    if error is None:
                        lost += 1
                        if could_flag:
                            lost_flaggable.append(f"{fading} at {snr} dB")
                        continue
                    errors.append(error)
                    late += error > 0
                    early += error < -(CYCLIC_PREFIX - delay)
                totals[0] += late
                totals[1] += early
                totals[2] += lost
                if late or early or lost:
                    misses.append(f"{fading} at {snr} dB{' with a gain step' if stepped else ''}")
                span = f"{min(errors):+.1f} {max(errors):+.1f}" if errors else "-"
                row += [span, late, early, lost]
            rows.append(row)

    empty_header = ["timing burst", "passed", "of", "highest score"]
    empty_rows = []
    for noise_db in NOISE_LEVELS:
        results = [empty_trial(rng, noise_db=noise_db) for _ in range(EMPTY_TRIALS)]
        empty_rows.append([f"noise alone at {noise_db} dBFS", sum(passed for passed, _ in results), EMPTY_TRIALS,
                           max(score for _, score in results)])
    for snr in LATE_SNRS:
        for late in LATE_RANGES:
            results = [empty_trial(rng, snr=snr, late=late) for _ in range(EMPTY_TRIALS // 2)]
            empty_rows.append([f"flag {late[0]} to {late[1] - 1} late at {snr} dB", sum(passed for passed, _ in results),
                               EMPTY_TRIALS // 2, max(score for _, score in results)])

    print(f"Generated by python3 model/sync_timing_sweep.py > model/sync_timing_sweep.txt; do not edit. "
          f"numpy {np.__version__}.")
    print()
    print(f"Fine timing of the bit-accurate synchronizer model, {TRIALS} packets per cell. The flag's")
    print(f"start is drawn {FLAG_EARLY} instants early to {FLAG_LATE} late, the carrier offset within 20 kHz")
    print("plus -8, 0 or +8 tones, the start fractional, and the second tap 1 to 5 instants late")
    print("(two_tap) or absent (rayleigh, a flat fade per antenna). A gain step halves both antennas")
    print(f"8 to 56 instants into the STF. Errors are the LTF window start less the true LTF start,")
    print(f"in instants, with a window advance of {ADVANCE}.")
    print()
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("-" * width for width in widths)
    print(rule)
    print("  ".join(str(item).rjust(width) for item, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(item).rjust(width) for item, width in zip(row, widths)))
    print(rule)
    print()
    print("A window is late when it starts after the true LTF start, and early when it starts")
    print("more than the cyclic prefix less the tap delay before it. A packet is lost when its")
    print(f"burst fails the boundary check (score under {sync.TIMING_MIN_SCORE}, or products less than "
          f"1/{1 << sync.COHERENCE_SHIFT} coherent),")
    print("and then places no window. A lost packet counts as flaggable when the lane's")
    print("autocorrelation metric passes the reset DETECT_THRESHOLD anywhere in its STF, which a")
    print("flag needs.")
    print(f"Total late {totals[0]}, total early {totals[1]}, total lost {totals[2]}, "
          f"of them flaggable {len(lost_flaggable)}{': ' + ', '.join(lost_flaggable) if lost_flaggable else ''}.")
    if misses:
        print("Misses occur in: " + ", ".join(misses) + ".")
    print()
    print("Lowest best score and lowest coherence (magnitude of the product sum over the sum of")
    print("magnitudes) over both fadings, with and without a gain step:")
    for snr in SNRS:
        print(f"  {snr:2d} dB: score {lowest[snr][0]}, coherence {lowest[snr][1]:.3f}")
    print()
    print("Timing bursts that hold no STF-LTF boundary, with the check applied: noise alone")
    print("(flag P from the noise), and a two-tap packet flagged so late that the burst holds")
    print("only the end of the STF, the LTF or data. A passed burst places windows on no packet.")
    print()
    widths = [max(len(str(item)) for item in column) for column in zip(empty_header, *empty_rows)]
    rule = "  ".join("-" * width for width in widths)
    print(rule)
    print("  ".join(str(item).rjust(width) for item, width in zip(empty_header, widths)))
    print(rule)
    for row in empty_rows:
        print("  ".join(str(item).rjust(width) for item, width in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
