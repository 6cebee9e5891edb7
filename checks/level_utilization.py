#!/usr/bin/env python3

import argparse
import os
import re
import sys

SRAM_512X64 = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SRAM_512X32 = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_256X64 = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_64X64 = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Macros of each level, by master: the tile's ring, and at the top the six
# tiles, three channel-estimate banks, two FFT buffers, the covariance memory
# and the stream state.
LEVEL_MACROS = {
    "tile": {SRAM_512X64: 1},
    "top": {"TILE": 6, SRAM_512X64: 3, SRAM_512X32: 2, SRAM_256X64: 1, SRAM_64X64: 1},
}
TOP_REGIONS = ("channel", "east_strip", "south_region")

# LEF classes. Fill and decap cells (CORE SPACER) take no part, as in the
# flat block's utilization check.
CELL_CLASSES = {"CORE", "CORE ANTENNACELL", "CORE TIEHIGH", "CORE TIELOW", "CORE WELLTAP"}
LEFT_OUT_CLASSES = {"CORE SPACER"}
MACRO_CLASSES = {"BLOCK"}


class CheckError(Exception):
    pass


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise CheckError(f"setting {name} is not in the environment")
    return value


def number(name):
    try:
        return float(setting(name))
    except ValueError:
        raise CheckError(f"setting {name} is not a number: {setting(name)}")


# LEF

def read_lef(paths):
    masters = {}
    row_height = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"can't read LEF {path}: {error.strerror}")
        site = re.search(r"^SITE\s+CoreSite\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if site:
            row_height = float(site.group(2))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = (" ".join(kind.group(1).split()), float(size.group(1)), float(size.group(2)))
    if row_height is None:
        raise CheckError("no LEF gives the site CoreSite")
    return masters, row_height


# DEF
# Only the header, the rows and the components are read, line by line, so
# that a routed DEF of the top is read in seconds.

def read_def(path):
    try:
        source = open(path)
    except OSError as error:
        raise CheckError(f"can't read DEF {path}: {error.strerror}")
    design = {"name": None, "scale": None, "die": None, "rows": [], "components": {}}
    declared = None
    section = None
    entry = ""
    ended = False
    with source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if section == "components":
                if text.startswith("END COMPONENTS"):
                    section = None
                    continue
                entry += " " + text
                if not entry.rstrip().endswith(";"):
                    continue
                add_component(design, entry.strip(), path, number)
                entry = ""
            elif text.startswith("COMPONENTS "):
                section = "components"
                declared = int(text.split()[1])
            elif text.startswith("DESIGN "):
                design["name"] = text.split()[1]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                design["scale"] = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(values) != 4:
                    raise CheckError(f"{path}:{number}: unparsed die area: {text[:100]}")
                design["die"] = values
            elif text.startswith("ROW "):
                match = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;",
                                 text)
                if not match:
                    raise CheckError(f"{path}:{number}: unparsed row: {text[:100]}")
                design["rows"].append(tuple(int(value) for value in match.groups()))
            elif text.startswith("END DESIGN"):
                ended = True
    if not ended:
        raise CheckError(f"{path}: no END DESIGN, so the file is cut short")
    if design["scale"] is None or design["die"] is None or declared is None:
        raise CheckError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    if len(design["components"]) != declared:
        raise CheckError(f"{path}: {len(design['components'])} components read, {declared} declared")
    if not design["rows"]:
        raise CheckError(f"{path}: no rows")
    scale = design["scale"]
    design["die"] = [value / scale for value in design["die"]]
    design["rows"] = [(x / scale, y / scale, count, step / scale) for x, y, count, step in design["rows"]]
    for component in design["components"].values():
        if component["place"] is not None:
            component["place"] = (component["place"][0] / scale, component["place"][1] / scale)
    return design


def add_component(design, entry, path, number):
    match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", entry)
    if not match:
        raise CheckError(f"{path}:{number}: unparsed component: {entry[:100]}")
    name, master, rest = match.groups()
    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
    design["components"][name.replace("\\", "")] = {
        "master": master,
        "place": (int(place.group(2)), int(place.group(3))) if place else None,
        "orient": place.group(4) if place else None,
    }


# GEOMETRY

def box_of(component, width, height):
    x, y = component["place"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def clip(box, bound):
    return (max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right and box[3] > box[1])
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def read_regions(path):
    regions = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read regions {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            if len(fields) != 5:
                raise ValueError
            regions[fields[0]] = tuple(float(value) for value in fields[1:])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed region: {line[:100]}")
    if sorted(regions) != sorted(TOP_REGIONS):
        raise CheckError(f"{path} names {sorted(regions)}, not {', '.join(TOP_REGIONS)}")
    return regions


# MEASUREMENT

def measure(design, masters, row_height, level, tile_master):
    cells = []
    macros = []
    left_out = 0.0
    left_out_count = 0
    for name, component in design["components"].items():
        if component["master"] not in masters:
            raise CheckError(f"no LEF for {component['master']} ({name})")
        kind, width, height = masters[component["master"]]
        if component["place"] is None:
            raise CheckError(f"{name} is not placed")
        box = box_of(component, width, height)
        if kind in CELL_CLASSES:
            cells.append(box)
        elif kind in LEFT_OUT_CLASSES:
            left_out += area(box)
            left_out_count += 1
        elif kind in MACRO_CLASSES:
            macros.append((name, component["master"], box))
        else:
            raise CheckError(f"{name} is of LEF class {kind}, which the check does not know")

    # Each master is counted against the level's list, the tile under its own
    # name.
    expected = {tile_master if master == "TILE" else master: count
                for master, count in LEVEL_MACROS[level].items()}
    found = {}
    for name, master, box in macros:
        found[master] = found.get(master, 0) + 1
    missing = [f"{master} {found.get(master, 0)} of {count}" for master, count in sorted(expected.items())
               if found.get(master, 0) != count]
    extra = sorted(set(found) - set(expected))

    # The core is the box of the rows and the macros, which stand flush with
    # its edges where the rows are cut round them.
    boxes = [(x, y, x + count * step, y + row_height) for x, y, count, step in design["rows"]]
    boxes += [box for name, master, box in macros]
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    die = design["die"]
    if core[0] < die[0] or core[1] < die[1] or core[2] > die[2] or core[3] > die[3]:
        raise CheckError(f"rows and macros reach past the die area {die}")
    return {"cells": cells, "macros": macros, "left_out": (left_out_count, left_out), "core": core,
            "missing": missing, "extra": extra}


def row(name, region_area=None, count=None, cells=None, macros=None, utilization=None):
    def field(value, width, form):
        return f"{'' if value is None else format(value, form):>{width}s}"
    return (f"{name:22s}{field(region_area, 13, ',.0f')}{field(count, 9, ',d')}{field(cells, 13, ',.0f')}"
            f"{field(macros, 13, ',.0f')}{field(utilization, 12, '.1f')}").rstrip()


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, name, passed, text):
        self.failed += 0 if passed else 1
        self.lines.append(f"{'PASS' if passed else 'FAIL':6s} {name:22s} {text}")


def judge_tile(measured, report, details):
    core = measured["core"]
    cell_area = sum(area(box) for box in measured["cells"])
    macro_area = sum(area(box) for name, master, box in measured["macros"])
    utilization = 100.0 * (cell_area + macro_area) / area(core)
    target = number("CORE_UTILIZATION")
    tolerance = number("UTILIZATION_TOLERANCE")
    report.item("utilization", abs(utilization - target) <= tolerance,
                f"{utilization:.1f}% of the core, aimed at {target:.0f} +- {tolerance:.0f}")
    details += [row("core", area(core), cells=cell_area, macros=macro_area, utilization=utilization),
                row("standard cells", cell_area, len(measured["cells"])),
                row("ring", macro_area, len(measured["macros"]))]
    return utilization


def judge_top(measured, regions, tile_master, report, details):
    core = measured["core"]
    halo = number("TILE_HALO")
    target = number("CORE_UTILIZATION")
    tolerance = number("UTILIZATION_TOLERANCE")
    channel_limit = number("CHANNEL_DENSITY")
    region_tolerance = number("REGION_DENSITY_TOLERANCE")

    tiles = [box for name, master, box in measured["macros"] if master == tile_master]
    srams = [box for name, master, box in measured["macros"] if master != tile_master]
    footprints = [clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), core) for box in tiles]
    cell_area = sum(area(box) for box in measured["cells"])
    sram_area = sum(area(box) for box in srams)
    tile_area = sum(area(box) for box in tiles)
    footprint = union_area(footprints)

    # The regions must be those of the floorplan that placed this DEF.
    if (abs(regions["south_region"][0] - core[0]) > 0.01 or abs(regions["south_region"][1] - core[1]) > 0.01
            or abs(regions["south_region"][2] - core[2]) > 0.01 or abs(regions["east_strip"][3] - core[3]) > 0.01):
        raise CheckError(f"the regions do not meet the core edges {core}, so they belong to another floorplan")

    whole = 100.0 * (cell_area + sram_area + tile_area) / area(core)
    own = 100.0 * (cell_area + sram_area) / (area(core) - footprint)
    report.item("utilization", abs(own - target) <= tolerance,
                f"{own:.1f}% of the core less the tiles and their halos, aimed at {target:.0f} +- {tolerance:.0f}")
    details += [row("core with the tiles", area(core), None, cell_area, sram_area + tile_area, whole),
                row("core less the tiles", area(core) - footprint, None, cell_area, sram_area, own),
                row("standard cells", cell_area, len(measured["cells"])),
                row("SRAMs", sram_area, len(srams)),
                row("tiles", tile_area, len(tiles)),
                row("tiles with halos", footprint, len(footprints))]

    # Cells count where their middle stands, macros by the part inside.
    placed = 0.0
    for name in TOP_REGIONS:
        box = regions[name]
        keep_out = union_area([clip(footprint_box, box) for footprint_box in footprints])
        inside = [cell for cell in measured["cells"]
                  if box[0] <= (cell[0] + cell[2]) / 2 < box[2] and box[1] <= (cell[1] + cell[3]) / 2 < box[3]]
        region_cells = sum(area(cell) for cell in inside)
        region_srams = sum(area(clip(sram, box)) for sram in srams)
        free = area(box) - keep_out
        if free <= 0.0:
            raise CheckError(f"the {name} lies under the tiles")
        utilization = 100.0 * (region_cells + region_srams) / free
        placed += region_cells
        label = name.replace("_", " ")
        if name == "channel":
            report.item(label, utilization <= channel_limit,
                        f"{utilization:.1f}%, at most the channel's {channel_limit:.0f}%")
        else:
            report.item(label, abs(utilization - target) <= region_tolerance,
                        f"{utilization:.1f}%, aimed at {target:.0f} +- {region_tolerance:.0f}")
        details.append(row(label, free, len(inside), region_cells, region_srams, utilization))
    details.append(row("outside the regions", cells=cell_area - placed))
    return own


def write_report(path, header, report, details, summary):
    table = []
    if details:
        table = ["", f"{'item':22s}{'area um2':>13s}{'count':>9s}{'cells um2':>13s}{'macros um2':>13s}{'percent':>12s}"]
        table += details
    text = "\n".join(header + [""] + report.lines + [summary] + table) + "\n"
    with open(path, "w") as output:
        output.write(text)


def main():
    parser = argparse.ArgumentParser(description="Utilization of one level of the six-lane design")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--level", choices=sorted(LEVEL_MACROS), required=True)
    parser.add_argument("--stage", required=True, help="the flow stage of the DEF, for the report")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--regions", help="floorplan regions of the top")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = Report()
    details = []
    header = [f"level {arguments.level}, {arguments.stage} DEF {arguments.def_file}"]
    try:
        masters, row_height = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        tile_master = setting("TILE_MASTER") if arguments.level == "top" else None
        measured = measure(design, masters, row_height, arguments.level, tile_master)
        header.append(f"design {design['name']}, core {measured['core'][0]:.2f} {measured['core'][1]:.2f} "
                      f"{measured['core'][2]:.2f} {measured['core'][3]:.2f} um, fill and decap "
                      f"{measured['left_out'][0]} cells left out")
        report.item("macros", not measured["missing"] and not measured["extra"],
                    f"{len(measured['macros'])} placed"
                    + (f", short or over: {'; '.join(measured['missing'])}" if measured["missing"] else "")
                    + (f", not of this level: {', '.join(measured['extra'])}" if measured["extra"] else ""))
        if arguments.level == "tile":
            judge_tile(measured, report, details)
        else:
            if not arguments.regions:
                raise CheckError("the top needs its floorplan regions (--regions)")
            judge_top(measured, read_regions(arguments.regions), tile_master, report, details)
        summary = f"{arguments.level.upper()} UTILIZATION {'FAIL' if report.failed else 'PASS'}: {report.failed} items failed"
        status = 1 if report.failed else 0
    except CheckError as error:
        summary = f"ERROR {arguments.level} utilization can't be measured: {error}"
        status = 2

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    write_report(arguments.report, header, report, details, summary)
    print("\n".join(header + report.lines + [summary]))
    return status


if __name__ == "__main__":
    sys.exit(main())
