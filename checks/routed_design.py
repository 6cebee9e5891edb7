#!/usr/bin/env python3
# The routed design has no unrouted net, no router DRC violation, no
# antenna violation and no pin over its slew or capacitance limit, and its
# extracted slack is met in every mode and corner
# unless the miss stands in the pending list as route_setup_MODE_CORNER or
# route_hold_MODE_CORNER, followed by the level's suffix where one is given
# (route_setup_func_slow_pcr12 at the six-lane top).

import math
import re
import sys

from placed_timing import pending_keys

SCENES = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
COUNTS = ["router DRC violations", "unrouted nets", "antenna violations", "max slew violations",
          "max capacitance violations"]


def read_report(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ValueError(f"no report {path}: {error}")
    counts = {}
    for name in COUNTS:
        found = re.search(rf"^{name} (\d+)$", text, re.M)
        if not found:
            raise ValueError(f"{path} has no line '{name} N'")
        counts[name] = int(found.group(1))
    if not re.search(r"^TIMING AFTER DETAILED ROUTE, EXTRACTED \(ns\)$", text, re.M):
        raise ValueError(f"{path} has no extracted timing table")
    slack = {}
    for mode, corner in SCENES:
        row = re.search(rf"^{mode}\s+{corner}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$", text, re.M)
        if not row:
            raise ValueError(f"{path} has no timing row for {mode} {corner}")
        try:
            values = [float(value) for value in row.groups()]
        except ValueError:
            values = []
        if len(values) != 4 or not all(math.isfinite(value) for value in values):
            raise ValueError(f"{path}: unparsed timing row '{row.group(0)}'")
        slack[(mode, corner)] = values
    return counts, slack


def main(arguments):
    if len(arguments) not in (2, 3):
        print("usage: routed_design.py REPORT PENDING [KEY_SUFFIX]", file=sys.stderr)
        return 2
    report, pending = arguments[:2]
    suffix = arguments[2] if len(arguments) == 3 else ""
    if not re.fullmatch(r"(_[a-z0-9]+)?", suffix):
        print(f"ERROR key suffix '{suffix}' is not an underscore and a name")
        return 2
    keys = pending_keys(pending)
    try:
        counts, slack = read_report(report)
    except ValueError as error:
        print(f"ERROR {error}")
        return 2

    failed = 0
    for name, count in counts.items():
        verdict = "PASS" if count == 0 else "FAIL"
        failed += count != 0
        print(f"{verdict}  {name}: {count}")

    for (mode, corner), (setup_wns, setup_tns, hold_wns, hold_tns) in slack.items():
        for check, wns, tns in (("setup", setup_wns, setup_tns), ("hold", hold_wns, hold_tns)):
            key = f"route_{check}_{mode}_{corner}{suffix}"
            listed = key in keys
            if wns < 0 and not listed:
                verdict = "FAIL"
            elif wns >= 0 and listed:
                verdict = "FAIL"
                print(f"      {key} is pending but nothing fails under it: remove the row")
            else:
                verdict = "OPEN" if wns < 0 else "PASS"
            failed += verdict == "FAIL"
            print(f"{verdict}  {key}: WNS {wns:.3f} ns, TNS {tns:.3f} ns" + (" (pending)" if listed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
