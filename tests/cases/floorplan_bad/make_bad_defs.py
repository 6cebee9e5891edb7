#!/usr/bin/env python3

import os
import re
import subprocess
import sys


def flip_ring(text):
    # first ring turned from N to FS, pins away from its lanes
    match = re.search(r"(- \S*u_ring\S* RM_IHPSG13_1P_512x64_c2_bm_bist \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )N ", text)
    if not match:
        raise SystemExit("no ring in N found in the DEF")
    return text[:match.start()] + match.group(1) + "FS " + text[match.end():]


def rotate_covariance(text):
    # covariance turned by 180 degrees
    match = re.search(r"(- \S* RM_IHPSG13_1P_256x64_c2_bm_bist \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )FS ", text)
    if not match:
        raise SystemExit("no covariance macro in FS found in the DEF")
    return text[:match.start()] + match.group(1) + "S " + text[match.end():]


def swap_pins(text):
    # cmd_valid and cmd_ready change places
    places = {}
    for name in ("cmd_valid", "cmd_ready"):
        match = re.search(r"- " + name + r" \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S)
        if not match:
            raise SystemExit(f"no pin {name} in the DEF")
        places[name] = match
    first, second = places["cmd_valid"], places["cmd_ready"]
    edits = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))],
                   reverse=True)
    for start, end, value in edits:
        text = text[:start] + value + text[end:]
    return text


def break_chain(text):
    # one flop's scan input taken off its net
    nets = text.index("\nNETS ")
    match = re.compile(r" \( \S+ SCD \)").search(text, nets)
    if not match:
        raise SystemExit("no scan input pin in the nets of the DEF")
    return text[:match.start()] + text[match.end():]


FAULTS = [
    ("flipped_ring", flip_ring, "ring at the north"),
    ("rotated_covariance", rotate_covariance, "macro orientation"),
    ("swapped_pins", swap_pins, "pin order"),
    ("broken_chain", break_chain, "scan chains"),
]


def main(arguments):
    if len(arguments) != 3:
        print("usage: make_bad_defs.py PLACED.def REGIONS.txt FOLDER", file=sys.stderr)
        return 2
    source, regions, folder = arguments
    os.makedirs(folder, exist_ok=True)
    text = open(source).read()
    check = os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks", "floorplan_check.py")
    missed = 0
    for name, fault, item in FAULTS:
        path = os.path.join(folder, f"{name}.def")
        with open(path, "w") as out:
            out.write(fault(text))
        result = subprocess.run([sys.executable, check, path, regions], capture_output=True, text=True)
        caught = result.returncode == 1 and any(line.startswith(f"FAIL  {item}") for line in result.stdout.splitlines())
        missed += 0 if caught else 1
        print(f"{'CAUGHT' if caught else 'MISSED'}  {name}: check exit {result.returncode}, item '{item}'")
        for line in result.stdout.splitlines():
            if line.startswith("FAIL") or line.startswith("ERROR"):
                print(f"        {line}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
