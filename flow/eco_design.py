"""Writes the design file of release 1.1: the RTL and bench of the copy in the build."""
import json
import sys

source, prefix, output = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    if not path.startswith(("rtl/", "tb/")):
        raise SystemExit(f"eco_design: {path} is neither in rtl/ nor in tb/")
    return f"{prefix}/{path}"


if not design.get("files") or not design.get("bench", {}).get("files"):
    raise SystemExit(f"eco_design: {source} lists no RTL or no bench files")
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
with open(output, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
