#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "checks"))
import level_utilization as level  # noqa: E402

# Each faulty copy of a level's DEF, with the item of the utilization check
# that must fail on it ("error" where the check must refuse to measure).
#   missing_ring, missing_tile   one macro taken out of COMPONENTS
#   dense_core                   the tile's cells copied in place until its
#                                utilization is 3 points over the band
#   dense_channel                cells of the south region moved into the
#                                channel until it is 5 points over its limit
#   cut_short                    the DEF cut off inside COMPONENTS
MARGIN_CORE = 3.0
MARGIN_CHANNEL = 5.0


def read_lines(path):
    lines = open(path).read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
    if start is None or end is None:
        raise level.CheckError(f"{path} has no COMPONENTS section")
    for index in range(start + 1, end):
        text = lines[index].strip()
        if text and not (text.startswith("- ") and text.endswith(";")):
            raise level.CheckError(f"{path}:{index + 1}: a component over more than one line")
    return lines, start, end


def component_index(lines, start, end, name):
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    for index in range(start + 1, end):
        fields = lines[index].split()
        if len(fields) > 2 and fields[1] in (name, escaped):
            return index
    raise level.CheckError(f"no component {name}")


def write(lines, start, count, path):
    lines = list(lines)
    lines[start] = f"COMPONENTS {count} ;"
    with open(path, "w") as output:
        output.write("\n".join(lines))


def missing_macro(lines, start, end, measured, master, path):
    names = sorted(name for name, macro_master, box in measured["macros"] if macro_master == master)
    index = component_index(lines, start, end, names[-1])
    kept = lines[:index] + lines[index + 1:]
    write(kept, start, end - start - 2, path)
    return names[-1]


def dense_core(lines, start, end, design, masters, measured, target, path):
    core = level.area(measured["core"])
    used = sum(level.area(box) for box in measured["cells"]) + sum(
        level.area(box) for name, master, box in measured["macros"])
    needed = target / 100.0 * core - used
    copies = []
    added = 0.0
    for index in range(start + 1, end):
        fields = lines[index].split()
        kind, width, height = masters[fields[2]]
        if kind not in level.CELL_CLASSES:
            continue
        copies.append(lines[index].replace(f"- {fields[1]} ", f"- copy_{len(copies)} ", 1))
        added += width * height
        if added >= needed:
            break
    if added < needed:
        raise level.CheckError("not enough cells to copy")
    count = end - start - 1 + len(copies)
    write(lines[:end] + copies + lines[end:], start, count, path)
    return 100.0 * (used + added) / core


def dense_channel(lines, start, end, design, masters, measured, regions, halo, limit, path):
    channel = regions["channel"]
    south = regions["south_region"]
    tiles = [box for name, master, box in measured["macros"] if master == os.environ["TILE_MASTER"]]
    keep_out = level.union_area([level.clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), channel)
                                 for box in tiles])
    free = level.area(channel) - keep_out
    inside = 0.0
    for cell in measured["cells"]:
        middle = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
        if channel[0] <= middle[0] < channel[2] and channel[1] <= middle[1] < channel[3]:
            inside += level.area(cell)
    needed = (limit + MARGIN_CHANNEL) / 100.0 * free - inside
    scale = design["scale"]
    x = round((channel[0] + channel[2]) / 2 * scale)
    y = round((channel[1] + channel[3]) / 2 * scale)
    moved = 0.0
    lines = list(lines)
    for index in range(start + 1, end):
        if moved >= needed:
            break
        fields = lines[index].split()
        kind, width, height = masters[fields[2]]
        component = design["components"][fields[1].replace("\\", "")]
        if kind not in level.CELL_CLASSES or component["place"] is None:
            continue
        cell_x, cell_y = component["place"]
        if not (south[0] <= cell_x < south[2] and south[1] <= cell_y < south[3]):
            continue
        lines[index] = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", f"+ PLACED ( {x} {y} )", lines[index])
        moved += width * height
    if moved < needed:
        raise level.CheckError("not enough cells in the south region to move")
    write(lines, start, end - start - 1, path)
    return 100.0 * (inside + moved) / free


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of a level's DEF for the utilization check")
    parser.add_argument("level", choices=sorted(level.LEVEL_MACROS))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        masters, row_height = level.read_lef(arguments.lef)
        design = level.read_def(arguments.def_file)
        tile_master = level.setting("TILE_MASTER") if arguments.level == "top" else None
        measured = level.measure(design, masters, row_height, arguments.level, tile_master)
        lines, start, end = read_lines(arguments.def_file)
        cases = []

        if arguments.level == "tile":
            removed = missing_macro(lines, start, end, measured, level.SRAM_512X64,
                                    os.path.join(arguments.out, "missing_ring.def"))
            cases.append(("missing_ring", "macros", f"{removed} taken out"))
            target = level.number("CORE_UTILIZATION") + level.number("UTILIZATION_TOLERANCE") + MARGIN_CORE
            reached = dense_core(lines, start, end, design, masters, measured, target,
                                 os.path.join(arguments.out, "dense_core.def"))
            cases.append(("dense_core", "utilization", f"cells copied in place up to {reached:.1f}%"))
        else:
            regions_file = os.path.join(os.path.dirname(arguments.def_file), "floorplan_regions.txt")
            regions = level.read_regions(regions_file)
            shutil.copyfile(regions_file, os.path.join(arguments.out, "floorplan_regions.txt"))
            removed = missing_macro(lines, start, end, measured, tile_master,
                                    os.path.join(arguments.out, "missing_tile.def"))
            cases.append(("missing_tile", "macros", f"{removed} taken out"))
            reached = dense_channel(lines, start, end, design, masters, measured, regions,
                                    level.number("TILE_HALO"), level.number("CHANNEL_DENSITY"),
                                    os.path.join(arguments.out, "dense_channel.def"))
            cases.append(("dense_channel", "channel", f"south region cells moved in up to {reached:.1f}%"))

        middle = start + (end - start) // 2
        with open(os.path.join(arguments.out, "cut_short.def"), "w") as output:
            output.write("\n".join(lines[:middle]) + "\n")
        cases.append(("cut_short", "error", f"cut off after line {middle}"))
    except (level.CheckError, OSError, KeyError) as error:
        print(f"ERROR faulty DEFs not written: {error}", file=sys.stderr)
        return 2

    with open(os.path.join(arguments.out, "cases.txt"), "w") as listing:
        for name, item, note in cases:
            listing.write(f"{name} {item} {note}\n")
    for name, item, note in cases:
        print(f"{name}:{item}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
