#!/usr/bin/env python3

import argparse
import re
import sys

# Commands that would build the block's own variation, uncertainty or input
# driver into the model's arcs
FORBIDDEN = re.compile(r"(?<![\w$])(set_timing_derate|set_clock_uncertainty|set_driving_cell)(?![\w$])")


class ConstraintsError(Exception):
    pass


def read_commands(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ConstraintsError(f"can't read {path}: {error.strerror}")
    commands = []
    command = []
    start = 0
    for number, line in enumerate(lines, 1):
        if not command:
            start = number
        command.append(line.rstrip("\\"))
        if not line.endswith("\\"):
            commands.append((start, " ".join(command)))
            command = []
    if command:
        raise ConstraintsError(f"{path}:{start}: the file ends inside a continued command")
    commands = [(number, text) for number, text in commands if text.strip() and not text.lstrip().startswith("#")]
    if not any(text.split()[0] == "create_clock" for _, text in commands):
        raise ConstraintsError(f"{path}: no create_clock, so these are not the block's constraints")
    return commands


def main():
    parser = argparse.ArgumentParser(description="Timing model constraints hold no derate, uncertainty or driver")
    parser.add_argument("constraints", nargs="+")
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    read = 0
    found = 0
    try:
        for path in arguments.constraints:
            commands = read_commands(path)
            read += len(commands)
            for number, text in commands:
                match = FORBIDDEN.search(text)
                if match:
                    found += 1
                    print(f"FAIL {path}:{number}: {match.group(1)} in the model constraints: {text[:100]}")
    except ConstraintsError as error:
        print(f"ERROR {arguments.label}: {error}")
        print(f"MODEL CONSTRAINTS ERROR {arguments.label}")
        return 2
    if found:
        print(f"MODEL CONSTRAINTS FAIL {arguments.label}: {found} of {read} commands set a derate, "
              "a clock uncertainty or a driving cell")
        return 1
    print(f"MODEL CONSTRAINTS PASS {arguments.label}: {read} commands, no derate, clock uncertainty or "
          "driving cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
