#!/usr/bin/env python3

import os
import sys


def write(path, lines):
    with open(path, "w") as sdc:
        sdc.write("\n".join(lines) + "\n")


def main(arguments):
    if len(arguments) != 2:
        sys.exit("usage: make_bad_model_sdc.py MODEL_SDC FOLDER")
    lines = open(arguments[0]).read().splitlines()
    folder = arguments[1]
    os.makedirs(folder, exist_ok=True)
    clocks = [index for index, line in enumerate(lines) if line.startswith("create_clock ")]
    if not clocks:
        sys.exit("make_bad_model_sdc: no create_clock in the model constraints")
    after_clocks = clocks[-1] + 1
    cases = {
        "derate_left": lines + ["set_timing_derate -late 1.050000"],
        "uncertainty_left": lines[:after_clocks] + ["set_clock_uncertainty -setup 0.250000 core_clk"]
                            + lines[after_clocks:],
        "uncertainty_continued": lines + ["set_clock_uncertainty\\", "    -hold 0.050000 core_clk"],
        "driving_cell_left": lines + ["set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} [get_ports {cmd_valid}]"],
        "no_clock": [line for line in lines if not line.startswith("create_clock ")],
        "ends_continued": lines + ["set_load -pin_load 0.020000\\"],
    }
    for name, case in cases.items():
        write(os.path.join(folder, f"{name}.sdc"), case)
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
