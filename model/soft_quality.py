import argparse
import copy
import os

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

import chain  # noqa: E402
import detector  # noqa: E402
import estimator  # noqa: E402
import signal as mr  # noqa: E402
import synchronizer as sync  # noqa: E402
import tones  # noqa: E402

NOISE_DB = -27.0
SYMBOLS = 20
CFO_LIMIT = 5000.0
WEAKER_DB = 12.0
WEAKER_EXTRA_SYMBOLS = 12
FLAG_WINDOW = 80
BITS_PER_SYMBOL = 2 * tones.DATA_TONES

# Level sweep: one packet at a time, at gain index 0
LEVELS = (-30, -35, -40, -44, -46, -48, -52)
LEVEL_SNR = 20
LEVEL_PACKETS = 100
LEVEL_SYMBOLS = 8
LEVEL_CFO_LIMIT = 20000.0

# case label, SNR per antenna (dB), packets, captured
CASES = (
    ("One packet", 11, 200, False),
    ("One packet", 14, 200, False),
    ("Captured, the weaker packet at 11 dB", 23, 100, True),
    ("Captured, the weaker packet at 14 dB", 26, 100, True),
)


class RecordedStream(sync.Stream):
    """Stream that keeps the NCO phase and step of every data window it derotates."""

    windows = []

    def burst(self, samples):
        kind = self.kind
        phase = self.phase
        first = self.next_instant
        frames = len(self.frames)
        result = super().burst(samples)
        if kind == sync.KIND_DATA and len(self.frames) > frames:
            RecordedStream.windows.append((first, phase, self.step))
        return result


# run_packet makes its own stream, so the class is swapped to see the NCO of each window
sync.Stream = RecordedStream


# KNOWN CHANNEL

def probe_of(packet):
    """The packet with every data symbol replaced by unit values on all active tones."""
    probe = copy.copy(packet)
    spectrum = np.zeros(tones.FFT_POINTS, dtype=complex)
    spectrum[tones.bin_of(tones.active_tones())] = 1.0
    probe.data_spectra = [spectrum] * packet.symbols
    return probe


def known_channel(probe, words, start, phase, step):
    """Bins of the noise-free probe through the gain index, window, derotation table and FFT scale of the data."""
    instants = np.arange(start, start + sync.WINDOW)
    offsets = np.arange(sync.WINDOW)
    table = ((phase + offsets * step) & sync.PHASE_MASK) >> 8
    rotation = np.exp(-2j * np.pi * table / 256)
    channel = []
    for antenna in range(2):
        gains = np.array([(words[n] >> (32 * antenna + 24)) & 0xF for n in instants])
        samples = probe.receive(instants, antenna) * mr.FULL_SCALE / 2.0 ** gains
        channel.append(np.fft.fft(samples * rotation) / 16)
    return channel


def bins_of(y):
    return np.array([complex(value.real, value.imag) for value in y])


def mrc_wrong(y0, y1, channel, symbol, bits):
    data_bins = tones.bin_of(tones.data_tones(tones.pilot_set_of(symbol)))
    combined = np.conj(channel[0]) * bins_of(y0) + np.conj(channel[1]) * bins_of(y1)
    decided = combined[data_bins]
    wrong = np.count_nonzero((decided.real < 0) != (bits[:, 0] == 1))
    return int(wrong + np.count_nonzero((decided.imag < 0) != (bits[:, 1] == 1)))


# ONE PACKET

def truth_bits(bits):
    value = 0
    for tone in range(bits.shape[0]):
        value |= int(bits[tone, 0]) << (2 * tone)
        value |= int(bits[tone, 1]) << (2 * tone + 1)
    return value


def scene_of(seed, snr, captured, noise_db=NOISE_DB, symbols=SYMBOLS, cfo_limit=CFO_LIMIT):
    """Words of channel 0, and the packet to decode."""
    rng = np.random.default_rng(seed)
    start = 120 + rng.uniform(0, 1)
    packets = []
    if captured:
        weaker = mr.Packet(channel=0, start=start, power_db=noise_db + snr - WEAKER_DB,
                           symbols=symbols + WEAKER_EXTRA_SYMBOLS, cfo_hz=rng.uniform(-cfo_limit, cfo_limit),
                           seed=7 * seed + 1)
        packets.append(weaker)
        start += tones.PREAMBLE_SAMPLES + tones.SYMBOL_SAMPLES + rng.integers(0, tones.SYMBOL_SAMPLES)
    packet = mr.Packet(channel=0, start=start, power_db=noise_db + snr, symbols=symbols,
                       cfo_hz=rng.uniform(-cfo_limit, cfo_limit), seed=7 * seed + 2)
    packets.append(packet)
    end = max(p.last_instant() for p in packets) + 300
    scene = mr.Scene(instants=end, packets=packets, noise_db=[noise_db], seed=7 * seed + 3, channels=1)
    rows, _ = scene.run()
    words = [(int(row[1]) << 32) | int(row[0]) for row in rows]
    return words, packet


def decode(seed, snr, captured, noise_db=NOISE_DB, symbols=SYMBOLS, cfo_limit=CFO_LIMIT):
    """Wrong signs per symbol of the estimator and of MRC, symbols without beats, the flag taken,
    and the estimates: integer offsets, NCO error in Hz at the first data window and header SINRs.

    A symbol without soft symbols, or never decoded, counts all its signs wrong.
    """
    words, packet = scene_of(seed, snr, captured, noise_db, symbols, cfo_limit)
    flags = chain.detect_channel(words)
    candidates = [f for f in flags if abs(f["absolute"] - detector.FLAG_AGE - packet.first_instant()) <= FLAG_WINDOW]
    if not candidates:
        return None
    flag = candidates[0]
    epoch = (flags.index(flag) + 1) & 7

    model = estimator.Estimator(ifo_range=chain.IFO_RANGE, soft_scale=chain.SOFT_SCALE)
    trace = {}
    RecordedStream.windows = []
    output = chain.run_packet(words, 0, epoch, flag, symbols, model, lambda text: None, trace)
    starts = [seek[0] for seek, frame in zip(trace["seeks"], trace["frames"]) if frame.kind == sync.KIND_DATA]
    data_bins = [entry for entry in trace["bins"] if entry[0] == sync.KIND_DATA]
    assert len(output) == len(data_bins) == len(starts) == len(RecordedStream.windows)
    probe = probe_of(packet)

    weights_wrong = [BITS_PER_SYMBOL] * symbols
    mrc_wrong_list = [BITS_PER_SYMBOL] * symbols
    missing = 0
    decoded = set()
    for (symbol, beats), (_, _, y0, y1), start, window in zip(output, data_bins, starts, RecordedStream.windows):
        if symbol >= symbols:
            continue
        decoded.add(symbol)
        first, phase, step = window
        assert start & 0xFF == first
        channel = known_channel(probe, words, start, phase, step)
        mrc_wrong_list[symbol] = mrc_wrong(y0, y1, channel, symbol, packet.bits[symbol])
        if beats is None:
            missing += 1
        else:
            weights_wrong[symbol] = bin(chain.sign_bits(beats) ^ truth_bits(packet.bits[symbol])).count("1")
    lost = symbols - len(decoded)
    estimates = {"ifo": trace["ifo"], "sinr": [], "nco_error": None}
    for symbol, beats in output:
        if symbol < symbols and beats is not None:
            estimates["sinr"].append(estimator.wrap(beats[0] >> 34, 8) / 8)
    if RecordedStream.windows:
        step = RecordedStream.windows[0][2]
        step -= (step >> (sync.PHASE_BITS - 1)) << sync.PHASE_BITS
        estimates["nco_error"] = step / (1 << sync.PHASE_BITS) * tones.SAMPLE_RATE - packet.cfo_hz
    return weights_wrong, mrc_wrong_list, missing + lost, flag["capture"], estimates


# TABLE

def fraction(wrong, total):
    if wrong == 0:
        return f"none of {total:,}"
    return f"{wrong:,} of {total:,} ({wrong / total:.1e})"


def print_table(header, rows, numeric):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("-" * width for width in widths)
    lines = []
    for row in [header] + rows:
        cells = [str(item).rjust(width) if right else str(item).ljust(width)
                 for item, width, right in zip(row, widths, numeric)]
        lines.append("  ".join(cells).rstrip())
    print(rule)
    print(lines[0])
    print(rule)
    for line in lines[1:]:
        print(line)
    print(rule)
def main():
    header = ["case", "SNR dB", "packets", "signs wrong", "MRC, known channel"]
    rows = []
    notes = []
    for label, snr, packets, captured in CASES:
        weights_wrong = mrc_wrong_total = missing = unflagged = not_captures = 0
        for seed in range(1, packets + 1):
            result = decode(seed, snr, captured)
            if result is None:
                unflagged += 1
                continue
            wrong, mrc, lost, capture, _ = result
            weights_wrong += sum(wrong)
            mrc_wrong_total += sum(mrc)
            missing += lost
            if captured and not capture:
                not_captures += 1
        weights_wrong += unflagged * SYMBOLS * BITS_PER_SYMBOL
        mrc_wrong_total += unflagged * SYMBOLS * BITS_PER_SYMBOL
        total = packets * SYMBOLS * BITS_PER_SYMBOL
        rows.append([label, snr, packets, fraction(weights_wrong, total), fraction(mrc_wrong_total, total)])
        if unflagged or missing or not_captures:
            notes.append(f"{label} at {snr} dB: {unflagged} packets not flagged, {missing} symbols without "
                         f"soft symbols, {not_captures} flags not marked as captures.")

    print(f"Generated by python3 model/soft_quality.py > model/soft_quality.txt; do not edit. "
          f"numpy {np.__version__}.")
    print()
    print("Signs of the soft symbols from the bit-exact detector lane, synchronizer, FFT and")
    print("estimator, chained as model/chain.py chains them. The channel is flat, one tap per")
    print(f"antenna with independent phases, QPSK data, {SYMBOLS} data symbols a packet, carrier offsets")
    print(f"within {CFO_LIMIT / 1000:.0f} kHz and start fractions drawn at random. SNR is per antenna and per")
    print(f"sample over the whole band, with the noise at {NOISE_DB:.0f} dBFS at gain index 0. A captured")
    print(f"packet starts in the second data symbol of a packet {WEAKER_DB:.0f} dB weaker, which has")
    print(f"{WEAKER_EXTRA_SYMBOLS} more data symbols and stays on air until after the captured one ends. Its")
    print("flag opens a capture, and it is decoded from that flag alone, as a RESTART replays it.")
    print()
    print("Packet n of every case uses seed n for the start and the offsets, 7n + 1 for the")
    print("weaker packet, 7n + 2 for the decoded packet and 7n + 3 for the noise, n from 1 to")
    print("the packet count.")
    print()
    print("The MRC column combines the same FFT bins by maximum-ratio combining with the known")
    print("channel. That channel is the noise-free response of the decoded packet to unit tones,")
    print("through the gain index, window, derotation and FFT scale that the data symbol had, so")
    print("it leaves out the estimation of the channel, the covariance and the weights. A packet")
    print("that was not flagged, or a symbol that gave no soft symbols, counts all its signs wrong.")
    print()
    print_table(header, rows, (False, True, True, False, False))
    print()
    if notes:
        for note in notes:
            print(note)
    else:
        print("Every packet was flagged, every captured packet's flag opened a capture, and every")
        print("data symbol gave soft symbols.")


# LEVEL SWEEP

def level_sweep(levels):
    header = ["level dBFS", "noise dBFS", "packets", "signs wrong", "symbols with 2 or more",
              "most in a symbol", "MRC, known channel", "NCO error Hz rms", "SINR field mean", "offsets not 0"]
    rows = []
    notes = []
    for level in levels:
        noise_db = level - LEVEL_SNR
        per_symbol = []
        mrc_total = missing = unflagged = offsets_wrong = 0
        nco_errors = []
        sinrs = []
        for seed in range(1, LEVEL_PACKETS + 1):
            result = decode(seed, LEVEL_SNR, False, noise_db, LEVEL_SYMBOLS, LEVEL_CFO_LIMIT)
            if result is None:
                unflagged += 1
                per_symbol += [BITS_PER_SYMBOL] * LEVEL_SYMBOLS
                mrc_total += LEVEL_SYMBOLS * BITS_PER_SYMBOL
                continue
            wrong, mrc, lost, _, estimates = result
            per_symbol += wrong
            mrc_total += sum(mrc)
            missing += lost
            offsets_wrong += any(offset != 0 for offset in estimates["ifo"])
            sinrs += estimates["sinr"]
            if estimates["nco_error"] is not None:
                nco_errors.append(estimates["nco_error"])
        total = LEVEL_PACKETS * LEVEL_SYMBOLS * BITS_PER_SYMBOL
        rms = float(np.sqrt(np.mean(np.square(nco_errors)))) if nco_errors else float("nan")
        mean = float(np.mean(sinrs)) if sinrs else float("nan")
        rows.append([f"{level:g}", f"{noise_db:g}", LEVEL_PACKETS, fraction(sum(per_symbol), total),
                     f"{sum(1 for w in per_symbol if w >= 2)} of {len(per_symbol)}", max(per_symbol),
                     fraction(mrc_total, total), f"{rms:.0f}", f"2^{mean:.2f}", offsets_wrong])
        if unflagged or missing:
            notes.append(f"At {level:g} dBFS: {unflagged} packets not flagged, {missing} symbols without soft symbols.")

    print(f"Generated by python3 model/soft_quality.py --levels > model/soft_levels.txt; do not edit. "
          f"numpy {np.__version__}.")
    print()
    print("Signs of the soft symbols from the chained bit-exact models, as in soft_quality.txt, for")
    print(f"one packet at a time at {LEVEL_SNR} dB SNR per antenna and falling input level, at gain index 0.")
    print(f"The channel is flat, with QPSK data, {LEVEL_SYMBOLS} data symbols a packet, carrier offsets within")
    print(f"{LEVEL_CFO_LIMIT / 1000:.0f} kHz and start fractions drawn at random. The level is the packet's power per")
    print("antenna. Packet n at every level uses the seeds of soft_quality.txt, n from 1 to the packet")
    print(f"count. A symbol has {BITS_PER_SYMBOL} signs, and one that gave no soft symbols counts all of them wrong.")
    print()
    print("NCO error is the NCO's frequency at the first data window less the packet's carrier")
    print("offset. SINR field mean is the mean of the headers' SINR field. The carrier offsets lie")
    print("within the lag-16 range, so every integer offset found should be 0, and the last column")
    print("counts the packets where it was not.")
    print()
    print_table(header, rows, (True, True, True, False, False, True, False, True, True, True))
    print()
    if notes:
        for note in notes:
            print(note)
    else:
        print("Every packet was flagged, and every data symbol gave soft symbols.")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Soft-symbol signs of the chained bit-exact models")
    parser.add_argument("--levels", action="store_true", help="sweep the input level at 20 dB SNR")
    parser.add_argument("--level", type=float, action="append", help="sweep only this level (dBFS)")
    arguments = parser.parse_args()
    if arguments.levels or arguments.level:
        level_sweep(arguments.level or LEVELS)
    else:
        main()
