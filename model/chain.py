import argparse
import sys
from pathlib import Path

import detector
import estimator
import fft
import synchronizer as sync

ADVANCE = 4
IFO_RANGE = 8
SOFT_SCALE = 0x40


# CASE FILES

def signed12(value):
    value &= 0xFFF
    return value - 4096 if value >= 2048 else value


def read_samples(path):
    """Ring words per channel, {antenna 1, antenna 0}, one list per channel."""
    lines = Path(path).read_text().splitlines()
    rows = [[int(word, 16) for word in line.split()] for line in lines if line.strip() and not line.startswith("//")]
    channels = len(rows[0]) // 2
    return [[(row[channels + channel] << 32) | row[channel] for row in rows] for channel in range(channels)]


def read_truth(path):
    packets = []
    symbols = {}
    current = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "packet":
            values = dict(zip(fields[2::2], fields[3::2]))
            current = dict(index=int(fields[1]), channel=int(values["channel"]), start=int(values["start"]),
                           symbols=int(values["symbols"]), event=values["event"])
            packets.append(current)
            symbols[current["index"]] = []
        elif fields[0] == "symbol" and current is not None:
            symbols[current["index"]].append(int(fields[4], 16))
    for packet in packets:
        packet["signs"] = symbols[packet["index"]]
    return packets


def pair_of(word):
    low = word & 0xFFFFFFFF
    high = word >> 32
    return ((signed12(low >> 12), signed12(low)), (signed12(high >> 12), signed12(high)))


# UNITS

def detect_channel(words):
    """Flags of one channel, with absolute instants; open from the first flag on."""
    lane = detector.Lane()
    flags = []
    is_open = 0
    for index, word in enumerate(words):
        line = detector.Instant(instant=index & 0xFF, words=(word, 0), fill=min(index + 1, 33), open=(is_open, 0))
        _, found = lane.step(line)
        for flag in found:
            flag["absolute"] = index
            flags.append(flag)
            is_open = 1
    return flags


def transform(frame):
    """Bins of both antennas, indexed by bin number."""
    bins = []
    for antenna in range(2):
        re = [pair[antenna][0] for pair in frame.samples]
        im = [pair[antenna][1] for pair in frame.samples]
        out_re, out_im = fft.transform(re, im)
        y = [None] * fft.POINTS
        for position in range(fft.POINTS):
            y[fft.output_bin(position)] = estimator.Cx(out_re[position], out_im[position])
        bins.append(y)
    return bins


def run_packet(words, channel, epoch, flag, symbols, model, log, trace=None):
    """Chained run of one packet; returns the beats of each data symbol.

    trace, when given, collects the stream at each unit boundary: the frames
    into the FFT, the bins out of it, the corrections and the beats.
    """
    if trace is None:
        trace = {}
    for key in ("seeks", "frames", "bins", "ifo", "tcor", "beats"):
        trace.setdefault(key, [])
    stream = sync.Stream.begin(channel, epoch, flag["start"], flag["p_re"], flag["p_im"], ADVANCE)
    absolute = flag["absolute"] - detector.FLAG_AGE + sync.STF_NEGATED_START - sync.TIMING_LEAD
    output = []
    issued = 0
    while True:
        kind = stream.kind
        count = sync.TIMING_COUNT if kind == sync.KIND_TIMING else sync.WINDOW
        if stream.open and absolute + count > len(words):
            log(f"channel {channel}: burst at instant {absolute} runs past the case")
            break
        first = stream.next_instant
        stream.burst([pair_of(words[absolute + k]) for k in range(count)] if stream.open else [])
        if stream.ended:
            break

        # The restart controller closes the stream once it has counted the last symbol
        if kind == sync.KIND_DATA:
            issued += 1
            if issued == symbols:
                stream.open = False
        if kind == sync.KIND_TIMING:
            log(f"channel {channel}: flip at instant {absolute + stream.timing_index - sync.TIMING_BIAS}, "
                f"score {stream.timing_score}, step {stream.step}, "
                f"LTF1 window at {absolute + count + sync.signed8(stream.next_instant - first - count)}")
        else:
            frame = stream.frames[-1]
            y0, y1 = transform(frame)
            trace["frames"].append(frame)
            trace["bins"].append((frame.kind, frame.symbol, y0, y1))
            if frame.kind == sync.KIND_LTF1:
                offset = model.ltf1(channel, epoch, y0, y1)
                stream.ifo(offset)
                trace["ifo"].append(offset)
                log(f"channel {channel}: integer offset {offset} tones")
            elif frame.kind == sync.KIND_LTF2:
                model.ltf2(channel, epoch, y0, y1)
                log(f"channel {channel}: mean SINR {model.state[channel].sinr_mean / 8:.2f} (log2)")
            else:
                known = len(model.tcor_results)
                beats = model.data(channel, epoch, frame.symbol, y0, y1)
                output.append((frame.symbol, beats))
                trace["beats"].append(beats)
                if len(model.tcor_results) > known:
                    stream.tcor(model.tcor_results[-1][1])
                    trace["tcor"].append(model.tcor_results[-1][1])
        trace["seeks"].append((absolute + count + sync.signed8(stream.next_instant - first - count), kind))
        absolute += count + sync.signed8(stream.next_instant - first - count)
    return output


# HARD DECISIONS

def sign_bits(beats):
    """Sign bits in the truth's order: data tone t's I at bit 2t, Q at 2t+1."""
    value = 0
    for beat_index, beat in enumerate(beats[1:]):
        for lane in range(4):
            word = (beat >> (16 * lane)) & 0xFFFF
            tone = 4 * beat_index + lane
            value |= int(word & 0x80 != 0) << (2 * tone)
            value |= int(word & 0x8000 != 0) << (2 * tone + 1)
    return value


def run_case(folder, verbose=True):
    folder = Path(folder)
    words = read_samples(folder / "samples.hex")
    packets = read_truth(folder / "truth.txt")
    model = estimator.Estimator(ifo_range=IFO_RANGE, soft_scale=SOFT_SCALE)
    log = print if verbose else (lambda text: None)
    failures = 0
    for channel in range(len(words)):
        flags = detect_channel(words[channel])
        truth = [p for p in packets if p["channel"] == channel]
        for flag in flags:
            log(f"channel {channel}: flag at instant {flag['absolute']}, start {flag['absolute'] - detector.FLAG_AGE}, "
                f"P ({flag['p_re']}, {flag['p_im']})")
        for packet in truth:
            candidates = [f for f in flags if abs(f["absolute"] - detector.FLAG_AGE - packet["start"]) <= 80]
            if not candidates:
                log(f"channel {channel}: packet {packet['index']} was not flagged")
                failures += 1
                continue
            flag = candidates[0]
            epoch = (flags.index(flag) + 1) & 7
            output = run_packet(words[channel], channel, epoch, flag, packet["symbols"], model, log)
            for symbol, beats in output:
                if symbol >= len(packet["signs"]):
                    continue
                if beats is None:
                    log(f"channel {channel} packet {packet['index']} symbol {symbol}: no beats")
                    failures += 1
                    continue
                wrong = bin(sign_bits(beats) ^ packet["signs"][symbol]).count("1")
                sinr = estimator.wrap(beats[0] >> 34, 8) / 8
                log(f"channel {channel} packet {packet['index']} symbol {symbol}: "
                    f"{wrong} of 192 hard decisions wrong, header SINR 2^{sinr:.2f}")
                if wrong > 0:
                    failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Chained run of the bit-accurate models on a top-level case")
    parser.add_argument("case", nargs="+", help="case folder, such as tests/cases/single")
    args = parser.parse_args()
    total = 0
    for folder in args.case:
        print(f"case {folder}")
        total += run_case(folder)
    print("CHAIN PASS" if total == 0 else f"CHAIN FAIL: {total} symbols or packets wrong")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
