#!/usr/bin/env python3
"""Design files of the ECO: the patched copy's, with paths into that copy."""
import json
import os
import sys

source, out = sys.argv[1:3]


def moved(path):
    # Take a file from the patched copy wherever the copy holds it
    if os.path.exists(os.path.join(source, path)):
        return os.path.join(source, path)
    return path


def rewrite(design):
    design["files"] = [moved(f) for f in design["files"]]
    design["inc"] = [moved(f) for f in design.get("inc", [])]
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            if key in bench:
                bench[key] = [moved(f) for f in bench[key]]
    return design


# Write the top's and the slice's
for name, target in (("design.json", "design.json"), ("designs/ack_slice.json", "ack_slice.json")):
    with open(os.path.join(source, name)) as handle:
        design = rewrite(json.load(handle))
    path = os.path.join(out, target)
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco: wrote {path}, {len(design['files'])} design files")
