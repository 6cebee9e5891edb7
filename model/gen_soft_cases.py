import argparse
import importlib.util
import os
import sys
from pathlib import Path

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

import chain  # noqa: E402
import detector  # noqa: E402
import estimator  # noqa: E402
import signal as mr  # noqa: E402
import tones  # noqa: E402
from gen_cases import level, noise_levels  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases" / "cov"
COMMAND = "model/gen_soft_cases.py"

# The testbench's truth format is written by its own generator, loaded by path
# because it lives beside the testbench.
_spec = importlib.util.spec_from_file_location("tb_patterns", ROOT / "tests" / "gen_tb_patterns.py")
patterns = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(patterns)


# INTERFERER

class Tone:
    """A carrier at a fixed frequency, seen by the two antennas with their own gain and phase."""

    def __init__(self, channel, first, last, power_db, bin_offset, gains):
        self.channel = channel
        self.first = first
        self.last = last
        self.power_db = power_db
        self.bin_offset = bin_offset
        self.taps = [[(0, gain)] for gain in gains]

    def first_instant(self):
        return self.first

    def last_instant(self):
        return self.last

    def receive(self, instants, antenna):
        instants = np.asarray(instants, dtype=float)
        amplitude = np.sqrt(mr.db_to_power(self.power_db))
        phase = 2 * np.pi * self.bin_offset * instants / tones.FFT_POINTS
        inside = (instants >= self.first) & (instants <= self.last)
        return np.where(inside, amplitude * self.taps[antenna][0][1] * np.exp(1j * phase), 0)


# CASES
# Channel 0 carries a packet whose gain drops two steps in its STF, which
# leaves small channel estimates and a large norm shift in the weights.
# Channel 1 carries one with a carrier
# between tones 21 and 22 from the first LTF window on, 10 dB below the
# packet and from another direction. Half a tone off the grid, the carrier
# turns by half a cycle from one LTF symbol to the next, so it drops out of
# H and fills the covariance of the groups around it.

def case_soft_exact(channels):
    first = mr.Packet(channel=0, start=20.3, power_db=level(0, 20.0), symbols=2, cfo_hz=2.2e3,
                      fading="two_tap", tap_delay=4, seed=1100)
    second = mr.Packet(channel=1, start=24.2, power_db=level(1, 20.0), symbols=2, cfo_hz=-1.4e3, seed=1101)
    window = second.first_instant() + tones.STF_SAMPLES + tones.LTF_CP_SAMPLES - 8
    carrier = Tone(channel=1, first=window, last=second.last_instant(), power_db=second.power_db - 10.0,
                   bin_offset=21.5, gains=[1.0, 0.8 * np.exp(2.1j)])
    step = mr.GainStep(instant=first.first_instant() + 100, channel=0, antenna=-1, steps=2)
    scene = mr.Scene(instants=1344, packets=[first, second, carrier], noise_db=noise_levels(channels),
                     gain_steps=[step], seed=24, channels=channels)
    return scene, [first, second]


CASES = {
    "soft_exact": (case_soft_exact, "two 2-symbol packets on channels 0 and 1 at 20 dB SNR, the first "
                                    "with two gain steps in its STF, the second under a carrier 10 dB "
                                    "below it from the first LTF window on"),
}


# EXPECTED SYMBOLS

def expected_symbols(words, packets, log):
    """Header and beats of every data symbol, from the chained unit models."""
    channels = words.shape[1] // 2
    per_channel = [[(int(row[channels + c]) << 32) | int(row[c]) for row in words] for c in range(channels)]
    model = estimator.Estimator(ifo_range=chain.IFO_RANGE, soft_scale=chain.SOFT_SCALE)
    symbols = []
    wrong = []
    for packet in packets:
        channel = packet.channel
        flags = chain.detect_channel(per_channel[channel])
        near = [f for f in flags if abs(f["absolute"] - detector.FLAG_AGE - packet.first_instant()) <= 80]
        if not near:
            raise SystemExit(f"{COMMAND}: the packet on channel {channel} is not flagged")
        epoch = (flags.index(near[0]) + 1) & 7
        output = chain.run_packet(per_channel[channel], channel, epoch, near[0], packet.symbols, model, log)
        if [symbol for symbol, _ in output] != list(range(packet.symbols)):
            raise SystemExit(f"{COMMAND}: channel {channel} gave symbols {[s for s, _ in output]}")
        for symbol, beats in output:
            if beats is None:
                raise SystemExit(f"{COMMAND}: channel {channel} symbol {symbol} was dropped")
            truth = sum(int(word) << (32 * k) for k, word in enumerate(patterns.sign_words(packet.bits[symbol])))
            wrong.append(bin(chain.sign_bits(beats) ^ truth).count("1"))
            symbols.append(beats)
    return symbols, wrong


# FILES

def write_case(name, channels):
    build, text = CASES[name]
    scene, packets = build(channels)
    words, _ = scene.run()
    symbols, wrong = expected_symbols(words, packets, lambda line: None)
    folder = CASES_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    note = f"// Generated by {COMMAND}; do not edit.\n"

    with open(folder / "samples.hex", "w") as out:
        out.write(note)
        for row in words:
            out.write(" ".join(patterns.hex_word(int(word)) for word in row) + "\n")

    # A symbol on which the model's own signs differ from the sent bits is
    # marked with that count, so the hard-decision check passes over it.
    records = [patterns.own_packet(packet, scene.noise_db) for packet in packets]
    position = 0
    for record in records:
        record["ref_errors"] = wrong[position:position + record["symbols"]]
        position += record["symbols"]
    truth = patterns.truth_words(records, len(words), 1, [0], channels)
    with open(folder / "truth.hex", "w") as out:
        out.write(note)
        out.write("".join(patterns.hex_word(word) + "\n" for word in truth))

    with open(folder / "symbols.hex", "w") as out:
        out.write(note)
        out.write(f"{len(symbols):016x}\n")
        for beats in symbols:
            out.write("".join(f"{beat:016x}\n" for beat in beats))

    with open(folder / "README", "w") as out:
        out.write(f"Generated by {COMMAND}: {text}; {channels} channels and {len(words)} instants. "
                  f"samples.hex and truth.hex are in the testbench's own format. symbols.hex holds the "
                  f"count of data symbols, then for each its FEC header and 24 beats as the chained unit "
                  f"models give them.\n")
    print(f"{name}: {len(words)} instants, {len(symbols)} symbols, model sign errors {wrong}")


def main():
    parser = argparse.ArgumentParser(description="Write the exact soft-symbol cases of the second testbench.")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write")
    arguments = parser.parse_args()
    for name in arguments.names:
        if name not in CASES:
            raise SystemExit(f"unknown case {name}")
        write_case(name, mr.CHANNELS)


if __name__ == "__main__":
    main()
