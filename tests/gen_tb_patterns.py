#!/usr/bin/env python3
import argparse
import importlib.util
import os
import sys
from pathlib import Path

# One thread for numpy, since the scenes are small
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import tones  # noqa: E402

# The model's signal.py shares its name with a standard module, so it is loaded by path.
_spec = importlib.util.spec_from_file_location("model_signal", ROOT / "model" / "signal.py")
lanes = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(lanes)

CASES = ROOT / "tests" / "cases"
MAGIC = 0x54425431
HEADER_WORDS = 8
PACKET_WORDS = 8
NOISE_DB = -50.0
COMMAND = "tests/gen_tb_patterns.py"
BASE_CHANNELS = 4
TONE_HZ = tones.SAMPLE_RATE / tones.FFT_POINTS


# The four-channel cases stand in tests/cases beside the model's folders.
# Every other channel count has a folder of its own, with the model's cases
# written into it by this script, in the same layout.
def case_root(channels):
    return CASES if channels == BASE_CHANNELS else CASES / f"tb_{channels}ch"


# OWN CASES
# Two waves on every channel, the second after the first has ended
# everywhere, so that a reset or a lost round in the first wave leaves fresh
# preambles after it.
# Above four channels the starts are 8 instants apart, just over the 7.4
# instants that one timing burst holds the synchronizer.
def waves(channels):
    spacing = 20 if channels <= BASE_CHANNELS else 8
    packet_instants = tones.PREAMBLE_SAMPLES + tones.SYMBOL_SAMPLES
    second = 16 + spacing * (channels - 1) + packet_instants + 24
    packets = []
    for c in range(channels):
        packets.append(lanes.Packet(c, 16 + spacing * c, NOISE_DB + 25 - (c % 3), 1, seed=200 + c))
        packets.append(lanes.Packet(c, second + spacing * c, NOISE_DB + 23 + (c % 3), 1, seed=300 + c))
    return lanes.Scene(instants=second + spacing * (channels - 1) + packet_instants + 24, packets=packets,
                       noise_db=[NOISE_DB] * channels, seed=12, channels=channels)


OWN_CASES = {"waves": waves}

# Model cases behind each run, played one after another
MODEL_CASES = {
    "workload": ["workload"],
    "strong_under_weak": ["strong_under_weak"],
    "back_to_back": ["back_to_back"],
    "gain_step": ["gain_step"],
    "large_cfo": ["large_cfo", "idle"],
    "ifo_drift": ["ifo", "drift"],
    "second_match": ["second_match"],
    "step_in_preamble": ["step_in_preamble"],
    "low_level": ["low_level"],
    "dip_phantom": ["dip_phantom"],
    "late_half": ["late_half"],
}
EVENTS = {"DETECT": 1, "RESTART": 2}


# FILES
def hex_word(value):
    return f"{value & 0xFFFFFFFF:08x}"


def sign_words(bits):
    words = []
    for tone_group in range(tones.DATA_TONES // 16):
        word = 0
        for tone in range(16):
            i_bit, q_bit = bits[16 * tone_group + tone]
            word |= int(i_bit) << (2 * tone) | int(q_bit) << (2 * tone + 1)
        words.append(word)
    return words


def truth_words(packets, instants, source, part_starts, channels):
    words = [MAGIC, instants, len(packets), source, len(part_starts)] + (part_starts[1:] + [0, 0])[:2] + [channels]
    symbols = []
    first_symbol_word = HEADER_WORDS + PACKET_WORDS * len(packets)
    for packet in packets:
        words += [packet["channel"], packet["start"], round(16 * packet["power_db"]), round(16 * packet["snr_db"]),
                  packet["symbols"], first_symbol_word + len(symbols), packet["event"], packet.get("flag", 0)]
        for sign, errors in zip(packet["signs"], packet["ref_errors"]):
            symbols += sign + [errors]
    return words + symbols


def own_packet(packet, noise_db):
    return {"channel": packet.channel, "start": packet.first_instant(), "power_db": packet.power_db,
            "snr_db": packet.power_db - noise_db[packet.channel], "symbols": packet.symbols, "event": 0,
            "signs": [sign_words(bits) for bits in packet.bits], "ref_errors": [0] * packet.symbols}


# Reads the model's truth.txt: packet lines and the symbol lines under them.
def read_model_truth(path, offset):
    instants = None
    channels = None
    packets = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "instants":
            instants = int(fields[1])
        elif fields[0] == "channels":
            channels = int(fields[1])
        elif fields[0] == "packet":
            values = dict(zip(fields[2::2], fields[3::2]))
            packets.append({"channel": int(values["channel"]), "start": int(values["start"]) + offset,
                            "power_db": float(values["power_db"]), "snr_db": float(values["snr_db"]),
                            "symbols": int(values["symbols"]), "event": EVENTS[values["event"]],
                            "signs": [], "ref_errors": []})
        elif fields[0] == "symbol":
            number = int(fields[4], 16)
            packets[-1]["signs"].append([(number >> (32 * k)) & 0xFFFFFFFF for k in range(tones.DATA_TONES // 16)])
            packets[-1]["ref_errors"].append(int(fields[6]))
    if instants is None or channels is None:
        raise SystemExit(f"{path}: no instants or channels line")
    for packet in packets:
        if len(packet["signs"]) != packet["symbols"]:
            raise SystemExit(f"{path}: packet on channel {packet['channel']} lists {len(packet['signs'])} of "
                             f"{packet['symbols']} symbols")
    return instants, channels, packets


def write_lines(path, lines, note):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {COMMAND}{note}; do not edit.\n")
        for line in lines:
            handle.write(line + "\n")


def write_readme(folder, text):
    with open(folder / "README", "w") as handle:
        handle.write(f"Generated by {COMMAND}: {text}\n")


def write_own(name, build, channels):
    folder = case_root(channels) / f"tb_{name}"
    folder.mkdir(parents=True, exist_ok=True)
    scene = build(channels)
    words, _ = scene.run()
    check_flags(name, scene, words)
    rows = [" ".join(hex_word(int(w)) for w in row) for row in words]
    packets = [own_packet(p, scene.noise_db) for p in scene.packets]
    write_lines(folder / "samples.hex", rows, f" ({name})")
    write_lines(folder / "truth.hex", [hex_word(w) for w in truth_words(packets, len(rows), 1, [0], channels)],
                f" ({name})")
    write_readme(folder, f"stimulus and truth of the testbench case {name}, {channels} channels, {len(rows)} "
                         f"instants and {len(packets)} packets.")
    print(f"tb_{name}: {channels} channels, {len(rows)} instants, {len(packets)} packets")


def write_converted(name, parts, channels, flags=None):
    root = case_root(channels)
    folder = root / f"tb_{name}"
    folder.mkdir(parents=True, exist_ok=True)
    stale = folder / "samples.hex"
    if stale.exists() and parts != [folder.name]:
        stale.unlink()
    packets = []
    starts = []
    total = 0
    for part in parts:
        starts.append(total)
        instants, part_channels, part_packets = read_model_truth(root / part / "truth.txt", total)
        if part_channels != channels:
            raise SystemExit(f"{root / part}/truth.txt has {part_channels} channels, not {channels}: "
                             f"rerun the case generator with the same count")
        packets += part_packets
        total += instants
    for packet, flag in zip(packets, flags or []):
        packet["flag"] = flag
    source = " + ".join(str((root / part / "truth.txt").relative_to(ROOT)) for part in parts)
    write_lines(folder / "truth.hex", [hex_word(w) for w in truth_words(packets, total, 0, starts, channels)],
                f" from {source}")
    where = "in this folder" if parts == [folder.name] else "read from the model's folders"
    write_readme(folder, f"truth of the testbench run {name} from {source}, {channels} channels, {total} "
                         f"instants and {len(packets)} packets; the samples are {where}.")
    print(f"tb_{name}: {channels} channels, {total} instants, {len(packets)} packets from {', '.join(parts)}")


# SCENES FROM THE MODEL'S CASES
# Above four channels the runs keep their length by packing the model's
# four-channel cases side by side on channel groups. Each packet keeps its
# parameters and its SNR on its new channel.
def moved(packet, channel):
    import gen_cases
    snr = packet.power_db - gen_cases.noise_db(packet.channel)
    packet.channel = channel
    packet.power_db = gen_cases.level(channel, snr)
    return packet


def regroup(channels, instants, seed, groups):
    """Scene from (builder, channel map, delay) groups, each builder one of the model's cases."""
    import gen_cases
    packets = []
    steps = []
    for build, targets, delay in groups:
        scene = build(channels)
        for packet in scene.packets:
            if packet.channel in targets:
                packet.start += delay
                packets.append(moved(packet, targets[packet.channel]))
        for step in scene.gain_steps:
            if step.channel in targets:
                step.channel = targets[step.channel]
                step.instant += delay
                steps.append(step)
    return gen_cases.mr.Scene(instants=instants, packets=packets, noise_db=gen_cases.noise_levels(channels),
                              gain_steps=steps, seed=seed, channels=channels)


# The model's workload with two data symbols, so that every channel is
# receiving data in the same symbol periods and the run stays short. The
# detector model misses the model's own channel 5 at twelve channels, a
# two-tap packet starting 0.64 of an instant after a sample, so fractions
# from 0.5 to 0.7 are moved 0.4 earlier.
def short_workload(channels):
    import gen_cases
    mr = gen_cases.mr
    packets = []
    for channel in range(channels):
        rng = gen_cases.np.random.default_rng(100 + channel)
        fraction = rng.uniform(0, 1)
        if 0.5 <= fraction < 0.7:
            fraction -= 0.4
        packets.append(mr.Packet(channel=channel, start=16 + 5 * channel + fraction,
                                 power_db=gen_cases.level(channel, 20.0), symbols=2,
                                 cfo_hz=rng.uniform(-5e3, 5e3), fading="two_tap" if channel % 2 else "static",
                                 tap_delay=3 + channel % 4, seed=200 + channel))
    instants = max(packet.last_instant() for packet in packets) + 25
    return mr.Scene(instants=instants, packets=packets, noise_db=gen_cases.noise_levels(channels), seed=11,
                    channels=channels)


# The first three channels of the model's workload, its offset case with
# the packet at offset 0 on channel 3, the large offsets on channels 7 to 9
# and the drift on channels 10 and 11. The groups start 20 instants apart,
# so that the twelve preambles come about five instants apart, as in the
# workload.
def backpressure(channels):
    import gen_cases
    return regroup(channels, 1560, 16, [(gen_cases.case_workload, {0: 0, 1: 1, 2: 2}, 0),
                                        (gen_cases.case_ifo, {3: 3, 0: 4, 1: 5, 2: 6}, 20),
                                        (gen_cases.case_large_cfo, {0: 7, 1: 8, 2: 9}, 40),
                                        (gen_cases.case_drift, {0: 10, 1: 11}, 60)])


# Pairs of packets on every channel. The even channels, one of each ring,
# carry a packet A and a stronger B under it, and every B starts in the same
# instant, so that the lanes flag their captures together. Channel 1 has a
# packet and a second one two instants after its end, channel 3 a busy
# packet, and the model's gain-step packets follow on the odd channels from
# 5 on, as far as the count allows. The testbench sends stray words at
# instant 4, whose dropped round refills the detector sums, so every packet
# starts at least 60 instants later, past the refill's blind range.
PAIRS_LEAD = 64


def packet_pairs(channels):
    import gen_cases
    mr = gen_cases.mr
    combos = [(10.0, 10.0), (10.0, 20.0), (20.0, 10.0), (20.0, 20.0)]
    pairs = channels // 2
    capture_start = PAIRS_LEAD + 3 * (pairs - 1) + tones.PREAMBLE_SAMPLES + tones.SYMBOL_SAMPLES + 37
    packets = []
    for ring in range(pairs):
        channel = 2 * ring
        snr_a, stronger = combos[ring % len(combos)]
        first = mr.Packet(channel=channel, start=PAIRS_LEAD + 3 * ring, power_db=gen_cases.level(channel, snr_a),
                          symbols=6, cfo_hz=2e3 * (ring % 4 - 1.5), seed=300 + ring, label="A")
        second = mr.Packet(channel=channel, start=capture_start, power_db=first.power_db + stronger, symbols=1,
                           cfo_hz=-3e3 * (ring % 4 - 1.5), fading="two_tap", seed=310 + ring, label="B")
        packets += [first, second]
    first = mr.Packet(channel=1, start=PAIRS_LEAD, power_db=gen_cases.level(1, 20.0), symbols=1, seed=500, label="A")
    packets.append(first)
    packets.append(mr.Packet(channel=1, start=first.last_instant() + 3, power_db=gen_cases.level(1, 20.0), symbols=1,
                             cfo_hz=-2e3, fading="two_tap", seed=501, label="B"))
    packets.append(mr.Packet(channel=3, start=PAIRS_LEAD + 44, power_db=gen_cases.level(3, 20.0), symbols=3,
                             cfo_hz=1e3, seed=513))
    steps = []
    targets = [channel for channel in (5, 7, 9, 11) if channel < channels]
    if targets:
        scene = gen_cases.case_gain_step(channels)
        delay = PAIRS_LEAD - 16
        for packet in scene.packets[:len(targets)]:
            packet.start += delay
            packets.append(moved(packet, targets[packet.channel]))
        for step in scene.gain_steps:
            if step.channel < len(targets):
                step.channel = targets[step.channel]
                step.instant += delay
                steps.append(step)
    instants = max(packet.last_instant() for packet in packets) + 25
    return mr.Scene(instants=instants, packets=packets, noise_db=gen_cases.noise_levels(channels), gain_steps=steps,
                    seed=14, channels=channels)


SCENES = {"workload": short_workload, "fec_backpressure": backpressure, "packet_pairs": packet_pairs}


# CAPTURE EDGE
# Channel 9, the second channel of lane 4, carries packet A and, once A's
# reference has frozen, a stronger B whose best instant reads 1 to 3 steps
# of 1/256 under A's reference plus the capture margin, so that the model
# leaves B uncaptured. Bit 2 of that reference is set. B is a preamble alone
# and A's data under it is not judged. B's level was found by bisection on
# this scene and is checked when the case is written; the scene's length is
# fixed, because the noise of every channel is drawn from one generator in
# turn.
#
# On channel 10 antenna 1 runs four gain indices above antenna 0. Its
# filter power at the flag is then about eight octaves lower, with its
# leading one near bit 10, and its strength level with antenna 0's.
#
# Channel 6's packet ends 8 instants after channel 10's, so that its symbol
# waits in the estimator's queue while the testbench holds the decoder off
# behind channel 10's. The six symbols before it, two of them on channel 5,
# put it in the third of the queue's four entries.
EDGE_INSTANTS = 1750
EDGE_CHANNEL = 9
EDGE_OVER_DB = 5.64
EDGE_STEPS_UNDER = (1, 3)
GAIN_CHANNEL = 10
GAIN_STEPS = 4
QUEUED_CHANNEL = 6


def capture_edge(channels, over_db=EDGE_OVER_DB):
    import gen_cases
    mr = gen_cases.mr
    first = mr.Packet(channel=EDGE_CHANNEL, start=60.4, power_db=gen_cases.level(EDGE_CHANNEL, 10.0), symbols=3,
                      seed=601, label="A")
    second = mr.Packet(channel=EDGE_CHANNEL, start=760.7, power_db=first.power_db + over_db, symbols=0,
                       fading="two_tap", seed=602, label="B")
    packets = [first, second,
               mr.Packet(channel=5, start=200.2, power_db=gen_cases.level(5, 20.0), symbols=2, cfo_hz=-2e3, seed=73),
               mr.Packet(channel=GAIN_CHANNEL, start=440.3, power_db=gen_cases.level(GAIN_CHANNEL, 20.0), symbols=1,
                         seed=72),
               mr.Packet(channel=QUEUED_CHANNEL, start=448.3, power_db=gen_cases.level(QUEUED_CHANNEL, 20.0),
                         symbols=1, cfo_hz=1.5e3, seed=71)]
    steps = [mr.GainStep(instant=5, channel=GAIN_CHANNEL, antenna=1, steps=GAIN_STEPS)]
    return mr.Scene(instants=EDGE_INSTANTS, packets=packets, noise_db=gen_cases.noise_levels(channels),
                    gain_steps=steps, seed=21, channels=channels)


def edge_margin(scene, words):
    """Steps of 1/256 by which B's best open instant stays under the capture bar, and A's reference."""
    import detector
    first, second = [packet for packet in scene.packets if packet.channel == EDGE_CHANNEL]
    lane, _, metrics = run_detector(scene, words, EDGE_CHANNEL)
    reference = lane.channels[0].reference
    best = max(record["strength"] for record in metrics[second.first_instant():first.last_instant() + 1]
               if record["judged"] and record["pass_filter"] and (record["pass_autocorr"] or record["pass_alone"]))
    return reference + detector.DEFAULT_MARGIN - best, reference


# Every packet must be flagged by the detector model within the testbench's
# start tolerance, with each channel open from a flag to the end of the
# packet it found.
START_TOLERANCE = 24


def packet_spans(scene, channel):
    return [(packet.first_instant(), packet.first_instant() + packet.length - 1)
            for packet in scene.packets if hasattr(packet, "symbols") and packet.channel == channel]


def run_detector(scene, words, channel):
    """The detector model on one channel; returns the lane, its flags and the metrics of every instant."""
    import detector
    channels = scene.channels
    own = packet_spans(scene, channel)
    lane = detector.Lane()
    flags = []
    metrics = []
    open_until = -1
    for index, row in enumerate(words):
        word = (int(row[channels + channel]) << 32) | int(row[channel])
        line = detector.Instant(instant=index & 0xFF, words=(word, 0), fill=min(index + 1, 33),
                                open=(int(index <= open_until), 0))
        step_metrics, step_flags = lane.step(line)
        metrics.append(step_metrics[0])
        for flag in step_flags:
            flag["first"] = index - detector.FLAG_AGE
            flags.append(flag)
            near = [last for first, last in own if abs(flag["first"] - first) <= START_TOLERANCE]
            open_until = max(near) if near else open_until
    return lane, flags, metrics


def check_flags(name, scene, words):
    missed = []
    for channel in range(scene.channels):
        _, flags, _ = run_detector(scene, words, channel)
        missed += [(channel, first) for first, _ in packet_spans(scene, channel)
                   if not any(abs(flag["first"] - first) <= START_TOLERANCE for flag in flags)]
    if missed:
        raise SystemExit(f"{name}: the detector model flags no preamble at (channel, start) {missed}")


# The model's outcome for each packet, as word 7 of its truth record: the
# strength of the flag that found it, or no flag. The testbench holds the
# block to it exactly, so it is given only where the model sees the same
# ring fill and channel state as the block, as in a run without resets.
FLAG_GIVEN = 1 << 16
FLAG_NONE = 2 << 16


def packet_flags(scene, words):
    found = {}
    for channel in sorted({packet.channel for packet in scene.packets}):
        _, flags, _ = run_detector(scene, words, channel)
        spans = packet_spans(scene, channel)
        for first, _ in spans:
            near = [flag for flag in flags if abs(flag["first"] - first) <= START_TOLERANCE]
            found[(channel, first)] = FLAG_GIVEN | near[0]["strength"] if near else FLAG_NONE
        stray = [flag["first"] for flag in flags
                 if not any(abs(flag["first"] - first) <= START_TOLERANCE for first, _ in spans)]
        if stray:
            raise SystemExit(f"the detector model flags channel {channel} with starts {stray}, which no packet has")
    return [found[(packet.channel, packet.first_instant())] for packet in scene.packets]


# Writes a scene in the model's format (samples.hex and truth.txt, with the
# reference receiver's errors) and checks it by decoding it again.
def write_scene(folder, name, scene, every_flag=True):
    import gen_cases
    gen_cases.header = lambda channels: f"generated by {COMMAND}; do not edit"
    words, gains = scene.run()
    if every_flag:
        check_flags(name, scene, words)
    errors = gen_cases.write_case(folder, name, scene, words, gains)
    faults = gen_cases.verify_case(folder)
    print(f"{name}: {scene.channels} channels, {scene.instants} instants, {len(scene.packets)} packets, "
          f"reference errors on clean packets {errors}, read back: {'; '.join(faults) or 'ok'}")
    if errors or faults:
        raise SystemExit(f"{name}: the reference receiver fails on the written case")
    return words


# EXACT SOFT SYMBOLS
# Integer offsets: the multiples of 8 tones within IFO_RANGE, both signs,
# and zero, each with a small fractional rest, as the model's ifo_range case
# has them for four channels.
IFO_GROUPS = {
    3: [8.05, -7.95, 0.10, 8.10],
    15: [-7.90, 8.05, -0.10, -8.05],
}
IFO_SPACING = 1440
IFO_FRACTIONS = [0.3, 0.1, 0.2, 0.4]


def ifo_packets(channels, first_channel, ifo_range, seed):
    import gen_cases
    offsets = IFO_GROUPS[ifo_range]
    return [gen_cases.mr.Packet(channel=channel, start=60 + channel + IFO_FRACTIONS[channel % 4],
                                power_db=gen_cases.level(channel, 20.0), symbols=2,
                                cfo_hz=offsets[channel % 4] * TONE_HZ, seed=seed + channel)
            for channel in range(first_channel, channels)]


# Twelve preambles, or as many as there are channels, in one instant at the
# reset IFO_RANGE of 8. Every channel carries an integer offset of 8 tones,
# alternating in sign, so that a search that misses or comes too late
# leaves the channel decoding at offset 0 and its soft symbols wrong. The
# fractional starts are the same on every channel, so that every lane
# flags its two channels in the same instant.
ONE_INSTANT_START = 40.2
ONE_INSTANT_OFFSETS = [8.05, -7.95, 8.10, -8.05, 7.90, -8.10]


def one_instant_packets(channels):
    import gen_cases
    return [gen_cases.mr.Packet(channel=channel, start=ONE_INSTANT_START, power_db=gen_cases.level(channel, 20.0),
                                symbols=2, cfo_hz=ONE_INSTANT_OFFSETS[channel % 6] * TONE_HZ, seed=4000 + channel)
            for channel in range(channels)]


def write_exact(folder, name, scene, packets, ranges, text):
    import gen_ifo_cases
    folder.mkdir(parents=True, exist_ok=True)
    words, _ = scene.run()
    symbols, wrong, found = gen_ifo_cases.expected_symbols(words, packets, ranges)
    rows = [" ".join(hex_word(int(word)) for word in row) for row in words]
    write_lines(folder / "samples.hex", rows, f" ({name})")
    records = [own_packet(packet, scene.noise_db) for packet in packets]
    position = 0
    for record in records:
        record["ref_errors"] = wrong[position:position + record["symbols"]]
        position += record["symbols"]
    truth = truth_words(records, len(rows), 1, [0], scene.channels)
    write_lines(folder / "truth.hex", [hex_word(word) for word in truth], f" ({name})")
    with open(folder / "symbols.hex", "w") as out:
        out.write(f"// Generated by {COMMAND} ({name}); do not edit.\n")
        out.write(f"{len(symbols):016x}\n")
        for beats in symbols:
            out.write("".join(f"{beat:016x}\n" for beat in beats))
    write_readme(folder, f"{text}. {scene.channels} channels and {len(rows)} instants; the model's search finds "
                         f"{found}. samples.hex and truth.hex are in the testbench's own format. symbols.hex holds "
                         f"the count of data symbols, then for each its FEC header and 24 beats as the chained unit "
                         f"models give them.")
    print(f"{name}: {len(rows)} instants, {len(symbols)} symbols, offsets found {found}, model sign errors {wrong}")
    return words, symbols, wrong, found


def write_one_instant(channels):
    import chain
    import gen_cases
    packets = one_instant_packets(channels)
    scene = gen_cases.mr.Scene(instants=int(ONE_INSTANT_START) + 1 + tones.PREAMBLE_SAMPLES
                               + 2 * tones.SYMBOL_SAMPLES + 24, packets=packets,
                               noise_db=gen_cases.noise_levels(channels), seed=42, channels=channels)
    offsets = ", ".join(f"{ONE_INSTANT_OFFSETS[c % 6]:+.2f}" for c in range(channels))
    text = (f"{channels} 2-symbol packets at 20 dB SNR, one per channel, all starting at instant {ONE_INSTANT_START}, "
            f"at IFO_RANGE 8 with offsets of {offsets} tones")
    words, _, _, _ = write_exact(case_root(channels) / "tb_one_instant", "one_instant", scene, packets, [8] * channels,
                                 text)

    # The lanes must flag every channel in the same instant
    flagged = set()
    for channel in range(channels):
        stream = [(int(row[channels + channel]) << 32) | int(row[channel]) for row in words]
        flagged.add(chain.detect_channel(stream)[0]["absolute"])
    if len(flagged) != 1:
        raise SystemExit(f"one_instant: the model flags the channels at instants {sorted(flagged)}, not in one")
    print(f"one_instant: every channel flagged at instant {flagged.pop()}")


def write_soft(channels):
    import gen_cases
    import gen_soft_cases
    root = case_root(channels) / "cov"
    soft_scene, soft_packets = gen_soft_cases.case_soft_exact(channels)
    group = ifo_packets(channels, 2, 3, 3100)
    scene = gen_cases.mr.Scene(instants=IFO_SPACING, packets=soft_scene.packets + group,
                               noise_db=soft_scene.noise_db, gain_steps=soft_scene.gain_steps, seed=soft_scene.seed,
                               channels=channels)
    write_exact(root / "soft_exact", "soft_exact", scene, soft_packets + group, [3] * len(soft_packets + group),
                "the model's soft_exact packets on channels 0 and 1 (two gain steps in the first one's STF, a "
                "carrier 10 dB below the second), and 2-symbol packets at 20 dB SNR on the other channels with "
                "integer offsets out of reach, all at IFO_RANGE 3")
    group = ifo_packets(channels, 0, 15, 3200)
    scene = gen_cases.mr.Scene(instants=IFO_SPACING, packets=group, noise_db=gen_cases.noise_levels(channels),
                               seed=43, channels=channels)
    write_exact(root / "ifo_range", "ifo_range", scene, group, [15] * channels,
                "2-symbol packets at 20 dB SNR on every channel, starting one instant apart, at IFO_RANGE 15")


# CLEAN STRONG PACKETS
# One packet a channel at -20 dBFS per antenna, flat and without noise,
# starting on a whole instant, at IFO_RANGE 6. On the even channels it has
# no offset, so both LTF symbols are sampled alike, the residual is zero and
# every sign must be right.
#
# On the odd channels it arrives 7.95 tones low, out of reach, and the
# search settles on -6. That leaves bins 40 to 46 of group 5 active and bin
# 47 not, which no offset within reach gives, because those are multiples
# of 8. A carrier half a tone off the grid in that group, 10 dB below the
# packet and on antenna 0 alone, raises the group's covariance exponent and
# leaves antenna 1's diagonal small against the load, which the tone count
# sets.
# These channels decode at the wrong offset, so only their exact soft values
# are checked.
CLEAN_START = 40
CLEAN_LEVEL_DB = -20.0
CLEAN_NOISE_DB = -120.0            # far below the LSB, with the gain index at 0
CLEAN_SYMBOLS = 3
CLEAN_IFO_RANGE = 6
CLEAN_OFFSET_TONES = -7.95
CLEAN_FOUND = -6
CLEAN_CARRIER_BIN = 44.5
CLEAN_CARRIER_BELOW_DB = 10.0


def clean_strong(channels):
    import gen_cases
    import gen_soft_cases
    mr = gen_cases.mr
    packets = [mr.Packet(channel=channel, start=float(CLEAN_START), power_db=CLEAN_LEVEL_DB, symbols=CLEAN_SYMBOLS,
                         cfo_hz=CLEAN_OFFSET_TONES * TONE_HZ if channel % 2 else 0.0, seed=4100 + channel)
               for channel in range(channels)]
    window = CLEAN_START + tones.STF_SAMPLES + tones.LTF_CP_SAMPLES - 8
    carriers = [gen_soft_cases.Tone(channel=packet.channel, first=window, last=packet.last_instant(),
                                    power_db=CLEAN_LEVEL_DB - CLEAN_CARRIER_BELOW_DB, bin_offset=CLEAN_CARRIER_BIN,
                                    gains=[1.0, 0.0])
                for packet in packets if packet.channel % 2]
    instants = CLEAN_START + tones.PREAMBLE_SAMPLES + CLEAN_SYMBOLS * tones.SYMBOL_SAMPLES + 24
    return mr.Scene(instants=instants, packets=packets + carriers, noise_db=[CLEAN_NOISE_DB] * channels, seed=45,
                    channels=channels), packets


# The estimator model with every seven-tone group loaded as eight tones
def symbols_loaded_as_eight(words, packets, ranges):
    import estimator
    import gen_ifo_cases
    exact = estimator.load_of
    estimator.load_of = lambda exponent, count: exact(exponent, 8 if count == 7 else count)
    try:
        symbols, _, _ = gen_ifo_cases.expected_symbols(words, packets, ranges)
    finally:
        estimator.load_of = exact
    return symbols


def write_clean_strong(channels):
    scene, packets = clean_strong(channels)
    ranges = [CLEAN_IFO_RANGE] * channels
    text = (f"one {CLEAN_SYMBOLS}-symbol packet on every channel at {CLEAN_LEVEL_DB:.0f} dBFS per antenna, flat and "
            f"without noise, starting at instant {CLEAN_START}, at IFO_RANGE {CLEAN_IFO_RANGE}, with no offset on the "
            f"even channels and {CLEAN_OFFSET_TONES:+.2f} tones on the odd ones, which also carry a carrier at bin "
            f"{CLEAN_CARRIER_BIN} on antenna 0, {CLEAN_CARRIER_BELOW_DB:.0f} dB below the packet")
    words, symbols, wrong, found = write_exact(case_root(channels) / "tb_clean_strong", "clean_strong", scene, packets,
                                               ranges, text)
    if found != [CLEAN_FOUND if channel % 2 else 0 for channel in range(channels)]:
        raise SystemExit(f"clean_strong: the model's search finds {found}")
    owners = [packet.channel for packet in packets for _ in range(packet.symbols)]
    wrong_even = sum(count for channel, count in zip(owners, wrong) if channel % 2 == 0)
    if wrong_even:
        raise SystemExit(f"clean_strong: the model gets {wrong_even} signs wrong on the even channels")
    loaded = symbols_loaded_as_eight(words, packets, ranges)
    shown = sorted({channel for channel, exact, changed in zip(owners, symbols, loaded) if exact != changed})
    if not shown or any(channel % 2 == 0 for channel in shown):
        raise SystemExit(f"clean_strong: a seven-tone group loaded as eight changes the symbols of channels {shown}")
    print(f"clean_strong: a seven-tone group loaded as eight changes the symbols of channels {shown}")


# Three waves, for a run with a reset in each of the first two.
def waves3(channels):
    scene = waves(channels)
    spacing = 20 if channels <= BASE_CHANNELS else 8
    period = scene.packets[1].first_instant() - scene.packets[0].first_instant()
    for c in range(channels):
        scene.packets.append(lanes.Packet(c, 16 + 2 * period + spacing * c, NOISE_DB + 24 + (c % 2), 1,
                                          seed=400 + c))
    scene.instants += period
    return scene


def write_capture_edge(channels):
    folder = case_root(channels) / "tb_capture_edge"
    scene = capture_edge(channels)
    words = write_scene(folder, "capture_edge", scene, every_flag=False)
    flags = packet_flags(scene, words)
    under, reference = edge_margin(scene, words)
    expected = [FLAG_NONE if packet.label == "B" else FLAG_GIVEN for packet in scene.packets]
    if [flag & ~0xFFFF for flag in flags] != expected:
        raise SystemExit(f"capture_edge: the model's outcomes are {[hex(flag) for flag in flags]}, expected every "
                         f"packet flagged but B")
    if not (reference >> 2) & 1 or not EDGE_STEPS_UNDER[0] <= under <= EDGE_STEPS_UNDER[1]:
        raise SystemExit(f"capture_edge: B's best instant is {under} steps under the bar with reference "
                         f"{reference:#06x}; search EDGE_OVER_DB again")
    write_converted("capture_edge", ["tb_capture_edge"], channels, flags)
    print(f"capture_edge: B {under} steps under the bar, reference {reference:#06x}, flags "
          + ", ".join(f"{flag:#x}" for flag in flags))


def write_sized(channels):
    """The cases of the runs whose content differs from release 1.1 at this channel count."""
    import gen_cases
    root = case_root(channels)
    if channels != BASE_CHANNELS:
        write_scene(root / "idle", "idle", gen_cases.case_idle(channels))
        for name in ("workload", "fec_backpressure"):
            write_scene(root / name, name, SCENES[name](channels))
            write_converted(name, [name], channels)
        write_soft(channels)
    write_own("waves", waves, channels)
    write_own("waves3", waves3, channels)
    write_scene(root / "tb_packet_pairs", "packet_pairs", packet_pairs(channels))
    write_converted("packet_pairs", ["tb_packet_pairs"], channels)
    write_one_instant(channels)
    if channels > GAIN_CHANNEL:
        write_capture_edge(channels)
    if channels != BASE_CHANNELS:
        write_clean_strong(channels)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's truth files and its own stimulus.")
    parser.add_argument("--channels", type=int, default=BASE_CHANNELS,
                        help=f"channels per antenna (default {BASE_CHANNELS}); other counts get a folder of their own")
    parser.add_argument("cases", nargs="*", help="release 1.1 cases to write at four channels (default all, and "
                                                 "the cases of the later runs), or capture_edge or clean_strong "
                                                 "alone above four")
    arguments = parser.parse_args()
    global COMMAND
    if arguments.channels != BASE_CHANNELS:
        COMMAND += f" --channels {arguments.channels}"
        named = {"capture_edge": write_capture_edge, "clean_strong": write_clean_strong}
        if any(name not in named for name in arguments.cases):
            raise SystemExit(f"above four channels only {' and '.join(named)} are chosen by name")
        for name in arguments.cases:
            named[name](arguments.channels)
        if arguments.cases:
            return
    if arguments.channels % 2 or not BASE_CHANNELS <= arguments.channels <= 16:
        raise SystemExit(f"--channels {arguments.channels}: the count must be even, {BASE_CHANNELS} to 16")
    if arguments.channels == BASE_CHANNELS:
        for name in arguments.cases or sorted(OWN_CASES) + sorted(MODEL_CASES):
            if name in OWN_CASES:
                write_own(name, OWN_CASES[name], arguments.channels)
            elif name in MODEL_CASES:
                write_converted(name, MODEL_CASES[name], arguments.channels)
            else:
                raise SystemExit(f"unknown case {name}")
        if arguments.cases:
            return
    write_sized(arguments.channels)


if __name__ == "__main__":
    main()
