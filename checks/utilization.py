#!/usr/bin/env python3

import argparse
import sys

LIMIT = 63.0                                       # least percent of the core, from the specification

# LEF classes of instances. Fill and decap cells (CORE SPACER) take no part.
CELL_CLASSES = {"CORE", "CORE_ANTENNACELL", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_WELLTAP"}
MACRO_CLASSES = {"BLOCK"}
LEFT_OUT_CLASSES = {"CORE_SPACER"}


class CheckError(Exception):
    pass


def read_measurements(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    data = {"database": None, "core": None, "classes": {}}
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if ended:
                raise ValueError
            if fields[0] == "database" and len(fields) == 2:
                data["database"] = fields[1]
            elif fields[0] == "core" and len(fields) == 3:
                data["core"] = (float(fields[1]), float(fields[2]))
            elif fields[0] == "class" and len(fields) == 4:
                data["classes"][fields[1]] = (int(fields[2]), float(fields[3]))
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:100]}")
    if not ended:
        raise CheckError(f"{path}: no end line, so the measurement stopped early")
    if data["database"] is None or data["core"] is None:
        raise CheckError(f"{path}: no database or core line")
    unknown = sorted(set(data["classes"]) - CELL_CLASSES - MACRO_CLASSES - LEFT_OUT_CLASSES)
    if unknown:
        raise CheckError(f"{path}: instances of LEF class {', '.join(unknown)}, which the check does not know")
    return data


def main():
    parser = argparse.ArgumentParser(description="Utilization of the core by cells and macros")
    parser.add_argument("measurements")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT, metavar="PERCENT",
                        help="a higher least utilization, to see the check fail")
    arguments = parser.parse_args()

    details = []
    try:
        if arguments.limit < LIMIT:
            raise CheckError(f"limit {arguments.limit}% is looser than the specification's {LIMIT}%")
        data = read_measurements(arguments.measurements)
        width, height = data["core"]
        core_area = width * height

        def total(classes):
            return (sum(data["classes"][kind][0] for kind in classes if kind in data["classes"]),
                    sum(data["classes"][kind][1] for kind in classes if kind in data["classes"]))

        cells, cell_area = total(CELL_CLASSES)
        macros, macro_area = total(MACRO_CLASSES)
        fill, fill_area = total(LEFT_OUT_CLASSES)
        if core_area <= 0.0 or cells == 0 or macros == 0:
            raise CheckError(f"core {core_area:.0f} um2, {cells} cells and {macros} macros: nothing to measure")
        utilization = 100.0 * (cell_area + macro_area) / core_area
        passed = utilization >= arguments.limit
        line = (f"{'PASS' if passed else 'FAIL':6s} {arguments.stage:5s} utilization {utilization:6.2f}%  "
                f"at least {arguments.limit:.1f}%")
        summary = f"UTILIZATION CHECK {'PASS' if passed else 'FAIL'}"
        status = 0 if passed else 1
        details = [f"database {data['database']}",
                   f"core {width:.2f} x {height:.2f} um, {core_area:.0f} um2",
                   f"standard cells {cells}, {cell_area:.0f} um2",
                   f"macros {macros}, {macro_area:.0f} um2",
                   f"fill and decap left out {fill}, {fill_area:.0f} um2"]
    except CheckError as error:
        line = f"ERROR utilization check can't run: {error}"
        summary = "UTILIZATION CHECK ERROR"
        status = 2

    text = f"{line}\n{summary}"
    print(text)
    with open(arguments.report, "w") as report:
        report.write(text + "\n\n" + "\n".join(details) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
