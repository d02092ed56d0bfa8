"""Writes the design file of a patched copy, with every path into the copy."""
import json
import sys

source, copy_dir, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def inside(path):
    return f"{copy_dir}/{path}"


design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design["inc"]]
design["model"] = inside(design["model"])
bench = design["bench"]
bench["files"] = [inside(path) for path in bench["files"]]
bench["inc"] = [inside(path) for path in bench["inc"]]
bench["data"] = [inside(path) for path in bench["data"]]

# Sign-off runs the bench from the project's root, so each run is told where
# the copy's test cases are.
bench["plusargs"] = [f"{run} +cases={copy_dir}/tests/cases" for run in bench["plusargs"]]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
