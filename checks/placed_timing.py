#!/usr/bin/env python3
# Setup at placement must be met in every mode, or stand in the pending list
# as placed_setup_MODE. Hold is not judged before the clock tree is built.

import os
import re
import sys


def pending_keys(path):
    if not os.path.exists(path):
        return set()
    keys = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_report(path):
    if not os.path.isfile(path):
        raise ValueError(f"no report {path}")
    text = open(path).read()
    mode = re.search(r"^TIMING (\S+)\.sdc$", text, re.M)
    setup = re.search(r"^setup WNS (-?[\d.]+) ns, TNS (-?[\d.]+) ns$", text, re.M)
    if not mode or not setup:
        raise ValueError(f"{path} has no TIMING section with a setup line")
    return mode.group(1), float(setup.group(1)), float(setup.group(2))


def main(arguments):
    if len(arguments) < 2:
        print("usage: placed_timing.py REPORT... PENDING", file=sys.stderr)
        return 2
    *reports, pending = arguments
    keys = pending_keys(pending)
    failed = 0
    for report in reports:
        try:
            mode, wns, tns = read_report(report)
        except ValueError as error:
            print(f"ERROR {error}")
            return 2
        key = f"placed_setup_{mode}"
        if wns < 0 and key not in keys:
            verdict = "FAIL"
            failed += 1
        elif wns >= 0 and key in keys:
            verdict = "FAIL"
            failed += 1
            print(f"      {key} is pending but nothing fails under it: remove the row")
        else:
            verdict = "PASS" if wns >= 0 else "OPEN"
        print(f"{verdict}  {key}: setup WNS {wns:.3f} ns, TNS {tns:.3f} ns"
              + (" (pending)" if key in keys else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
