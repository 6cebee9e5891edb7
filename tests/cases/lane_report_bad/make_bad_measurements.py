#!/usr/bin/env python3

import os
import sys


def lines_of(path):
    with open(path) as measurements:
        return measurements.read().splitlines()


def write(path, lines):
    with open(path, "w") as measurements:
        measurements.write("\n".join(lines) + "\n")


def first_index(lines, predicate, what):
    for index, line in enumerate(lines):
        if predicate(line.split("\t")):
            return index
    sys.exit(f"make_bad_measurements: no {what} in the measurements")


def replace_field(line, position, value):
    fields = line.split("\t")
    fields[position] = value
    return "\t".join(fields)


# The core_clk sink of the same kind as the named earliest one that arrives
# last, named as the earliest in its place
def later_sink(slow, earliest):
    fields = slow[earliest].split("\t")
    same_kind = [line.split("\t") for line in slow if line.startswith("sink\tcore_clk\t")
                 and line.split("\t")[3] == fields[4]]
    if not same_kind:
        sys.exit("make_bad_measurements: no core_clk sink of the earliest one's kind")
    later = max(same_kind, key=lambda sink: float(sink[4]))
    if float(later[4]) <= float(fields[5]):
        sys.exit("make_bad_measurements: no core_clk sink arrives after the earliest one")
    pin = later[5]
    return "\t".join(fields[:5] + [later[4], pin.rsplit("/", 1)[0], fields[7], pin])


# Each case spoils the slow corner and keeps the fast one as measured.
def cases(slow):
    middle = len(slow) // 2
    capture = first_index(slow, lambda fields: fields[0] == "capture", "capture flop")
    late_capture = first_index(slow, lambda fields: fields[0] == "capture" and fields[1] == "fe_clk1",
                               "capture flop of lane 1")
    sink = first_index(slow, lambda fields: fields[0] == "sink" and fields[1] == "fe_clk0", "lane 0 sink")
    macro = first_index(slow, lambda fields: fields[0] == "sink" and fields[3] == "macro", "macro sink")
    corner = first_index(slow, lambda fields: fields[0] == "corner", "corner line")
    earliest = first_index(slow, lambda fields: fields[0] == "skew_sink" and fields[1] == "core_clk"
                           and fields[2] == "earliest", "earliest core_clk sink")
    return {
        "capture_flop_missing": slow[:capture] + slow[capture + 1:],
        "setup_slack_negative": slow[:capture] + [replace_field(slow[capture], 6, "-0.0100")] + slow[capture + 1:],
        "hold_slack_negative": slow[:late_capture] + [replace_field(slow[late_capture], 7, "-0.0100")]
                               + slow[late_capture + 1:],
        "data_spread_over": slow[:capture] + [replace_field(slow[capture], 4, "9.0000")] + slow[capture + 1:],
        "lane_skew_over": slow[:sink] + [replace_field(slow[sink], 4, "3.4000")] + slow[sink + 1:],
        "lane_insertion_over": slow[:capture] + [replace_field(slow[capture], 8, "3.6000")] + slow[capture + 1:],
        "core_without_macros": [line for line in slow if not line.startswith("sink\tcore_clk\t")
                                or line.split("\t")[3] != "macro"],
        "core_skew_sinks_missing": [line for line in slow if not line.startswith("skew_sink\tcore_clk\t")],
        "core_skew_sink_not_earliest": slow[:earliest] + [later_sink(slow, earliest)] + slow[earliest + 1:],
        "unmeasured_capture": slow[:capture] + ["unmeasured\tfe_clk0\tfe0_frame"] + slow[capture + 1:],
        "unparsed_line": slow[:middle] + ["capture\tfe_clk0\trise\tfe0_frame\tn/a\t0\t0\t0\t0\tu_x/D"] + slow[middle:],
        "no_corner_line": slow[:corner] + slow[corner + 1:],
        "stopped_early": slow[:middle],
        "two_slow_corners": None,
    }


def main(arguments):
    if len(arguments) != 3:
        sys.exit("usage: make_bad_measurements.py SLOW FAST FOLDER")
    slow_lines, fast_lines = lines_of(arguments[0]), lines_of(arguments[1])
    folder = arguments[2]
    os.makedirs(folder, exist_ok=True)
    for name, lines in cases(slow_lines).items():
        if lines is None:
            write(os.path.join(folder, f"{name}_slow.txt"), slow_lines)
            write(os.path.join(folder, f"{name}_fast.txt"), slow_lines)
        else:
            write(os.path.join(folder, f"{name}_slow.txt"), lines)
            write(os.path.join(folder, f"{name}_fast.txt"), fast_lines)
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
