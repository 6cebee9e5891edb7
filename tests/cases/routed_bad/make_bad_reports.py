#!/usr/bin/env python3
# Writes faulty copies of a routed design report, each of which
# checks/routed_design.py must reject. Generated files; the names are
# printed one per line.

import re
import sys

source, folder = sys.argv[1:3]
text = open(source).read()

cases = {
    "drc": re.sub(r"^router DRC violations \d+$", "router DRC violations 3", text, flags=re.M),
    "unrouted": re.sub(r"^unrouted nets \d+$", "unrouted nets 1", text, flags=re.M),
    "antenna": re.sub(r"^antenna violations \d+$", "antenna violations 2", text, flags=re.M),
    "slew": re.sub(r"^max slew violations \d+$", "max slew violations 41", text, flags=re.M),
    "capacitance": re.sub(r"^max capacitance violations \d+$", "max capacitance violations 5", text, flags=re.M),
    "setup": re.sub(r"^(func\s+slow\s+)\S+", r"\g<1>-0.120", text, flags=re.M),
    "hold": re.sub(r"^(shift\s+fast\s+\S+\s+\S+\s+)\S+", r"\g<1>-0.010", text, flags=re.M),
    "no_table": text.replace("TIMING AFTER DETAILED ROUTE", "TIMING"),
    "no_row": re.sub(r"^shift\s+slow.*\n", "", text, flags=re.M),
    "unparsed": re.sub(r"^(func\s+fast\s+)\S+", r"\g<1>nan", text, flags=re.M),
    "no_count": re.sub(r"^unrouted nets \d+\n", "", text, flags=re.M),
}
for name, bad in cases.items():
    if bad == text:
        sys.exit(f"make_bad_reports: case {name} changed nothing in {source}")
    with open(f"{folder}/{name}.rpt", "w") as out:
        out.write(bad)
    print(name)
