#!/usr/bin/env python3

import argparse
import sys

CHECKS = ("setup", "hold")


class CompareError(Exception):
    pass


def read_slacks(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CompareError(f"can't read {path}: {error.strerror}")
    corner = None
    slacks = {}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if ended:
                raise ValueError
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "port" and len(fields) == 6 and fields[2] in ("input", "output") \
                    and fields[3] in CHECKS and fields[5] in ("path", "bound"):
                key = (fields[1], fields[3])
                if key in slacks:
                    raise ValueError
                slacks[key] = (None if fields[4] == "none" else float(fields[4]), fields[5])
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise CompareError(f"{path}:{number}: unparsed line: {line[:100]}")
    if not ended:
        raise CompareError(f"{path}: no end line, so the timing stopped early")
    if corner is None or not slacks:
        raise CompareError(f"{path}: no corner or no ports")
    return corner, slacks


# Clock arrivals at the reference registers of the port budgets. The common
# clock path credit that a plain port delay loses is at most the gap between
# the late and early arrival there.
def arrival_gap(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CompareError(f"can't read {path}: {error.strerror}")
    arrivals = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "arrival" and len(fields) == 5:
            arrivals[tuple(fields[1:4])] = float(fields[4])
    gaps = [arrivals[(pin, edge, "max")] - arrivals[(pin, edge, "min")]
            for pin, edge, side in arrivals if side == "max" and (pin, edge, "min") in arrivals]
    if not gaps or lines[-1:] != ["end"]:
        raise CompareError(f"{path}: no reference arrivals, or no end line")
    return max(gaps)


def main():
    parser = argparse.ArgumentParser(description="Port slacks of a view against those of the block")
    parser.add_argument("reference", help="slacks of the block with the project's constraints")
    parser.add_argument("candidate", help="slacks of the view under test")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, in ns")
    parser.add_argument("--arrivals", help="reference arrivals; the view's slack may then be lower than the "
                                               "block's by up to their late less early gap")
    parser.add_argument("--skip-bounds", action="store_true",
                        help="leave out checks whose worst block path is a set_max_delay or set_min_delay bound")
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    try:
        reference_corner, reference = read_slacks(arguments.reference)
        candidate_corner, candidate = read_slacks(arguments.candidate)
        if reference_corner != candidate_corner:
            raise CompareError(f"corner {candidate_corner} compared with {reference_corner}")
        pessimism = arrival_gap(arguments.arrivals) if arguments.arrivals else 0.0
        if set(reference) != set(candidate):
            missing = sorted(set(reference) ^ set(candidate))
            raise CompareError(f"{len(missing)} port checks in one file only, such as {missing[0][0]} "
                               f"{missing[0][1]}")
    except CompareError as error:
        print(f"ERROR {arguments.label}: {error}")
        print(f"PORT TIMING ERROR {arguments.label}")
        return 2

    print(f"{'port':24s} {'check':5s} {'block':>9s} {'view':>9s} {'difference':>10s}")
    failed = 0
    compared = 0
    worst = (0.0, "")
    skipped = []
    for key in sorted(reference, key=lambda key: (key[0], key[1])):
        port, check = key
        (block, kind), (view, _) = reference[key], candidate[key]
        if block is None and view is None:
            continue
        if arguments.skip_bounds and kind == "bound":
            skipped.append(f"{port} {check}")
            continue
        if block is None or view is None:
            failed += 1
            print(f"FAIL {port} {check}: constrained in only one of the two "
                  f"(block {block if block is not None else 'none'}, view {view if view is not None else 'none'})")
            continue
        compared += 1
        difference = view - block
        mark = ""
        if difference > arguments.tolerance or difference < -(arguments.tolerance + pessimism):
            failed += 1
            mark = "  FAIL"
        if abs(difference) >= abs(worst[0]):
            worst = (difference, f"{port} {check}")
        print(f"{port:24s} {check:5s} {block:9.4f} {view:9.4f} {difference:10.4f}{mark}")
    if skipped:
        print(f"not compared, worst path under a delay bound that a model can't carry: {', '.join(skipped)}")
    summary = (f"{compared} port checks, largest difference {worst[0]:+.4f} ns ({worst[1]}), "
               f"tolerance {arguments.tolerance:.4f} ns"
               + (f" and {pessimism:.4f} ns of pessimism" if pessimism else ""))
    if compared == 0:
        print(f"PORT TIMING ERROR {arguments.label}: no port check to compare")
        return 2
    print(f"PORT TIMING {'FAIL' if failed else 'PASS'} {arguments.label}: {summary}"
          + (f", {failed} failed" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
