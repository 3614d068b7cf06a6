#!/usr/bin/env python3
# ECO design description

import argparse
import json
import os
import sys

# Lead every path with the copy's folder, so that sign-off and synthesis run on the copy from the top
parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy")
parser.add_argument("--json", required=True, help="design description to write")
parser.add_argument("--files", required=True, help="synthesis file list to write")
args = parser.parse_args()


def lead(path):
    full = os.path.join(args.copy, path)
    if not os.path.exists(full):
        sys.exit(f"eco_design: {full} is missing")
    return full


# Read the copy's own description
with open(os.path.join(args.copy, "design.json")) as handle:
    design = json.load(handle)

# Lead the sources, bench, cases and model with the copy's folder
design["files"] = [lead(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [lead(path) for path in bench["files"]]
bench["data"] = [lead(path) for path in bench["data"]]
cases = lead("tests/cases")
bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
design["model"] = lead(design["model"])

# Write the description and the file list
with open(args.json, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
with open(args.files, "w") as handle:
    for path in design["files"]:
        handle.write(path + "\n")
print(f"eco_design: {len(design['files'])} sources and {len(bench['plusargs'])} bench runs from {args.copy}")
