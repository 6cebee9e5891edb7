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


def scene_of(seed, snr, captured):
    """Words of channel 0, and the packet to decode."""
    rng = np.random.default_rng(seed)
    start = 120 + rng.uniform(0, 1)
    packets = []
    if captured:
        weaker = mr.Packet(channel=0, start=start, power_db=NOISE_DB + snr - WEAKER_DB,
                           symbols=SYMBOLS + WEAKER_EXTRA_SYMBOLS, cfo_hz=rng.uniform(-CFO_LIMIT, CFO_LIMIT),
                           seed=7 * seed + 1)
        packets.append(weaker)
        start += tones.PREAMBLE_SAMPLES + tones.SYMBOL_SAMPLES + rng.integers(0, tones.SYMBOL_SAMPLES)
    packet = mr.Packet(channel=0, start=start, power_db=NOISE_DB + snr, symbols=SYMBOLS,
                       cfo_hz=rng.uniform(-CFO_LIMIT, CFO_LIMIT), seed=7 * seed + 2)
    packets.append(packet)
    end = max(p.last_instant() for p in packets) + 300
    scene = mr.Scene(instants=end, packets=packets, noise_db=[NOISE_DB], seed=7 * seed + 3, channels=1)
    rows, _ = scene.run()
    words = [(int(row[1]) << 32) | int(row[0]) for row in rows]
    return words, packet


def decode(seed, snr, captured):
    """Wrong signs of the estimator and of MRC, symbols without beats, and the flag taken."""
    words, packet = scene_of(seed, snr, captured)
    flags = chain.detect_channel(words)
    candidates = [f for f in flags if abs(f["absolute"] - detector.FLAG_AGE - packet.first_instant()) <= FLAG_WINDOW]
    if not candidates:
        return None
    flag = candidates[0]
    epoch = (flags.index(flag) + 1) & 7

    model = estimator.Estimator(ifo_range=chain.IFO_RANGE, soft_scale=chain.SOFT_SCALE)
    trace = {}
    RecordedStream.windows = []
    output = chain.run_packet(words, 0, epoch, flag, SYMBOLS, model, lambda text: None, trace)
    starts = [seek[0] for seek, frame in zip(trace["seeks"], trace["frames"]) if frame.kind == sync.KIND_DATA]
    data_bins = [entry for entry in trace["bins"] if entry[0] == sync.KIND_DATA]
    assert len(output) == len(data_bins) == len(starts) == len(RecordedStream.windows)
    probe = probe_of(packet)

    weights_wrong = mrc_wrong_total = missing = 0
    decoded = set()
    for (symbol, beats), (_, _, y0, y1), start, window in zip(output, data_bins, starts, RecordedStream.windows):
        if symbol >= SYMBOLS:
            continue
        decoded.add(symbol)
        first, phase, step = window
        assert start & 0xFF == first
        channel = known_channel(probe, words, start, phase, step)
        mrc_wrong_total += mrc_wrong(y0, y1, channel, symbol, packet.bits[symbol])
        if beats is None:
            missing += 1
            weights_wrong += BITS_PER_SYMBOL
        else:
            weights_wrong += bin(chain.sign_bits(beats) ^ truth_bits(packet.bits[symbol])).count("1")
    lost = SYMBOLS - len(decoded)
    weights_wrong += lost * BITS_PER_SYMBOL
    mrc_wrong_total += lost * BITS_PER_SYMBOL
    return weights_wrong, mrc_wrong_total, missing + lost, flag["capture"]


# TABLE

def fraction(wrong, total):
    if wrong == 0:
        return f"none of {total:,}"
    return f"{wrong:,} of {total:,} ({wrong / total:.1e})"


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
            wrong, mrc, lost, capture = result
            weights_wrong += wrong
            mrc_wrong_total += mrc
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
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("-" * width for width in widths)
    numeric = (False, True, True, False, False)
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
    print()
    if notes:
        for note in notes:
            print(note)
    else:
        print("Every packet was flagged, every captured packet's flag opened a capture, and every")
        print("data symbol gave soft symbols.")


if __name__ == "__main__":
    main()
