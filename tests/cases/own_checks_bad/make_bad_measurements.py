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


# CLOCK TREE CASES
# Each case spoils one corner and keeps the other as measured.
def clock_tree_cases(slow):
    middle = len(slow) // 2
    sink = first_index(slow, lambda fields: fields[0] == "sink", "sink")
    macro = first_index(slow, lambda fields: fields[0] == "sink" and fields[3] == "macro", "macro sink")
    bit = first_index(slow, lambda fields: fields[0] == "bit", "capture bit")
    return {
        "lane_without_sinks": [line for line in slow if not line.startswith("sink\tfe_clk1\t")],
        "macro_not_a_sink": slow[:macro] + slow[macro + 1:],
        "capture_bit_missing": slow[:bit] + slow[bit + 1:],
        "unmeasured_sink": slow[:sink] + ["unmeasured\tcore_clk\t" + slow[sink].split("\t")[-1]] + slow[sink + 1:],
        "unparsed_line": slow[:middle] + ["sink\tcore_clk\trise\tregister\tn/a\tu_spoilt/CLK"] + slow[middle:],
        "stopped_early": slow[:middle],
    }


def wider_core(line):
    fields = line.split("\t")
    return "\t".join([fields[0], f"{2 * float(fields[1]):.3f}", fields[2]])


def utilization_cases(measured):
    core = first_index(measured, lambda fields: fields[0] == "core", "core line")
    end = first_index(measured, lambda fields: fields[0] == "end", "end line")
    return {
        "no_core_line": measured[:core] + measured[core + 1:],
        "unknown_class": measured[:end] + ["class\tCOVER\t1\t100.000"] + measured[end:],
        "stopped_early": measured[:end],
        "wide_core": measured[:core] + [wider_core(measured[core])] + measured[core + 1:],
    }


def main(arguments):
    if len(arguments) == 4 and arguments[0] == "clock_tree":
        slow, fast, folder = arguments[1:]
        os.makedirs(folder, exist_ok=True)
        fast_lines = lines_of(fast)
        for name, lines in clock_tree_cases(lines_of(slow)).items():
            write(os.path.join(folder, f"{name}_slow.txt"), lines)
            write(os.path.join(folder, f"{name}_fast.txt"), fast_lines)
            print(name)
        return 0
    if len(arguments) == 3 and arguments[0] == "utilization":
        measured, folder = arguments[1:]
        os.makedirs(folder, exist_ok=True)
        for name, lines in utilization_cases(lines_of(measured)).items():
            write(os.path.join(folder, f"{name}.txt"), lines)
            print(name)
        return 0
    print("usage: make_bad_measurements.py clock_tree SLOW FAST FOLDER\n"
          "       make_bad_measurements.py utilization MEASURED FOLDER", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
