#!/usr/bin/env python3

import os
import sys


def write(path, lines):
    with open(path, "w") as slacks:
        slacks.write("\n".join(lines) + "\n")


def main(arguments):
    if len(arguments) != 2:
        sys.exit("usage: make_bad_slacks.py MODEL_SLACKS FOLDER")
    lines = open(arguments[0]).read().splitlines()
    folder = arguments[1]
    os.makedirs(folder, exist_ok=True)
    timed = [index for index, line in enumerate(lines)
             if line.startswith("port\t") and line.split("\t")[4] != "none" and line.endswith("\tpath")]
    if not timed:
        sys.exit("make_bad_slacks: no timed port in the slacks")
    first = timed[0]
    fields = lines[first].split("\t")
    shifted = "\t".join(fields[:4] + [f"{float(fields[4]) + 0.05:.6f}"] + fields[5:])
    untimed = "\t".join(fields[:4] + ["none"] + fields[5:])
    cases = {
        "arc_50ps_off": lines[:first] + [shifted] + lines[first + 1:],
        "arc_lost": lines[:first] + [untimed] + lines[first + 1:],
        "port_missing": lines[:first] + lines[first + 1:],
        "unparsed_line": lines[:first] + ["port\tcmd_valid\tinput\tsetup\tn/a\tpath"] + lines[first:],
        "stopped_early": lines[:first],
    }
    for name, case in cases.items():
        write(os.path.join(folder, f"{name}.slacks"), case)
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
