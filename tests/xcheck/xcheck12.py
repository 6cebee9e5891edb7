#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys

TILE_LINE = re.compile(r"^xcheck tile (\S+): lane_id (\d+), (\d+) cycles checked, (\d+) ring writes, (\d+) instants, "
                       r"(\d+) flags, (\d+) fetches, (\d+) unknown pins$")
CHANNEL_LINE = re.compile(r"^xcheck channels: (\d+) from the ID register$")
PORT_LINE = re.compile(r"^xcheck: (\d+) unknown outputs, (\d+) outputs active during the core reset$")
RUN_LINE = re.compile(r"^xcheck: \d+ core cycles, \d+ rounds per lane, (\d+) instants,")
PIN_FAILURE = re.compile(r"FAIL (\S+\.u_tile)\.(\S+) is ")


class CheckError(Exception):
    pass


def design_lanes(path):
    try:
        defines = json.load(open(path)).get("defines") or []
    except (OSError, ValueError) as error:
        raise CheckError(f"can't read {path}: {error}")
    for define in defines:
        name, _, value = define.partition("=")
        if name == "UMBRIEL_LANES" and value.isdigit():
            return int(value)
    raise CheckError(f"{path} defines no UMBRIEL_LANES")


# RESULT OF ONE RUN

def judge(arguments):
    lanes = design_lanes(arguments.design)
    try:
        lines = open(arguments.log).read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {arguments.log}: {error.strerror}")

    failures = []
    passes = sum(1 for line in lines if line == "BENCH PASS")
    if arguments.status != 0 or passes != 1:
        failures.append(f"the testbench exited {arguments.status} with {passes} BENCH PASS lines")

    channels = [int(match.group(1)) for match in map(CHANNEL_LINE.match, lines) if match]
    if channels != [2 * lanes]:
        failures.append(f"the ID register gave {channels or 'no'} channels, {2 * lanes} expected at {lanes} lanes")

    ports = [match for match in map(PORT_LINE.match, lines) if match]
    if len(ports) != 1 or ports[0].group(1) != "0" or ports[0].group(2) != "0":
        failures.append("the block's outputs were unknown or active in reset, or the run ended early")

    runs = [int(match.group(1)) for match in map(RUN_LINE.match, lines) if match]
    instants = runs[0] if len(runs) == 1 else 0

    tiles = [match.groups() for match in map(TILE_LINE.match, lines) if match]
    lane_ids = sorted(int(tile[1]) for tile in tiles)
    if lane_ids != list(range(lanes)):
        failures.append(f"pin checks of tiles {lane_ids} reported, tiles 0 to {lanes - 1} expected")
    for path, lane_id, checked, writes, tile_instants, flags, fetches, unknown in tiles:
        figures = (f"{checked} cycles, {writes} ring writes, {tile_instants} instants, {flags} flags, "
                   f"{fetches} fetches, {unknown} unknown pins")
        print(f"  tile {lane_id} ({path}): {figures}")
        if int(unknown) > 0:
            failures.append(f"tile {lane_id}: {unknown} unknown pins")
        if int(checked) == 0 or int(writes) == 0 or int(tile_instants) < instants or instants == 0:
            failures.append(f"tile {lane_id}: pins not checked under traffic ({figures})")

    pins = collections.Counter(match.groups() for match in map(PIN_FAILURE.search, lines) if match)
    for (path, pin), count in sorted(pins.items()):
        print(f"  unknown: {path}.{pin} ({count} reports)")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"XCHECK {lanes} LANES {verdict}: {2 * lanes} channels, {len(tiles)} tiles, {instants} instants")
    return 1 if failures else 0


# UNKNOWN STATE AT THE END OF THE TRAFFIC

def read_snapshot(path):
    try:
        text = open(path)
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    scope = []
    names = {}
    values = {}
    in_header = True
    with text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if in_header:
                if fields[0] == "$scope":
                    scope.append(fields[2])
                elif fields[0] == "$upscope":
                    scope.pop()
                elif fields[0] == "$var" and fields[1] != "parameter":
                    names.setdefault(fields[3], []).append((fields[1], ".".join(scope + [fields[4]])))
                elif fields[0] == "$enddefinitions":
                    in_header = False
                continue
            if fields[0][0] in "bB" and len(fields) == 2:
                values[fields[1]] = fields[0][1:]
            elif fields[0][0] in "01xXzZ" and len(fields) == 1:
                values[fields[0][1:]] = fields[0][0]
    if in_header or not values:
        raise CheckError(f"{path} holds no values, so the snapshot was not written")
    return names, values


def unit_of(path, depth):
    parts = re.sub(r"\[\d+\]", "[*]", path).split(".")[:-1]
    return ".".join(parts[:depth])


def unknown_state(arguments):
    names, values = read_snapshot(arguments.snapshot)

    # A signal connected through ports carries one code under every name; it
    # is listed under the variable that drives it.
    unknown = []
    for code, value in values.items():
        if not re.search(r"[xz]", value.lower()) or code not in names:
            continue
        driven = [path for kind, path in names[code] if kind == "reg"]
        path = max(driven or [path for kind, path in names[code]], key=len)
        unknown.append((path, value))
    unknown.sort()

    units = collections.Counter(unit_of(path, arguments.depth) for path, value in unknown)
    with open(arguments.report, "w") as report:
        report.write(f"snapshot {arguments.snapshot}\n")
        report.write(f"{len(unknown)} of {len(values)} signals unknown\n\n")
        for unit, count in sorted(units.items()):
            report.write(f"{count:6d}  {unit}\n")
        report.write("\n")
        for path, value in unknown:
            report.write(f"{path} {value[:64]}\n")

    print(f"unknown at the end of the traffic: {len(unknown)} of {len(values)} signals ({arguments.report})")
    for unit, count in units.most_common(arguments.top):
        print(f"  {count:5d}  {unit}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the six-lane top")
    commands = parser.add_subparsers(dest="command", required=True)
    result = commands.add_parser("result", help="judge the run's log")
    result.add_argument("log")
    result.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    result.add_argument("--design", required=True, help="design file with the lane count")
    state = commands.add_parser("unknown", help="list the unknown state of the snapshot")
    state.add_argument("snapshot")
    state.add_argument("--report", required=True)
    state.add_argument("--depth", type=int, default=6, help="path depth of a unit")
    state.add_argument("--top", type=int, default=12, help="units printed")
    arguments = parser.parse_args()
    try:
        return judge(arguments) if arguments.command == "result" else unknown_state(arguments)
    except CheckError as error:
        print(f"ERROR four-state check can't run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
