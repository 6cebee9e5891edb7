#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys

CORE_CLOCK = "core_clk"
LANE_CLOCKS = {"fe_clk0": "fe0", "fe_clk1": "fe1"}
LANE_BITS = 9                                      # frame and data[7:0]
CORNERS = ("slow", "fast")
EDGES = (("rise", "rising"), ("fall", "falling"))
SKEW_ENDS = ("earliest", "latest")

# Targets of the specification, in ns. Slack has a floor, the others a ceiling.
LIMITS = {
    "core_skew": 0.6,
    "core_insertion": 3.0,
    "lane_skew": 0.5,
    "lane_insertion": 3.5,
    "lane_spread": 0.5,
    "capture_slack": 0.0,
}
FLOORS = {"capture_slack"}


class ReportError(Exception):
    pass


# MEASUREMENTS

def read_measurements(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"can't read {path}: {error.strerror}")
    data = {"corner": None, "database": None, "parasitics": None, "clocks": {}, "sinks": [], "captures": [],
            "skew_sinks": {}, "unmeasured": [], "blocks": []}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if ended:
                raise ValueError
            if kind in ("corner", "database", "parasitics") and len(fields) == 2:
                data[kind] = fields[1]
            elif kind == "clock" and len(fields) == 4:
                data["clocks"][fields[1]] = float(fields[2])
            elif kind == "sink" and len(fields) == 6 and fields[2] in ("rise", "fall") \
                    and fields[3] in ("register", "macro"):
                data["sinks"].append({"clock": fields[1], "branch": fields[2], "macro": fields[3] == "macro",
                                      "latency": float(fields[4]), "pin": fields[5]})
            elif kind == "capture" and len(fields) == 10 and fields[2] in ("rise", "fall"):
                late, early, setup, hold, latency = (float(field) for field in fields[4:9])
                data["captures"].append({"clock": fields[1], "branch": fields[2], "port": fields[3],
                                         "late": late, "early": early, "setup": setup, "hold": hold,
                                         "latency": latency, "pin": fields[9]})
            elif kind == "skew_sink" and len(fields) == 9 and fields[2] in SKEW_ENDS \
                    and fields[3] in ("rise", "fall") and fields[4] in ("register", "macro") \
                    and (fields[1], fields[2]) not in data["skew_sinks"]:
                data["skew_sinks"][(fields[1], fields[2])] = {
                    "branch": fields[3], "macro": fields[4] == "macro", "latency": float(fields[5]),
                    "instance": fields[6], "master": fields[7], "pin": fields[8]}
            elif kind == "block" and len(fields) == 4:
                data["blocks"].append({"clock": fields[1], "latency": float(fields[2]), "pin": fields[3]})
            elif kind == "unmeasured" and len(fields) >= 3:
                data["unmeasured"].append(" ".join(fields[1:]))
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line: {line[:100]}")
    if not ended:
        raise ReportError(f"{path}: no end line, so the measurement stopped early")
    for key in ("corner", "database", "parasitics"):
        if data[key] is None:
            raise ReportError(f"{path}: no {key} line")
    if data["unmeasured"]:
        raise ReportError(f"{path}: no timing figure for {data['unmeasured'][0]}"
                          + (f" and {len(data['unmeasured']) - 1} more" if len(data["unmeasured"]) > 1 else ""))
    missing = [clock for clock in [CORE_CLOCK, *LANE_CLOCKS] if clock not in data["clocks"]]
    if missing:
        raise ReportError(f"{path}: no clock {', '.join(missing)}")
    missing = [f"{end} {clock}" for clock in [CORE_CLOCK, *LANE_CLOCKS] for end in SKEW_ENDS
               if (clock, end) not in data["skew_sinks"]]
    if missing:
        raise ReportError(f"{path}: no skew sink line for the {', '.join(missing)} sink")
    return data


# FIGURES
# Each figure is (lane, quantity, value, limit name).

def spread(values):
    return max(values) - min(values)


# The sinks named as earliest and latest must be sinks of their clock with
# the smallest and largest latency, so that they are the two that set the
# skew over all sinks.
def skew_sinks(data):
    corner = data["corner"]
    named = {}
    for clock in [CORE_CLOCK, *LANE_CLOCKS]:
        sinks = {sink["pin"]: sink for sink in data["sinks"] if sink["clock"] == clock}
        if not sinks:
            raise ReportError(f"{corner}: {clock} has no sinks")
        bounds = {"earliest": min(sink["latency"] for sink in sinks.values()),
                  "latest": max(sink["latency"] for sink in sinks.values())}
        for end in SKEW_ENDS:
            sink = data["skew_sinks"][(clock, end)]
            listed = sinks.get(sink["pin"])
            if not sink["pin"].startswith(sink["instance"] + "/"):
                raise ReportError(f"{corner}: the {end} {clock} sink {sink['pin']} is not a pin of "
                                  f"{sink['instance']}")
            if listed is None or (listed["latency"], listed["branch"], listed["macro"]) \
                    != (sink["latency"], sink["branch"], sink["macro"]):
                raise ReportError(f"{corner}: the {end} {clock} sink {sink['pin']} is not one of its sinks as "
                                  "measured")
            if sink["latency"] != bounds[end]:
                raise ReportError(f"{corner}: the {end} {clock} sink {sink['pin']} arrives at "
                                  f"{sink['latency']:.4f} ns, but the {end} of its {len(sinks)} sinks at "
                                  f"{bounds[end]:.4f} ns")
            named[(clock, end)] = sink
    return named


def corner_figures(data):
    corner = data["corner"]
    figures = []
    core = [sink["latency"] for sink in data["sinks"] if sink["clock"] == CORE_CLOCK]
    if not core or not any(sink["macro"] for sink in data["sinks"] if sink["clock"] == CORE_CLOCK):
        raise ReportError(f"{corner}: {CORE_CLOCK} has no register or no macro sinks")
    figures.append(("core", "clock skew, all sinks", spread(core), "core_skew"))
    figures.append(("core", "insertion", max(core), "core_insertion"))

    for clock, lane in LANE_CLOCKS.items():
        tree = [sink["latency"] for sink in data["sinks"] if sink["clock"] == clock]
        if not tree:
            raise ReportError(f"{corner}: {clock} has no sinks")
        captures = [capture for capture in data["captures"] if capture["clock"] == clock]
        for branch, edge in EDGES:
            captured = [capture for capture in captures if capture["branch"] == branch]
            ports = {capture["port"] for capture in captured}
            if len(captured) != LANE_BITS or len(ports) != LANE_BITS \
                    or not all(port.startswith(f"{lane}_") for port in ports):
                raise ReportError(f"{corner}: {clock} has {len(captured)} capture flops on the {edge} edge for "
                                  f"{len(ports)} pins, not one for each of its {LANE_BITS} frame and data pins")
        figures.append((lane, "capture clock skew", spread([capture["latency"] for capture in captures]),
                        "lane_skew"))
        figures.append((lane, "clock skew, all sinks", spread(tree), "lane_skew"))
        figures.append((lane, "capture insertion", max(capture["latency"] for capture in captures),
                        "lane_insertion"))
        figures.append((lane, "insertion, all sinks", max(tree), "lane_insertion"))
        for branch, edge in EDGES:
            captured = [capture for capture in captures if capture["branch"] == branch]
            figures.append((lane, f"{edge} edge data spread", spread([capture["late"] for capture in captured]),
                            "lane_spread"))
            figures.append((lane, f"{edge} edge setup slack", min(capture["setup"] for capture in captured),
                            "capture_slack"))
            figures.append((lane, f"{edge} edge hold slack", min(capture["hold"] for capture in captured),
                            "capture_slack"))
    return figures


def passes(value, limit_name, limits):
    if limit_name in FLOORS:
        return value > limits[limit_name]
    return value <= limits[limit_name]


def bar_text(limit_name, limits):
    if limit_name in FLOORS:
        return f"> {limits[limit_name]:.3f}"
    return f"<= {limits[limit_name]:.3f}"


def parse_limits(texts):
    limits = dict(LIMITS)
    for text in texts:
        name, _, value = text.partition("=")
        if name not in LIMITS:
            raise ReportError(f"unknown limit {name}; known: {', '.join(LIMITS)}")
        try:
            value = float(value)
        except ValueError:
            raise ReportError(f"limit {text} is not a number")
        looser = value < LIMITS[name] if name in FLOORS else value > LIMITS[name]
        if looser:
            raise ReportError(f"limit {name} = {value} is looser than the specification's {LIMITS[name]}")
        limits[name] = value
    return limits


# DOCUMENT

def commit_text():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise ReportError("can't read the commit from git")
    return head + (" with uncommitted changes to tracked files" if changed else "")


def project_path(path):
    return os.path.relpath(path) if os.path.isabs(path) else path


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def document(corners, results, named, limits, stage, commit, command):
    slow, fast = corners["slow"], corners["fast"]
    lines = [
        "Lane capture report",
        "===================",
        "",
        f"This file is generated by ``checks/lane_report.py`` from ``flow/lane_report.tcl`` (``{command}``);",
        "do not edit it.",
        "",
        f"The figures are measured on the database of stage ``{stage}`` built from commit ``{commit}``,",
        "with parasitics extracted from that database and 5% OCV derates. Each corner is timed in a",
        "session of its own: slow (1.08 V, 125 C, nominal capacitance times 1.12) and fast (1.32 V,",
        "-40 C, nominal capacitance times 0.88).",
        "Capture slack is taken against the pin window of 3.0 ns either side of each lane clock edge,",
        "with 0.4 ns of setup and 0.05 ns of hold uncertainty.",
        "",
        "* Latency is the late arrival, derate included, of the edge that clocks a pin, counted from",
        "  the clock port. Flops under a lane's inverter count from the falling edge.",
        "* Capture clock skew and insertion are taken over the 18 capture flops of a lane, both edges",
        "  together, and the figures over all sinks include the FIFO write side.",
        "* Data spread is the largest less the smallest late delay from a frame or data pin to the",
        "  D pin of its capture flop, for each edge.",
        "* The skew over all sinks is set by the earliest and the latest clock pin, which are",
        "  named below each table with their latency. They can differ between the corners.",
        "* Every figure is held to its bar at both corners.",
        "",
    ]
    sections = (("fe0", "fe_clk0", "Lane 0 (``fe_clk0``)"), ("fe1", "fe_clk1", "Lane 1 (``fe_clk1``)"),
                ("core", CORE_CLOCK, "Core clock"))
    for lane, clock, title in sections:
        lines += [title, "-" * len(title), ""]
        rows = []
        for quantity, limit_name, slow_value, fast_value, verdict in results[lane]:
            rows.append([quantity, f"{slow_value:.3f}", f"{fast_value:.3f}", bar_text(limit_name, limits), verdict])
        lines += table(["figure (ns)", "slow", "fast", "bar", "result"], rows)
        lines += ["", f"Sinks of ``{clock}`` that set the skew:", ""]
        rows = []
        for corner in CORNERS:
            for end in SKEW_ENDS:
                sink = named[corner][(clock, end)]
                rows.append([corner, end, f"``{sink['instance']}``", sink["master"],
                             sink["pin"][len(sink["instance"]) + 1:], f"{sink['latency']:.3f}"])
        lines += table(["corner", "sink", "instance", "master", "pin", "latency (ns)"], rows)
        lines.append("")
    lines += [
        "Inputs",
        "------",
        "",
        f"* slow: ``{project_path(slow['database'])}``, ``{project_path(slow['parasitics'])}``",
        f"* fast: ``{project_path(fast['database'])}``, ``{project_path(fast['parasitics'])}``",
        "",
    ]
    if slow["blocks"] or fast["blocks"]:
        lines += [
            "Hardened blocks",
            "---------------",
            "",
            f"{len(slow['blocks'])} clock pins of hardened blocks stand for the blocks' own trees, which",
            "their timing views start early by their latency. They are left out of the skew and",
            "insertion above; the clock-tree report over both levels measures those.",
            "",
        ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Lane capture report from the routed database")
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--stage", required=True, help="stage of the database, such as 6_final")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--command", default="make lane-report", help="command named in the document")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=NS",
                        help="a tighter limit, to see the report fail")
    arguments = parser.parse_args()

    failed = 0
    try:
        limits = parse_limits(arguments.limit)
        corners = {}
        for path in (arguments.slow, arguments.fast):
            data = read_measurements(path)
            if data["corner"] in corners:
                raise ReportError(f"two measurements of the {data['corner']} corner")
            corners[data["corner"]] = data
        if sorted(corners) != sorted(CORNERS):
            raise ReportError(f"corners {', '.join(sorted(corners))} measured, not {' and '.join(CORNERS)}")
        if corners["slow"]["database"] != corners["fast"]["database"]:
            raise ReportError("the corners were measured on different databases")
        if arguments.stage not in corners["slow"]["database"]:
            raise ReportError(f"database {corners['slow']['database']} is not of stage {arguments.stage}")
        measured = {corner: corner_figures(corners[corner]) for corner in CORNERS}
        named = {corner: skew_sinks(corners[corner]) for corner in CORNERS}
        if [figure[:2] for figure in measured["slow"]] != [figure[:2] for figure in measured["fast"]]:
            raise ReportError("the corners give different figures")
        results = {"fe0": [], "fe1": [], "core": []}
        for slow_figure, fast_figure in zip(measured["slow"], measured["fast"]):
            lane, quantity, slow_value, limit_name = slow_figure
            fast_value = fast_figure[2]
            verdict = "met"
            for corner, value in (("slow", slow_value), ("fast", fast_value)):
                if not passes(value, limit_name, limits):
                    verdict = "MISSED"
                    failed += 1
                    print(f"FAIL {corner} {lane} {quantity}: {value:.3f} ns, bar {bar_text(limit_name, limits)}")
            results[lane].append((quantity, limit_name, slow_value, fast_value, verdict))
            print(f"{verdict:6s} {lane:4s} {quantity:28s} slow {slow_value:7.3f}  fast {fast_value:7.3f}  "
                  f"bar {bar_text(limit_name, limits)}")
        for corner in CORNERS:
            for (clock, end), sink in named[corner].items():
                print(f"{'sink':6s} {clock:8s} {corner:4s} {end:8s} {sink['latency']:7.3f}  {sink['pin']} "
                      f"({sink['master']})")
        text = document(corners, results, named, limits, arguments.stage, commit_text(), arguments.command)
    except ReportError as error:
        print(f"ERROR lane report can't be made: {error}")
        print("LANE REPORT ERROR")
        return 2

    with open(arguments.output, "w") as output:
        output.write(text)
    if failed:
        print(f"LANE REPORT FAIL: {failed} figures past their bars, marked in {arguments.output}")
        return 1
    print(f"LANE REPORT PASS: {arguments.output} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
