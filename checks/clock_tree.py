#!/usr/bin/env python3

import argparse
import sys

CORE_CLOCK = "core_clk"
LANE_CLOCKS = {"fe_clk0": "fe0", "fe_clk1": "fe1"}
LANE_BITS = 9                                      # frame and data[7:0]
CORNERS = ("slow", "fast")
JUDGED_CORNER = "slow"

# Targets of the specification, in ns
LIMITS = {
    "core_skew": 0.6,
    "core_insertion": 3.0,
    "lane_skew": 0.5,
    "lane_insertion": 3.5,
    "lane_spread": 0.5,
}


class CheckError(Exception):
    pass


# MEASUREMENTS

def read_measurements(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    data = {"corner": None, "database": None, "macros": None, "clocks": {}, "sinks": [], "bits": [],
            "unmeasured": []}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if ended:
                raise ValueError
            if kind in ("corner", "database", "parasitics") and len(fields) == 2:
                data[kind] = fields[1]
            elif kind == "macros" and len(fields) == 2:
                data["macros"] = int(fields[1])
            elif kind == "clock" and len(fields) == 4:
                data["clocks"][fields[1]] = float(fields[2])
            elif kind == "sink" and len(fields) == 6 and fields[2] in ("rise", "fall") \
                    and fields[3] in ("register", "macro"):
                data["sinks"].append({"clock": fields[1], "branch": fields[2], "macro": fields[3] == "macro",
                                      "latency": float(fields[4]), "pin": fields[5]})
            elif kind == "bit" and len(fields) == 8 and fields[2] in ("rise", "fall"):
                data["bits"].append({"clock": fields[1], "branch": fields[2], "port": fields[3],
                                     "delay": float(fields[4]), "setup": float(fields[5]),
                                     "hold": float(fields[6]), "pin": fields[7]})
            elif kind == "unmeasured" and len(fields) >= 3:
                data["unmeasured"].append(" ".join(fields[1:]))
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:100]}")
    if not ended:
        raise CheckError(f"{path}: no end line, so the measurement stopped early")
    for key in ("corner", "database", "macros"):
        if data[key] is None:
            raise CheckError(f"{path}: no {key} line")
    if data["unmeasured"]:
        raise CheckError(f"{path}: no timing figure for {data['unmeasured'][0]}"
                         + (f" and {len(data['unmeasured']) - 1} more" if len(data["unmeasured"]) > 1 else ""))
    return data


# FIGURES

def spread(items, key):
    low = min(items, key=lambda item: item[key])
    high = max(items, key=lambda item: item[key])
    return high[key] - low[key], low, high


def clock_figures(data, clock, details):
    sinks = [sink for sink in data["sinks"] if sink["clock"] == clock]
    if not sinks:
        raise CheckError(f"{data['corner']}: {clock} has no sinks")
    skew, early, late = spread(sinks, "latency")
    details.append(f"{data['corner']} {clock}: {len(sinks)} sinks, latency {early['latency']:.3f} ns at "
                   f"{early['pin']} to {late['latency']:.3f} ns at {late['pin']}")
    for branch in ("rise", "fall"):
        part = [sink for sink in sinks if sink["branch"] == branch]
        if part and len(part) < len(sinks):
            branch_skew, branch_early, branch_late = spread(part, "latency")
            details.append(f"  {'inverted' if branch == 'fall' else 'rising'} branch: {len(part)} sinks, "
                           f"{branch_early['latency']:.3f} to {branch_late['latency']:.3f} ns, "
                           f"skew {branch_skew:.3f} ns")
    return sinks, skew, late["latency"]


def corner_figures(data, details):
    figures = []
    missing = [clock for clock in [CORE_CLOCK, *LANE_CLOCKS] if clock not in data["clocks"]]
    if missing:
        raise CheckError(f"{data['corner']}: no clock {', '.join(missing)} in the constraints")
    unknown = sorted(set(data["clocks"]) - {CORE_CLOCK, *LANE_CLOCKS})
    if unknown:
        raise CheckError(f"{data['corner']}: clock {', '.join(unknown)} has no targets")

    sinks, skew, insertion = clock_figures(data, CORE_CLOCK, details)
    macro_sinks = len({sink["pin"] for sink in sinks if sink["macro"]})
    if data["macros"] == 0 or macro_sinks != data["macros"]:
        raise CheckError(f"{data['corner']}: {macro_sinks} macro clock pins among the {CORE_CLOCK} sinks, "
                         f"but {data['macros']} macros in the database")
    details.append(f"  {macro_sinks} macro clock pins among them")
    figures.append((CORE_CLOCK, "skew", skew, "core_skew"))
    figures.append((CORE_CLOCK, "insertion", insertion, "core_insertion"))

    for clock, lane in LANE_CLOCKS.items():
        _, skew, insertion = clock_figures(data, clock, details)
        figures.append((clock, "skew", skew, "lane_skew"))
        figures.append((clock, "insertion", insertion, "lane_insertion"))
        bits = [bit for bit in data["bits"] if bit["clock"] == clock]
        for branch, edge in (("rise", "rising"), ("fall", "falling")):
            captured = [bit for bit in bits if bit["branch"] == branch]
            ports = {bit["port"] for bit in captured}
            if len(captured) != LANE_BITS or len(ports) != LANE_BITS \
                    or not all(port.startswith(f"{lane}_") for port in ports):
                raise CheckError(f"{data['corner']}: {clock} has {len(captured)} capture flops on the {edge} edge "
                                 f"for {len(ports)} pins, not one for each of its {LANE_BITS} frame and data pins")
            data_spread, first, last = spread(captured, "delay")
            details.append(f"  {edge} edge capture: pin to D {first['delay']:.3f} ns ({first['port']}) to "
                           f"{last['delay']:.3f} ns ({last['port']})")
            figures.append((clock, f"{edge} edge data spread", data_spread, "lane_spread"))
            figures.append((clock, f"{edge} edge capture setup slack", min(bit["setup"] for bit in captured), None))
            figures.append((clock, f"{edge} edge capture hold slack", min(bit["hold"] for bit in captured), None))
    return figures


# JUDGEMENT

def parse_limits(texts):
    limits = dict(LIMITS)
    for text in texts:
        name, _, value = text.partition("=")
        if name not in LIMITS:
            raise CheckError(f"unknown limit {name}; known: {', '.join(LIMITS)}")
        try:
            value = float(value)
        except ValueError:
            raise CheckError(f"limit {text} is not a number")
        if value > LIMITS[name]:
            raise CheckError(f"limit {name} = {value} is looser than the specification's {LIMITS[name]}")
        limits[name] = value
    return limits


def main():
    parser = argparse.ArgumentParser(description="Clock tree and lane capture targets")
    parser.add_argument("measurements", nargs="+", help="one measurement file for each corner")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=NS",
                        help="a tighter limit, to see the check fail")
    arguments = parser.parse_args()

    lines = []
    details = []
    failed = 0
    try:
        limits = parse_limits(arguments.limit)
        corners = {}
        for path in arguments.measurements:
            data = read_measurements(path)
            if data["corner"] in corners:
                raise CheckError(f"two measurements of the {data['corner']} corner")
            corners[data["corner"]] = data
        if sorted(corners) != sorted(CORNERS):
            raise CheckError(f"corners {', '.join(sorted(corners))} measured, not {' and '.join(CORNERS)}")
        if len({data["database"] for data in corners.values()}) != 1:
            raise CheckError("the corners were measured on different databases")
        for corner in CORNERS:
            data = corners[corner]
            details.append(f"{corner}: {data['database']}, parasitics from {data['parasitics']}")
            for clock, target, value, limit_name in corner_figures(data, details):
                if limit_name is None:
                    passed = value >= 0.0
                    verdict = "PASS" if passed else "FAIL"
                    limit_text = "at least 0.000"
                else:
                    passed = value <= limits[limit_name]
                    verdict = ("PASS" if passed else "FAIL") if corner == JUDGED_CORNER else "REPORT"
                    limit_text = f"at most {limits[limit_name]:.3f}"
                if verdict == "FAIL":
                    failed += 1
                lines.append(f"{verdict:6s} {arguments.stage:5s} {corner:4s} {clock:8s} {target:34s} "
                             f"{value:7.3f} ns  {limit_text}")
    except CheckError as error:
        lines.append(f"ERROR clock tree check can't run: {error}")
        failed = -1

    if failed < 0:
        summary = "CLOCK TREE CHECK ERROR"
    else:
        summary = f"CLOCK TREE CHECK {'FAIL' if failed else 'PASS'}: {failed} targets missed"
    text = "\n".join(lines + [summary])
    print(text)
    with open(arguments.report, "w") as report:
        report.write(text + "\n\n" + "\n".join(details) + "\n")
    return 2 if failed < 0 else (1 if failed else 0)


if __name__ == "__main__":
    sys.exit(main())
