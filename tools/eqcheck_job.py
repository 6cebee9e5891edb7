#!/usr/bin/env python3
"""Prepares an equivalence check of a netlist against the RTL reference."""

import argparse
import re
import sys


# PORT REMOVAL
def strip_outputs(source, target, ports):
    """Copies a flat netlist without the given output ports.

    Their drivers stay and drive an open wire of the same width, so that the
    netlist is otherwise the one that was placed.
    """
    text = open(source).read()
    head = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    if head is None:
        sys.exit(f"eqcheck_job: no module header in {source}")

    names = [name.strip() for name in head.group(2).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"eqcheck_job: {source} has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:head.start(2)] + ",\n    ".join(kept) + text[head.end(2):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        match = declaration.search(text)
        if match is None:
            sys.exit(f"eqcheck_job: no output declaration of {port} in {source}")
        width = match.group(2) or ""
        text = text[:match.start()] + f"{match.group(1)}wire {width}{port}_open;" + text[match.end():]
        text, count = re.subn(r"(?<![\w$\\])" + re.escape(port) + r"(?=\s*[\[)])", f"{port}_open", text)
        if count == 0:
            sys.exit(f"eqcheck_job: nothing drives {port} in {source}")

    open(target, "w").write(text)


# JOB FILE
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(args):
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (pair.split("=") for pair in args.constant))
    lines = [
        f"input_paths:",
        f"  - {quoted([args.reference, args.boxes])}",
        f"  - {quoted([args.netlist, args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        f"mode: replace",
        f"golden_x: {args.golden_x}",
        f"coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: {quoted(args.hints)}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]
    open(args.job, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    strip = commands.add_parser("strip")
    strip.add_argument("source")
    strip.add_argument("target")
    strip.add_argument("ports", nargs="+")

    job = commands.add_parser("job")
    job.add_argument("job")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--boxes", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--liberty", nargs="+", required=True)
    job.add_argument("--clock", nargs="+", required=True)
    job.add_argument("--constant", nargs="+", default=[])
    job.add_argument("--hints", nargs="+", default=[])
    job.add_argument("--golden-x", default="free")
    job.add_argument("--wall", type=int, required=True)
    job.add_argument("--threads", type=int, required=True)
    job.add_argument("--report", required=True)
    job.add_argument("--log", required=True)

    args = parser.parse_args()
    if args.command == "strip":
        strip_outputs(args.source, args.target, args.ports)
    else:
        write_job(args)


if __name__ == "__main__":
    main()
